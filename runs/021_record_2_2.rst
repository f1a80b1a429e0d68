021: Record run of release 2.2
==============================

This run signed off the 2.2 layout of run 020 with the bench of 2.2 and
recorded its figures. It ran at commit ``b126feb`` in the working copy,
after ``make release-inputs views handoff RELEASE=2.2``, with::

   signoff run signoff/harmonic_analyzer_report_window.toml --record --out build/signoff/record22

from 04:55 to 06:25 UTC (90 min), with a CI run beside it until 05:14. It ended::

   SIGNOFF PASS harmonic_analyzer_report_window: 32 passed; not applicable: levels, record
   figures: ... power_mw=20.528 period_ns=9.864 setup_slack_ns=0.37008 hold_slack_ns=0.061342 ...

Commit ``9907452`` adds the 16 figures to ``runs/signoff.csv``. An earlier
record run of both configurations at ``a483db3`` gave SIGNOFF PASS for 2.1
with 31 checks and left the 2.1 figures as they were. It was stopped before
its 2.2 part, because that commit still compared ``equiv`` with the
resynthesis and ran the 2.1 bench on the patched RTL.

.. list-table:: Sign-off figures, 2.1 (run 017) against 2.2
   :header-rows: 1

   * - Figure
     - 2.1
     - 2.2
   * - Setup slack, slow corner, ``func`` and ``capture`` / ``shift`` (ns)
     - +0.370 / +4.625
     - +0.370 / +4.625
   * - Hold slack, fast corner, every mode (ns)
     - +0.061
     - +0.061
   * - Workload power (mW), energy (nJ)
     - 20.527, 68,897
     - 20.528, 68,898
   * - Static IR drop
     - 0.158%
     - 0.158% (1.89 mV)
   * - Wire length (um)
     - 3,589,165
     - 3,589,988
   * - Timed endpoints, excepted endpoints
     - 51,384, 18,424
     - 51,390, 18,436
   * - Cells of ``files.synth`` (sign-off's count)
     - 37,145
     - 37,162 (the spliced netlist)
   * - Bench processor time (``rtl_simulation_s``)
     - 36.6 s (run 017)
     - 44.2 s

The fix's wires add 823 um and 0.001 mW. The worst setup and hold paths
are those of 2.1 and do not touch the fix.

The checks that judge the revision itself:

- ``frozen``: 5 of 5 items passed, ``base_layers`` with 0 changes. Its
  figures count the two renamed flops as 2 cells added and 2 removed, and
  27 nets rerouted, while ``base_layers``, which compares masters and
  places, found nothing to list under ``except``.
- ``equiv``: every one of 6,231 next states proved against the spliced
  netlist. ``rtl``: 571 of 21,331 compare points on 20,000 random cycles,
  with no difference in 64 runs.
- ``drc``: 0 violations from 862 rules (4,574 s), ``lvs``: 0 opens and no
  fault, ``antenna``: 0 nets, ``routing``: 0 violations, no net above
  Metal5.
- ``electrical``: no pin over a limit. The worst fanout is 8 at
  ``_31563_/Y``, a net of 2.1 that the fix does not touch.
- ``faults``: 23 of 23 caught, among them the 14 faults of
  ``REPORT_WINDOW`` and the revision bit (852 s). ``mutants``: 29 of 30
  and 18 of 20, with survivors 19, 106 and 107 as in 2.1.
  ``coverage``: 98.96% of lines and 96.84% of branches.
- ``gatesim``: every run passes on the final netlist from each start.

The bench time of 44.2 s is over the 40 s that sign-off notes and the
bench's own goal of 30 s. Part of it is the load of the CI run beside it.
