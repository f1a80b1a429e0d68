013: Figures of release 2.0 recorded
====================================

The layout of attempt D (run 012) was signed off with ``--record`` in the
working folder at commit ``4e3811d``, so that ``runs/signoff.csv`` holds the
figures of 2.0 before the release run compares with it. ``make signoff
SIGNOFF_ARGS=--record THREADS=8`` ran from 18:01 to 19:27 UTC. The layout
was already built and its final DEF kept its md5
(``55664e164f7f74a7e6e144c757937f53``). A CI run of the same commit from a
clean clone ran beside it for its first 19 minutes. The run ended::

   2.0: SIGNOFF PASS, clock-check pass, scan-shift pass, capture pass, reset-x pass, targets pass

Sign-off passed 31 checks (``frozen`` and ``levels`` not applicable), with
the DRC taking 75 minutes, and wrote 16 figures to ``runs/signoff.csv``.
The rows of the 1.2 configuration, which main no longer has, were taken out
of the file. The three power goals passed:

.. list-table::
   :header-rows: 1

   * - Goal
     - Limit
     - 1.0 (run 010)
     - 2.0
   * - ``power_mw``
     - at most 24.0
     - 27.09
     - 19.86
   * - ``workload_energy_nj``
     - at most 80,550
     - 90,926
     - 66,670
   * - ``workload_ns``
     - at least 3,290,000
     - 3,356,316
     - 3,356,375

Timing
------

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - ``func``
     - +0.675
     - +0.321
     - +4.234
     - +0.102
   * - ``shift``
     - +4.379
     - +0.321
     - +7.731
     - +0.103
   * - ``capture``
     - +0.675
     - +0.321
     - +4.234
     - +0.102

Setup is +0.675 ns against +0.357 ns in 1.0, and hold +0.102 ns against
+0.090 ns. The largest port skew is 0.144 ns (0.097 ns in 1.0), within the
check's bar of 2% of the period. The own clock tree check gave a largest
skew of 0.489 ns (``scan_clk`` in ``shift`` at the slow corner, 0.241 ns in
1.2) and 0.381 ns in ``clk_core`` in ``func``, against its limit of 0.6 ns,
and a largest insertion of 2.047 ns (``scan_clk`` in ``shift``, slow),
against 3.0 ns. The skew grew with the gates, because the tree builder
balances the branches behind gates against the free ones only coarsely.

Every clock gate's enable is timed at the gate's ``GATE`` pin like any
other endpoint. In the sign-off timing tables of this run the worst of the
131 gates (134 in ``shift`` and 138 in ``capture``, with the controllers'
scan gates) had a setup slack of +2.057 ns at the slow corner in ``func``
and ``capture`` (``u_ring.u_writer.u_sample_gate``, a gate of 1.0, from
``sample_start``), +4.881 ns in ``shift``, and a hold slack of at least
+0.162 ns at the fast corner in every mode.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run 006)
     - 2.0
   * - Synthesized cells (as sign-off counts them), registers
     - 38,355, 5,970
     - 37,075, 6,227
   * - Placed cells (own check), final cells (sign-off)
     - 44,056, 46,443
     - 42,912, 46,129
   * - Starting utilization inside the frozen outline (own check)
     - 51.92%
     - 52.05%
   * - Cell area, wire length
     - 758,753 um2, 3,551,970 um
     - 772,417 um2, 3,549,343 um
   * - Static IR drop
     - 0.172% on ``VSS`` (1.2)
     - 0.130% (1.56 mV)
   * - Scan chains
     - 16, 5,944 flops
     - 16, 6,201 flops: 11 ``clk_core`` chains of 401 or 402, 4 ``clk_acq``
       chains of 409 or 410, 1 ``clk_axi`` chain of 146

The ``clk_acq`` domain gained the 256 flops of the coefficient buffer, so it
takes four chains where it took three. Coverage was 98.96% of lines and
96.83% of branches, the mutant draw caught 29 of 30 and 17 of 20, and the
bench's processor time was 35.9 s, above the 30 s goal of the bench and
below sign-off's bar of 40 s, with the CI run beside it for part of the
time. The capture check gave two pulses in all 615 captures of each
controller, with the shortest pulse 4.932 ns (``u_core_clock``) and
5.086 ns (``u_acq_clock``). Nothing failed in this run.
