Specification
=============

``harmonic_analyzer`` is the harmonic and interharmonic analyzer of the
power-quality metering SoC. It takes 24-bit samples of four voltages and four
currents, resamples them so that each window holds exactly 1,536 samples per
channel, transforms each voltage/current pair as one complex 1,536-point
sequence, and streams 64-bit records of harmonic and interharmonic subgroups
and of the active and reactive power of each harmonic. The ports, registers
and records are in :doc:`interface`. The floorplan and clocking are in
:doc:`floorplan`.

The block is one flat level in IHP SG13G2 with ten single-port SRAM macros.
Every register is clocked by one of four clocks.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Source
   * - ``clk_core``
     - 101.376 MHz
     - 9.864 ns
     - system PLL, 2,112 times the 48 kS/s sample rate
   * - ``clk_acq``
     - 98.304 MHz
     - 10.172 ns
     - metrology PLL, asynchronous to ``clk_core``
   * - ``clk_axi``
     - 50.688 MHz
     - 19.728 ns
     - ``clk_core`` divided by two outside the block, edge-aligned
   * - ``scan_clk``
     - 25 MHz
     - 40.000 ns
     - test controller, asynchronous

Data flow
---------

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Memories
   * - Sample input and bypass
     - ``ha_sample_input``
     - ``clk_acq``
     -
   * - Frequency-locked loop
     - ``ha_fll``
     - ``clk_acq``
     -
   * - Interpolator engine
     - ``ha_interpolator``
     - ``clk_acq``
     - history 256x32, coefficients 512x16
   * - Acquisition configuration
     - ``ha_acq_config``
     - ``clk_acq``
     -
   * - Sample FIFO
     - ``ha_sample_fifo``
     - both
     -
   * - Ring writer and window scheduler
     - ``ha_ring_writer``, ``ha_window_scheduler``
     - ``clk_core``
     - ring, four 1024x64
   * - FFT sequencer
     - ``ha_fft_sequencer``
     - ``clk_core``
     -
   * - FFT lanes (two)
     - ``ha_fft_lane``
     - ``clk_core``
     -
   * - Bank crossbar and working store
     - ``ha_bank_crossbar``
     - ``clk_core``
     - working store, three 512x64
   * - Twiddle unit
     - ``ha_twiddle_unit``
     - ``clk_core``
     - twiddles 256x32
   * - Post-processor and record output
     - ``ha_post_processor``, ``ha_record_output``
     - ``clk_core``
     -
   * - AXI4-Lite slave and register file
     - ``ha_axi_slave``, ``ha_register_file``
     - ``clk_axi``
     -
   * - Waveform bus
     - ``ha_wave_bus``
     - ``clk_acq``
     -
   * - Clock controllers, clock gates, synchronizers
     - ``ha_clock_controller``, ``ha_clock_mux``, ``ha_clock_gate``,
       ``ha_sync``, ``ha_reset_sync``
     - all
     -

Samples enter on the west edge. The sample input takes them, the loop
measures the fundamental on one voltage channel, and the interpolator engine
resamples all eight channels at the instants that the loop sets. The
resampled 16-bit samples cross to ``clk_core`` through the sample FIFO and
are stored in the ring. Every 128 samples per channel the window scheduler
starts four transforms, one for each pair. The post-processor reads each
finished transform from the working store and sends its records east.

Sample input
------------

The sample input holds up to two samples, a held one and a skid register
behind it, so that ``smp_ready`` can be registered and still take the sample
that arrives in the cycle it falls. After a reset of ``clk_acq`` it discards
samples up to the first one of channel 0. In bypass it rounds each sample to 16
bits, ``out = saturate16((data + 128) >>> 8)``, and passes it to the FIFO with
the current configuration number and the lock bit set.

Frequency-locked loop
---------------------

The loop watches the accepted samples of channel ``FLL_CHANNEL``. A positive
zero crossing is a sample that is 0 or more after a sample that is below 0.
The loop counts the samples of that channel from one crossing to the
crossing ``M`` crossings later, where ``M`` is 10 at 50 Hz and 12 at 60 Hz.
That count ``P`` is ``FLL_PERIOD``. Each new ``P`` sets the step.

* ``P`` is in range from 8,348 to 11,294 (42.5 Hz to 57.5 Hz at 50 Hz, 51 Hz
  to 69 Hz at 60 Hz). An out-of-range count clears the lock and sets the
  step to its nominal value.
* An in-range count sets ``step = floor(P * 2^11 / 3)``, which is ``P / 1536``
  in unsigned Q4.20 (nominal 6.25, ``P`` = 9,600).
* The loop is locked after two consecutive in-range counts that differ by at
  most 8. Counts follow each other, the crossing that ends one starting the
  next. It loses lock on an out-of-range count or on a count that differs
  from the one before by more than 8.
* After reset the step is nominal, the loop is unlocked, and the first
  crossing starts the first count.

A change of ``SYSTEM_60HZ`` or ``BYPASS`` restarts the loop: it is unlocked,
its step is nominal, and it counts from the next crossing. After a reset or
a restart, the first sample of the channel never completes a crossing. A
loss of lock steps the configuration number while the interpolators are in
use. The interpolator takes a new step only at the start of a round, so that
all eight channels of a round are resampled at one instant.

A change of ``FLL_CHANNEL`` does not restart the loop. The count runs on with
the new channel's samples, and the first of them is compared with the last
sample of the old channel, so a change taken between the two channels'
samples of one instant counts one sample more or less.

The loop also runs in bypass, where ``FLL_PERIOD``, ``FLL_STEP`` and
``LOCKED`` show its counts, although no sample takes its step or lock.

Interpolator engine
-------------------

One phase accumulator ``A`` serves all eight channels. It has an integer part
``I`` (the index of a sample of each channel, counted from the restart) and a
20-bit fraction ``F``. Each channel keeps its last 32 samples in the history
memory at address ``channel * 32 + (index mod 32)``, 24 bits in bits 23:0.

A round computes, for each channel c from 0 to 7 in turn,

``acc = sum over i of h[phase * 16 + i] * x_c[I - i]``, i from 0 to 15,

where ``phase = F[19:15]`` and ``h`` is the coefficient table, and sends
``y = saturate16((acc + 2^22) >>> 23)``. Products are exact (24 by 16 bits)
and ``acc`` is exact. A round starts when every channel has sample ``I``, that
is when all eight channels have delivered ``I + 1`` samples since the restart,
and it takes 128 cycles, with one history read in each. The coefficient
memory is read only in the sixteen cycles of channel 0, and a buffer keeps
those sixteen words for channels 1 to 7, which use them at the same
pipeline stage (release 2.0, to save the seven repeated reads). The first
round after a restart has ``A = 15.0``. After each round ``A`` grows by the
step, and a step that the loop sets during a round is used from the next
round on. Samples that arrive during a round wait in the sample input.
Between rounds, each waiting sample is written to the history memory in one
cycle. In bypass nothing is written to the history. A change of ``BYPASS``
restarts the engine: sample indices count from the first sample after the
change and ``A`` is 15.0 again. A change of ``SYSTEM_60HZ`` or
``FLL_CHANNEL`` is taken between rounds, and at once in bypass, and does not
restart the engine. The configuration that a round uses is the one in force
when the round starts, and the bench's rule
(the control word of the segment that holds sample ``I``) gives the same
result because the bench lets every round that needs only older samples
finish before it writes ``CONTROL``. The first output sample of channel 0 after a restart carries the start
bit.

The coefficient table is loaded by software (512 entries, Q1.15) and
``tests/cases`` holds the table that the reference model generates: a
windowed-sinc low-pass with its cut-off at the resampled Nyquist frequency,
phase ``p`` giving the fractional delay ``p / 32``.

Sample FIFO
-----------

The sample FIFO is a Gray-pointer asynchronous FIFO of 16 entries of 23 bits:
sample (16), channel (3), start bit (1), configuration number (2) and lock
bit (1). Both pointers are reset when either domain is reset: each side
resets its pointer from its own reset and from a synchronized copy of the
other side's reset. The write side reports ready only when both sides are
out of reset (``write_online``), and the read side shows empty until then.

The acquisition side writes the FIFO through one output stage. After a reset
of ``clk_acq``, and whenever ``write_online`` rises, that stage discards
output samples up to the next one of channel 0 and sets the start bit on
that sample. So a reset of either domain alone never pairs a voltage with a
current of another instant.

Ring writer and window scheduler
--------------------------------

The ring writer stores sample n of channel c in ring bank ``c mod 4``, word
``(n / 2) mod 1024``. A ring word holds two complex points, V + jI, of pair
``c mod 4``: bits 15:0 are the voltage of sample 2k, 31:16 its current,
47:32 the voltage of sample 2k + 1 and 63:48 its current. Each write sets 16
bits with the bit mask. A sample with the start bit resets all eight sample
counts to 0 before it is stored, so that channel p and channel p + 4 hold the
same instants, and restarts the windows: the first window after it closes
when 1,536 samples per channel have been stored, and it counts as the first
after a window that was not clean.

A window closes when all eight counts have reached a multiple of 128 and at
least 1,536 samples have been stored since the start. The window's first
sample is 1,536 samples back. For each hop of 128 samples the ring writer
keeps the configuration number of its first sample, whether all its samples
had that number, and whether all had the lock bit. A window is clean when its
twelve hops all carry one number, no hop is mixed and every hop is locked.

The ring writer does not accept a sample that would overwrite a sample of a
window whose radix-3 pass has not read it yet, and it does not accept the
sample that completes a window while another closed window is still waiting
for the FFT. So at most one window waits. A ring write has priority over a
read of the same bank by the radix-3 pass.

FFT
---

A transform of N = 1,536 = 3 x 512 points is decimation in frequency in six
passes: one radix-3 pass, four radix-2² passes and one radix-2 pass
(*The Design of FFT Processor for Real-time Power Quality Analysis System*,
section 3, for the radix-2² split; *New Parallel MDC FFT Processor for Low
Computation Complexity*, section III, for the shift-and-add constant
multipliers). Point p of the sequence is ``z[p] = V[p] + j I[p]``, with 16-bit
real and imaginary parts.

Storage
~~~~~~~

Point p is stored in word ``w = p >> 1`` (bits 31:0 for an even p, 63:32 for
an odd p, real part in the lower half). Word w lies in bank ``w mod 3`` at
address ``slot * 256 + w / 3``. Every pass works in place, so a word keeps its
bank and address. After the last pass, position ``p = 512 m + q`` (q from 0 to
511) holds bin ``k = 3 * bitreverse9(q) + m``.

Twiddles
~~~~~~~~

``W^e`` is ``exp(-j 2 pi e / 1536)``. The twiddle memory holds entries r from
0 to 192 with ``C[r] = min(32767, round(32768 cos(2 pi r / 1536)))`` and
``S[r] = round(32768 sin(2 pi r / 1536))``. For an exponent e, reduced modulo
1,536, let ``o = e / 192`` and ``r = e mod 192``, and ``r' = 192 - r``. The
twiddle unit returns ``(wr, wi) = (cos, -sin)`` with

.. list-table::
   :header-rows: 1

   * - o
     - cos
     - sin
   * - 0
     - C[r]
     - S[r]
   * - 1
     - S[r']
     - C[r']
   * - 2
     - -S[r]
     - C[r]
   * - 3
     - -C[r']
     - S[r']
   * - 4
     - -C[r]
     - -S[r]
   * - 5
     - -S[r']
     - -C[r']
   * - 6
     - S[r]
     - -C[r]
   * - 7
     - C[r']
     - -S[r']

Twiddled output
~~~~~~~~~~~~~~~

A butterfly output y (18-bit real and imaginary parts) that takes twiddle
``W^e`` becomes ``Y = saturate16((y * W + 2^16) >>> 17)``, each part of the
complex product exact before rounding. An exponent of 0 takes no
multiplication: ``Y = saturate16((y + 2) >>> 2)``. Both forms include the
pass's scaling by 1/4. ``saturate16`` limits to -32,768 and 32,767.

Radix-3 pass
~~~~~~~~~~~~

For n from 0 to 511, with ``x0, x1, x2`` the points n, n + 512 and n + 1024:

* ``s = x1 + x2``, ``d = x1 - x2``
* ``X0 = x0 + s``, ``t = x0 - (s >>> 1)``
* ``c = (d * 28378 + 2^14) >>> 15`` on each part (the square root of 3 over
  2, a shift-and-add constant multiplier), ``u = -j c``, that is
  ``(c.im, -c.re)``
* ``X1 = t + u``, ``X2 = t - u``

Point n takes ``X0`` with exponent 0, point n + 512 takes ``X1`` with
exponent n, and point n + 1024 takes ``X2`` with exponent 2n. The pass reads
the window from the ring directly, sample ``base + p`` for point p, where the
window base is even.

Radix-2² passes
~~~~~~~~~~~~~~~

Pass k (k from 1 to 4) works on groups of span ``L = 512 / 4^(k-1)``
(512, 128, 32, 8). For n from 0 to ``L/4 - 1`` in each group, with ``x0`` to
``x3`` the points at group offset n, n + L/4, n + L/2 and n + 3L/4:

* ``a0 = x0 + x2``, ``a1 = x1 + x3``, ``a2 = x0 - x2``,
  ``a3 = -j (x1 - x3)``
* ``y0 = a0 + a1``, ``y1 = a0 - a1``, ``y2 = a2 + a3``, ``y3 = a2 - a3``

Offset n takes ``y0`` with exponent 0, n + L/4 takes ``y1`` with exponent
``2 n * 1536 / L``, n + L/2 takes ``y2`` with exponent ``n * 1536 / L``, and
n + 3L/4 takes ``y3`` with exponent ``3 n * 1536 / L``. In the second half of
pass 1, the outputs ``y1`` to ``y3`` of stream B take the rotated twiddles
given in `Schedule`_ instead of the table's ``W^e``.

Radix-2 pass
~~~~~~~~~~~~

For each even p, ``Y0 = saturate16((x0 + x1 + 1) >>> 1)`` and
``Y1 = saturate16((x0 - x1 + 1) >>> 1)`` with ``x0, x1`` the points p and
p + 1.

The transform therefore gives ``DFT(z) / 2048`` with rounding. Against a
double-precision DFT of the same input, divided by 2,048, every part of every
bin is within 2 LSB.

Schedule
~~~~~~~~

In the radix-3 pass one gather every four cycles reads the three ring words
that hold points n and n + 1, n + 512 and n + 513, and n + 1024 and n + 1025
(two butterflies, n even, one on each lane), takes four twiddles (``W^n``,
``W^2n``, ``W^(n+1)``, ``W^(2n+2)``), and writes three working-store words,
which lie in three different banks. A gather reads its three ring words in
the first three of its four cycles and asks for none in the fourth. A ring
write has priority over a read of its bank, so a write to the pair's bank in
one of the three read cycles holds the read, and the pass, for one cycle. A
write in the fourth cycle, or to another bank, costs nothing. The pass takes
1,024 cycles plus one for each ring write that meets a read.

In passes 1 to 5 the sequencer starts a gather of four words every four
cycles. A gather of pass k holds the four words whose word indices differ
only in digit k of the base-4 form of the point index (bits 8:7 for pass 1
down to 2:1 for pass 4, and the same four words as pass 4 in pass 5), so it
holds two butterflies, one of even and one of odd points. Its words are read
on four consecutive cycles and written back, in the same order, eleven
cycles after each read, so the gather is part of the eleven cycles. The
gathers alternate between two streams, A and B, each with a period of eight
cycles and B four cycles behind A.

The two butterfly lanes work on every gather side by side: lane 0 on the
butterfly of the even points and lane 1 on that of the odd points. Each lane
has one complex twiddle multiplier, which takes the outputs of its butterfly
on consecutive cycles, so every word leaves the lanes one cycle after the one
before. Output 0, every exponent of 0 and the radix-2 pass take the twiddle
``(2^15, 0)``, which gives the rounding of the forms without a
multiplication. The multiplier forms the three real
products ``k1 = wr (yr + yi)``, ``k2 = yr (wi - wr)`` and
``k3 = yi (wr + wi)``, so that ``Y = (k1 - k3) + j (k1 + k2)`` before
rounding. It has three register stages: the part products of each product,
with both operands split at bit 9, then a carry-save sum of each output, then
the final addition. The result is saturated in the write stage.

Because ``4 mod 3 = 1``, the four words of a gather lie in banks ``s``,
``s + 1``, ``s + 2`` and ``s`` (modulo 3), where s is the bank of the first.
A read and a write of the gathers in flight never meet on a bank when s
steps by one from each period to the next in both streams and stream B's s
is stream A's plus two. The sequencer orders the gathers so:

* Pass 1: for m from 0 to 63, stream A takes group 1 and stream B group 0,
  at butterfly pair m. Then for m from 0 to 31, both take group 2, stream A
  at pair m and stream B at pair m + 32.
* Passes 2 to 5, with G groups (12, 48, 192, 192) and ``h = G / 2``: for i
  from 0 to h - 1 and each pair m, stream A takes group i and stream B group
  ``h + (i + h - 1) mod h``.

Groups are numbered by their first point divided by L, and butterfly pair m
holds the butterflies at offsets ``2m`` and ``2m + 1``. The two gathers of a
period use the same six twiddles (same offsets, other groups), so the
twiddle memory is read six times in eight cycles. In the second half of
pass 1, stream B works at offsets 64 higher than stream A, so its exponents
are stream A's plus 192 j, with j = 1 for the output at n + L/2, 2 for
n + L/4 and 3 for n + 3L/4. Its twiddles are stream A's ``W^e`` rotated by
``W_8^j``, always through the multiplier. Where stream A's exponent is 0, the
rotated twiddle is the table's ``(C[0], -S[0])``, not the ``(2^15, 0)`` that
an exponent of 0 otherwise takes. The rotation by ``W_8^2`` is ``(wi, -wr)``,
and the rotations by ``W_8`` and ``W_8^3`` are

* ``W_8``: ``(r(wr + wi), r(wi - wr))``
* ``W_8^3``: ``(r(wi - wr), r(-wr - wi))``

with ``r(v) = (v * 23170 + 2^14) >>> 15``, a shift-and-add constant
multiplier, saturated to 16 bits. The rotator takes four cycles, so each of
stream B's twiddles follows stream A's by the four cycles between the
streams. The sequencer asks for stream A's six twiddles in the order of the
lanes (lane 0's outputs 1 to 3, then lane 1's), so that the two streams never
load a twiddle into the same lane in one cycle.

The sequencer drains the lanes between passes, so no read ever meets a
pending write. A pass takes 768 cycles and 11 cycles of drain, and a
transform takes 4,930 cycles when no ring write meets a radix-3 read, and
one cycle more for each write that does. One bank is free in every cycle,
and the post-processor's unload uses it.

The schedule has no spare cycle. A word read from the working store is
written back exactly 11 cycles after its read, and the next pass reads in
the cycle after the last write-back. The twiddle registers are just as
tight. Stream B's twiddle for a register of lane 0 is loaded on the clock
edge at which the multiplier takes stream A's twiddle from that register,
and the next period's stream A twiddle is loaded on the edge at which stream
B's is taken. Lane 1's twiddles arrive one cycle before they are used. If
you add a register stage anywhere between the twiddle memory, the rotator,
the crossbar and the lanes, a lane multiplies by the wrong twiddle or takes
the wrong word, and the records no longer match the model. The testbench
reports them as ``MISMATCH`` lines against the expected records and fails
the run. If the stage also lengthens the loop and the sequencer's steps are
moved to match, the RTL assertion ``FFT: write-back queue overflow`` fails,
and the testbench fails any run in which ``WRITEBACK_CYCLES`` reads other
than 11.

The working store holds two transforms, one in slot 0 and one in slot 1. A
transform starts only when a slot is free. The post-processor frees a slot
when it has read all that it needs.

Post-processor
--------------

For each bin k it reads ``Z[k]`` and ``Z[(N - k) mod N]``, and forms twice the
voltage and current spectra, each part 17 bits:

* ``Vr = Zr[k] + Zr[N-k]``, ``Vi = Zi[k] - Zi[N-k]``
* ``Ir = Zi[k] + Zi[N-k]``, ``Ii = Zr[N-k] - Zr[k]``

The harmonic of order h lies in bin ``B h``, with B = 10 at 50 Hz and 12 at
60 Hz.

* Harmonic subgroup of order h: bins ``B h - 1`` to ``B h + 1`` (0 and 1 for
  order 0). Value: the sum of ``Vr^2 + Vi^2`` (or the current's) over those
  bins, shifted right by 5, unsigned 32 bits.
* Interharmonic subgroup of order h: bins ``B h + 2`` to ``B h + B - 2``,
  summed and shifted alike.
* Active power of order h: ``(Vr Ir + Vi Ii) >>> 3`` at bin ``B h``, signed
  32 bits. Reactive power: ``(Vi Ir - Vr Ii) >>> 3``.

The post-processor has one pipelined multiplier pair, and it takes the
window's system (50 or 60 Hz) from the configuration of the window's last
sample.

Acquisition configuration
-------------------------

``ha_acq_config`` holds the ``clk_acq`` copy of ``BYPASS``, ``SYSTEM_60HZ``
and ``FLL_CHANNEL`` and the 2-bit configuration number. A reset of
``clk_acq`` sets the number to 0. It steps by one on each change of
``BYPASS`` or ``SYSTEM_60HZ`` and on each loss of lock while the
interpolators are in use. The control word that the register side sends
again after a reset of ``clk_acq`` steps it once if it sets ``BYPASS`` or
``SYSTEM_60HZ``. The first sample after a reset of either
domain carries the start bit, and the ring writer then restarts its windows,
so that no window mixes samples from before and after a reset, and the count
of twelve for the 200 ms value restarts.

Resets and clocking
-------------------

Each domain's reset is asserted asynchronously and released by
``ha_reset_sync`` (two stages). With ``test_mode`` high the domain's reset is
taken from its port. Where one domain's reset reaches another, it clears the
first stage of an ``ha_reset_sense``, so a pulse of any length is caught, and
two more stages take it to the receiving clock. The sample FIFO's write side
takes the core reset through a reset synchronizer that it clears whole, and
its decisions and ``smp_ready`` take it from the ``clk_acq`` register
``write_online`` behind that synchronizer. Every signal that a reset can
change between the edges of another domain's clock passes a register of
that domain before it reaches its logic, with two exceptions. The
``EVENTS`` clear strobes from ``clk_axi`` each decide only their own flag,
so a ``clk_axi`` reset at a clearing edge either clears that flag or leaves
it, as a write lost to the reset would. The ``clk_core`` status registers
that a register read returns reach ``axi_rdata`` through the read
multiplexer alone, so a read whose data is loaded at the ``clk_axi`` edge
that the fall of ``rst_core_n`` meets can return any mix of the old bits
and 0 (see :doc:`interface`, Register access). ``ha_clock_controller`` at the roots of ``clk_core`` and
``clk_acq`` passes the functional clock with ``test_mode`` low (and
``scan_clk`` low or running, see :doc:`interface`), switches
glitch-free to ``scan_clk`` when ``test_mode`` and ``scan_en`` are high, and
after ``scan_en`` falls gives exactly two pulses at the functional period,
then holds the clock low until ``scan_en`` rises. ``ha_clock_mux`` selects
``scan_clk`` for ``clk_axi`` registers under ``test_mode``. Clock gates are
``ha_clock_gate`` around ``sg13g2_slgcp_1``, with the test enable from
``scan_en``.
