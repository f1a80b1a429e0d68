019: Release 2.1
================

The release run of 2.1 started from a clean clone of commit ``c4d2f3c``,
which holds the record of run 017 in ``runs/signoff.csv``. The clone stood
beside the locked limits, and ``build/`` was a fresh, empty link. One
command rebuilt the block from synthesis to the hand-off folder and ran the
sign-off command with the release bars and every own check::

   make signoff SIGNOFF_ARGS=--release THREADS=8

It ran from 01:18 to 02:01 UTC (43 minutes) and ended::

   SIGNOFF PASS harmonic_analyzer: 32 passed; not applicable: frozen, levels
   2.1: SIGNOFF PASS, clock-check pass, scan-shift pass, capture pass, reset-x pass, targets pass, revision-check pass

The lock check found the limits equal to the locked copy, and the record
check passed all 18 items against run 017. The final DEF has the md5
``b6badb0949b7d5e91f0103e0ecbe6ddc``, the DEF of run 017, so every figure
of that run holds for the release. ``make handoff-check`` on the same
folder afterwards passed: the abstract's outline and all 648 pin shapes
equal ``doc/lef_pins.csv``, the waveform pin table equals
``doc/wave_pins.csv``, and every port arc of the Liberty models lies within
its bounds of flat timing. The hand-off folder holds ``spare_cells.csv``
with 880 rows.

.. list-table:: Release 2.1 against release 2.0 (run 014)
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - Setup slack, slow corner, ``func`` / ``shift`` / ``capture``
     - +0.675 / +4.379 / +0.675 ns
     - +0.370 / +4.625 / +0.371 ns
   * - Hold slack, fast corner, ``func`` / ``shift`` / ``capture``
     - +0.102 / +0.103 / +0.102 ns
     - +0.061 / +0.061 / +0.061 ns
   * - Port skew (sign-off)
     - 0.144 ns
     - 0.131 ns
   * - Skew within ``clk_core`` / ``clk_acq`` / ``clk_axi``, slow corner, every mode
     - 0.381 / 0.292 / 0.025 ns
     - 0.172 / 0.125 / 0.026 ns
   * - Skew within the same domains, fast corner
     - 0.198 / 0.128 / 0.034 ns
     - 0.132 / 0.105 / 0.028 ns
   * - Largest insertion ``clk_core`` / ``clk_acq`` / ``clk_axi``, slow, ``func``
     - 1.919 / 1.721 / 1.724 ns
     - 1.789 / 1.863 / 1.615 ns
   * - Largest insertion, any clock (``scan_clk`` in ``shift``)
     - 2.047 ns
     - 2.004 ns
   * - Static IR drop
     - 0.130% (1.56 mV)
     - 0.158% (1.89 mV)
   * - Workload power, energy
     - 19.86 mW, 66,670 nJ
     - 20.53 mW, 68,897 nJ
   * - Function cells placed, spare cells placed
     - 42,912, none
     - 42,916, 880 (88 flops)
   * - Cells in the final layout (sign-off)
     - 46,129
     - 46,223
   * - Starting utilization
     - 52.05%
     - 52.07%
   * - Chains ``clk_core`` / ``clk_acq`` / ``clk_axi``
     - 11 of 401 or 402 / 4 of 409 or 410 / 1 of 146
     - 11 of 407 / 4 of 415 or 416 / 1 of 150
   * - Hold slack around the spare flops, fast corner (``make spare-hold``)
     -
     - +0.099 ns into their neighbours, +0.178 ns into the spare flops

The own checks gave::

   scan_shift: 16 chains, 6289 flops (6201 function, 88 spare), both patterns seen at scan_out after each chain's length
   revision_ties: PASS, 4 bits each from one tie cell to the read logic
   targets: PASS cells                42916 placed cells, +34.1% from the plan's 32000 (limits 16000 to 64000), 44 fill and tap cells left out
   targets: 836 spare cells of 12773 um2 besides, 88 of them flops

The target check of commit ``c4d2f3c`` still counts the 44 spare antenna
diodes as fill and tap cells. Commit ``ea5a0d6`` counts them with the 880
spare cells.

The bench's twelve runs took 53 s of processor time in this run, against
36.6 s in run 017 on the same bench and RTL, while the sign-off command ran
its other checks beside them. Sign-off noted that this is over 40 s, which
slows its gate-level and mutant checks, and passed the check. The bench's
own goal of 30 s is missed. The gate-level bench took 20 minutes and the
mutant draw 26.

Not run in this run: ``make spare-hold`` and ``make revision-trial``, whose
figures come from the same layout in runs 017 and 018.
