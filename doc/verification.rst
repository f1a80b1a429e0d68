Verification
============

The testbench ``tb/ha_tb.sv`` drives ``harmonic_analyzer`` at its ports
only, at the functional clock periods, and checks every record against the
reference model in ``model/``. It runs in Verilator, as the sign-off command
runs it, and in the four-state simulator. Each run is chosen by
``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``.

Stimulus
--------

The bench makes its input samples itself, and the model makes the same
samples from the same description, so only the description and the expected
records are stored.

* ``tests/cases/sine_table.hex`` holds ``S[i] = round(32767 sin(2 pi i /
  4096))`` for i from 0 to 4095, one 16-bit two's complement word a line.
* Each channel c has four components k. Component k has an amplitude ``A``
  (0 to 65,535), a 32-bit phase ``phi`` and a 32-bit increment ``f`` per
  sample instant. Sample n of channel c is
  ``x = saturate24(sum over k of ((A_k * S[phi_k >> 20]) >>> 8))``, and each
  ``phi_k`` then grows by ``f_k`` modulo 2^32.
* A frequency of F Hz at the nominal 48 kS/s has ``f = round(F * 2^32 /
  48000)``. In bypass a window of 1,536 samples should hold ten fundamental
  cycles, so there the fundamental has ``f = round(10 * 2^32 / 1536)``.
* Samples go out in instant order, channels 0 to 7 in each instant.
* Tables are written over AXI4-Lite: the twiddle table from
  ``tests/cases/twiddle_table.hex`` (193 words), the coefficient table from
  ``tests/cases/coefficient_table.hex`` (512 words), then ``TABLES`` = 3.
  ``CONTROL`` is written as the first segment asks, with ``ENABLE`` set.
  Most runs write ``CONTROL`` and start the stream as soon as the table
  that they need first is written (the twiddle table in bypass, the
  coefficient table through the interpolators), so that the other table is
  written while the first window fills. ``settings`` and ``reset_acq`` write
  both tables first, because they act on the stream at instants 128 and 600.

``tests/cases/RUN.stimulus.hex`` describes a run in 32-bit words, one a line:

#. the number of segments S and the number of sample instants in the run
#. 32 initial phases, ``phi[c][k]`` in the order c * 4 + k
#. S segments of 66 words each: the first instant of the segment in bits
   28:0 with, in bits 31:29, the channel at which the segment starts within
   that instant (0 for most segments), the control word (bit 0 ``BYPASS``,
   bit 1 ``SYSTEM_60HZ``, bits 3:2 ``FLL_CHANNEL``), 32 amplitudes and 32
   increments, both in the order c * 4 + k

Phases run on across segments. The first segment starts at instant 0. A
segment that starts within an instant must keep the amplitudes and
increments of the one before, so that it changes only the control word, and
both segments must be in bypass. Where a segment changes the control word,
the bench stops offering samples before its first sample, waits until
``smp_ready`` has been high for 600 cycles (so that the interpolator has
finished every round it can make), writes ``CONTROL``, waits another 100
cycles and goes on. The model applies the new control word from the first
sample of the segment.

``tests/cases/RUN.windows.hex`` holds the number of windows W that the run
checks, then W words, each the index of the sample instant whose channel 7
sample completes that window. ``tests/cases/RUN.records.hex`` holds the W x
1,208 expected records, one 64-bit word a line. The bench ends a run when it
has received them all.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - Checks
   * - ``workload``
     - 50 Hz through the interpolators with harmonics 3, 5 and 7 and an
       interharmonic, samples offered in every cycle, two windows
     - records against the model, ``FIGURE transform_cycles``,
       ``FIGURE record_latency_ns``, ``FIGURE writeback_cycles``, and
       ``TRANSFORM_CYCLES`` between 4,864 and 6,000 with ``WRITEBACK_CYCLES``
       at 11 (checked in every run)
   * - ``system60``
     - 60 Hz system and signal through the interpolators
     - records against the model
   * - ``bypass``
     - bypass, one sample in every ``clk_acq`` cycle, at least eight windows
     - records against the model, latency of every window below 1 ms, cycles
       with ``smp_ready`` low counted, and at every ``rec_last`` of window w
       the last sample of window w + 2 already taken
   * - ``backpressure``
     - as ``bypass`` with ``rec_ready`` low at random
     - records against the model, no record lost or repeated
   * - ``fll_step``
     - the fundamental steps from 49.5 to 50.5 Hz within two windows
     - records against the model, one phase for the eight channels of a round
   * - ``settings``
     - ``SYSTEM_60HZ`` changed in bypass on a hop boundary and followed by a
       clean window, then two changes of ``BYPASS``, and a change to 60 Hz
       just before the channel 7 sample that closes the last window
     - invalid bits and values against the model, the last window's system
       taken from its one sample of the new configuration number
   * - ``reset_acq``
     - ``rst_acq_n`` alone pulsed in mid-traffic at several FIFO fill levels,
       a coefficient access in the first cycle after the reset ends
     - SLVERR window, no stale FIFO entry, channel counts aligned
   * - ``reset_core``
     - ``rst_core_n`` alone pulsed in mid-traffic four times, a twiddle
       access in the first cycle after, once with a twiddle write waiting
       for the core, and once asserted in test mode with a record held at
       the port
     - ``rec_valid`` low in reset, records resume, SLVERR window, a write
       answered with SLVERR leaves the entry alone, ``clk_core`` and
       ``clk_acq`` held in test mode with ``scan_en`` low, ``rec_valid`` low
       as soon as ``rst_core_n`` falls in test mode
   * - ``reset_axi``
     - ``rst_axi_n`` alone pulsed, a register access in the first cycle
       after
     - registers at reset values, analysis stops and restarts
   * - ``axi``
     - accesses that meet on one register or table, table writes while the
       engines run, unmapped addresses
     - responses as :doc:`interface` states

Test mode in the bench
----------------------

The bench sees only ports, so it checks the clock controllers and the reset
bypass through their effect on the record and waveform ports. The first
reset of ``reset_core`` is asserted in test mode, in this order:

#. ``rec_ready`` is held low until a record waits at the port, and the
   stream stops.
#. ``test_mode`` rises with ``scan_en`` low. ``test_mode`` changes only while
   ``clk_axi`` and ``scan_clk`` are low, because ``ha_clock_mux`` is a plain
   multiplexer. After 12 ``clk_core`` cycles both functional gates are shut.
#. ``scan_clk`` gives 16 pulses at 40 ns with ``rec_ready`` high. The
   waiting record, ``rec_valid`` and ``rec_last`` must not change, and
   ``wave_out`` must not move, since neither ``clk_core`` nor ``clk_acq``
   may pulse in test mode while ``scan_en`` is low.
#. ``rec_ready`` falls again and ``rst_core_n`` falls. ``rec_valid`` must be
   low 1 ns later, since in test mode the domain takes its reset from the
   port.
#. ``test_mode`` falls while ``rst_core_n`` is still low, and the reset
   goes on as in the other pulses, with its table accesses on ``clk_axi``.

While ``test_mode`` is high and for 16 ``clk_acq`` cycles after, the
``wave_out`` check and the ``smp_ready`` checks that follow ``rst_core_n``
are suspended, because ``clk_acq`` is held. The two capture pulses after
``scan_en`` falls are counted by the capture check in ``checks/capture``
(see :doc:`integration`), not by the bench.

Clocks and run time
-------------------

Every rising edge of ``clk_core`` and ``clk_acq`` comes at the period in
``design.json`` (``+period_ns`` for ``clk_core``), and ``clk_axi`` toggles
on every rising edge of ``clk_core``. The falling edges do not keep a 50 %
duty cycle. Each one is moved onto a coming edge of the other clock when
that edge leaves the high phase between a quarter and three quarters of the
period, and stays at half the period otherwise. The simulator evaluates the
whole design at every time step, so this removes about half of the time
steps. The design uses only rising edges, and its latches (the clock gates
and the scan gate) are open while their clock is low, so a zero-delay
simulation gives the same results for any high phase. Duty cycle and skew
are left to static timing, with the waveforms of the constraints.

The sign-off command adds up the processor time that Verilator reports for
each run (``rtl_simulation_s``) and asks for 40 s at most. The table gives
the simulated time and the processor time of each run in the bench check of
``signoff run signoff/harmonic_analyzer.toml --only design,bench,coverage``,
against the same check run by ``--only design,bench`` on the bench before
the clock change and the table overlap. The bench keeps every case, window
and check that it had before. Load on the machine moves the figures by about 10 %, and a second
``--only design,bench`` run of this bench gave 25.6 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated (us)
     - Before (s)
     - Now (s)
   * - ``workload``
     - 3,356
     - 5.97
     - 3.53
   * - ``system60``
     - 3,127
     - 5.93
     - 3.54
   * - ``bypass``
     - 1,710
     - 3.55
     - 1.53
   * - ``backpressure``
     - 931
     - 2.01
     - 1.45
   * - ``fll_step``
     - 3,356
     - 5.98
     - 3.70
   * - ``settings``
     - 1,343
     - 2.32
     - 1.66
   * - ``reset_acq``
     - 2,224
     - 4.30
     - 2.90
   * - ``reset_core``
     - 1,497
     - 2.84
     - 1.97
   * - ``reset_axi``
     - 2,224
     - 4.52
     - 2.17
   * - ``axi``
     - 543
     - 1.48
     - 0.65
   * - All runs
     - 20,311
     - 38.9
     - 23.1

The release run (run 006) measured 21.5 s for all ten runs, between 0.84 s
(``axi``) and 4.09 s (``fll_step``).

The runs through the interpolators take most of the time, because the
interpolators need about 180 ``clk_acq`` cycles for each output instant and
a window holds 1,536 of them.

Assertions
----------

The bench looks only at ports. Assertions on internal hazards are written
into the RTL as concurrent assertions, so that every run checks them, and the
hardware's own counters (``TRANSFORM_CYCLES``, ``WRITEBACK_CYCLES``) give the
figures, which the bench reads over AXI4-Lite.

* No working-store read returns a word whose write-back is pending, the
  write-back queue never overflows, and no bank takes a read and a
  write-back, or either of them and the unload, in one cycle.
* No gather enters the lanes before the one before it has left.
* At most one twiddle memory read in each cycle.
* Channels p and p + 4 have equal counts at every window close.
* All eight channels of a round use the same phase.
* No control output is unknown after reset.

The write-back delay is not an assertion. The bench reads
``WRITEBACK_CYCLES`` at the end of every run, requires exactly 11 and prints
it as ``FIGURE writeback_cycles``. No assertion checks directly that each
lane's twiddle register is loaded once between two uses either. Register
stages added on the twiddle path in scratch copies of the RTL were caught by
the record comparison (``MISMATCH`` and ``BENCH FAIL``), and a stage added
in the lanes by the write-back queue assertions, but the twiddle hazard of
``doc/specification.rst`` rests on the records alone.

Reference model
---------------

``model/ha_model.py`` repeats the block's arithmetic bit for bit: the loop,
the interpolators, the FFT with its scaling, the post-processor and the
record format. Against a double-precision DFT divided by 2,048, every part of
every bin of its FFT is within 2 LSB (``model/error_bound.py`` measures 1.85
at most over 6,400 random full-scale transforms). ``model/make_cases.py`` writes the tables and, for each run
that compares records, ``tests/cases/RUN.records.hex`` with one 64-bit record
a line and ``tests/cases/RUN.windows.hex`` with, for each window, the index of
the input sample instant whose channel 7 sample completes it. The bench
measures ``record_latency_ns`` from the acceptance of that sample to the
acceptance of the window's ``rec_last`` record. The files are generated and say so in their first comment line.

Mutants
-------

The sign-off command's mutant check draws 30 mutants over all modules and
20 more in control logic, and needs 26 and 14 of them caught. Its run with
``--only mutants`` on this bench drew the same 50 mutants as the run before
these tests (same numbers, places and changes), and the scores were:

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - Now
   * - All modules
     - 27 of 30 (90 %)
     - 30 of 30 (100 %)
   * - Control logic
     - 15 of 20 (75 %), 1 proved equivalent
     - 16 of 20 (80 %), 1 proved equivalent

Eight mutants survived the earlier bench. Four change the block's behaviour
and are now caught. The other four cannot change any output, for the
reasons below, and still survive.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Result
   * - 6
     - ``ha_ring_writer.sv`` line 104, ``distance_0[3:2] == 2'b00`` stuck at
       0 in ``clear_0``
     - Caught by ``bypass``. The writer then waits for the radix-3 pass of
       the protected window instead of using the free quarter of the ring,
       so the input is only one window ahead at ``rec_last``.
   * - 17
     - ``ha_reset_sync.sv`` line 23, ``reset_n_in`` stuck at 1 in the test
       bypass of ``u_core_reset``
     - Caught by ``reset_core``: ``rec_valid`` stays high after ``rst_core_n``
       falls in test mode.
   * - 25
     - ``ha_clock_controller.sv`` line 77, ``test_mode & scan_enable`` stuck
       at 1 in ``u_core_clock``
     - Caught by ``reset_core``: the scan gate opens with ``scan_en`` low, and
       the held record moves while ``scan_clk`` runs.
   * - 96
     - ``ha_ring_writer.sv`` line 216, ``!=`` inverted in ``system_taken``
     - Caught by ``settings``: the last window takes the old system, and its
       records are computed for 50 Hz bins.
   * - 95
     - ``ha_twiddle_unit.sv`` line 143, ``fetch_second`` stuck at 1
     - Survives, argued below.
   * - 101
     - ``ha_bank_crossbar.sv`` line 164, the compare of
       ``writeback_cycles_max`` stuck at 1
     - Survives, argued below.
   * - 102
     - ``ha_interpolator.sv`` line 66, ``access_issue`` stuck at 0 in
       ``access_active``
     - Survives, argued below.
   * - 103
     - ``ha_acq_output.sv`` line 29, ``fifo_write_valid`` not reset
     - Survives, argued below.

Each new check was seen to fail once. The test-mode checks and the check
that the input runs ahead failed on mutants 25, 17 and 6, and the last
``settings`` window on mutant 96, in the mutant check's own runs. The
``wave_out`` check in test mode failed on a copy of the RTL whose
``u_acq_clock`` has ``scan_enable`` tied high ("wave_out moved after 3
scan_clk pulses with scan_en low"). The stimulus check failed on a copy of
``settings.stimulus.hex`` whose last segment changes one amplitude, and the
model refuses the same file.

The arguments below come from the RTL and are not proofs by a tool.

Mutant 95, fetch_second stuck at 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fetch_second`` reaches only ``first_second``, through ``map_second``, and
``first_second`` is read only in the rotator's ``input_valid``
(``first_valid && first_second``). The sequencer sets ``planned_second`` in
every exponent of the radix-2 passes, so the mutant changes only the
entries of the radix-3 pass. Those carry ``planned_rotate`` = 0, so the
rotator passes them through unrotated: four cycles after an entry was on
``first_valid`` for lane b and word w, a copy with the same value, word and
bypass bit comes on ``second_valid`` for lane b. A first-stream entry for
lane b in that cycle wins the lane, and otherwise the copy writes word w of
lane b again.

The radix-3 emitters send four entries for each gather in four consecutive
cycles, lanes and words in the fixed order (0, 1), (1, 1), (0, 2), (1, 2).
A gather takes at least four cycles (three ring reads and a free cycle), and
its first entry comes in the cycle of ``radix3_plan`` at the previous
gather's fourth step. So the next write to lane b and word w comes four or
more cycles after the first. At exactly four cycles it is a first-stream
entry for lane b and the copy is dropped. Later, the copy lands first. After
the last gather the sequencer spends ``RADIX3_GAP`` = 9 cycles in
``STATE_GAP`` before the next pass sends exponents. No other write therefore
falls between an entry and its copy, and the copy writes the value that the
register already holds, as long as the rotator's saturation to
[-32768, 32767] leaves it unchanged. The value is plus or minus ``C[r]`` or
``S[r]``, which the specification's table limits to 0 to 32,767, so every
register holds the same value in every cycle and no output changes.

A table that breaks the specification with an entry of -32768 would give
+32768 after negation and 32767 in the copy, which could change a result
if a ring write delays the gather's multiplications past the copy. Note
also that in RTL simulation every run stops at the assertion in
``ha_twiddle_unit.sv`` that forbids twiddles of both streams for one lane
in one cycle. The mutant check simulates without assertions.

Mutant 101, writeback_cycles_max takes the last distance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the compare stuck at 1, ``writeback_cycles_max`` takes the distance of
every measured write-back instead of the largest. ``store_measured`` comes
from ``push_measured``, which is ``access_read`` of the sequencer, and words
are read from the working store only in ``STATE_PASS``. The radix-3 pass
reads the ring and pushes its words unmeasured, so its ring stalls never
reach the register. In ``STATE_PASS`` the sequencer has no wait: ``cycle``
advances in every clock, a gather's four words are read in four
consecutive cycles, and the last read sets ``gather_done``, then
``gather_loaded``, ``stage_two``, ``multiply_valid`` for words 0 to 3,
``sum_valid``, ``round_valid`` and ``write_valid``, each one register later
and without an enable. Word j of a gather is therefore written back a fixed
number of cycles after its read, the same for every j, and the write queue
pops in read order, so the head stamp belongs to the word being written.
``stamp`` counts every cycle while ``busy``, and ``busy`` stays high from
the accept to the transform's last write-back. Every measured distance is
the same constant, 11, which every run reads in ``WRITEBACK_CYCLES``. The
register is 0 after reset in both designs, and from the first measured
write-back on both hold 11, so ``WRITEBACK_CYCLES`` reads the same in every
cycle.

Mutant 102, access_issue left out of access_active
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``access_active`` is read only in ``round_start``, which also needs
``coefficients_valid``. If ``access_issue`` is high in cycle c,
``access_start`` and ``access_pending`` were high in c - 1, so the bridge
raised ``coefficient_access`` in some cycle a before, from a ``start``
without ``acq_request_control`` in a - 1, which set the bridge's ``busy``.
``busy`` falls only with ``coefficient_done``, three cycles after
``access_issue``, so it is high in cycle c. While ``busy`` is high no new
``start`` is taken, and the bridge's ``coefficients_valid`` can only be
cleared (by ``axi_online`` falling). In a - 1 it held the last control word
from the register side. The register side raises a coefficient access only
from ``DECODE`` with its own ``COEFFICIENTS_VALID`` clear, it forwards every
``TABLES`` write (state ``UPDATE``) before it answers and before it accepts
another transaction, and when the acquisition side was not ready it sends
the whole control word (state ``REFRESH``) before anything else once that
side is ready again. A reset of ``clk_acq`` also clears the bit. So
``coefficients_valid`` is low in cycle c, ``round_start`` is low whatever
``access_active`` is, and the removed term never decides anything.

Mutant 103, fifo_write_valid without reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without its reset, ``fifo_write_valid`` keeps its value when ``reset_n``
falls, and the flop goes on taking its next value. ``online`` is
``write_online`` of the sample FIFO, the output of a synchronizer that the
same ``rst_acq_n`` resets asynchronously, so ``online`` is 0 from the
moment the reset is asserted until the second ``clk_acq`` edge after it is
released. The next value is 0 whenever ``online`` is 0, so from the first
``clk_acq`` edge after the reset is asserted the mutant's flop equals the
original's, and both then follow the same logic. Until that edge only the
two readers of ``fifo_write_valid`` can see the difference, and both
ignore it while ``online`` is 0: ``input_ready`` is
``!online || ...``, and the FIFO writes only when ``write_valid &&
write_ready``, with ``write_ready`` needing ``write_online``. The stage's
data register is loaded by ``pass``, which needs ``online``. So no output
changes. This holds in test mode as well, where ``clk_acq`` may stop during
the reset: the first edge still comes before ``online`` can rise.

Release 1.1
-----------

Release 1.1 adds the register ``EVENTS`` at 0x024 as an ECO on the 1.0
layout, with the cycle rules that :doc:`interface` gives under "Window
events". The 1.0 bench stays as it is. Its changes for 1.1 are in
``eco/window_events/tb.patch``, which ``make eco-source`` applies after the
RTL patch to the copy in ``build/eco/window_events/source``. The patch
expects ``ID`` 0x4841_0101, takes 0x024 out of the unmapped addresses of
``axi``, checks ``EVENTS`` in every run and in ``fll_step``, and adds the
runs ``events`` and ``events_reset``. You run the patched bench with::

   make eco-source
   signoff run signoff/harmonic_analyzer_window_events.toml --only design,bench --out build/signoff/eco-bench

.. list-table:: Checks of ``EVENTS``
   :header-rows: 1

   * - Run
     - Check
     - Rule in :doc:`interface`
   * - every run
     - A run that never writes ``EVENTS`` must end with ``INVALID_WINDOW``
       set exactly when a window received since the reset of ``clk_core``
       was not clean, and ``UNLOCKED_WINDOW`` set exactly when one came
       through the interpolators
     - Register map
   * - ``axi``
     - ``ID`` reads 0x4841_0101, and reads and writes of 0x028, 0x0FC,
       0x200 and 0x3FC answer SLVERR
     - Register map
   * - ``fll_step``
     - Both windows close unlocked. After each, ``STATUS`` bits 7:6 read 0
       and ``EVENTS`` reads 0x3. Writing 0x2 after the first window leaves
       0x1, and writing 0x1 after the second leaves 0x2. Writes of 0,
       without strobes and with ``axi_wstrb[0]`` low change nothing
     - Window events, writes to ``EVENTS``
   * - ``events``
     - ``EVENTS`` reads 0 after reset, and two clean windows leave it at 0
       with ``STATUS`` bits 7:6 at 3. The first window that holds the
       change of ``SYSTEM_60HZ`` sets ``INVALID_WINDOW`` alone, with
       ``STATUS`` bits 7:6 at 1. Writes of 0, without strobes, with
       ``axi_wstrb[0]`` low and with every bit but bit 0 set leave the flag
     - Window events, writes to ``EVENTS``
   * - ``events``
     - A clearing write leaves the flag set when the window closes at the
       middle edge or at the last edge of its write cycle, and clears it
       when the window closes at the accepting edge. A read shows a close
       at the middle edge of its ``axi_arready`` cycle, and a close at the
       last edge only in the next read. ``axi_bvalid`` and ``axi_rvalid``
       rise one ``clk_axi`` cycle after the ready signals
     - Window events, Requests that meet on one resource
   * - ``events_reset``
     - ``EVENTS`` reads 0 after reset. With the flag set, it reads 0 during
       ``rst_core_n`` and after it. Reads and writes during the reset and in
       the first cycle after answer OKAY. The next window that is not clean
       sets the flag again. ``rst_axi_n`` keeps it, a read in
       the first cycle after one pulse gives 0x1, and a clearing write in
       the first cycle after a second pulse clears it. Clean windows after
       the restart leave it at 0
     - Resets, the domain paragraph of the register map

The bench makes its own windows that are not clean. It holds the stream at
a sample of channel 0, writes ``CONTROL`` with ``SYSTEM_60HZ`` set, lets two
instants pass and writes ``CONTROL`` back, so that both changes fall in one
hop of 128 samples (instants 1,700 and 1,702 in ``events``, 40 and 42 in
``events_reset``). Every window that holds this hop is not clean, and the
others stay clean. The samples stay those of the ``bypass`` case, and so
does the system of every window, which comes from its last sample. The
bench therefore compares the records with the case file, with the invalid
bit set where the hop lies in the window and the report bit counted again.

``UNLOCKED_WINDOW`` needs a window through the interpolators, and the first
of those takes about 3 ms to simulate. The bench therefore checks it in
``fll_step``, whose two windows close at instants 9,608 and 10,407. The loop
cannot lock before two counts of at least 8,348 samples each, so neither
window can be locked.

Window closes at chosen edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In bypass a window closes at the eighth ``clk_core`` edge after the
``clk_acq`` edge at which its channel 7 sample is taken, provided that the
FIFO is empty and no window waits for the FFT. ``events`` holds that sample
until the first record of the window before has arrived and ``smp_ready``
has been high for 100 cycles. It then offers the sample at the ``clk_acq``
edge that puts the close on a ``clk_core`` edge at a ``clk_axi`` rise or at
a ``clk_axi`` fall, as the case needs, and raises the AXI valid signals so
that the ready signals rise one or two ``clk_core`` edges before the close,
or at it. The delay from valid to ready is measured first, on a write and a
read of ``EVENTS``, and is one ``clk_axi`` edge for both. The bench checks
the edge at which the sample was taken and the edge at which the access was
accepted, and stops with ``aim missed`` when either differs from the aim.
It times these steps in ps from the clock generator, because Verilator gives
``$realtime`` in whole ns.

``WINDOWS`` is read before and after each aimed close and must step by one.
The results also tie the close to the eighth edge. If it came one
``clk_core`` edge later, the close aimed at the accepting edge would fall on
the middle edge and leave the flag set. If it came one edge earlier, the
close aimed at the middle edge would fall on the accepting edge and be
cleared. A larger error fails one of the three writes in the same way, and
the two reads bound the close from both sides on their own.

Copies of the bench were changed to see these checks fail on the patched
RTL:

.. list-table::
   :header-rows: 1

   * - Change to the bench
     - Result in ``events``
   * - Close taken as nine edges after the sample
     - ``EVENTS after a close at the middle edge of a clearing write: read
       of 0x024 gave 0x00000000, expected 0x00000001``
   * - Close taken as seven edges after the sample
     - ``EVENTS after a close at the edge that accepts a clearing write:
       read of 0x024 gave 0x00000001, expected 0x00000000``
   * - Clearing write raised one ``clk_axi`` cycle early
     - ``aim missed: the access to EVENTS was accepted at 564716992 ps, not
       at 564736722 ps``

Run time
~~~~~~~~

The table gives the processor time of each new run and of all twelve runs
in ``signoff run signoff/harmonic_analyzer_window_events.toml -j 4 --only
design,bench --out build/signoff/eco-bench``. Load on the machine moved the
total between 16.2 s and 23.7 s over three sign-off runs, against 21.5 s
for the ten runs of the release run. The other runs take the same
simulated time as in 1.0.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated (us)
     - Processor (s)
   * - ``events``
     - 1,711
     - 1.15
   * - ``events_reset``
     - 899
     - 1.03
   * - ``fll_step``, with its new checks
     - 3,356
     - 2.43
   * - All twelve runs
     - 22,920
     - 20.9

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/harmonic_analyzer_window_events.toml -j 4 --only
design,bench,coverage,mutants --out build/signoff/eco-mutants`` gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run 006)
     - 1.1
   * - Mutants, all modules
     - 30 of 30
     - 30 of 30
   * - Mutants, control logic
     - 16 of 20, 1 proved equivalent
     - 16 of 20, 1 proved equivalent
   * - Line coverage
     - 98.6 %
     - 98.6 % (1,643 of 1,667)
   * - Branch coverage
     - 97.2 %
     - 97.2 % (619 of 637)

The draw holds the same 50 mutants as in 1.0, because it follows the text of
each expression, and none of them lies in the new logic. The survivors are
mutants 95, 101, 102 and 103, argued above. The ECO leaves their modules
alone. It changes the register side, where an acquisition update now starts
from ``updates_control``, which is true for ``CONTROL`` and ``TABLES`` alone
as ``writable`` was in 1.0, so the argument for mutant 102 holds as
written.

The lines and branches that are not reached are those of the release run,
so every line and branch of the new logic is reached. Note that line 199 of
``ha_acq_bridge.sv`` (a snapshot request while the acquisition side is not
ready) is reached once in ``reset_acq``, by the timing of the run alone. A
first version of the patch read ``EVENTS`` after reset in every run, which
moved that timing enough to miss the line, so only the new runs read it
there.

Because the draw misses the new logic, two more draws were run for a review
with ``--seed 2`` and ``--seed 3``. Neither put a mutant in the new logic.
``--seed 3`` caught 27 of 30 and 19 of 20. ``--seed 2`` caught 22 of 30,
below the bar of 26, and 16 of 20. Its survivors lie in the loop, the
snapshot handshake, the sample rounding, the configuration number, the
``clk_axi`` reset synchronizer, the ring writer, the post-processor, the
window counter and two RAM models. Those parts are unchanged from 1.0, and
the bench has no tests for them beyond those of 1.0.
