010: Release 1.2
================

Commit ``a4130a1``, cloned into an empty folder with ``build`` a link to a
new, empty folder on a newly started machine, then ``make signoff
SIGNOFF_ARGS=--release THREADS=8``. The one command rebuilt synthesis and
every layout stage of 1.0, the patched sources, their synthesis and the ECO
stages of 1.2, the timing views and hand-off folders of both, ran the
sign-off command on both configurations and then every own check on both
layouts. It took 2 h 14 min of wall time (13:01 to 15:15 UTC on
2026-12-21), with 9.1 GB in the largest process, and ended with::

   1.0: SIGNOFF PASS, clock-check pass, scan-shift pass, capture pass, reset-x pass, targets pass, unproved-points pass
   1.2: SIGNOFF OPEN on harmonic_analyzer_window_events:equiv:registers (pending), clock-check pass, scan-shift pass, capture pass, reset-x pass, targets pass, unproved-points pass

Both builds took 3.5 minutes, the 1.0 sign-off 27 minutes and the 1.2
sign-off 93 minutes, of which its DRC took 91 (50 in run 009). The machine
became slower during the run: after it, the bench's ``workload`` run took
4.2 to 4.8 s of processor time on an idle machine, against 2.6 s in the 1.0
sign-off of this run. For 13 minutes of the 1.0 sign-off, two scratch runs
of the equivalence check on 1.2 ran beside it (see below).

The 1.0 configuration ran with the release bars. The 1.2 configuration has
a row in ``signoff/pending``, so it ran without them, since they admit
nothing open, and its verdict names the row. The 1.0 final DEF came out
with md5 ``218316f3ff95d90ac09d8fcb6c679092``, as in runs 006 and 008, and
the 1.2 final DEF with md5 ``4e245da485896b80c5262b25a40a1713``, the same
as the layout of run 009. Both record checks compared their figures with
``runs/signoff.csv`` as committed and passed (18 of 18 items each), so the
file is unchanged. The clone stood where ``signoff lock`` finds the locked
limits, and ``lock`` passed in both configurations.

Verdicts of 1.2
---------------

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  placement    3 of 3 items passed, 79 s
   PASS  bench        18 of 18 items passed, 188 s
   PASS  grid         7 of 7 items passed, 200 s
   PASS  antenna      1 of 1 items passed, 234 s
   PASS  parasitics   3 of 3 items passed, 259 s
   PASS  electrical   28 of 28 items passed, 264 s
   PASS  slack        63 of 63 items passed, 274 s
   PASS  corners      15 of 15 items passed, 279 s
   PASS  crossings    15 of 15 items passed, 300 s
   PASS  coverage     3 of 3 items passed, 400 s
   PASS  frozen       6 of 6 items passed, 420 s
   PASS  clocks       27 of 27 items passed, 482 s
   PASS  exceptions   3 of 3 items passed, 484 s
   PASS  sdc          32 of 32 items passed, 488 s
   PASS  constrained  26 of 26 items passed, 611 s
   PASS  macros       19 of 19 items passed, 805 s
   OPEN  equiv        5 of 6 items passed, 805 s
           error registers: 5 of 5976 registers' next states are undecided:
           u_fft.g_lane[0].u_lane.u_multiplier.low_low[10], ...[11], ...[12], ...[8], ...[9]
   PASS  gatesim      24 of 24 items passed, 1089 s
   PASS  power        5 of 5 items passed, 1285 s
   PASS  routing      6 of 6 items passed, 1522 s
   PASS  mutants      2 of 2 items passed, 1621 s
   PASS  ir           2 of 2 items passed, 1669 s
   PASS  rtl          7 of 7 items passed, 1770 s
   PASS  lvs          13 of 13 items passed, 2227 s
   PASS  drc          3 of 3 items passed, 5478 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       3 of 3 items passed, 106 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN harmonic_analyzer_window_events (not signed off): 32 passed; open: equiv; not applicable: levels

The own check that stands in for the open item gave::

   PASS u_fft.g_lane[0].u_lane.u_multiplier.low_low[10] (undecided): next states equal in all 524288 combinations of 19 inputs
   ...
   PASS u_fft.g_lane[0].u_lane.u_multiplier.low_low[9] (undecided): next states equal in all 524288 combinations of 19 inputs
   unproved-points: PASS

The 1.0 configuration gave SIGNOFF PASS with 31 checks passed and
``frozen``, ``levels`` and ``faults`` not applicable.

The equivalence check again
---------------------------

This run used sign-off 1.6d, and the five bits were tried again with it.
``signoff run signoff/harmonic_analyzer_window_events.toml --only equiv``
on the layout of this run, in a folder of its own, left the same five
undecided in 362 s. A scratch configuration that includes the committed one
and adds ``patience = 4`` gave the check the same command line, with 50,000
conflicts for ``&fraig`` and ``&sat``, and the same result. The row in
``signoff/pending`` stays, with these runs added to its reason.

Figures
-------

From the reports of this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.2
   * - Setup, slow corner, ``func`` / ``capture`` / ``shift`` (ns)
     - +0.357 / +0.357 / +5.570
     - +0.355 / +0.355 / +5.569
   * - Setup, fast corner, ``func`` / ``shift`` (ns)
     - +4.210 / +8.252
     - +4.210 / +8.252
   * - Hold, slow / fast corner (ns)
     - +0.289 / +0.090
     - +0.289 / +0.090
   * - Largest port skew (ns)
     - 0.097
     - 0.097
   * - Static IR drop, ``VSS``
     - 0.172% (2.06 mV)
     - 0.172% (2.06 mV)
   * - Power, ``workload`` (mW)
     - 27.09
     - 27.12
   * - Cells added, removed, moved, resized
     - none
     - 62, 19, 0, 0
   * - Nets rerouted
     - none
     - 311
   * - Placed cells, cell area (um2)
     - 46,443, 758,753
     - 46,486, 759,335
   * - Wire length (um)
     - 3,551,971
     - 3,560,883
   * - Synthesized cells, registers
     - 38,355, 5,970
     - 38,254, 5,974
   * - Line and branch coverage
     - 98.91%, 97.63%
     - 98.92%, 97.65%
   * - Mutants caught, all / control
     - 100%, 80%
     - 100%, 80%
   * - RTL check, points on random runs
     - 566 of 20,554
     - 572 of 20,566
   * - Bench processor time (``rtl_simulation_s``)
     - 18.7 s, ten runs
     - 29.6 s, twelve runs

The bench figure of 1.2 is under the 30 s goal by 0.4 s. The same check,
run alone after the release run (``signoff run
signoff/harmonic_analyzer_window_events.toml --only bench``), gave 35.1 s
on the slower machine, so on this machine the goal is not held with any
margin. Sign-off's own bar for the bench is 40 s.

What was not run here: the equivalence make targets and the early sign-off,
which belong to 1.0 and run in CI, and the picture targets, which were run
in the working folder on the same layout.
