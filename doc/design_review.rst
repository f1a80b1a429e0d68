Design review
=============

The plan was reviewed against the requirements before design work started,
by readers who had no part in it and worked concrete cases through it. A
second set of cases came later from a reading of the plan and the
requirements. Every fault that was shown with a failing case is listed here
with its fix and the test or run that covers it. Severity is serious where
the block would give wrong results or miss a requirement, and minor where it
would cost margin or throughput.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In bypass at one sample a cycle a hop arrives in about 1,056 cycles
       while a window needs four transforms, so four windows queue and the
       newest finishes about 1.24 ms after its last sample.
     - serious
     - The ring writer does not take the sample that completes a window
       while another closed window waits, so at most one waits. The
       estimate was 8T + 1,300 cycles. The bench measured up to 600 us
       (about 60,800 ``clk_core`` cycles) in ``bypass``, more than the
       estimate, and 656 us under record back-pressure, both within 1 ms.
     - bench run ``bypass`` (eight windows, largest
       ``record_latency_ns``)
   * - R2
     - Reading a butterfly's four words every second cycle puts the fourth
       read at cycle 7 and the write-back of the first at cycle 15.
     - serious
     - Each lane reads its four words on consecutive cycles and writes them
       back in order eleven cycles after each read, the lanes four cycles
       apart.
     - RTL assertion and the ``WRITEBACK_CYCLES`` counter, printed as
       ``FIGURE writeback_cycles`` by every run
   * - R3
     - A reset of ``clk_core`` alone clears the read pointer while the write
       pointer stays, so the reader sees 20 entries in a 16-entry FIFO.
     - serious
     - Both pointers reset when either domain resets, ``smp_ready`` and the
       read side stay off until both are out of reset, and a start bit
       realigns the ring.
     - bench runs ``reset_acq`` and ``reset_core``, RTL assertion on equal
       counts of channels p and p + 4
   * - R4
     - After a change of bypass or 50/60 Hz the next eleven windows mix
       samples of both settings and go out unmarked.
     - serious
     - Every sample carries a configuration number. Records of a window with
       mixed numbers carry the invalid bit, the bin map comes from the
       window's own number, and the count of twelve restarts.
     - bench run ``settings``
   * - R5
     - Shifting a 0 into a reset synchronizer resets the domain during
       shift, and a pattern bit can reset it in capture.
     - serious
     - With ``test_mode`` high each domain's reset comes from its port.
     - scan shift simulation through every chain, four-state reset run
   * - R6
     - With a phase accumulator for each channel a step taken between a
       voltage and its current delays one against the other for good.
     - serious
     - One phase accumulator serves all eight channels, and a new step is
       taken only at the start of a round.
     - bench run ``fll_step``, RTL assertion of one phase for a round
   * - R7
     - The first radix-2² pass has three groups, so group 2 runs on one lane
       and the pass takes 1,024 cycles.
     - minor
     - Group 2 is split between the lanes at pairs m and m + 32, with lane
       1's twiddles rotated by ``W_8^j``.
     - ``TRANSFORM_CYCLES`` counter, RTL assertion of one twiddle access a
       cycle
   * - R8
     - The radix-3 pass reads its pair's ring bank every cycle, so ring
       writes block the FIFO while the ring has space.
     - minor
     - Ring writes take priority and the radix-3 pass waits. It takes 1,024
       cycles plus one for each such write.
     - bench run ``bypass`` (cycles with ``smp_ready`` low)
   * - R9
     - The north macro row fills about 2,920 um of a core near 3,070 um, and
       an early draft put ring banks and clock pins where they do not fit.
     - minor
     - Ring banks sit east of the interpolator memories with a gap on each
       edge for the AXI and clock pins. The rows are measured against the
       outline, and the north working-store bank moves inside if needed.
     - CI layout check (macro edges, orientation, pin sides)
   * - R10
     - ``A_DIN`` and ``A_BM`` of the SRAMs need up to 0.99 ns of hold at the
       slow corner against about 0.3 ns from a nearby register.
     - minor
     - Hold delay cells on those pins are counted in the placed cell
       estimate.
     - hold reports on SRAM inputs at both corners
   * - R11
     - The inside working-store bank was drawn above the lane channel while
       the lanes sat between it and the north bank.
     - minor
     - The inside bank is MX with pins facing north, below the lanes.
     - CI layout check (macro orientation)
   * - R12
     - A coefficient write raised just before ``rst_acq_n`` falls can
       complete with OKAY after the reset or land in the first cycles after
       it.
     - minor
     - Requests go to ``clk_acq`` only while its synchronized ready status
       is set, a waiting request ends with SLVERR when it falls, and
       ``clk_acq`` acts only on request edges seen after its reset.
     - bench run ``reset_acq`` (coefficient access across the reset and in
       the first cycle after it)
   * - S1
     - A reset of one domain in the middle of a channel round lets channels
       4 to 7 of one instant arrive first after the release, so every ring
       word pairs a voltage with a current of another instant.
     - serious
     - After a reset of either domain, samples are discarded up to the next
       channel 0 at the sample input and at the FIFO write side, and only
       that sample carries the start bit.
     - bench runs ``reset_acq`` and ``reset_core`` (records after the
       restart), RTL assertion on equal counts of channels p and p + 4
   * - S2
     - While the loop relocks, windows whose samples all carry the new
       configuration number count as clean although the step still moves.
     - serious
     - Each FIFO entry carries a lock bit (set in bypass). A window is clean
       only when all its samples are locked and carry one number, and the
       count of twelve restarts at the first such window.
     - bench runs ``workload`` and ``fll_step`` (windows before lock carry
       the invalid bit)
   * - S3
     - One complex multiplier in a lane has four issue slots before its
       last word must be written, but a gather needs six products, so word 3
       is written 13 cycles after its read.
     - serious
     - Each lane has two complex multipliers, one for each butterfly of the
       gather, and both lanes share the six twiddles of a period.
     - RTL assertion and ``FIGURE writeback_cycles``
   * - S4
     - A stall inside a four-word gather, for a bank taken by the unload or
       a pending write, pushes the write-back past eleven cycles.
     - serious
     - Lanes never stall inside a gather: the bank map (word mod 3) and the
       gather order keep the lanes off each other's banks in every cycle,
       the unload takes only the bank left free, and the lanes drain between
       passes so that no read meets a pending write.
     - RTL assertions on bank use and pending writes, ``FIGURE
       writeback_cycles``

Changes to the plan
-------------------

These decisions were made in the specification after the review and were
checked the same way, by working the cases through.

* The radix-3 pass runs on one lane and takes 1,024 cycles, because the ring
  bank gives one word a cycle and the twiddle memory one entry a cycle, which
  one lane at a gather every four cycles uses fully. A transform takes about
  4,940 cycles, within the 6,000 of the requirement.
* The lanes drain between passes (15 cycles each), so the hold of a read with
  a pending write is never needed.
* A start bit restarts the windows, so that no window mixes samples from
  before and after a reset of either domain.
