Integration
===========

``harmonic_analyzer`` is delivered as a hard block of 3061.92 x 1530.90 um in
IHP SG13G2. It uses Metal1 to Metal5 for its signals and TopMetal1 for its
supply, and leaves TopMetal2 to you. Samples enter on the west edge, records
leave on the east edge, the register port sits in a gap of the north memory
row, and clocks, resets and test pins enter through a gap in the south row.
The ports and registers are described in :doc:`interface`, and the layout in
:doc:`floorplan`.

Release 1.2 adds the ``EVENTS`` register as an ECO on the routed database
of release 1.0, so the outline, the pins and the placement of every kept
1.0 cell stand unchanged. It replaces release 1.1 (commit ``f3105fa``),
which had the same function and ``ID`` but also rebuilt five bits of an FFT
product whose RTL did not change. `Changes in release 1.2`_ says which
views changed. Figures of "the release run" elsewhere on this page come
from the sign-off run of release 1.0 from a clean checkout of commit
``1e911a3`` (run 006 in ``runs/``), and the section on 1.2 gives those that
the ECO moved.

Changes in release 1.2
----------------------

``ID`` reads 0x4841_0101, and ``EVENTS`` at 0x024 keeps sticky flags of
windows that were not clean or not locked (:doc:`interface`). No port, pin
or other register changed. The ECO placed 62 new cells in free sites,
removed the 19 cells of 1.0 that the change left without loads, and moved
or resized no cell of 1.0. ``runs/009_window_events_cones.rst`` describes
the ECO.

.. figure:: eco_window_events.png
   :width: 100%

   New cells of release 1.2 and their routes over the whole die (top), with
   a close-up of the change (bottom). The die and core are drawn as
   outlines, and the ten SRAMs and the waveform corridor with its two
   fences in faint colours. Each group of new cells has its own colour, and
   its wires take a lighter shade of it.

All new cells stand in an area of about 300 x 300 um north of the
corridor, south of the north ring banks, where the register logic of the
AXI slave lies. The legend names each group by the hierarchy of the
registers that its cells are or feed, or by the kind of buffer.

.. list-table:: Groups of new cells in ``doc/eco_window_events.png``
   :header-rows: 1
   :widths: 30 8 62

   * - Legend
     - Cells
     - Contents and place
   * - ``u_axi_slave``
     - 38
     - Decode of the new address and the next state of ``axi_rdata[0]``,
       ``axi_rdata[1]`` and ``response_error``, which carry ``EVENTS`` and
       the new ``ID`` (x 1009 to 1244 um, y 824 to 1111 um)
   * - ``u_ring.u_scheduler``
     - 20
     - The four new event flag flops and their next-state logic, among the
       register decode
   * - clock leaf buffers
     - 1
     - The new ``clk_core`` leaf buffer, beside the four new flops
   * - fan-out buffers
     - 3
     - Buffers that take the new loads off nets over the fan-out limit

The black links are the scan stitch. The four new flops join chain 3 ahead
of ``u_ring.u_scheduler.clean_count[0]``, and the open boxes mark the two
released flops at the ends of the stitch. The 19 removed cells stood among
the ``u_axi_slave`` group and are not drawn. ``make picture-eco`` draws the
figure from the final layout of 1.2.

.. list-table:: Hand-off views of 1.2 against 1.1 and 1.0
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change
   * - ``harmonic_analyzer.lef``
     - None against either. ``make handoff-check`` builds 1.0's abstract
       again and compares the two byte for byte
   * - ``wave_pins.csv``
     - None against either, checked the same way
   * - ``harmonic_analyzer.gds``
     - New and removed cells and their routes inside the block. Outline,
       pins and supply stripes are those of 1.0
   * - ``harmonic_analyzer.v``, ``harmonic_analyzer.pg.v``
     - New cells and nets, and 19 cells of 1.0 removed. Against 1.1 the
       copy of the product bits is gone. Replace both
   * - ``harmonic_analyzer.spef``
     - New parasitics. Replace it with the netlists
   * - ``harmonic_analyzer_slow.lib``, ``harmonic_analyzer_fast.lib``
     - Written again from the 1.2 layout. The port arcs follow the layout,
       and the views check holds them to flat timing as in 1.0
   * - ``func_*.sdc``, ``shift_*.sdc``, ``capture_*.sdc``
     - The mean clock arrivals moved by 1.8 ps at most against 1.0 and by
       0.6 ps at most against 1.1. Nothing else changed
   * - ``scan_chains.csv``
     - Chain 3 (``clk_core``) holds the four new flops ahead of
       ``u_ring.u_scheduler.clean_count[0]`` and has 372 flops against 368
       in 1.0. Against 1.1, ``events[0]`` and ``events[1]`` swap places.
       Regenerate the test patterns. The other 15 chains are unchanged
   * - ``MANIFEST.csv``
     - Names the 1.2 layout and commit

The worst setup slack at the slow corner is +0.355 ns on the path of 1.0
(+0.357 ns in 1.0, +0.239 ns in 1.1), and hold stays at +0.090 ns at the
fast corner. The port budgets, the clock arrivals and the supply are those
of 1.0 to within a few picoseconds, and the static IR drop stays at 0.172%
on ``VSS``. The power of the ``workload`` run is 27.12 mW (27.09 mW in 1.0,
27.14 mW in 1.1). The 1.0 views stay in ``build/handoff-1.0/`` after ``make
handoff RELEASE=1.0``, and the 1.1 views come from its own commit.

Hand-off views
--------------

``make handoff`` writes the views of the final layout of release 1.2 into
``build/handoff/``, and ``make handoff-check`` checks them. It reads the
abstract back against the final DEF, writes the waveform pin table again
and compares it with the built and the committed copy, confirms that no
constraint file sources anything, and compares the port slacks through each
Liberty model with flat timing of the netlist and SPEF at its corner.
``MANIFEST.csv`` names the stage and commit that every file comes from, with
a checksum of each.

The constraints come in one file for each mode and corner, because the mean
clock arrivals at the two corners differ by 0.8 to 1.0 ns. A single file
with the slow arrivals on the maximum delays and the fast ones on the
minimum delays gave a false input hold miss of 0.49 ns at the slow corner.

The Liberty models carry the 5% cell derates of the constraints in their
setup and hold arcs but not in their delay arcs. Apply the same derates to
the models at the level above, since without them the output arcs came out
up to 0.2 ns optimistic against flat timing. With the derates applied, the
views check requires every port's slack through a model to lie within 10 ps
above and 50 ps below its flat slack.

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
   * - ``MANIFEST.csv``
     - Each file, what it is, its stage and its commit
     - Tracing a view back to the layout that made it

Supply
------

``VDD`` and ``VSS`` are the block's TopMetal1 stripes. They run north to
south over the whole core, 4.0 um wide, at a pitch of 75.6 um for each net.
The first ``VDD`` stripe lies 18.9 um east of the core's west edge, and
every ``VSS`` stripe lies halfway between two ``VDD`` stripes. The layout
of the release run has 40 ``VDD`` and 39 ``VSS`` stripes. The stripes join
the Metal1 rails of the cells and the Metal5 straps over the memories, so they are the
only supply connection of the block. Drop onto every stripe from your
TopMetal2 grid, at every crossing.

The block was held to a static IR drop of 3% of the supply. The release run
measured 0.084% on ``VDD`` and 0.172% on ``VSS`` (2.06 mV), at the workload's
activity, with every TopMetal1 stripe fed as an ideal source. The worst point
lies at the east edge, beside the second waveform stage's output buffers and
beyond the last stripe of each net. That leaves you about 2.8% of the supply
for the drop from your bumps to the stripes, provided that every stripe is
fed. The power in the release run was 27.09 mW (the ``workload`` bench run,
``func`` mode, typical corner), 5.10 mW of it in the clock trees.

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
therefore timed as synchronous, with the block's own tree delays included
and zero skew at the pins assumed. Any skew and jitter between the two pins
must fit in the clock uncertainty: 0.296 ns (``clk_core``) and 0.592 ns
(``clk_axi``) for setup, and 0.05 ns for hold. Keep the skew at the pins
within 0.05 ns, or time the block flat with the netlist and SPEF and your
real skew.

``clk_acq`` and ``scan_clk`` can have any phase. Every path between
asynchronous clocks passes through a two-stage synchronizer or a held word
under a synchronized handshake, and the constraints bound it by one period of
the faster clock.

The port delays of the constraints are placed at the mean clock arrival at
the registers of each tree, and the stand-alone SDC files of the hand-off
folder give those means as numbers (``flow/clock_arrivals.tcl``). The table
gives them for the release run, with the register count, the largest
insertion and the skew from the project's own clock tree check
(``checks/clock_tree.tcl``), which counts the SRAM clock pins with the
registers. Both limits are the specification's: 3.0 ns of insertion from the
port and 0.6 ns of skew in each domain.

.. list-table:: Clock arrivals of the release run (ns)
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
     - 4,421
     - 1.701
     - 0.770
     - 1.892
     - 0.887
     - 0.241
     - 0.136
   * - ``clk_acq``
     - ``func``, ``capture``
     - 1,387
     - 1.627
     - 0.733
     - 1.828
     - 0.897
     - 0.162
     - 0.175
   * - ``clk_axi``
     - ``func``
     - 146
     - 1.573
     - 0.690
     - 1.687
     - 0.753
     - 0.010
     - 0.012
   * - ``scan_clk``
     - ``shift``
     - 5,954
     - 1.815
     - 0.815
     - 2.032
     - 0.952
     - 0.241
     - 0.175
   * - ``scan_clk``
     - ``capture`` (``clk_axi`` registers)
     - 146
     - 1.701
     - 0.745
     - 1.868
     - 0.831
     - 0.010
     - 0.012

The largest insertion of every tree is 2.032 ns (``scan_clk`` in ``shift``
at the slow corner) and the largest skew 0.241 ns. The sign-off command
also holds the port registers alone to their own mean, with its own
extraction. In the release run they lay within 0.095 ns of it
(``clk_acq`` at the slow corner, where their mean was 1.653 ns).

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
  post-processor. Records in progress are lost, ``rec_valid`` falls with the
  reset, and the acquisition side holds ``smp_ready`` low until the FIFO has
  been cleared.
* ``rst_axi_n`` clears ``CONTROL`` and ``TABLES``, so the engines stop at the
  end of their current round or transform. An AXI transaction in progress is
  lost.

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
Hold ``test_mode`` and ``scan_en`` low in functional operation, and tie
``scan_in`` at the level above, since the block does not.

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
crossing lay on the ``wave_out`` port path. The table compares it with the
release run, whose layout has the two fences.

.. list-table:: Waveform bus slack (ns)
   :header-rows: 1

   * - Path
     - Check
     - Corner
     - Run 004
     - Release run
   * - ``wave_in`` to first stage
     - setup
     - slow
     - +3.373
     - +3.347
   * - ``wave_in`` to first stage
     - hold
     - fast
     - +0.139
     - +0.153
   * - second stage to ``wave_out``
     - setup
     - slow
     - +0.914
     - +4.110
   * - second stage to ``wave_out``
     - hold
     - fast
     - +0.761
     - +0.227
   * - first stage to second stage
     - setup
     - slow
     - +8.770
     - +5.663
   * - first stage to second stage
     - hold
     - fast
     - +0.161
     - +0.678

The figures are the worst bit of each path in ``func`` from the sign-off
timing reports of each run. The ``clk_acq`` arrivals at the two ends differ by
less than 0.1 ns, so the crossing takes about 4.5 ns of its 10.172 ns period
at the slow corner.

Test
----

The block has 16 scan chains, stitched by location inside each clock
domain, between ``scan_in[i]`` and ``scan_out[i]``. ``scan_chains.csv``
lists each chain in order. Chains never cross a domain, and in ``shift``
every chain runs on ``scan_clk`` through the clock controllers. The
registers of the two clock controllers (24 flops) are not on a chain, since
they make the test clocks.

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
pulse. In the release run the check passed on the RTL and on the final
netlist, with the same figures in both.

.. list-table:: Capture check, RTL and final netlist of the release run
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
capture and scan shift checks on the final layout.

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
