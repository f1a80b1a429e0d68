004: Frozen outline, full sign-off passes
=========================================

Commit ``b39259c``, ``make finish views clock-check layout-check picture
THREADS=8`` (about three minutes from synthesis to GDS), then ``signoff run
signoff/harmonic_analyzer.toml --record`` (97 minutes, of which the DRC
deck with its extra rules took most).

Run 003 had failed five checks. The layout changes since then are the flow's
40 fF bound on memory outputs, a second limit repair after timing repair in
the route and ECO stages, antenna repair in the ECO aimed at half the limit,
the frozen core and the constraint fixes for the scan ports and ``scan_en``.
A second full run on an intermediate layout (stopped after 13 minutes) had
shown one ring-bank address net at an antenna ratio of 200.78 against 200,
and one repair buffer driving 304 fF against 300. Both were mended before
this run.

The layout reached GDS with no router or antenna violation. Global routing
left 15 gcell edges over the reduced capacity of Metal2 and Metal3 and none
over the real one. The ECO repaired two pins over a limit and touched 3,377
nets.

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_core setup (ns)
     - clk_core hold (ns)
     - Cells without fill
   * - Placement (ideal clocks)
     - +0.740
     - not timed
     - 43,983
   * - Clock trees
     - +1.148
     - +0.101
     - 45,628
   * - Routing (extracted)
     - +0.540
     - +0.055
     - 45,694
   * - ECO (extracted)
     - +0.531
     - +0.103
     - 45,990

The clock trees start at the controllers, with one delay cell at the
``clk_acq`` root and four at the ``clk_axi`` root. Mean arrivals at the slow
corner are 1.570 ns (``clk_core``), 1.506 ns (``clk_acq``) and 1.631 ns
(``clk_axi``). The clock check passed in every mode and corner, with the
largest skew 0.363 ns and the largest insertion 2.028 ns, both of
``scan_clk`` in shift at the slow corner.

Sign-off verdicts:

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  placement    3 of 3 items passed, 95 s
   PASS  bench        16 of 16 items passed, 95 s
   PASS  antenna      1 of 1 items passed, 262 s
   PASS  grid         7 of 7 items passed, 311 s
   PASS  parasitics   3 of 3 items passed, 363 s
   PASS  electrical   28 of 28 items passed, 368 s
   PASS  slack        63 of 63 items passed, 381 s
   PASS  corners      15 of 15 items passed, 390 s
   PASS  equiv        6 of 6 items passed, 393 s
   PASS  coverage     3 of 3 items passed, 413 s
   PASS  crossings    15 of 15 items passed, 432 s
   PASS  clocks       27 of 27 items passed, 813 s
   PASS  exceptions   3 of 3 items passed, 814 s
   PASS  sdc          32 of 32 items passed, 820 s
   PASS  gatesim      20 of 20 items passed, 1298 s
   PASS  routing      6 of 6 items passed, 1685 s
   PASS  macros       19 of 19 items passed, 1690 s
   PASS  constrained  26 of 26 items passed, 1700 s
   PASS  power        5 of 5 items passed, 1923 s
   PASS  mutants      2 of 2 items passed, 2001 s
   PASS  ir           2 of 2 items passed, 2249 s
   PASS  rtl          7 of 7 items passed, 2257 s
   PASS  lvs          13 of 13 items passed, 2693 s
   PASS  drc          3 of 3 items passed, 5822 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS harmonic_analyzer: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures and worst paths from the report:

::

   setup_slack_ns=0.69784 hold_slack_ns=0.092418 power_mw=26.855 cell_area_um2=7.5862e+05
   die_area_um2=4.6875e+06 wire_length_um=3.5222e+06 timed_endpoints=48710 exceptions=32
   setup/func/slow_1p08V_125C 0.69784 ns, u_fft.u_sequencer.mode[0] to u_fft.g_lane[0].u_lane.y_sum[18]
   hold/func/fast_1p32V_m40C 0.092418 ns, u_acquisition.u_interpolator.history_write to u_history.u_macro/A_WEN
   drop/VDD 0.059083 % (at most 3), drop/VSS 0.067667 % (at most 3)

What it leaves out: the IR drop is static with the supply fed at every
TopMetal1 stripe. DRC and LVS treat the kit's SRAMs as black boxes, and
density was not checked. The RTL check proves all but 563 of 20,554 compare
points and covers those with 20,000 random cycles. The extraction rules
have one nominal corner, scaled by 1.12 and 0.88 for the others.
``runs/signoff.csv`` holds the recorded figures.
