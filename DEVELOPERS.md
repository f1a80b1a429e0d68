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

## Releases

Main builds two releases. Release 2.1 is built from its RTL through the
stages below into `build/layout`, and its hand-off folder into
`build/handoff-2.1` (`RELEASE=2.1`). It has the function of release 2.0
with the `REVISION` register, the spare cell groups and the floorplan,
pins, outline and grid of release 1.0, and its final DEF keeps the md5
`b6badb0949b7d5e91f0103e0ecbe6ddc`. Release 2.2, the default of
`RELEASE`, is metal revision 1 of that layout: `eco/eco.mk` applies the
patches of `eco/report_window/` to a copy of the sources under
`build/eco/report_window/source`, and its own stages rewire the 2.1 final
database into `build/eco/report_window/layout` (`eco/README.rst`). Its
hand-off folder is `build/handoff`. Earlier releases build from their own
commits: 1.0 from `1e911a3` (`make finish` gives its final DEF, md5
`218316f3ff95d90ac09d8fcb6c679092`), 1.1 from `f3105fa`, 1.2, the ECO on
1.0, from `a4130a1`, and 2.0 from `a26d782`. Their sign-off verdicts are
those of their release runs (`runs/006_release_1_0.rst`,
`runs/008_release_1_1.rst`, `runs/010_release_1_2.rst` and
`runs/014_release_2_0.rst`). A sign-off at those commits now fails the
lock check, because the locked limits have moved on.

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

The 2.2 revision has its own stages, after the 2.1 finish stage:

| Stage | Target | Script | Writes |
|---|---|---|---|
| Patched sources | `make eco-source` | `eco/design_copy.py` | `build/eco/report_window/source/` |
| Synthesis of the patched RTL | `make eco-synth` | `tools/synthesis.tcl` | `build/eco/report_window/synth/` |
| Nets by function | `make eco-nets` | `eco/report_window/find_nets.py` | `function_nets.tcl` |
| Unrouted change | `make eco-connect` | `eco/report_window/fix.tcl` | `layout/7_connect.{odb,def}` |
| Routed fix | `make eco-fix` | `eco/report_window/fix.tcl` | `layout/7_eco.{odb,def}`, `spares_used.txt` |
| Finish | `make eco-finish` | `flow/finish.tcl` | `layout/8_finish.{odb,def,gds,v,spef,lef}` |
| Netlist for `equiv` | `make eco-splice` | `eco/report_window/synth_splice.py` | `splice/harmonic_analyzer.v` |

These targets work on the final layout of the release that `RELEASE`
names:

| Target | Script | Writes |
|---|---|---|
| `make views` | `flow/finish.tcl` | Liberty at each corner, one session a corner |
| `make handoff` | `flow/handoff.mk` | the hand-off folder |

To build both releases and their hand-off folders, you run:

    make finish eco-finish
    make release-inputs views handoff handoff-check RELEASE=2.1
    make release-inputs views handoff handoff-check

`THREADS` sets the thread count of every layout stage (4 by default). Runs
repeat exactly only at a fixed count, so records name it. The flow from
synthesis to GDS takes about two to three minutes at `THREADS=8`.

## Checks

`make signoff` is the whole sign-off. It rebuilds what changed, from
synthesis to the final layouts of 2.1 and 2.2, with the timing views and
the hand-off folders. It then runs the `signoff` command on
`signoff/harmonic_analyzer.toml` (2.1) and
`signoff/harmonic_analyzer_report_window.toml` (2.2), and every own check
of each, each to its own log in `build/verdict/2.1/` and
`build/verdict/2.2/`, and ends with one line for each release that names
every verdict, such as:

    2.1: SIGNOFF PASS, clock-check pass, scan-shift pass, capture pass, reset-x pass, targets pass, revision-check pass

The 2.2 line adds `spare-hold`, `eco-equivalence`, `eco-timing`,
`gds-layers` and `gds-layers-fault`. It exits non-zero when any verdict
fails. A configuration with rows in
`signoff/pending` runs without `--release`, whose bars admit nothing open,
and its verdict `SIGNOFF OPEN` then counts as passed and names the pending
keys. `SIGNOFF_ARGS` passes options to the run (`--record` to renew
`runs/signoff.csv`, `--release` for the release bars). The reports go to
`build/signoff/harmonic_analyzer/` and
`build/signoff/harmonic_analyzer_report_window/`. Run one whole sign-off at
a time.

`make release-signoff` runs the sign-off command and the own checks on what
is built, with the same logs and verdict line.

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
lock, design, bench, coverage and mutant checks of 2.2, synthesis of 2.1
with its equivalence check, placement with the early sign-off and the
placement and revision checks, the four-state bench and the capture, reset
and target checks of 2.1, the 2.1 layout and hand-off folder with their
checks, and then the 2.2 revision with its revision, target and GDS layer
checks.

## Tools

The four tool commands stand only in `tools/` (see `tools/README.rst`).
Changes there go in commits of their own, and other files and commit
messages speak of synthesis, the router, the simulator and the equivalence
check.
