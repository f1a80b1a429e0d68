Integration
===========

``harmonic_analyzer`` is delivered as a hard block of 3061.92 x 1530.90 um in
IHP SG13G2. It uses Metal1 to Metal5 for its signals and TopMetal1 for its
supply, and leaves TopMetal2 to you. Samples enter on the west edge, records
leave on the east edge, the register port sits in a gap of the north memory
row, and clocks, resets and test pins enter through a gap in the south row.
The ports and registers are described in :doc:`interface`, and the layout in
:doc:`floorplan`.

This page describes release 2.2, metal revision 1 of release 2.1. It adds
``REPORT_WINDOW``, bit 2 of ``EVENTS``, made from the 2.1 layout's spare
cells in the metal and via layers alone, and ``REVISION`` reads 1
(`Changes in release 2.2`_). Release 2.1 added the read-only ``REVISION``
register, 44 groups of spare cells and metal-programmable revision ties, so
that such a fix can be made (`Metal fixes`_), and balanced its clock trees
within each domain to 0.172 ns at most. It is built from synthesis with the
floorplan, outline, supply grid and pins of release 1.0, and ``make`` still
builds it from ``rtl/``. Releases 1.0, 1.1, 1.2 and 2.0 rebuild from their
own commits (``1e911a3``, ``f3105fa``, ``a4130a1`` and ``a26d782``), and
their release runs are runs 006, 008, 010 and 014 in ``runs/``. The figures
of 2.1 on this page come from run 017, the sign-off run that recorded the
2.1 layout, and those of other releases name their run.

Release 3.0
-----------

Release 3.0 is in preparation, and 2.2 stays the release to integrate. Its
RTL holds the 2.2 function, and one layout is to be signed off at two speed
grades, with the outline, pins and supply grid of 2.2, so that it drops in
for 2.2.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk_core`` (MHz)
     - ``clk_axi`` (MHz)
     - ``clk_acq`` (MHz)
   * - nominal
     - 101.376
     - 50.688
     - 98.31
   * - fast
     - 115.2
     - 57.6
     - 98.31

``REVISION`` reads 2 in release 3.0, which tells a die that may run at the
fast grade from a 2.2 die (:doc:`interface`). The port delays stay in ns at
both grades, and ``clk_axi`` may arrive up to 0.25 ns before or after
``clk_core`` at the pins. The README gives which grade is signed off.

Changes in release 2.2
----------------------

For the level above, release 2.2 is the 2.1 layout with new wiring in eight
masks. The outline, every pin, the supply grid, the cells and their places
are those of 2.1. ``make gds-layers`` compares the two GDS files layer by
layer, and the masks that change are:

.. list-table:: Masks of revision 1 (``make gds-layers``)
   :header-rows: 1

   * - Layer
     - Area of the difference (um2)
   * - Metal2, Via1
     - 68.568, 0.600
   * - Metal3, Via2
     - 156.320, 3.076
   * - Metal4, Via3
     - 213.971, 1.264
   * - Metal5, Via4
     - 124.594, 0.433

Every layer below Metal1, Metal1 itself, TopVia1, TopMetal1, TopVia2 and
TopMetal2 are unchanged. The Metal1 shapes of the via cells that moved lie
on unchanged Metal1, so the layer's geometry is the same. Metal4 and Metal5
change because the tapped base nets are routed again whole, and some of
them ran there in 2.1.

The programming model keeps ``ID`` 0x4841_0102. Firmware reads
``REVISION``, and from 1 on it can poll ``REPORT_WINDOW`` and clear it by
writing 1 to bit 2 of ``EVENTS`` (:doc:`interface`). On a block that reads
``REVISION`` 0, bit 2 reads 0.

.. list-table:: Hand-off views of 2.2 against 2.1
   :header-rows: 1
   :widths: 25 75

   * - File
     - Change against 2.1
   * - ``harmonic_analyzer.gds``
     - New wiring in the masks above. Cells, fill, diodes, pins and the
       supply stripes are those of 2.1
   * - ``harmonic_analyzer.lef``, ``wave_pins.csv``
     - None in the outline, the pin shapes and the pin order
       (``make handoff-check``)
   * - ``harmonic_analyzer.v``, ``harmonic_analyzer.pg.v``
     - The same 46,223 standard cells and ten SRAMs. Two spare flops are
       renamed to ``u_ring.u_scheduler.events[2]`` and
       ``u_ring.u_scheduler.events_clear_last[2]``, and 25 nets change
       their pins
   * - ``harmonic_analyzer.spef``
     - New parasitics on the changed nets. Replace it with the netlists
   * - ``harmonic_analyzer_slow.lib``, ``harmonic_analyzer_fast.lib``
     - Written again from the 2.2 layout, with the same pins
   * - ``func_*.sdc``, ``shift_*.sdc``, ``capture_*.sdc``
     - Written again from the mean clock arrivals of the 2.2 layout, whose
       clock trees are those of 2.1
   * - ``scan_chains.csv``
     - The same chains and order. The two renamed flops now capture the
       flag and its clear edge, so the test patterns must be regenerated
       for the changed capture logic
   * - ``spare_cells.csv``
     - A ``use`` column: 12 cells are used by the revision, 868 stay free
   * - ``MANIFEST.csv``
     - Names the 2.2 layout and the commit it was built at

The fix itself is described in ``eco/README.rst`` at commit ``9907452``, and its run in run 020.

Changes in release 2.1
----------------------

For the level above, release 2.1 is a new layout behind the pins of
release 1.0. The outline, every signal pin and the ``VDD`` and ``VSS``
stripes are those of 2.0, so the block fits a floorplan made for 1.0, 1.2
or 2.0 as it stands. The programming model gains ``REVISION`` at 0x028, so
``ID`` reads 0x4841_0102, and an access to 0x028 answers OKAY for a read
and SLVERR for a write where 2.0 answered SLVERR to both
(:doc:`interface`). Everything inside the outline was placed and routed
anew, so the clock arrivals, the port timing and the scan chains differ
from 2.0. Replace every view of the hand-off folder. Only the waveform pin
table is the same file.

.. list-table:: Hand-off views of 2.1 against 2.0
   :header-rows: 1
   :widths: 25 75

   * - File
     - Change against 2.0
   * - ``harmonic_analyzer.lef``
     - The outline and every pin shape equal ``doc/lef_pins.csv``, the
       table of the 1.0 abstract (``make handoff-check``). The antenna
       figures of the pins follow the new routes
   * - ``wave_pins.csv``
     - None. It equals ``doc/wave_pins.csv`` byte for byte
   * - ``harmonic_analyzer.gds``
     - New placement and routing inside the same outline, with the spare
       groups and the revision ties. The pin shapes and labels and the
       TopMetal1 stripes are those of 2.0
   * - ``harmonic_analyzer.v``, ``harmonic_analyzer.pg.v``
     - A new netlist with the same port list. It holds 46,223 standard
       cells and the ten SRAMs (46,129 in 2.0), among them 880 spare cells
       and the eight revision ties, with 6,313 flops, 88 of them spare, and
       131 clock gates
   * - ``harmonic_analyzer.spef``
     - New parasitics. Replace it with the netlists
   * - ``harmonic_analyzer_slow.lib``, ``harmonic_analyzer_fast.lib``
     - Written from the 2.1 layout, with the same pins. The port arcs moved
       with the new clock trees, and were not tabulated against 2.0. The
       hand-off check compares every port arc with flat timing of the
       netlist and SPEF at each corner
   * - ``func_*.sdc``, ``shift_*.sdc``, ``capture_*.sdc``
     - The mean clock arrivals, and the port delays with them, moved by
       0.113 ns at most at the slow corner (``clk_acq`` from 1.535 to
       1.648 ns and ``clk_axi`` from 1.617 to 1.504 ns) and by 0.057 ns at
       the fast corner, with the new balance of the trees
   * - ``scan_chains.csv``
     - 6,289 flops on the 16 chains against 6,201. The 88 spare flops join
       the chains of their domains, so every chain has a new length and
       order (`Test`_). Regenerate the test patterns
   * - ``spare_cells.csv``
     - New. Every spare cell with its master, group and place
       (`Metal fixes`_)
   * - ``MANIFEST.csv``
     - Names the 2.1 layout and the commit it was built at

.. list-table:: Sign-off figures of the last three releases
   :header-rows: 1

   * - Figure
     - 2.0 (run 014)
     - 2.1 (run 017)
     - 2.2 (run 021)
   * - Setup slack, slow corner, ``func`` and ``capture`` / ``shift`` (ns)
     - +0.675 / +4.379
     - +0.370 / +4.625
     - +0.370 / +4.625
   * - Hold slack, fast corner, every mode (ns)
     - +0.102
     - +0.061
     - +0.061
   * - Final cells (sign-off), cell area (um2)
     - 46,129, 772,417
     - 46,223, 777,931
     - 46,223, 777,931
   * - Wire length (um)
     - 3,549,343
     - 3,589,165
     - 3,589,988
   * - Workload power (mW)
     - 19.86
     - 20.53
     - 20.53

In 2.1 and 2.2 the worst setup path runs from ``u_fft.u_sequencer.upper_pair`` into
``u_fft.g_lane[1].u_lane.y_sum[17]``, and the worst hold path from
``u_fft.u_twiddle_unit.lookup_address[0]`` into the twiddle memory's
address. The memories' clock pins now arrive with their domain's flops
instead of up to 0.2 ns ahead of them, which costs setup on their read
paths and hold on their inputs. The port skew is given under `Clocks`_, and
the IR drop and the power under `Supply`_.

Hand-off views
--------------

At commit ``9907452``, ``make handoff`` writes the views of the final
layout of release 2.2 into ``build/handoff/``, and ``make handoff
RELEASE=2.1`` those of 2.1 into ``build/handoff-2.1/``. On main, ``make
handoff GRADE=nominal`` and ``GRADE=fast`` write those of the 3.0 layout
at each grade into ``build/handoff-nominal/`` and ``build/handoff-fast/``.
``make handoff-check`` checks them. It reads the
abstract back against the final DEF and compares its outline and pin
shapes with ``doc/lef_pins.csv``, the table of the 1.0 abstract. It writes
the waveform pin table again and compares it with the built and the
committed copy, confirms that no constraint file sources anything, and
compares the port slacks through each Liberty model with flat timing of
the netlist and SPEF at its corner. ``MANIFEST.csv`` names the stage and
commit that every file comes from, with a checksum of each.

The constraints come in one file for each mode and corner, because the mean
clock arrivals at the two corners differ by 0.8 to 1.0 ns (run 017). On the
layout of release 1.0 (run 005), a single file with the slow arrivals on
the maximum delays and the fast ones on the minimum delays gave a false
input hold miss of 0.49 ns at the slow corner.

The Liberty models carry the 5% cell derates of the constraints in their
setup and hold arcs but not in their delay arcs. Apply the same derates to
the models at the level above, since without them the output arcs of
release 1.0 (run 005) came out up to 0.2 ns optimistic against flat
timing. With the derates applied, the views check requires every port's
slack through a model to lie within 10 ps above and 50 ps below its flat
slack.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - File
     - Contents
     - Use
   * - ``harmonic_analyzer.gds``
     - Full layout, standard cells and memories merged in
     - Merge into the chip's GDS for DRC, LVS and tape-out
   * - ``harmonic_analyzer.lef``
     - Abstract. Metal1 to Metal5 are obstructed over the whole block,
       ``VDD`` and ``VSS`` are TopMetal1 pins, TopMetal2 is free, and every
       signal pin is on its edge and layer
     - Floorplanning, placement and routing of the level above
   * - ``harmonic_analyzer_slow.lib``, ``harmonic_analyzer_fast.lib``
     - Timing models at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
       corners, each written in its own session from the functional
       constraints, without driving cells
     - Synthesis and timing of the level above in functional operation. The
       models hold no test-mode timing
   * - ``harmonic_analyzer.v``, ``harmonic_analyzer.pg.v``
     - Scan-inserted netlist of the final layout, without and with supply
       pins
     - Gate-level simulation and equivalence (``.v``), LVS of the chip
       (``.pg.v``)
   * - ``harmonic_analyzer.spef``
     - Parasitics of the final layout, and the extraction corner they
       belong to
     - Flat timing of the chip with the netlist, in place of the Liberty
       models
   * - ``func_slow.sdc``, ``func_fast.sdc``, ``shift_slow.sdc``,
       ``shift_fast.sdc``, ``capture_slow.sdc``, ``capture_fast.sdc``
     - Stand-alone constraints of each mode at each corner, with the mean
       clock arrivals of the final layout resolved to numbers in ns and the
       reason written above every exception
     - Flat timing of the block in each mode, and the port budgets that the
       level above must meet
   * - ``scan_chains.csv``
     - Chain, ``scan_in`` and ``scan_out`` bit, length, clock domain and
       flop order of each of the 16 chains
     - Test pattern generation and the tester program
   * - ``wave_pins.csv``
     - Edge, layer and pin centre of all 160 bits of ``wave_in`` and
       ``wave_out``
     - Routing of the waveform bus at the level above
   * - ``spare_cells.csv``
     - Master, group, place and orientation of every spare cell, from
       release 2.1
     - Planning a fix in the metal and via layers (see Spare cells)
   * - ``MANIFEST.csv``
     - Each file, what it is, its stage and its commit
     - Tracing a view back to the layout that made it

Supply
------

``VDD`` and ``VSS`` are the block's TopMetal1 stripes. They run north to
south over the whole core, 4.0 um wide, at a pitch of 75.6 um for each net.
The first ``VDD`` stripe lies 18.9 um east of the core's west edge, and
every ``VSS`` stripe lies halfway between two ``VDD`` stripes. The layout
has 40 ``VDD`` and 39 ``VSS`` stripes, as in every release. The stripes
join the Metal1 rails of the cells and the Metal5 straps over the
memories, so they are the only supply connection of the block. Drop onto
every stripe from your TopMetal2 grid, at every crossing.

The block was held to a static IR drop of 3% of the supply. Run 017
measured 0.061% (0.73 mV) on ``VDD`` and 0.158% (1.89 mV) on ``VSS``, at
the workload's activity, with every TopMetal1 stripe fed as an ideal source
(0.084% and 0.172% in release 1.0, run 006). The worst point lies at the
east edge, beside the second waveform stage's output buffers and beyond
the last stripe of each net. That leaves you about 2.8% of the supply for
the drop from your bumps to the stripes, provided that every stripe is fed.
The power in run 017 was 20.53 mW (the ``workload`` bench run, ``func``
mode, typical corner), 3.75 mW of it in the clock trees, against 19.86 mW
and 3.49 mW in release 2.0 (run 014) and 5.10 mW in the clock trees of
release 1.0 (run 006). The 880 spare cells take 0.37 mW of it, nearly all
in the clock pins of the 88 spare flops.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Relation
   * - ``clk_core``
     - 9.864
     - reference
   * - ``clk_axi``
     - 19.728
     - ``clk_core`` divided by two outside the block, rising edges aligned
   * - ``clk_acq``
     - 10.172
     - asynchronous
   * - ``scan_clk``
     - 40.0
     - asynchronous, test only

Derive ``clk_axi`` from ``clk_core`` so that their rising edges are aligned
at the block's pins. The sign-off configuration lists the two as related
clocks, and the constraints define each on its own port with no source
latency and no exception between them. Paths between the two domains are
therefore timed as synchronous, with the block's own tree delays included.
Releases 2.1 and 2.2 assume zero skew at the pins, so any skew and jitter
between the two pins must fit in the clock uncertainty: 0.296 ns
(``clk_core``) and 0.592 ns (``clk_axi``) for setup, and 0.05 ns for hold.
Keep the skew at the pins within 0.05 ns for these releases, or time the
block flat with the netlist and SPEF and your real skew. The clears of
``EVENTS`` from ``clk_axi`` have 0.286 ns of hold margin before any pin skew
(run 020), so 0.25 ns of skew and the 0.05 ns uncertainty would leave
-0.014 ns.

Release 3.0 is timed with ``clk_axi`` up to 0.25 ns before or after
``clk_core`` at the pins, on top of the 0.05 ns hold uncertainty, at both of
its grades (`Release 3.0`_). A chip that may carry a 2.1, 2.2 or 3.0 block
must still keep the two pins within 0.05 ns.

``clk_acq`` and ``scan_clk`` can have any phase. Every path between
asynchronous clocks passes through a two-stage synchronizer or a held word
under a synchronized handshake, and the constraints bound it by one period of
the faster clock.

The port delays of the constraints are placed at the mean clock arrival at
the registers of each tree, and the stand-alone SDC files of the hand-off
folder give those means as numbers (``flow/clock_arrivals.tcl``). The table
gives them for run 017, with the register count, the largest insertion and
the skew from the project's own clock tree check
(``checks/clock_tree.tcl``), which counts the SRAM clock pins with the
registers. Both limits are the specification's: 3.0 ns of insertion from the
port and 0.6 ns of skew in each domain.

.. list-table:: Clock arrivals of run 017 (ns)
   :header-rows: 1

   * - Clock
     - Mode
     - Registers
     - Mean, slow
     - Mean, fast
     - Largest, slow
     - Largest, fast
     - Skew, slow
     - Skew, fast
   * - ``clk_core``
     - ``func``, ``capture``
     - 4,485
     - 1.600
     - 0.747
     - 1.789
     - 0.865
     - 0.172
     - 0.132
   * - ``clk_acq``
     - ``func``, ``capture``
     - 1,664
     - 1.648
     - 0.766
     - 1.863
     - 0.904
     - 0.125
     - 0.105
   * - ``clk_axi``
     - ``func``
     - 150
     - 1.504
     - 0.645
     - 1.615
     - 0.705
     - 0.026
     - 0.028
   * - ``scan_clk``
     - ``shift``
     - 6,299
     - 1.746
     - 0.806
     - 2.004
     - 0.962
     - 0.249
     - 0.207
   * - ``scan_clk``
     - ``capture`` (``clk_axi`` registers)
     - 150
     - 1.637
     - 0.702
     - 1.799
     - 0.783
     - 0.026
     - 0.028

The register counts include the spare flops (60 in ``clk_core``, 24 in
``clk_acq`` and 4 in ``clk_axi``). The largest insertion of every tree is
2.004 ns and the largest skew 0.249 ns, both for ``scan_clk`` in ``shift``
at the slow corner, between a ``clk_core`` flop of the twiddle unit and a
``clk_acq`` flop of the second waveform stage, which no path joins. Within
one domain the largest skew is 0.172 ns, in ``clk_core`` between a flop of
the twiddle unit and a spare flop on the free root (0.381 ns in 2.0). The
sign-off command also holds the port registers alone
to their own mean, with its own extraction. In run 017 they lay within
0.131 ns of it (0.144 ns in 2.0 and 0.097 ns in 1.0).

Resets
------

Each domain has its own active-low reset: ``rst_core_n``, ``rst_acq_n`` and
``rst_axi_n``. A reset is asserted asynchronously and released through the
two-stage ``ha_reset_sync`` of its domain, so you can release it at any
time. The domain leaves reset on the second edge of its own clock after the
release, and that clock must run for the release to take effect. The resets
need no order, and each domain can be reset alone at any time.

A reset of one domain leaves the others running.

* ``rst_acq_n`` restarts the sample input, loop, interpolators and the
  FIFO's write side. The FIFO empties, and the ring writer restarts its
  windows with the next sample, so no window mixes samples from before and
  after the reset.
* ``rst_core_n`` restarts the FIFO's read side, ring, FFT and
  post-processor. Records in progress are lost, and ``rec_valid`` falls with
  the reset. ``smp_ready`` falls at the ``clk_acq`` edge that the Sample
  input list of :doc:`interface` gives, and stays low while ``clk_core``
  logic is in reset and until the FIFO has been cleared.
* ``rst_axi_n`` clears ``CONTROL`` and ``TABLES``, so the engines stop at the
  end of their current round or transform. An AXI transaction in progress is
  lost. A coefficient access right after the reset waits until the
  acquisition side has ended the access that the reset cut off, for at most
  one interpolator round, and ends with SLVERR if ``clk_acq`` logic is or
  goes into reset meanwhile.

Table accesses that meet a reset of the domain that holds the table end with
SLVERR, and a table word is written either whole or not at all. The exact
windows are in :doc:`interface`. With ``test_mode`` high the synchronizers
are bypassed and each reset port acts directly on its domain.

Port timing
-----------

The budgets are the share of each clock period left to you outside the
block. A port delay counts from the mean clock arrival at the block's
registers. An input with a budget of 4.6 ns must have settled at most 4.6 ns
after the clock edge reaches the block's registers, and an output with a
budget of 4.6 ns leaves your logic 4.6 ns before the next edge there. If you
balance your clock tree to the arrivals above, you have the whole budget. The
constraints place the delays at the mean arrival of the final layout, and
the hand-off SDC files carry those arrivals resolved to numbers. Every
minimum delay is 0. Sign-off assumed ``sg13g2_buf_4`` driving every input
and 20 fF on every output.

.. list-table:: Port budgets by mode
   :header-rows: 1

   * - Ports
     - Input (ns)
     - Output (ns)
     - Clock in ``func``
     - in ``shift``
     - in ``capture``
   * - ``smp_*``
     - 4.6
     - 4.6
     - ``clk_acq``
     - ``scan_clk``
     - ``clk_acq``
   * - ``wave_in``
     - 5.1
     -
     - ``clk_acq``
     - ``scan_clk``
     - ``clk_acq``
   * - ``wave_out``
     -
     - 4.6
     - ``clk_acq``
     - ``scan_clk``
     - ``clk_acq``
   * - ``rec_*``
     - 4.1
     - 4.1
     - ``clk_core``
     - ``scan_clk``
     - ``clk_core``
   * - ``axi_*``
     - 8.1
     - 8.1
     - ``clk_axi``
     - ``scan_clk``
     - ``scan_clk``
   * - ``scan_in``, ``scan_out``
     - 8.0
     - 8.0
     - static
     - ``scan_clk``
     - static

The functional budgets are locked in ``signoff/harmonic_analyzer.limits.toml``,
and the test modes repeat them in ``signoff/harmonic_analyzer.toml``. The scan
ports take a fifth of the ``scan_clk`` period in ``shift`` and stand still in
the other modes. ``test_mode``, ``scan_en`` and the resets have no budget.
Hold ``test_mode`` and ``scan_en`` low in functional operation, keep
``scan_clk`` low or running whenever ``test_mode`` is low, and tie
``scan_in`` at the level above, since the block does not. With ``scan_clk``
held high from power-up, the scan gate latch of each clock controller keeps
its power-up state and can hold ``clk_core`` and ``clk_acq`` stopped.

Sign-off met every budget in every mode and corner in run 017. The table
gives the worst slack of each port group in ``func`` with the budgets
above, setup at the slow corner and hold at the fast corner. The waveform
ports are given under `Waveform bus`_.

.. list-table:: Worst port slack in ``func``, run 017 (ns)
   :header-rows: 1

   * - Ports
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - ``smp_*``
     - +3.280 (``smp_valid``)
     - +0.173
     - +4.308 (``smp_ready``)
     - +0.278
   * - ``rec_*``
     - +2.735 (``rec_ready``)
     - +0.247
     - +4.665 (``rec_valid``)
     - +0.195
   * - ``axi_*``
     - +7.712 (``axi_awvalid``)
     - +0.139
     - +8.541 (``axi_bvalid``)
     - +0.148

In release 1.0 (run 010) the worst output setup slack was +3.369 ns on
``rec_data[51]``, and the worst input setup slack +3.056 ns on
``rec_ready``. In 2.1, as in 2.0, the worst output is ``wave_out``
(`Waveform bus`_), and ``rec_ready`` has 0.32 ns less slack than in 1.0.

Waveform bus
------------

The bus passes the disturbance recorder's 160-bit waveform from west to east
through two ``clk_acq`` registers, so ``wave_out`` is ``wave_in`` delayed by
exactly two ``clk_acq`` cycles, with no reset and no enable. The first stage
(``u_wave_bus.wave_delayed``, 160 flops) stands in a fence at the west pins,
and the second (``u_wave_bus.wave_out``) in a fence at the east pins. Both
fences lie in the macro-free corridor that runs east to west above the south
memory row and below the inside working-store bank. Both port paths are
therefore short, and the 3 mm crossing is a register-to-register path with a
whole ``clk_acq`` period.

``wave_in[i]`` enters on the west edge and ``wave_out[i]`` leaves on the east
edge at the same height, bit 0 southmost. The pins are 0.42 um apart, even
bits on Metal3 and odd bits on Metal5, so each layer has a pin on every
second track. Route the bus straight on those layers.

.. csv-table:: Waveform pins
   :file: wave_pins.csv
   :header-rows: 1

In run 004 both stages still stood in one fence at the west end, so the
crossing lay on the ``wave_out`` port path. The table compares it with
releases 1.0, 2.0 and 2.1, whose layouts have the two fences.

.. list-table:: Waveform bus slack (ns)
   :header-rows: 1

   * - Path
     - Check
     - Corner
     - Run 004
     - 1.0 (run 006)
     - 2.0 (run 013)
     - 2.1 (run 017)
   * - ``wave_in`` to first stage
     - setup
     - slow
     - +3.373
     - +3.347
     - +3.405
     - +3.342
   * - ``wave_in`` to first stage
     - hold
     - fast
     - +0.139
     - +0.153
     - +0.190
     - +0.210
   * - second stage to ``wave_out``
     - setup
     - slow
     - +0.914
     - +4.110
     - +4.172
     - +3.633
   * - second stage to ``wave_out``
     - hold
     - fast
     - +0.761
     - +0.227
     - +0.200
     - +0.253
   * - first stage to second stage
     - setup
     - slow
     - +8.770
     - +5.663
     - +5.903
     - +5.855
   * - first stage to second stage
     - hold
     - fast
     - +0.161
     - +0.678
     - +0.662
     - +0.646

The figures are the worst bit of each path in ``func`` from the sign-off
timing reports of each run. In run 017 the ``clk_acq`` arrivals at the two
ends differ by less than 0.1 ns, so the crossing takes about 4.3 ns of its
10.172 ns period at the slow corner.

Test
----

The block has 16 scan chains, stitched by location inside each clock
domain, between ``scan_in[i]`` and ``scan_out[i]``. ``scan_chains.csv``
lists each chain in order. Chains never cross a domain, and in ``shift``
every chain runs on ``scan_clk`` through the clock controllers. The
registers of the two clock controllers (24 flops) are not on a chain, since
they make the test clocks. Each domain has a share of the chains in
proportion to its flops.

.. list-table:: Scan chains of release 2.1
   :header-rows: 1

   * - Domain
     - Chains
     - Flops
     - Flops a chain
   * - ``clk_core``
     - 11 (0 to 10)
     - 4,477, 60 of them spare
     - 407
   * - ``clk_acq``
     - 4 (11 to 14)
     - 1,662, 24 of them spare
     - 415 or 416
   * - ``clk_axi``
     - 1 (15)
     - 150, 4 of them spare
     - 150

The spare flops are stitched by location like the others, so they stand
anywhere on their domain's chains, up to 16 on one chain. A metal fix that
uses a spare flop keeps it on its chain (`Metal fixes`_). In 2.0 the chains
held 401 or 402 flops (``clk_core``), 409 or 410 (``clk_acq``) and 146
(``clk_axi``).

Test patterns must follow this sequence, because the controllers hand each
clock over through synchronizers:

#. Hold every reset high, keep the functional clocks running and raise
   ``test_mode``.
#. Raise ``scan_en`` and give at least five ``scan_clk`` periods before the
   first bit that counts. Up to three ``scan_clk`` pulses are lost while the
   controllers hand the registers over. The functional clocks can stop once
   the first scan pulse has appeared.
#. Shift. Change ``scan_en`` only while ``scan_clk`` is low, and change
   ``scan_en`` and ``test_mode`` at least 0.5 ns away from a ``scan_clk``
   edge.
#. With the functional clocks running, lower ``scan_en`` for at least five
   ``scan_clk`` periods (200 ns). Each controller gives exactly two pulses
   of its functional clock one period apart, and the ``clk_axi`` registers
   capture on ``scan_clk``.
#. Raise ``scan_en`` again and shift the result out.

The ``clk_axi`` registers capture on ``scan_clk`` while the core takes its
own pulses, so the paths between the register access and the core must be
tested in separate patterns.

``make capture`` runs the capture check in ``checks/capture``, four seeds of
60 mode sequences each, on the clock controllers' RTL. With
``CAPTURE_NETLIST=build/layout/8_finish.v`` it runs the same bench on the
final netlist. It passes when both controllers give exactly two pulses one
functional period apart after every fall of ``scan_en``, no pulse or low
phase is shorter than half a functional period on entering or leaving
shift, and every ``scan_clk`` edge while ``scan_en`` is high gives one
pulse. In run 017 the check passed on the RTL and on the final netlist of
2.1, with the same figures in both and the same as in releases 1.0, 1.2 and
2.0 (runs 006, 010 and 013).

.. list-table:: Capture check, RTL and final netlist, run 017
   :header-rows: 1

   * - Figure
     - ``u_core_clock``
     - ``u_acq_clock``
   * - Captures over the four seeds
     - 615
     - 615
   * - Captures with other than two pulses
     - 0
     - 0
   * - Shortest pulse and shortest low phase (ns)
     - 4.932
     - 5.086
   * - Latest end of the two pulses after ``scan_en`` fell (ns)
     - 73.6
     - 74.8
   * - Scan pulses lost on entering shift, at most
     - 3
     - 3

Both are zero-delay simulations, so they show the controllers' logic and
not the pulse widths after the clock trees.
``make scan-shift SCAN_DB=build/layout/8_finish.odb`` shifts a pattern
through every chain of the final netlist, and ``make signoff`` runs the
capture and scan shift checks on the final layout. In run 017 both
patterns came out of all 16 chains after each chain's length, 6,289 flops
in all, 88 of them spare.

Metal fixes
-----------

From release 2.1 the block is a base for fixes in the metal and via layers
alone. Such a fix rewires cells that the base already holds, the spare
cells and the revision ties, and leaves every cell, fill cell and
placement as it is, so the front-end masks can be reused.

Revision register
~~~~~~~~~~~~~~~~~

``REVISION`` (0x028) reads the metal revision in bits 3:0 and ``ID``
(0x000) the version of the programming model (:doc:`interface`). Each
revision bit is a net from one cell of its own pair of tie cells,
``u_axi_slave.u_register_file.u_revision_<n>.u_low`` (``sg13g2_tielo``) or
``.u_high`` (``sg13g2_tiehi``), to the read logic. In release 2.1 every bit
is on its ``u_low`` cell and reads 0, and each ``u_high`` output is open.
The eight ties stand fixed beside the read multiplexer of the register
slave.

To raise the revision, move each bit that changes from one tie output to
the other: cut the wire from ``L_LO`` of ``u_low`` and join the bit net to
``L_HI`` of ``u_high``. The ties stand within 20 um of their read logic, and
in release 2.2 the router joined bit 0 in 12 um of Metal2. Set the same
value in the ``VALUE`` parameter of ``u_revision_<n>`` in
``rtl/ha_register_file.sv``, so that the RTL, the resynthesized netlist
and the layout agree. ``make revision-check`` then shows each bit on the
tie that the RTL names. ``ID`` stays 0x4841_0102 in every metal revision,
also one that adds a register bit, because its value is built from cells
that the metal layers cannot change. ``REVISION`` names the revision, and
firmware tells the added functions apart by it.

Spare cells
~~~~~~~~~~~

The block carries 44 groups of 20 spare cells. Each group holds two
``nand2``, two ``nor2``, two inverters, an ``xor2``, a ``mux2``, an
``a21oi``, a ``buf_4``, the delay cells ``dlygate4sd1_1`` and
``dlygate4sd3_1``, an antenna diode ``antennanp``, two scan flops
``sg13g2_sdfrbpq_1``, and its own three ``tielo`` and two ``tiehi`` cells.
The groups stand on a 300 um grid over the standard-cell area, with one
more at the register slave, and no function cell is more than 400 um from
one (:doc:`floorplan`). ``spare_cells.csv`` in the hand-off folder lists
every spare cell with its master, group, place in um and orientation,
written from the final DEF by ``flow/spare_table.py``.

.. list-table:: Spare cells in the hand-off folder
   :header-rows: 1

   * - Column
     - Contents
   * - ``instance``
     - ``spare_<group>_<name>``, such as ``spare_x04y02_mux2``
   * - ``master``
     - the standard cell
   * - ``group``
     - ``x<column>y<row>`` on the grid, or ``axi`` at the register slave
   * - ``x_um``, ``y_um``
     - lower-left corner of the placed cell, as in the DEF
   * - ``orientation``
     - DEF orientation
   * - ``status``
     - ``fixed`` for every spare cell
   * - ``use``
     - ``free``, or the role that a metal revision gave the cell. A used
       flop is listed under the name of the register that it now holds

To use a spare logic cell, you take the inputs that the fix needs off the
group's tie net in metal and wire them to the new sources, and wire the
output, which is open in the base, to its loads. An input that the fix does
not need stays on its tie. Each ``tielo`` holds six inputs, so it can take
two more. ``tiehi_0`` holds the two flops' ``RESET_B`` and ``tiehi_1`` the
inputs of the buffer, the two delay cells and the diode. Use cells of the group nearest the
change, so that the new wires stay short, and put the group's diode on a
new wire that breaks the antenna rule.

A spare flop is already clocked from the free root of its domain, on a scan
chain, with ``SCE`` on ``scan_en`` and ``RESET_B`` on its group's
``tiehi_0``. Its ``Q`` is fed back to ``D`` on one net, which also carries
``Q`` to the ``SCD`` pin of the next flop on its chain, directly or through
a hold buffer. To use it, you cut the wire into ``D`` and connect ``D`` to
the new logic, and keep ``Q`` on the chain. An enable goes through the
group's ``mux2`` in front of ``D``, since moving the clock pin to a gated
leaf would overload that leaf. A flag with an asynchronous reset takes
``RESET_B`` off the tie and from the reset of its domain, through the
group's ``buf_4`` where the reset buffer already drives eight pins. Pick a
flop whose domain matches the logic that it joins, which the clock of its
chain in ``scan_chains.csv`` tells you. When the new path into ``D`` is
short and fails hold at the fast corner, put one of the group's delay
cells in it. Run ``make spare-hold`` on the base to see the hold slack
around each spare flop.

Making a fix
~~~~~~~~~~~~

The route and timing ECO stages resize, buffer and insert diodes, which a
metal fix may not do. A revision change alone is made by
``flow/revision_change.tcl``, which moves the bits, routes the moved nets
again and keeps every cell. ``make revision-trial`` runs it on the final
layout and checks the result with sign-off's ``frozen``, ``routing`` and
``antenna`` checks against the base (``signoff/revision_trial.toml``). On
the 2.1 layout it raised the revision to 1 with no cell added, removed,
resized or moved and one net routed again (run 018). A fix that uses spare
cells is made on ``8_finish.odb`` by a script of its own, which can follow
the revision script:

#. Change the RTL and resynthesize it, so that sign-off's equivalence
   checks have the new netlist to compare with.
#. Connect the spare cells and revision ties as the new netlist needs,
   and rename each spare instance that now holds a register to that
   register's name, so that the equivalence checks can pair it. Instance
   names are on no mask.
#. Destroy the wires of every net whose pins changed, route them
   incrementally, and run detailed routing. Leave every cell, fill cell
   and diode where it is.
#. Sign off with a ``[frozen]`` table whose start is the 2.1 final DEF and
   whose ``keep`` holds ``base_layers``, ``pins``, ``pin_order`` and
   ``outline``. If the frozen check compares instance names, list the
   renamed spares under ``except``, with the reason above.

Known limits
------------

* Parasitics come from one nominal RC extraction corner. Sign-off scales
  them by 1.12 for the slow corner and 0.88 for the fast one.
* DRC and LVS treat the kit's SRAMs as black boxes.
* Metal density was not checked.
* The IR drop is static, with the supply fed at every TopMetal1 stripe. A
  dynamic drop and the drop of your own grid were not analysed.
* The Liberty models cover functional operation only. Time the test modes
  flat with the netlist, SPEF and the ``shift`` and ``capture`` constraints.
* The power figure holds for the ``workload`` bench run at the typical
  corner only. Other traffic, the slow and fast corners and the test modes
  were not analysed.
* Sign-off's power check weighs each power condition of an SRAM by the
  product of its pins' duty cycles, as if the pins were independent. The
  memory wrappers tie the read enable to the inverse of the write enable,
  and with them a read counts at about its enable duty, which holds while
  writes are rare. A wrapper that raised the read enable only with the macro
  enable would have its reads counted at the square of that duty, and the
  check would understate its power (run 012).
