012: Power recovery, attempts A to C
===================================

Each attempt was built from synthesis to the final database in the working
folder at ``THREADS=8`` and judged with sign-off's power, slack and clock
checks on its routed layout (``--only power,slack,clocks``, each with its
own output folder). The power check runs the ``workload`` bench run on the
final netlist with its parasitics, at the typical corner in ``func``, over
the whole run. Every attempt kept the workload at 3,356,375 ns, as in the
baseline, so its energy follows its power. The tables by unit and clock
tree come from ``runs/power_units.py``.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Commit
     - Change
     - Power (mW)
     - Energy (nJ)
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - Baseline (run 011)
     - ``9ada82f``
     - none
     - 26.621
     - 89,350
     - +0.652
     - +0.092
   * - A
     - ``2adbd3d``
     - SRAM read and write enables raised only with the macro enable, and
       clock gates in the FFT, the twiddle unit and the post-processor
     - 22.520, of which about 2.7 is not real (see below)
     - 75,586
     - +0.611
     - +0.092
   * - B
     - ``437bfd7``
     - A, and clock gates in the sample FIFO, the loop, the acquisition
       output, the bridge and the ring
     - 18.151, of which about 2.7 is not real
     - 60,920
     - +0.992
     - +0.102
   * - C
     - ``f5154e2``
     - B, and the interpolator's coefficient buffer and clock gates
     - 17.372, of which about 2.3 is not real
     - 58,306
     - +0.789
     - +0.093
   * - D
     - ``6c3b709``
     - C with the wrappers' enables as released
     - 19.864
     - 66,670
     - +0.675
     - +0.103

The grouping rule
-----------------

A register, or a set of registers loaded under one enable, goes behind a
clock gate when it has at least 8 flops and holds its value in most cycles
of the workload. In the baseline such a flop cost 3.3 to 4.5 uW with its
clock running (about 2.2 uW in ``clk_axi``), against 0.44 uW behind a closed
gate, and a gate costs 2 to 3 uW, so a gate pays for itself from about two
flops. Eight keeps the number of gates, their enables and their clock
gating checks small. The gate is ``ha_clock_gate`` with the scan enable on
its test enable, as for every gate of 1.0. Port registers stay on the free
clock: the sample input, the record output, the AXI holding registers and
the waveform stages, so that their clock arrival stays with the other port
registers. A register with a nonzero reset value sits behind a gate whose
enable also holds while reset is asserted, because a simulation that starts
in reset sees no reset edge and would otherwise leave it unset.

Attempt D is the design of release 2.0. Against the baseline it saves
6.76 mW: 4.49 mW in flops, 1.30 mW in the clock trees and 1.09 mW in the
macros, of which 1.07 mW in the coefficient memory. Its layout is the one
recorded in run 013 (final DEF md5 ``55664e164f7f74a7e6e144c757937f53``,
the same at commit ``8bb3ca9``, whose RTL differs only in a comment).

What each change answers
------------------------

The lines of the baseline's power report that the gates answer, with the
same flops in attempt C (uW, summed over the register's flops, typical
corner):

.. list-table::
   :header-rows: 1

   * - Register
     - Flops
     - Baseline
     - Attempt C
     - Gate and enable
   * - ``u_sample_fifo.entries``
     - 368
     - 1,287.0
     - 32.0
     - one gate an entry, open for the write of that entry
   * - ``u_ring.u_writer.count``
     - 88
     - 290.2
     - 13.0
     - the writer's existing write gate, open for an accepted sample
   * - ``u_acq_bridge.snapshot``
     - 39
     - 159.6
     - 10.3
     - open for a snapshot
   * - ``u_ring.u_scheduler.window_count``
     - 32
     - 138.2
     - 0.0
     - open for a window close or a restart
   * - ``u_fft.u_twiddle_unit.access_data``, ``twiddle_read_data``
     - 64
     - 275.0
     - 3.9
     - open at the start and at the answer of a table access
   * - ``u_acquisition.u_interpolator.sample_count``
     - 48
     - 156.7
     - 43.2
     - open for a sample taken, a restart or reset
   * - ``u_acquisition.u_interpolator.history_write_data``
     - 32, now 24
     - 136.6
     - 47.9
     - the sample count's gate; the 8 bits that were always 0 are gone
   * - ``u_acquisition.u_interpolator.position``
     - 26
     - 97.1
     - 0.8
     - open for a round, a restart or reset
   * - ``u_acquisition.u_fll`` (``step``, ``period``, ``count``, ``count_third`` and the rest)
     - 75
     - 279.5
     - 10.0
     - open for a sample of the watched channel, a restart or reset
   * - ``u_acquisition.u_output.fifo_write_data``
     - 23
     - 80.7
     - 7.1
     - open for a result passed on
   * - ``u_fft.u_sequencer`` tags, transform cycle counts, ring read fields
     - 141
     - 588.9
     - 34.6
     - the datapath gate, and gates open on a transform's accept and last
       write
   * - ``u_post_processor`` job and pending tags, fetch order and bins
     - 62
     - 261.9
     - 8.4
     - open on a result, a job's start and an unload request
   * - ``u_ring.u_scheduler`` tags and ends
     - 38
     - 162.2
     - 0.3
     - open on a window close or a retire

In all, 1,529 more flops sit behind gates in attempt C than in the baseline
(5,453 of 6,225, against 3,924 of 5,972), behind 58 new gates. The
sequential power fell from 11.78 to 7.31 mW. The new coefficient buffer
(256 flops) costs 52 uW, and the 16 gates on it are part of the 58.

The interpolator reads the coefficient memory once a round for channel 0
and keeps the sixteen words in the buffer for channels 1 to 7, which read
the same words (the change and its review are in
:doc:`../doc/design_review`). The memory's enable duty fell from 64.7% to
about 8%, and the check gives the memory 0.017 mW in attempt C. That figure
is low for the reason below; the reads fell to an eighth.

The SRAM enables
----------------

The macros' Liberty charges a clock edge by the state of ``A_MEN``,
``A_WEN`` and ``A_REN``: a read about 19.6 to 68.9 pJ, an idle edge 0.3 to
0.35 pJ with ``A_REN`` high and nothing with all three low. The wrappers of
1.0 tie ``A_REN`` to the inverse of the write, so every idle edge costs
that small charge. Attempt A raised ``A_REN`` and ``A_WEN`` only with
``A_MEN``. The check then gave the macros 3.11 mW against 6.15, with the
working-store banks at 0.068 mW each against 0.567 and the ring banks at
0.031 against 0.205, although the bench made as many reads as before.

The check weighs each power condition of a macro by the product of its
pins' duty cycles, as if the pins were independent. With ``A_REN`` equal to
``A_MEN`` and not ``A_WEN``, a bank enabled 3.8% of the cycles had its reads
counted at 0.14%, and the history memory, enabled 90% of the cycles, at 81%.
The drop of each macro matches that product closely (the coefficient memory
fell by 35% at a 64.7% duty, the history memory by 8.7% at 90%). The real
saving is the idle charge alone, about 0.3 mW for the ten macros. A figure
that counts each read at the square of its enable duty cannot judge the
design, so the wrappers tie ``A_REN`` to the inverse of the write again
(commit ``c0c7d06``), and attempts A to C overstate their saving by the
macros' difference. With ``A_REN`` independent of ``A_MEN`` the check
weighs a read by the enable duty and the read duty, which holds while
writes are rare and is the basis of the 1.0 figure and the goal.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Domain
     - Baseline: cells, leaves (behind a gate), levels, power
     - Attempt C: cells, leaves (behind a gate), levels, power
   * - ``clk_core``
     - 898, 695 (529), 11, 2.127 mW
     - 859, 671 (606), 11, 1.580 mW
   * - ``clk_acq``
     - 287, 240 (24), 10, 2.264 mW
     - 338, 264 (188), 11, 1.704 mW
   * - ``clk_axi``
     - 29, 19 (0), 9, 0.162 mW
     - 35, 23 (6), 10, 0.190 mW

The free leaves of ``clk_core`` fell from 166 to 65 and those of
``clk_acq`` from 216 to 76. A leaf behind a closed gate does not toggle, so
the trees' power fell by 1.08 mW although ``clk_acq`` gained cells for its
42 new gates and the buffer. Every leaf keeps to the fan-out limit of 8.

Timing
------

.. list-table::
   :header-rows: 1

   * - Attempt
     - ``func`` setup slow / hold slow / setup fast / hold fast (ns)
     - ``shift`` setup slow / hold fast (ns)
     - Port skew (ns)
   * - A
     - +0.611 / +0.253 / +4.211 / +0.092
     - +5.235 / +0.092
     - 0.096
   * - B
     - +0.992 / +0.315 / +4.216 / +0.102
     - +3.575 / +0.102
     - 0.131
   * - C
     - +0.789 / +0.234 / +4.219 / +0.107
     - +4.416 / +0.093
     - 0.107

``capture`` equals ``func`` in every attempt. The clock gating checks of the
new gates are timed with the rest, and none is the worst path. The slack,
clock and power checks passed in every attempt. Nothing else was run on
these layouts.
