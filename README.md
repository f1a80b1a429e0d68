# harmonic_analyzer

`harmonic_analyzer` is the harmonic and interharmonic analyzer of a
power-quality metering SoC. It takes 24-bit samples of four voltages and four
currents, resamples them to 1,536 samples per channel and window, transforms
each voltage and current pair as one complex 1,536-point FFT, and streams
64-bit records of harmonic and interharmonic subgroups and of the active and
reactive power of each harmonic. It is one flat level in IHP SG13G2 with ten
SRAM macros, four clocks (`clk_core`, `clk_acq`, `clk_axi`, `scan_clk`) and
three sign-off modes (`func`, `shift`, `capture`).

![Routed layout](doc/layout.png)

The picture shows the routed block of run 004: FFT working store and twiddle
memory on the east side, ring banks along the north and south edges,
interpolator memories on the west edge, and the waveform bus crossing the
block between the south macros.

## Targets and results

The sign-off command `signoff` is the project's sign-off. Figures come from
run 004 (`runs/004_frozen_signoff.rst`) at commit `b39259c`. The bench
figures are the largest over the ten runs.

| Target | Limit | Measured |
|---|---|---|
| Sign-off, all checks in all three modes | SIGNOFF PASS | SIGNOFF PASS: 29 checks passed, 5 not applicable, figures recorded in `runs/signoff.csv` |
| Setup slack, slow corner, all modes | at least 0 | +0.698 ns (`func` and `capture`, clk_core) |
| Hold slack, fast corner, all modes | at least 0 | +0.092 ns (`func` and `capture`, into the history memory) |
| Clock skew over each domain's registers | at most 0.6 ns | 0.363 ns (`scan_clk` in shift, slow corner) |
| Clock insertion from each port | at most 3.0 ns | 2.028 ns (`scan_clk` in shift, slow corner) |
| IR drop | at most 3% | 0.068% (VSS), 0.059% (VDD), static, fed at every TopMetal1 stripe |
| Placed cells | about 32,000, at most 64,000 | 43,973 (37% over the plan) |
| Synthesized cells | | 38,365, 5,970 of them registers |
| Standard-cell area, synthesized with scan twins | | 688,227 um2 |
| Starting utilization | 52% | 51.92% |
| Die | aspect ratio 2 | 3061.92 x 1530.90 um, 4,687,493 um2 |
| Transform cycles | at most 6,000 | 4,962 |
| Write-back loop | at most 11 cycles | 11 |
| Record latency | at most 1 ms | 214 us in the workload, 656 us in bypass under back-pressure |
| Bench runs | at most 12, under 40 s together | 10 runs pass in Verilator and in the four-state simulator |
| Mutants | 26 of 30 overall, 14 of 20 in control logic | pass, survivors listed in `doc/verification.rst` |
| Coverage | 90% of lines and branches | pass |
| Power, workload at the typical corner | | 26.86 mW |

## Status

The RTL was frozen at commit `516c732` and the outline at commit `0638f0a`
(core 3001.44 x 1500.66 um, die 3061.92 x 1530.90 um, 4,687,493 um2). After
the freeze an RTL change needs a reason from a report, a review or a failing
test.

Closed:

- Full RTL of every unit, the reference model and its cases, and a
  self-checking bench whose ten runs pass in Verilator and in the four-state
  simulator, with the mutant and coverage checks in CI.
- Synthesis, floorplan, scan, power grid, placement, clock trees, routing,
  the scripted ECO, GDS and the hand-off views (`make finish views`).
- The project's own checks: capture pulses on the RTL and on the final
  netlist, a scan shift through all 16 chains of the final netlist, a
  four-state reset run, the cell-count, utilization and outline targets, and
  the clock skew and insertion check in every mode and corner.

Open:

- The placed cell count is 37% over the plan's 32,000. The FFT engine has
  two butterfly lanes that both gather streams share, and one lane would
  miss the 6,000-cycle goal (8,750 cycles).
- Eight mutants survive the bench (listed with reasons in
  `doc/verification.rst`), within the sign-off bars.
- The IR drop is static and fed at every stripe, so it says nothing about
  the grid above the block. DRC and LVS treat the SRAMs as black boxes, and
  density was not checked.
- The ten bench runs take about 39 s in a serial Verilator build, close to
  the 40-second budget.

## Use

You need the sign-off command `signoff`, the tools named in
[tools/README.rst](tools/README.rst), Verilator, KLayout, OpenROAD for the
picture, and the IHP SG13G2 PDK under `$PDK_ROOT`.

| Command | Does |
|---|---|
| `make ci` | the test command: sign-off lock, design, bench, coverage and mutant checks, synthesis, equivalence, placement, early sign-off, the placement checks, the four-state bench and the capture, reset and target checks |
| `make synth`, `make place`, `make route`, `make finish` | the flow up to a stage; a stage reruns when its inputs' content changes |
| `make views`, `make clock-check` | Liberty views of the block, and the clock tree check |
| `make signoff` | the whole sign-off run on the finished layout (about 95 minutes) |
| `make bench`, `make bench4` | the bench through the sign-off command, or in the four-state simulator |
| `make capture reset-x scan-shift targets` | the project's own checks |
| `make picture` | `doc/layout.png` from the latest layout |
| `make model` | the reference model's tables and cases in `tests/cases` |

`doc/` holds the specification, the interface, the floorplan, the
integration notes, the verification plan and the review table.
`constraints/README.rst` explains the modes and exceptions, and `runs/` the
runs that decided something.
