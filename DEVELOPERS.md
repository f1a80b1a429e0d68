# Working on harmonic_analyzer

## Build folder

Every result goes to `build/`, which is not committed. Make it a link to a
fresh, empty folder outside the checkout before the first `make`, so that a
clean run starts from nothing and large databases stay off the source disk:

    mkdir -p /var/cache/harmonic_analyzer/build-$(date +%Y%m%d-%H%M)
    ln -sfn /var/cache/harmonic_analyzer/build-$(date +%Y%m%d-%H%M) build

A run that is to be recorded in `runs/` starts this way, from a clean
checkout of the commit it names. `make` rebuilds every result from committed
files, so the link can point anywhere and nothing in it needs to be kept.

## Grades and releases

Main builds the RTL of release 3.0, which carries the function of release
2.2 with `REVISION` 2, into one layout in `build/layout`. The layout is
built against the fast grade (`constraints/flow.sdc`) and signed off at
two grades:

| Grade | `clk_core` | `clk_axi` | Configuration | Design description |
|---|---|---|---|---|
| nominal | 9.864 ns | 19.728 ns | `signoff/harmonic_analyzer.toml` | `design.json` |
| fast | 8.680 ns | 17.360 ns | `signoff/harmonic_analyzer_fast.toml` | `build/grades/fast/design.json`, written by `flow/grade_design.py` |

`GRADE` (`nominal` or `fast`, the default) names the grade that the views,
the hand-off folder (`build/handoff-GRADE`), the own checks and the bench
targets read.

Releases 2.1 and 2.2 build from commit `9907452`: `make finish` there gives
the 2.1 layout (final DEF md5 `b6badb0949b7d5e91f0103e0ecbe6ddc`) and `make
eco-finish` the 2.2 metal revision (md5
`68c47cfc96e7452e382cdfa721b78029`). Earlier releases build from their own
commits: 1.0 from `1e911a3` (`make finish` gives its final DEF, md5
`218316f3ff95d90ac09d8fcb6c679092`), 1.1 from `f3105fa`, 1.2, the ECO on
1.0, from `a4130a1`, and 2.0 from `a26d782`. Their sign-off verdicts are
those of their release runs (`runs/006_release_1_0.rst`,
`runs/008_release_1_1.rst`, `runs/010_release_1_2.rst`,
`runs/014_release_2_0.rst` and `runs/022_release_2_2.rst` for 2.1 and 2.2).
A sign-off at those commits now fails the lock check, because the locked
limits have moved on.

## Stages

A stage is redone when the content of its inputs changes, not their dates.
Each stage writes a content stamp (`*.inputs.md5`) beside its database, and
the stamp is rewritten only when a hash changes. Each layout stage reads the
database of the stage before it and writes its own `.odb` and `.def`, so you
restart from the stage that changed. The stages are these:

| Stage | Target | Script | Writes |
|---|---|---|---|
| Synthesis | `make synth` | `tools/synthesis.tcl` | `build/synth/harmonic_analyzer.v` |
| Floorplan | `make floorplan` | `flow/floorplan.tcl` | `build/layout/1_floorplan.odb` |
| Scan | | `flow/scan.tcl` | `2_scan.odb` |
| Power grid | | `flow/power_grid.tcl` | `3_power_grid.odb` |
| Placement | `make place` | `flow/place.tcl` | `4_place.odb` |
| Clock trees | `make cts` | `flow/cts.tcl` | `5_cts.odb` |
| Routing | `make route` | `flow/route.tcl` | `6_route.odb` |
| Timing ECO | `make eco` | `flow/eco.tcl` | `7_eco.odb` |
| Finish | `make finish` | `flow/finish.tcl` | `8_finish.{odb,def,gds,v,spef,lef}` |

These targets work on the final layout at the grade that `GRADE` names:

| Target | Script | Writes |
|---|---|---|
| `make views` | `flow/finish.tcl` | Liberty at each corner, one session a corner |
| `make handoff` | `flow/handoff.mk` | the hand-off folder |
| `make setup-classes` | `flow/setup_classes.py` | the failing setup endpoints by class, from the grade's last sign-off run |

To build the layout and the hand-off folders of both grades, you run:

    make finish
    make grade-designs views handoff handoff-check GRADE=nominal
    make grade-designs views handoff handoff-check GRADE=fast

`THREADS` sets the thread count of every layout stage (4 by default). Runs
repeat exactly only at a fixed count, so records name it. The flow from
synthesis to GDS takes about one and a half minutes at `THREADS=8`.

## Checks

`make signoff` is the whole sign-off. It rebuilds what changed, from
synthesis to the final layout, with the timing views and the hand-off
folder of each grade. It then runs the `signoff` command on
`signoff/harmonic_analyzer.toml` (nominal) and
`signoff/harmonic_analyzer_fast.toml` (fast), and every own check at each
grade, each to its own log in `build/verdict/nominal/` and
`build/verdict/fast/`, and ends with one line for each grade that names
every verdict, such as:

    nominal: SIGNOFF PASS, clock-check pass, scan-shift pass, capture pass, reset-x pass, reset-probes pass, probe-faults pass, targets pass, revision-check pass, spare-hold pass

It exits non-zero when any verdict fails. A configuration with rows in
`signoff/pending` runs without `--release`, whose bars admit nothing open,
and its verdict `SIGNOFF OPEN` then counts as passed and names the pending
keys. `SIGNOFF_ARGS` passes options to the run (`--record` to renew
`runs/signoff.csv`, `--release` for the release bars). The reports go to
`build/signoff/harmonic_analyzer/` and
`build/signoff/harmonic_analyzer_fast/`. Run one whole sign-off at a time.

`make grade-signoff GRADE=...` runs the sign-off command and the own checks
of one grade on what is built, with the same logs and verdict line.

While you work, run parts of the sign-off with `--only` and give each its own
output folder, since a run empties its folder first:

    signoff run signoff/harmonic_analyzer.toml --only slack,electrical --out build/signoff/slack

`make layout-check` holds the placed layout to `doc/floorplan.rst`,
including every spare cell group, and prints the largest distance from a
function cell to its nearest group. `make layout-check-fault` shows each
spare group item failing on a broken copy of the placed DEF.

`make handoff-check` checks the hand-off folder. It also compares the
outline and every pin shape of the abstract with `doc/lef_pins.csv`, and the
waveform pin table with `doc/wave_pins.csv`, both written from the hand-off
of release 1.0, which prints `unchanged: PASS` or `unchanged: FAIL`. The
floorplan places the pins from the same table. `make handoff-check-fault`
shows every hand-off check failing on a broken input.

`make ci` is the test command that CI runs on a clean checkout. It runs the
lock, design and bench checks at the nominal grade, the same with coverage
and mutants at the fast grade, synthesis with its equivalence check,
placement with the early sign-off at the fast grade, the placement and
revision checks, and the four-state bench and the capture, reset and target
checks at the fast grade.

## Tools

The four tool commands stand only in `tools/` (see `tools/README.rst`).
Changes there go in commits of their own, and other files and commit
messages speak of synthesis, the router, the simulator and the equivalence
check.
