023: Fast grade baseline
========================

This run signs off one layout of the 3.0 RTL at both grades before any
change for speed. The RTL is release 2.2's function with ``REVISION`` 2, and
the layout is built against the fast grade (``clk_core`` at 8.680 ns,
``clk_axi`` at 17.360 ns) with ``clk_axi`` allowed 0.25 ns either way of
``clk_core`` at the pins. The run started from a clean clone of commit
``c4ad173`` beside the locked limits, with ``build/`` a fresh, empty link,
and one command built the layout, the views and hand-off folders of both
grades and signed off each::

   make signoff SIGNOFF_ARGS=--record THREADS=8

It ran from 18:46 to 20:26 UTC (100 min) and ended::

   SIGNOFF PASS harmonic_analyzer: 31 passed; not applicable: frozen, levels, record
   SIGNOFF OPEN harmonic_analyzer_fast (not signed off): 30 passed; open: slack; not applicable: frozen, levels, record
   nominal: SIGNOFF PASS, clock-check pass, scan-shift pass, capture pass, reset-x pass, targets pass, revision-check pass, spare-hold pass
   fast: SIGNOFF OPEN on harmonic_analyzer_fast:slack:setup/func/slow_1p08V_125C harmonic_analyzer_fast:slack:setup/capture/slow_1p08V_125C (pending), clock-check pass, scan-shift pass, capture pass, reset-x pass, targets pass, revision-check pass, spare-hold pass

The fast grade's configuration has two rows in ``signoff/pending``, so it
ran without the release bars and its open verdict names them. The final
DEF has md5 ``2a71862d48dca9524398c1a538bcdeed``, the same as the build in
the working checkout before it, and ``--record`` wrote both grades' figures
to ``runs/signoff.csv``.

Both grades on one layout
-------------------------

.. list-table:: Sign-off's figures of the two grades on the same layout
   :header-rows: 1

   * - Figure
     - Nominal grade
     - Fast grade
   * - Setup, slow corner, ``func`` / ``shift`` / ``capture`` (ns)
     - +0.727 / +5.228 / +0.727
     - -0.422 / +4.044 / -0.422
   * - Setup, typical corner, ``func`` / ``shift`` / ``capture`` (ns)
     - +3.922 / +7.006 / +3.922
     - +2.810 / +5.822 / +2.810
   * - Setup, fast corner, ``func`` / ``shift`` / ``capture`` (ns)
     - +4.218 / +8.050 / +4.218
     - +3.364 / +6.866 / +3.364
   * - Hold, fast corner, every mode (ns)
     - +0.066
     - +0.066
   * - Hold, typical and slow corners, every mode (ns)
     - +0.144 and +0.322
     - +0.144 and +0.322
   * - Port skew (ns)
     - 0.094
     - 0.094
   * - Workload power (mW)
     - 20.422
     - 20.997
   * - Internal / switching / leakage (mW)
     - 13.897 / 6.510 / 0.015
     - 14.320 / 6.663 / 0.015
   * - Sequential / clock / macros / combinational, sign-off's split (mW)
     - 7.290 / 3.795 / 5.058 / 4.278
     - 7.482 / 4.065 / 5.156 / 4.295
   * - Workload energy (nJ)
     - 68,544
     - 69,716
   * - Workload length (ns)
     - 3,356,375
     - 3,320,193
   * - Static IR drop
     - 0.101% (1.21 mV)
     - 0.101% (1.21 mV)
   * - Skew within ``clk_core`` / ``clk_acq`` / ``clk_axi``, slow corner, every mode (own check)
     - 0.150 / 0.173 / 0.014 ns
     - 0.150 / 0.173 / 0.014 ns
   * - Largest transform, record latency, write-back (bench)
     - 4,963 cycles, 600 us, 11 cycles
     - 5,106 cycles, 530 us, 11 cycles
   * - Bench processor time (``rtl_simulation_s``)
     - 28.2 s
     - 35.1 s
   * - Mutants caught, coverage of lines and branches
     - 29 of 30 and 18 of 20, 98.96% and 96.84%
     - 29 of 30 and 18 of 20, 98.96% and 96.84%
   * - Shortest capture pulse of ``u_core_clock`` (own check)
     - 4.932 ns
     - 4.340 ns
   * - Cells of the synthesized netlist, cell area, wire length
     - 37,480, 792,084 um2, 3,601,274 um
     - the same layout

The fast clock costs 0.58 mW on the same layout. The ``clk_core`` and
``clk_axi`` trees take 0.27 mW of it, the registers 0.19 mW and the
memories' idle clock 0.10 mW, which is about the share of 4 mW of 19.86 mW
that follows the clock in release 2.0. The workload run ends 36 us sooner at
the fast grade, because the FFT and post processor finish the last window
earlier, so the energy grows by 1.7% against 2.8% for the power.

Compared with release 2.2 at the nominal grade (+0.370 ns of setup,
+0.061 ns of hold, 20.53 mW), the nominal grade gains setup, because the
layout is repaired against 8.680 ns, and loses 0.11 mW of power. The flow
now holds the flops' outputs to 260 fF: the first build of this RTL had a
waveform bus flop that drove 1.2 mm of wire at 308 fF in sign-off's
extraction, over the 300 fF limit, at both grades.

Failing endpoints at the fast grade
-----------------------------------

``make setup-classes GRADE=fast`` sorts the failing endpoints of sign-off's
slow-corner tables into classes::

   func     memory output to first register: ring bank (1024x64)  64 endpoints, worst  -0.422 ns, total  -12.593 ns, up to  1924 um apart
   func     control fanout from u_fft.u_queue.count               18 endpoints, worst  -0.115 ns, total   -0.785 ns, up to   755 um apart
   func     control fanout from u_fft.u_crossbar.load_ring         7 endpoints, worst  -0.130 ns, total   -0.584 ns, up to   483 um apart
   func     register to register in u_fft.g_lane                   1 endpoints, worst  -0.007 ns, total   -0.007 ns, up to   446 um apart
   capture  (the same four classes, load_ring -0.129 ns worst and -0.581 ns in all)

``shift`` has no failing endpoint, and no hold, recovery or removal check
fails at any corner of either grade. ``doc/fast_grade.rst`` gives the
cause of each class, read from the paths and the layout, and the fix with
its cost. The worst ring path is 7.71 ns of access, 0.70 ns of select and
about 1.3 mm of buffered wire, with the gated clock of ``ring_data``
0.19 ns early, so no layout can close it. The layout picture shows the
four ring banks in the north and south memory rows and the crossbar in the
middle of the core.

A table with one unreadable slack row was seen to stop the class script
with ``setup_classes: FAIL, ... no slack in ...``.

Not run or not judged
---------------------

- The record check was not applicable, since ``--record`` wrote the
  figures rather than comparing them. The next sign-off compares against
  them.
- No release run: this part makes no release, and 2.2 stays the current
  release with the verdicts of run 022.
- ``make revision-trial`` was not run on this layout, and no metal fix was
  made, so no spare cell is used.
- ``make handoff-check`` ran after the run in the same clone at both
  grades and passed: outline, 648 pin shapes and waveform pin table equal
  1.0's, and every port arc of the Liberty views within its bounds of flat
  timing.
- The bench's processor time at the fast grade, 35.1 s, is over its 30 s
  goal in this run, where sign-off ran its checks side by side. Run one at a
  time on a machine with two other busy cores, the twelve runs took 25.2 s
  at the nominal and 26.6 s at the fast grade.
- CI (``.ci/run`` with an empty ``HOME``) on a clean clone of the same
  commit passed in 8 min 48 s, beside this run.
