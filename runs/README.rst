Runs
====

Each run that decided something has a record in this folder. The table
gives the state that each run reached. Slack is the worst setup slack of
``clk_core`` at the slow corner (1.08 V, 125 C) with the 5% derates and the
locked uncertainty; before the clock tree it is taken with ideal clocks.
Hold is the worst hold slack at the fast corner. Area is the standard-cell
area of the placed or routed database, the ten SRAMs left out.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `001 <001_first_placement.rst>`_
     - ``4a9fbba``
     - placement
     - +0.395
     - 0
     - not timed
     - not routed
     - not routed
     - 67,228
     - 1,074,299
   * - `002 <002_shared_fft_datapath.rst>`_
     - ``a61a753``
     - placement
     - +0.388
     - 0
     - not timed
     - not routed
     - not routed
     - 43,812
     - 731,646
   * - `003 <003_first_full_signoff.rst>`_
     - ``06c7a7f``
     - sign-off
     - +0.512
     - 0
     - +0.097
     - 28 edges over adjusted capacity, none over real
     - 0
     - 46,328
     - 757,220
   * - `004 <004_frozen_signoff.rst>`_
     - ``b39259c``
     - sign-off, SIGNOFF PASS
     - +0.698
     - 0
     - +0.092
     - 15 edges over adjusted capacity, none over real
     - 0
     - 45,990
     - 758,621
   * - `005 <005_split_wave_bus.rst>`_
     - ``5962512``
     - sign-off and own checks, SIGNOFF PASS
     - +0.357
     - 0
     - +0.090
     - 36 edges over adjusted capacity, none over real
     - 0
     - 46,443
     - 758,753
   * - `006 <006_release_1_0.rst>`_
     - ``1e911a3``
     - release sign-off and own checks, SIGNOFF PASS
     - +0.357
     - 0
     - +0.090
     - 36 edges over adjusted capacity, none over real
     - 0
     - 46,443
     - 758,753
   * - `007 <007_window_events_eco.rst>`_
     - ``5867b38``
     - ECO of release 1.1, SIGNOFF PASS with the record
     - +0.239
     - 0
     - +0.090
     - not judged again (incremental route)
     - 0
     - 46,777
     - 762,186
   * - `008 <008_release_1_1.rst>`_
     - ``f3105fa``
     - release sign-off of 1.0 and 1.1 and own checks, SIGNOFF PASS for both
     - +0.239
     - 0
     - +0.090
     - not judged again (incremental route)
     - 0
     - 46,777
     - 762,186
   * - `009 <009_window_events_cones.rst>`_
     - ``cbb6a16``
     - ECO of release 1.2 on the cones of the change, SIGNOFF OPEN with the record (``equiv`` pending)
     - +0.355
     - 0
     - +0.090
     - not judged again (incremental route)
     - 0
     - 46,486
     - 759,335
   * - `010 <010_release_1_2.rst>`_
     - ``a4130a1``
     - release sign-off of 1.0 and 1.2 and own checks, SIGNOFF PASS for 1.0 and SIGNOFF OPEN for 1.2 (``equiv`` pending)
     - +0.355
     - 0
     - +0.090
     - not judged again (incremental route)
     - 0
     - 46,486
     - 759,335
   * - `011 <011_merged_baseline.rst>`_
     - ``9ada82f``
     - power, slack and clock checks on the 1.2 function built from its RTL (the power baseline, 26.62 mW)
     - +0.652
     - 0
     - +0.092
     - not judged
     - not judged
     - 45,978
     - not measured
   * - `012 <012_power_attempts.rst>`_
     - ``6c3b709``
     - power, slack and clock checks on four power attempts, the last at 19.86 mW
     - +0.675
     - 0
     - +0.103
     - not judged
     - not judged
     - 46,139
     - 772,420
   * - `013 <013_record_2_0.rst>`_
     - ``4e3811d``
     - sign-off with the record and own checks of release 2.0, SIGNOFF PASS
     - +0.675
     - 0
     - +0.102
     - not judged again (the layout of run 012)
     - 0
     - 46,129
     - 772,417
   * - `014 <014_release_2_0.rst>`_
     - ``a26d782``
     - release sign-off and own checks of release 2.0, SIGNOFF PASS
     - +0.675
     - 0
     - +0.102
     - not judged again (the layout of run 012)
     - 0
     - 46,129
     - 772,417
   * - `015 <015_clock_skew.rst>`_
     - ``6bb6c5f``
     - sign-off's slack and clock checks and the own clock check, on the trees balanced within each domain
     - +0.377
     - 0
     - +0.104
     - 51 edges over adjusted capacity, none over real
     - 0
     - 45,536 (the flow's count)
     - 766,217 (the flow's count)
   * - `016 <016_spare_cells.rst>`_
     - ``dd0070c``
     - sign-off's logic, layout and timing checks but DRC, LVS and power, and the own checks, with the spare groups and revision ties
     - +0.370
     - 0
     - +0.061
     - 52 edges over adjusted capacity, none over real
     - 0
     - 46,233 (the flow's count, 880 of them spare)
     - not taken
   * - `017 <017_record_2_1.rst>`_
     - ``f59a6d4``
     - sign-off with ``--record`` and every own check, SIGNOFF PASS
     - +0.370
     - 0
     - +0.061
     - 52 edges over adjusted capacity, none over real
     - 0
     - 46,223 (880 of them spare)
     - 777,931
   * - `018 <018_revision_trial.rst>`_
     - ``c4d2f3c``
     - a metal revision of the 017 layout, with sign-off's frozen, routing and antenna checks
     - not timed
     - not timed
     - not timed
     - not routed globally again
     - 0
     - 46,223
     - 777,931
   * - `019 <019_release_2_1.rst>`_
     - ``c4d2f3c``
     - release sign-off and own checks of release 2.1, SIGNOFF PASS
     - +0.370
     - 0
     - +0.061
     - not judged again (the layout of run 017)
     - 0
     - 46,223 (880 of them spare)
     - 777,931
   * - `020 <020_report_window_fix.rst>`_
     - ``1c66f0e``
     - metal revision 1 of the 017 layout, with the fix's own checks and sign-off's equiv, rtl, frozen, antenna and crossings checks
     - +6.254 through the fix
     - 0
     - +0.126 through the fix
     - incremental, 25 nets
     - 0
     - 46,223 (12 spare cells used)
     - 777,931
   * - `021 <021_record_2_2.rst>`_
     - ``b126feb``
     - sign-off of release 2.2 with ``--record``, SIGNOFF PASS
     - +0.370
     - 0
     - +0.061
     - not judged again (the layout of run 020)
     - 0
     - 46,223 (12 spare cells used)
     - 777,931
   * - `022 <022_release_2_2.rst>`_
     - ``9907452``
     - release sign-off and own checks of releases 2.1 and 2.2, SIGNOFF PASS on both
     - +0.370
     - 0
     - +0.061
     - not judged again (the layouts of runs 017 and 020)
     - 0
     - 46,223 (12 spare cells used)
     - 777,931
   * - `023 <023_fast_grade_baseline.rst>`_
     - ``c4ad173``
     - sign-off of the 3.0 RTL at both grades with ``--record``: SIGNOFF PASS at the nominal grade, SIGNOFF OPEN at the fast grade on its pending setup items
     - +0.727 nominal, -0.422 fast
     - 0 nominal, -13.97 fast
     - +0.066
     - not recorded (0 router violations)
     - 0
     - 47,538
     - 792,084
   * - `024 <024_reset_crossings.rst>`_
     - ``6549b45``
     - sign-off of the 3.0 RTL with the reset-crossing mends at both grades with ``--record``: SIGNOFF PASS at the nominal grade, SIGNOFF OPEN at the fast grade on its pending setup items
     - +0.715 nominal, -0.434 fast
     - 0 nominal, -16.52 fast
     - +0.050
     - not recorded (0 router violations)
     - 0
     - 47,583
     - 803,277
   * - `025 <025_reset_wait_and_ring_skew.rst>`_
     - ``4e7ca8e``
     - sign-off of the 3.0 RTL with the coefficient-wait and ``smp_ready`` mends and the skewed ring read at both grades with ``--record``: SIGNOFF PASS at both grades
     - +1.164 nominal, +0.015 fast
     - 0
     - +0.101
     - not recorded (0 router violations)
     - 0
     - 47,779
     - 804,273
   * - `026 <026_restart_behind_close.rst>`_
     - ``fc7ee30``
     - sign-off of the 3.0 RTL with the ring writer's check of the window that has just closed and the ECO's ring bank step at both grades with ``--record``: SIGNOFF PASS at both grades
     - +1.193 nominal, +0.044 fast
     - 0
     - +0.102
     - not recorded (0 router violations)
     - 0
     - 47,282
     - 799,443
