Interface
=========

This page gives everything that can be seen at the ports and registers of
``harmonic_analyzer``. You can verify the block from it alone. The
algorithms behind the values are in :doc:`specification`.

Ports
-----

Sign-off drives every input with ``sg13g2_buf_4`` and loads every output
with 20 fF. Budgets count from the mean clock arrival at the block's
registers.

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock, 101.376 MHz (9.864 ns)
   * - ``clk_acq``
     - in
     - Acquisition clock, 98.304 MHz (10.172 ns), asynchronous to ``clk_core``
   * - ``clk_axi``
     - in
     - Register clock, 50.688 MHz, ``clk_core`` divided by two outside the
       block, rising edges aligned with ``clk_core``
   * - ``scan_clk``
     - in
     - Test clock, 25 MHz, asynchronous. It must be low or running whenever
       ``test_mode`` is low. Held high from power-up, it leaves the scan
       gate latch of each clock controller in its power-up state, which can
       hold ``clk_core`` and ``clk_acq`` stopped
   * - ``rst_core_n``, ``rst_acq_n``, ``rst_axi_n``
     - in
     - Active-low reset of each domain, asserted asynchronously, released
       through a two-stage synchronizer in the domain
   * - ``test_mode``
     - in
     - Low in functional operation. High in shift and capture
   * - ``scan_en``
     - in
     - Shift enable. It also reaches the test enables of the clock gates and
       the scan flops, so it must be low in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - Scan chain inputs and outputs, on ``scan_clk`` during shift. The
       chains are stitched in layout, and the RTL ties ``scan_out`` low

.. list-table:: Data ports
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Budget
     - Description
   * - ``smp_valid``
     - in
     - ``clk_acq``
     - 4.6 ns input
     - A sample is offered
   * - ``smp_channel[2:0]``
     - in
     - ``clk_acq``
     - 4.6 ns input
     - Channel 0 to 3 are voltages V1 to V4, 4 to 7 the currents I1 to I4
   * - ``smp_data[23:0]``
     - in
     - ``clk_acq``
     - 4.6 ns input
     - Two's complement sample
   * - ``smp_ready``
     - out
     - ``clk_acq``
     - 4.6 ns output
     - The block takes the sample in a cycle where ``smp_valid`` and
       ``smp_ready`` are both high
   * - ``wave_in[159:0]``
     - in
     - ``clk_acq``
     - 5.1 ns input
     - Disturbance recorder waveform bus, passed through
   * - ``wave_out[159:0]``
     - out
     - ``clk_acq``
     - 4.6 ns output
     - ``wave_in`` delayed by exactly two ``clk_acq`` cycles
   * - ``rec_valid``
     - out
     - ``clk_core``
     - 4.1 ns output
     - A record is offered
   * - ``rec_data[63:0]``
     - out
     - ``clk_core``
     - 4.1 ns output
     - Record, see `Records`_
   * - ``rec_last``
     - out
     - ``clk_core``
     - 4.1 ns output
     - High with the last record of a window
   * - ``rec_ready``
     - in
     - ``clk_core``
     - 4.1 ns input
     - The receiver takes the record in a cycle where ``rec_valid`` and
       ``rec_ready`` are both high
   * - ``axi_*``
     - both
     - ``clk_axi``
     - 8.1 ns input and output
     - AXI4-Lite slave, see `Register access`_

The AXI4-Lite port has the usual channel signals: ``axi_awvalid``,
``axi_awready``, ``axi_awaddr[11:0]``, ``axi_awprot[2:0]``, ``axi_wvalid``,
``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``,
``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``,
``axi_araddr[11:0]``, ``axi_arprot[2:0]``, ``axi_rvalid``, ``axi_rready``,
``axi_rdata[31:0]`` and ``axi_rresp[1:0]``. The protection bits are ignored.

Sample input
------------

The stream is an ordinary valid/ready stream. ``smp_valid``, ``smp_channel``
and ``smp_data`` must stay stable while ``smp_valid`` is high and
``smp_ready`` is low. The source sends each of the eight channels once in
every sample instant, channel 0 first, then the next instant. The order 0 to
7 is the usual one, but channels 1 to 7 may come in any order within an
instant. The block places every sample by the count of its own channel since
acquisition started, so such an instant gives the same records as the order
0 to 7. The block does not check the order beyond the rules below. A channel
that is left out of an instant or sent twice shifts that channel's later
samples by one instant against the other channels until the next restart,
and a window closes only when every channel has reached its end.

* After ``rst_acq_n`` is released, and after a change of ``BYPASS``, the
  block takes and discards every sample until the first sample of
  channel 0. Acquisition restarts with that sample.
* After ``rst_core_n`` alone, the acquisition side keeps its state. Once the
  FIFO is back online, resampled samples are dropped up to the next one of
  channel 0, which carries the start bit.
* ``smp_ready`` is low while either ``clk_acq`` or ``clk_core`` logic is in
  reset, and until both are out of reset and the sample FIFO has been cleared.
  It changes only at ``clk_acq`` edges. When ``rst_core_n`` is asserted,
  ``smp_ready`` goes low at the first ``clk_acq`` edge after it (the second
  if the register that takes the reset resolves late), so a sample can still
  be taken at that edge, and it stays low from then on while ``clk_core``
  logic is in reset.
* With the interpolators in use, ``smp_ready`` is low while the interpolator
  engine computes a round (128 cycles) and while the history memory is busy.
  A sample can then wait up to 130 ``clk_acq`` cycles.
* In bypass, one sample is taken in every cycle while the FIFO and the ring
  have space.
* Samples are not taken while ``ENABLE`` is clear, or while the
  interpolators are in use and ``COEFFICIENTS_VALID`` is clear. The FIFO
  then stays empty.

Waveform bus
------------

``wave_out`` equals ``wave_in`` two ``clk_acq`` cycles earlier. The two
register stages (``wave_delayed`` and ``wave_out`` in ``ha_wave_bus``) have
no reset and no enable, so the bus passes data during every reset. In
capture mode the stages capture like every other register. Bit ``i`` of
``wave_in`` enters on the west edge and bit ``i`` of ``wave_out`` leaves on
the east edge at the same height, with bit 0 southmost, on Metal3 for even
and Metal5 for odd bits at a 0.42 um pitch. The pin order is in
:doc:`integration`.

Records
-------

Each window of 1,536 resampled samples per channel gives 1,208 records, 302
for each voltage/current pair, in pair order 0 to 3. Within a pair, for
order h from 0 to 50, the records are:

#. harmonic subgroup of the voltage, order h
#. harmonic subgroup of the current, order h
#. active power, order h (h of 1 and more)
#. reactive power, order h (h of 1 and more)
#. interharmonic subgroup of the voltage, order h (h of 49 and less)
#. interharmonic subgroup of the current, order h (h of 49 and less)

.. list-table:: Record fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - type
     - 0 harmonic subgroup, 1 interharmonic subgroup, 2 active power,
       3 reactive power
   * - 61:59
     - channel
     - Channel 0 to 7 for subgroups, pair 0 to 3 for power
   * - 58:53
     - order
     - 0 to 50
   * - 52:42
     - window
     - Window count, modulo 2,048
   * - 41
     - report
     - The window is a reported 200 ms value (every twelfth clean window)
   * - 40
     - invalid
     - The window is not clean, see `Windows`_
   * - 39
     - system
     - 0 for 50 Hz, 1 for 60 Hz, from the window's own configuration. A
       window that mixes 50 Hz and 60 Hz samples, which is never clean,
       takes the system of its last sample's configuration
   * - 38:32
     - reserved
     - 0
   * - 31:0
     - value
     - Unsigned for subgroups, two's complement for power

The value scales are given in :doc:`specification`. ``rec_last`` is high
with the last record of pair 3. The stream holds ``rec_valid`` and the record
stable until ``rec_ready`` is high. Back-pressure stalls the post-processor
and, if it lasts, the FFT and the ring. Records are never dropped.

Windows
-------

A window is closed when every channel has advanced 128 samples since the
previous one and at least 1,536 samples have been taken since acquisition
started. Window counts start at 0 after a reset of ``clk_core`` and step by
one for each window.

A window is clean when all of its samples carry the same configuration
number and the lock bit. The configuration number steps by one when
``BYPASS`` or ``SYSTEM_60HZ`` takes a new value, and when the
frequency-locked loop loses lock while the interpolators are in use. A reset
of ``clk_acq`` sets it to 0, and the copy of ``CONTROL`` that the register
side sends again after the reset steps it once if that copy sets ``BYPASS``
or ``SYSTEM_60HZ``. In bypass the lock bit is always set. Every
record of a window that is not clean has the invalid bit set. The count of
twelve for the 200 ms value restarts at the first clean window after a
window that was not clean, and that window is the first of twelve: its
twelfth clean window, counted from it, carries the report bit.

Register access
---------------

Addresses are byte addresses. Every register is 32 bits wide and word
aligned. Address bits 1:0 are ignored, so an access reaches the word that
holds its byte address, and a table write to 0x401 writes entry 0 whole.
``axi_wstrb`` is honoured for registers and ignored for the tables,
which are always written whole. Every writable register bit lies in byte 0,
so only ``axi_wstrb[0]`` has an effect. An address outside the map returns SLVERR
and writes nothing. The slave handles one transaction at a time, and a read
and a write that arrive in the same cycle are taken write first.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4841_0102
     - Block identifier and version of the programming model of the base
       layout. It changes when a new base adds a register or changes the
       meaning of one. A metal revision cannot change it, so it keeps
       ``ID`` and is named by ``REVISION``. 0x4841_0102 names release 2.1
       and its metal revisions, such as 2.2, with ``REVISION``.
       0x4841_0101 names releases 1.1, 1.2 and 2.0, which share one
       register map without ``REVISION``. 0x4841_0100 names release 1.0,
       which has no ``EVENTS`` register
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x0000_0000
     - Bit 0 ``ENABLE``, bit 1 ``BYPASS``, bit 2 ``SYSTEM_60HZ``,
       bits 5:4 ``FLL_CHANNEL``
   * - 0x008
     - ``TABLES``
     - RW
     - 0x0000_0000
     - Bit 0 ``COEFFICIENTS_VALID``, bit 1 ``TWIDDLES_VALID``
   * - 0x00C
     - ``STATUS``
     - RO
     - see below
     - Bit 0 ``ACQ_READY``, bit 1 ``CORE_READY``, bit 2 ``LOCKED``,
       bit 3 ``FFT_BUSY``. Bits 5:4 the configuration number of the last
       hop of the last closed window, bit 6 set when all of that window's
       hops were locked, bit 7 set when it was clean
   * - 0x010
     - ``FLL_STEP``
     - RO
     - 0
     - Resampling step, unsigned Q4.20. It reads 0 from a reset of
       ``clk_axi`` until the first snapshot, which then gives the loop's
       step (0x0064_0000, nominal 6.25, until the loop first moves it)
   * - 0x014
     - ``FLL_PERIOD``
     - RO
     - 0
     - Last measured count of samples in 10 (50 Hz) or 12 (60 Hz)
       fundamental cycles, 14 bits. A count above 16,383 reads 16,383 and
       is out of range. After a reset of ``clk_acq`` it reads 0 until the
       loop's first count ends, and a restart of the loop keeps the last
       count
   * - 0x018
     - ``WINDOWS``
     - RO
     - 0
     - Windows closed since the reset of ``clk_core``
   * - 0x01C
     - ``TRANSFORM_CYCLES``
     - RO
     - 0
     - Bits 15:0 cycles of the last transform, bits 31:16 the largest since
       the reset of ``clk_core``
   * - 0x020
     - ``WRITEBACK_CYCLES``
     - RO
     - 0
     - Bits 7:0 the largest distance in cycles from a working-store read to
       the write-back of that word since the reset of ``clk_core``
   * - 0x024
     - ``EVENTS``
     - W1C
     - 0
     - Sticky window events. Bit 0 ``INVALID_WINDOW``, set when a window
       closes that is not clean. Bit 1 ``UNLOCKED_WINDOW``, set when a
       window closes in which not every hop was locked (the window's
       ``STATUS`` bit 6 low). Bit 2 ``REPORT_WINDOW``, set when a window
       closes that carries the report bit (see `Windows`_), from
       ``REVISION`` 1. Bits 31:3 read 0, and so does bit 2 while
       ``REVISION`` reads 0. Writing 1 to a bit clears it, writing 0
       leaves it. Release 1.0 lacks this register and answers SLVERR at
       0x024
   * - 0x028
     - ``REVISION``
     - RO
     - see text
     - Bits 3:0 the revision of the layout (see below). Bits 31:4 read 0.
       A write answers SLVERR and changes nothing. Releases before 2.1
       answer SLVERR at 0x028
   * - 0x02C to 0x3FC
     - reserved
     - none
     - none
     - Outside the map, SLVERR for reads and writes
   * - 0x400 to 0x7FC
     - twiddle table
     - RW
     - none
     - Entry r at 0x400 + 4r, r from 0 to 192. Bits 15:0 cosine,
       bits 31:16 sine, each Q1.15. Entries 193 to 255 are stored and unused
   * - 0x800 to 0xFFC
     - coefficient table
     - RW
     - none
     - Entry i at 0x800 + 4i, i from 0 to 511, in bits 15:0 (Q1.15).
       Bits 31:16 read as 0

``CONTROL`` and ``TABLES`` belong to the ``clk_axi`` domain, ``EVENTS`` to
the ``clk_core`` domain (see `Window events`_). ``LOCKED``,
``FLL_STEP`` and ``FLL_PERIOD`` are snapshots that the acquisition bridge
takes over and over. A reset of ``clk_axi`` clears them, and they keep the
last snapshot while ``clk_acq`` is in reset. ``WINDOWS``,
``TRANSFORM_CYCLES``, ``WRITEBACK_CYCLES``, ``EVENTS`` and ``STATUS`` bits 3
and 7:4 are read directly from the ``clk_core`` domain, which is synchronous to
``clk_axi``. They read 0 while ``clk_core`` is in reset and are not cleared
by a reset of ``clk_axi``. Because ``rst_core_n`` clears them between
``clk_axi`` edges, a read whose data is taken at the ``clk_axi`` edge that
the fall of ``rst_core_n`` meets can return any mix of the register's old
bits and 0 (a ``WINDOWS`` value of 15 can read as 5, for example). In the
same way, a write of 1 to an ``EVENTS`` bit that ``rst_axi_n`` cuts off
within its write cycle either clears that flag or leaves it, as a write lost
to the reset would. ``ACQ_READY`` and ``CORE_READY`` come through
two-stage synchronizers, and ``CORE_READY`` behind a stage that the core
reset clears, so a reset of any length shows. After a reset of ``clk_axi``,
``ACQ_READY`` reads 0 until the acquisition side has answered it. Every status register, and ``EVENTS`` for reads and
writes, answers OKAY at any time.

``ID`` and ``REVISION`` are constants, which no reset changes. ``REVISION``
is wired in the layout from tie cells, one pair for each bit, so that a
change of the metal and via layers alone can give a new value (see
doc/integration.rst).

.. list-table:: ``REVISION`` values
   :header-rows: 1

   * - ``REVISION``
     - Release
     - ``REPORT_WINDOW``
     - Fast grade (``clk_core`` at 115.2 MHz)
   * - 0
     - 2.1
     - no
     - no
   * - 1
     - 2.2, metal revision 1 of 2.1
     - yes
     - no
   * - 2
     - 3.0
     - yes
     - allowed

``REPORT_WINDOW`` is present from ``REVISION`` 1 on, and the fast grade from
``REVISION`` 2 on. A die reading 0 or 1 must run ``clk_core`` at the nominal
101.376 MHz at most.

The acquisition side takes ``BYPASS``, ``SYSTEM_60HZ`` and ``FLL_CHANNEL`` in
every ``clk_acq`` cycle in which the interpolator engine neither computes a
round nor starts one. That is at the end of the round that is running,
before the next one, and at once in bypass. The configuration number steps
only when a value taken differs from the one in force, so a change that is
undone before it is taken counts for nothing. The ring writer takes
``SYSTEM_60HZ`` from ``CONTROL`` with the first sample that carries the start
bit or a new configuration number. ``ENABLE`` low stops the sample input
after the current sample and holds ``smp_ready`` low. Windows in progress
then finish.

Window events
-------------

``EVENTS`` keeps a flag for each kind of window that firmware reading
``STATUS`` at a slower rate would miss. A window closes at a ``clk_core``
rising edge, the edge at which ``WINDOWS`` steps by one and ``STATUS`` bits
7:4 take the window's values. At the same edge ``INVALID_WINDOW`` is set if
the window is not clean, ``UNLOCKED_WINDOW`` if not every hop of it was
locked, and ``REPORT_WINDOW`` if it carries the report bit. A flag stays set
until it is cleared by a write or by a reset of ``clk_core``. Firmware that
aggregates the 200 ms values polls ``REPORT_WINDOW`` and clears it, so that
it learns of each new value even when it polls less often than windows
close.

In bypass, with the sample FIFO empty and no earlier window waiting for the
FFT, a window closes at the sixth ``clk_core`` rising edge after the FIFO
write of the channel 7 sample that completes it. The FIFO write is at the
second ``clk_acq`` rising edge after the edge at which the block takes that
sample (``smp_valid`` and ``smp_ready`` high). Depending on the phase of the
two clocks, the close is therefore the eighth or the ninth ``clk_core`` edge
after the take. A ``clk_core`` edge that falls within the setup time of the
FIFO pointer synchronizer after the write may or may not count.

A write is accepted at the ``clk_axi`` rising edge at which ``axi_awready``
and ``axi_wready`` rise. They stay high for one ``clk_axi`` cycle, the write
cycle, which spans two ``clk_core`` cycles: its middle ``clk_core`` edge
and the edge that ends it, which is also the next ``clk_axi`` edge. The
outcome of a write to ``EVENTS`` is:

.. list-table:: Writes to ``EVENTS``
   :header-rows: 1

   * - Write
     - Outcome
   * - ``axi_wstrb[0]`` high, bit n of ``axi_wdata`` set (n = 0, 1 or 2)
     - Flag n is cleared at the middle edge of the write cycle, and only
       there. A window that closes at the middle edge or later sets its flag
       again, because at one edge a set wins over the clear. A window that
       closed at the accepting edge or earlier stays cleared
   * - ``axi_wstrb[0]`` high, bit n of ``axi_wdata`` clear
     - Flag n is unchanged
   * - ``axi_wstrb[0]`` low
     - Every flag is unchanged
   * - Any of these while ``clk_core`` is in reset
     - Nothing changes, and the flags read 0

Every write to ``EVENTS`` answers OKAY, with ``axi_bvalid`` rising at the
edge that ends the write cycle. A read is accepted at the ``clk_axi`` edge
at which ``axi_arready`` rises, and ``axi_rvalid`` rises one ``clk_axi``
cycle later. The read returns the flags as they stand after the middle edge
of the cycle in which ``axi_arready`` is high, as a read of ``WINDOWS``
does, so a window that closes at the edge that ends that cycle shows in the
next read.

Tables and engines
------------------

The interpolators run only while ``COEFFICIENTS_VALID`` is set, and the FFT
starts a transform only while ``TWIDDLES_VALID`` is set. Software writes a
table while its valid bit is clear, then sets the bit.

.. list-table:: Requests that meet on one resource
   :header-rows: 1

   * - Case
     - Outcome
   * - Table read or write while its valid bit is set
     - SLVERR, nothing is written, the read data is 0
   * - Twiddle table access while its valid bit is clear and a transform
       started earlier is still running
     - SLVERR. Clearing the bit stops new transforms only
   * - Coefficient table access while its valid bit is clear
     - Waits for the end of the interpolator round, then OKAY
   * - Write and read of one register in the same cycle
     - The write completes first, the read returns the new value
   * - Write to a read-only register
     - SLVERR, nothing changes
   * - Clearing write of ``EVENTS`` in the ``clk_axi`` cycle in which a
       window closes, at either of its two ``clk_core`` edges
     - The flag of that window stays set
   * - Clearing write of ``EVENTS`` accepted at or after the ``clk_axi``
       edge at which a window closes
     - The flag is cleared, and the next window that is not clean, not
       locked or a report window sets it again
   * - Read of ``EVENTS`` in the ``clk_axi`` cycle in which a window closes
     - The flags after the middle ``clk_core`` edge of the cycle in which
       ``axi_arready`` is high
   * - Access to ``EVENTS`` while ``clk_core`` is in reset
     - OKAY. A read returns 0, and a write changes nothing
   * - Write of ``TABLES`` while a table access is waiting
     - Cannot happen. The slave takes one transaction at a time

Resets
------

Each domain can be reset alone. While a domain's reset is low, and for the
cycles its synchronizer takes afterwards, its logic is in reset.

.. list-table:: Reset of one domain
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_acq_n``
     - The sample input, loop, interpolators and FIFO write side restart.
       The FIFO empties. The first sample after the reset carries the start
       bit, so the ring writer restarts its windows: the next window closes
       1,536 samples per channel later, no window mixes samples from before
       and after the reset, and the count of twelve restarts
   * - ``rst_core_n``
     - The FIFO read side, ring, window count, ``EVENTS``, FFT and
       post-processor restart. Pending and partly sent records are lost, ``rec_valid``
       falls with the reset and stays low until a window completes. The
       acquisition side holds ``smp_ready`` low from the edge that
       `Sample input`_ gives and clears the FIFO
   * - ``rst_axi_n``
     - ``CONTROL`` and ``TABLES`` return to 0, and so do the acquisition
       side's copies of them while ``clk_axi`` is in reset, so the engines
       stop at the end of their current round or transform. In bypass or at
       60 Hz the reset is therefore a change of ``BYPASS`` or
       ``SYSTEM_60HZ``. The configuration number steps, and a change of
       ``BYPASS`` restarts the engine. The later write of ``CONTROL`` that
       sets them again is another such change. An AXI transaction in
       progress is lost. A coefficient access that the reset cuts off gets
       no answer from the acquisition side, which reports ready again only
       once that access has ended and the register side has seen its ready
       status low. Until then a new coefficient access waits while
       ``clk_acq`` logic stays out of reset, at most one interpolator round
       (130 ``clk_acq`` cycles) and ten cycles of each clock after
       ``rst_axi_n`` is released. If ``clk_acq`` logic is in reset at the
       release or enters it during the wait, the access ends with SLVERR as
       in the SLVERR window below. Once ready returns, the register side sends
       ``CONTROL`` and ``TABLES`` again. ``EVENTS`` keeps its flags, but
       for one that a write cut off by the reset was clearing (see
       `Register access`_)

.. list-table:: SLVERR window of table accesses
   :header-rows: 1

   * - Table
     - Domain
     - SLVERR from
     - SLVERR until
   * - Coefficients
     - ``clk_acq``
     - the second ``clk_axi`` edge after ``rst_acq_n`` falls (the third
       if the synchronizer resolves late)
     - two to three ``clk_axi`` edges after the acquisition side reports
       ready, which is at least four ``clk_acq`` edges after ``rst_acq_n``
       rises and only after the ``clk_axi`` side has dropped every request
       raised before the reset
   * - Twiddles
     - ``clk_core``
     - the second ``clk_axi`` edge after ``rst_core_n`` falls (the third
       if the synchronizer resolves late)
     - three ``clk_axi`` edges after the core side leaves reset, which is
       two ``clk_core`` edges after ``rst_core_n`` rises

An access accepted at the edge in the "SLVERR until" column, which ends the
window, answers OKAY.

A coefficient access that is waiting for the acquisition side when its ready
status falls ends with SLVERR. The acquisition side acts only on a request
that it sees after its own reset has ended, so a table word is written
either completely before the reset or not at all. A twiddle access that is
waiting for the core side when ``rst_core_n`` falls ends with SLVERR in the
same way, and the core side never acts on it after its reset. In the first cycle after
each reset, every port is in its reset state: ``smp_ready``, ``rec_valid``,
``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
``axi_rvalid`` are low.

Test modes
----------

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - functional clocks
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` on every register
   * - ``capture``
     - 1
     - 0
     - two functional-period pulses on ``clk_core`` and ``clk_acq``
       registers, ``scan_clk`` on ``clk_axi`` registers

With ``test_mode`` high the reset ports reach the registers directly, and the
tester holds them high. There are 16 chains, listed in :doc:`integration`.
