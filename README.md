# harmonic_analyzer

`harmonic_analyzer` is the harmonic and interharmonic analyzer of a
power-quality metering SoC. It takes 24-bit samples of four voltages and four
currents, resamples them to 1,536 samples per channel and window, transforms
each voltage and current pair as one complex 1,536-point FFT, and streams
64-bit records of harmonic and interharmonic subgroups and of the active and
reactive power of each harmonic. It is one flat level in IHP SG13G2 with ten
SRAM macros, four clocks (`clk_core`, `clk_acq`, `clk_axi`, `scan_clk`) and
three sign-off modes (`func`, `shift`, `capture`). Release 1.2 adds the
`EVENTS` register as an ECO on the layout of release 1.0.

![Final layout](doc/layout.png)

The final layout of release 1.2, with the wiring hidden: a die of
3061.92 x 1530.90 um around a core of 3001.44 x 1500.66 um. The memories
(green) stand along the edges: the interpolator's history and coefficient
memories at the west corners, the four ring banks in the north and south
rows, and the FFT working-store banks and twiddle memory on the east side.
The standard cells (grey) fill the rest. The waveform corridor is the
macro-free band from 585.90 to 706.86 um, and its two fences (darker grey)
hold the first waveform stage at the west edge and the second at the east
edge. The TopMetal1 supply stripes (blue) run north to south, 4 um wide,
75.6 um apart for each net, and the diamonds mark the centres of their pins.
The 62 cells that the ECO adds are too small to see here.
[doc/eco_window_events.png](doc/eco_window_events.png) shows them with
their routes over the die, in a close-up and by group.

## Targets and results

The sign-off command `signoff` is the project's sign-off. The figures are
those of release 1.2 from its release run (`runs/010_release_1_2.rst`) at
commit `a4130a1`, which ran sign-off on release 1.0 and release 1.2 from
one clean checkout. Bench figures are the largest over the twelve runs. The
1.0 figures are in `runs/006_release_1_0.rst`, and those of the replaced
release 1.1 in `runs/008_release_1_1.rst`.

| Target | Limit or goal | Measured |
|---|---|---|
| Sign-off of 1.0 and of 1.2, every check in all three modes | SIGNOFF PASS with the release bars | 1.0: SIGNOFF PASS. 1.2: SIGNOFF OPEN, 32 checks passed and `equiv` open on five product bits that the check cannot decide (`tool:` row in `signoff/pending`), so 1.2 ran without the release bars; the own `unproved-points` check proves those bits by enumeration |
| ECO: released cells moved or resized | none | none |
| ECO: cells added, cells removed, nets rerouted | at most 127, exactly 19, at most 368 (the cones of the change in the patched synthesis) | 62, 19, 311 |
| ECO: abstract and waveform pin table | equal to 1.0's | equal, byte for byte |
| Setup slack, slow corner, every mode | at least 0 | +0.355 ns (`clk_core`, FFT lane 0 as in 1.0; +0.357 ns in 1.0, +0.239 ns in 1.1) |
| Hold slack, fast corner, every mode | at least 0 | +0.090 ns (into the coefficient memory) |
| Clock skew in each domain, every mode and corner (own check) | at most 0.6 ns | 0.241 ns (`scan_clk` in `shift`, slow corner) |
| Clock insertion from each port, every mode and corner (own check) | at most 3.0 ns | 2.032 ns (`scan_clk` in `shift`, slow corner) |
| Port budgets (sample input, waveform bus, record stream, AXI4-Lite) | slack at least 0 with the specification's port delays | met in every mode and corner; worst output setup +3.370 ns (`rec_data[51]`), largest port skew 0.097 ns |
| Waveform bus, two `clk_acq` stages, one at each edge | latency of exactly two cycles | two cycles; setup +3.347 ns in, +4.110 ns out, +5.663 ns across the block (slow corner) |
| Static IR drop | at most 3% per rail | 0.172% on `VSS` (2.06 mV), 0.084% on `VDD`, fed at every TopMetal1 stripe |
| Placed cells (own check) | about 32,000 (an estimate), at most 64,000 | 46,426 in the final layout of 1.2, with the clock trees and repair buffers (44,056 at placement in 1.0), 38% over the estimate at placement (two FFT lanes, see below) |
| Synthesized cells | | 38,264 for the patched RTL (38,254 as sign-off counts them), 5,974 of them registers |
| Starting utilization (own check) | 52% | 51.93% from the scan netlist of the patched synthesis (51.92% in 1.0) |
| Die | aspect ratio 2, locked at 4,687,493 um2 | 3061.92 x 1530.90 um, 4,687,493 um2, aspect ratio 2.00 |
| Transform time | at most 6,000 `clk_core` cycles | 4,964 |
| Working-store read to write-back | at most 11 `clk_core` cycles | 11 |
| Record latency after a window's last sample | at most 1 ms | 214 us in the workload, 600 us in `bypass` and `backpressure` |
| Bench | at most 12 runs, 30 s of processor time | 12 runs, 29.6 s (18.7 s for the ten runs of 1.0); 35.1 s in a bench-only run after it on the same, slower machine, see Status |
| Mutants | 85% caught, 70% in control logic | 30 of 30, 16 of 20 (the four left argued in `doc/verification.rst`); draws with seeds 2, 3 and 4 catch 27, 30 and 26 of 30; three faults of the `EVENTS` logic each fail the bench |
| Line and branch coverage | at least 90% | 98.92% of lines, 97.65% of branches (98.91% and 97.63% in 1.0) |
| Capture pulses (own check, RTL and final netlist) | two functional-period pulses, none shorter than half a period | 615 captures of each controller on each, all two pulses, shortest 4.932 ns |
| Scan shift (own check) | every chain shifts | 16 chains, 5,948 flops (chain 3 grew from 368 to 372) |
| Reset in four-state simulation (own check) | no control output unknown | none in 3 seeds |
| Power, `workload` run at the typical corner | | 27.12 mW (27.09 mW in 1.0) |

## Release 1.2

Release 1.2 is commit `a4130a1`. From a clean checkout, `make signoff
SIGNOFF_ARGS=--release` rebuilt release 1.0 and the ECO on it, the timing
views and hand-off folders of both, ran the sign-off command on both
configurations and then every own check on both layouts, and ended with:

```
1.0: SIGNOFF PASS, clock-check pass, scan-shift pass, capture pass, reset-x pass, targets pass, unproved-points pass
1.2: SIGNOFF OPEN on harmonic_analyzer_window_events:equiv:registers (pending), clock-check pass, scan-shift pass, capture pass, reset-x pass, targets pass, unproved-points pass
```

Release 1.2 is not signed off. Its sign-off verdict is SIGNOFF OPEN on one
item, `harmonic_analyzer_window_events:equiv:registers`: sign-off's
equivalence check cannot decide the next states of bits 8 to 12 of FFT lane
0's low product between the released gates, which the ECO keeps, and the
resynthesis of the patched RTL. The check stops each point at its budget,
and the row in `signoff/pending` says what was seen. Sign-off 1.6d, tried
again in this run and with a larger `patience`, left the same five bits
undecided. Because the release bars admit nothing open, the 1.2
configuration ran without them. The own check `make unproved-points` stands
in and passes: it takes the check's own list of unproved points and
compares each over all 2^19 combinations of its inputs. Every other check of 1.2 passed.

Release 1.2 has the function of 1.1: the `EVENTS` register at 0x024
(`doc/interface.rst`) and `ID` 0x4841_0101. Against 1.1 the ECO changes
only the logic of its change. It copies the cones of the four new and three
changed registers (62 cells against 334), removes the 19 cells of 1.0 that
the change leaves without loads, and no longer rebuilds the five product
bits, so setup is back at +0.355 ns (`runs/009_window_events_cones.rst`).
Its RTL and bench changes are patches in `eco/window_events/`, which make
applies to a copy of the sources, and its layout is made by scripts on the
routed database of 1.0 (`eco/README.rst`). The 1.0 sources, constraints and
flow scripts are unchanged, and `make finish` still gives 1.0's final DEF
byte for byte (md5 `218316f3ff95d90ac09d8fcb6c679092`). The bench gained
checks in the 1.0 runs for the survivors of three more mutant draws
(`doc/verification.rst`). `doc/integration.rst` says which hand-off views
differ from 1.1 and from 1.0. The sign-off configuration
`signoff/harmonic_analyzer_window_events.toml` freezes ports, pins, pin
order, outline and placement against 1.0, with the 19 removed cells
excepted.

## Release 1.1 (superseded)

Release 1.1 is commit `f3105fa`, signed off with 1.0 in its release run
(`runs/008_release_1_1.rst`). It is replaced by 1.2 because its ECO rebuilt
five product bits whose RTL did not change, only so that the equivalence
check could decide them (251 of its 334 new cells, and setup fell to
+0.239 ns). Check out that commit to build it.

## Release 1.0

Release 1.0 is commit `1e911a3`. Its release run (`runs/006_release_1_0.rst`)
gave SIGNOFF PASS and every own check passed. `make handoff RELEASE=1.0`
builds its views into `build/handoff-1.0/`.

## Status

Closed:

- The RTL of every unit (frozen at commit `516c732` for 1.0, patched for
  1.2), the reference model and its cases, and a self-checking bench whose
  twelve runs for 1.2 pass in Verilator and in the four-state simulator.
  Every mutant of the standard draw that changes behaviour is caught. The
  four that cannot are argued in `doc/verification.rst`.
- Synthesis, floorplan, scan, power grid, placement, clock trees, routing,
  the scripted timing ECO and the GDS of 1.0, inside the frozen outline
  (commit `0638f0a`), with the waveform stages fenced at the two edges.
- The functional ECO of 1.2 on the logic of its change alone: netlist
  patch, removal of the 19 cells that it leaves without loads, placement in
  free sites, incremental routing, fill and GDS, with no released cell
  moved or resized, and the abstract and waveform pin table of 1.0.
- The own checks on both final layouts, run by `make signoff`: the clock
  tree check in every mode at both corners, the scan shift through all 16
  chains of the final netlist, the capture check on the RTL and the final
  netlist, the four-state reset run, the cell-count, utilization and
  outline targets, and the exhaustive comparison of the points that the
  equivalence check leaves unproved.
- The hand-off folders (`make handoff`) and their checks (`make
  handoff-check`), each seen to fail on a broken input (`make
  handoff-check-fault`).

Open, with the reason:

- Sign-off of release 1.2 (`signoff/pending`, a `tool:` row): the
  equivalence check leaves bits 8 to 12 of FFT lane 0's low product
  undecided between the released gates and the resynthesis, because they
  need about five times its conflict budget (`runs/009_window_events_cones.rst`),
  and sign-off 1.6d left them undecided again in run 010.
  The ECO does not rebuild unchanged logic to suit the check. Their
  equality rests on the own check `make unproved-points`, an exhaustive
  simulation of each point's next state over its 19 inputs, which is seen
  to fail on bit 8 paired with bit 9.
- The placed cell count is 38% over the plan's estimate of 32,000 in 1.0
  (44,056 at placement). The FFT has two butterfly lanes that both gather
  streams share, and one lane would miss the 6,000-cycle transform goal
  (8,750 cycles). The design is neither padded nor cut to meet the
  estimate, and the ceiling of 64,000 is met.
- The standard mutant draw of the ECO holds no mutant of the new logic.
  Three faults of that logic stand in for it, and each fails the bench.
  Draws with `--seed 2`, `3` and `4` catch 27, 30 and 26 of 30
  (`doc/verification.rst`, "Draws with other seeds"). Eight of their
  survivors are argued there, one of them (2/103) only as far as the
  specification fixes cycle timing, and three are left without a check:
  two need the loop locked through the interpolators, about a sixth of the
  bench's time budget, and one needs 2^24 windows.
- The bench's processor time for the twelve runs has little margin on the
  30 s goal. It was 19.8 s to 24.1 s on a lightly loaded machine before,
  29.6 s in the release run, and 35.1 s in a bench-only run after it, when
  the same bench binary ran about 1.7 times slower than during that run.
  Sign-off's own bar of 40 s is met.
- The new logic of the ECO stands at synthesis sizes, since its setup
  repair had nothing to change.
- The IR drop is static with the supply fed at every TopMetal1 stripe, so it
  says nothing of the grid above the block.
- DRC and LVS treat the kit's SRAMs as black boxes, and metal density was
  not checked.
- The extraction rules have one nominal corner, which sign-off scales for
  the slow and fast corners.
- The sign-off RTL check proves all but 572 of 20,566 compare points of
  1.2, which rest on 64 random runs of 20,000 cycles.
- No assertion checks the FFT twiddle register's load and use order
  directly. A change that breaks it is caught by the record comparison of
  the bench.
- The bench clocks keep their periods on the rising edges but not a 50%
  duty cycle (`doc/verification.rst`), and `clk_core` runs at 9.865 ns
  there, within the 1% that sign-off allows.
- The Liberty models of the hand-off folders cover `func` only, and the
  views check compares them with flat timing in `func` at the slow and fast
  corners. Their delay arcs carry no derates (`doc/integration.rst`). Time
  the test modes flat with the netlist, SPEF and SDC files.
- The flow's hold exception from `scan_en` rests on the capture check's
  assertion of the `scan_en` timing, not on a proof
  (`constraints/README.rst`). Sign-off times those paths in every mode.

One item is pending, the `tool:` row above in `signoff/pending`. There is
no `tb/pending`, and the locked limits were copied in unchanged.

## Use

Make `build/` a link to a fresh, empty folder first, as
[DEVELOPERS.md](DEVELOPERS.md) describes. You need the sign-off command
`signoff`, the four tools named in [tools/README.rst](tools/README.rst),
Verilator, OpenSTA (`sta`), KLayout, OpenROAD for the picture, Python 3, and
the IHP SG13G2 PDK under `$PDK_ROOT` with OpenROAD's flow platform under
`$FLOW_HOME`.

| Command | Does |
|---|---|
| `make ci` | the test command: the sign-off lock, design, bench, coverage and mutant checks of both releases, and for 1.0 synthesis, equivalence, placement, early sign-off, the placement checks, the four-state bench, the capture, reset and target checks, and the hand-off folder with its checks |
| `make synth`, `make place`, `make route`, `make finish` | the 1.0 flow up to a stage; a stage reruns when its inputs' content changes |
| `make eco-source`, `make eco-synth`, `make eco-finish` | the patched sources, their synthesis and the ECO layout of 1.2 |
| `make equivalence`, `make equivalence-place` | equivalence of the synthesized and the placed netlist of 1.0 with the RTL |
| `make views`, `make clock-check` | Liberty views of the block, and the clock tree check |
| `make signoff` | the whole sign-off of both releases and every own check, ending with one verdict line per release (2 h 14 min in the release run) |
| `make handoff`, `make handoff-check`, `make handoff-check-fault` | the hand-off folder `build/handoff/`, its checks, and the checks on broken inputs |
| `make bench`, `make bench4` | the bench through the sign-off command, or in the four-state simulator |
| `make capture reset-x scan-shift targets unproved-points` | the own checks one by one (`unproved-points` reads the points of the last `make signoff`, and `make unproved-points-fault` shows it failing on a bad pairing) |
| `make picture`, `make picture-eco` | `doc/layout.png` from the final layout, and `doc/eco_window_events.png` of the ECO's cells by group over the die |
| `make model` | the reference model's tables and cases in `tests/cases` |

Every target that reads a layout works on release 1.2 unless you add
`RELEASE=1.0`. DEVELOPERS.md lists the folders of each release.

`doc/` holds the specification, the interface, the floorplan, the
integration notes with the hand-off views, the verification plan and the
review table. `constraints/README.rst` lists the modes and every exception
with its reason, and `runs/` the runs that decided something.
