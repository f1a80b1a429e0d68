008: Release 1.1
================

Commit ``f3105fa``, cloned into an empty folder with ``build`` a link to a
new, empty folder, then ``make signoff SIGNOFF_ARGS=--release THREADS=8``.
The one command rebuilt synthesis and every layout stage of 1.0, the
patched sources, their synthesis and the ECO stages of 1.1, the timing
views and hand-off folders of both, ran the sign-off command with the
release bars on both configurations and then every own check on both
layouts. It took 54 minutes of wall time (07:00 to 07:54 UTC on
2026-12-21), with a peak memory of 7.9 GB, and ended with::

   1.0: SIGNOFF PASS, clock-check pass, scan-shift pass, capture pass, reset-x pass, targets pass
   1.1: SIGNOFF PASS, clock-check pass, scan-shift pass, capture pass, reset-x pass, targets pass

The 1.0 final DEF came out with md5 ``218316f3ff95d90ac09d8fcb6c679092``,
as in run 006, and the 1.1 final DEF with md5
``9541b328f05172b278f9dbcbd9a42e59``, as in run 007 and in a second clean
build at ``THREADS=4``. The commits after run 007 moved the ECO repair's
area option into the layout options file, which left the layout as it was.
Both record checks compared their figures with ``runs/signoff.csv`` as
committed and passed (18 of 18 items each).

Verdicts of 1.1
---------------

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  placement    3 of 3 items passed, 106 s
   PASS  bench        18 of 18 items passed, 117 s
   PASS  grid         7 of 7 items passed, 125 s
   PASS  antenna      1 of 1 items passed, 138 s
   PASS  parasitics   3 of 3 items passed, 166 s
   PASS  electrical   28 of 28 items passed, 169 s
   PASS  slack        63 of 63 items passed, 178 s
   PASS  corners      15 of 15 items passed, 179 s
   PASS  crossings    15 of 15 items passed, 220 s
   PASS  equiv        6 of 6 items passed, 243 s
   PASS  frozen       5 of 5 items passed, 318 s
   PASS  macros       19 of 19 items passed, 364 s
   PASS  clocks       27 of 27 items passed, 368 s
   PASS  exceptions   3 of 3 items passed, 368 s
   PASS  coverage     3 of 3 items passed, 369 s
   PASS  sdc          32 of 32 items passed, 372 s
   PASS  constrained  26 of 26 items passed, 450 s
   PASS  gatesim      24 of 24 items passed, 782 s
   PASS  mutants      2 of 2 items passed, 876 s
   PASS  power        5 of 5 items passed, 935 s
   PASS  routing      6 of 6 items passed, 1029 s
   PASS  rtl          7 of 7 items passed, 1075 s
   PASS  ir           2 of 2 items passed, 1103 s
   PASS  drc          3 of 3 items passed, 1272 s
   PASS  lvs          13 of 13 items passed, 1294 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       3 of 3 items passed, 61 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS harmonic_analyzer_window_events: 33 passed; not applicable: levels

The 1.0 configuration gave SIGNOFF PASS with 31 checks passed and
``frozen``, ``levels`` and ``faults`` not applicable, as in run 006.

Figures of 1.1
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run 006)
     - 1.1
   * - Setup slack, slow corner
     - +0.357 ns
     - +0.239 ns
   * - Hold slack, fast corner
     - +0.090 ns
     - +0.090 ns
   * - Largest port skew (``scan_clk`` in ``shift``, slow corner)
     - 0.097 ns
     - 0.097 ns
   * - Clock skew and insertion, own check
     - 0.241 and 2.032 ns
     - 0.250 and 2.042 ns
   * - Static IR drop, ``VSS``
     - 0.172%
     - 0.172%
   * - Power, ``workload``
     - 27.09 mW
     - 27.14 mW
   * - Cell area
     - 758,753 um2
     - 762,186 um2
   * - Wire length
     - 3,551,971 um
     - 3,582,844 um
   * - Waveform bus, setup in, out and across
     - +3.347, +4.110, +5.663 ns
     - +3.347, +4.111, +5.661 ns
   * - Bench
     - 10 runs
     - 12 runs, 18.7 s of processor time
   * - Scan flops
     - 5,944
     - 5,948

Before the release run, the commands that the README names were run from a
second clean checkout at ``THREADS=4``: ``make eco-source``, ``eco-synth``,
``eco-finish``, ``views``, ``handoff``, ``handoff-check``,
``handoff-check-fault``, ``bench``, ``bench4``, ``picture-eco``,
``picture``, ``clock-check``, ``scan-shift``, ``capture``, ``reset-x`` and
``targets`` all passed, and only ``doc/layout.png`` came out different,
because it was drawn from 1.0 before.

What was not run here: the equivalence make targets and the early sign-off,
which belong to 1.0 and ran in CI; the hand-off checks of the release
build, which ran in the second checkout.
