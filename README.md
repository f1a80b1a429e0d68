# harmonic_analyzer

`harmonic_analyzer` is the harmonic and interharmonic analyzer of a
power-quality metering SoC. It takes 24-bit samples of four voltages and four
currents, resamples them to 1,536 samples per channel and window, transforms
each voltage and current pair as one complex 1,536-point FFT, and streams
64-bit records of harmonic and interharmonic subgroups and of the active and
reactive power of each harmonic. It is one flat level in IHP SG13G2 with ten
SRAM macros, four clocks (`clk_core`, `clk_acq`, `clk_axi`, `scan_clk`) and
three sign-off modes (`func`, `shift`, `capture`).

![Placed layout](doc/layout.png)

The picture shows the placement of run 002 (commit `a61a753`): FFT working
store and twiddle memory on the right, ring banks along the north and south
edges, interpolator memories on the west edge, and the waveform bus crossing
the block between the south macros.

## Targets and results

Figures come from the runs named in the last column; `runs/` has their
records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Placed cells | about 32,000, at most 64,000 | 43,812 (37% over the plan) | 002 |
| Synthesized cells and area | | 38,365 cells, 600,848 um2 of cells and 1,650,378 um2 of SRAMs | 002 |
| Starting utilization | 52% | 51.90% | 002 |
| Outline | aspect ratio 2.0 | 3061.92 x 1530.90 um (4.687 mm2), ratio 2.00 | 002 |
| clk_core setup, slow corner, placed | within about 5% (-0.49 ns) | +0.388 ns, ideal clocks | 002 |
| clk_acq setup, slow corner, placed | within about 5% | +0.793 ns, ideal clocks | 002 |
| Transform cycles | at most 6,000 | 4,962 | bench, commit `a61a753` |
| Write-back loop | at most 11 cycles | 11 | bench, commit `a61a753` |
| Record latency | at most 1 ms | 214 us (workload), 656 us (bypass under back-pressure) | bench, commit `a61a753` |
| Bench runs | at most 12, under 40 s together | 10 pass, about 39 s serial | bench, commit `a61a753` |
| Clock skew, insertion | 0.6 ns, 3.0 ns | not built yet | |
| IR drop | 3% | not measured yet | |

## Status

Closed:

- Full RTL of every unit, the reference model and its cases, and a
  self-checking bench whose ten runs pass in Verilator and in the four-state
  simulator.
- Synthesis (equivalent to the RTL), floorplan, scan flop swap, power grid,
  placement with 16 scan chains, the early sign-off run (lock, exceptions,
  sdc, constrained) and the placement and floorplan checks.
- The capture-pulse, four-state reset and scan-shift checks of `checks/`.

Open:

- Placed cells are under the 64,000 ceiling but 37% over the plan's
  32,000.
- Clock trees, routing, GDS and the whole sign-off run.
- The mutant check of the control logic was at 12 of 20 before the bench
  was strengthened, and has not been rerun since.

## Use

You need the sign-off command `signoff`, the tools named in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD for the picture, and
the IHP SG13G2 PDK under `$PDK_ROOT`.

| Command | Does |
|---|---|
| `make ci` | the test command: sign-off lock, design and bench checks, synthesis, equivalence, placement, early sign-off and the placement checks |
| `make synth`, `make place`, `make route`, `make finish` | the flow up to a stage; a stage reruns when its inputs' content changes |
| `make bench`, `make bench4` | the bench through the sign-off command, or in the four-state simulator |
| `make capture reset-x scan-shift targets` | the project's own checks |
| `make signoff` | the whole sign-off run on the finished layout |
| `make model` | the reference model's tables and cases in `tests/cases` |

`doc/` holds the specification, the interface, the floorplan, the
verification plan and the review table. `constraints/README.rst` explains
the modes and exceptions.
