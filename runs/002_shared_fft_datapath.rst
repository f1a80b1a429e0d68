002: Placement with the shared FFT datapath
===========================================

Commit ``a61a753``, ``make synth place THREADS=8``, then the two
equivalence targets and ``make early layout-check targets``. At that commit
the equivalence targets carried the checker's name. They were renamed
``equivalence`` and ``equivalence-place`` later, with no change to what they
run.

Run 001 placed 67,218 cells against a ceiling of 64,000, and the FFT engine
was 44,616 of the 58,962 synthesized cells. Its two lanes each had two
complex twiddle multipliers, one for each butterfly of a gather, and each
lane worked on a gather of its own stream. The engine now passes both
streams through one pair of lanes, one lane for the butterfly of the even
points and one for that of the odd points, with a single multiplier each
that takes its butterfly's three twiddled outputs on consecutive cycles. The
gather order, the eleven-cycle write-back and the transform time stay as
they were, and the records stay bit-exact with the model.

The multiplier was also cut into three register stages (part products, a
carry-save reduction with the carry out of the low bits, and the upper
sum), since the old two-stage multiplier missed 9.864 ns by 1.76 ns in the
synthesis report. The stage comes from the lane's old copy stage, which
moved saturation into the write register, so the loop keeps its length.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 001
     - Run 002
   * - Synthesized cells
     - 58,962
     - 38,365
   * - FFT cells
     - 44,616
     - 24,133
   * - Registers
     - 8,284
     - 5,970
   * - Placed cells
     - 67,218
     - 43,812
   * - Placed cell area (um2)
     - 1,074,299
     - 731,646
   * - Core (um)
     - 3197.76 x 1598.94
     - 3001.44 x 1500.66
   * - Die (um)
     - 3258.24 x 1629.18
     - 3061.92 x 1530.90
   * - clk_core worst slack, placed (ns)
     - +0.395
     - +0.388
   * - clk_acq worst slack, placed (ns)
     - +0.992
     - +0.793
   * - Transform cycles (largest)
     - 4,962
     - 4,962

::

   place: clk_core  worst slack   0.388 ns, TNS     0.000 ns over 9734 endpoints
   place: clk_acq   worst slack   0.793 ns, TNS     0.000 ns over 2990 endpoints
   place: clk_axi   worst slack   5.926 ns, TNS     0.000 ns over 325 endpoints
   place: scan_clk  worst slack   9.287 ns, TNS     0.000 ns over 18677 endpoints
   targets: PASS cells                43812 placed cells, +36.9% from the plan's 32000 (limits 16000 to 64000)
   targets: PASS utilization          51.90% from 687126 um2 of scan netlist cells and 1650378 um2 of macros over a 4504141 um2 core, planned 52%

Both netlists are equivalent to the RTL, the early sign-off run passed
(lock, exceptions, sdc, constrained), and the placement, floorplan and
target checks passed. The placed count is still 37% over the plan's 32,000.
The engine has no lane count to lower any more: one lane per butterfly is
the least that keeps a transform under 6,000 cycles, since a single lane
took 8,750.

Not run: clock trees, routing and the full sign-off on this netlist.
