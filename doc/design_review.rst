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
       estimate was 8T + 1,300 cycles. In the release run (run 006) the
       bench measured 599.9 us (about 60,800 ``clk_core`` cycles) in
       ``bypass``, more than the estimate, and 599.9 us under record
       back-pressure (``backpressure``), both within 1 ms.
     - bench run ``bypass`` (eight windows, largest
       ``record_latency_ns``)
   * - R2
     - Reading a butterfly's four words every second cycle puts the fourth
       read at cycle 7 and the write-back of the first at cycle 15.
     - serious
     - The four words of a gather are read on consecutive cycles and
       written back in the same order eleven cycles after each read. Both
       lanes work on the same gather, and the gathers alternate between
       streams A and B, which run four cycles apart.
     - write-queue assertions, and the ``WRITEBACK_CYCLES`` counter, which
       every run requires to read 11 and prints as ``FIGURE
       writeback_cycles``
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
     - Group 2 is split between the streams, stream A at pair m and stream
       B at pair m + 32. Stream B's twiddles are stream A's rotated by
       ``W_8^j``, for both lanes.
     - ``TRANSFORM_CYCLES`` counter, RTL assertions of one twiddle memory
       access a cycle and of one stream's twiddle for a lane in a cycle
   * - R8
     - The radix-3 pass reads its pair's ring bank every cycle, so ring
       writes block the FIFO while the ring has space.
     - minor
     - Ring writes take priority and the radix-3 pass waits. A gather reads
       its three ring words in the first three of its four cycles. A write
       to the pair's bank in one of those cycles delays the pass by one
       cycle, and a write in the fourth cycle, which has no read, costs
       nothing. The pass takes 1,024 cycles plus one for each write that
       meets a read.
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
     - Both lanes take every gather, lane 0 the butterfly of the even points
       and lane 1 that of the odd points. Each lane has one complex
       multiplier, which takes the four outputs of its butterfly on
       consecutive cycles (output 0 at the unit twiddle), so word 3 is
       written back 11 cycles after its read. The two gathers of a period
       use the same six twiddles, three for each lane, and stream B takes
       them from the rotator.
     - RTL assertion that a gather enters the lanes only after the one
       before has left, and ``FIGURE writeback_cycles``
   * - S4
     - A stall inside a four-word gather, for a bank taken by the unload or
       a pending write, pushes the write-back past eleven cycles.
     - serious
     - A four-word gather never stalls. The bank map (word mod 3) and
       the gather order keep streams A and B off each other's banks in every
       cycle, and the unload is granted only a bank that is neither read nor
       written in its cycle. The lanes drain between passes, so no read
       meets a pending write.
     - RTL assertions on bank use and pending writes, ``FIGURE
       writeback_cycles``

Changes to the plan
-------------------

These decisions were made in the specification after the review and were
checked the same way, by working the cases through.

* The radix-3 pass runs on both lanes, one butterfly on each, with a gather
  of three ring words every four cycles. It takes 1,024 cycles, because a
  gather needs four twiddles and the twiddle memory gives one entry a cycle.
  A transform takes 4,930 cycles when no ring write meets a radix-3 read,
  within the 6,000 of the requirement.
* The lanes drain for 11 cycles after each of passes 1 to 4, the time from a
  read to its write-back, so the hold of a read with a pending write is never
  needed.
* A start bit restarts the windows, so that no window mixes samples from
  before and after a reset of either domain.
* Both gather streams pass through one pair of lanes, each with one complex
  multiplier, as described below.

Shared FFT datapath
~~~~~~~~~~~~~~~~~~~

Streams A and B, four cycles apart, pass through one pair of butterfly lanes.
Lane 0 takes the butterfly of the even points of every gather and lane 1 that
of the odd points. Each lane has one complex multiplier, which takes the
outputs of its butterfly on consecutive cycles. Every word read from the
working store is written back exactly 11 cycles after its read. Run 002
records the synthesis and placement of the change.

The change had a reading review of the RTL, which worked the cases below
cycle by cycle. No serious or minor fault was shown.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Covered by
   * - The read-to-write-back loop of 11 cycles, for words 0 and 3 of a
       gather
     - ``WRITEBACK_CYCLES`` at exactly 11 in every run (``FIGURE
       writeback_cycles``, goal ``bench_max_writeback_cycles`` of at most
       11, 11 in run 004), write-queue assertions
   * - Reuse of the lane registers by the next gather
     - RTL assertion that a gather enters the lanes only after the one
       before has left, records against the model in every run
   * - The bank map through every group change of passes 1 to 5
     - RTL assertions that a read and a write-back never share a bank and
       that no read finds its word pending, records against the model
   * - The grant of the unload
     - RTL assertions that the unload never shares a bank with a gather
       read or a write-back, in every run
   * - One twiddle memory read a cycle
     - RTL assertion of one twiddle memory access a cycle, bench run
       ``axi`` (table accesses during a transform)
   * - Reuse of a lane's twiddle registers between the streams
     - RTL assertion that the two streams never load one lane in one cycle,
       records against the model in every run
   * - Radix-3 gathers stalled by ring writes
     - bench run ``bypass``, whose ring writes meet radix-3 reads, with its
       records against the model
   * - The transform time, 4,930 cycles plus one for each ring write that
       meets a read
     - ``TRANSFORM_CYCLES`` between 4,864 and 6,000 in every run (``FIGURE
       transform_cycles``, goal ``bench_max_transform_cycles`` of at most
       6,000). Run 004 recorded 4,940 cycles, and the largest in run 002
       was 4,962.
   * - A reset of ``clk_core`` in mid-transform
     - bench run ``reset_core``
   * - Back-pressure on the records
     - bench run ``backpressure``
   * - A new window while two transforms are in flight
     - bench runs ``bypass`` and ``backpressure``

Two hazards were noted. The loop has no spare cycle, and stream B's twiddles
from the rotator are loaded into a twiddle register of lane 0 on the same
clock edge at which the multiplier takes stream A's twiddle from it. A
register stage added anywhere between the twiddle memory, the rotator, the
crossbar and the lanes therefore breaks the schedule. The schedule in
:doc:`specification` names the checks that catch such a change. No assertion
checks the timing of the twiddle registers directly, so a late twiddle shows
only in the records.

Power recovery (release 2.0)
----------------------------

The plan to cut the workload power of release 1.0 was reviewed before the
work, against the power report of 1.0 and the sign-off rules.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A power window over the phase in which the workload writes the
       coefficient table leaves out the interpolator memories' reads, and
       27.09 - 3.40 = 23.69 mW meets the goal with nothing changed. A slower
       design also lowers average power without saving energy.
     - serious
     - The power settings give the run by its arguments and a window from 0
       past the run's end, and the goals bound the workload's energy and
       its length as well as its power.
     - sign-off's power check on every attempt, with energy and workload
       length in runs 011 to 013
   * - P2
     - The release run does not record figures and compares with the
       record of 1.0, from which 2.0 is 27% off, beyond the 2% the record
       allows.
     - serious
     - The figures of the 2.0 layout are recorded in a run of their own and
       committed before the release run.
     - run 013 (record), and the record check of the release run
   * - P3
     - A placement estimate has no clock tree and no workload activity, so
       it sees neither the 5.10 mW of the trees nor the cycles in which a
       register holds.
     - serious
     - Every attempt is judged by sign-off's power check on its routed
       layout.
     - runs 011 to 013. Run 012 also shows the check's own limit with the
       macros' enables.
   * - P4
     - A gate on the sample input's skid register, whose enable comes from
       a port after a 4.6 ns input delay, moves its clock arrival against
       the other port registers (0.097 ns of port skew) and puts a clock
       gating check on a port path, to save about 0.1 mW.
     - minor
     - Port registers stay ungated: the sample input, the record output,
       the AXI holding registers and the waveform stages
       (:doc:`floorplan`, "Clock gating").
     - the port skew of sign-off's clock check and the own clock tree
       check, run 013
   * - P5
     - At the commits of 1.0 and 1.2 the bench and limits differ from the
       new lock, so a sign-off there fails the lock check.
     - minor
     - The README promises only that their layouts and hand-off views
       rebuild from their commits, and cites their release runs for the
       verdicts.
     - the README's release entries

Coefficient buffer
~~~~~~~~~~~~~~~~~~

Every channel of a round uses the same sixteen coefficients, so the
interpolator reads the coefficient memory only for channel 0 and keeps the
words in a buffer of sixteen gated words, from which channels 1 to 7 take
them at the same pipeline stage. The change had a review by a reader who
had no part in it, who worked the cases below through the RTL cycle by
cycle against the released interpolator and ran both side by side on
random stimulus (40 seeds in Verilator and 3 in the four-state simulator,
with stalls, table accesses, restarts, bypass and resets in mid-round). No
serious or minor fault was shown, and no output differed.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Covered by
   * - A normal round: channel 0's taps 0 and 15 fill the buffer from the
       memory, channel 1's tap 0 and channel 7's tap 15 take the word that
       the memory would have given, at the same edge
     - RTL assertion that every buffered word equals the table entry in the
       memory's model (186,368 buffer reads in ``workload``), records
       against the model in ``workload``, ``system60``, ``fll_step`` and
       ``settings``
   * - A halt of the issue by a waiting result, in channel 1, and that none
       can fall in channel 0 (channel 0's first result comes after its last
       tap)
     - ``settings`` (halts in channels 4 to 6), ``fll_step`` (a halt in
       channel 2, whose round lies in the compared window 2) and the RTL
       assertion. No bench run halts in channels 1 or 3 (see
       :doc:`verification`, "Release 2.1")
   * - A table write during a round, between rounds and in the cycle after
       the last tap: the access waits for the issue to end, no fill is
       started, and the next round refills the buffer from the new table
     - bench runs ``workload`` and ``axi`` for writes between rounds.
       ``system60`` writes a coefficient during a round before its case,
       and the write starts in the cycle after the round's last tap
   * - A table read at the same points: the answer takes the memory's
       word, never the buffer's
     - bench run ``axi`` (reads between rounds), and ``system60``, which
       reads a coefficient during a round before its case
   * - A restart, and a reset of ``clk_acq`` in mid-round: the buffer words
       have no reset, but every round's first sixteen read stages refill
       them at least 16 cycles before channel 1 reads them
     - ``settings`` (restarts), and ``system60``, which resets ``clk_acq``
       at tap 62 of a round and then compares its window
   * - Bypass, and ``COEFFICIENTS_VALID`` cleared during a round: no round
       starts, so no buffer word is loaded
     - ``bypass`` and ``reset_acq``
   * - Each new gate's enable covers every cycle in which a register behind
       it may change, and the history word is loaded at the edge that the
       memory write needs
     - bench runs, sign-off's slack check for the gates' setup checks
   * - Scan: every gate passes the clock with ``scan_en`` high, and the
       buffer words, without reset, take scan twins like every other flop
     - own check ``scan-shift`` on the final netlist

The reader noted three documents out of step with the RTL, which were
mended: the specification's description of the reads, the arguments of two
mutant survivors that assumed a read for every tap, and a comment. The
bench of release 2.1 reaches a table access during a round, a halt in
channel 2 and a reset in mid-round. Halts in channels 1 and 3 still rest
on the review's own simulation and the RTL assertion.

Metal-fix base (release 2.1)
----------------------------

Release 2.1 adds spare cells and the ``REVISION`` register, so that a later
fix can be made in the metal and via layers alone. The plan was reviewed
before it was filed (S1 to S6). The detailed design of the revision ties and
the spare groups in :doc:`floorplan` and :doc:`interface` then had a second
review, by a reader who had no part in it and worked a fix that needs a new
flop in the FFT sequencer, a revision bump, a group at the edge of a halo or
in a waveform fence, and the equivalence runs on the spare flops (V1 to
V11).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Spare scan flops left off the chains fail the layout check, the scan
       shift check and the targets check, and plain spare flops would put
       a flop on ``clk_core`` that shift can neither load nor read.
     - serious
     - Each spare flop is a scan flop on its domain's chain with ``Q`` fed
       back to ``D``. The own checks count the spare flops apart.
     - own checks ``scan-shift`` and ``targets`` on the final netlist
   * - S2
     - A spare flop with a tied clock is an unclocked register with
       unconstrained inputs, and a fix could not hang it on a leaf that
       already has eight sinks.
     - serious
     - Spare flops are placed before the clock trees are built and join
       their domain's tree as ordinary sinks. Their clock power is counted
       in the power goals.
     - sign-off's constrained, electrical and power checks
   * - S3
     - The bench already has the twelve runs that sign-off allows.
     - minor
     - New cases go into existing runs, which keep their stimulus.
     - sign-off's bench check
   * - S4
     - The four-state runs load only the clock gate and memory models, so
       the tie cells of ``REVISION`` leave the design unbuilt.
     - minor
     - ``tb/models`` holds models of both tie cells, listed wherever the
       clock gate's model is.
     - ``make bench4`` and ``make reset-x``
   * - S5
     - A metal fix cannot add the hold buffer that a short path into a
       spare flop may need at the fast corner.
     - minor
     - Each group holds delay cells. The skew aim applies within each
       functional domain, and the run record gives the fast-corner hold
       slack around the spare flops.
     - own clock check per domain, fast-corner hold in the release run
   * - S6
     - The reset check simulates the RTL, which holds no spare cells.
     - minor
     - The reset check covers the revision ties. The spare cells are
       covered by equivalence, scan shift and capture on the final netlist.
     - ``make reset-x``, sign-off's equivalence checks, own checks
       ``scan-shift`` and ``capture``
   * - V1
     - The bench still expected ``ID`` 0x4841_0101 and SLVERR at 0x028, and
       no test read ``REVISION``.
     - serious
     - The bench expects 0x4841_0102, reads ``REVISION`` after reset and
       after each domain's reset, and probes the reserved range at 0x02C.
     - bench runs ``axi``, ``reset_core``, ``reset_acq`` and
       ``reset_axi``, and sign-off's gate-level bench
   * - V2
     - Spare flops would fail the targets check, whose scan flop count must
       equal the synthesized flops, and the other own counts would mix
       spares in.
     - serious
     - Every own check that counts cells or flops counts ``spare_*`` apart.
     - own checks ``targets``, ``scan-shift``, ``clock-check`` and the
       layout check
   * - V3
     - The stitcher reuses a spare flop's loop net for the next flop's
       ``SCD``, so an untouchable loop net would block hold repair on that
       link in ``shift``.
     - serious
     - Only the tie nets are marked untouchable. The loop nets stay open to
       hold repair, whose buffers drive only the scan input.
     - sign-off's slack check in ``shift`` at the fast corner
   * - V4
     - A fix that uses a spare flop for a new register of the FFT sequencer
       keeps the name ``spare_<group>_flop_<n>``, while the resynthesized
       RTL names it after the register, so the equivalence checks cannot
       pair it.
     - serious
     - The fix renames the spare instance to the register's name, which no
       mask carries. If sign-off's ``[frozen]`` check compares names, the
       spares that the fix uses go under ``except`` with that reason
       (:doc:`integration`).
     - not tested in release 2.1, which makes no fix. It falls to the first
       metal fix and its sign-off run.
   * - V5
     - No stage makes a metal-only change. The timing ECO and route stages
       resize, buffer and insert diodes, which ``base_layers`` forbids, and
       a long new wire into a spare input cannot get a new diode.
     - serious
     - Each group holds an antenna diode, tied until a fix uses it. The
       procedure for a metal-only change is written in
       :doc:`integration`. Its script is left to the first metal fix.
     - the layout check's group contents. The procedure itself is not
       tested in release 2.1.
   * - V6
     - No layout check showed that each ``REVISION`` bit is a net from its
       tie cell to the read logic.
     - serious
     - ``make revision-check`` checks each bit on the final layout and
       netlist, and on the placed layout in CI. It passes a bit on either
       tie when the RTL gives that value.
     - ``make revision-check-fault``, in which a folded bit fails
   * - V7
     - One ``dlygate4sd1_1`` (about 0.1 ns at the fast corner) serves two
       flops, while the trees' skew and the 2.0 hold repair, which chose
       ``dlygate4sd3_1`` 292 times, point to larger needs.
     - serious
     - Each group holds one ``dlygate4sd1_1`` and one ``dlygate4sd3_1``.
     - the layout check's group contents, and the fast-corner hold slack
       around the spare flops in the release run
   * - V8
     - Spares were marked only after legalization, and the plan did not say
       that ``SCE`` and the clock pin are joined before the chains are
       stitched.
     - minor
     - The spare logic cells and their tie nets are marked before the
       placement stage's first repair, the revision ties as they are
       placed, and the flops right after their tree is built. ``SCE`` and
       the clock pin are joined when a group is made, before the stitcher
       sorts the flops.
     - the layout check (clock domain, ``SCE``, chain and fixed items)
   * - V9
     - A group in a waveform fence or its legalization against a halo could
       push cells out of the fence or off the rows.
     - minor
     - The free-row query skips rows in a fence, and no group is placed in
       one. A fix to a waveform stage uses the nearest group outside its
       fence, at most 371 um away. The memories' pin channels were not
       excluded.
     - the layout check (every group complete and fixed, nearest group
       distance)
   * - V10
     - Eight inputs to a tie reach the Liberty fanout limit of 8, so a fix
       could not take another constant from the group.
     - minor
     - At most six inputs to a tie, with a second ``tiehi`` left free.
       Spare flops stay on the free root, and an enable uses the spare
       ``mux2`` in front of ``D``.
     - the layout check's tie item
   * - V11
     - The plan gave no grid pitch, group count or area, no rule for a
       group near the register slave and no spare table, and the interface
       pointed to an integration note on ``REVISION`` that did not exist.
     - minor
     - :doc:`floorplan` derives the grid, count and area, a group stands at
       the centre of the slave's flops, the hand-off holds
       ``spare_cells.csv``, and :doc:`integration` describes a revision
       change.
     - the layout check's slave group item, ``make handoff``

Metal revision 1 (release 2.2)
------------------------------

Release 2.2 adds ``REPORT_WINDOW`` to ``EVENTS`` in the metal and via layers
of the 2.1 layout. The plan was reviewed before any work on it (M1 to M8).
The detailed design in ``eco/README.rst`` (at commit ``9907452``, where
the 2.2 revision's scripts stay), with the gate-level change on
named spare cells, the nets found by function and the first equivalence
run, then had a second review by a reader who had no part in it. The reader
worked a clear at the edge of a report window, a ``clk_core`` reset during a
write, the longest new net at the slow corner, hold into the new flops at
the fast corner in every mode and the equivalence run, and checked the
revised netlist's new cones on every input combination (F1 to F8). The
layout of the fix had been routed once for that run, and was routed again
after the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Only the ``bypass`` case has a report window, its window 11, and no
       run went that far, so no run could see the flag set. The count
       across an unclean window needs at least 13 windows.
     - serious
     - Every read of ``EVENTS`` checks bit 2 against the model, and the
       runs that need it go on to window 11, as :doc:`verification`
       gives with their added processor time.
     - bench runs on both releases, each new check seen failing on a
       mutated RTL
   * - M2
     - Two new ``RESET_B`` pins on a reset net that drives 7 give 9, and
       every tapped net gains a load that a metal fix cannot buffer.
     - serious
     - The reset comes from a point of the ``clk_core`` reset tree that
       keeps a load of room (``net5724``, 5 to 7 pins). The loads of every
       tapped net before and after are listed in ``eco/README.rst``, the
       largest 98 fF and 0.625 ns against 300 fF and 2.507 ns.
     - ``make eco-timing``, sign-off's electrical check, recovery and
       removal slack in the fix's timing report
   * - M3
     - One group holds nine logic cells, and the read and clear terms
       could need about fifteen each if the base had no decode nets.
     - serious
     - ``find_nets.py`` found the write decode, the ``EVENTS`` address, the
       report term and a read pin by function, so the fix takes the nine
       logic cells and both flops of one group and a buffer of another.
     - the equivalence run on the unrouted change, sign-off's ``equiv``
       and ``rtl``, the gate-level bench
   * - M4
     - The resynthesis of changed RTL can build unchanged logic differently
       and leave ``equiv`` points undecided, with no metal remedy.
     - serious
     - It happened: against the resynthesis, ``equiv`` left 23 next states
       of FFT lane 0's multiplier undecided. ``files.synth`` is now the
       base's synthesis with the patched synthesis' cones of the two new
       registers and of ``axi_rdata[2]`` spliced in
       (``eco/report_window/synth_splice.py``), and ``equiv`` proves every
       point in 31 s.
     - sign-off's ``equiv`` and ``rtl`` on the revised layout
   * - M5
     - A flag set one edge late changes the write rules.
     - minor
     - The flag is set at the close edge, like bits 0 and 1, so the write
       table holds for all three bits.
     - the bench's aimed write cases
   * - M6
     - A used flop that keeps its ``spare_`` name falls outside the capture
       crossing entries, and a renamed one drops out of the spare counts.
     - minor
     - The flops take the names of the registers that synthesis gives, in
       ``u_ring``, and ``spares_used.txt`` lets the own checks count used
       spares apart.
     - sign-off's crossings check, own checks ``targets``, ``scan-shift``
       and ``spare-hold``
   * - M7
     - New wires can push an untouched net over its load limit.
     - minor
     - Folded into M2.
     - sign-off's electrical check
   * - M8
     - One diode per group may not serve three long new nets.
     - minor
     - A violating net takes the free diode nearest its driver, from any
       group. No new wire broke the antenna rule.
     - sign-off's antenna check, the fix's antenna rounds
   * - F1
     - The 2.2 bench was the 2.1 bench. It expected ``REVISION`` 0 and
       never set or cleared bit 2, and two fault patches did not apply to
       the patched RTL.
     - serious
     - The bench reads ``REVISION`` and checks bit 2 from revision 1 on,
       with aimed clears and resets, and the faults have 2.2 versions.
     - bench and fault checks of both configurations
   * - F2
     - The first equivalence runs compared a connection made before the
       reset point changed from ``net5727`` to ``net5724``.
     - minor
     - The connection stage was run again, and both equivalence runs were
       repeated on it and on the final layout.
     - ``make eco-equivalence``, sign-off's ``equiv`` and ``rtl``
   * - F3
     - The fix's timing report took the first path of a pin, not the worst,
       and left out the scan path from the flag to its chain neighbour.
     - minor
     - The report sorts by slack. The lowest fast hold through the fix is
       0.126 ns, on that scan path, so no delay cell is needed.
     - ``make eco-timing``
   * - F4
     - The hand-off's spare table still named the used flops as spares,
       and a spare diode counted as free whatever its pin was on.
     - minor
     - The table gives each cell's use and lists used flops under their
       register names. A diode is free only while its pin is on a tie or
       open.
     - ``make handoff`` for 2.2
   * - F5
     - The report tap's buffer stands south of the tapped driver, so that
       net grew from 117 to 167 um and its slew from 0.496 to 0.680 ns.
     - note
     - Kept. A direct tap of about 60 fF would have given the ``nor3_1``
       about 1.3 ns of slew, within the limit but slower for the count's
       own loads. The buffered net is the longest new one, 334 um, 39 fF
       and 0.109 ns at the slow corner.
     - ``make eco-timing``
   * - F6
     - The revised layout had not yet been signed off.
     - note
     - The release run signs off both configurations.
     - the release run
   * - F7
     - The clear and read paths between ``clk_axi`` and ``clk_core`` fail
       hold when the two clocks are about 0.3 ns apart at the pins, for
       bits 0 and 1 as much as for bit 2.
     - note
     - Unchanged by the fix. :doc:`integration` already requires the two
       pins within 0.05 ns.
     - sign-off's slack check
   * - F8
     - The integration notes gave ``tiehi_1`` no loads and said a revision
       bit is joined in Metal1, while the base ties four inputs to it and
       the router joined the bit in Metal2.
     - note
     - The notes now give the ties' loads and the route.
     - ``make revision-check``

Fast grade (release 3.0)
------------------------

Release 3.0 signs off one layout at the nominal grade and at a fast grade
with ``clk_core`` at 115.2 MHz. The plan of the job was reviewed against the
requirements before it was started, by a reader who had no part in it, with
the figures of runs 014, 020 and 022 and the memories' Liberty (G1 to G4).
The plan of fixes in :doc:`fast_grade`, written from the baseline's failing
endpoints (run 023), was then reviewed before any RTL change by another
reader who had no part in it. That reader built the planned changes into a
scratch copy of the RTL, compared every new register with the value the old
design gives in every cycle of the twelve bench runs, drove two unit
testbenches of the ring read and the write queue, and ran the capture check
at 8.680 ns (H1 to H8). The RTL changes themselves come in the next part.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Power goals scaled with the clock, 27.2 mW and 91,500 nJ, lie above
       1.0's 27.09 mW, although only the ``clk_core`` and ``clk_axi`` trees,
       their gates and the ungated registers follow the clock, about 4 mW
       of 2.0's 19.86 mW.
     - serious
     - The fast grade keeps 24.0 mW, 80,550 nJ and a workload of at least
       3,290,000 ns. The baseline is measured at both grades, and each fix
       is costed against 24.0 mW.
     - sign-off's power check and goals at both grades (run 023)
   * - G2
     - A chip built to a 0.25 ns ``clk_axi`` alignment that carries a 2.2
       block has 0.286 - 0.25 - 0.05 = -0.014 ns of hold on the ``EVENTS``
       clears.
     - serious
     - 3.0 is timed with 0.25 ns either way on top of the 0.05 ns hold
       uncertainty, and :doc:`integration` keeps 0.05 ns for 2.1 and 2.2.
     - sign-off's slack check at both grades with the alignment in the
       constraints (run 023)
   * - G3
     - The ring read budget was taken at the smallest clock slew and load
       of the Liberty table, 7.27 ns, where a placed bank gives 7.79 ns
       derated and leaves about 0.36 ns for wire.
     - minor
     - The plan states the placed budget and needs a register beside each
       ring bank.
     - ``make setup-classes`` on the baseline, :doc:`fast_grade`
   * - G4
     - A 3.0 die and a 2.2 die would read alike, so firmware could not
       tell which may run at 115.2 MHz.
     - minor
     - ``REVISION`` reads 2 in 3.0, and the bench takes revision 2 with
       ``REPORT_WINDOW`` from 1 on.
     - the bench's ``REVISION`` reads, the ``revision_tie`` fault, ``make
       revision-check``
   * - H1
     - With the ring word registered beside its bank in place of
       ``ring_data``, the 1.3 to 1.9 mm to the lanes falls into the
       load-select and stage-one adder path, which has +0.14 ns at the fast
       grade in the baseline.
     - serious
     - The ring read gets a stage of its own: registers beside the banks,
       and ``ring_data`` kept by the lanes. The sequencer delays the
       radix-3 pass's twiddle requests and lane steps by one cycle, and a
       transform takes 4,931 cycles.
     - the baseline's timing of ``ring_data`` into the lanes; global-route
       timing of the change at the fast grade
   * - H2
     - The bank-to-register sum used 7.71 ns where the budget table gives
       7.79, and left out the 0.19 ns by which the gated clock of
       ``ring_data`` arrives early, so the margin could be near 0.06 ns.
     - minor
     - The plan requires the banks' register clocks to arrive no earlier
       than the bank's clock pin, and keeps an early bank clock as the next
       step.
     - ``make clock-check CLOCK_STAGE=5_cts`` and the bank-to-register
       slack at global route
   * - H3
     - A per-lane copy of the ring's read bank is valid one cycle before
       the load, so two reads of different banks in a row give the lanes
       the wrong word. The sequencer never reads two banks back to back, so
       the bench would not see it.
     - minor
     - The bank travels with each word through the fetch stages, and the
       select uses it.
     - the reviewer's ring unit testbench with random banks; an assertion
       in the next part
   * - H4
     - A head register updated as ``entry[count-2]`` on a pop gives a wrong
       head on a push and a pop together at a count of 1 (2,351 wrong heads
       in 47,267 pops of a unit testbench). No bench run has that case.
     - minor
     - The plan gives the next value for every case, and an assertion
       compares the register with ``entry[count-1]`` in every cycle.
     - the reviewer's queue unit testbench; the assertion in the next part
   * - H5
     - The plan counted four lanes where the FFT has two, 12 flops for a
       20-bit head entry, and a transform time of 4,940 cycles.
     - minor
     - Corrected: two lanes, 20 head flops, 4,930 cycles today and 4,931
       with the change, and the second load select counted in the area.
     - :doc:`fast_grade`
   * - H6
     - The plan gave no reset for the new registers. Without one, a mode
       copy disagreed with ``mode`` for 14,416 cycles after ``rst_core_n``
       in ``reset_core``, harmlessly.
     - minor
     - The ring and head registers need none, the enable flops and every
       copy take their original's reset.
     - ``reset_core`` and ``events_reset`` on the changed RTL
   * - H7
     - An ``upper_pair`` copy registered from ``upper_pair`` one cycle late
       fails ``workload`` from record 0.
     - minor
     - Each copy is a duplicate with the original's next value.
     - the ``workload`` run
   * - H8
     - The plan did not say that the new clock gates take ``scan_en`` on
       their test enable. Tied low, the 256 ring registers would not shift.
     - minor
     - Each new gate is an ``ha_clock_gate`` with ``test_enable`` on
       ``scan_en``, as every other gate outside the clock controllers.
     - ``make scan-shift``
