Fast grade
==========

Release 3.0 signs off one layout at two speed grades: the nominal grade
(``clk_core`` at 101.376 MHz, 9.864 ns) and a fast grade (``clk_core`` at
115.2 MHz, 8.680 ns, with ``clk_axi`` at 57.6 MHz). ``clk_acq``,
``scan_clk``, the port delays in ns, the outline, the pins and the power
goals stay those of the nominal grade. The layout is built against the fast
grade. This page gives the budget of the fast grade, how the layout meets
it, and the RTL changes that were planned for it and are not needed.

Budget
------

At 8.680 ns a path has 8.419 ns after the 0.261 ns of setup uncertainty. The
memories' clock-to-output times at the slow corner, at a placed clock slew of
about 0.19 ns and with the 5% late derate, take most of it:

.. list-table::
   :header-rows: 1

   * - Memory
     - Access, derated (ns)
     - Left of 8.419 ns (ns)
   * - ring bank, 1024x64
     - 7.79
     - 0.63
   * - working-store bank, 512x64
     - 6.74
     - 1.68
   * - coefficient memory, 512x16
     - 6.56
     - 1.86
   * - history and twiddle memories, 256x32
     - 5.38
     - 3.04

The setup time of the scan flop (``sg13g2_sdfrbpq_1``, 0.33 ns at the slow
corner) comes off what is left. With a balanced tree a ring bank could
therefore drive only a register placed beside it, with no logic in between.
The working-store banks already have one.

Ring read
---------

``ha_ring`` selects ``ring_read_data`` from the four banks' outputs by the
registered bank of the last granted read, and the crossbar registers it in
``ring_data`` in the middle of the FFT, up to 1.9 mm from the banks in the
north and south memory rows. With a balanced tree the access, the select
and about 1.3 mm of buffered wire come to 8.4 ns, and the 64 ring bank
outputs missed setup by up to 0.43 ns (run 024).

The banks' address, data and enable inputs have over 3 ns to spare, so the
clock tree is skewed on purpose around ``ring_data`` (:doc:`floorplan`,
"Clock tree balance"). The clock of ``ring_data`` runs up to 0.15 ns after
the latest sink of ``clk_core``, and each ring bank takes its clock from
higher up the tree, through a buffer of its own at the clock pin. The ECO
moves a bank whose read still misses on the routed wires one level further
up. The paths from ``ring_data`` into the lanes pay for its later clock,
and they are the tightest of the fast grade (+0.044 ns in run 026).

.. list-table:: Setup at the fast grade, slow corner, ``func`` (``capture`` alike)
   :header-rows: 1

   * - Layout
     - Worst (ns)
     - Failing endpoints
     - Total (ns)
     - Skew in ``clk_core`` (ns)
   * - Balanced tree, run 024
     - -0.434
     - 68
     - -16.52
     - 0.144
   * - Balanced tree, RTL of run 025 (trial)
     - -0.413
     - 80
     - -15.98
     -
   * - Skewed ring read, run 025
     - +0.015
     - 0
     - 0
     - 0.466
   * - Skewed ring read, RTL of run 026, without the ECO's bank step (trial)
     - -0.065
     - 6
     - -0.185
     - 0.542
   * - Skewed ring read with the ECO's bank step, run 026
     - +0.044
     - 0
     - 0
     - 0.540

The skew stays within the 0.6 ns limit in every mode and is over the
0.30 ns aim by design. At the fast corner it is 0.262 ns. Hold is met at
+0.10 ns at both grades, and the nominal grade keeps +1.19 ns of setup
(run 026).
The margin at the fast grade is small, and the tree's taps step a whole
buffer level, so a change of the netlist can move it by a tenth of a
nanosecond either way. The RTL changes below are then the next step.

Hold at the fast corner
-----------------------

With ``clk_axi`` allowed 0.25 ns either way of ``clk_core`` at the pins, on
top of the 0.05 ns hold uncertainty, the layout meets hold in every mode at
the fast corner at both grades. The flow repairs hold with the same
constraint.

RTL changes held back
---------------------

Before the skewed ring read, four RTL changes were planned from the
baseline's failing classes (run 023) and reviewed (:doc:`design_review`,
H1 to H8). None of them is built, because the layout meets the fast grade
without them.

.. list-table::
   :header-rows: 1

   * - Change
     - Flops
     - Clock gates
     - Area (um2)
     - Cycles a transform
     - Power (mW)
   * - A 64-bit register beside each ring bank, ``ring_data`` one cycle later
     - +256
     - +4
     - about 16,400
     - +1
     - about 0.05
   * - Write queue head register
     - +20
     - 0
     - about 1,600
     - 0
     - under 0.01
   * - Load select copies for each lane
     - +3
     - 0
     - about 6,200
     - 0
     - under 0.05
   * - Sequencer mode copies for each lane
     - +3
     - 0
     - about 200
     - 0
     - under 0.01

The ring bank registers would load, through an ``ha_clock_gate`` of their
own, in the cycle after a granted read of their bank. The bank of each word
would travel with it through the fetch stages, the radix-3 pass would issue
its twiddle requests and lane steps one cycle later, and ``RADIX3_GAP``
would grow from 9 to 10 cycles, so a transform would take 4,931 cycles
against the goal of 6,000.

Write queue and unload
~~~~~~~~~~~~~~~~~~~~~~

The write queue of the FFT keeps its entries in a shift register and takes
its head by ``count``. The head's bank decides whether the post processor's
unload may read a working-store bank in that cycle, and the grant advances
the fetch counters of ``u_post_processor.u_fetch`` (``bin_third``,
``bin_phase``, ``unload_word``, ``second``, ``reading``). In the baseline
the path ran through about 20 cells and up to 755 um, and the queue's clock
arrived about 0.3 ns after the fetch unit's.

The change keeps the head entry in a register that holds ``entry[count-1]``
whenever the queue is not empty. On a cycle with a push and a pop at a
count of 1 it takes the pushed word, on a pop alone ``entry[count-2]``, and
on a push into an empty queue the pushed word. An assertion compares it with
``entry[count-1]`` in every cycle with a nonzero count. The grant then starts
at a register rather than at a multiplexer by ``count``, the queue gives the
same head in the same cycle, and the working-store read to write-back stays
at 11 cycles. The register needs no reset, because ``count`` masks it.
Cost: 20 flops, about 1,600 um2 with their next-value logic, no cycle,
under 0.01 mW.

Load select
~~~~~~~~~~~

``load_ring`` in the crossbar selects the ring word or a working-store word
for the operand registers of both lanes, through a buffer tree to 128 select
inputs for each lane. The change gives each of the two lanes its own copies of
``load_ring`` and ``load_bank``, reset with the originals and placed by the
lane, and splits the 64-bit load select into a copy for each lane. Cost: 3
more flops, about 6,200 um2 with the second load select, no cycle.

Sequencer mode
~~~~~~~~~~~~~~

In the baseline the one miss inside the lanes was a path from
``u_fft.u_sequencer.mode`` to lane 0's ``y_sum``, 7 ps short. The nominal grade's worst path in
release 2.2, from ``upper_pair`` to lane 1's ``y_sum``, is the same kind.
The change gives each lane its own copy of ``mode`` and ``upper_pair`` in the
sequencer, each a duplicate with the same next value and reset as its
original, so that the copies equal the originals in every cycle. Cost: 3
more flops, about 200 um2, no cycle.

