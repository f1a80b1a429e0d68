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

Release 1.0 is the layout that the stages below build in `build/layout`.
Release 1.2 adds the `EVENTS` register as a functional ECO on that layout.
It replaces release 1.1 (commit `f3105fa`), which had the same function but
also rebuilt logic that the change does not touch. Check out that commit to
build 1.1.
Its RTL change stands as patches in `eco/window_events/`, which are applied
to a copy of the sources under `build/eco/window_events/source/`, and its
layout starts from the released `build/layout/8_finish.odb`. The 1.0
sources, constraints and flow scripts stay as they are, so `make finish`
still gives the 1.0 layout exactly (final DEF md5
`218316f3ff95d90ac09d8fcb6c679092`).

`RELEASE` selects the release that the views, the clock tree check, the own
checks, the hand-off, the bench targets, the picture and `make
release-signoff` work on. It is 1.2 unless you set `RELEASE=1.0`.

| | `RELEASE=1.0` | `RELEASE=1.2` |
|---|---|---|
| Layout | `build/layout/` | `build/eco/window_events/layout/` |
| Synthesized netlist | `build/synth/harmonic_analyzer.v` | `build/eco/window_events/synth/harmonic_analyzer.v` |
| Design description | `design.json` | `build/eco/window_events/source/design.json` |
| Sign-off configuration | `signoff/harmonic_analyzer.toml` | `signoff/harmonic_analyzer_window_events.toml` |
| Hand-off folder | `build/handoff-1.0/` | `build/handoff/` |
| Own check results | `build/checks/1.0/` | `build/checks/1.2/` |

Synthesis equivalence, the early sign-off and the placement checks
(`make equivalence`, `make equivalence-place`, `make early`, `make
layout-check`) belong to the 1.0 stages and ignore `RELEASE`.

## Stages

A stage is redone when the content of its inputs changes, not their dates.
Each stage writes a content stamp (`*.inputs.md5`) beside its database, and
the stamp is rewritten only when a hash changes. Each layout stage reads the
database of the stage before it and writes its own `.odb` and `.def`, so you
restart from the stage that changed. The stages of release 1.0 are these:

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

Release 1.2 adds its own stages, which write to `build/eco/window_events/`:

| Stage | Target | Script | Writes |
|---|---|---|---|
| Patched sources | `make eco-source` | `eco/window_events/*.patch` | `source/design.json` and the patched copy |
| Synthesis | `make eco-synth` | `tools/synthesis.tcl` | `synth/harmonic_analyzer.v` |
| Netlist patch | `make eco-patch` | `eco/window_events/patch.tcl` | `layout/7_patch.odb` |
| ECO routing | `make eco-route` | `eco/window_events/route.tcl` | `layout/7_eco.odb` |
| Finish | `make eco-finish` | `flow/finish.tcl` | `layout/8_finish.{odb,def,gds,v,spef,lef}` |

Note that `make eco` is the timing ECO of the 1.0 flow and not release 1.2.
The patch stage reads the released database and netlist from the folder in
`RELEASED_DIR` and the patched synthesis from `PATCHED_NETLIST`. The stamp
of the patch stage covers `patch.tcl` and `netlist_patch.py`, and that of
the ECO routing stage covers `route.tcl`, `limit_guard.py` and
`tools/layout_options.tcl`. `picture.tcl` sorts the new cells into groups
and `picture.py` draws them into `doc/eco_window_events.png`
(`make picture-eco`), which reruns nothing.
To try other scripts, name them with `ECO_PATCH_SCRIPT` and
`ECO_ROUTE_SCRIPT`, and set `ECO_LAYOUT` to a folder of your own.

These targets work on the release that `RELEASE` selects:

| Target | Script | Writes |
|---|---|---|
| `make views` | `flow/finish.tcl` | Liberty at each corner, one session a corner |
| `make handoff` | `flow/handoff.mk` | the release's hand-off folder |

To build release 1.2 and its hand-off folder, you run:

    make eco-finish
    make views handoff handoff-check

`THREADS` sets the thread count of every layout stage (4 by default). Runs
repeat exactly only at a fixed count, so records name it. The flow from
synthesis to GDS takes about five minutes at `THREADS=8`, and the ECO
stages of release 1.2 take under a minute.

## Checks

`make signoff` is the whole sign-off of both releases. It rebuilds what
changed, from synthesis of 1.0 to the ECO layout of 1.2, with the timing
views and both hand-off folders. For each release it then runs the
`signoff` command on that release's configuration and every own check, each
to its own log in `build/verdict/1.0/` or `build/verdict/1.2/`, and ends
with one line per release that names every verdict:

    1.0: SIGNOFF PASS, clock-check pass, scan-shift pass, capture pass, reset-x pass, targets pass, unproved-points pass

It exits non-zero when any verdict fails. A configuration with rows in
`signoff/pending` runs without `--release`, whose bars admit nothing open,
and its verdict `SIGNOFF OPEN` then counts as passed and names the pending
keys. That is the case for release 1.2, whose equivalence check is open (see
`README.md`). Both releases are built before
either sign-off run, so that a release that fails to build does not stop the
other's sign-off.
`SIGNOFF_ARGS` passes options to both runs (`--record` to renew
`runs/signoff.csv`, `--release` for the release bars). The reports go to
`build/signoff/harmonic_analyzer/` and
`build/signoff/harmonic_analyzer_window_events/`. The 1.0 release run took
31 minutes for one release, so expect about an hour for both. Run one whole
sign-off at a time.

`make release-signoff RELEASE=1.0` runs the sign-off command and the own
checks of one release on what is built, with the same logs and verdict
line.

While you work, run parts of the sign-off with `--only` and give each its own
output folder, since a run empties its folder first:

    signoff run signoff/harmonic_analyzer.toml --only slack,electrical --out build/signoff/slack

`make handoff-check` checks the hand-off folder of the release. For release
1.2 it also builds the abstract and the waveform pin table of release 1.0
from `build/layout/8_finish.lef` and `build/layout/8_finish.def` and
compares the 1.2 files with them byte for byte, which prints `unchanged:
PASS` or `unchanged: FAIL`. `make handoff-check-fault` shows every hand-off
check failing on a broken input.

`make ci` is the test command that CI runs on a clean checkout, in about
14 minutes. Its layout part runs on release 1.0. Release 1.2 gets its
patched sources and the lock, design, bench, coverage and mutant checks of
its configuration.

## Tools

The four tool commands stand only in `tools/` (see `tools/README.rst`).
Changes there go in commits of their own, and other files and commit
messages speak of synthesis, the router, the simulator and the equivalence
check.
