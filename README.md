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

The picture shows the placement of run 001 (commit `4a9fbba`): FFT working
store and twiddle memory on the right, ring banks along the top and bottom
edges, interpolator memories on the left, with the waveform corridor between
the south macros.

## Targets and results

Figures come from the runs named in the last column; `runs/` has their
records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Placed cells | about 32,000, at most 64,000 | 67,218 (missed) | 001 |
| Starting utilization | 52% | 52.02% | 001 |
| Outline aspect ratio | 2.0 | 2.00 (3258.24 x 1629.18 um) | 001 |
| clk_core setup, slow corner, placed | within about 5% (-0.49 ns) | +0.395 ns, ideal clocks | 001 |
| clk_acq setup, slow corner, placed | within about 5% | +0.992 ns, ideal clocks | 001 |
| Transform cycles | at most 6,000 | 4,962 | bench, commit `5fe2515` |
| Write-back loop | at most 11 cycles | 11 | bench, commit `5fe2515` |
| Record latency | at most 1 ms | 214 us (workload) | bench, commit `5fe2515` |
| Bench runs | 10 runs, under 40 s together | 10 pass, 44 s | sign-off `bench` |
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

- Placed cells are over the 64,000 ceiling. The FFT engine is being
  reorganized to share one datapath between its two gather streams.
- Clock trees, routing, GDS and the whole sign-off run.
- The bench takes 44 s, over its 40 s budget.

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
