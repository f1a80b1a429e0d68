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
* Tables are written over AXI4-Lite first: the twiddle table from
  ``tests/cases/twiddle_table.hex`` (193 words), the coefficient table from
  ``tests/cases/coefficient_table.hex`` (512 words), then ``TABLES`` = 3 and
  ``CONTROL`` as the first segment asks, with ``ENABLE`` set.

``tests/cases/RUN.stimulus.hex`` describes a run in 32-bit words, one a line:

#. the number of segments S and the number of sample instants in the run
#. 32 initial phases, ``phi[c][k]`` in the order c * 4 + k
#. S segments of 66 words each: the first instant of the segment, the
   control word (bit 0 ``BYPASS``, bit 1 ``SYSTEM_60HZ``, bits 3:2
   ``FLL_CHANNEL``), 32 amplitudes and 32 increments, both in the order
   c * 4 + k

Phases run on across segments. The first segment starts at instant 0. Where
a segment changes the control word, the bench stops offering samples, waits
until ``smp_ready`` has been high for 600 cycles (so that the interpolator
has finished every round it can make), writes ``CONTROL``, waits another 100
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
       with ``smp_ready`` low counted
   * - ``backpressure``
     - as ``bypass`` with ``rec_ready`` low at random
     - records against the model, no record lost or repeated
   * - ``fll_step``
     - the fundamental steps from 49.5 to 50.5 Hz within two windows
     - records against the model, one phase for the eight channels of a round
   * - ``settings``
     - ``SYSTEM_60HZ`` changed in bypass on a hop boundary and followed by a
       clean window, then two changes of ``BYPASS``
     - invalid bits and values against the model
   * - ``reset_acq``
     - ``rst_acq_n`` alone pulsed in mid-traffic at several FIFO fill levels,
       a coefficient access in the first cycle after the reset ends
     - SLVERR window, no stale FIFO entry, channel counts aligned
   * - ``reset_core``
     - ``rst_core_n`` alone pulsed in mid-traffic four times, a twiddle
       access in the first cycle after, and once with a twiddle write
       waiting for the core
     - ``rec_valid`` low in reset, records resume, SLVERR window, a write
       answered with SLVERR leaves the entry alone
   * - ``reset_axi``
     - ``rst_axi_n`` alone pulsed, a register access in the first cycle
       after
     - registers at reset values, analysis stops and restarts
   * - ``axi``
     - accesses that meet on one register or table, table writes while the
       engines run, unmapped addresses
     - responses as :doc:`interface` states

Assertions
----------

The bench looks only at ports. Assertions on internal hazards are written
into the RTL as concurrent assertions, so that every run checks them, and the
hardware's own counters (``TRANSFORM_CYCLES``, ``WRITEBACK_CYCLES``) give the
figures, which the bench reads over AXI4-Lite.

* No working-store read returns a word whose write is pending, and every word
  is written back at most 11 cycles after its read (``FIGURE
  writeback_cycles``).
* At most one twiddle memory read in each cycle.
* Channels p and p + 4 have equal counts at every window close.
* All eight channels of a round use the same phase.
* No control output is unknown after reset.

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

Known gaps
----------

The sign-off command's mutant check passes (26 of 30 drawn over all modules
and 14 of 20 in control logic are needed). These mutants survive the bench
and are not caught by any run. The reasons come from reading the RTL and
are not proven.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run catches it
   * - ``ha_ring_writer.sv`` line 104, ``distance_0[3:2] == 2'b00`` stuck at 0
     - Not analysed. It feeds the clear of bank 0 and no compared record
       changes with it.
   * - ``ha_reset_sync.sv`` line 23, ``reset_n_in`` stuck at 1 in the test
       bypass
     - The bench never raises ``test_mode``. The capture check in
       ``checks/capture`` drives test mode but holds the resets high, as a
       tester does.
   * - ``ha_clock_controller.sv`` line 77, ``test_mode & scan_enable`` stuck
       at 1
     - Not analysed. The bench holds ``test_mode`` low; the capture check
       does not run on mutants.
   * - ``ha_twiddle_unit.sv`` line 143, ``fetch_second`` stuck at 1
     - The rotator then also runs for first-stream fetches, whose rotated
       twiddles no lane takes, so only power changes.
   * - ``ha_ring_writer.sv`` line 216, ``!=`` inverted in ``system_taken``
     - The system is then taken one sample late. The bench writes
       ``CONTROL`` only after the input has been idle, so no sample of the
       old number is in flight and the late take gives the same system.
   * - ``ha_bank_crossbar.sv`` line 164, the compare of
       ``writeback_cycles_max`` stuck at 1
     - The register then holds the last distance instead of the largest.
       Every write-back takes exactly 11 cycles, so both are 11.
   * - ``ha_interpolator.sv`` line 66, ``access_issue`` stuck at 0 in
       ``access_active``
     - A table access runs only while ``COEFFICIENTS_VALID`` is clear, when
       no round can start, so the issue cycle never meets a round start in
       the bench.
   * - ``ha_acq_output.sv`` line 29, ``fifo_write_valid`` not reset
     - The FIFO write side ignores the stage until ``write_online`` rises
       after a reset, so a stale valid is not written.
