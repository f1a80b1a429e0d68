Fast grade plan
===============

Release 3.0 signs off one layout at two speed grades: the nominal grade
(``clk_core`` at 101.376 MHz, 9.864 ns) and a fast grade (``clk_core`` at
115.2 MHz, 8.680 ns, with ``clk_axi`` at 57.6 MHz). ``clk_acq``,
``scan_clk``, the port delays in ns, the outline, the pins and the power
goals stay those of the nominal grade. This page gives the setup misses of
the baseline at the fast grade, their causes and the changes planned to
remove them. The baseline is the 2.2 RTL built against the fast grade with
no change for speed, and its figures come from run 023
(``runs/023_fast_grade_baseline.rst``).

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
corner) and the ``clk_core`` skew of about 0.2 ns come off what is left. A
ring bank can therefore drive only a register placed beside it, with no
logic in between. The working-store banks already have one.

Misses of the baseline
----------------------

Sign-off's timing of the baseline at the fast grade finds 90 failing setup
endpoints at the slow corner in ``func``, and the same 90 in ``capture``.
``shift`` has none, and no hold, recovery or removal check fails at either
corner. ``make setup-classes GRADE=fast`` sorts the endpoints into classes
from sign-off's timing tables and the final DEF.

.. list-table:: Failing setup endpoints at the fast grade, slow corner, ``func`` (``capture`` alike)
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ns)
     - Total (ns)
     - Start to end (um)
   * - Memory output to first register: ring banks to ``u_fft.u_crossbar.ring_data``
     - 64
     - -0.422
     - -12.593
     - up to 1924
   * - Memory output to first register: working store, coefficients, 256x32
     - 0
     -
     -
     -
   * - Memory inputs
     - 0
     -
     -
     -
   * - Control fanout from ``u_fft.u_queue.count`` into ``u_post_processor.u_fetch``
     - 18
     - -0.115
     - -0.785
     - up to 755
   * - Control fanout from ``u_fft.u_crossbar.load_ring`` into the lanes' operand registers
     - 7
     - -0.130
     - -0.584
     - up to 483
   * - Register to register in ``u_fft.g_lane`` (``u_fft.u_sequencer.mode`` to ``y_sum``)
     - 1
     - -0.007
     - -0.007
     - 446
   * - Crossings and ports
     - 0
     -
     -
     -

In ``capture`` the load-ring class totals -0.581 ns and its worst endpoint
reads -0.129 ns, a picosecond from ``func``.

Ring read
~~~~~~~~~

``ha_ring`` selects ``ring_read_data`` from the four banks' outputs by the
registered bank of the last granted read, and the crossbar registers it in
``ring_data`` in the middle of the FFT, up to 1.9 mm from the banks in the
north and south memory rows. On the worst path the access of bank 0 takes
7.71 ns, the select and about 1.3 mm of buffered wire 0.70 ns, and the
gated clock of ``ring_data`` arrives 0.19 ns before the bank's, so the word
is 0.42 ns late. The layout cannot close it, since the access alone leaves
0.71 ns for the select, the wire, the register's setup and skew.

The word cannot simply be registered beside its bank instead. The path from
``ring_data`` through the load select into the lanes' stage-one adders and
operand registers (``a0`` to ``a3``) has only +0.14 ns at the fast grade,
so the 1.3 to 1.9 mm that ``ring_data`` now covers on its input would then
come on top of that path and break it.

The fix adds one register stage on the ring read. A 64-bit register stands
beside each ring bank and loads, through an ``ha_clock_gate`` of its own
with ``test_enable`` on ``scan_en``, in the cycle after a granted read of
that bank. ``ring_data`` stays in the crossbar by the lanes and takes the
word one cycle later, through the four-way select by bank, which moves out
of ``ha_ring``. The bank of each word travels with it through the fetch
stages, so the select always picks the register of the word that is due,
also when two reads of different banks follow each other. The path from a
bank to its register is then the access, about 50 um of wire and the flop's
setup: 7.71 + 0.05 + 0.32 ns against 8.419 ns, which leaves 0.34 ns for
skew. The four gated clocks must therefore arrive no earlier than their
bank's ``A_CLK``, where the gated clock of ``ring_data`` now arrives
0.19 ns early. The select and the wire to ``ring_data`` get a whole cycle.

The ring word then reaches the lanes one cycle later. In the radix-3 pass
the sequencer issues the twiddle requests and lane steps of each gather one
cycle later to match, and the gap after the pass (``RADIX3_GAP``) grows
from 9 to 10 cycles, since the last ring word is written back 13 cycles
after its read instead of 12. A transform takes one cycle more, 4,931
cycles when no ring write meets a radix-3 read, against the goal of 6,000.
The working-store read to write-back, which the radix-3 pass does not use,
stays at 11 cycles, and passes 1 to 5 are unchanged.

Cost: 256 scan flops, four clock gates, about 16,400 um2 of cells and one cycle
a transform. Each register loads only after a read of its own bank, so its
clock runs in about one cycle in four of the radix-3 pass. Their clock and
data power together is that of ``ring_data`` today, about 0.05 mW, plus
four idle gates.

Write queue and unload
~~~~~~~~~~~~~~~~~~~~~~

The write queue of the FFT keeps its entries in a shift register and takes
its head by ``count``. The head's bank decides whether the post processor's
unload may read a working-store bank in that cycle, and the grant advances
the fetch counters of ``u_post_processor.u_fetch`` (``bin_third``,
``bin_phase``, ``unload_word``, ``second``, ``reading``). The path runs
through about 20 cells and up to 755 um, and the queue's clock arrives
about 0.3 ns after the fetch unit's.

The fix keeps the head entry in a register that holds ``entry[count-1]``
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
inputs for each lane. The fix gives each of the two lanes its own copies of
``load_ring`` and ``load_bank``, reset with the originals and placed by the
lane, and splits the 64-bit load select into a copy for each lane. Cost: 3
more flops, about 6,200 um2 with the second load select, no cycle.

Sequencer mode
~~~~~~~~~~~~~~

The single miss inside the lanes is a path from ``u_fft.u_sequencer.mode``
to lane 0's ``y_sum``, 7 ps short. The nominal grade's worst path in
release 2.2, from ``upper_pair`` to lane 1's ``y_sum``, is the same kind.
The fix gives each lane its own copy of ``mode`` and ``upper_pair`` in the
sequencer, each a duplicate with the same next value and reset as its
original, so that the copies equal the originals in every cycle. Cost: 3
more flops, about 200 um2, no cycle.

Hold at the fast corner
-----------------------

With ``clk_axi`` allowed 0.25 ns either way of ``clk_core`` at the pins, on
top of the 0.05 ns hold uncertainty, the baseline meets hold in every mode
at the fast corner at both grades (run 023). The flow repairs hold with the
same constraint.

Cost of the plan
----------------

.. list-table::
   :header-rows: 1

   * - Change
     - Flops
     - Clock gates
     - Area (um2)
     - Cycles a transform
     - Power (mW)
   * - Ring bank registers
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
   * - Load select copies
     - +3
     - 0
     - about 6,200
     - 0
     - under 0.05
   * - Sequencer mode copies
     - +3
     - 0
     - about 200
     - 0
     - under 0.01
   * - Total
     - +282
     - +4
     - about 24,400
     - +1
     - under 0.15

The transform time grows from 4,930 to 4,931 cycles when no ring write
meets a radix-3 read, well below the 6,000-cycle goal, and the working-store
read to write-back stays at 11 cycles. The baseline's workload power is
20.42 mW at the nominal grade and 21.00 mW at the fast grade (run 023),
so the plan leaves about 2.8 mW of the 24.0 mW goal at the fast grade.

Risks
-----

The ring bank registers leave about 0.34 ns for skew, so they must stand
within about 50 um of their bank's data pins, with gated clocks that arrive
no earlier than the bank's clock pin. If the first layout reads less, the
next step is a clock arrangement that launches the ring banks up to 0.2 ns
early, which their address and write paths can afford (they have over 4 ns
of setup slack), at the cost of hold buffers on their inputs.

The working-store registers to the lanes have +0.015 ns at the fast grade
in the baseline, through the same load select. The split select of the
load-select fix shortens that path too, and it is the first to watch at
global route.

The flow builds the layout against the fast grade, and every repair is
spent on its misses. A fix that moves a miss elsewhere shows first at global
route, where each change is judged before detailed routing.

The plan was reviewed before it is built (:doc:`design_review`, H1 to H8),
and the review changed the ring fix from a register that replaced
``ring_data`` to a stage of its own.
