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

``system60`` runs interpolator rounds on samples that no case file
describes before its case starts, and ``fll_step`` goes on with such
samples after its last window, as `Release 2.1`_ describes. ``reset_acq``
also offers samples that no case file describes, before the case starts.
Its loop samples go to the watched channel alone, as a square wave of
0x001000 and 0xFFF000 whose positive crossings the bench places so
that each count has a chosen length, and its hop samples leave out
channel 5. ``tb/README.rst`` lists the steps. The block stays in bypass, and
a reset of ``clk_acq`` ends the part, so that the case starts as in the
other runs.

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
     - first rounds on samples outside the case with table accesses and a
       reset of ``clk_acq`` in mid-round, then a 60 Hz system and signal
       through the interpolators, with V3 driven past full scale
     - table words read and written during a round, then records against
       the model
   * - ``bypass``
     - bypass, one sample in every ``clk_acq`` cycle, at least eight windows,
       then channels 2 and 3 swapped in one instant, up to window 11, then
       ``rst_core_n`` after the figures
     - records against the model, latency of every window below 1 ms, cycles
       with ``smp_ready`` low counted, and at every ``rec_last`` of window w
       the last sample of window w + 2 already taken. The windows that hold
       the swapped instant keep their records. ``REPORT_WINDOW`` set by
       window 11 alone and cleared by ``rst_core_n``
   * - ``backpressure``
     - as ``bypass`` with ``rec_ready`` low at random, the first record held
       until the input stalls, and the sample that completes window 3 held
       until the ``rec_last`` of window 2. Then two pulses of ``rst_acq_n``
       while the ring writer holds the sample that completes a window
       (``window_end`` 2 and 1) and another window waits for the FFT
     - records against the model, no record lost or repeated, every sample
       before the one that completes window 2 taken while the first record
       is held, window 3 closed with no window in the FFT. Each window
       closed by a held sample gives the records of its own samples,
       although the start sample of the new stream waits right behind it
   * - ``fll_step``
     - the fundamental steps from 49.5 to 50.5 Hz within two windows, the
       first window held from the FFT until a waiting result halts the
       interpolator, then samples outside the case that lock the loop and
       lose the lock
     - records of three windows against the model, one phase for the eight
       channels of a round, ``LOCKED`` through the interpolators, the
       configuration number stepped by the loss
   * - ``settings``
     - ``SYSTEM_60HZ`` changed in bypass on a hop boundary and followed by a
       clean window, then two changes of ``BYPASS``, and a change to 60 Hz
       just before the channel 7 sample that closes the last window, with V2
       driven past full scale
     - invalid bits and values against the model, the last window's system
       taken from its one sample of the new configuration number
   * - ``reset_acq``
     - first samples outside the case (see below), then ``rst_acq_n`` alone
       pulsed in mid-traffic at several FIFO fill levels, a coefficient
       access in the first cycle after the reset ends
     - ``LOCKED``, ``FLL_PERIOD`` and ``FLL_STEP`` after each count and
       restart, no window without channel 5, snapshot registers cleared by
       ``rst_axi_n`` within ``rst_acq_n``, SLVERR window, no stale FIFO
       entry, channel counts aligned
   * - ``reset_core``
     - ``rst_core_n`` alone pulsed in mid-traffic six times, a twiddle
       access in the first cycle after, once with a twiddle write waiting
       for the core, once asserted in test mode with a record held at
       the port, once between two ``clk_acq`` edges and once just after the
       core side acknowledges a twiddle write, then six pulses of 0.1 ns
     - ``rec_valid`` low in reset, records resume, SLVERR window, a write
       answered with SLVERR leaves the entry alone, ``clk_core`` and
       ``clk_acq`` held in test mode with ``scan_en`` low, ``rec_valid`` low
       as soon as ``rst_core_n`` falls in test mode, no sample taken from
       the second ``clk_acq`` edge after ``rst_core_n`` falls,
       ``smp_ready`` low after a 0.1 ns pulse and the
       FIFO cleared by it (`Reset crossings`_)
   * - ``reset_axi``
     - ``rst_axi_n`` alone pulsed, a register access in the first cycle
       after, then pulses that cut off a twiddle read, a transform accept
       and twelve coefficient writes that wait for an interpolator round,
       then 24 pulses with ``rst_acq_n`` low, each followed by a
       coefficient access
     - registers at reset values, the access taken two ``clk_axi`` edges
       later than on the idle slave, analysis stops and restarts, no access
       after the reset answered by the acknowledge of a lost one, SLVERR to
       a coefficient access while ``clk_acq`` is in reset
   * - ``axi``
     - window 0 not clean, accesses that meet on one register or table,
       table writes while the engines run, read-only and unmapped addresses,
       then 13 windows with the close of window 12 aimed at a clearing
       write, and resets of ``clk_acq`` and ``clk_axi``
     - responses as :doc:`interface` states, ``REVISION`` unchanged by a
       write, ``REPORT_WINDOW`` as `Release 2.2`_ describes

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

Releases 1.1 and 1.2
--------------------

Release 1.1 added the register ``EVENTS`` at 0x024 as an ECO on the 1.0
layout, with the cycle rules that :doc:`interface` gives under "Window
events". Release 1.2 replaces it with the same RTL patch and the same bench
patch on a smaller layout change, so everything below that names 1.1 holds
for the RTL and bench of 1.2 as well. The 1.0 bench stays as it is. Its
changes for the ECO are in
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

In bypass a window closes at the sixth ``clk_core`` edge after the FIFO
write of its channel 7 sample, which is the second ``clk_acq`` edge after the
take, provided that the FIFO is empty and no window waits for the FFT (see
`Window closes at both grades`_ for the derivation). ``events`` holds that sample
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
The results also tie the close to that edge. If it came one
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

Because the draw misses the new logic, more draws were run with other seeds.
They are described in `Draws with other seeds`_.

Draws with other seeds
----------------------

``--seed N`` makes the mutant check draw other mutants. Draws with
``--seed 2`` and ``--seed 3`` on the ECO configuration (release 1.1, whose
RTL and bench 1.2 keeps) put no mutant in the
new logic, but ``--seed 2`` caught only 22 of 30, below the bar of 26. Most
of its survivors and those of ``--seed 3`` lay in logic of 1.0 that no check
of the bench reached: the loop's lock and counts, the snapshot handshake, the
positive saturation of the bypass rounding, the release of the ``clk_axi``
reset, the ring writer's lead and hop count, and the window queue. The
checks below were written from :doc:`specification` and :doc:`interface`
against those two draws, and they stand in the 1.0 bench, so that they run
for both releases. A fourth draw, ``--seed 4``, was run once they stood,
and one more case was then written against one of its survivors.

.. list-table:: Checks added for the draws
   :header-rows: 1

   * - Run
     - Check
     - Rule
   * - ``settings``
     - V2 is driven past full scale, so that its positive peaks reach the
       saturation of the bypass rounding (0x7FFF80 and more give 32,767)
     - Sample input, ``out = saturate16((data + 128) >>> 8)``
   * - ``reset_acq``
     - After counts of 9,725 and 9,730 samples between crossings of the
       watched channel, ``FLL_PERIOD`` reads the count, ``FLL_STEP`` reads
       floor(P x 2048 / 3), and ``LOCKED`` is set after the second
     - Frequency-locked loop, the ``FLL_STEP`` and ``FLL_PERIOD`` registers
   * - ``reset_acq``
     - Setting and clearing ``SYSTEM_60HZ`` clears ``LOCKED``, gives the
       nominal step and leaves ``FLL_PERIOD`` alone. A count of 8,347 over
       twelve crossings at 60 Hz reads back with the nominal step. Counts
       of 11,288 and 11,294 lock again
     - Frequency-locked loop, restart and range
   * - ``reset_acq``
     - 1,728 instants without channel 5 close no window
     - A window closes when all eight counts have reached a multiple of 128
   * - ``reset_acq``
     - ``rst_axi_n`` pulsed within ``rst_acq_n``, with the loop locked,
       leaves ``LOCKED``, ``FLL_STEP`` and ``FLL_PERIOD`` at 0
     - A reset of ``clk_axi`` clears the snapshots, and no snapshot is taken
       while ``clk_acq`` is in reset
   * - ``backpressure``
     - With the first record of window 0 held until ``smp_ready`` has been
       low for 2,000 cycles, every sample before the one that completes
       window 2 has been taken
     - The ring writer refuses only a sample that would overwrite a window
       not yet read by its radix-3 pass, or that would close a window while
       another waits. Window 2's samples overwrite nothing of window 0, and
       window 1 does not wait while window 0 is in the FFT
   * - ``backpressure``
     - The sample that completes window 3 is held until the ``rec_last`` of
       window 2, so that window 3 closes with no window in the FFT, and its
       records are compared
     - Records of every window
   * - ``reset_axi``
     - A read and a write in the first cycle after ``rst_axi_n`` are taken
       exactly two ``clk_axi`` edges later than the same access to the idle
       slave, which the run times first (two edges)
     - Reset released through a two-stage synchronizer in the domain

Each check was seen to fail on a scratch copy of the RTL under ``build/``
with the mutant applied by hand, and to pass on the RTL as it stands, in
Verilator without assertions, as the mutant check runs.

.. list-table:: Survivors of ``--seed 2`` and ``--seed 3``
   :header-rows: 1

   * - Draw and mutant
     - Change
     - Result
   * - 2/1
     - ``ha_ring_writer.sv`` line 105, ``distance_1[3:2] == 2'b00`` inverted
       in ``clear_1``
     - Caught by ``backpressure``: the input stops 128 instants short of the
       sample that completes window 2 ("the input stopped at instant 1666
       channel 5")
   * - 2/5
     - ``ha_acq_bridge.sv`` line 196, ``snapshot_request`` set again after a
       snapshot
     - Caught by ``reset_acq``: the snapshots stop, and ``FLL_PERIOD`` reads
       0 after the first count
   * - 2/6
     - ``ha_fll.sv`` line 117, bit 6 of ``period`` inverted at a restart
     - Caught by ``reset_acq``: ``FLL_PERIOD`` reads 64 after the restart
       that the first ``CONTROL`` write gives
   * - 2/13
     - ``ha_sample_input.sv`` line 90, the positive saturation of the bypass
       rounding left out
     - Caught by ``settings``: window 0 mismatches
   * - 2/23
     - ``ha_sram_512x64.sv`` line 17, ``A_REN`` high on write cycles in
       working-store bank 1
     - Survives, argued below
   * - 2/25
     - ``ha_sram_512x16.sv`` line 17, ``A_REN`` high on write cycles in the
       coefficient memory
     - Survives, argued below
   * - 2/26
     - ``ha_acq_config.sv`` line 36, bit 1 of ``number_step`` stuck at 0
     - Survives, no check, see below
   * - 2/29
     - ``ha_reset_sync.sv`` line 12, ``first_stage`` of ``u_axi_reset`` stuck
       at 1
     - Caught by ``reset_axi``: the read in the first cycle after
       ``rst_axi_n`` is taken at edge 3 instead of 4
   * - 2/103
     - ``ha_post_processor.sv`` line 455, ``!s4_valid`` left out of
       ``job_end``
     - Survives, argued below
   * - 2/105
     - ``ha_fll.sv`` line 121, ``locked`` never takes ``locked_next``
     - Caught by ``reset_acq``: ``LOCKED`` stays clear after two steady
       counts
   * - 2/109
     - ``ha_fll.sv`` line 78, bit 10 of ``count_third`` inverted at each step
     - Caught by ``reset_acq``: ``FLL_STEP`` is wrong after the first count
   * - 2/110
     - ``ha_window_scheduler.sv`` line 61, bit 24 of ``window_count`` stuck at
       0 in its increment
     - Survives, no check, see below
   * - 3/1
     - ``ha_window_scheduler.sv`` line 135, bit 1 of ``window_end`` stuck at 0
       where a window closes with the queue empty
     - Caught by ``backpressure``: window 3, closed with the queue empty,
       is transformed from the wrong ring base and mismatches
   * - 3/4
     - ``ha_ring_writer.sv`` line 109, ``hop_reached[5]`` stuck at 1
     - Caught by ``reset_acq``: ``WINDOWS`` reads 2 after the instants
       without channel 5
   * - 3/26
     - ``ha_fll.sv`` line 96, bit 8 of ``count`` stuck at 1 in
       ``difference``
     - Caught by ``reset_acq``: ``LOCKED`` stays clear after two steady
       counts, because 9,730 has bit 8 clear
   * - 3/109
     - ``ha_acq_bridge.sv`` line 196, ``acq_fll_locked`` takes the snapshot
       in every cycle
     - Caught by ``reset_acq``: ``LOCKED`` reads 1 after ``rst_axi_n``
       within ``rst_acq_n``

Line numbers are those of the patched copy, which equal those of ``rtl/``
except in ``ha_window_scheduler.sv`` and ``ha_register_file.sv`` (line 135
is line 111 in ``rtl/``).

Mutant 2/23, read enable of a working-store bank on write cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``A_REN`` high on a write cycle, the kit's model loads its output
register with the written word (write-through), where the design keeps the
word of the last read. The write itself and every read cycle stay as they
were. The output of a bank reaches only the bank's ``data`` register in
``ha_bank_crossbar``, which is clocked at the edge that ends cycle c + 1
only when the bank had a read or unload access in cycle c (``bank_read``),
and then takes the output as set at the end of cycle c. So the two designs
can differ there only if cycle c was a write cycle of the bank as well.

An unload and a write-back never share a cycle on a bank. The unload is
granted only for a bank that neither the next read nor the queue's write
(``write_valid``, ``write_bank``) uses in the grant cycle, and both the
unload access and ``store_valid`` follow one cycle later. A gather read and
a write-back do not share a cycle either. Gather reads happen only in
``STATE_PASS``, and from the cycle of ``radix3_last_read`` to the last
write-back of a transform the sequencer takes no input: ``STATE_GAP``,
``STATE_PASS`` and ``STATE_FLUSH`` run on counters without a wait, and every
write-back follows its read through registers without an enable. Every
transform therefore gives the same pattern of reads and write-backs from
that cycle on, and before it the radix-3 pass reads only the ring. The RTL
assertion "FFT: read and write-back on one working-store bank" checks that
pattern in every cycle of every bench run, and every run completes whole
transforms. The ``data`` register thus loads the same value in both designs
at every edge at which it loads, and no output changes. The argument rests
on that one fixed pattern being checked, not on a proof by a tool.

Mutant 2/25, read enable of the coefficient memory on write cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coefficient memory is read by the taps of a round and by table
accesses. A tap is issued in a cycle with ``issue`` and a table access in a
cycle with ``access_start``, which exclude each other through ``issuing``,
and the memory's control registers take either one cycle later. So the
access cycle of a tap is always a read cycle of the macro. The output goes
only to ``coefficient_value``, which loads whenever the pipeline gate is
open. The sum takes ``product`` only at an edge with ``product_valid``
high. ``product`` was loaded one edge before with ``partial_valid`` high,
from ``product_high`` and ``product_low`` loaded one edge before that with
``data_valid`` high, from ``coefficient_value`` loaded one edge before that
with ``read_valid`` high, which is the edge after the tap's access cycle.
Each of these valid bits is the one before delayed by a register without
an enable, so every product that the sum takes comes from the output of a
read cycle. A table read takes ``coefficient_value`` at the edge with
``access_read`` high, after its own read cycle, and a table write answers
with ``coefficient_write_data``, not with the output. The written word
therefore reaches only ``coefficient_value`` and the products loaded from
it, and each of them is loaded again before the sum or a read answer takes
it. No output changes.

Mutant 2/103, job_end one cycle early
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The post-processor's stages s1 to s4 follow s0 without a stall, and s0
holds each bin for two or four cycles after ``load_bin``. Once ``binning``
has fallen with the last bin, the mutant's ``job_end`` comes in the cycle in
which the job's last operation is in s4, exactly one cycle before the
original. In that cycle ``push`` still forms its record from ``job_pair``
and ``job_tag``, which change only at the next ``job_start``, a cycle later
at the earliest, so every record keeps its value and its place in the
stream. The slot's last unload read came before the last bin entered s0, so
freeing the slot early loses no read. What moves is ``slot_release``, one
cycle earlier, and with it the earliest start of the next transform into
the slot and of a waiting job. Later events may then shift by a cycle: the
records on the port, ``smp_ready`` through the ring, and the ring writes
that meet radix-3 reads, which ``TRANSFORM_CYCLES`` counts. The
specification fixes none of these cycles (a slot is freed when the
post-processor has read all that it needs), so no check written from it can
tell the two designs apart. The mutant stays a survivor.

Mutants left without a check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutants 2/26 and 4/14 lie in the step of the configuration number on a
loss of lock with the interpolators in use. Mutant 4/14 never takes that
step. Mutant 2/26 takes none when the loss falls in the same ``clk_acq``
cycle as a change of ``BYPASS`` or ``SYSTEM_60HZ`` (``number_step`` is then
2). Either would show in ``STATUS`` bits 5:4 after the next window, and 2/26
with a change of ``SYSTEM_60HZ`` also in the system of the windows after it,
because the ring writer takes the system with a new configuration number. A
check needs the loop locked through the interpolators, that is two counts
of at least 8,348 instants with all eight channels. By the rate of the
interpolated runs that is about 5 ms of simulated time and 5 s of processor
time, a sixth of the bench's budget, and 2/26 also needs a ``CONTROL`` write
aimed so that it reaches the acquisition side in the cycle that takes the
crossing sample. No run of the bench locks the loop through the
interpolators, and neither check was written.

Mutant 2/110 changes ``WINDOWS`` only after 2^24 windows, over 12 hours of
operation at 48 kS/s, and no port can preload the count, so no bench run
reaches it.

Draw ``--seed 4``
~~~~~~~~~~~~~~~~~

``--seed 4`` was drawn once the checks above stood in the bench (commit
``9001a91``), and no case had been written against it. It caught 25 of 30,
below the bar, and 18 of 20. One survivor then got a case, five are argued
below, and one is left without a check.

.. list-table:: Survivors of ``--seed 4``
   :header-rows: 1

   * - Mutant
     - Change
     - Result
   * - 4/2
     - ``ha_bank_crossbar.sv`` line 227, ``load_slot`` without reset
     - Survives, argued below
   * - 4/5
     - ``ha_interpolator.sv`` line 303, ``sum_rounded[21]`` stuck at 1, so
       that the interpolators' output never saturates high
     - Caught by ``system60`` once V3 of its case is driven past full scale
       (window 0 mismatches)
   * - 4/6
     - ``ha_fft_twiddle_rotator.sv`` line 73, bit 13 of -32,768 inverted where
       the rotated real part saturates low
     - Survives, argued below
   * - 4/14
     - ``ha_acq_config.sv`` line 27, ``lock_lost && !bypass`` stuck at 0, so
       that a loss of lock never steps the configuration number
     - Survives, no check, see `Mutants left without a check`_
   * - 4/15
     - ``ha_fft_word_split.sv`` line 24, bit 3 of
       ``(18'(word) << 8) + (18'(word) << 6)`` stuck at 0 in the split of the
       sequencer
     - Survives, argued below
   * - 4/95
     - ``ha_fft_sequencer.sv`` line 567, ``last_write`` inverted as the
       condition that loads ``result_pair``
     - Survives, argued below
   * - 4/107
     - ``ha_interpolator.sv`` line 171, ``coefficient_enable`` stuck at 1
     - Survives, argued below

Mutant 4/2: ``load_slot`` is loaded from ``fetch_slot`` at every edge. Without
its reset it keeps its value when ``rst_core_n`` falls and goes on taking
``fetch_slot``, which is reset, so it equals the original from the first
``clk_core`` edge after the reset is asserted. The lanes use ``load_slot``
only in the enables and next values of their ``a`` registers, and each of
those enables also needs ``load_valid``, ``radix3_finish`` or
``radix3 && stage_two``. These are reset, so no ``a`` register loads before
that edge, and no output changes.

Mutant 4/6: with the table that the specification gives, every twiddle that
the rotator scales has ``|wr| + |wi|`` of at most 46,340 (``C[192] +
S[192]``), so ``r(wr + wi)``, ``r(wi - wr)`` and ``r(-wr - wi)`` lie between
-32,767 and 32,767. ``twiddle()`` of the model over all 1,536 exponents gives
exactly that range. The saturation branches of ``saturate()`` are therefore
never taken (the coverage report lists lines 70 and 72 as not reached), and
the mutant changes only the value that one of them gives. A table that
breaks the specification could reach it.

Mutant 4/15: both addends of ``(18'(word) << 8) + (18'(word) << 6)`` have
bits 5:0 at 0, so bit 3 of their sum is 0 for every word, and the mutant is
equivalent. The check's proof did not decide it.

Mutant 4/95: ``result_pair`` is read only by the post-processor, as
``pending_pair``, in the cycle after ``last_write``, when ``result_valid``
is high. The original loads it at the edge that ends the ``last_write``
cycle, and the mutant at every other edge, so in the ``result_valid`` cycle
it holds ``ring_read_bank`` as it stood one cycle earlier. ``ring_read_bank``
changes only at ``transform_accept``, in ``STATE_IDLE``, and the cycle
before ``last_write`` lies within the transform, so both values are the
same. Both designs reset ``result_pair`` to 0.

Mutant 4/107: with ``coefficient_enable`` high, the coefficient memory also
reads its address in the cycles in which the design leaves it idle. Writes
are the same. The argument for mutant 2/25 shows that every value taken from
the memory's output, by a product that reaches the sum or by the answer to a
table read, is the output as set at the end of a tap or table read cycle, in
which both designs read the same address. So no output changes.

Scratch copies of the RTL with mutants 2/23 and 2/25 together, 4/2, 4/95
and 4/107 each passed ``workload`` and two or three of ``bypass``, ``axi``,
``reset_acq`` and ``reset_core``. This agrees with the arguments and adds
nothing to them.

Scores
~~~~~~

Every draw ran the design, bench, coverage and mutant checks on the 1.1
configuration, with ``signoff run signoff/harmonic_analyzer_window_events.toml
-j 4 --only design,bench,coverage,mutants``, the ``--seed`` of the table and
the output folder under ``build/signoff/`` that the table names. The bar is
26 of 30 over all modules and 14 of 20 in control logic. "Before" is the
bench of commit ``925245e``, before the checks above. The checks were
written against the draws of seeds 2 and 3, and against none of the
standard draw and seed 4. The ``system60`` clipping was written afterwards
against survivor 4/5.

.. list-table:: Mutant scores of 1.1
   :header-rows: 1

   * - Draw
     - Bench
     - Output folder
     - All modules
     - Control logic
   * - standard (no ``--seed``)
     - before (release run, run 008)
     -
     - 30 of 30
     - 16 of 20, 1 proved equivalent
   * - standard (no ``--seed``)
     - ``432ee7e``
     - ``standard-1.1``
     - 30 of 30
     - 16 of 20, 1 proved equivalent
   * - ``--seed 2``
     - before
     -
     - 22 of 30
     - 16 of 20
   * - ``--seed 2``
     - ``9001a91``
     - ``seed2``
     - 27 of 30, 1 proved equivalent
     - 18 of 20
   * - ``--seed 2``
     - ``432ee7e``
     - ``seed2-final``
     - 27 of 30, 1 proved equivalent
     - 18 of 20
   * - ``--seed 3``
     - before
     -
     - 27 of 30
     - 19 of 20
   * - ``--seed 3``
     - ``9001a91``
     - ``seed3``
     - 30 of 30, 1 proved equivalent
     - 20 of 20
   * - ``--seed 3``
     - ``432ee7e``
     - ``seed3-final``
     - 30 of 30, 1 proved equivalent
     - 20 of 20
   * - ``--seed 4``
     - ``9001a91``, no case written against it
     - ``seed4``
     - 25 of 30
     - 18 of 20
   * - ``--seed 4``
     - ``432ee7e``, with the ``system60`` clipping
     - ``seed4-final``
     - 26 of 30
     - 18 of 20

The survivors of the standard draw are mutants 95, 101, 102 and 103 of
`Mutants`_, argued there. Those of the other draws with the bench of
``432ee7e`` are 2/23, 2/25, 2/26, 2/103, 2/110, 4/2, 4/6, 4/14, 4/15, 4/95 and
4/107. Eight of them are argued above, 2/103 only as far as the
specification goes, since it moves cycles that the specification leaves
free. 2/26, 4/14 and 2/110 are left without a check. Besides the survivors,
the check set aside mutants that change only a RAM's idle pins or reads
that no output uses (three in each draw of seed 2 and one in each draw of
seeds 3 and 4), and redrew them.

On release 1.0, ``signoff run signoff/harmonic_analyzer.toml -j 4 --only
design,bench,coverage,mutants --out build/signoff/standard-1.0`` gave 30 of
30 and 16 of 20 with 1 proved equivalent, the survivors again mutants 95,
101, 102 and 103.

Run time and coverage
~~~~~~~~~~~~~~~~~~~~~

The runs of ``reset_acq`` and ``backpressure`` are longer in simulated time,
and the bench as a whole by 3 %: 23,599 us for the twelve runs of 1.1
against 22,919 us before (``reset_acq`` 2,883 us against 2,223 us,
``backpressure`` 950 us against 931 us). The processor time moves more with
the load on the machine than with the bench. ``make bench RELEASE=1.1``
(``build/signoff/bench-1.1`` and a second run into ``bench-1.1b``) gave
24.1 s and 20.1 s for ``rtl_simulation_s`` on a lightly loaded machine, and
the bench of ``925245e``, run the same way from an exported copy, gave
22.1 s and 23.5 s. With two draws running side by side the figure rose to
27.1 s in ``standard-1.1`` and to 29.7 s in ``seed2-final``, within the
limit of 30 s but close to it, and ``seed3-final``, which ran alone, gave
19.8 s. ``make bench RELEASE=1.0`` gave 17.1 s for
the ten runs of 1.0, and ``standard-1.0`` 22.8 s. ``make bench4`` passed
every run for 1.0 and 1.1. It then took its list of runs from the 1.0
``design.json`` even with ``RELEASE=1.1``, so it left out ``events`` and
``events_reset``. Those two were run by hand in the four-state simulator
with the file list that ``make bench4 RELEASE=1.1`` writes, and passed.
``make bench4`` now takes the runs from the release's own design
description, so ``RELEASE=1.2`` runs all twelve.

.. list-table:: Coverage
   :header-rows: 1

   * - Release
     - Run
     - Lines
     - Branches
   * - 1.1
     - before (release run)
     - 98.56 %
     - 97.17 %
   * - 1.1
     - ``standard-1.1``
     - 98.92 % (1,649 of 1,667)
     - 97.65 % (622 of 637)
   * - 1.0
     - ``standard-1.0``
     - 98.91 % (1,640 of 1,658)
     - 97.63 % (617 of 632)

Six more lines and three more branches are reached than in the release run.
The count saturation of the loop (``ha_fll.sv`` line 76) is still not
reached.


In the release run of 1.2 (``runs/010_release_1_2.rst``) the bench check
gave 29.6 s for the twelve runs of 1.2 and 18.7 s for the ten runs of 1.0,
and coverage of 98.92 % and 97.65 % for 1.2 and 98.91 % and 97.63 % for
1.0, as in the table. After that run the machine was slower: the bench
check alone gave 35.1 s, and the ``workload`` run of the same binary took
4.2 to 4.8 s by itself against 2.6 to 2.7 s in the release run. The bench
therefore meets the 30 s goal only on a machine as fast as the one of the
release run, with 0.4 s to spare there. Sign-off's bar of 40 s is met on
both.

Release 2.0
-----------

Release 2.0 takes the function of 1.2 into its RTL and cuts the workload
power with clock gates and the interpolator's coefficient buffer
(:doc:`floorplan`, "Clock gating"). The bench, its cases and the design
description's runs are those of 1.2, locked, so no case was added or
changed. The RTL gained one assertion: every coefficient that channels 1
to 7 take from the buffer must equal the table entry in the memory's
simulation model. It stands under ``ifndef SYNTHESIS``, because tools that
read the memory as a black box cannot resolve the model's name, and the
bench, which defines ``FUNCTIONAL`` but not ``SYNTHESIS``, runs it. It was
seen to fail on a copy of the RTL with a wrong buffer index, before the
guard was added.

A register with a reset value other than 0 behind a clock gate showed a
simulation hazard. The bench starts with the resets already low, so the
simulator sees no falling reset edge, and a register on a closed gate never
takes its reset value. The loop's ``step`` stayed 0 and the interpolator's
``position`` as well, and the runs through the loop and the interpolators
failed (``fll_step`` and ``workload`` on the bench's time-out). Those gates are now also open while their reset is asserted. The
four-state runs had passed, because there the reset edge comes from an
unknown value.

Run time of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~

The clock gates make the simulator slower. Counted in instructions
(callgrind on ``bypass``), the final RTL takes 9.24 billion against 7.05
billion for commit ``2bc8e11``, the 1.2 function before any power change,
or 1.31 times as many. Each gate costs about the same, 34 to 46 million
instructions a run, because each gated clock adds a trigger and a latch
evaluation to every pass of the scheduler. The processor time that
sign-off reports varies with the host by more than the gates' share: the
twelve runs of the final RTL took 40.1 s in the release run
(``runs/014_release_2_0.rst``), 44.3 s in a bench-only run after it and
27.8 s later on the same idle machine, against 22.4 s for ``2bc8e11``.
The bench is over its 30 s goal in the release run and at about the 40 s
that sign-off asks for, which sign-off notes without failing.

Mutants of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

The draw follows the text of the RTL, so the new RTL gives a new draw of
the same size. ``signoff run signoff/harmonic_analyzer.toml --only
coverage,mutants --out build/signoff/mutants-d`` on commit ``6c3b709``
caught 29 of 30 mutants over all modules and 17 of 20 in control logic,
against bars of 26 and 14. Coverage was 98.96 % of lines and 96.83 % of
branches. Mutants 106 and 107 are mutants 102 and 103 of 1.2 at new
numbers. The four survivors change no output in legal use, for the reasons
below.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Result
   * - 19
     - ``ha_acq_bridge.sv`` line 129, bit 0 of ``coefficient_address``
       cleared in the hold path of the request register
     - Survives, argued below. The cleared bit is never used.
   * - 90
     - ``ha_ring_writer.sv`` line 119, bit 7 of the channel 2 counter
       ``count[2]`` (``count[29]``) inverted at the flop output
     - Survives, argued below. No output changes while the source keeps the
       channel order that :doc:`interface` requires.
   * - 106
     - ``ha_interpolator.sv`` line 66, ``access_issue`` stuck at 0 in
       ``access_active``
     - Survives, argued below. This is mutant 102 of release 1.2.
   * - 107
     - ``ha_acq_output.sv`` line 30, ``fifo_write_valid`` not reset
     - Survives, argued below. This is mutant 103 of release 1.2.

The arguments below come from the RTL and are not proofs by a tool.

Mutant 19, coefficient_address bit 0 cleared on a control word
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The mutated ``$mux`` gives the next value of the request register
``coefficient_address`` in ``u_acq_bridge``. Its select is
``acq_request_control``. Pin A is ``acq_request_address`` and pin B is the
register's own output, which is the value kept when the bridge takes a
control word. The register is clocked through ``u_request_gate`` only in a
cycle with ``start``, so with ``scan_en`` low the mutant clears bit 0 of the
held address each time a control word is taken, and changes nothing else.

``coefficient_address`` is read only by the interpolator, which copies it
into ``coefficient_memory_address`` in every cycle without ``issue``. The
coefficient memory uses that address only with ``coefficient_enable``, and
outside the taps of a round this is set only by ``access_start``.
``read_term`` also takes the low four bits of ``coefficient_memory_address``
in every cycle, but it is used only while ``buffer_fill`` or
``buffer_read`` is high. Both are high only two cycles after an ``issue``,
when ``read_term`` holds a tap number. The register's value therefore
matters only in a cycle with ``access_start``.

A table access begins with a ``start`` with ``acq_request_control`` low.
That edge loads the register from pin A in both designs and sets ``busy``.
``coefficient_access`` rises in the next cycle, and ``access_start``
follows while ``busy`` is still high, because ``busy`` falls only with
``coefficient_done``. While ``busy`` is high no ``start`` is taken and the
register is not clocked, so at ``access_start`` it holds the access's own
address in both designs. A reset of ``clk_acq`` clears it in both. The
cleared bit is overwritten before any access can use it, and no output
changes.

With ``scan_en`` high, which the interface allows only in shift, every
clock gate is open and the register is clocked in each cycle. The register
side keeps its request words still from before a request until the
acknowledge has crossed back, with ``acq_request_control`` low for a table
access, so the register reloads the same address during the access.

The mutant is reached in every run of the bench. The last coefficient
entry, 511, has an odd address, and the next control word clears its bit 0.

Mutant 90, bit 7 of the channel 2 counter inverted
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Yosys keeps one 11-bit flop for each channel of ``count`` in
``u_ring.u_writer``. ``count[29]`` is bit 7 of the flop of channel 2, which
is bit 7 of ``position`` for a sample of that channel and the lowest bit of
its hop number ``position[10:7]``. The mutant inverts the flop's output for
all three readers. These are the multiplexer that gives ``position`` for a
sample of channel 2, the increment for such a sample, and the hold path.
The flop is clocked by ``accept_clock`` on every accepted sample, so the
hold path writes the inverted bit back on each accepted sample of another
channel. The stored bit then toggles, and so does the value that the
readers see. A sample with the start bit loads a constant and does not read
the flop.

The value read for a sample of channel 2 is therefore the original count
when an odd number of samples of other channels were accepted since the
last sample of channel 2, or since the last start. The interface requires
the source to send the channels of each instant in the order 0 to 7, and
the writer receives them in the same order. In bypass the output stage
passes the samples as they come, and the interpolators give the results of
a round for channels 0 to 7 in turn. Samples are dropped only while
``start_pending`` is set, and the next sample that passes is one of channel
0 with the start bit. After a reset of ``clk_core`` the first sample that
the writer takes also carries the start bit. So the writer takes channel 1
alone between a start and the first sample of channel 2, and seven samples
of other channels between two samples of channel 2. Both numbers are odd,
so every read of channel 2's counter gives the original value and no output
changes.

A source that breaks the order can change the outputs. If an instant leaves
out or repeats a channel other than 2, the position of channel 2 is 128
samples off until the next start. Its samples then go to the other hop of a
pair in the ring, and the windows that hold them would give other records.
This case was not simulated.

The bench breaks the order in ``reset_acq``, in bypass, where it offers
samples of channel 0 alone for the loop checks and then 1,728 instants
without channel 5. In the simulation described below, 1,280 accepted
samples of channel 2 were written at another position in that phase. No
window closes there, because channel 5 never completes a hop. The writer
therefore has no protected window, and its stalls do not depend on the
position. The run then pulses ``rst_acq_n``, the next sample carries the
start bit and reloads every counter, and each later window reads only ring
positions written after that start. The run passes, and no other run
reaches the mutant.

Mutant 106, access_issue left out of access_active
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

This is mutant 102 of release 1.2, and its argument still holds on the
current RTL. ``access_active`` is still read only in ``round_start``, which
still needs ``coefficients_valid``. Release 2.0 did not change the access
pipeline (``access_pending``, ``access_issue``, ``access_read``,
``access_data`` and ``coefficient_done``), the bridge's ``busy`` and its
control copies, or the register side. The new clock gates and the
coefficient buffer do not read ``access_active``, and the request register
that the bridge now gates is loaded at the same ``start`` as before.

So if ``access_issue`` is high in cycle c, the bridge took a table access
without ``acq_request_control`` before c and its ``busy`` is still high in
c, because ``busy`` falls only with ``coefficient_done``, three cycles
after ``access_issue``. While ``busy`` is high no control word is taken and
``coefficients_valid`` can only be cleared. When the access was taken the
bit was clear. The register side raises a coefficient access only with its
own ``COEFFICIENTS_VALID`` clear. It forwards every ``TABLES`` write before
it answers and before it accepts another transaction, and it sends the
whole control word first once the acquisition side is ready again after
that side was not. A reset of ``clk_acq`` clears the bridge's copy, and so
does a reset of ``clk_axi`` through ``axi_online``. ``round_start`` is therefore low
in c in both designs, and the removed term never decides anything.

Mutant 107, fifo_write_valid without reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

This is mutant 103 of release 1.2. The line moved from 29 to 30 with the
new ``test_enable`` port, and the argument still holds. Without its reset,
``fifo_write_valid`` keeps its value when the reset of ``clk_acq`` falls and
goes on taking its next value. ``online`` is ``write_online`` of the sample
FIFO, which comes from a synchronizer that the same reset clears
asynchronously. ``online`` is therefore 0 from the moment the reset is
asserted until the second ``clk_acq`` edge after it is released. The next
value is 0 while ``online`` is 0, so from the first ``clk_acq`` edge after
the reset is asserted the mutant's flop equals the original's.

Before that edge only the readers of ``fifo_write_valid`` could see the
difference, and all of them ignore it while ``online`` is 0.
``input_ready`` is ``!online || ...``, and the FIFO writes only with
``write_ready``, which needs ``write_online``. In release 2.0 the stage's
data register is clocked through ``u_data_gate``, whose enable is
``pass``, and ``pass`` still needs ``online``. So no output changes. This
holds in test mode as well, where the reset reaches the synchronizer
directly.

In a simulation that starts with the reset already low, no edge of the
reset occurs and the synchronizer takes its reset value at the first
``clk_acq`` edge. The mutant's flop can then differ from the original's up
to that edge, while ``online`` is 0 from it on, so the argument is the same.

Simulation of the four mutants
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each mutation was applied by hand to a copy of the RTL, selected by a
plusarg, with a monitor that compares the mutated signal with an unmutated
copy of it. The locked bench was built from that copy with Verilator, with
the memory models from the kit, and RTL assertions were left out as in the
mutant check. All twelve runs were made for each mutant and for the RTL
without a mutation, with the options of the mutant check. All 60 runs
passed, and the monitors showed the following.

* Mutant 19: bit 0 was cleared once in every run, and the address never
  differed while ``busy`` was high.
* Mutant 90: 1,280 accepted samples of channel 2 had another position in
  ``reset_acq``, and none in the other eleven runs.
* Mutant 106: ``access_issue`` was never high together with
  ``coefficients_valid``, so ``round_start`` never differed.
* Mutant 107: the flop differed only before the first ``clk_acq`` edge in
  each run, and after reset assertions in ``reset_acq``, never while
  ``online`` was high.

These runs show only that the locked runs do not separate the mutants. No
formal check was run on them.


The arguments for the 1.2 draws' mutants 2/25 and 4/107 above assumed that
every tap reads the coefficient memory. In 2.0 channels 1 to 7 take their
coefficients from the buffer, which loads the memory's output only at the
read stage of a channel 0 tap, an edge after a read cycle in both designs,
so both arguments hold for 2.0 as well.

Release 2.1
-----------

Release 2.1 adds the read-only ``REVISION`` register at 0x028 and moves
``ID`` to 0x4841_0102. The bench follows the new register map, and it now
reaches the cases that the review of the coefficient buffer
(:doc:`design_review`) and the mutant draws of 1.2 and 2.0 left without a
run. The twelve runs stay, and each offers the samples of its case as
before. The new cases run before a case starts, after its last window, or
in the added third window of ``fll_step``, and ``workload`` is unchanged.
Two runs changed their register traffic within the case: ``fll_step``
clears ``TWIDDLES_VALID`` until its halt, which delays the transforms of
windows 0 and 1 but not their records, and ``system60`` writes the twiddle
table after its first phase.

``python3 model/make_cases.py fll_step`` now cuts the ``fll_step`` draft
after its third window instead of its second. The first 10,408 instants and
the records of windows 0 and 1 are those of 2.0, and the case gains 799
instants and the 1,208 records of window 2.

New checks
~~~~~~~~~~

Each check was seen failing on a scratch copy of the RTL under ``build/``
in which the mutation is selected by a plusarg. The committed bench was
built from that copy with Verilator and the kit's memory models, and run
with ``+verilator+noassert``, so that the RTL assertions stay out as in the
mutant check. With no mutation selected, all twelve runs pass.

.. list-table::
   :header-rows: 1
   :widths: 14 33 25 28

   * - Run
     - Check
     - Mutation
     - Failure
   * - every run
     - ``ID`` reads 0x4841_0102 after reset, and ``REVISION`` reads 0 in
       every run but ``workload``, whose register traffic stays as in 2.0
       because sign-off measures its power
     - none: the 2.0 bench on the 2.1 RTL, and a copy with
       ``u_revision_1`` at ``VALUE`` 1
     - ``ID: read of 0x000 gave 0x48410102, expected 0x48410101``, and
       ``REVISION after reset: read of 0x028 gave 0x00000002, expected
       0x00000000``
   * - ``reset_acq``, ``reset_core``, ``reset_axi``, ``system60``
     - ``REVISION`` reads 0 after each pulse of ``rst_acq_n`` and
       ``rst_core_n``, after the first pulse of ``rst_axi_n`` in
       ``reset_axi`` and after the reset in mid-round of ``system60``
     - the same copy, which fails at the read after reset first
     - as above
   * - ``axi``
     - A write of 0xFFFF_FFFF to ``REVISION`` answers SLVERR and the
       register still reads 0. 0x02C is outside the map
     - ``REVISION`` added to the writable addresses
     - ``write to a read-only register: write of 0xffffffff to 0x028
       answered OKAY, expected SLVERR``
   * - ``system60``, before the case
     - Coefficient 300 read during a round and coefficient 301 written
       during the next one give the table's and the written word, and
       entries 0 to 15 and 300 are unchanged. Twiddle entry 201 is written
       and read during a round
     - ``access_start`` without ``!issuing``, so that an access is taken
       during the issue
     - ``coefficient read in a round: read of 0xcb0 gave 0x0000ffe9,
       expected 0x000002c6``
   * - ``system60``, before the case
     - ``rst_acq_n`` is asserted at tap 62 of a round, and the case's
       window that follows matches the model
     - ``result_count`` without reset, and ``term`` without reset
     - ``watchdog: nothing moved for 1000 us (instant 9609 ...)``, and
       ``MISMATCH value: window 0 ... record 0``
   * - ``fll_step``
     - Window 2 holds a round whose issue a waiting result halts in
       channel 2, and its records match the model
     - the halt taken only with ``tap[6]`` set (channels 4 to 7)
     - ``watchdog: nothing moved for 1000 us (instant 11207 ... window 2
       record 0 ...)``. ``settings``, which halts in channels 4 to 6,
       passes with it
   * - ``fll_step``, after the case
     - ``LOCKED`` is set after a second count equal to the first, with the
       interpolators in use, and clear after a count of 40 samples. The
       window after the loss carries the next configuration number in
       ``STATUS`` bits 5:4 and is not clean
     - 4/14 of 1.2: ``lock_lost && !bypass`` stuck at 0 in
       ``ha_acq_config.sv``
     - ``STATUS is 0x0000000b after the loss of lock, expected
       configuration number 1 and bit 7 (clean) 0``
   * - ``bypass``, after its windows
     - Channels 2 and 3 swapped in instant 2,820, and windows 8 to 11
       match the model
     - mutant 90 of 2.0, bit 7 of ``count[2]`` inverted at the flop output
       for all its readers
     - ``MISMATCH value: window 11 (epoch 0, case window 11) record 604
       pair 2``

The mutations of ``REVISION``, of the access and the reset of
``system60``, of the halt and of the loss of lock are also committed as
patches in ``tests/cases/faults`` and listed in the sign-off configuration.
``signoff run signoff/harmonic_analyzer.toml -j 4 --only faults --out
build/signoff/faults`` plants each in a copy of the project, and each was
caught by the run that the configuration names, with the failures of the
table (the halt by the RTL assertion ``interpolator result overwritten``,
since the bench check runs with assertions).

A monitor bound into the interpolator of the same scratch build, and not
part of the bench, showed where the phases land. Both coefficient accesses
of ``system60`` reached the interpolator at tap 32 of a round and started
in the cycle after its last tap, the reset came at tap 62, the one halt of
``fll_step`` fell in channel 2 at tap 38, and ``settings`` still halts in
channels 4, 5 and 6.

The ``fll_step`` phase after the case follows the loop from the samples
taken. The first count of the case is 9,585 samples, so the bench places
the crossings of a square wave on channel 0 so that the second count ends at
9,585 as well, then gives ten crossings four samples apart. The added
samples are not compared with the model, and the bench takes their records
without checking them.

The order of the channels within an instant is now stated in
:doc:`interface`. The block places each sample by the count of its own
channel, so channels 1 to 7 may come in any order, and the ``bypass`` check
above holds the block to it.

Cases that stay open
~~~~~~~~~~~~~~~~~~~~

* Halts in channels 1 and 3. With the interpolators in use the ring writer
  stops only at the sample that closes a window, which is always one of
  channel 7, and the FIFO and the output stage then fill with the results
  that follow it, so the waiting result is always one of channel 1 and the
  halt falls in channel 2. Other channels need bypass samples in the FIFO
  when the interpolators take over, as in ``settings``. A halt in channel 0
  cannot occur, because channel 0's result comes after its last tap.
* Mutant 2/26 of 1.2 (bit 1 of ``number_step`` stuck at 0). It shows only
  when the loss of lock and a change of ``BYPASS`` or ``SYSTEM_60HZ`` fall
  in one ``clk_acq`` cycle. The RTL's own result then depends on that
  cycle: a change one cycle before the crossing sample restarts the loop,
  which drops the loss, and the number steps once instead of twice. The
  bench sees neither event at the ports, so a check would rest on an aim
  that it cannot confirm. The mutation made by hand passes ``fll_step``.
* Mutant 2/110 of 1.2 (bit 24 of ``window_count`` stuck at 0 in its
  increment). ``WINDOWS`` differs only after 2^24 windows, which at one
  window every 128 instants at 48 kS/s is 12.4 hours of operation. No port
  or register loads the count, which only a reset of ``clk_core`` clears,
  and no run can reach it, so the mutant stays argued.
* Mutants 19, 106 and 107 of 2.0 stay argued equivalent, as in `Mutants of
  release 2.0`_. Each was applied to the scratch copy and all twelve runs
  of this bench passed with each, 36 runs in all. The new accesses of
  ``system60`` put ``access_issue`` two cycles after the last tap with
  ``COEFFICIENTS_VALID`` clear, as the register side requires, so
  ``round_start`` stays low as the argument for 106 says. Its reset in
  mid-round asserts ``rst_acq_n`` while the output stage may hold a result,
  and ``online`` falls with the reset, as the argument for 107 says.

Mutant draws and coverage
~~~~~~~~~~~~~~~~~~~~~~~~~

Each draw was run on commit ``f347432`` with ``signoff run
signoff/harmonic_analyzer.toml -j 4 --only coverage,mutants`` (standard
draw, folder ``build/signoff/mutants``) or ``--only mutants --seed N``
(folders ``seed4`` and ``seed2``). The standard draw and coverage were run
again on commit ``bff83dc``, whose bench differs only in the workload's
``REVISION`` read (folder ``mutants2``), and gave the same scores,
survivors and coverage. The bars are 26 of 30 over all modules and 14 of
20 in control logic.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Survivors
   * - standard, 2.0 bench (release run 014)
     - 29 of 30, 1 proved equivalent
     - 17 of 20, 1 proved equivalent
     - 19, 90, 106, 107
   * - standard
     - 29 of 30, 1 proved equivalent
     - 18 of 20, 1 proved equivalent
     - 19, 106, 107
   * - ``--seed 4``
     - 27 of 30, 1 set aside
     - 20 of 20
     - 3, 6, 17
   * - ``--seed 2``
     - 27 of 30, 1 proved equivalent, 2 set aside
     - 18 of 20, 1 proved equivalent, 1 set aside
     - 23, 25, 27, 105, 106

In the standard draw, mutant 90 is now caught by ``bypass``. The survivors
of ``--seed 4`` are mutants 4/2, 4/6 and 4/15 of 1.2 at new numbers, argued
in `Draw --seed 4`_, and its mutant 16 is 4/14 of 1.2, now caught by
``fll_step``. In ``--seed 2``, mutants 23, 25, 27 and 106 are 2/23, 2/25,
2/26 and 2/103 of 1.2, the first two and the last argued in `Draws with
other seeds`_ and 2/26 open as above. Mutant 105 is new. It drops
``acq_request_control`` from the condition that loads the bridge's request
register, so that a control word also loads the address, the write bit and
the write data. The argument for mutant 19 covers it: the interpolator uses
these words only from ``access_start`` to ``coefficient_done``, and the
``start`` of the access loads them with the access's own words and holds
``busy`` high, so that no other ``start`` is taken until the access ends.
This draw holds no mutant of ``window_count``, so 2/110 was not redrawn.

Coverage in the standard run was 98.96 % of lines (1,707 of 1,725) and
96.84 % of branches (643 of 664), against 98.96 % and 96.83 % for 2.0.
``coverage/uncovered.txt`` lists, among others, the register side's waits
on a late acknowledge, the saturation branches of the lanes and of the
twiddle rotator, and the loop's count saturation.

Run time of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~

The table gives the simulated time of each run with the 2.0 bench and with
this one, and the processor time of this bench in ``signoff run
signoff/harmonic_analyzer.toml -j 4 --only design,bench --out
build/signoff/bench2`` on commit ``bff83dc``, with other jobs on the
machine. The same check on ``f347432``, under a heavier load, gave 43.2 s. The
2.0 bench was run from a copy with only its ``ID`` value and its unmapped
address 0x028 changed, since it fails on the new ``ID`` otherwise. For the
runs whose stimulus changed, the instruction counts come from ``valgrind
--tool=callgrind`` on the binary of each bench, built with the sign-off
command's options.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated, 2.0 (us)
     - Simulated, 2.1 (us)
     - Processor, 2.1 (s)
     - Instructions, 2.0 and 2.1 (billions)
   * - ``workload``
     - 3,356
     - 3,356
     - 4.04
     -
   * - ``system60``
     - 3,127
     - 3,140
     - 3.86
     - 14.86, 15.60
   * - ``bypass``
     - 1,710
     - 2,481
     - 3.72
     - 9.00, 13.54
   * - ``backpressure``
     - 951
     - 951
     - 1.41
     -
   * - ``fll_step``
     - 3,589
     - 6,552
     - 7.70
     - 17.12, 32.89
   * - ``settings``
     - 1,343
     - 1,343
     - 1.91
     -
   * - ``reset_acq``
     - 2,883
     - 2,883
     - 3.76
     -
   * - ``reset_core``
     - 1,497
     - 1,497
     - 1.77
     -
   * - ``reset_axi``
     - 2,224
     - 2,224
     - 2.84
     -
   * - ``axi``
     - 543
     - 543
     - 0.88
     - 3.29, 3.41
   * - ``events``
     - 1,711
     - 1,711
     - 2.23
     -
   * - ``events_reset``
     - 899
     - 899
     - 1.18
     -
   * - All runs
     - 23,833
     - 27,580
     - 35.3
     -

The bench grows by 3.7 ms of simulated time (16 %) and by 21.2 billion
instructions in the changed runs. Most of it, 15.8 billion, is added to
``fll_step``, and 2.8 ms of its 3.0 ms of added simulated time are the lock
phase. That phase cannot be shortened much, because the loop locks only on
a second count within 8 samples of the first (9,585 samples here), and each
instant through the interpolators costs about 32 ``clk_acq`` cycles. The
added windows of
``bypass`` cost 4.5 billion. At the rate of the 2.0 ``fll_step`` run in the
same measurement (17.1 billion in 4.4 s), the additions take about 5 s, so
a release run as fast as run 014 (40.1 s) would give about 45 s. That is
over the 40 s that sign-off asks for, which it notes without failing, and
over the bench's 30 s goal. Dropping the lock phase (the call of
``check_lock_loss`` in ``run_fll_step``) would save about 4 s and leave
4/14 without a check. The record run of 2.1 (run 017) took 36.6 s for all
twelve runs, so the host was faster there than in run 014.

``make bench4`` passed all twelve runs in the four-state simulator.

Release 2.2
-----------

Release 2.2 is metal revision 1 of the 2.1 layout. It adds bit 2
``REPORT_WINDOW`` to ``EVENTS``, and ``REVISION`` reads 1. The 2.1 RTL
stays in ``rtl/``, and ``make eco-source`` applies
``eco/report_window/rtl.patch`` to a copy in
``build/eco/report_window/source``, together with copies of the bench and
the case files. The bench is the same for both releases. It reads
``REVISION`` and expects ``REPORT_WINDOW`` only when that reads 1, so it
also passes on the 2.1 RTL, where bit 2 must read 0. You run it on 2.2
with::

   make eco-source
   signoff run signoff/harmonic_analyzer_report_window.toml --only design,bench --out build/signoff/bench-2.2

Run ``make eco-source`` again after every change in ``tb/`` or
``tests/cases``, because the 2.2 configuration reads the copies.

The bench's model of the flag and the runs that test it are described in
``tb/README.rst``. Every read of ``EVENTS`` in every run now checks bit 2
and bits 31:3. Only the ``bypass`` case has a report window, window 11, and
``python3 model/make_cases.py bypass`` now writes 13 windows (3,072
instants) instead of 12. Windows 0 to 11 and their records are unchanged.
``bypass`` already compared its windows up to window 11 with the swapped
instant, so it follows the flag without more windows. ``axi`` now makes
window 0 not clean and runs to window 12, which is then the report window,
and it tests the writes and the resets of ``clk_acq`` and ``clk_axi``.
``bypass`` pulses ``rst_core_n`` after its figures, because the reset also
clears ``TRANSFORM_CYCLES`` and ``WRITEBACK_CYCLES``. ``workload`` and its
stimulus are unchanged.

New checks
~~~~~~~~~~

Each check was seen failing on a fault patch of the patched RTL, in the
faults check of ``signoff run signoff/harmonic_analyzer_report_window.toml
--only design,bench,coverage,mutants,faults --out build/signoff/f22``. The
failures below are taken from that run.

.. list-table::
   :header-rows: 1
   :widths: 10 34 24 32

   * - Run
     - Check
     - Fault patch
     - Failure
   * - ``bypass``
     - ``REPORT_WINDOW`` clear while windows 0 to 10 close (at least one
       read with ``WINDOWS`` at 11), set after window 11
     - ``report_every_clean_window.patch``
     - ``bypass windows: EVENTS reads 0x00000004 with WINDOWS at 2, expected
       REPORT_WINDOW 0``
   * - ``bypass``
     - the same, set by window 11 and not by window 10
     - ``report_one_window_early.patch``
     - ``bypass windows: EVENTS reads 0x00000004 with WINDOWS at 11, expected
       REPORT_WINDOW 0``
   * - ``bypass``
     - with ``REVISION`` at 1, bit 2 set after window 11
     - ``report_read_zero.patch``
     - ``bypass windows: EVENTS reads 0x00000000 with WINDOWS at 12, expected
       REPORT_WINDOW 1``
   * - ``bypass``
     - with ``REVISION`` at 0, bit 2 clear after window 11
     - ``revision_low_tie.patch``
     - ``bypass windows: EVENTS reads 0x00000004 with WINDOWS at 12, expected
       REPORT_WINDOW 0``
   * - ``bypass``
     - ``EVENTS`` reads 0 during ``rst_core_n``, in the first cycle after and
       later, with the flag set before
     - ``report_core_reset_kept.patch``
     - ``EVENTS during rst_core_n: read of 0x024 gave 0x00000004, expected
       0x00000000``
   * - ``axi``
     - ``REPORT_WINDOW`` clear after window 11, the twelfth window but the
       eleventh clean one
     - ``report_by_window_count.patch``
     - ``windows after one that is not clean: EVENTS reads 0x00000005 with
       WINDOWS at 12, expected REPORT_WINDOW 0``
   * - ``axi``
     - window 12 closed at the middle edge of a write of bits 0 and 2 sets the
       flag
     - ``report_clear_wins.patch``
     - ``EVENTS after a report window closed at the middle edge of a clearing
       write: read of 0x024 gave 0x00000000, expected 0x00000004``
   * - ``axi``
     - the same
     - ``report_clear_held.patch``
     - ``EVENTS after a report window closed at the middle edge of a clearing
       write: read of 0x024 gave 0x00000000, expected 0x00000004``
   * - ``axi``
     - a write of 1 to bit 2 alone clears the flag
     - ``report_clear_unwired.patch``
     - ``EVENTS after clearing REPORT_WINDOW: read of 0x024 gave 0x00000004,
       expected 0x00000000``
   * - ``axi``
     - a write of 0 leaves the flag
     - ``report_clear_on_any_write.patch``
     - ``EVENTS after writing 0: read of 0x024 gave 0x00000000, expected
       0x00000004``
   * - ``axi``
     - a write of 1 to every bit but bit 2 leaves the flag
     - ``report_clear_by_other_bits.patch``
     - ``EVENTS after writing 1 to every other bit: read of 0x024 gave
       0x00000000, expected 0x00000004``
   * - ``axi``
     - writes with ``axi_wstrb[0]`` low and without strobes leave the flag
     - ``report_clear_without_strobe.patch``
     - ``EVENTS after a write with axi_wstrb[0] low: read of 0x024 gave
       0x00000000, expected 0x00000004``
   * - ``axi``
     - the flag is kept through ``rst_acq_n`` and the restart of the windows
       after it
     - ``report_cleared_by_restart.patch``
     - ``EVENTS after the acquisition restarted: read of 0x024 gave 0x00000000,
       expected 0x00000004``
   * - ``axi``
     - the flag is kept through ``rst_axi_n``, read in the first cycle after
     - ``report_axi_reset.patch``
     - ``EVENTS in the first cycle after rst_axi_n: read of 0x024 gave
       0x00000000, expected 0x00000004``
   * - every run
     - ``REVISION`` reads 0 or 1, the same after every reset
     - ``revision_tie.patch``
     - ``REVISION after reset: read of 0x028 gave 0x00000003, the bench knows
       revisions 0 to 1``

The last row is the 2.1 fault of ``REVISION``, which now reads 3 on the
patched RTL. The other faults of 2.1 were caught in the 2.2 configuration as
well, ``events_clear_wins`` and both three-bit versions also by the aimed
close of ``axi``. All 23 faults of the 2.2 configuration and all 9 of the
2.1 configuration were caught.

Fault patches for 2.2
~~~~~~~~~~~~~~~~~~~~~

Sign-off plants a fault with ``patch -p1`` at the root of a copy of the
project. The build folder is a link to a folder outside the project, and
sign-off copies what it holds into the copy as an ordinary folder, so the
patched sources under ``build/eco/report_window/source`` are there too.
The 2.2 ``design.json`` names those sources by relative paths, so the copy's
bench builds from the copy's own patched sources. A patch of ``rtl/``, as in
the 2.1 configuration, would change only the 2.1 sources, which the 2.2
bench never reads, and the fault could never be caught. Each fault of the
2.2 configuration is therefore given with a ``build`` command that applies
its patch in the copied source folder::

   patch -p1 --batch -d build/eco/report_window/source < tests/cases/faults/NAME.patch

The patches themselves have the usual form, a diff of ``rtl/`` against the
patched RTL, so you can also apply one by hand to the copy. The patches of
2.1 apply to the patched RTL as they are, except ``events_axi_reset.patch``
and ``events_clear_held.patch``, whose lines hold the two-bit widths of 2.1.
``events_axi_reset_report_window.patch`` and
``events_clear_held_report_window.patch`` make the same changes with three
bits, and the 2.2 configuration names them. The 2.1 configuration keeps its
entries.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

Both configurations were run with ``--only
design,bench,coverage,mutants,faults`` (folders ``build/signoff/f21`` and
``build/signoff/f22``) on commit ``13daa34``. The bars are 26 of 30 over all
modules and 14 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - Configuration
     - All modules
     - Control logic
     - Survivors
     - Lines
     - Branches
   * - 2.1, this bench
     - 29 of 30, 1 proved equivalent
     - 18 of 20, 1 proved equivalent
     - 19, 106, 107
     - 98.96 % (1,707 of 1,725)
     - 96.84 % (643 of 664)
   * - 2.2, this bench
     - 29 of 30, 1 proved equivalent
     - 18 of 20, 1 proved equivalent
     - 19, 106, 107
     - 98.96 % (1,707 of 1,725)
     - 96.84 % (644 of 665)

The draw follows the text of each expression, and the patch changes only
the widths of the flags, their set and clear, the read word and one tie
parameter. The standard draw on the patched RTL holds the same 52 mutants as
on 2.1, with the same numbers and changes (two of them a line or two lower in
the patched files), and none of them lies in the new logic (the set, clear
and read of bit 2, or bit 0 of ``REVISION``). Its survivors are
mutants 19, 106 and 107, argued in `Mutants of release 2.0`_, in modules
that the patch leaves alone. In 2.2, mutants 27, 99 and 110 hang the
``events_reset`` run instead of failing it, which counts as caught. The
faults of the table above stand in for mutants of the new logic.

Run time of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~

The simulated time of every run is fixed by the bench. Processor time was
measured by running each binary of the sign-off runs above, and the 2.1
bench's binary with its own case files, one run at a time in turn, twice,
on a machine shared with other jobs. The table gives the mean of the two
passes.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated, 2.1 bench (us)
     - Simulated, now (us)
     - Processor, 2.1 bench on 2.1 (s)
     - Processor, now on 2.1 (s)
     - Processor, now on 2.2 (s)
   * - ``workload``
     - 3,356
     - 3,356
     - 5.12
     - 5.62
     - 5.44
   * - ``system60``
     - 3,141
     - 3,141
     - 5.04
     - 5.08
     - 5.35
   * - ``bypass``
     - 2,482
     - 2,491
     - 4.15
     - 3.80
     - 4.50
   * - ``backpressure``
     - 951
     - 951
     - 2.26
     - 2.29
     - 1.69
   * - ``fll_step``
     - 6,552
     - 6,552
     - 9.01
     - 10.08
     - 10.15
   * - ``settings``
     - 1,343
     - 1,343
     - 2.33
     - 2.20
     - 2.72
   * - ``reset_acq``
     - 2,884
     - 2,884
     - 4.76
     - 4.25
     - 4.27
   * - ``reset_core``
     - 1,497
     - 1,497
     - 2.35
     - 2.75
     - 2.15
   * - ``reset_axi``
     - 2,224
     - 2,224
     - 3.34
     - 3.42
     - 3.29
   * - ``axi``
     - 543
     - 2,821
     - 0.88
     - 4.42
     - 4.37
   * - ``events``
     - 1,711
     - 1,711
     - 2.76
     - 2.98
     - 3.03
   * - ``events_reset``
     - 899
     - 899
     - 1.42
     - 1.40
     - 1.69
   * - All runs
     - 27,584
     - 29,870
     - 43.4
     - 48.3
     - 48.7

The bench adds 2.3 ms of simulated time (8 %), almost all of it in
``axi``, whose eleven added windows are paced by the transforms (four of
about 4,940 ``clk_core`` cycles a window, about 195 us). ``bypass`` adds only
its ``rst_core_n`` pulse after the figures, and the other runs keep their
simulated time, so their differences in the table are the load on the
machine. ``axi`` alone adds 3.5 s here, and the whole bench 4.9 s on 2.1 and
5.3 s on 2.2 (11 % and 12 %). At the speed of the record run of 2.1, which
took 36.6 s, that is about 39.6 s from ``axi`` alone and about 41 s by the
ratio of the totals, at or over the 40 s that sign-off asks for and over the
bench's goal of 30 s. The window that is not clean costs one window of this,
about 0.3 s, because ``axi`` would otherwise have had to reach window 11.
Dropping the lock phase of ``fll_step``, as `Run time of release 2.1`_
describes, would save about 4 s.

Cases that stay open
~~~~~~~~~~~~~~~~~~~~

* Every clear of ``REPORT_WINDOW`` other than the aimed one is made while no
  report window can close, so the report window closed at the accepting
  edge and at the last edge of a clearing write is not tested. The rules of
  those edges are shared with bits 0 and 1, which ``events`` tests at all
  three edges. A second report window in ``axi`` would cost twelve more
  windows, about 2.3 ms of simulated time and 3.5 s of processor time.
* A read of ``EVENTS`` in the ``clk_axi`` cycle of a report window's close
  is not aimed either, for the same reason and at the same cost.
* The bench has not been run on a netlist of 2.2, whose layout is built
  elsewhere, nor on the 2.1 netlists. The gate simulation of sign-off runs
  it on both once their layouts stand.

Four-state runs
~~~~~~~~~~~~~~~

``make bench4`` passed all twelve runs on 2.1, and ``make bench4
RELEASE=2.2 RELEASE_DESIGN=build/eco/report_window/source/design.json``
passed all twelve on the patched copy, with no change to the Makefile.

Release 3.0
-----------

Release 3.0 takes the report window change of release 2.2 into ``rtl/``,
and ``REVISION`` reads 2 from its tie cells (bit 1 on the high tie). One
layout is signed off at two clock grades.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk_core`` (ns)
     - ``clk_axi`` (ns)
   * - Nominal
     - 9.864
     - 19.728
   * - Fast
     - 8.680
     - 17.360

``clk_acq`` stays at 10.172 ns and ``scan_clk`` at 40 ns in both grades.
The bench takes the ``clk_core`` period from ``+period_ns``, which sign-off
appends from the first clock of ``design.json``, and runs ``clk_axi`` at
twice that period. Its first read of ``REVISION`` may now give 0, 1 or 2,
and ``REPORT_WINDOW`` is expected from revision 1 on, so the same bench
still runs on releases 2.1 and 2.2.

Window closes at both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the bench of 2.2, eleven of the twelve runs passed at 8.680 ns, and
``events`` failed::

   [860032 ns] ERROR EVENTS after a close at the edge that accepts a clearing write: read of 0x024 gave 0x00000001, expected 0x00000000

It failed in the same way at 8.8, 9.0 and 9.3 ns and passed at 9.864 ns.
The bench took the close as the eighth ``clk_core`` edge after the
``clk_acq`` edge that takes the window's last sample (`Window closes at
chosen edges`_). In the RTL that sample passes these registers, with the
FIFO empty and no window waiting:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Source
   * - ``clk_acq``, the take
     - hold register of the sample input
     - ``ha_sample_input.sv``, lines 65 and 79
   * - ``clk_acq`` 1
     - output stage (``fifo_write_valid``, ``fifo_write_data``)
     - ``ha_acq_output.sv``, lines 39 and 62
   * - ``clk_acq`` 2
     - FIFO entry and Gray write pointer
     - ``ha_sample_fifo.sv``, line 76
   * - ``clk_core`` 1 and 2
     - the two stages of ``u_write_pointer_sync``
     - ``ha_sample_fifo.sv``, line 111, and ``ha_sync.sv``, lines 18 and 19
   * - ``clk_core`` 3
     - ``write_gray_seen``, after which ``read_valid`` rises
     - ``ha_sample_fifo.sv``, lines 124 and 140
   * - ``clk_core`` 4
     - the ring writer takes the sample
     - ``ha_ring_writer.sv``, lines 51 and 58
   * - ``clk_core`` 5
     - the ring writer accepts it and sets ``window_close``
     - ``ha_ring_writer.sv``, lines 108 and 254
   * - ``clk_core`` 6
     - the scheduler counts the window and sets the flags
     - ``ha_window_scheduler.sv``, lines 72 and 95

The close is therefore the sixth ``clk_core`` edge after the FIFO write,
which comes two ``clk_acq`` periods after the take. The eighth edge after
the take holds only while exactly two ``clk_core`` edges fall within those
two periods. A third one falls within them when the first ``clk_core`` edge
after the take comes less than 2 x 10.173 - 2 x T ns after it, T being the
``clk_core`` period of the bench (its periods are 1 ps longer than stated,
see `Cases that stay open in 3.0`_). That is 0.616 ns at the nominal grade,
6 % of the phases, but 1.744 ns (19 %) at 9.3 ns and 2.984 ns (34 %) at the
fast grade. The aims of the nominal run all fell outside that part of the
phase. The design is not at fault: a crossing gains or loses one edge of
the receiving clock with the phase, and the RTL closes where its registers
say.

A scratch copy of the bench that prints the scheduler's close gave these
times for the failing aim at 8.680 ns:

.. list-table::
   :header-rows: 1

   * - Event
     - Time (ps)
   * - Last sample of window 5 taken
     - 859,829,346
   * - First ``clk_core`` edge after it, 2.001 ns later
     - 859,831,347
   * - FIFO write, after the third ``clk_core`` edge
     - 859,849,692
   * - Close aimed at the eighth edge, the one that accepts the write
     - 859,892,114
   * - Close in the RTL, the ninth edge, the middle edge of the write
     - 859,900,795

The clear acted at the middle edge, where the close set the flag again, so
``EVENTS`` read 1. Window 4, aimed at the last edge of a clearing write,
had also closed one edge late (687,183,619 ps instead of 687,174,938 ps)
without a failure, because a close at the last edge and one after it both
leave the flag set. At 9.3 ns the first edge came 0.865 ns after the take
of window 5, with the same result.

The bench now derives the close from the edges of its clock generator, as
the sixth ``clk_core`` edge after the second ``clk_acq`` edge after the take
(``CLOSE_ACQ_EDGES`` and ``CLOSE_CORE_EDGES``). It does not release a sample
whose FIFO write lies within 100 ps of a ``clk_core`` edge, because the
close would then depend on the order in which the simulator takes two edges
at one instant. The aimed accesses to ``EVENTS`` are unchanged.

Each aimed access to ``EVENTS`` bounds the close from one side only, and
its result also depends on the flag logic that it tests, so the prediction
is now checked on its own. ``events`` closes windows 1 and 2, and ``axi``
windows 6 and 7, next to an aimed read of ``WINDOWS``, which returns the
count after the ``clk_core`` edge that follows the read's acceptance. The
first window of each pair is aimed at a ``clk_axi`` fall and must show in a
read accepted one edge earlier. The second is aimed at a ``clk_axi`` rise
and must not show in a read accepted two edges earlier. A miss ends the run
with ``aim missed``. The windows are held while the transforms hold the
stream anyway, so the simulated time of both runs stays within 0.2 us of
what it was.

.. list-table::
   :header-rows: 1

   * - ``clk_core`` (ns)
     - ``events``, bench of 2.2
     - ``events``, this bench
     - All twelve runs, this bench
   * - 9.864
     - pass
     - pass
     - pass
   * - 9.3
     - fail at 909,588 ns
     - pass
     - pass
   * - 8.680
     - fail at 860,032 ns
     - pass
     - pass

The twelve runs passed in ``signoff run ... --only design,bench`` at all
three periods, with scratch copies of ``design.json`` and the configuration
for 9.3 and 8.680 ns. ``events`` also ran in the scratch copy that prints
the scheduler's close at 61 periods from 8.500 to 10.000 ns in steps of
25 ps. It passed at every period, and all 427 aimed closes (seven in each
run) fell on the predicted edge. That copy reaches inside ``dut`` and is not
kept.

Two fault patches move the close by one edge, and the new check fails on
both, at both grades:

.. list-table::
   :header-rows: 1

   * - Fault patch
     - ``clk_core`` (ns)
     - Failure in ``events``
   * - ``close_one_edge_late.patch``
     - 9.864
     - ``aim missed: window 1 closed after 175355307 ps, the clk_core edge
       given by its take at 175278003 ps``
   * - ``close_one_edge_late.patch``
     - 8.680
     - ``aim missed: window 1 closed after 170594671 ps, the clk_core edge
       given by its take at 170527212 ps``
   * - ``close_one_edge_early.patch``
     - 9.864
     - ``aim missed: window 2 closed before 370060812 ps, the clk_core edge
       given by its take at 369989223 ps``
   * - ``close_one_edge_early.patch``
     - 8.680
     - ``aim missed: window 2 closed before 342382980 ps, the clk_core edge
       given by its take at 342318663 ps``

``axi`` fails on the same patches at windows 6 and 7.

All twelve runs also passed in the four-state simulator at 9.864 and
8.680 ns, with the file list of ``make bench4`` and ``+period_ns`` added,
and ``events`` failed there on ``close_one_edge_late.patch`` with the same
lines as above.

Fault patches of 3.0
~~~~~~~~~~~~~~~~~~~~

The faults now patch ``rtl/`` itself, as sign-off plants them with ``patch
-p1`` at the root of its copy. Every patch applies without offset or fuzz.
The two-bit patches of 2.1 were removed, and the three-bit patches of 2.2
took their names. ``revision_tie.patch`` now raises bit 0, so ``REVISION``
reads 3, and ``revision_low_tie.patch`` drops bit 1 to its low tie, so
``REVISION`` reads 0 while ``EVENTS`` has ``REPORT_WINDOW``.

Each patch was applied to a scratch copy, and all twelve runs were made at
9.864 ns and at 8.680 ns. Every patch failed the run named in the table at
both periods, and the same runs failed at both. The failure is the first
one at 9.864 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 14 20 44

   * - Fault patch
     - Run that fails
     - Other runs that fail
     - Failure
   * - ``events_clear_held``
     - ``events``
     - ``axi``
     - ``EVENTS after a close at the middle edge of a clearing write: read
       of 0x024 gave 0x00000000, expected 0x00000001``
   * - ``events_clear_wins``
     - ``events``
     - ``axi``
     - the same
   * - ``events_axi_reset``
     - ``events_reset``
     - ``axi``
     - ``EVENTS in the first cycle after rst_axi_n: read of 0x024 gave
       0x00000000, expected 0x00000001``
   * - ``revision_tie``
     - every run but ``workload``
     -
     - ``REVISION after reset: read of 0x028 gave 0x00000003, the bench
       knows revisions 0 to 2``
   * - ``revision_writable``
     - ``axi``
     -
     - ``write to a read-only register: write of 0xffffffff to 0x028
       answered OKAY, expected SLVERR``
   * - ``coefficient_access_in_round``
     - ``system60``
     -
     - ``coefficient read in a round: read of 0xcb0 gave 0x0000ffe9,
       expected 0x000002c6``
   * - ``result_count_without_reset``
     - ``system60``
     -
     - ``watchdog: nothing moved for 1000 us (instant 9609 channel 0
       smp_valid 0 smp_ready 1 window 0 record 0 rec_valid 0)``
   * - ``halt_upper_channels``
     - ``fll_step``
     -
     - assertion ``interpolator result overwritten`` in
       ``ha_interpolator.sv``, line 456
   * - ``lock_loss_without_step``
     - ``fll_step``
     -
     - ``STATUS is 0x0000000b after the loss of lock, expected configuration
       number 1 and bit 7 (clean) 0``
   * - ``report_every_clean_window``
     - ``bypass``
     - every run but ``workload``, ``system60`` and ``fll_step``
     - ``bypass windows: EVENTS reads 0x00000004 with WINDOWS at 2, expected
       REPORT_WINDOW 0``
   * - ``report_one_window_early``
     - ``bypass``
     - ``axi``
     - ``bypass windows: EVENTS reads 0x00000004 with WINDOWS at 11, expected
       REPORT_WINDOW 0``
   * - ``report_read_zero``
     - ``bypass``
     - ``axi``
     - ``bypass windows: EVENTS reads 0x00000000 with WINDOWS at 12, expected
       REPORT_WINDOW 1``
   * - ``revision_low_tie``
     - ``bypass``
     - ``axi``
     - ``bypass windows: EVENTS reads 0x00000004 with WINDOWS at 12, expected
       REPORT_WINDOW 0``, after ``REVISION 0: REPORT_WINDOW reads 0``
   * - ``report_core_reset_kept``
     - ``bypass``
     -
     - ``EVENTS during rst_core_n: read of 0x024 gave 0x00000004, expected
       0x00000000``
   * - ``report_by_window_count``
     - ``axi``
     - ``reset_axi``
     - ``windows after one that is not clean: EVENTS reads 0x00000005 with
       WINDOWS at 12, expected REPORT_WINDOW 0``
   * - ``report_clear_wins``
     - ``axi``
     -
     - ``EVENTS after a report window closed at the middle edge of a
       clearing write: read of 0x024 gave 0x00000000, expected 0x00000004``
   * - ``report_clear_held``
     - ``axi``
     -
     - the same
   * - ``report_clear_unwired``
     - ``axi``
     -
     - ``EVENTS after clearing REPORT_WINDOW: read of 0x024 gave 0x00000004,
       expected 0x00000000``
   * - ``report_clear_on_any_write``
     - ``axi``
     -
     - ``EVENTS after writing 0: read of 0x024 gave 0x00000000, expected
       0x00000004``
   * - ``report_clear_by_other_bits``
     - ``axi``
     -
     - ``EVENTS after writing 1 to every other bit: read of 0x024 gave
       0x00000000, expected 0x00000004``
   * - ``report_clear_without_strobe``
     - ``axi``
     -
     - ``EVENTS after a write with axi_wstrb[0] low: read of 0x024 gave
       0x00000000, expected 0x00000004``
   * - ``report_cleared_by_restart``
     - ``axi``
     -
     - ``EVENTS after the acquisition restarted: read of 0x024 gave
       0x00000000, expected 0x00000004``
   * - ``report_axi_reset``
     - ``axi``
     -
     - ``EVENTS in the first cycle after rst_axi_n: read of 0x024 gave
       0x00000000, expected 0x00000004``
   * - ``close_one_edge_late``
     - ``events``
     - ``axi``
     - ``aim missed: window 1 closed after 175355307 ps, the clk_core edge
       given by its take at 175278003 ps``
   * - ``close_one_edge_early``
     - ``events``
     - ``axi``
     - ``aim missed: window 2 closed before 370060812 ps, the clk_core edge
       given by its take at 369989223 ps``

Run time of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~

The table gives the simulated time and the processor time (user and system
time of the simulation program, without the build) of each run at both
grades. The runs were made one at a time, with the bench built by the
sign-off command's steps, twice at each grade, and the table gives the
mean. Two other jobs kept two processors of the machine busy, and a run's
time moved by up to 20 % between passes. The bench before the change of
the close took the same time for ``events`` and ``axi`` within that spread
(four passes of each).

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated at 9.864 ns (us)
     - Simulated at 8.680 ns (us)
     - Processor at 9.864 ns (s)
     - Processor at 8.680 ns (s)
   * - ``workload``
     - 3,356
     - 3,320
     - 2.71
     - 2.93
   * - ``system60``
     - 3,140
     - 3,103
     - 2.47
     - 2.70
   * - ``bypass``
     - 2,491
     - 2,220
     - 2.09
     - 2.13
   * - ``backpressure``
     - 951
     - 853
     - 0.84
     - 0.89
   * - ``fll_step``
     - 6,552
     - 6,468
     - 5.36
     - 6.04
   * - ``settings``
     - 1,343
     - 1,217
     - 1.15
     - 1.24
   * - ``reset_acq``
     - 2,883
     - 2,672
     - 2.58
     - 2.62
   * - ``reset_core``
     - 1,497
     - 1,399
     - 1.29
     - 1.47
   * - ``reset_axi``
     - 2,224
     - 2,003
     - 1.94
     - 1.88
   * - ``axi``
     - 2,821
     - 2,514
     - 2.46
     - 2.44
   * - ``events``
     - 1,711
     - 1,529
     - 1.52
     - 1.46
   * - ``events_reset``
     - 899
     - 839
     - 0.77
     - 0.78
   * - All runs
     - 29,867
     - 28,139
     - 25.2
     - 26.6

The two passes gave 26.0 s and 24.4 s at 9.864 ns, and 26.3 s and 26.8 s at
8.680 ns. The sign-off runs, four at a time, reported ``rtl_simulation_s``
of 27.0 s at 9.864 ns and 26.7 s at 8.680 ns. The fast grade shortens the
runs paced by the transforms and leaves those paced by ``clk_acq`` (the
interpolator runs) nearly as they were, so it costs about as much
processor time as the nominal grade for less simulated time.

The table was not measured again after ``backpressure`` gained its two
restarts behind a closed window, which take it to 2,823 us simulated at
9.864 ns and 2,504 us at 8.680 ns. Beside the earlier bench on the machine
of run 026, they added 3.6 s and 2.2 s of processor time, and the whole
bench read 46.3 s and 44.2 s there, run alone after that run's sign-off.

Cases that stay open in 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The prediction is checked on two windows of each run, at two phases of
  the clocks. Each aimed access to ``EVENTS`` still bounds its own close
  from one side only: a write at the accepting edge and a read at the
  middle edge from later, a write at the middle edge and a read at the last
  edge from earlier, and a write at the last edge only from two edges
  earlier. The slave takes one access at a time, three ``clk_axi`` cycles
  apart, so no second access can bound the same close from the other side.
* The bench turns each period into ps with ``longint'(P * 1000.0 + 0.5)``.
  The conversion already rounds to the nearest integer, so the added half
  makes every period 1 ps longer, and the clocks run at 9.865, 8.681 and
  10.173 ns. The bench check reports ``period_ns is 9.864;
  the runs applied 9.865 ns`` and accepts it within its 1 %. The fix would
  change the clocks of ``workload``, whose power sign-off measures, so it
  was left.
* The prediction holds for a FIFO that is empty and a ring writer that holds
  nothing back, as the holds arrange. The bench aims no close otherwise.
* Not run with this bench: coverage, mutants, the gate simulation and the
  faults check of sign-off. The fault patches were run in scratch copies,
  outside sign-off.

Reset crossings
---------------

A reset of one domain must reach the other domains as :doc:`interface`
describes under resets, sample input and the SLVERR window, and their
decisions only through a register of the receiving domain. The bench
checks this with the cases below in ``reset_axi`` and ``reset_core``, and
``tb/README.rst`` gives what each case drives. Each fault patch in the last
column puts one break of these rules into ``rtl/`` and must fail the case.
The patches of the sign-off bench are ``[[fault]]`` rows of
``signoff/harmonic_analyzer.common.toml``, and those that only a probe can
see are run by ``make probe-faults``.

.. list-table::
   :header-rows: 1
   :widths: 20 12 46 22

   * - Case
     - Run
     - Check
     - Fault that fails it
   * - ``access after a lost coefficient write``
     - ``reset_axi``
     - After ``rst_axi_n`` cuts off a coefficient write that waits for an
       interpolator round, the next coefficient write answers OKAY within
       200 ``clk_axi`` cycles and reads back, or the next write of 3 to
       ``CONTROL`` answers OKAY and a bypass sample is taken within 1,000
       ``clk_acq`` cycles. Twelve trials, six of each
     - ``stale_acquisition_answer``
   * - ``coefficient access with clk_acq in reset``
     - ``reset_axi``
     - After ``rst_axi_n`` with ``rst_acq_n`` low, in three orders of the
       two resets, a coefficient read or write answers SLVERR by ``clk_axi``
       edge max(A + 1, F + 5), where A is the edge at which it is taken and
       F the last edge before ``rst_acq_n`` fell, or within 300 cycles at
       most. Once ``rst_acq_n`` has risen and ``ACQ_READY`` is set, the word
       reads back OKAY with its value from the table. 24 trials, eight of
       each order, reads and writes alternating
     - ``acquisition_wait_unbounded``
   * - ``rst_core_n at clk_acq``
     - ``reset_core``
     - ``smp_ready`` low at every ``clk_acq`` edge from the second after the
       fall of ``rst_core_n`` (the third where the fall comes less than
       100 ps before the first) to the first after the core side leaves
       reset, on two pulses that fall between ``clk_acq`` edges, one of them
       in a cycle with a sample offered and ``smp_ready`` high. A sample
       taken at the first edge is legal
     - ``core_reset_as_level``
   * - ``short rst_core_n pulse``
     - ``reset_core``
     - After each of six pulses of 0.1 ns, ``smp_ready`` low from the second
       ``clk_acq`` edge to the first after the core side leaves reset, and
       high again within 200 cycles, and the two windows after the last
       pulse equal to the model's
     - ``core_reset_as_level``
   * - Decision probes
     - both, four-state runs
     - ``transform_accept``, ``access_start``, the slave's
       ``twiddle_acknowledge``, and ``smp_ready`` and ``take`` of
       ``ha_sample_input`` change only at a rising edge of their own clock
       or in their own domain's reset
     - ``twiddles_valid_unregistered``, ``twiddle_request_unregistered``
       and ``twiddle_acknowledge_unregistered`` in ``reset_axi``, and
       ``sample_ready_unregistered`` in ``reset_core``

Each failed trial is reported as it happens, and the run fails at its end
with a count of them, so a single run shows how many trials of each case
fail. A coefficient access that gets no answer in 300 ``clk_axi`` cycles
fails its trial, and the bench then releases ``rst_acq_n`` and takes the
late answer, so that the other trials still run.

The probes are bound into the design in the four-state runs alone
(``tb/ha_decision_probes.sv``, added by ``make bench4``), because sign-off's
bench check refuses a bench that reaches inside ``dut``. The bench
therefore aims the resets that drive the probes from the port timing, and
the probes show where they fell. ``make probe-faults`` applies each of its
patches to a copy of ``rtl/`` and requires the run named with it to fail on
that probe's message. An entry of ``PROBE_FAULTS`` in the ``Makefile`` is
``patch:run:probe``, and an entry of another form fails the target.

Cases that stay open
~~~~~~~~~~~~~~~~~~~~

* Sign-off's bench check does not run the probes. Only the four-state runs
  do.
* The aims of the twiddle probes assume the slave's twiddle request one
  ``clk_axi`` edge after the access is seen taken, ``TABLES`` written at
  that edge, and the core side's acknowledge four ``clk_core`` edges after
  the request. The slave now registers the acknowledge and the core side
  the request, which moves those latencies by a cycle. With other
  latencies the resets still fall between clock edges but may miss the
  cycle in which the signal decides. ``make probe-faults`` shows that each
  aim still reaches its signal on a copy without the register, but not
  that it reaches the deciding cycle in every case.
* At 9.864 ns a short pulse holds the core side in reset across the next
  ``clk_acq`` edge. The pulse that has ended before that edge is reached at
  8.680 ns alone.
* A zero-delay simulation never resolves a synchronizer or ``write_online``
  late, so the bench allows the later edge of the documents where the
  aimed time could make the hardware resolve late, and never sees that
  edge taken. In the coefficient case the bound F + 5 includes the late
  opening of the window (edge F + 3).
* Of the trials in which ``rst_acq_n`` falls after the release of
  ``rst_axi_n``, only the two with the fall at 4 cycles and the access at 3
  take the access before the ``clk_axi`` side has registered the fall, and
  both are answered at edge F + 5. With the fall at 5 or 6 cycles the
  acquisition side is ready before it falls, and a waiting access ends as
  at any fall of the ready status.
