# harmonic_analyzer

`harmonic_analyzer` is the harmonic and interharmonic analyzer of a
power-quality metering SoC. It takes 24-bit samples of four voltages and four
currents, resamples them to 1,536 samples per channel and window, transforms
each voltage and current pair as one complex 1,536-point FFT, and streams
64-bit records of harmonic and interharmonic subgroups and of the active and
reactive power of each harmonic. It is one flat level in IHP SG13G2 with ten
SRAM macros, four clocks (`clk_core`, `clk_acq`, `clk_axi`, `scan_clk`) and
three sign-off modes (`func`, `shift`, `capture`). Release 2.0 builds the
function of release 1.2 from its RTL, in the outline and with the pins of
release 1.0, and cuts the workload power from 27.09 mW to 19.86 mW with
clock gates and a coefficient buffer in the interpolators.

![Final layout](doc/layout.png)

The final layout of release 2.0, with the wiring hidden: a die of
3061.92 x 1530.90 um around a core of 3001.44 x 1500.66 um. The memories
(green) stand along the edges: the interpolator's history and coefficient
memories at the west corners, the four ring banks in the north and south
rows, and the FFT working-store banks and twiddle memory on the east side.
The standard cells (grey) fill the rest. The waveform corridor is the
macro-free band from 585.90 to 706.86 um, and its two fences (darker grey)
hold the first waveform stage at the west edge and the second at the east
edge. The TopMetal1 supply stripes (blue) run north to south, 4 um wide,
75.6 um apart for each net, and the diamonds mark the centres of their pins.

## Targets and results

The sign-off command `signoff` is the project's sign-off. The figures are
those of release 2.0 from its release run (`runs/014_release_2_0.rst`) at
commit `a26d782`, whose layout is the one recorded in run 013. Bench
figures are the largest over the twelve runs. The figures of 1.0 are in
`runs/006_release_1_0.rst` and those of 1.2 in `runs/010_release_1_2.rst`.

| Target | Limit or goal | Measured |
|---|---|---|
| Sign-off, every check in all three modes | SIGNOFF PASS with the release bars | SIGNOFF PASS with the release bars, 32 checks passed, and every own check passed |
| Workload power, `+test=workload` from 0 ns to its end, `func`, typical corner | at most 24.0 mW | 19.86 mW (27.09 mW in 1.0, 27.12 mW in 1.2) |
| Workload energy | at most 80,550 nJ | 66,670 nJ (90,926 nJ in 1.0) |
| Workload length | at least 3,290,000 ns | 3,356,375 ns (3,356,316 ns in 1.0) |
| Abstract outline, pin shapes and order, waveform pin table | equal to 1.0's (`doc/lef_pins.csv`, `doc/wave_pins.csv`) | equal, all 648 pin shapes and 160 bit pairs (`make handoff-check`) |
| Setup slack, slow corner, every mode | at least 0 | +0.675 ns (+0.357 ns in 1.0, +0.355 ns in 1.2) |
| Hold slack, fast corner, every mode | at least 0 | +0.102 ns (+0.090 ns in 1.0) |
| Clock skew in each domain, every mode and corner (own check) | at most 0.6 ns | 0.489 ns (`scan_clk` in `shift`, slow corner; 0.241 ns in 1.2) |
| Clock insertion from each port, every mode and corner (own check) | at most 3.0 ns | 2.047 ns (`scan_clk` in `shift`, slow corner; 2.032 ns in 1.2) |
| Port budgets (sample input, waveform bus, record stream, AXI4-Lite) | slack at least 0 with the specification's port delays | met in every mode and corner; largest port skew 0.144 ns (0.097 ns in 1.0), within sign-off's 2% of the period |
| Waveform bus, two `clk_acq` stages, one at each edge | latency of exactly two cycles | two cycles, the stages in their fences at the two edges as in 1.0 (`doc/integration.rst`) |
| Static IR drop | at most 3% per rail | 0.130% (1.56 mV), fed at every TopMetal1 stripe |
| Placed cells (own check) | about 32,000 (an estimate), at most 64,000 | 42,912 at placement, 34% over the estimate; 46,129 in the final layout with the clock trees and repair buffers |
| Synthesized cells | | 37,085 (37,075 as sign-off counts them), 6,227 of them registers |
| Starting utilization (own check) | 52% | 52.05% from the scan netlist (51.92% in 1.0) |
| Die | aspect ratio 2, locked at 4,687,493 um2 | 3061.92 x 1530.90 um, 4,687,493 um2, aspect ratio 2.00, as in 1.0 |
| Transform time | at most 6,000 `clk_core` cycles | 4,964 |
| Working-store read to write-back | at most 11 `clk_core` cycles | 11 |
| Record latency after a window's last sample | at most 1 ms | 214 us in the workload, 600 us in `bypass` and `backpressure` |
| Bench | at most 12 runs, 30 s of processor time | 12 runs, 40.1 s in the release run (27.8 to 44.3 s in runs alone on this machine), see Status |
| Mutants | 85% caught, 70% in control logic | 29 of 30, 17 of 20 (the four left argued in `doc/verification.rst`); three faults of the `EVENTS` logic each fail the bench |
| Line and branch coverage | at least 90% | 98.96% of lines, 96.83% of branches |
| Capture pulses (own check, RTL and final netlist) | two functional-period pulses, none shorter than half a period | 615 captures of each controller on each, all two pulses, shortest 4.932 ns |
| Scan shift (own check) | every chain shifts | 16 chains, 6,201 flops |
| Reset in four-state simulation (own check) | no control output unknown | none in 3 seeds |

## Release 2.0

Release 2.0 is commit `a26d782`. From a clean checkout, `make signoff
SIGNOFF_ARGS=--release` rebuilt it from synthesis to the hand-off folder,
ran the sign-off command with the release bars and then every own check,
and ended with:

```
2.0: SIGNOFF PASS, clock-check pass, scan-shift pass, capture pass, reset-x pass, targets pass
```

Release 2.0 has the function and the register map of release 1.2, so `ID`
still reads 0x4841_0101 (`doc/interface.rst`). The `EVENTS` register, which
1.2 added as an ECO, is now part of the RTL, the bench is the locked bench
of 1.2 with its twelve runs, and the flow builds the block from synthesis
with the floorplan, outline and grid of 1.0. The pins are placed from the
committed table of the 1.0 abstract (`doc/lef_pins.csv`), and the hand-off
check compares the new abstract and waveform pin table with the tables of
1.0.

The power changes, each traced to the lines of the power report that it
answers (`runs/012_power_attempts.rst`):

- 58 new clock gates, each on a register or a group of registers of at
  least 8 flops that holds its value in most cycles, such as the sample
  FIFO's entries (1.29 mW in 1.0, one gate an entry), the ring writer's
  counts, the bridge's words, the loop, the tags and counts of the FFT
  sequencer and the post-processor, and the twiddle unit's access words.
  Port registers stay on the free clock. 5,453 of 6,225 flops now sit
  behind a gate, against 3,924 of 5,968 in 1.0.
- The interpolator reads each coefficient once a round for channel 0 and
  keeps the sixteen words in a gated buffer for channels 1 to 7, which
  read the same words, so the coefficient memory takes 0.19 mW against
  1.26 mW. The change had a review with concrete cases
  (`doc/design_review.rst`).
- The twiddle unit no longer reads the memory for a lookup whose data the
  lanes bypass.

The clock trees were rebuilt on the gated netlist with the same settings,
and their free leaves fell from 139 to 65 in `clk_core` and from 269 to
100 in `clk_acq` (`doc/floorplan.rst`, "Clock gating").
`doc/integration.rst` says what changed for chip integration against 1.2
and 1.0.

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
that release 2.0 was measured against.

A sign-off at the commits of 1.0, 1.1 and 1.2 now fails the lock check,
because the locked bench and limits have moved on to 2.0. Their verdicts
are those of their release runs, and those commits are kept for their
layouts and hand-off views.

## Status

Closed:

- The RTL of every unit, with the `EVENTS` register of 1.2 and the power
  changes of 2.0, the reference model and its cases, and the locked
  self-checking bench, whose twelve runs pass in Verilator and in the
  four-state simulator.
- The workload power, 19.86 mW against the goal of 24.0 mW, with the
  energy and length goals, on sign-off's power check of the routed layout.
  Every attempt on the way is recorded with its cause (`runs/011` to
  `runs/013`).
- Synthesis, floorplan, scan, power grid, placement, clock trees, routing,
  the scripted timing ECO and the GDS, inside the frozen outline and with
  the pins of 1.0, with the waveform stages fenced at the two edges.
- The own checks on the final layout, run by `make signoff`: the clock
  tree check in every mode at both corners, the scan shift through all 16
  chains, the capture check on the RTL and the final netlist, the
  four-state reset run, and the cell-count, utilization and outline
  targets.
- The hand-off folder (`make handoff`) and its checks (`make
  handoff-check`), including the abstract and waveform pins against the
  committed tables of 1.0, each seen to fail on a broken input (`make
  handoff-check-fault`).

Open, and weaknesses, with the reason:

- The bench's processor time is over its 30 s goal, and at about the 40 s
  that sign-off asks for, which sign-off notes without failing: 40.1 s in
  the release run, and 27.8 to 44.3 s for the same RTL in runs alone on
  this machine, whose speed varies. The clock gates make the simulator do
  1.31 times the instructions of the bench before them, about the same for
  each gate (`doc/verification.rst`). The gate-level and mutant checks
  repeat the bench, and took 18 and 27 minutes of the release run. The
  bench is locked, so its runs were not shortened. One gate for the FIFO
  entries and one for the coefficient buffer, in place of 16 each, would
  save about 13% of the instructions, at a power cost not yet measured.
- Four mutants of the standard draw survive. They are argued equivalent in
  `doc/verification.rst` from the RTL and a simulation of each, not proved
  by a tool. Mutant 90 changes records if a source breaks the channel order
  that the interface requires. No case can be added, because the bench is
  locked.
- The review of the coefficient buffer found no fault, but three of its
  cases (a table access during a round, a halt in the first four channels
  and a `clk_acq` reset in mid-round) are reached by the review's own
  simulation and the RTL assertion, not by the locked bench.
- Sign-off's power check weighs each power condition of an SRAM by the
  product of its pins' duty cycles (`runs/012_power_attempts.rst`). With the
  released wrappers, whose read enable is the inverse of the write, this
  is close for memories that are rarely written and counts the history
  memory's reads somewhat low, as it did for the 1.0 figure that the goal
  comes from. Raising the read enable only with the macro enable would save
  about 0.3 mW of idle clock charge, but the check would then count each
  read at the square of its enable's duty, so the wrappers stay as
  released.
- The own clock check's largest skew rose to 0.489 ns (limit 0.6 ns), and
  the largest port skew to 0.144 ns (sign-off's bar is about 0.197 ns),
  because the tree builder balances the branches behind the 58 new gates
  against the free ones only coarsely.
- The placed cell count is 34% over the plan's estimate of 32,000. The FFT
  has two butterfly lanes that both gather streams share, and one lane
  would miss the 6,000-cycle transform goal. The ceiling of 64,000 is met.
- The IR drop is static with the supply fed at every TopMetal1 stripe, so it
  says nothing of the grid above the block.
- DRC and LVS treat the kit's SRAMs as black boxes, and metal density was
  not checked.
- The extraction rules have one nominal corner, which sign-off scales for
  the slow and fast corners.
- The sign-off RTL check proves all but 561 of 21,325 compare points,
  which rest on 20,000 random cycles (run 013).
- No assertion checks the FFT twiddle register's load and use order
  directly. A change that breaks it is caught by the record comparison of
  the bench.
- The bench clocks keep their periods on the rising edges but not a 50%
  duty cycle (`doc/verification.rst`), and `clk_core` runs at 9.865 ns
  there, within the 1% that sign-off allows.
- The Liberty models of the hand-off folder cover `func` only, and the
  views check compares them with flat timing in `func` at the slow and fast
  corners. Their delay arcs carry no derates (`doc/integration.rst`). Time
  the test modes flat with the netlist, SPEF and SDC files.
- The flow's hold exception from `scan_en` rests on the capture check's
  assertion of the `scan_en` timing, not on a proof
  (`constraints/README.rst`). Sign-off times those paths in every mode.

Nothing is pending: there is no `signoff/pending` and no `tb/pending`, and
the locked limits were copied in unchanged. No locked item was found to
misstate the requirements.

## Use

Make `build/` a link to a fresh, empty folder first, as
[DEVELOPERS.md](DEVELOPERS.md) describes. You need the sign-off command
`signoff`, the four tools named in [tools/README.rst](tools/README.rst),
Verilator, OpenSTA (`sta`), KLayout, OpenROAD for the picture, Python 3, and
the IHP SG13G2 PDK under `$PDK_ROOT` with OpenROAD's flow platform under
`$FLOW_HOME`.

| Command | Does |
|---|---|
| `make ci` | the test command: the sign-off lock, design, bench, coverage and mutant checks, synthesis and its equivalence check, placement with the early sign-off and the placement checks, the four-state bench, the capture, reset and target checks, and the hand-off folder with its checks |
| `make synth`, `make place`, `make route`, `make finish` | the flow up to a stage; a stage reruns when its inputs' content changes |
| `make equivalence`, `make equivalence-place` | equivalence of the synthesized and the placed netlist with the RTL |
| `make views`, `make clock-check` | Liberty views of the block, and the clock tree check |
| `make signoff` | the whole sign-off and every own check, ending with one verdict line (46 min in the release run) |
| `make handoff`, `make handoff-check`, `make handoff-check-fault` | the hand-off folder `build/handoff/`, its checks (with the abstract and waveform pins against 1.0's tables), and the checks on broken inputs |
| `make bench`, `make bench4` | the bench through the sign-off command, or in the four-state simulator |
| `make capture reset-x scan-shift targets` | the own checks one by one |
| `make picture` | `doc/layout.png` from the final layout |
| `make model` | the reference model's tables and cases in `tests/cases` |
| `python3 runs/power_units.py` | the power report of a sign-off run split by unit and clock tree, as in the run records |

`doc/` holds the specification, the interface, the floorplan with the clock
gating, the integration notes with the hand-off views, the verification
plan and the review table. `constraints/README.rst` lists the modes and
every exception with its reason, and `runs/` the runs that decided
something.
