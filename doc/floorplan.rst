Floorplan and clocking
======================

``harmonic_analyzer`` is laid out as one flat block, twice as wide as it is
tall. Eight of the ten memories stand in rows along the north and south
edges, and two stand inside, all with their pins turned to the logic. Samples
enter on the west edge and records leave on the east edge, following the data
flow of :doc:`specification`. A macro-free corridor carries the waveform bus
straight across the block. Clocks, resets and test pins enter through a gap
in the south row at 0.4 of the width, and the register port through a gap in
the north row.

The layout up to placement is built by four stage scripts in ``flow/``, all
of which take their settings from ``flow/settings.tcl``. Each script prints
the figures that this chapter derives, so you can follow a change of the
netlist in the logs.
Coordinates below are in um from the south-west corner of the die, for the
netlist of the current RTL.

.. list-table:: Layout stages
   :header-rows: 1

   * - Script
     - Reads
     - Writes
     - Does
   * - ``flow/floorplan.tcl``
     - synthesized netlist
     - ``1_floorplan.odb``
     - outline, tracks, memories, halos, corridor, pins
   * - ``flow/scan.tcl``
     - ``1_floorplan.odb``
     - ``2_scan.odb``
     - swaps every flop for its scan twin
   * - ``flow/power_grid.tcl``
     - ``2_scan.odb``
     - ``3_power_grid.odb``
     - supply connections and grid
   * - ``flow/place.tcl``
     - ``3_power_grid.odb``
     - ``4_place.odb``
     - global placement, scan stitching, legalization

Every stage also writes a DEF beside its database. The scripts run from the
project root with ``BUILD_DIR``, ``SYNTH_NETLIST``, ``FLOW_SDC`` and
``THREADS`` set, which ``make floorplan`` and ``make place`` do for you. The
tools that run each step are listed in ``tools/README.rst``.

Four more stages continue from ``4_place.odb``. ``flow/cts.tcl`` builds the
clock trees (``5_cts.odb``), ``flow/route.tcl`` routes the block
(``6_route.odb``), ``flow/eco.tcl`` repairs timing on the routed wires
(``7_eco.odb``), and ``flow/finish.tcl`` writes the final layout and its
hand-off views (``8_finish.odb``). ``make cts``, ``make route``, ``make eco``
and ``make finish`` run them. This chapter ends at placement, and the
results of each recorded run, with the stage it reached, are kept in
``runs/``.

Outline
-------

The core is sized so that the standard cells of the scan-inserted netlist and
the ten memories fill 52% of it. The scan swap comes after the floorplan, so
the floorplan counts every flop at the area of its scan twin (a
``sg13g2_dfrbpq_1`` of 49.0 um2 becomes a ``sg13g2_sdfrbpq_1`` of
63.5 um2).

.. list-table:: Outline from the current netlist
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells as synthesized
     - 601,709 um2
   * - Growth by the scan swap, 5,944 flops
     - 86,278 um2
   * - Standard cells with scan
     - 687,988 um2
   * - Memories
     - 1,650,378 um2
   * - Core needed at 52%
     - 4,496,858 um2
   * - Core, 397 rows by 6,253 sites
     - 3,001.44 x 1,500.66 um
   * - Utilization
     - 51.92%
   * - Core margin, west and east
     - 30.24 um
   * - Core margin, south and north
     - 15.12 um
   * - Die
     - 3,061.92 x 1,530.90 um

The height is the square root of half the core area, rounded to whole rows of
3.78 um, and the width is twice the height, rounded to whole sites of
0.48 um. The east and west margins are twice the north and south margins, so
the die keeps the aspect ratio of 2.00 too. Both margins are whole numbers of
sites and rows, which keeps the rows and the tracks on one grid.

The outline follows the netlist until the RTL is frozen. You then write the
core into ``core_size`` in ``flow/settings.tcl``, and the floorplan takes it
from there and only reports the utilization.

Memory rows
-----------

Every memory view has all its signal pins on its south edge, and the
floorplan stops with an error if one does not. A memory in R0 therefore faces
its pins south, and one in MX faces them north. Each memory faces the logic
that it serves. The memories on the north edge and the twiddle memory, whose
lanes lie below it, stand in R0, and all others in MX.

.. list-table:: Memories
   :header-rows: 1

   * - Memory
     - View
     - Size (um)
     - Lower left (um)
     - Orientation
     - Place
   * - History
     - ``RM_IHPSG13_1P_256x32``
     - 416.64 x 118.78
     - 30.24, 1,397.00
     - R0
     - north-west corner
   * - Coefficients
     - ``RM_IHPSG13_1P_512x16``
     - 236.80 x 191.34
     - 30.24, 15.12
     - MX
     - south-west corner
   * - Ring bank 0
     - ``RM_IHPSG13_1P_1024x64``
     - 784.48 x 336.46
     - 486.88, 1,179.32
     - R0
     - north edge
   * - Ring bank 1
     - ``RM_IHPSG13_1P_1024x64``
     - 784.48 x 336.46
     - 1,421.36, 1,179.32
     - R0
     - north edge
   * - Ring bank 2
     - ``RM_IHPSG13_1P_1024x64``
     - 784.48 x 336.46
     - 371.52, 15.12
     - MX
     - south edge
   * - Ring bank 3
     - ``RM_IHPSG13_1P_1024x64``
     - 784.48 x 336.46
     - 1,306.00, 15.12
     - MX
     - south edge
   * - Working store bank 0
     - ``RM_IHPSG13_1P_512x64``
     - 784.48 x 191.34
     - 2,247.20, 1,324.44
     - R0
     - north-east corner
   * - Working store bank 1
     - ``RM_IHPSG13_1P_512x64``
     - 784.48 x 191.34
     - 2,247.20, 747.98
     - MX
     - inside, east edge
   * - Working store bank 2
     - ``RM_IHPSG13_1P_512x64``
     - 784.48 x 191.34
     - 2,247.20, 15.12
     - MX
     - south-east corner
   * - Twiddles
     - ``RM_IHPSG13_1P_256x32``
     - 416.64 x 118.78
     - 2,615.04, 1,065.18
     - R0
     - lane channel, east edge

The memories are found by their view and by the unit in whose hierarchy they
lie, and the banks of one kind are taken in the order of their names. Every
position is on the manufacturing grid.

Each memory carries a halo of 20 um to the west and east and 40 um to the
south and north, and the rows are cut under the halos, so no cell can be
placed there. The 40 um on the pin side is the routing room for up to 350
memory pins along 784 um. Neighbouring memories in a row stand 40 um apart,
so their halos meet without a sliver of rows between them.

The north row holds the history memory, two ring banks with a gap of 150 um
between them, and one working-store bank at the east end. With its gaps it
needs 3,000.08 um, against a core width of 3,001.44 um, so it fits by
1.36 um. On a smaller netlist it would not, and the floorplan then moves that
bank inside, beside the other inside bank, and puts the twiddle memory into
the north-east corner. The south row needs 2,820.24 um and always fits. Its ring
banks are moved east until the gap between them is centred at 0.4 of the
width, which leaves 104.48 um between them and the coefficient memory.

The inside working-store bank stands 240 um below the north ring banks. The
band above it is the lane channel, 385 um tall at the east end, where the FFT
lanes meet the pins of all three working-store banks. The twiddle memory sits
in this channel against the east edge, 140.48 um below the north bank, with
its pins facing south to the lanes. Between the halos of the two lie
60.48 um of rows (``store_pin_channel`` in ``flow/settings.tcl``), where the
read data of the north bank is buffered next to its pins. With only the two
halos of 40 um between them, two read-data pins of that bank were over
their load limit of 64 fF.

Waveform corridor
-----------------

The corridor is a band of 32 rows (120.96 um) from 585.90 to 706.86 um, just
below the halo of the inside bank. No memory reaches into it anywhere along
the width, and the 194.32 um between it and the halos of the south row keep
room for the post-processor.

``wave_in[i]`` enters on the west edge and ``wave_out[i]`` leaves on the east
edge at the same height, bit 0 southmost, from 613.20 to 679.98 um. The bits
alternate between Metal3 and Metal5, so each layer carries a pin on every
second track (0.84 um) and the bus needs only 67 um of the edge.

The two register stages of ``u_wave_bus`` stand at the two ends of the
corridor, each in an exclusive fence as tall as the corridor and filled to
50%. The first stage (``wave_delayed``, 160 flops) is fenced from 30.24 to
198.72 um next to the ``wave_in`` pins, and the second (``wave_out``, 160
flops) from 2,863.20 to 3,031.68 um next to the ``wave_out`` pins. A flop
joins a stage by its connection to a waveform port, not by its name, and the
floorplan stops if a stage does not hold one flop for each bit or if a fence
meets a memory's halo. Both port paths are then a few tens of um long, and
the 2.66 mm between the fences is a register-to-register path with a whole
``clk_acq`` period, which placement buffers along the corridor.

Pins
----

The pins are frozen since release 1.0. The floorplan places the waveform
pins by the rule below and every other signal pin at the shape that
``doc/lef_pins.csv`` gives for it, the table of the 1.0 hand-off abstract,
and stops if a pin has no row. The hand-off check compares the new abstract
with the same table.

.. list-table:: Pin sides
   :header-rows: 1

   * - Ports
     - Edge
     - Span (um)
     - Layer
   * - ``wave_in``
     - west
     - 613.20 to 679.98
     - Metal3 and Metal5
   * - ``smp_*``
     - west
     - 1,122.66 to 1,217.58, above the corridor, below the history memory
     - Metal3
   * - ``wave_out``
     - east
     - 613.20 to 679.98
     - Metal3 and Metal5
   * - ``rec_*``
     - east
     - 369.18 to 522.06, below the corridor, above the south working-store
       bank
     - Metal3
   * - ``axi_*``
     - north
     - 1,271.52 to 1,421.28, between the north ring banks
     - Metal4
   * - ``clk_*``, ``scan_clk``, ``rst_*``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - south
     - 1,156.32 to 1,305.12, between the south ring banks
     - Metal4
   * - ``VDD``, ``VSS``
     - over the block
     - every stripe
     - TopMetal1

Signals are routed on Metal2 to Metal5. Metal1 carries the cell pins and the
rails, and TopMetal2 is left to the level above.

The kit's layer pitches do not match the cells' pin grid. The floorplan
therefore makes the tracks of Metal1 to Metal5 at 0.48 um across and 0.42 um
along, from the die's corner, which puts every cell pin on a track.

Power grid
----------

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
     - Joins
   * - Metal1
     - rails along the rows
     - 0.44
     - 3.78
     - cell supply pins
   * - Metal5
     - straps across each memory
     - 2.0
     - 20.0 for each net
     - the memories' Metal4 pins ``VDD!``, ``VDDARRAY!``, ``VSS!``
   * - TopMetal1
     - stripes over the whole block
     - 4.0
     - 75.6 for each net
     - rails, straps, block pins

The memories block Metal1 to Metal4, and their supply pins run upright on
Metal4, and part of the ``VDD!`` pins cover only the 38.8 um periphery band
at the pin edge. A strap pitch of 20 um puts at least one ``VDD`` and one
``VSS`` strap over that band in every memory, whichever way it is turned. All three memory supply pins and the cells' ``VDD`` and
``VSS`` are connected to the two block nets before the grid is built, and the
grid stage checks that every shape of both nets is connected.

The placement stage estimates the static drop at the default switching
activity, with the grid fed along every stripe. In the release run it read
0.11% of the slow corner's 1.08 V on ``VDD`` and 0.22% on ``VSS``, against
the limit of 3%. A feed at the bumps
of the top level will read more, so you should repeat the estimate with
those sources.

Clocking and scan
-----------------

The four clock ports enter in the south gap, at about 0.4 of the width. The
clock controllers of ``clk_core`` and ``clk_acq`` and the clock mux of
``clk_axi`` are free to move, and the clock trees are built from them after
placement. Every flop belongs to the domain of the functional clock port that
its clock pin leads back to, through buffers, logic and the clock pins of the
clock gates.

The scan stage swaps every flop for its scan twin, 5,944 flops in all, and
ties its ``SCE`` pin to ``scan_en``. The registers of ``u_core_clock`` and
``u_acq_clock`` (24 flops) keep their plain flops, since they make the test
clocks themselves. Placement buffers the ``scan_en`` net, which would
otherwise drive 5,944 pins, and the port then drives 5 pins.

.. list-table:: Scan twins
   :header-rows: 1

   * - Flop
     - Scan twin
   * - ``sg13g2_dfrbpq_1``
     - ``sg13g2_sdfrbpq_1``
   * - ``sg13g2_dfrbpq_2``
     - ``sg13g2_sdfrbpq_2``
   * - ``sg13g2_dfrbp_1``
     - ``sg13g2_sdfrbp_1``
   * - ``sg13g2_dfrbp_2``
     - ``sg13g2_sdfrbp_2``

A flop of any other kind stops the scan stage with an error.

The chains are stitched after global placement, by location. Each domain
gets a share of the 16 chains in proportion to its flops, and at least one.
Its flops are ordered along a Hilbert curve over the core and cut into equal
pieces, so each chain covers a compact area and no chain crosses a domain.
Chain ``i`` runs from ``scan_in[i]`` through ``SCD`` and ``Q`` of each flop to
``scan_out[i]``. Synthesis drives the unstitched ``scan_out`` ports through a
buffer from a tie cell. The buffer is kept as the port driver and the unused
tie cell is removed.

No chain may end on the first stage of a synchronizer, which is a register
named ``first_stage`` in ``ha_sync`` or ``ha_reset_sync``, because that stage
would then drive a port. A chain that would is reversed, or its last other flop is
moved to the end. ``$BUILD_DIR/scan_chains.txt`` lists every chain in order.

.. list-table:: Scan chains, run 005
   :header-rows: 1

   * - Domain
     - Flops
     - Chains
     - Flops a chain
     - Stitched length a chain
   * - ``clk_core``
     - 4,413
     - 12 (0 to 11)
     - 367 or 368
     - 6,725 to 9,163 um
   * - ``clk_acq``
     - 1,385
     - 3 (12 to 14)
     - 461 or 462
     - 10,191 to 11,756 um
   * - ``clk_axi``
     - 146
     - 1 (15)
     - 146
     - 5,667 um

Clock gating
------------

A register, or a set of registers loaded under one enable, sits behind a
clock gate when it has at least 8 flops and holds its value in most cycles.
A flop whose clock runs costs 3.3 to 4.5 uW at the typical corner even when
its value stays, against 0.44 uW behind a closed gate, and a gate costs 2 to
3 uW. Every gate is ``ha_clock_gate`` around ``sg13g2_slgcp_1`` with
``scan_en`` on its test enable, so every gate passes the clock in ``shift``
and in ``capture`` while ``scan_en`` is high. The enable of a gate is true in
every cycle in which a register behind it may change, including restarts.
Where a register behind a gate has a reset value other than 0, the enable is
also true while the reset is asserted, because a simulation that starts in
reset sees no reset edge.

The port registers stay on the free clock, so that their clock arrival
stays with the other port registers and no clock gating check lands on a
port path. These are the sample input, the record output, the AXI holding
registers and the two waveform stages.

.. list-table:: Clock gates by unit, release 1.0 and release 2.0 (run 013)
   :header-rows: 1

   * - Unit
     - Gates
     - Flops behind a gate
     - Registers gated in 2.0
   * - ``u_fft``
     - 49, 58
     - 2,643 of 2,970, 2,900
     - the twiddle unit's access, answer, lookup and map fields, the
       sequencer's transform fields, tags, cycle counts and ring reads, the
       crossbar's unload address and write-back maximum
   * - ``u_post_processor``
     - 18, 21
     - 1,038 of 1,140, 1,105
     - the job and pending tags, the bin counters and the fetch order
   * - ``u_acquisition``
     - 2, 25
     - 188 of 571, 701 of 824
     - the interpolator's position, round settings, sample counts, write
       and read data, result and coefficient buffer (16 gates), the loop's
       registers, the output word
   * - ``u_sample_fifo``
     - 0, 16
     - 0 of 419, 368
     - each entry, on the write of that entry
   * - ``u_acq_bridge``
     - 0, 4
     - 0 of 151, 120
     - the request, answer, snapshot and loop status words
   * - ``u_ring``
     - 2, 4
     - 55 of 272, 259 of 276
     - the writer's counts, hops, runs and window fields, the scheduler's
       window count and queue entries
   * - ``u_core_clock``, ``u_acq_clock``
     - 2, 2
     - none
     - none (each controller's functional gate)
   * - ``u_axi_slave``, ``u_wave_bus``, resets
     - none
     - none
     - none (port registers and synchronizers)

Each gate's enable is timed at its ``GATE`` pin. In run 013 the worst of
them had +2.057 ns of setup slack at the slow corner and +0.162 ns of hold
slack at the fast corner, over every mode.

The gates raise the flops behind a gate from 3,924 of 5,968 in 1.0 to 5,453
of 6,225 in 2.0, which include the 256 flops of the interpolator's
coefficient buffer. The clock trees are built on the gated netlist as
before, with clusters of at most 8 sinks. Each gate is a sink of its
domain's tree and roots a tree of its own.

.. list-table:: Clock trees, release 1.0 and release 2.0 (run 013)
   :header-rows: 1

   * - Domain
     - Tree cells
     - Leaves behind a gate
     - Free leaves
     - Levels
     - Tree power (mW)
   * - ``clk_core``
     - 888, 897
     - 549, 627
     - 139, 65
     - 11, 11
     - 2.311, 1.616
   * - ``clk_acq``
     - 355, 350
     - 28, 159
     - 269, 100
     - 11, 10
     - 2.448, 1.449
   * - ``clk_axi``
     - 31, 32
     - 0, 6
     - 20, 17
     - 9, 9
     - 0.193, 0.187

A leaf behind a closed gate does not toggle, so the trees' power falls with
the free leaves although the number of cells stays about the same.

Clock tree balance
------------------

Each functional domain has one tree from its controller's output net
(``u_core_clock.clock_out``, ``u_acq_clock.clock_out`` and
``u_axi_clock.clock_out``). In ``shift`` and ``capture`` the same trees hang
from ``scan_clk`` through the controllers, so the skew within a domain is
the same in every mode and only the common delay above the root changes.
The own clock check (``make clock-check``) gives that skew for each domain,
with the earliest and the latest pin, over the registers and the SRAM clock
pins.

The tree builder sets the arrival at each clock gate's clock pin from an
estimate of the tree behind the gate, which ran from 0.37 to 0.77 ns deep
in the ``clk_core`` tree of release 2.0. Most sinks sit behind gates, so the balance of a domain
rests on those estimates. The builder is given a skew bound of 0.1 ns
(``tools/layout_options.tcl``). It keeps back about 0.23 ns of any bound for
what routing may add, so this bound makes it balance as finely as it can.
With the earlier bound of 0.25 ns the gated groups of ``clk_core`` landed up
to 0.15 ns apart, and the SRAM clock pins, hung from small buffers on short
free branches, arrived up to 0.2 ns before the first flop.

After the tree is built, ``flow/cts.tcl`` evens out what is left. It groups
every sink of a domain by the clock gate above it, or by its leaf buffer
where it has no gate. A group whose earliest sink arrives more than
0.06 ns (``cts_branch_band``) before the latest sink of the domain gets a
``sg13g2_buf_1`` in front of the gate's clock pin or the leaf buffer, one a
round, until the next would overshoot. The timing is the slow corner with
wires estimated from placement, and the latest sink of the first round
stays the mark. Routing adds 0.06 to 0.17 ns to each group, unevenly, so the
band leaves room for that.

Then the tree is skewed on purpose around the ring read, which at the fast
grade has about 0.6 ns of the period left after a ring bank's access
(:doc:`fast_grade`). The gate of ``u_fft.u_crossbar.ring_data`` gets
``sg13g2_buf_1`` buffers in front of its clock pin, one at a time, while
its group arrives more than half a buffer before 0.15 ns
(``ring_register_lag``) after the latest sink of ``clk_core``. Each ring
bank then leaves its branch at the first net up the tree that also feeds
other branches and that the clock reaches 0.20 ns (``ring_clock_lead``)
before the domain's mean arrival, both from the placement estimate. An
``sg13g2_buf_8`` at the bank's clock pin drives it from there, which also
sharpens the edge that starts the access, and the buffers of the old branch
go. The banks' inputs keep over 3 ns at the fast grade. The paths from
``ring_data`` into the lanes, on the other hand, are the tightest of the
fast grade once the register is delayed (+0.044 ns in run 026), so the lag
cannot grow further.

The estimates can still leave a bank late once the layout is routed. The
ECO (``flow/eco.tcl``) therefore times each bank's read into ``ring_data``
on the routed wires before it repairs anything. A bank whose read has less
than the ECO's setup margin of 0.15 ns takes the clock of its pin buffer
from the net one buffer further up the tree, a level at a time. Its clock
must stay behind the earliest other sink of ``clk_core`` or within 0.56 ns
(``eco_ring_skew``) of the latest, which keeps 0.04 ns of the clock
check's 0.6 ns for the wires of the moved nets. Where a whole level would
pass that bound, ``sg13g2_buf_1`` delay buffers in front of the pin buffer
give part of it back, and a level that then gains less than 0.05 ns
(``eco_ring_least_gain``) is taken back. In run 026 banks 1 and 2 moved
one level, bank 2 with one delay buffer. The earliest ring bank's clock pin
then arrives at 1.336 ns and the latest ``ring_data`` flop at 1.877 ns, at
the slow corner.

.. list-table:: Skew within each domain, slow and fast corner, release 2.0 (run 013) and run 015 (ns)
   :header-rows: 1

   * - Domain
     - 2.0, slow
     - 2.0, fast
     - 015, slow
     - 015, fast
   * - ``clk_core``
     - 0.381
     - 0.198
     - 0.125
     - 0.083
   * - ``clk_acq``
     - 0.292
     - 0.128
     - 0.125
     - 0.095
   * - ``clk_axi``
     - 0.025
     - 0.034
     - 0.036
     - 0.010

The figures hold in all three modes, within 1 ps. The check fails a domain
above 0.6 ns and reports the aim of 0.30 ns as met or missed. With the
skewed ring read, ``clk_core`` reads 0.540 ns at the slow corner and
0.262 ns at the fast corner in run 026, so its aim is missed by design,
and ``scan_clk`` in ``shift`` reads 0.540 ns over every register. The other
domains keep their aims (0.159 and 0.032 ns). To judge a tree
before routing, run ``make clock-check CLOCK_STAGE=5_cts``, which estimates
the wires from placement. In run 015 that read 0.094 ns for ``clk_core``
and 0.113 ns for ``clk_acq`` at the slow corner, against 0.125 ns for both
once routed.

.. list-table:: Power by unit in the workload, typical corner, release 1.0 and release 2.0 (run 013)
   :header-rows: 1

   * - Unit
     - Power (mW)
     - Of it in flops (mW)
     - Of it in SRAMs (mW)
   * - ``u_acquisition``
     - 5.705, 3.881
     - 2.303, 1.513
     - 3.395, 2.324
   * - ``u_fft``
     - 4.728, 3.686
     - 2.703, 1.667
     - 1.937, 1.915
   * - ``u_wave_bus``
     - 3.132, 3.102
     - 3.132, 3.102
     -
   * - ``u_ring``
     - 1.682, 0.934
     - 0.858, 0.107
     - 0.820, 0.820
   * - ``u_sample_fifo``
     - 1.469, 0.233
     - 1.469, 0.209
     -
   * - ``u_post_processor``
     - 0.531, 0.263
     - 0.502, 0.228
     -
   * - ``u_acq_bridge``, ``u_axi_slave``, clock controllers and resets
     - 0.873, 0.482
     - 0.867, 0.470
     -
   * - Logic, buffers and clock trees (no unit in the flat netlist)
     - 8.970, 7.282
     -
     -
   * - Block
     - 27.091, 19.864
     - 11.835, 7.296
     - 6.152, 5.059

The interpolator reads its coefficient memory once a round instead of once
for each of the eight channels, and keeps the sixteen words of the round in
a buffer, so that memory takes 0.188 mW against 1.258 mW. The waveform
stages carry data in most cycles and have no enable at the ports, so they
stay as they are and are now the largest unit after the acquisition.

Spare cells and revision ties
-----------------------------

From release 2.1 the layout is a base for fixes in the metal and via layers
alone. Such a fix can only rewire cells that the base already holds, so the
block carries groups of spare cells over its whole standard-cell area, and
the ``REVISION`` register takes its bits from tie cells that a metal change
can swap (see :doc:`interface`).

Every spare group holds the cells of a typical small fix, such as an extra
enable term, a select, a counter bit or a flag with an asynchronous reset.
A group has 20 cells and covers 295.8 um2.

.. list-table:: Cells of one spare group
   :header-rows: 1

   * - Cells
     - Master
     - Name
     - Use in a fix
   * - 2
     - ``sg13g2_nand2_1``
     - ``nand2_0``, ``nand2_1``
     - enable and select terms
   * - 2
     - ``sg13g2_nor2_1``
     - ``nor2_0``, ``nor2_1``
     - enable and select terms
   * - 2
     - ``sg13g2_inv_1``
     - ``inv_0``, ``inv_1``
     - polarity
   * - 1
     - ``sg13g2_xor2_1``
     - ``xor2``
     - counter bit, compare
   * - 1
     - ``sg13g2_mux2_1``
     - ``mux2``
     - select
   * - 1
     - ``sg13g2_a21oi_1``
     - ``a21oi``
     - AND-OR term
   * - 1
     - ``sg13g2_buf_4``
     - ``buf``
     - a longer wire
   * - 1
     - ``sg13g2_dlygate4sd1_1``
     - ``delay_0``
     - hold delay on a short path into a spare flop, about 0.1 ns at the
       fast corner
   * - 1
     - ``sg13g2_dlygate4sd3_1``
     - ``delay_1``
     - hold delay where the launching flop hangs on another leaf, about
       0.25 ns at the fast corner
   * - 1
     - ``sg13g2_antennanp``
     - ``diode``
     - antenna diode on a long new wire
   * - 2
     - ``sg13g2_sdfrbpq_1``
     - ``flop_0``, ``flop_1``
     - register or flag with asynchronous reset
   * - 3
     - ``sg13g2_tielo``
     - ``tielo_0`` to ``tielo_2``
     - the group's own low ties
   * - 2
     - ``sg13g2_tiehi``
     - ``tiehi_0``, ``tiehi_1``
     - the group's own high ties

A spare cell is named ``spare_<group>_<name>``. A group on the grid below is
named after its grid cell, ``x<column>y<row>`` counted from the south-west
corner (``spare_x04y02_mux2``), and the group at the register slave is
named ``axi``. No function cell has a name that starts with ``spare_``, and
the four ``REVISION`` tie pairs keep their own names.

Number and places
~~~~~~~~~~~~~~~~~

A base for metal fixes usually carries about 1.5% of its placed cells as
spares. The groups are spread by a square grid over the core, so that every
function cell has a group within a few hundred um. The core is cut into
whole grid cells close to ``spare_pitch`` (300 um), 10 by 5 cells of 300.1
um, and each grid cell gets one group in the free rows nearest its centre,
within the cell. Seven grid cells lie wholly under memories, their halos or
the waveform fences and get none, which leaves 43 groups. The register slave
``u_axi_slave`` lies between the north ring banks, where no grid cell centre
falls, so it gets a group of its own at the centre of its flops. This gives
44 groups and 880 cells, 2.05% of the 42,926 placed function cells, but
only 13,013 um2 or 0.29% of the core, since the cells are the kit's
smallest. A pitch of 320 um gives 9 by 5 cells and only 38 groups.

``flow/spares.tcl`` makes the groups. ``flow/place.tcl`` sources it after
global placement and before the scan flops are sorted into domains. The
script reads the rows of the database and takes the rows nearest the grid
cell's centre that hold the whole group width of 34 um clear of the fences,
so a group stands in three neighbouring rows. The two flops fill one row,
and the logic cells and ties the others. Legalization then places the
groups with the function cells, and every spare cell is set FIRM (FIXED in
the DEF) right after it, so no later legalization moves it.

Ties and flops
~~~~~~~~~~~~~~

Every spare input of a logic cell is tied to a tie cell of its own group,
at most six inputs to a tie, and every output is left open. The kit's
Liberty allows a fanout of eight, so each loaded tie keeps room for two
more inputs, and a fix can take a constant from the group without a new
tie. The reset pins of the two flops go to ``tiehi_0``. The logic inputs
fill ``tielo_0``, ``tielo_1`` and ``tielo_2`` in the order of the table, six
each, and the last four (``buf``, both delay cells and the diode) join the
reset pins on ``tiehi_0``. ``tiehi_1`` is left without loads for a fix that
needs a high constant.

Each spare flop has its ``Q`` fed back to ``D``, ``SCE`` on ``scan_en`` and
``RESET_B`` on the group's ``tiehi_0``. Its clock pin joins the free root of
its domain (``u_core_clock.clock_out``, ``u_acq_clock.clock_out`` or
``u_axi_clock.clock_out``) before the clock trees are built, so the tree
builder takes it in as an ordinary sink and no clock gate is added. A grid
group takes the domain of most of the flops in a window of one grid cell
around the cell's centre, and the window doubles until it holds a flop. The
group at the register slave takes the domain of the slave's flops. The
stitcher then finds each spare flop's domain by its clock like any other
scan flop and puts it on that domain's chains, with ``SCD`` from the flop
before it. A fix that needs a flop cuts the loop in metal and takes ``D``
and, where needed, ``RESET_B`` from the new logic. The flop stays clocked,
scanned and timed in every mode.

Each spare flop costs about 4 uW of clock power at the typical corner, so
the 88 spare flops were expected to add about 0.35 mW to the workload
power. Sign-off's power check gave 0.372 mW for the 880 spare cells in run
017.

Protection in the later stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placement stage marks the spare logic cells, the ties and the tie nets
as untouchable after the chains are stitched, and before its own repair.
The loop net of a flop also carries its ``Q`` to the ``SCD`` pin of the next
flop on the chain, so it stays open to hold repair on that branch. A repair
buffer there drives only the scan input, and the loop from ``Q`` to ``D``
stays one net. The flops are marked in ``flow/cts.tcl`` once their tree is
built and before timing repair, because the tree builder stops with
ODB-0370 on an untouchable sink. Routing, the timing ECO and the finish
stage then neither move, resize, buffer nor remove a spare cell, and fill
goes around the groups.

.. list-table:: Spare groups of release 2.1 (run 017)
   :header-rows: 1

   * - Quantity
     - Value
   * - Groups
     - 44, of them 30 in ``clk_core``, 12 in ``clk_acq`` and 2 in ``clk_axi``
   * - Spare cells
     - 880, 13,013 um2, 0.29% of the core
   * - Spare flops
     - 88, of them 60 in ``clk_core``, 24 in ``clk_acq`` and 4 in ``clk_axi``
   * - Function cells placed
     - 42,916 (the target check counts them without the spares)
   * - Utilization at the floorplan, function cells only
     - 52.07%
   * - Largest distance from a function cell to its nearest group
     - 371.0 um, from ``u_wave_bus.wave_out[121]``
   * - Chains, function and spare flops
     - ``clk_core`` 11 chains of 407 flops, 60 of them spare (0 to 16 a
       chain), ``clk_acq`` 4 chains of 415 or 416 flops, 24 spare,
       ``clk_axi`` 1 chain of 150 flops, 4 spare
   * - Workload power of the spare cells
     - 0.372 mW, nearly all in the clock pins of the spare flops

The distance is measured by the layout check from the centre of every
function cell to the centre of the nearest group, along x plus along y, and
its limit is ``spare_reach`` (400 um). The farthest cells stand in the east
waveform fence, whose grid cells hold no group.

In run 017 ``make layout-check`` passed all 130 items, and ``make
layout-check-fault`` saw each of its seven broken groups fail its own item.
Every spare cell stood in the final DEF where placement had put it, with
the same master and orientation. The scan shift check shifted both
patterns through all 16 chains of the final netlist, and the capture,
target, clock tree and hand-off checks and every check of the sign-off
command passed with the spare cells in, DRC and LVS among them. ``make
spare-hold`` gives the hold slack at the fast corner around each spare flop
(``checks/README.rst``): at least +0.099 ns into the function flops within
50 um of a spare flop, and +0.178 ns into the spare flops themselves.

The four ``REVISION`` bits each have their own ``sg13g2_tiehi`` and
``sg13g2_tielo`` pair (``u_axi_slave.u_register_file.u_revision_<n>``). The
bit net joins the tie that gives its value, and the other tie's output stays
open. Synthesis keeps the pairs and the nets, and the placement stage puts each
pair next to the read logic that its bit feeds, then fixes and marks them like
the spare cells. They are function cells, and no spare check counts them.

Placement
---------

Global placement aims at a density of 55% and is timing-driven with the
flow's constraints, which buffers and sizes as it goes. The cells then fill a
little over half of the area between the memories, and the rest stays free
for the clock trees, repair and routing.

.. list-table:: Placed result, run 005
   :header-rows: 1

   * - Quantity
     - Value
   * - Instances after placement
     - 44,056, from 38,365 synthesized
   * - Utilization at the floorplan
     - 51.92%
   * - Utilization after placement
     - 53.3%
   * - Final density overflow of global placement
     - 0.0983
   * - Mean and largest move in legalization
     - 2.1 um and 228.1 um
   * - Worst slack after placement, ideal clocks
     - +0.628 ns (``clk_core``)

The largest moves are buffers that global placement first put over a
memory, and that legalization moved out of it. Every cell is legal after
placement.

Checking the layout
-------------------

``checks/layout_check.tcl`` holds the placed layout to this chapter. It
reads ``$BUILD_DIR/4_place.def`` (or the DEF named by ``LAYOUT_DEF``) and the
components of ``$BUILD_DIR/2_scan.def``, prints one line for each item, ends
with a count of passed and failed items and exits with 1 if any failed.
``make layout-check`` runs it. It requires the following.

* The scan netlist fills 52% of the core within one point, and the core's
  aspect ratio is 2.00.
* The routing layers in the settings lie within Metal1 to Metal5.
* Each memory stands at its edge and in its orientation as in the table
  above, on the manufacturing grid, inside the core and clear of the others.
* Every memory has its halo, and no row or cell lies in a halo.
* Every cell is placed and the placement is legal.
* The corridor is free of memories across the width and lies below the
  inside banks. Its west fence starts at the core's west edge and holds the
  flop of every ``wave_in`` pin, and its east fence ends at the core's east
  edge and holds the flop of every ``wave_out`` pin. No register of
  ``u_wave_bus`` is outside a fence.
* Every port has a pin on its edge and within its span. No signal pin lies
  above Metal5, the supply pins are on TopMetal1, and the waveform pins face
  each other in bit order.
* There are 16 chains, each from ``scan_in[i]`` to ``scan_out[i]`` in one
  clock domain and none ending on a synchronizer's first stage. Every scan
  flop is on a chain, and each domain has its share of chains within one.
* Every spare group holds its 20 cells, and no spare cell stands outside a
  group. Every spare logic input is on a tie of its own group, no tie has
  more than six inputs, and every spare output is open.
* Every spare flop has ``Q`` fed back to ``D``, ``RESET_B`` on one of its
  group's ``tiehi`` cells and ``SCE`` on ``scan_en`` (through buffers), and is on a
  chain. The flops of a group share one domain, the domain of most flops
  around the group, and the group at the register slave is in ``clk_axi``.
* Every spare cell is fixed in place, and no function cell is farther than
  ``spare_reach`` (400 um) from its nearest group.

The check prints the placed utilization of the function cells and of the
spare cells apart, and the scan flops as function and spare flops.

The check was seen to fail on deliberately wrong layouts made from a good
one. These were a scan netlist without its XOR cells, a ring bank turned to
MX on the north edge, ``axi_awvalid`` moved to the west edge, a ``clk_core``
flop and a ``clk_axi`` flop swapped between their chains, and a chain
reordered to end on ``u_core_reset.first_stage``. Each exited with
1 and named the failed items. The placed layout of run 004, whose two stages
share one fence at the west end, fails both fence items. A build folder without its DEFs fails too.
``make layout-check-fault`` writes seven copies of ``4_place.def``, each
with one spare group broken (a logic input on another group's tie, an
output driving a net, a flop loop cut, ``SCE`` off ``scan_en``, both flops
moved to another domain, a cell no longer fixed and a cell missing), runs
the check on each and passes only when each copy fails its own item.

``make picture`` draws the latest layout at 3.5 um per pixel into
``doc/layout.png``. It hides the signal and clock wiring and every layer but
Metal4, which holds the memories' obstructions, and TopMetal1, which holds
the supply stripes, so that the memories, the standard-cell area, the two
waveform fences and the stripes stay legible at that size. It runs ``flow/picture.tcl`` on
``8_finish.def`` once the finish stage has run and on ``4_place.def``
before, and you can name another DEF with ``PICTURE_DEF``.
