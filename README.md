# harmonic_analyzer

`harmonic_analyzer` is the harmonic and interharmonic analyzer of a
power-quality metering SoC. It takes 24-bit samples of four voltages and four
currents, resamples them to 1,536 samples per channel and window, transforms
each voltage and current pair as one complex 1,536-point FFT, and streams
64-bit records of harmonic and interharmonic subgroups and of the active and
reactive power of each harmonic. It is one flat level in IHP SG13G2 with ten
SRAM macros, four clocks (`clk_core`, `clk_acq`, `clk_axi`, `scan_clk`) and
three sign-off modes (`func`, `shift`, `capture`). Release 2.2 is metal
revision 1 of release 2.1: it adds `REPORT_WINDOW`, bit 2 of `EVENTS`, which
tells firmware that a 200 ms value has been produced, and `REVISION` reads 1.
The flag is built from the 2.1 layout's spare cells in the metal and via
layers alone, so every cell, placement and front-end mask of 2.1 stays.

![Final layout](doc/layout.png)

The final layout of release 2.1, with the wiring hidden: a die of
3061.92 x 1530.90 um around a core of 3001.44 x 1500.66 um. The memories
(green) stand along the edges: the interpolator's history and coefficient
memories at the west corners, the four ring banks in the north and south
rows, and the FFT working-store banks and twiddle memory on the east side.
The standard cells (grey) fill the rest, with the spare groups among them
on a 300 um grid (too small to show at this scale, see
`doc/floorplan.rst`). The waveform corridor is the macro-free band from
585.90 to 706.86 um, and its two fences (darker grey) hold the first
waveform stage at the west edge and the second at the east edge. The
TopMetal1 supply stripes (blue) run north to south, 4 um wide, 75.6 um apart
for each net, and the diamonds mark the centres of their pins.

## Targets and results

The sign-off command `signoff` is the project's sign-off. The figures are
those of release 2.1 from its release run (`runs/019_release_2_1.rst`) at
commit `c4d2f3c`, whose layout is the one recorded in run 017. Bench
figures are the largest over the twelve runs. The figures of 2.0 are in
`runs/014_release_2_0.rst`, and those of 1.0 and 1.2 in runs 006 and 010.

| Target | Limit or goal | Measured |
|---|---|---|
| Sign-off, every check in all three modes | SIGNOFF PASS with the release bars | SIGNOFF PASS with the release bars, 32 checks passed, and every own check passed |
| Workload power, `+test=workload` from 0 ns to its end, `func`, typical corner | at most 24.0 mW | 20.53 mW, 0.37 mW of it in the spare cells (19.86 mW in 2.0, 27.09 mW in 1.0) |
| Workload energy | at most 80,550 nJ | 68,897 nJ (66,670 nJ in 2.0) |
| Workload length | at least 3,290,000 ns | 3,356,375 ns, as in 2.0 |
| Abstract outline, pin shapes and order, waveform pin table | equal to 1.0's (`doc/lef_pins.csv`, `doc/wave_pins.csv`) | equal, all 648 pin shapes and 160 bit pairs (`make handoff-check`) |
| Setup slack, slow corner, every mode | at least 0 | +0.370 ns (+0.675 ns in 2.0) |
| Hold slack, fast corner, every mode | at least 0 | +0.061 ns (+0.102 ns in 2.0) |
| Clock skew within `clk_core`, `clk_acq`, `clk_axi`, every mode, slow corner (own check) | aim at most 0.30 ns | 0.172, 0.125 and 0.026 ns (0.381, 0.292 and 0.025 ns in 2.0) |
| Clock skew in each tree, every mode and corner (own check) | at most 0.6 ns | 0.249 ns (`scan_clk` in `shift`, slow corner, between a `clk_core` and a `clk_acq` flop; 0.489 ns in 2.0) |
| Clock insertion from each port, every mode and corner (own check) | at most 3.0 ns | 2.004 ns (`scan_clk` in `shift`, slow corner; 2.047 ns in 2.0) |
| Port budgets (sample input, waveform bus, record stream, AXI4-Lite) | slack at least 0 with the specification's port delays | met in every mode and corner; largest port skew 0.131 ns (0.144 ns in 2.0), within sign-off's 2% of the period |
| Hold slack at the fast corner around the spare flops (own report, `make spare-hold`) | at least 0 | +0.099 ns into the function flops within 50 um of a spare flop, +0.178 ns into the spare flops |
| Static IR drop | at most 3% per rail | 0.158% (1.89 mV), fed at every TopMetal1 stripe |
| Placed cells (own check) | about 32,000 (an estimate), at most 64,000 | 42,916 function cells and 880 spare cells at placement; 46,223 in the final layout with the clock trees and repair buffers |
| Spare cells (own layout check) | about 1.5% of the placed cells, every function cell near a group | 44 groups of 20, 880 cells (2.05%, 13,013 um2, 0.29% of the core), 88 of them scan flops; every function cell within 371 um of a group |
| Revision bits (own check) | each a net from its own tie cell to the read logic | 4 of 4, in the final DEF and netlist |
| Synthesized cells | | 37,145 as sign-off counts them, 6,227 of them registers |
| Starting utilization (own check) | 52% | 52.07% from the scan netlist, spare cells left out |
| Die | aspect ratio 2, locked at 4,687,493 um2 | 3061.92 x 1530.90 um, 4,687,493 um2, aspect ratio 2.00, as in 1.0 |
| Transform time | at most 6,000 `clk_core` cycles | 4,964 |
| Working-store read to write-back | at most 11 `clk_core` cycles | 11 |
| Record latency after a window's last sample | at most 1 ms | 214 us in the workload, 600 us in `bypass` and `backpressure` |
| Bench | at most 12 runs, 30 s of processor time | 12 runs, 53 s in the release run and 36.6 s in the record run, see Status |
| Mutants | 85% caught, 70% in control logic | 29 of 30, 18 of 20 (the three left argued in `doc/verification.rst`); nine faults each fail their run |
| Line and branch coverage | at least 90% | 98.96% of lines, 96.84% of branches |
| Capture pulses (own check, RTL and final netlist) | two functional-period pulses, none shorter than half a period | 615 captures of each controller on each, all two pulses, shortest 4.932 ns |
| Scan shift (own check) | every chain shifts | 16 chains, 6,289 flops, 88 of them spare |
| Reset in four-state simulation (own check) | no control output unknown | none in 3 seeds, with the revision ties in |

## Release 2.1

Release 2.1 is commit `c4d2f3c`. From a clean checkout, `make signoff
SIGNOFF_ARGS=--release` rebuilt it from synthesis to the hand-off folder,
ran the sign-off command with the release bars and then every own check,
and ended with:

```
2.1: SIGNOFF PASS, clock-check pass, scan-shift pass, capture pass, reset-x pass, targets pass, revision-check pass
```

The commits after `c4d2f3c` change the documents and run records, and the
target check's count of the spare antenna diodes (`ea5a0d6`), not the
layout.

What changed against 2.0:

- `REVISION` at 0x028 reads the metal revision, 0 in 2.1, and `ID` reads
  0x4841_0102 (`doc/interface.rst`). Each bit is a net from one cell of its
  own tie-high and tie-low pair, placed and fixed beside the read logic, so
  that a metal change can move it. `make revision-check` shows each bit so
  in the final layout and netlist and fails on a folded bit, and `make
  revision-trial` raised the revision to 1 in metal alone with sign-off's
  `[frozen]` check passing on `base_layers` (`runs/018_revision_trial.rst`).
- 44 groups of 20 spare cells stand on a 300 um grid over the standard-cell
  area, with one at the register slave: NAND, NOR, inverters, XOR, a
  multiplexer, an AND-OR-invert, a buffer, two delay cells, an antenna
  diode, two scan flops and the group's own ties. Every spare input is tied
  in its group and every output is open. The spare flops are clocked from
  their domain's free root, stitched into its chains and hold `Q` on `D`,
  so a fix only cuts that loop. The rule and the figures are in
  `doc/floorplan.rst`, the way a fix uses them in `doc/integration.rst`,
  and `spare_cells.csv` in the hand-off folder lists them.
- The clock trees are balanced within each domain to 0.172 ns, against
  0.381 ns in 2.0, by a tighter bound for the tree builder and a step that
  delays the early branches (`runs/015_clock_skew.rst`). Setup slack fell
  to +0.370 ns and hold slack to +0.061 ns, because the memories' clock
  pins no longer arrive ahead of the flops.
- The bench reads `REVISION` and `ID` after every reset and reaches the
  cases that 2.0 left open: table accesses during an interpolator round,
  a halt in channel 2, a `clk_acq` reset in mid-round, a loss of lock and
  a swap of channel order, which the interface now allows
  (`doc/verification.rst`, "Release 2.1").
- The design review of the spare cells and revision ties, before they were
  built, found eleven faults, each fixed or stated with its limit
  (`doc/design_review.rst`, S1 to S6 and V1 to V11).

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

Closed:

- The RTL of every unit, with `REVISION` and its tie cells, the reference
  model and its cases, and the self-checking bench, whose twelve runs pass
  in Verilator and in the four-state simulator.
- The power goals, 20.53 mW against 24.0 mW with the spare cells in, on
  sign-off's power check of the routed layout.
- Synthesis, floorplan, scan, power grid, placement with the spare groups
  and revision ties, clock trees balanced within each domain, routing, the
  scripted timing ECO and the GDS, inside the frozen outline and with the
  pins of 1.0.
- The own checks on the final layout, run by `make signoff`: the clock
  tree check in every mode at both corners with the skew within each
  domain, the scan shift through all 16 chains, the capture check on the
  RTL and the final netlist, the four-state reset run, the cell-count,
  utilization and outline targets with the spare cells apart, and the
  revision check. The layout check (`make layout-check`) holds the spare
  groups to their rule and was seen to fail on seven broken groups (`make
  layout-check-fault`).
- The hand-off folder (`make handoff`) with the spare cell table, and its
  checks (`make handoff-check`), including the abstract and waveform pins
  against the committed tables of 1.0, each seen to fail on a broken input
  (`make handoff-check-fault`).

Open, and weaknesses, with the reason:

- The bench's processor time is over its 30 s goal: 53 s in the release
  run, where sign-off ran its other checks beside it, and 36.6 s in the
  record run on the same RTL and bench. Over 40 s, sign-off notes that its
  gate-level and mutant checks slow down, and passes the check. The new
  cases add 16% of simulated time, most of it the loss of lock in
  `fll_step`, which needs the loop locked through the interpolators
  (`doc/verification.rst`).
- Three mutants of the standard draw survive (19, 106 and 107). They are
  argued equivalent in `doc/verification.rst` from the RTL and a simulation
  of each, not proved by a tool. Mutant 90 of 2.0 is now caught.
- Three cases stay without a test: halts in channels 1 and 3 (the ring
  writer always stops on channel 7, so a halt falls in channel 2), mutant
  2/26 of 1.2 (it needs a setting change in the same `clk_acq` cycle as
  a loss of lock, which the ports cannot aim at), and mutant 2/110 of 1.2
  (2^24 windows, 12.4 hours of operation).
- No fix that uses spare cells has been tried. The trial changed only the
  revision ties, and checked them with sign-off's frozen, routing and
  antenna checks, not DRC, LVS or timing. A fix that uses a spare flop must
  rename it to its register's name for the equivalence checks, and may
  need the spares under the frozen check's `except` if that check compares
  names (`doc/integration.rst`).
- The spare cells are 2.05% of the placed cells, above the usual 1.5%,
  because each group carries its own five ties, two delay cells and a
  diode. No group stands inside a waveform fence, and the groups were not
  kept out of the memories' pin channels.
- The setup slack fell from +0.675 to +0.370 ns and the hold slack from
  +0.102 to +0.061 ns with the balanced trees, since the memories' clock
  pins now arrive with the flops.
- Sign-off's power check weighs each power condition of an SRAM by the
  product of its pins' duty cycles (`runs/012_power_attempts.rst`), so the
  memory wrappers stay as released in 1.0.
- The placed cell count is 34% over the plan's estimate of 32,000. The FFT
  has two butterfly lanes that both gather streams share, and one lane
  would miss the 6,000-cycle transform goal. The ceiling of 64,000 is met.
- The IR drop is static with the supply fed at every TopMetal1 stripe, so it
  says nothing of the grid above the block.
- DRC and LVS treat the kit's SRAMs as black boxes, and metal density was
  not checked.
- The extraction rules have one nominal corner, which sign-off scales for
  the slow and fast corners.
- The sign-off RTL check proves all but 571 of 21,325 compare points,
  which rest on 20,000 random cycles (run 017).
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
| `make ci` | the test command: the sign-off lock, design, bench, coverage and mutant checks, synthesis and its equivalence check, placement with the early sign-off, the placement and spare group checks and the revision check, the four-state bench, the capture, reset and target checks, and the hand-off folder with its checks |
| `make synth`, `make place`, `make route`, `make finish` | the flow up to a stage; a stage reruns when its inputs' content changes |
| `make equivalence`, `make equivalence-place` | equivalence of the synthesized and the placed netlist with the RTL |
| `make views`, `make clock-check` | Liberty views of the block, and the clock tree check |
| `make signoff` | the whole sign-off and every own check, ending with one verdict line (43 min in the release run) |
| `make handoff`, `make handoff-check`, `make handoff-check-fault` | the hand-off folder `build/handoff/`, its checks (with the abstract and waveform pins against 1.0's tables), and the checks on broken inputs |
| `make bench`, `make bench4` | the bench through the sign-off command, or in the four-state simulator |
| `make capture reset-x scan-shift targets revision-check` | the own checks one by one |
| `make layout-check`, `make layout-check-fault` | the floorplan and spare group checks of the placed layout, and the same on broken copies |
| `make spare-hold` | hold slack at the fast corner around every spare flop, in every mode |
| `make revision-trial` | a trial metal revision of the final layout, with sign-off's frozen check against it |
| `make picture` | `doc/layout.png` from the final layout |
| `make model` | the reference model's tables and cases in `tests/cases` |
| `python3 runs/power_units.py` | the power report of a sign-off run split by unit and clock tree, as in the run records |

`doc/` holds the specification, the interface, the floorplan with the clock
gating, the integration notes with the hand-off views, the verification
plan and the review table. `constraints/README.rst` lists the modes and
every exception with its reason, and `runs/` the runs that decided
something.
