017: Record of release 2.1
==========================

This run recorded the figures of the 2.1 layout, with the spare groups, the
revision ties and the clock trees of run 015, for the release run to compare
with. It ran at commit ``f59a6d4`` in the project's own checkout, with the
build folder emptied first::

   make signoff SIGNOFF_ARGS=--record THREADS=8

The run took 91 minutes, 80 of them in the sign-off command, whose DRC
decks took 80 minutes of processor time. It ended::

   SIGNOFF PASS harmonic_analyzer: 31 passed; not applicable: frozen, levels, record
   2.1: SIGNOFF PASS, clock-check pass, scan-shift pass, capture pass, reset-x pass, targets pass, revision-check pass

The record check wrote 16 figures to ``runs/signoff.csv`` (commit
``d88c30a``). The final DEF has the md5 ``b6badb0949b7d5e91f0103e0ecbe6ddc``,
and its timing equals that of the integration build of run 016 to the
picosecond.

Timing
------

.. list-table:: Worst slack (ns) from sign-off, every mode and corner
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, typical
     - Setup, fast
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - ``func``
     - +0.370 (2.0: +0.675)
     - +3.801
     - +4.209
     - +0.323
     - +0.186
     - +0.061 (2.0: +0.102)
   * - ``shift``
     - +4.625
     - +6.676
     - +7.864
     - +0.323
     - +0.178
     - +0.061
   * - ``capture``
     - +0.371
     - +3.801
     - +4.209
     - +0.323
     - +0.186
     - +0.061

The worst setup path runs from ``u_fft.u_sequencer.upper_pair`` into
``u_fft.g_lane[1].u_lane.y_sum[17]``, and the worst hold path from
``u_fft.u_twiddle_unit.lookup_address[0]`` into the address of the twiddle
memory. Both lost margin when run 015 moved the memories' clock pins from
ahead of the flops into their band: a memory that is clocked later captures
its inputs later, which takes hold margin from its address and data pins.
Sign-off's largest port skew is 0.131 ns (0.144 ns in 2.0).

.. list-table:: Clock trees, own check, slow corner
   :header-rows: 1

   * - Domain
     - Skew within the domain, every mode
     - Skew, fast corner
     - Largest insertion
   * - ``clk_core``
     - 0.172 ns (0.381 ns in 2.0)
     - 0.132 ns
     - 1.789 ns in ``func``, 1.927 ns from ``scan_clk`` in ``shift``
   * - ``clk_acq``
     - 0.125 ns (0.292 ns in 2.0)
     - 0.105 ns
     - 1.863 ns in ``func``, 2.004 ns from ``scan_clk`` in ``shift``
   * - ``clk_axi``
     - 0.026 ns (0.025 ns in 2.0)
     - 0.028 ns
     - 1.615 ns in ``func``, 1.799 ns from ``scan_clk`` in ``shift``

The latest ``clk_core`` sink is a spare flop on the free root
(``spare_x06y02_flop_1``), so the spare flops set the domain's skew. The aim
of 0.30 ns is met in every domain and mode.

``make spare-hold`` gave the hold slack at the fast corner into each of the
88 spare flops and into the ``D`` and ``SCD`` pins of the function flops
within 50 um of each, 1,849 to 1,868 pins a mode. The worst was +0.106 ns in
``func`` and ``capture`` (``u_core_clock.u_functional_sync.data_out[0]``) and
+0.099 ns in ``shift`` (``u_acquisition.u_sample_input.sample_channel[2]``),
and the spare flops' own ``D`` had at least +0.178 ns.

Power and supply
----------------

.. list-table:: Workload power, typical corner, ``func``
   :header-rows: 1

   * - Figure
     - 2.0 (run 014)
     - 2.1
     - Goal
   * - Power
     - 19.86 mW
     - 20.53 mW
     - at most 24.0 mW
   * - Energy
     - 66,670 nJ
     - 68,897 nJ
     - at most 80,550 nJ
   * - Workload length
     - 3,356,375 ns
     - 3,356,375 ns
     - at least 3,290,000 ns
   * - Clock power
     - 3.49 mW
     - 3.75 mW
     -
   * - Sequential power
     - 7.30 mW
     - 7.70 mW
     -
   * - Memories
     - 5.06 mW
     - 5.06 mW
     -

The 880 spare cells take 0.372 mW in the power check's instance table, about
4.2 uW for each of the 88 spare flops, which their clock pins draw. The rest
of the rise is the tree's balance buffers and the spare flops' share of the
tree. The static IR drop is 0.158% (1.89 mV), against 0.130% in 2.0.

Cells and chains
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - Synthesized cells (sign-off)
     - 37,075
     - 37,145
   * - Function cells placed (own check)
     - 42,912
     - 42,916
   * - Spare cells placed (own check)
     -
     - 880, 13,013 um2, 88 of them flops
   * - Cells in the final layout (sign-off)
     - 46,129
     - 46,223
   * - Starting utilization (own check)
     - 52.05%
     - 52.07%
   * - Scan chains
     - 11 of 401 or 402 (``clk_core``), 4 of 409 or 410 (``clk_acq``), 1 of
       146 (``clk_axi``)
     - 11 of 407, 4 of 415 or 416, 1 of 150, with 60, 24 and 4 spare flops

The target check of this run counted the 44 spare antenna diodes with the
fill and tap cells and gave 836 spare cells. Commit ``ea5a0d6``, after the
record, counts them with the spares (880). The scan shift netlist leaves the
diodes out as well, since they carry no logic.

Bench and function
------------------

The bench took 36.6 s of processor time, against 40.1 s in 2.0, although
it simulates 16% more time. Mutants: 29 of 30 and 18 of 20. Coverage:
98.96% of lines and 96.84% of branches. The faults check planted all nine
faults and each failed its run. ``rtl`` left 571 of 21,325 compare points to
20,000 random cycles.
