009: Window events ECO on the cones of the change
==================================================

Release 1.1 rebuilt bits 8 to 12 of lane 0's low product
(``u_fft.g_lane[0].u_lane.u_multiplier.low_low[8]`` to ``[12]``) in the
structure of the patched synthesis, although their RTL did not change,
because sign-off's equivalence check could not decide the released gates
against the resynthesis. That copy was 251 of the 334 new cells, took the
worst setup slack from +0.357 to +0.239 ns and left 28 released cells
without loads. Release 1.2 redoes the ECO with the same RTL patch, the same
bench patch and the 1.0 synthesis script unchanged, so ``files.synth`` is
still the synthesis of the patched RTL. The patch now copies the cones of
the four new registers and the three changed registers alone.

The stages ran on the release database in the working folder at
``THREADS=8``: the patch stage in 27 s, routing and finish in 25 s.

Netlist patch
-------------

In the patched synthesis the cones of the four new registers
(``u_ring.u_scheduler.events[1:0]`` and ``events_clear_last[1:0]``) and of
the three changed ones (``u_axi_slave.response_error``, ``axi_rdata[0]``
and ``axi_rdata[1]``) hold 123 gates and 184 nets. ``netlist_patch.py``
took 26 released nets for them, after 92 candidates were compared on every
combination of their inputs and 63 rejected, and made 54 new gates::

   netlist_patch: 4 new registers, 3 changed registers
   netlist_patch: the cones of the new and changed registers hold 123 gates and 184 nets in the patched synthesis
   netlist_patch: 54 new cells, 26 nets taken from the released netlist, 4 new registers, 3 rewired pins
   patch: 19 released cells without loads removed
   patch: 62 new cells, 19 released cells removed, 152 nets to route

Once the data pins of the three changed registers had moved, 19 released
gates of their old cones drove nothing: three ``a221oi_1``, six
``a22oi_1``, two ``and2_1``, three ``nand2_1``, two ``nand4_1``, one
``nor3_1`` and two ``o21ai_1``, all in the read data and response logic of
the AXI slave between x 1008 and 1209 um. ``patch.tcl`` removes each cell
whose output has no load left, walking back from the old data nets, and
writes them to ``7_patch.removed.txt``. The configuration names them under
``[frozen] except``, and ``cells_removed`` has a goal of exactly 19.

Clock, scan and loads are handled as in run 007. The four flops hang on a
new ``clk_core`` leaf buffer, 12.3 um from the nearest leaf buffer, and go
into chain 3 ahead of ``u_ring.u_scheduler.clean_count[0]`` (368 to 372
flops). Three buffers take new loads off ``u_axi_slave.hold_address[2]``
and two other nets over the fan-out limit. The route stage found no router
or antenna violation after its repairs, no net near its load limit and
nothing for the setup repair to change, and estimated +0.290 ns of setup
slack at the path of 1.0 (``u_fft.u_sequencer.mode[0]`` to lane 0's
``y_sum[18]``).

Equivalence
-----------

The check leaves the same five product bits undecided as in run 007::

   OPEN  equiv        5 of 6 items passed, 465 s
           error registers: 5 of 5976 registers' next states are undecided:
           u_fft.g_lane[0].u_lane.u_multiplier.low_low[10], ...[11], ...[12], ...[8], ...[9]

The check gives each point 50,000 conflicts, and no setting of the
configuration raises that. Its remaining miter (``equiv/abc.rest.aig``, 952
AND nodes) was run separately with ABC's ``&sat`` at 10 million conflicts,
which proved all five in 136 s at 238,509 conflicts a point on average, and
with ``iprove``, which proved the miter in 96 s. The points are therefore
beyond the check's budget, not different. Since the ECO may not rebuild
unchanged logic to suit the check, the item stands open in
``signoff/pending`` with a reason that starts ``tool:``.

``make unproved-points`` stands in. It reads the check's own list of
unproved points and compares the next state of each register between the
final netlist and the patched synthesis over the whole support, with
``scan_en`` held low::

   PASS u_fft.g_lane[0].u_lane.u_multiplier.low_low[10] (undecided): next states equal in all 524288 combinations of 19 inputs
   ...
   unproved-points: 0 failures over 5 points
   unproved-points: PASS

With bit 8 paired against bit 9 (``make unproved-points-fault``) it gave
``next states differ in 261376 of 524288 combinations`` and ``FAIL``.

Bounds of the change
--------------------

The goals follow from the cones of the change alone. A patch that copied
all 123 gates with the four registers would add 127 cells, buffers
included, and rerouting each of the 184 cone nets with one neighbour for it
would touch 368 nets. The goals are these two figures as maxima, exactly
19 cells removed, and zero for cells moved and resized.

Recorded run
------------

``signoff run signoff/harmonic_analyzer_window_events.toml --record -j 8``
ran on this layout in the working folder, with the configuration and
``signoff/pending`` as committed in ``8ffcbb5``, and wrote the figures of
the configuration into ``runs/signoff.csv`` (commit ``cbb6a16``). It ended
``SIGNOFF OPEN`` with ``equiv`` alone open::

   PASS  frozen       6 of 6 items passed, 258 s
   OPEN  equiv        5 of 6 items passed, 465 s
   PASS  drc          3 of 3 items passed, 2982 s
   PASS  goals        11 of 11 items passed, 0 s
           pass cells_added | 62 (at most 127)
           pass nets_rerouted | 311 (at most 368)
           pass cells_moved | 0 (at most 0)
           pass cells_removed/min | 19 (at least 19)
           pass cells_removed/max | 19 (at most 19)
           pass cells_resized | 0 (at most 0)
   PASS  faults       3 of 3 items passed, 78 s
   SIGNOFF OPEN harmonic_analyzer_window_events (not signed off): 31 passed; open: equiv; not applicable: levels, record

.. list-table:: Cells added and removed
   :header-rows: 1

   * - Group
     - Cells
     - Place (um)
   * - Read decode and read data of the AXI slave
     - 38 gates
     - x 1009 to 1244, y 824 to 1111
   * - ``EVENTS`` flags in the window scheduler
     - 4 scan flops, 16 gates
     - x 1037 to 1311, y 832 to 1115
   * - Clock leaf buffer
     - 1
     - x 1054, y 850
   * - Fan-out buffers
     - 3
     - x 1045 to 1229, y 843 to 1104
   * - Removed: old read data and response cones of the AXI slave
     - 19 gates
     - x 1008 to 1209

Before and after
----------------

Figures from the reports of run 006 (1.0), of run 007's recorded run (1.1)
and of this run (1.2). Each setup figure is the worst setup or recovery
check, and each hold figure the worst hold or removal check.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - 1.2
   * - Cells added, removed
     - none
     - 334, 0
     - 62, 19
   * - Cells moved, resized
     - none
     - 0, 0
     - 0, 0
   * - Nets rerouted
     - none
     - 728
     - 311
   * - ``func`` setup, slow / fast (ns)
     - +0.357 / +4.210
     - +0.239 / +4.210
     - +0.355 / +4.210
   * - ``func`` hold, slow / fast (ns)
     - +0.289 / +0.090
     - +0.289 / +0.090
     - +0.289 / +0.090
   * - ``shift`` setup, slow / fast (ns)
     - +5.570 / +8.252
     - +5.567 / +8.251
     - +5.569 / +8.252
   * - ``shift`` hold, slow / fast (ns)
     - +0.289 / +0.090
     - +0.289 / +0.090
     - +0.289 / +0.090
   * - ``capture`` setup, slow / fast (ns)
     - +0.357 / +4.210
     - +0.239 / +4.210
     - +0.355 / +4.210
   * - ``capture`` hold, slow / fast (ns)
     - +0.289 / +0.090
     - +0.289 / +0.090
     - +0.289 / +0.090
   * - Largest port skew (``scan_clk`` in ``shift``, slow)
     - 0.097 ns
     - 0.097 ns
     - 0.097 ns
   * - Static IR drop, ``VSS``
     - 0.172% (2.06 mV)
     - 0.172% (2.06 mV)
     - 0.172% (2.06 mV)
   * - Power, ``workload``
     - 27.09 mW
     - 27.14 mW
     - 27.12 mW
   * - Placed cells, cell area
     - 46,443, 758,753 um2
     - 46,777, 762,186 um2
     - 46,486, 759,335 um2
   * - Wire length
     - 3,551,971 um
     - 3,582,844 um
     - 3,560,883 um
   * - Chain 3
     - 368 flops
     - 372 flops
     - 372 flops

The worst setup path of 1.2 is that of 1.0 again, 2 ps slower, and every
other worst path is unchanged.

What was not done: the five product bits are not proved by sign-off's
check, and the stand-in is an exhaustive simulation of their next states,
run by the project. The ECO's own setup repair had nothing to do, so the
new logic stands at synthesis sizes.
