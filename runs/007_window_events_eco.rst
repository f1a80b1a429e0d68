007: Window events ECO
======================

Release 1.1 adds the ``EVENTS`` register as an ECO on the routed database of
release 1.0 (commit ``1e911a3``, final DEF md5
``218316f3ff95d90ac09d8fcb6c679092``). The RTL patch adds four registers in
``u_ring.u_scheduler`` (``events[1:0]`` and ``events_clear_last[1:0]``) and
changes the next state of three in ``u_axi_slave`` (``response_error``,
``axi_rdata[0]`` and ``axi_rdata[1]``). Synthesis of the patched RTL with
the 1.0 script gives 38,264 cells and 5,974 registers, against 38,365 and
5,970 for 1.0, so the whole netlist moves a little even where the RTL did
not change.

The runs below were made on the release database in the working folder at
``THREADS=8``, each stage in a few seconds to a minute, and judged with
``signoff run signoff/harmonic_analyzer_window_events.toml --only ...``. The
last section gives the figures of the recorded run from a clean checkout.

Netlist patch
-------------

The first patch copied the cones of the seven registers from the patched
synthesis and took a released gate only where it had the same function and
inputs. Only 11 of 119 gates matched, because the resynthesis had
restructured the read multiplexer and the decode, and 108 gates were new.
The copies loaded the holding registers of the AXI slave far past the
fan-out limit of 8 (11 on ``hold_address[0]`` to ``[2]``, 13 on
``state[1]``).

The second patch simulates both netlists on 4,096 random patterns with the
same values on ports and register outputs, and takes a released net whose
values equal those of a cone net. A first try of it took the old data net
of all three changed registers, because the change shows only at address
0x024, once in 1,024 patterns. A match is therefore taken only after both
nets agree on every combination of their inputs, which holds for supports
of up to 20. With that, 26 released nets serve the patch, 68 of 97
candidates were rejected, and 54 gates are new.

Clock, scan and loads
---------------------

The clock leaves of ``u_ring.u_scheduler`` hold eight registers each. The
nearest leaf with a load to spare stood 208 to 260 um from the new
registers, and hanging them there cut the flow's worst hold slack from
+0.097 to +0.001 ns (``u_fft.u_twiddle_unit.u_rotator.scaled_bypass`` on
the same leaf, which now came later). The patch instead adds a leaf buffer
of the leaves' own master under the nearest parent net with a load to
spare, 14.4 um from its nearest sibling, and hold came back to +0.097 ns.
The four registers go into core chain 3, ahead of
``u_ring.u_scheduler.clean_count[0]``.

The resizer's ``repair_design`` fixed the fan-out but also buffered 126 nets
for margins that no limit asks for, so the patch buffers only the new
loads of each net over the limit, with as many old loads as the driver
needs to come back to 8.

Equivalence
-----------

With 63 new cells the layout passed structure, placement, antenna,
crossings, electrical, slack and the RTL check, but the equivalence check
against the patched synthesis ended in error::

   ERROR equiv        5 of 6 items passed, 447 s
           error registers: 5 of 5976 registers' next states are undecided:
           u_fft.g_lane[0].u_lane.u_multiplier.low_low[10], ...[11], ...[12], ...[8], ...[9]

These are bits 8 to 12 of lane 0's 9 x 9 low product, whose RTL did not
change. The resynthesis built that multiplier differently, and the
equivalence engine could not decide the two structures (a separate run with
a million conflicts did not end within 10 minutes). Exhaustive simulation
over their 18 inputs shows them equal, and ``netlist_patch.py`` checks this
on every run since the commit after the release run (it gave the same patch
database, and it fails when bit 8 is set against bit 9). The patch now copies these five
cones in the structure of the patched synthesis, taking released nets of a
support of 4 at most, and the check proves all 5,976 registers. This costs
251 more cells, and the old cones of the five bits are left in place
without loads, since no released cell may be removed.

Timing and loads
----------------

The copies come at synthesis sizes and missed setup by 0.048 ns in the
flow. Sign-off then showed two more effects:

.. list-table::
   :header-rows: 1

   * - Finding
     - Cause
     - Fix
   * - ``rebuffer2186/X`` at 308.8 fF against 300 (1.0: 298.4 fF)
     - The net, a waveform stage wire of 1.7 mm that the ECO did not touch,
       kept its route, but new wires beside it added coupling
     - ``limit_guard.py`` lists every net that grew past 85% of its
       driver's limit in the flow's extraction (263.6 to 272.7 fF here),
       and the route stage splits it with a buffer halfway to its load
   * - Setup +0.100 ns at ``low_low[12]`` in sign-off, +0.341 ns in the
       flow
     - A chain of 20 copied cells takes sign-off's 5% derate in full
     - The route stage repairs the new logic to a margin of 0.6 ns, with
       every released cell and net untouchable. Sign-off then reads
       +0.239 ns there

The three faults of the ``EVENTS`` logic in the configuration (a clear held
for both ``clk_core`` edges, a clear that wins over a close, a ``clk_axi``
reset that clears the flags) each fail the bench (``faults``, 3 of 3).

Bounds of the change
--------------------

The goals on the ``frozen`` figures follow from the patched synthesis,
which ``netlist_patch.py`` measures on every run. The fan-in cones of the
four new registers, the three changed registers and the five copied product
bits hold 387 gates and 486 nets there (buffers left out). A patch that
copied every one of those gates with the four registers would add 391
cells, fan-out and guard buffers included, and rerouting each cone net with
one neighbour for it would touch 972 nets. The goals are these two figures
as maxima, and zero for cells moved, removed and resized.

Recorded run
------------

Commit ``5867b38``, cloned into an empty folder with ``build`` a link to a
new, empty folder, then ``make signoff SIGNOFF_ARGS=--record THREADS=8``.
The 1.0 layout rebuilt with its DEF md5, and the ECO layout came out with
the final DEF md5 ``9541b328f05172b278f9dbcbd9a42e59``, the same as the
working build. The 1.0 sign-off was stopped once both layouts stood, since
its record had not changed, and ``signoff run
signoff/harmonic_analyzer_window_events.toml --record`` ran on the ECO
layout alone. It gave SIGNOFF PASS with 32 checks passed (``levels`` and
``record`` not applicable) and wrote the 16 recorded figures of the
configuration into ``runs/signoff.csv``::

   PASS  frozen       5 of 5 items passed, 374 s
   PASS  goals        10 of 10 items passed, 0 s
           pass cells_added | 334 (at most 391)
           pass nets_rerouted | 728 (at most 972)
           pass cells_moved | 0 (at most 0)
           pass cells_removed | 0 (at most 0)
           pass cells_resized | 0 (at most 0)
   PASS  faults       3 of 3 items passed, 63 s
   SIGNOFF PASS harmonic_analyzer_window_events: 32 passed; not applicable: levels, record

.. list-table:: Cells added
   :header-rows: 1

   * - Group
     - Cells
     - Place (um)
   * - Read decode and read data of the AXI slave
     - 46 gates, 2 fan-out buffers
     - x 1012 to 1311, y 1009 to 1115
   * - ``EVENTS`` flags in the window scheduler
     - 4 scan flops, 8 gates, 2 fan-out buffers, 1 clock leaf buffer
     - x 1037 to 1094, y 813 to 907
   * - Copy of ``low_low[8]`` to ``[12]`` of lane 0
     - 251 gates, 19 fan-out buffers
     - x 1386 to 1596, y 420 to 616
   * - Split of the waveform stage net ``net2186``
     - 1 buffer
     - x 2134, y 646

The four flops went into chain 3 (``clk_core``), ahead of
``u_ring.u_scheduler.clean_count[0]``, which grew from 368 to 372 flops.
The scan shift check passes through all 16 chains, 5,948 flops.

Each setup figure is the worst of the setup and recovery checks, and each
hold figure the worst of the hold and removal checks, as the slack items of
run 006's report and of the recorded run's report give them. In ``shift``
the worst setup figure is the recovery check from ``rst_core_n`` to
``u_fft.u_sequencer.multiply_word[0]``.

.. list-table:: Worst slack in sign-off, 1.0 (run 006) and 1.1 (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup 1.0
     - Setup 1.1
     - Hold 1.0
     - Hold 1.1
   * - ``func``
     - slow
     - +0.357
     - +0.239
     - +0.289
     - +0.289
   * - ``func``
     - fast
     - +4.210
     - +4.210
     - +0.090
     - +0.090
   * - ``shift``
     - slow
     - +5.570
     - +5.567
     - +0.289
     - +0.289
   * - ``shift``
     - fast
     - +8.252
     - +8.251
     - +0.090
     - +0.090
   * - ``capture``
     - slow
     - +0.357
     - +0.239
     - +0.289
     - +0.289
   * - ``capture``
     - fast
     - +4.210
     - +4.210
     - +0.090
     - +0.090

The worst setup path of 1.1 ends at the copied ``low_low[12]``, and every
other worst path is the one of 1.0. The output budgets moved by 2 ps at
most, the port skew is 0.097 ns at most as in 1.0, the static IR drop
stays at 0.172% on ``VSS`` (2.06 mV), and the power of the ``workload`` run
rose from 27.09 to 27.14 mW.

What was not done: the old cones of the five product bits and of the three
changed registers stay in the layout without loads, because the ECO may
remove no released cell. The equivalence of the released and the
resynthesized product bits rests on the exhaustive simulation in
``netlist_patch.py``, since sign-off's check did not decide it. The mutant
draw of the configuration holds no mutant of the new logic, so the three
faults stand in for it.
