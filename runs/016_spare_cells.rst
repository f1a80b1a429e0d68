016: Spare cells and revision ties
==================================

This run put the spare cell groups and the ``REVISION`` tie pairs into the
layout and judged them on the routed block. The RTL was that of commit
``aab49b8`` (``REVISION`` and ``ID`` 0x4841_0102), the clock trees those of
run 015, and the flow and checks those of commit ``dd0070c``. The layout was
built with ``make finish THREADS=8``, then checked by the own checks and by
``signoff run --only`` with the checks named below. The bench of 2.1 was not
yet merged, so the power check stopped at the workload's first ``ID`` read
and gave no figure.

Spare groups
------------

A first build at 16 cells a group (13 logic and flop cells and 3 ties)
passed the layout check, the scan shift, capture, target and clock checks
and sign-off's ``equiv``, ``rtl``, ``lvs``, ``antenna``, ``constrained``,
``electrical``, ``structure``, ``crossings``, ``slack`` and ``clocks``. The
review of the detailed design (:doc:`../doc/design_review`, V1 to V11) then
asked for a second delay cell, an antenna diode, room for two more loads on
every tie, and loop nets left open to hold repair, because the stitcher
reuses a spare flop's loop net for the next flop's scan input. The group now
holds 20 cells::

   spares: a group holds 20 cells in 3 rows
   spares: grid of 10 by 5 at 300.1 by 300.1 um, 43 groups, 7 cells without free rows
   spares: 44 groups, 880 cells, 13013 um2, 88 flops
   spares: acq domain 12 groups, 24 flops
   spares: core domain 30 groups, 60 flops
   spares: axi domain 2 groups, 4 flops

The layout check passed all 130 items, among them::

   layout check: placed utilization 52.92% from 42926 function instances, and 0.29% from 880 spare cells (13013 um2)
   layout check: pass: every spare logic input on a tie of its own group (0 not: ), no tie over 6 inputs (0 over)
   layout check: pass: largest distance from a function cell to its nearest spare group 371.0 um at u_wave_bus.wave_out[121]$_DFF_P_, over 42916 cells (limit 400.0 um)

and ``make layout-check-fault`` saw each of its seven broken groups fail its
own item. ``make revision-check`` found each bit on the net of its
``u_low`` tie into one pin of the read logic, 4.0 to 17.6 um from it, in
both the DEF and the netlist, and ``make revision-check-fault`` failed on a
folded bit.

Results
-------

.. list-table:: Integration build against run 015
   :header-rows: 1

   * - Figure
     - 015
     - 016
   * - Setup slack, slow corner (sign-off)
     - +0.377 ns
     - +0.370 ns
   * - Hold slack, fast corner (sign-off)
     - +0.104 ns
     - +0.061 ns
   * - Skew within ``clk_core`` / ``clk_acq`` / ``clk_axi``, slow
     - 0.125 / 0.125 / 0.036 ns
     - 0.172 / 0.125 / 0.026 ns
   * - Skew within ``clk_core`` / ``clk_acq`` / ``clk_axi``, fast
     - 0.083 / 0.095 / 0.010 ns
     - 0.132 / 0.105 / 0.028 ns
   * - Largest insertion
     - 1.869 ns
     - 2.004 ns
   * - Scan chains
     - 16, 6,201 flops
     - 16, 6,289 flops (88 spare)
   * - Worst hold slack into a spare flop's neighbours, fast corner
     - no spares
     - +0.106 ns in ``func`` and ``capture``, +0.099 ns in ``shift``

The latest ``clk_core`` sink is now a spare flop on the free root
(``spare_x06y02_flop_0`` at 1.927 ns in ``shift``), which raises the
domain's skew to 0.172 ns, still under the 0.30 ns aim.

Sign-off's ``equiv``, ``rtl``, ``structure``, ``placement``, ``routing``,
``antenna``, ``electrical``, ``slack``, ``clocks`` and ``constrained``
passed on this layout, and ``rtl`` left 571 of 21,325 compare points to
20,000 random cycles (561 in 2.0), most of them product bits of the
interpolator. ``make views handoff handoff-check`` passed, with
the LEF pins, pin order, outline and waveform pin table equal to 1.0's, and
the hand-off folder holds ``spare_cells.csv`` with 880 rows. DRC, LVS,
power and the bench checks were left to run 017.
