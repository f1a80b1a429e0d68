022: Release 2.2
================

The release run of 2.2 started from a clean clone of commit ``9907452``,
which holds the record of run 021 in ``runs/signoff.csv``. The clone stood
beside the locked limits, and ``build/`` was a fresh, empty link on a
newly started machine. One command built 2.1 from synthesis to its
hand-off folder, made the 2.2 revision from the 2.1 database, and ran the
sign-off command with the release bars and every own check on both::

   make signoff SIGNOFF_ARGS=--release THREADS=8

It ran from 09:14 to 10:03 UTC (49 min) and ended::

   SIGNOFF PASS harmonic_analyzer: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS harmonic_analyzer_report_window: 33 passed; not applicable: levels
   2.1: SIGNOFF PASS, clock-check pass, scan-shift pass, capture pass, reset-x pass, targets pass, revision-check pass
   2.2: SIGNOFF PASS, clock-check pass, scan-shift pass, capture pass, reset-x pass, targets pass, revision-check pass, spare-hold pass, eco-equivalence pass, eco-timing pass, gds-layers pass, gds-layers-fault pass

The lock check found the limits equal to the locked copy in both
configurations, and each record check passed all 18 items against
``runs/signoff.csv``. The final DEFs have the md5s of runs 017 and 020:
2.1 ``b6badb0949b7d5e91f0103e0ecbe6ddc`` and 2.2
``68c47cfc96e7452e382cdfa721b78029``, so every figure of run 020 on the
fix holds for the release. ``make handoff-check`` and ``make handoff-check
RELEASE=2.1`` on the same folder afterwards passed: the abstract's outline
and all 648 pin shapes equal ``doc/lef_pins.csv``, the waveform pin table
equals ``doc/wave_pins.csv``, and every port arc of the Liberty models lies
within its bounds of flat timing. The 2.2 ``spare_cells.csv`` marks 12
cells with their use and 868 as free.

The commits after ``9907452`` change documents, run records, the tools
notes and the developer notes, not a script, constraint or configuration.

An earlier release run of the same commit on the machine before this one
ended with the same verdict lines and DEF md5s in 108 minutes. Its logs
were lost with that machine, and only its bench times (54.0 s for 2.2 and
64.4 s for 2.1) are quoted from it, in the note on the bench below.

.. list-table:: Release 2.2 against release 2.1, sign-off's slack items
   (worst of setup, recovery, output and gating checks; hold, removal,
   output and gating hold)
   :header-rows: 1

   * - Figure
     - 2.1
     - 2.2
   * - Setup, slow corner, ``func`` / ``shift`` / ``capture`` (ns)
     - +0.370 / +4.625 / +0.371
     - +0.370 / +4.625 / +0.371
   * - Setup, typical corner, ``func`` / ``shift`` / ``capture`` (ns)
     - +3.801 / +6.676 / +3.801
     - +3.801 / +6.676 / +3.801
   * - Setup, fast corner, ``func`` / ``shift`` / ``capture`` (ns)
     - +4.209 / +7.864 / +4.209
     - +4.209 / +7.864 / +4.209
   * - Hold, fast corner, ``func`` / ``shift`` / ``capture`` (ns)
     - +0.061 / +0.061 / +0.061
     - +0.061 / +0.061 / +0.061
   * - Hold, typical and slow corners, every mode (ns)
     - +0.178 and +0.323
     - +0.178 and +0.323
   * - Port skew (sign-off, largest, ``scan_clk`` in ``shift``)
     - 0.131 ns
     - 0.131 ns
   * - Skew within ``clk_core`` / ``clk_acq`` / ``clk_axi``, slow corner, every mode
     - 0.172 / 0.125 / 0.026 ns
     - 0.172 / 0.125 / 0.026 ns
   * - Skew within the same domains, fast corner
     - 0.132 / 0.105 / 0.028 ns
     - 0.132 / 0.105 / 0.028 ns
   * - Largest insertion ``clk_core`` / ``clk_acq`` / ``clk_axi``, slow, ``func``
     - 1.789 / 1.863 / 1.615 ns
     - 1.789 / 1.863 / 1.615 ns
   * - Largest insertion, any clock (``scan_clk`` in ``shift``)
     - 2.004 ns
     - 2.004 ns
   * - Static IR drop, VSS / VDD
     - 0.158% (1.89 mV) / 0.061%
     - 0.158% (1.89 mV) / 0.061%
   * - Workload power, energy
     - 20.527 mW, 68,897 nJ
     - 20.528 mW, 68,898 nJ
   * - Wire length
     - 3,589,165 um
     - 3,589,988 um
   * - Cells of ``files.synth`` (sign-off's count)
     - 37,145
     - 37,162 (the spliced netlist)
   * - Bench processor time (``rtl_simulation_s``)
     - 25.0 s
     - 25.9 s

The worst paths of 2.2 are those of 2.1: setup from
``u_fft.u_sequencer.upper_pair`` to ``u_fft.g_lane[1].u_lane.y_sum[17]``,
hold from ``u_fft.u_twiddle_unit.lookup_address[0]`` to the twiddle
memory's ``A_ADDR[0]``, and in ``shift`` the recovery from ``rst_core_n``.
No worst path touches the fix.

The fix
-------

The revision uses 12 spare cells: the two scan flops and nine logic cells
of group ``x03y03``, and the ``buf_4`` of group ``x03y02``. It changes 25
nets with 2,117 um of routed wire; the longest is the tapped
``u_axi_slave.hold_data[2]`` at 555.3 um (Metal2 27.1, Metal3 253.6,
Metal4 69.2, Metal5 205.4), and the longest new net
``eco_report_window_report_buffered`` at 334.4 um, mostly on Metal4
(``build/eco/report_window/layout/net_lengths.txt``, listed in full in
run 020). The fix's own timing report (``make eco-timing``) gave these
worst slacks through its cells and pins:

.. list-table:: Slack through the fix (ns)
   :header-rows: 1

   * - Mode
     - Setup and recovery, slow
     - Hold and removal, slow
     - Setup and recovery, fast
     - Hold and removal, fast
   * - ``func``
     - +5.884 (recovery of the flag), +6.254 into ``D``
     - +0.447
     - +8.054
     - +0.126
   * - ``shift``
     - +6.407
     - +0.447
     - +8.446
     - +0.126
   * - ``capture``
     - +6.407
     - +0.447
     - +8.446
     - +0.126

The tapped nets stay within the kit's limits: fanout at most 7
(``hold_data[2]`` and the reset point ``net5724``), capacitance at most
98 fF at the slow corner and 102 fF at the fast, and slew at most
0.680 ns at the slow corner (``_12062_``).

The other checks that judge the revision:

- ``frozen``: 5 of 5 items passed, ``base_layers``, ports, pins, pin order
  and outline with 0 changes. Its figures count the two renamed flops as
  2 cells added and 2 removed, 0 resized or moved, and 27 nets rerouted.
- ``gds-layers``: Metal2 68.568, Metal3 156.320, Metal4 213.971, Metal5
  124.594, Via1 0.600, Via2 3.076, Via3 1.264 and Via4 0.433 um2 of
  difference. Metal1 is listed as changed with 0 um2, since 28 via cells
  moved onto unchanged Metal1. No front-end layer and no top metal
  changed. ``gds-layers-fault`` failed the added contact, the moved cell
  and the changed TopMetal1, and passed the Metal2 change, as it should.
- ``equiv``: every one of 6,231 next states, 268 outputs and 2,396 macro
  inputs proved against the spliced netlist. ``rtl``: 571 of 21,331
  compare points on 20,000 random cycles with no difference in 64 runs,
  against 571 of 21,325 for 2.1. ``eco-equivalence``: the unrouted change
  equal to the patched RTL.
- ``drc``: 0 violations from 590 rules (921 s), ``lvs``: 0 opens and no
  fault, ``antenna``: 0 nets, ``routing``: 0 violations of 46,413 nets,
  none above Metal5. ``electrical``: no pin over a limit, worst fanout 8
  at ``_31563_/Y``, a 2.1 net that the fix does not touch.
- ``faults``: 23 of 23 caught (340 s). ``mutants``: 29 of 30 and 18 of 20,
  survivors 19, 106 and 107 as in 2.1, none in the new logic.
  ``coverage``: 98.96% of lines and 96.84% of branches. ``gatesim``:
  every run passes on the final netlist from each start.
- ``scan-shift``: 16 chains, 6,289 flops (6,201 function, 88 spare, 2 of
  them used), both patterns at ``scan_out`` after each chain's length.
- ``spare-hold``: 88 spare flops (2 used, 86 free), worst hold slack
  +0.099 ns at the fast corner into a neighbour
  (``u_acquisition.u_sample_input.sample_channel[2]``).
- ``targets``: 12 spare cells used, 2 of them flops that now hold
  registers, 868 free.
- ``revision-check``: 4 bits, each from one tie cell to the read logic,
  bit 0 on its high tie.

The bench took 25.0 s (2.1) and 25.9 s (2.2) of processor time in this
run, within the bench's goal of 30 s. The same bench took 44.2 s in run
021, beside a CI run, and 54.0 s and 64.4 s in the earlier release run on
the machine before this one. The figure depends on the machine and its
load, so the goal is met here and not shown to hold on every machine.

Not run in this run: ``make revision-trial``, whose figures come from the
2.1 layout in run 018, and ``make picture-eco``, whose close-up of the fix
is in run 020.
