006: Release 1.0
================

Commit ``1e911a3``, cloned into an empty folder with ``build`` a link to a
new, empty folder, then ``make signoff SIGNOFF_ARGS=--release THREADS=8``.
The one command rebuilt synthesis, every layout stage, the timing views and
the hand-off folder, ran the sign-off command with the release bars and then
the own checks. It took 31 minutes of wall time (02:22 to 02:53 UTC on
2026-12-21), with a peak memory of 7.5 GB. The sign-off command's DRC and LVS
ended last, 24 minutes after the command started.

The design, the scripts and the constraints are those of run 005. The
commits between the two changed the bench (the faster clock scheme and the
new mutant tests), the hand-off scripts and checks, and the documents. The
final DEF is byte for byte the one of a second build of the same commit in
another folder (md5 ``218316f3ff95d90ac09d8fcb6c679092``), and every timing,
clock and IR figure equals run 005.

The sign-off command refuses ``--record`` together with ``--release``, so
this run compared its figures with ``runs/signoff.csv`` as committed. That
record was written at commit ``1e911a3`` by ``signoff run
signoff/harmonic_analyzer.toml --only bench,power --record`` on the layout
of run 005, after the bench change, and all 16 recorded figures came out
the same here.

Verdicts
--------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  placement    3 of 3 items passed, 40 s
   PASS  antenna      1 of 1 items passed, 87 s
   PASS  grid         7 of 7 items passed, 100 s
   PASS  bench        16 of 16 items passed, 122 s
   PASS  parasitics   3 of 3 items passed, 141 s
   PASS  electrical   28 of 28 items passed, 143 s
   PASS  corners      15 of 15 items passed, 148 s
   PASS  slack        63 of 63 items passed, 149 s
   PASS  equiv        6 of 6 items passed, 155 s
   PASS  crossings    15 of 15 items passed, 180 s
   PASS  coverage     3 of 3 items passed, 184 s
   PASS  clocks       27 of 27 items passed, 290 s
   PASS  exceptions   3 of 3 items passed, 290 s
   PASS  sdc          32 of 32 items passed, 294 s
   PASS  constrained  26 of 26 items passed, 386 s
   PASS  macros       19 of 19 items passed, 456 s
   PASS  gatesim      20 of 20 items passed, 800 s
   PASS  power        5 of 5 items passed, 985 s
   PASS  mutants      2 of 2 items passed, 1012 s
   PASS  routing      6 of 6 items passed, 1102 s
   PASS  rtl          7 of 7 items passed, 1166 s
   PASS  ir           2 of 2 items passed, 1179 s
   PASS  lvs          13 of 13 items passed, 1453 s
   PASS  drc          3 of 3 items passed, 1453 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS harmonic_analyzer: 31 passed; not applicable: frozen, levels, faults
   ...
   scan_shift: 16 chains, 5944 flops, both patterns seen at scan_out after each chain's length
   reset_x: no control output unknown after reset in 3 seeds
   targets: PASS cells                44056 placed cells, +37.7% from the plan's 32000 (limits 16000 to 64000), 0 fill and tap cells left out
   targets: PASS utilization          51.92% from 688227 um2 of scan netlist cells and 1650378 um2 of macros over a 4504141 um2 core, planned 52%
   targets: PASS outline              3061.92 x 1530.90 um, width over height 2.0001, planned 2.00
   SIGNOFF PASS, clock-check pass, scan-shift pass, capture pass, reset-x pass, targets pass

``rebuilt`` compared the committed pin table ``doc/wave_pins.csv`` with the
one that ``make handoff`` wrote, and ``record`` the 16 recorded figures.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
   * - Setup slack, slow corner, every mode
     - +0.357 ns, ``u_fft.u_sequencer.mode[0]`` to ``u_fft.g_lane[0].u_lane.y_sum[18]``
   * - Hold slack, fast corner, every mode
     - +0.090 ns, ``u_acquisition.u_interpolator.coefficient_enable`` to the coefficient memory's ``A_MEN``
   * - Largest skew and insertion, own clock check
     - 0.241 ns and 2.032 ns, ``scan_clk`` in ``shift`` at the slow corner
   * - Largest port skew, sign-off
     - 0.097 ns, ``scan_clk`` in ``shift`` at the slow corner (0.095 ns
       for ``clk_acq`` in ``func``)
   * - IR drop
     - 0.172% on ``VSS`` (2.06 mV), 0.084% on ``VDD``
   * - Power, ``workload`` run at the typical corner
     - 27.09 mW (5.10 mW of it in the clock trees)
   * - Placed cells (own check) and final cells (sign-off)
     - 44,056 and 46,443
   * - Standard-cell area, wire length
     - 758,753 um2, 3,551,971 um
   * - Transform, write-back, record latency (largest of ten runs)
     - 4,963 cycles, 11 cycles, 599,865 ns (``backpressure``)
   * - Bench processor time, ten runs
     - 21.5 s
   * - Mutants caught
     - 30 of 30, and 16 of 20 in control logic
   * - Line and branch coverage
     - 98.6% and 97.2%

.. list-table:: Waveform bus, worst bit in ``func``
   :header-rows: 1

   * - Path
     - Check, corner
     - Slack (ns)
   * - ``wave_in`` to first stage
     - setup, slow
     - +3.347
   * - ``wave_in`` to first stage
     - hold, fast
     - +0.153
   * - second stage to ``wave_out``
     - setup, slow
     - +4.110
   * - second stage to ``wave_out``
     - hold, fast
     - +0.227
   * - first stage to second stage
     - setup, slow
     - +5.663
   * - first stage to second stage
     - hold, fast
     - +0.678

The capture check gave the same figures on the RTL and on the final
netlist: 615 captures of each controller over four seeds, every one with two
pulses, the shortest pulse or low phase 4.932 ns (``u_core_clock``) and
5.086 ns (``u_acq_clock``), and the capture done at most 74.8 ns after
``scan_en`` fell.

The same commit was also built in a second clean folder one stage at a
time, through every command that the README names (``make synth``,
``equivalence``, ``place``, ``equivalence-place``, ``route``, ``finish``,
``views``, ``clock-check``, ``handoff``, ``handoff-check``,
``handoff-check-fault``, ``picture``, ``capture``, ``reset-x``,
``scan-shift`` and ``targets``). Each ended with exit status 0, and
``make picture`` drew a ``doc/layout.png`` equal to the committed one.

What it leaves out: the IR drop is static with the supply fed at every
TopMetal1 stripe. DRC and LVS treat the kit's SRAMs as black boxes, and
density was not checked. The RTL check proves all but 566 of 20,554 compare
points (566 register next states) and covers those with 64 random runs of
20,000 cycles each, with no difference. The extraction rules have
one nominal corner, scaled by 1.12 and 0.88 for the others.
