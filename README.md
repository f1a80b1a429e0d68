# harmonic_analyzer

`harmonic_analyzer` is the harmonic and interharmonic analyzer of a
power-quality metering SoC. It takes 24-bit samples of four voltages and four
currents, resamples them to 1,536 samples per channel and window, transforms
each voltage and current pair as one complex 1,536-point FFT, and streams
64-bit records of harmonic and interharmonic subgroups and of the active and
reactive power of each harmonic. It is one flat level in IHP SG13G2 with ten
SRAM macros, four clocks (`clk_core`, `clk_acq`, `clk_axi`, `scan_clk`) and
three sign-off modes (`func`, `shift`, `capture`).

Release 2.2 is the current release. It is metal revision 1 of release 2.1:
it adds `REPORT_WINDOW`, bit 2 of `EVENTS`, which tells firmware that a
200 ms value has been produced, and `REVISION` reads 1. It builds from
commit `9907452` (final DEF md5 `68c47cfc96e7452e382cdfa721b78029`, and
`b6badb0949b7d5e91f0103e0ecbe6ddc` for its 2.1 base), and its verdicts are
those of its release run, run 022, since a sign-off at that commit no longer
equals the locked limits.

Main now builds release 3.0 in progress: the 2.2 function in the RTL with
`REVISION` 2, the mends of the faults where one domain's reset meets
another, and one layout signed off at two speed grades, the nominal grade
(`clk_core` at 101.376 MHz) and a fast grade (`clk_core` at 115.2 MHz,
`clk_axi` at 57.6 MHz). The layout is built against the fast grade, and
both grades give SIGNOFF PASS. The fast grade's setup is met by a clock
tree skewed on purpose around the ring read (`doc/fast_grade.rst`), so the
RTL changes planned for speed are not made.

![Final layout](doc/layout.png)

The final layout that main builds, with the wiring hidden: a die of
3061.92 x 1530.90 um around a core of 3001.44 x 1500.66 um, the outline,
pins and supply grid of 1.0. The memories (green) stand along the edges:
the interpolator's history and coefficient memories at the west corners,
the four ring banks in the north and south rows, and the FFT working-store
banks and twiddle memory on the east side. The standard cells (grey) fill
the rest, with the spare groups among them on a 300 um grid (too small to
show at this scale, see `doc/floorplan.rst`). The waveform corridor is the
macro-free band from 585.90 to 706.86 um, and its two fences (darker grey)
hold the first waveform stage at the west edge and the second at the east
edge. The TopMetal1 supply stripes (blue) run north to south, 4 um wide,
75.6 um apart for each net, and the diamonds mark the centres of their
pins.

## Main: release 3.0 at two grades

The figures come from run 026 (`runs/026_restart_behind_close.rst`),
the sign-off of both grades on one layout from a clean clone of commit
`fc7ee30` (final DEF md5 `8feedf13af49e966c2a62b0192d4175d`), and bench
figures are the largest over the twelve runs.

| Target | Limit or goal | Nominal grade, 9.864 ns | Fast grade, 8.680 ns |
|---|---|---|---|
| Sign-off, every check in all three modes | SIGNOFF PASS | SIGNOFF PASS, 31 checks, and every own check passed | SIGNOFF PASS, 31 checks, and every own check passed |
| Setup slack, slow corner, every mode | at least 0 | +1.193 ns | +0.044 ns |
| Hold slack, fast corner, every mode, with `clk_axi` up to 0.25 ns off `clk_core` | at least 0 | +0.102 ns | +0.102 ns |
| Workload power, `+test=workload`, `func`, typical corner | at most 24.0 mW | 20.56 mW | 21.12 mW |
| Workload energy | at most 80,550 nJ | 69,013 nJ | 70,128 nJ |
| Workload length | at least 3,290,000 ns | 3,356,710 ns | 3,320,488 ns |
| Transform time | at most 6,000 `clk_core` cycles | 4,962 | 5,106 |
| Working-store read to write-back | at most 11 cycles | 11 | 11 |
| Record latency after a window's last sample | at most 1 ms | 600 us | 530 us |
| Bench, twelve runs in RTL | all pass, 30 s of processor time | all pass, 44.7 s beside sign-off's other checks, 46.3 s alone (over the goal, see Status) | all pass, 49.5 s and 44.2 s alone |
| Reset crossings (bench cases, and the decision probes in the four-state runs) | pass, and fail before the mend | pass at both grades; the cases of run 024 failed on `f84af29`, those of run 025 on `ae2680f` | the same |
| Restart behind a closed window (`backpressure`) | pass, and fail before the mend | pass; failed on `0a22157` (109 wrong records) | the same |
| Mutants, coverage | 85% and 70% caught, 90% of lines and branches | 30 of 30, 18 of 20; 98.98% of lines, 97.23% of branches | 30 of 30, 18 of 20; 98.98% of lines, 97.23% of branches |
| Clock skew within `clk_core`, `clk_acq`, `clk_axi`, slow corner (own check) | at most 0.6 ns, aim 0.30 ns | 0.540 (aim missed on purpose, see Status), 0.159 and 0.032 ns | the same trees |
| Port skew, `func` | within 2% of the period or 300 ps | 0.153 ns | 0.153 ns |
| Static IR drop | at most 3% per rail | 0.164% | 0.164% |
| Capture pulses (own check, RTL and final netlist) | two functional-period pulses, none shorter than half a period | shortest 4.932 ns | shortest 4.340 ns |
| Abstract outline, pin shapes and order, waveform pin table | equal to 1.0's | equal (`make handoff-check` at both grades) | the same layout |
| Die | locked at 4,687,493 um2 | 3061.92 x 1530.90 um | the same layout |

## Release 2.2 (current)

The figures of 2.2 come from its release run (`runs/022_release_2_2.rst`) at
commit `9907452`, with 2.1's beside them where they differ.

| Target | Limit or goal | Measured |
|---|---|---|
| Sign-off, every check in all three modes, both releases | SIGNOFF PASS with the release bars | SIGNOFF PASS with the release bars on both, 32 checks for 2.1 and 33 for 2.2, and every own check passed |
| Metal revision: the layers below Metal1 and the top metals unchanged, every cell and place kept (own GDS check, sign-off's `frozen`) | no change | none; Metal2 to Metal5 and Via1 to Via4 change, `base_layers` 0 changes, 12 spare cells used |
| `REPORT_WINDOW` and `REVISION` 1 | as `doc/interface.rst` | equivalent to the patched RTL (`equiv` on every point, `rtl` with 571 points on random cycles) and checked in every `EVENTS` read of the bench |
| Workload power, `+test=workload` from 0 ns to its end, `func`, typical corner | at most 24.0 mW | 20.53 mW, as in 2.1 (19.86 mW in 2.0, 27.09 mW in 1.0) |
| Workload energy | at most 80,550 nJ | 68,898 nJ (68,897 nJ in 2.1) |
| Workload length | at least 3,290,000 ns | 3,356,375 ns, as in 2.0 |
| Abstract outline, pin shapes and order, waveform pin table | equal to 1.0's (`doc/lef_pins.csv`, `doc/wave_pins.csv`) | equal, all 648 pin shapes and 160 bit pairs (`make handoff-check`) |
| Setup slack, slow corner, every mode | at least 0 | +0.370 ns, as in 2.1 (+0.675 ns in 2.0); +6.254 ns through the fix |
| Hold slack, fast corner, every mode | at least 0 | +0.061 ns, as in 2.1 (+0.102 ns in 2.0); +0.126 ns through the fix |
| Loads of the nets that the fix taps (fanout, capacitance, slew) | within the kit's 8, 300 fF and 2.507 ns | at most 7, 98 fF and 0.680 ns at the slow corner |
| Clock skew within `clk_core`, `clk_acq`, `clk_axi`, every mode, slow corner (own check) | aim at most 0.30 ns | 0.172, 0.125 and 0.026 ns, as in 2.1 (0.381, 0.292 and 0.025 ns in 2.0) |
| Clock skew in each tree, every mode and corner (own check) | at most 0.6 ns | 0.249 ns (`scan_clk` in `shift`, slow corner) |
| Clock insertion from each port, every mode and corner (own check) | at most 3.0 ns | 2.004 ns (`scan_clk` in `shift`, slow corner) |
| Port budgets (sample input, waveform bus, record stream, AXI4-Lite) | slack at least 0 with the specification's port delays | met in every mode and corner |
| Hold slack at the fast corner around the spare flops (own report, `make spare-hold`) | at least 0 | +0.099 ns, over 88 spare flops, 2 of them used |
| Static IR drop | at most 3% per rail | 0.158% (1.89 mV), fed at every TopMetal1 stripe |
| Placed cells (own check) | about 32,000 (an estimate), at most 64,000 | 42,916 function cells and 880 spare cells at placement; 46,223 in the final layout |
| Spare cells (own checks) | about 1.5% of the placed cells, every function cell near a group | 44 groups of 20, 880 cells (2.05%), 12 used by 2.2 and 868 free; every function cell within 371 um of a group |
| Revision bits (own check) | each a net from its own tie cell to the read logic | 4 of 4, bit 0 on its high tie, in the final DEF and netlist |
| Die | aspect ratio 2, locked at 4,687,493 um2 | 3061.92 x 1530.90 um, 4,687,493 um2, aspect ratio 2.00, as in 1.0 |
| Transform time | at most 6,000 `clk_core` cycles | 4,964 |
| Working-store read to write-back | at most 11 `clk_core` cycles | 11 |
| Record latency after a window's last sample | at most 1 ms | 214 us in the workload, 600 us in `bypass` and `backpressure` |
| Bench | at most 12 runs, 30 s of processor time | 12 runs, 25.9 s (2.2) and 25.0 s (2.1) in the release run, 44.2 s in record run 021, see Status |
| Mutants | 85% caught, 70% in control logic | 29 of 30, 18 of 20 (the three left argued in `doc/verification.rst`, none in the new logic); 23 faults each fail their run |
| Line and branch coverage | at least 90% | 98.96% of lines, 96.84% of branches |
| Capture pulses (own check, RTL and final netlist) | two functional-period pulses, none shorter than half a period | all two pulses, shortest 4.932 ns |
| Scan shift (own check) | every chain shifts | 16 chains, 6,289 flops in the order of 2.1, 88 of them spare, 2 of those used |
| Reset in four-state simulation (own check) | no control output unknown | none in 3 seeds on the patched RTL |

### Release run of 2.2

Release 2.2 is commit `9907452`. From a clean checkout, `make signoff
SIGNOFF_ARGS=--release` rebuilt 2.1 from synthesis and 2.2 from the 2.1
layout, with the hand-off folder of each, ran the sign-off command on both
with the release bars and then every own check, and ended with:

```
2.1: SIGNOFF PASS, clock-check pass, scan-shift pass, capture pass, reset-x pass, targets pass, revision-check pass
2.2: SIGNOFF PASS, clock-check pass, scan-shift pass, capture pass, reset-x pass, targets pass, revision-check pass, spare-hold pass, eco-equivalence pass, eco-timing pass, gds-layers pass, gds-layers-fault pass
```

The run took 49 minutes on a fresh `build/` and reproduced the final DEFs
of runs 017 and 020. Check out `9907452` to rebuild both layouts and their
hand-off folders: `make finish eco-finish`, then `make release-inputs views
handoff RELEASE=2.1` and the same without `RELEASE`.

What changed against 2.1:

- `EVENTS` bit 2 `REPORT_WINDOW` is set when a window that carries the
  report bit closes, at the edge that sets bits 0 and 1, and is cleared by
  a write of 1 with the same rules (`doc/interface.rst`). `REVISION` reads
  1 and names a block with the flag. `ID` stays 0x4841_0102, because a
  metal revision keeps it.
- At `9907452` the 2.1 RTL stands in `rtl/`, and `make` builds the 2.1
  layout (final DEF md5 `b6badb0949b7d5e91f0103e0ecbe6ddc`). The change is
  `eco/report_window/rtl.patch`, applied to a copy, and the layout of 2.2
  is made from the 2.1 database by a scripted stage (`eco/README.rst`). It
  finds the base nets that it needs by simulation, takes 11 cells of one
  spare group and the buffer of another, renames the two spare flops to
  the registers that synthesis gives, moves bit 0 of `REVISION` to its
  high tie, and routes the 25 nets whose pins changed. The revised final
  DEF has md5 `68c47cfc96e7452e382cdfa721b78029`.
- Eight masks change, Metal2 to Metal5 and Via1 to Via4. No layer below
  Metal1, and neither top metal, changes (`make gds-layers`). Every cell,
  fill cell, diode and place of 2.1 stays, as sign-off's `frozen` check
  with `base_layers` shows.
- Sign-off's `equiv` check compares the layout with the base's synthesis
  into which the patched synthesis' cones of the changed registers are
  spliced, because the resynthesis of the whole patched RTL built FFT lane
  0's multiplier differently and left 23 points undecided
  (`signoff/harmonic_analyzer_report_window.toml`).
- The bench checks bit 2 in every read of `EVENTS` on both releases, and
  `axi` and `bypass` test the flag's set, clear and resets, each new check
  seen failing on one of 14 new fault patches (`doc/verification.rst`,
  "Release 2.2").
- The detailed design was reviewed before the release layout was built
  (`doc/design_review.rst`, M1 to M8 and F1 to F8). The fix is in run 020,
  with a close-up of its cells and nets.

## Release 2.1 (signed off, the base of 2.2)

Release 2.1 is commit `c4d2f3c`, and its release run
(`runs/019_release_2_1.rst`) gave SIGNOFF PASS with every own check.
Commit `9907452` also builds its layout, and the release run of 2.2 signed
it off again with the bench of 2.2. It added `REVISION` at 0x028 with tie cells that a
metal change can move, 44 groups of 20 spare cells on a 300 um grid with
their table in the hand-off folder, and clock trees balanced within each
domain to 0.172 ns (`runs/015_clock_skew.rst`), which took the setup slack
from +0.675 to +0.370 ns and the hold slack from +0.102 to +0.061 ns. Its
`ID` reads 0x4841_0102, and `REVISION` 0.

## Release 2.0 (signed off, superseded by 2.1)

Release 2.0 is commit `a26d782`. Its release run
(`runs/014_release_2_0.rst`) gave SIGNOFF PASS with every own check, and it
cut the workload power from 27.09 mW to 19.86 mW with 58 clock gates and a
coefficient buffer in the interpolators. It has no spare cells and no
`REVISION` register, and its `ID` reads 0x4841_0101. Check out `a26d782`
to rebuild its layout (final DEF md5 `55664e164f7f74a7e6e144c757937f53`)
and hand-off views.

## Release 1.2 (not signed off, superseded by 2.0)

Release 1.2 is commit `a4130a1`. It added the `EVENTS` register as an ECO on
the routed database of 1.0. Its release run (`runs/010_release_1_2.rst`)
ended SIGNOFF OPEN on one item, a `tool:` row: sign-off's equivalence check
could not decide bits 8 to 12 of FFT lane 0's low product between the
released gates, which the ECO kept, and the resynthesis of the patched RTL.
An own check that compares each of those points over every combination of
its inputs stood in and passed. Release 2.0 carries the same function,
built from its RTL, and replaces it. Check out `a4130a1` to rebuild 1.2's
layout and hand-off views.

## Release 1.1 (superseded)

Release 1.1 is commit `f3105fa`, signed off with 1.0 in its release run
(`runs/008_release_1_1.rst`). It was replaced by 1.2 because its ECO rebuilt
five product bits whose RTL did not change. Check out that commit to build
it.

## Release 1.0 (signed off)

Release 1.0 is commit `1e911a3`. Its release run (`runs/006_release_1_0.rst`)
gave SIGNOFF PASS and every own check passed. `make finish` at that commit
rebuilds its final layout (DEF md5 `218316f3ff95d90ac09d8fcb6c679092`), and
`make handoff` there its views. Its workload power is the 27.09 mW
that the power goal of 2.0 was set against.

A sign-off at the commits of 1.0, 1.1, 1.2 and 2.0 now fails the lock
check, because the locked limits have moved on. Their verdicts are those
of their release runs, and those commits are kept for their layouts and
hand-off views.

## Status

This section describes main at commit `fc7ee30` and run 026; the later
commits change only documents and the run record. Release 2.2
at `9907452` is closed, with the weaknesses that run 022 lists.

Closed on main:

- The RTL with the 2.2 function (`REPORT_WINDOW`) and `REVISION` 2 from its
  tie cells, and the bench, whose twelve runs pass at 9.864 and 8.680 ns in
  Verilator and in the four-state simulator, and at 9.3 ns outside
  sign-off. The bench now takes a window close from the clock edges and
  checks each aimed close with reads of `WINDOWS` (`doc/verification.rst`,
  "Release 3.0"). The cause of the `events` failure at the fast grade was
  the bench's prediction, which held at the nominal clock ratio only, not
  the design. 27 fault patches each fail their run at both grades.
- The three faults where one domain's reset meets another. After
  `rst_axi_n` the acquisition bridge no longer answers an access from
  before the reset, and a new coefficient access waits until the bridge has
  answered the reset, and a core reset of any length clears the FIFO.
  Every signal that a reset can change between another domain's clock
  edges passes a register of that domain before it reaches its logic,
  except the `EVENTS` clear strobes and the `clk_core` status registers
  that a register read returns (see Weaknesses), and the crossing reasons
  state both exceptions.
  Each fault has a bench case (`reset_axi`, `reset_core`) or decision probe
  that failed on `f84af29` and passes now (`doc/verification.rst`, "Reset
  crossings"). The mends are in the RTL and the layout is rebuilt from
  synthesis, so no ECO or metal patch is carried. The `scan_clk` rule is
  stated in the clock controller's comment, the functional case analysis
  and the latch's `allow` row.
- Two faults of those mends (run 025). After `rst_axi_n` a coefficient
  access waited for as long as `clk_acq` logic stayed in reset; it now
  waits only while the acquisition side has stayed out of reset since the
  `clk_axi` reset, at most one interpolator round, and otherwise answers
  SLVERR. `smp_ready` took the core reset with no `clk_acq` register
  between; it now takes it from `write_online` and changes only at
  `clk_acq` edges. Each has a bench case or decision probe that failed on
  `ae2680f` and passes now.
- The ring writer's check of the window that has just closed (run 026).
  A start sample, after `rst_acq_n` or a change of `BYPASS`, that waited
  right behind the sample completing a window could be written at ring
  position 0 of that window before its radix-3 pass had read it, because
  the window scheduler queues a closed window one edge after
  `window_close`. The ring writer now tests each sample against
  `window_end` while `window_close` is high. `backpressure` restarts twice
  behind a closed window, and the trial at `window_end` 1 failed on
  `0a22157` with 109 wrong records of 1,208 and passes now. The fault patch
  `closed_window_unprotected` fails it in sign-off's faults check.
- The reason of the synchronized-reset waiver, the specification and the
  interface state the two reset paths into another domain that pass no
  register of it, the `EVENTS` clear strobes and the reads of the
  `clk_core` status registers, and their effect. The edge at which
  `smp_ready` falls after `rst_core_n` is given once, in the interface's
  Sample input list.
- The documents' corrections of the window close edge, the configuration
  number, the loop, the twiddle rotation, the register map and the
  `scan_clk` rule.
- One set of constraints for both grades, with every figure that follows a
  period derived from the grade's periods, and `clk_axi` allowed 0.25 ns
  either way of `clk_core` at the pins (`constraints/README.rst`).
- The flow from synthesis to GDS, built against the fast grade, inside the
  frozen outline with the pins of 1.0, and the sign-off of both grades
  with every own check.
- The fast grade's setup. The flow delays the clock of `ring_data` and
  takes the ring banks' clocks from higher up the tree, and the ECO moves
  a bank whose read still misses on the routed wires one level further up,
  within a skew bound (`doc/floorplan.rst`, "Clock tree balance"). No
  metal patch is carried. The
  RTL changes planned for speed and reviewed (`doc/design_review.rst` G1 to
  G4 and H1 to H8) are held back in `doc/fast_grade.rst`.

Open on main, with the reason:

- Nothing is pending. `signoff/pending` is gone, since the fast grade's
  setup rows no longer fail.

Weaknesses, with the reason:

- The bench's processor time is over the 30 s goal and over sign-off's
  40 s guideline, which its bench check does not fail: 44.7 s at the
  nominal grade and 49.5 s at the fast grade in run 026, where sign-off ran
  its checks side by side, and 46.3 and 44.2 s run alone after it on the
  same machine (32.9 and 27.0 s in run 025, on another machine). Beside the
  bench of `0a22157` on this machine, the two restarts of `backpressure`
  added 3.6 s at the nominal grade and 2.2 s at the fast grade, and the old
  bench read 39.7 and 38.3 s there.
- The new `backpressure` case catches the overwrite at one ring position
  (`window_end` 1). No trial has position 0 outside the closed window, and
  the restart after a change of `BYPASS`, which takes the same path
  through the FIFO, has no trial of its own.
- The fast grade's setup margin is +0.044 ns, and it rests on useful skew:
  the skew within `clk_core` is 0.540 ns, within the 0.6 ns limit and over
  the 0.30 ns aim on purpose. The tree stage picks each ring bank's tap
  from placement estimates and the ECO moves it from routed timing, a
  buffer level at a time, so a change of netlist or flow can move the
  figure by a tenth of a nanosecond. The paths from `ring_data` into the
  lanes are then the tightest. The held-back RTL changes are the next step.
- The fast grade costs 0.56 mW over the nominal grade on the same layout
  (21.12 against 20.56 mW), mostly in the `clk_core` tree and the
  registers that follow it.
- A signal that another domain's reset changes between edges passes one
  register of the receiving domain, not two, so a change near an edge
  rests on that register resolving within a cycle. `EVENTS` clear strobes
  are not registered: a `clk_axi` reset at the clearing edge either clears
  a flag or leaves it, as for a write lost to the reset (argued, not
  tested). The `clk_core` status registers reach `axi_rdata` with no
  `clk_axi` register between, so a read whose data is taken at the
  `clk_axi` edge that the fall of `rst_core_n` meets can return any mix of
  the old bits and 0 (stated in `doc/interface.rst`, not tested).
- After `rst_axi_n` a coefficient access waits while the acquisition side
  ends an access that the reset cut off. With `clk_acq` stopped but not in
  reset it waits until the clock runs, as any coefficient access does. The
  bound of one interpolator round and the handshake is argued from the RTL,
  and the bench checks it only as an answer within 200 `clk_axi` cycles.
  A waiting access that meets `rst_acq_n` is answered one `clk_axi` edge
  after the window opens, because the register side holds the reset it has
  seen in a register. Only the trials whose `rst_acq_n` falls four cycles
  after the release of `rst_axi_n` reach that wait; the others take the
  path where ready falls. That a twiddle answer from before a `clk_axi` reset cannot
  reach a request raised after it rests on the fixed 2:1 ratio of
  `clk_core` to `clk_axi` and the four-cycle table access (argued, not
  tested).
- The decision probes run only in the four-state simulator, because
  sign-off's bench check refuses a bench that reaches inside the design.
  Their aims assume the slave's latencies before the mend (`make
  probe-faults` shows they still reach each signal).
- The layout's timer takes the nets behind tie cells as constant, so the
  flow sizes the 1,086 buffers behind them to drive 4 by rule rather than
  by a slew check.
- The bench's clocks run 1 ps long (9.865 and 8.681 ns), within the 1%
  that sign-off allows. Correcting it would change the `workload` run, on
  which the power goals of both grades are measured.
- Each aimed `EVENTS` access bounds its close from one side only. The
  `WINDOWS` reads bound the close from both sides on two windows a run at
  two phases. The 100 ps guard against coincident clock edges never
  skipped a release, so it is untested.
- No mutant of the standard draw falls in the `REPORT_WINDOW` logic.
  Fourteen fault patches stand in. The draw changed with the mended RTL,
  and all 30 are caught, with 18 of the 20 in control logic. Mutants 19,
  106 and 107 of the earlier draw stay argued in `doc/verification.rst`.
- Not tested: a report window that closes at the accepting or the last
  edge of a clearing write, or at a read's edges, halts in channels 1 and
  3, and the two reviewer cases that no bench run reaches (two ring reads
  of different banks back to back, a write queue push and pop at a count
  of 1), which the next part covers with assertions.
- The mutants and coverage of CI run at the fast grade only, where the
  aims are hardest. Sign-off runs both at each grade.
- Compared with 2.2, the layout is a new build from synthesis, not a
  metal revision, so the spare groups and revision ties are placed anew
  and none is used. `make revision-trial` moves the revision to 3 in
  metal on this layout.
- The spare cells are 2.0% of the placed cells, above the usual 1.5%.
- The IR drop is static with the supply fed at every TopMetal1 stripe.
  DRC and LVS treat the kit's SRAMs as black boxes, and metal density was
  not checked. The extraction rules have one nominal corner. The Liberty
  models of the hand-off cover `func` only. The sign-off RTL check leaves
  part of its compare points to random cycles. The flow's hold exception
  from `scan_en` rests on the capture check's assertion.
- The class table of failing endpoints (`make setup-classes`) reads
  sign-off's timing tables of the last run, so its figures are sign-off's
  and it needs a run at the grade first.

## Use

Make `build/` a link to a fresh, empty folder first, as
[DEVELOPERS.md](DEVELOPERS.md) describes. You need the sign-off command
`signoff`, the four tools named in [tools/README.rst](tools/README.rst),
Verilator, OpenSTA (`sta`), KLayout, OpenROAD for the picture, Python 3, and
the IHP SG13G2 PDK under `$PDK_ROOT` with OpenROAD's flow platform under
`$FLOW_HOME`.

| Command | Does |
|---|---|
| `make ci` | the test command: the sign-off lock, design and bench checks at both grades with coverage and mutants at the fast grade, synthesis with its equivalence check, placement with the early sign-off at the fast grade, the placement, spare group and revision checks, the four-state bench, the decision probes on broken copies and the capture, reset and target checks at the fast grade |
| `make synth`, `make place`, `make route`, `make finish` | the flow up to a stage, built against the fast grade; a stage reruns when its inputs' content changes |
| `make equivalence`, `make equivalence-place` | equivalence of the synthesized and the placed netlist with the RTL |
| `make views`, `make clock-check` | Liberty views of the block, and the clock tree check, at the grade that `GRADE` names (`fast` by default, or `nominal`) |
| `make signoff` | the whole sign-off and every own check of both grades, ending with one verdict line each |
| `make grade-signoff GRADE=...` | the sign-off command and the own checks of one grade on what is built |
| `make setup-classes GRADE=fast` | the failing setup endpoints of the grade's last sign-off run, by class |
| `make handoff`, `make handoff-check`, `make handoff-check-fault` | the hand-off folder `build/handoff-GRADE/`, its checks (with the abstract and waveform pins against 1.0's tables), and the checks on broken inputs |
| `make bench`, `make bench4` | the bench through the sign-off command, or in the four-state simulator, at the grade's `clk_core` period |
| `make capture reset-x reset-probes probe-faults scan-shift targets revision-check spare-hold` | the own checks one by one |
| `make layout-check`, `make layout-check-fault` | the floorplan and spare group checks of the placed layout, and the same on broken copies |
| `make gds-layers GDS_REVISED=...`, `make gds-layers-fault` | the layer-by-layer comparison of a metal revision's GDS with the base, and the same on broken copies |
| `make revision-trial` | a trial metal revision of the final layout to `REVISION` 3, with sign-off's frozen check against it |
| `make picture` | `doc/layout.png` from the final layout |
| `make model` | the reference model's tables and cases in `tests/cases` |
| `python3 runs/power_units.py` | the power report of a sign-off run split by unit and clock tree, as in the run records |

`doc/` holds the specification, the interface, the floorplan with the clock
gating, the integration notes with the hand-off views, the verification
plan, the fast grade and the review table. `constraints/README.rst`
lists the modes, grades and every exception with its reason, and `runs/`
the runs that decided something.
