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

The fix is a 64-bit register beside each ring bank, loaded through a clock
gate of its own in the cycle after a granted read of that bank, as the
working-store banks' ``bank_data`` registers are. It takes the place of
``ring_data``, so the ring word reaches the lanes in the same cycle as
today. The four-way select by bank moves into the crossbar's load select,
where the working-store select already stands, and is driven by the bank
registered one cycle after the read. The path from a bank to its register
is then the access, about 50 um of wire and the flop's setup: 7.71 + 0.05
+ 0.32 ns against 8.419 ns, which leaves about 0.34 ns for skew.

Cost: 256 new flops less the 64 of ``ring_data``, four clock gates less one,
about 12,300 um2 of cells, no cycle, and no change to the sequencer. Each
register loads only after a read of its own bank, so the clock power is
that of ``ring_data`` today plus four idle gates, well under 0.1 mW. The
select path from the ring registers to the lanes carries the wire that
``ring_data`` carried before, but starts at the beginning of a cycle and
has the whole 8.4 ns.

Write queue and unload
~~~~~~~~~~~~~~~~~~~~~~

The write queue of the FFT keeps its entries in a shift register and takes
its head by ``count``. The head's bank decides whether the post processor's
unload may read a working-store bank in that cycle, and the grant advances
the fetch counters of ``u_post_processor.u_fetch`` (``bin_third``,
``bin_phase``, ``unload_word``, ``second``, ``reading``). The path runs
through about 20 cells and up to 755 um, and the queue's clock arrives
about 0.3 ns after the fetch unit's.

The fix keeps the head entry and ``empty`` in registers that are written on
each push and pop, so the grant starts at a register rather than at a
multiplexer by ``count``. The queue then gives the same head in the same
cycle, and the working-store read to write-back stays at 11 cycles. Cost:
12 flops and their next-value logic, about 1,000 um2, no cycle, under
0.01 mW.

Load select
~~~~~~~~~~~

``load_ring`` in the crossbar selects the ring word or a working-store word
for the operand registers of all four lanes, through a buffer tree to 256
select inputs. The fix gives each lane its own copy of ``load_ring`` and
``load_bank`` (and, with the ring fix, of the ring's read bank), placed by
the lane. Cost: 15 flops, about 950 um2, no cycle.

Sequencer mode
~~~~~~~~~~~~~~

The single miss inside the lanes is a path from ``u_fft.u_sequencer.mode``
to lane 0's ``y_sum``, 7 ps short. The nominal grade's worst path in
release 2.2, from ``upper_pair`` to lane 1's ``y_sum``, is the same kind.
The fix gives each lane a copy of ``mode`` and ``upper_pair``. Cost: 12
flops, about 760 um2, no cycle.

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
     - Cycles
     - Power (mW)
   * - Ring bank registers
     - +192
     - +3
     - about 12,300
     - 0
     - under 0.1
   * - Write queue head register
     - +12
     - 0
     - about 1,000
     - 0
     - under 0.01
   * - Load select copies
     - +15
     - 0
     - about 950
     - 0
     - under 0.01
   * - Sequencer mode copies
     - +12
     - 0
     - about 760
     - 0
     - under 0.01
   * - Total
     - +231
     - +3
     - about 15,000
     - 0
     - under 0.15

The working-store read to write-back stays at 11 cycles, and the transform
time stays at 4,940 cycles, well below the 6,000-cycle goal, because no
stage is added. Against the 24.0 mW that both grades keep, the baseline
reads the figures of run 023, and the plan adds under 0.15 mW to them.

Risks
-----

The ring bank registers leave about 0.34 ns for skew and wire, so they must
stand within about 50 um of their bank's data pins and on the same clock
branch as the bank's clock pin. If the first layout reads less, the next
step is a clock arrangement that launches the ring banks up to 0.2 ns early,
which their address and write paths can afford (they have over 4 ns of
setup slack), at the cost of hold buffers on their inputs.

The flow builds the layout against the fast grade, and every repair is
spent on its misses. A fix that moves a miss elsewhere shows first at global
route, where each change is judged before detailed routing.
