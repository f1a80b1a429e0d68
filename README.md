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

The final layout of release 2.2, with the wiring hidden, which shows the
cells and places of 2.1 unchanged: a die of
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
those of release 2.2 from its release run (`runs/022_release_2_2.rst`) at
commit `9907452`, whose layout is the one of runs 020 and 021, with 2.1's
beside them where they differ. Bench figures are the largest over the
twelve runs. The figures of 2.1 are in `runs/019_release_2_1.rst`, those of
2.0 in run 014, and those of 1.0 and 1.2 in runs 006 and 010.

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

## Release 2.2

Release 2.2 is commit `9907452`. From a clean checkout, `make signoff
SIGNOFF_ARGS=--release` rebuilt 2.1 from synthesis and 2.2 from the 2.1
layout, with the hand-off folder of each, ran the sign-off command on both
with the release bars and then every own check, and ended with:

```
2.1: SIGNOFF PASS, clock-check pass, scan-shift pass, capture pass, reset-x pass, targets pass, revision-check pass
2.2: SIGNOFF PASS, clock-check pass, scan-shift pass, capture pass, reset-x pass, targets pass, revision-check pass, spare-hold pass, eco-equivalence pass, eco-timing pass, gds-layers pass, gds-layers-fault pass
```

The run took 49 minutes on a fresh `build/` and reproduced the final DEFs
of runs 017 and 020. The commits after `9907452` change the documents, run
records and notes, not a script, constraint or configuration.

What changed against 2.1:

- `EVENTS` bit 2 `REPORT_WINDOW` is set when a window that carries the
  report bit closes, at the edge that sets bits 0 and 1, and is cleared by
  a write of 1 with the same rules (`doc/interface.rst`). `REVISION` reads
  1 and names a block with the flag. `ID` stays 0x4841_0102, because a
  metal revision keeps it.
- The 2.1 RTL stays in `rtl/`, and `make` still builds the 2.1 layout
  (final DEF md5 `b6badb0949b7d5e91f0103e0ecbe6ddc`). The change is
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
(`runs/019_release_2_1.rst`) gave SIGNOFF PASS with every own check. Main
still builds its layout, and every release run of 2.2 signs it off again
with the bench of 2.2. It added `REVISION` at 0x028 with tie cells that a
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

Closed:

- The RTL of every unit with `REVISION`, the 2.2 patch with
  `REPORT_WINDOW`, the reference model and its cases, and the
  self-checking bench, whose twelve runs pass on both releases in
  Verilator and in the four-state simulator.
- The power goals on sign-off's power check of each routed layout.
- The 2.1 flow from synthesis to GDS, inside the frozen outline and with
  the pins of 1.0, and the 2.2 revision made from it in the metal and via
  layers alone, with its feasibility, equivalence, timing and layer
  checks (`eco/README.rst`).
- The own checks on each final layout, run by `make signoff`: the clock
  tree check in every mode at both corners, the scan shift through all 16
  chains, the capture check on the RTL and the final netlist, the
  four-state reset run, the targets with the spare cells apart, and the
  revision check, and for 2.2 also the hold around the spare flops, the
  equivalence of the unrouted change, the fix's timing report and the GDS
  layer check with its faults.
- The hand-off folders of both releases (`make handoff`) and their checks
  (`make handoff-check`), each seen to fail on a broken input.

Open, and weaknesses, with the reason:

- The bench's processor time depends on the machine and its load: 25.9 s
  in the release run, within the 30 s goal, but 44.2 s in record run 021
  beside a CI run and 54.0 s in an earlier release run of the same commit
  on another machine, over the goal and sign-off's 40 s guideline. The
  `axi` run grew by 3.5 s to reach the report window after a window that
  is not clean, and the loss of lock in
  `fll_step` costs about 4 s. Over 40 s, sign-off notes that its
  gate-level and mutant checks slow down, and passes the check.
- No mutant of the standard draw falls in the new logic, so the rule that
  every such mutant is caught holds only because none was drawn. Fourteen
  fault patches of `REPORT_WINDOW` and the revision bit stand in, each
  caught by its run. Mutants 19, 106 and 107 survive as in 2.1 and are
  argued in `doc/verification.rst`, not proved by a tool.
- Not tested: a report window that closes at the accepting or the last
  edge of a clearing write, or at a read's edges (bits 0 and 1 test those
  rules), halts in channels 1 and 3, mutant 2/26 of 1.2, which the ports
  cannot aim at, and mutant 2/110 of 1.2 (2^24 windows).
- The fix routes each tapped base net again whole, so Metal4 and Metal5
  change with Metal2 and Metal3, where the new wires alone would have
  needed fewer masks. `hold_data[2]` and the reset point `net5724` now
  drive 7 of the 8 loads that the kit allows.
- The spare cells are 2.05% of the placed cells, above the usual 1.5%. No
  group stands inside a waveform fence, and the groups were not kept out
  of the memories' pin channels.
- The setup and hold slack of 2.1 (+0.370 and +0.061 ns) came with the
  balanced trees, since the memories' clock pins arrive with the flops.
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
- The sign-off RTL check proves all but 571 compare points of each
  release, which rest on 20,000 random cycles.
- No assertion checks the FFT twiddle register's load and use order
  directly. A change that breaks it is caught by the record comparison of
  the bench.
- The bench clocks keep their periods on the rising edges but not a 50%
  duty cycle (`doc/verification.rst`), and `clk_core` runs at 9.865 ns
  there, within the 1% that sign-off allows.
- The Liberty models of the hand-off folder cover `func` only, and their
  port arcs were not tabulated against the previous release. The views
  check compares them with flat timing in `func` at the slow and fast
  corners. Time the test modes flat with the netlist, SPEF and SDC files.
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
| `make ci` | the test command: the sign-off lock, design, bench, coverage and mutant checks of 2.2, synthesis of 2.1 and its equivalence check, placement with the early sign-off, the placement, spare group and revision checks, the four-state bench, the capture, reset, target and hand-off checks of 2.1, then the 2.2 revision with its revision, target and GDS layer checks |
| `make synth`, `make place`, `make route`, `make finish` | the flow up to a stage; a stage reruns when its inputs' content changes |
| `make equivalence`, `make equivalence-place` | equivalence of the synthesized and the placed netlist with the RTL |
| `make views`, `make clock-check` | Liberty views of the block, and the clock tree check |
| `make signoff` | the whole sign-off and every own check of both releases, ending with one verdict line each (49 min in the release run) |
| `make handoff`, `make handoff-check`, `make handoff-check-fault` | the hand-off folder `build/handoff/` of 2.2 (`build/handoff-2.1/` with `RELEASE=2.1`), its checks (with the abstract and waveform pins against 1.0's tables), and the checks on broken inputs |
| `make eco-source eco-synth eco-nets eco-connect eco-fix eco-finish` | the 2.2 revision step by step: the patched sources and their synthesis, the base nets found by function, the unrouted change, the routed fix and its views |
| `make eco-equivalence eco-splice eco-timing picture-eco` | the unrouted change against the patched RTL, the netlist for sign-off's `equiv`, the fix's slack, loads and wire lengths, and its close-up picture |
| `make gds-layers gds-layers-fault` | the layer-by-layer comparison of the 2.1 and 2.2 GDS, and the same on broken copies |
| `make bench`, `make bench4` | the bench through the sign-off command, or in the four-state simulator, for the release that `RELEASE` names (2.2 by default) |
| `make capture reset-x scan-shift targets revision-check` | the own checks one by one |
| `make layout-check`, `make layout-check-fault` | the floorplan and spare group checks of the placed layout, and the same on broken copies |
| `make spare-hold` | hold slack at the fast corner around every spare flop, in every mode |
| `make revision-trial` | a trial metal revision of the final layout, with sign-off's frozen check against it |
| `make picture` | `doc/layout.png` from the final layout |
| `make model` | the reference model's tables and cases in `tests/cases` |
| `python3 runs/power_units.py` | the power report of a sign-off run split by unit and clock tree, as in the run records |

`doc/` holds the specification, the interface, the floorplan with the clock
gating, the integration notes with the hand-off views, the verification
plan and the review table. `eco/` holds the metal revisions of 2.1 with
their detailed design, `constraints/README.rst` lists the modes and every
exception with its reason, and `runs/` the runs that decided something.
