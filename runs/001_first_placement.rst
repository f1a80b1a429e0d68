001: First placement at full size
=================================

Commit ``4a9fbba``, ``make place THREADS=8``, then ``make early`` and
``make layout-check``.

Synthesis of the full RTL gave 58,962 cells (8,284 registers) and
2,539,587 um2 with the SRAMs, of which the FFT engine takes 44,616 cells. The
floorplan sized the core from that netlist at 52% utilization and an aspect
ratio of 2:

::

   floorplan: cells 889461 um2, 8258 flops to swap add 119867 um2, scan netlist 1009327 um2
   floorplan: macros 1650378 um2
   floorplan: core 3197.76 x 1598.94 um, aspect 2.000, utilization 52.02%
   floorplan: die 3258.24 x 1629.18 um

Placement with scan flops, the flow constraints and repair of slew,
capacitance and fan-out met timing on every clock with ideal clocks:

::

   place: clk_core  worst slack   0.395 ns, TNS     0.000 ns over 14365 endpoints
   place: clk_acq   worst slack   0.992 ns, TNS     0.000 ns over 2991 endpoints
   place: clk_axi   worst slack   6.505 ns, TNS     0.000 ns over 325 endpoints
   place: scan_clk  worst slack   9.378 ns, TNS     0.000 ns over 25628 endpoints

The synthesis report had shown -1.80 ns on the post-processor's accumulator
(``u_post_processor.sum``), because synthesis times wires by fan-out alone
and, once it judged the clock out of reach, built the adders for area. The
placed design meets the same path, so no RTL change was made for it.

The early sign-off run (lock, exceptions, sdc, constrained) passed on the
placed DEF, and the placement check found no unconstrained endpoint, no
message while reading the flow constraints, legal macros and cells, and a
connected supply. The floorplan check passed all 116 items. The early run
first failed to read the DEF, because the layout used the kit's technology
LEF, whose TopVia1 array rule has another name than in the file that
sign-off reads. The layout now reads the same technology LEF as sign-off.

Decision
--------

The placed design has 67,218 cells, over the ceiling of 64,000 and twice
the planned 32,000. Of these, 15,117 are buffers and inverters and 8,362
are flops, latches and clock gates. The FFT engine with two lanes of two
complex multipliers each is most of it. One lane took 8,750 cycles a
transform against the goal of 6,000, so the engine is being reorganized to
share one datapath between the two gather streams, with one complex
multiplier per butterfly lane, at the same schedule.

Not run: clock trees, routing, hold, the full sign-off.
