024: Reset crossings
====================

This run signs off the layout of the 3.0 RTL with the mends of the three
faults where one domain's reset meets another, at both grades. It started
from a clean clone of commit ``6549b45`` beside the locked limits, with
``build/`` a fresh, empty link, and one command built the layout, the views
and hand-off folders of both grades and signed off each::

   make signoff SIGNOFF_ARGS=--record THREADS=8

It took 94 minutes and ended::

   SIGNOFF PASS harmonic_analyzer: 31 passed; not applicable: frozen, levels, record
   SIGNOFF OPEN harmonic_analyzer_fast (not signed off): 30 passed; open: slack; not applicable: frozen, levels, record
   nominal: SIGNOFF PASS, clock-check pass, scan-shift pass, capture pass, reset-x pass, reset-probes pass, probe-faults pass, targets pass, revision-check pass, spare-hold pass
   fast: SIGNOFF OPEN on harmonic_analyzer_fast:slack:setup/func/slow_1p08V_125C harmonic_analyzer_fast:slack:setup/capture/slow_1p08V_125C (pending), clock-check pass, scan-shift pass, capture pass, reset-x pass, reset-probes pass, probe-faults pass, targets pass, revision-check pass, spare-hold pass

The final DEF has md5 ``5741f197301ac728f08f4791a6a5de38``, the same as the
build in the working checkout before the run, and ``--record`` wrote both
grades' figures to ``runs/signoff.csv``.

Causes and mends
----------------

After a reset of ``clk_axi``, the acquisition bridge kept ``busy`` and
``acknowledge`` and raised the acknowledge when the cut-off coefficient
access ended, whatever request the register side held by then. The next
coefficient or ``CONTROL`` access took it as its answer and was never
started. The bridge now drops ready while ``clk_axi`` is in reset (sensed
through ``ha_reset_sense``, whose first stage the reset clears), ends the
cut-off access without an acknowledge, forgets its configuration, and
raises ready again only after that access has ended. The register side
holds its echo high through its own reset and takes ready only once it has
seen it low since. A coefficient access waits meanwhile, and the control
word is sent again. The twiddle unit registers the request and acts only on
one that it has seen low since its own reset, and the core reset reaches
``clk_axi`` through ``ha_reset_sense`` instead of a level synchronizer.

The core reset reached ``clk_acq`` through a level synchronizer, so a pulse
between two ``clk_acq`` edges could be missed, and ``smp_ready`` stayed high
for three edges after ``rst_core_n`` fell. The FIFO's reset synchronizer is
now cleared by the core reset as well, ``smp_ready`` is gated by it at once,
and the write side's decisions take it through one more register.

``TWIDDLES_VALID``, ``SYSTEM_60HZ`` and the twiddle request, which a
``clk_axi`` reset clears between ``clk_core`` edges, and the twiddle
acknowledge, which a core reset clears between ``clk_axi`` edges, now pass a
register of the receiving domain before they fan out, and the twiddle
answer words have no reset. The crossing report lists under the synchronized
resets only the first stages that they clear, which is what its reason now
says, and ``write_online`` is a synchronized crossing.

Each fault has a bench case that failed on the RTL before the mend and
passes now (`doc/verification.rst`, "Reset crossings"). Sign-off's bench
check gave ``bench 16 of 18 items passed`` on the old RTL and ``18 of 18``
now, and the decision probes fired on the old RTL and stay silent now.

Electrical limits of the new layout
-----------------------------------

The first sign-off of the mended layout (a rehearsal in the working
checkout) failed ``electrical`` at both grades on two drive-1 buffers of the
waveform corridor, at 305 and 306 fF against 300 fF, and passed every other
check but ``record``. Four more builds, checked with ``signoff --only
slack,electrical``, failed on nets that the layout's timer does not see as
sign-off does:

- Mask and BIST pins of the memories at up to 1.057 ns of slew against
  0.595 ns. They hang on chains of buffers that synthesis puts after the
  shared tie cells, and the layout's timer takes a tie's net as constant, so
  repair never sized them for slew. ``repair_tie_fanout`` after placement
  was tried and left the chains in place, because the ties drive the
  buffers, not the pins.
- Drive-1 buffers that repair put on corridor nets, at 313 to 350 fF.
- A 260 fF margin on every cell's output, tried to cover the first failure,
  also held drive-4 to drive-16 buffers, whose limits are 1.2 to 4.8 pF,
  and was dropped.

The flow now sizes the 1,086 buffers and inverters behind the tie cells to
drive 4, repairs only with buffers and inverters of drive 2 and more, and
holds the outputs of drive-1 cells to 260 fF. The build from those changes
is the layout of this run.

.. list-table:: Sign-off's figures against run 023
   :header-rows: 1

   * - Figure
     - Run 023, nominal / fast
     - Run 024, nominal / fast
   * - Setup, slow corner, ``func`` and ``capture`` (ns)
     - +0.727 / -0.422
     - +0.715 / -0.434
   * - Failing setup endpoints at the fast grade, total
     - 90, -13.97 ns
     - 68, -16.52 ns
   * - Hold, fast corner, every mode (ns)
     - +0.066
     - +0.050 (``shift``), +0.103 in ``capture``, +0.106 in ``func``
   * - Workload power (mW)
     - 20.42 / 21.00
     - 20.56 / 21.13
   * - Workload energy (nJ)
     - 68,544 / 69,716
     - 69,024 / 70,157
   * - Workload length (ns)
     - 3,356,375 / 3,320,193
     - 3,356,710 / 3,320,488
   * - Largest transform, record latency, write-back (bench)
     - 4,963 / 5,106 cycles, 600 / 530 us, 11
     - 4,962 / 5,106 cycles, 600 / 530 us, 11
   * - Bench processor time (``rtl_simulation_s``)
     - 28.2 / 35.1 s
     - 24.9 / 31.9 s
   * - Mutants caught, coverage of lines and branches
     - 29 of 30 and 18 of 20, 98.96% and 96.84%
     - 30 of 30 and 18 of 20, 98.98% and 97.22%
   * - Skew within ``clk_core`` / ``clk_acq`` / ``clk_axi``, ``func``, slow corner (own check)
     - 0.150 / 0.173 / 0.014 ns
     - 0.144 / 0.138 / 0.027 ns
   * - Shortest capture pulse of ``u_core_clock`` (own check)
     - 4.932 / 4.340 ns
     - 4.932 / 4.340 ns
   * - Placed cells, cell area
     - 47,538, 792,084 um2
     - 47,583, 803,277 um2
   * - Static IR drop
     - 0.101%
     - 0.105% (1.26 mV)

The workload power grows by 0.14 mW at the nominal grade and 0.13 mW at
the fast grade, and the workload run ends 335 ns later at the nominal grade
and 295 ns later at the fast one. Neither change was split by unit or
traced to its cause in this run. The mutant draw changed with the RTL, and
all 30 of the standard draw are caught. The hold figure at the fast corner
is now set by ``shift``.

Failing endpoints at the fast grade
-----------------------------------

``make setup-classes GRADE=fast`` in the same clone::

   func     memory output to first register: ring bank (1024x64)  64 endpoints, worst  -0.434 ns, total  -15.618 ns, up to  1032 um apart
   func     register to register in u_fft.g_lane                   4 endpoints, worst  -0.297 ns, total   -0.899 ns, up to   466 um apart
   capture  (the same two classes)

The control fanout of the write queue's count and of ``load_ring``, which
run 023 listed, meets timing on this layout. The ring bank outputs remain,
as ``doc/fast_grade.rst`` expects, and the plan there is unchanged.

Not run or not judged
---------------------

- The record check was not applicable, since ``--record`` wrote the
  figures. A rehearsal without ``--record`` on an earlier build failed it on
  ``excepted_endpoints`` (18,202 against 18,440 recorded).
- No release run: 2.2 stays the current release with the verdicts of run
  022.
- ``make revision-trial`` was not run on this layout, and no metal fix was
  made, so no spare cell is used. No ECO or metal patch is needed by this
  layout, since the mends are in the RTL and the layout is built from
  synthesis.
- ``make handoff-check`` ran after the run in the same clone and passed at
  both grades: outline, pin shapes and waveform pin table equal 1.0's, and
  every port arc of the Liberty views within its bounds of flat timing.
- The probes run in the four-state simulator only, because sign-off's bench
  check refuses a bench that reaches inside the design.
- CI (``.ci/run`` with an empty ``HOME``) on a clean clone of ``6549b45``
  passed in 8 min 2 s, beside this run.
