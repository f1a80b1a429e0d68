# Release 2.2: metal revision 1 of the 2.1 layout, which adds the report window flag to EVENTS
include = ["signoff/harmonic_analyzer.limits.toml", "signoff/harmonic_analyzer.common.toml"]
design = "build/eco/report_window/source/design.json"

# -D stage=7_connect compares the connected layout before routing
[vars]
stage = "8_finish"

# The synthesis of the patched RTL builds unchanged logic differently from the base, and equiv left 23 next states
# of FFT lane 0's multiplier undecided against the base's gates, which a metal fix keeps. files.synth is therefore
# the base's synthesized netlist with the cones of the two new registers and of axi_rdata[2], copied from the
# synthesis of the patched RTL with the same script and settings, and the moved revision tie, made by
# eco/report_window/synth_splice.py (make eco-splice). The rtl check compares the layout with the patched RTL itself.
[files]
synth = "build/eco/report_window/splice/harmonic_analyzer.v"
def = "build/eco/report_window/layout/$stage.def"
gds = "build/eco/report_window/layout/8_finish.gds"

# A metal revision keeps every cell, fill cell, diode and placement of the base, its pins and its outline
[frozen]
start = "build/layout/8_finish.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

# Committed views

[[rebuilt]]
committed = "doc/wave_pins.csv"
built = "build/handoff/wave_pins.csv"

# The bench of this configuration reads the patched copy of the sources under build/eco/report_window/source,
# which sign-off copies with the project. A fault patches the rtl/ of that copy, in its build command, because a
# patch at the root would change the 2.1 sources, which this bench never reads.

# Faults of the EVENTS logic, which the standard mutant draw does not reach
[[fault]]
name = "events_clear_held"
build = "patch -p1 --batch -d build/eco/report_window/source < tests/cases/faults/events_clear_held_report_window.patch"
fails = "bench"

[[fault]]
name = "events_clear_wins"
build = "patch -p1 --batch -d build/eco/report_window/source < tests/cases/faults/events_clear_wins.patch"
fails = "bench"

[[fault]]
name = "events_axi_reset"
build = "patch -p1 --batch -d build/eco/report_window/source < tests/cases/faults/events_axi_reset_report_window.patch"
fails = "bench"

# Faults of release 2.1: the register map and the coefficient buffer's cases
[[fault]]
name = "revision_tie"
build = "patch -p1 --batch -d build/eco/report_window/source < tests/cases/faults/revision_tie.patch"
fails = "bench"

[[fault]]
name = "revision_writable"
build = "patch -p1 --batch -d build/eco/report_window/source < tests/cases/faults/revision_writable.patch"
fails = "bench:run/test=axi"

[[fault]]
name = "coefficient_access_in_round"
build = "patch -p1 --batch -d build/eco/report_window/source < tests/cases/faults/coefficient_access_in_round.patch"
fails = "bench:run/test=system60"

[[fault]]
name = "result_count_without_reset"
build = "patch -p1 --batch -d build/eco/report_window/source < tests/cases/faults/result_count_without_reset.patch"
fails = "bench:run/test=system60"

[[fault]]
name = "halt_upper_channels"
build = "patch -p1 --batch -d build/eco/report_window/source < tests/cases/faults/halt_upper_channels.patch"
fails = "bench:run/test=fll_step"

[[fault]]
name = "lock_loss_without_step"
build = "patch -p1 --batch -d build/eco/report_window/source < tests/cases/faults/lock_loss_without_step.patch"
fails = "bench:run/test=fll_step"

# Faults of release 2.2: REPORT_WINDOW and the revision bit that names it
[[fault]]
name = "report_every_clean_window"
build = "patch -p1 --batch -d build/eco/report_window/source < tests/cases/faults/report_every_clean_window.patch"
fails = "bench:run/test=bypass"

[[fault]]
name = "report_one_window_early"
build = "patch -p1 --batch -d build/eco/report_window/source < tests/cases/faults/report_one_window_early.patch"
fails = "bench:run/test=bypass"

[[fault]]
name = "report_read_zero"
build = "patch -p1 --batch -d build/eco/report_window/source < tests/cases/faults/report_read_zero.patch"
fails = "bench:run/test=bypass"

[[fault]]
name = "revision_low_tie"
build = "patch -p1 --batch -d build/eco/report_window/source < tests/cases/faults/revision_low_tie.patch"
fails = "bench:run/test=bypass"

[[fault]]
name = "report_core_reset_kept"
build = "patch -p1 --batch -d build/eco/report_window/source < tests/cases/faults/report_core_reset_kept.patch"
fails = "bench:run/test=bypass"

[[fault]]
name = "report_by_window_count"
build = "patch -p1 --batch -d build/eco/report_window/source < tests/cases/faults/report_by_window_count.patch"
fails = "bench:run/test=axi"

[[fault]]
name = "report_clear_wins"
build = "patch -p1 --batch -d build/eco/report_window/source < tests/cases/faults/report_clear_wins.patch"
fails = "bench:run/test=axi"

[[fault]]
name = "report_clear_held"
build = "patch -p1 --batch -d build/eco/report_window/source < tests/cases/faults/report_clear_held.patch"
fails = "bench:run/test=axi"

[[fault]]
name = "report_clear_unwired"
build = "patch -p1 --batch -d build/eco/report_window/source < tests/cases/faults/report_clear_unwired.patch"
fails = "bench:run/test=axi"

[[fault]]
name = "report_clear_on_any_write"
build = "patch -p1 --batch -d build/eco/report_window/source < tests/cases/faults/report_clear_on_any_write.patch"
fails = "bench:run/test=axi"

[[fault]]
name = "report_clear_by_other_bits"
build = "patch -p1 --batch -d build/eco/report_window/source < tests/cases/faults/report_clear_by_other_bits.patch"
fails = "bench:run/test=axi"

[[fault]]
name = "report_clear_without_strobe"
build = "patch -p1 --batch -d build/eco/report_window/source < tests/cases/faults/report_clear_without_strobe.patch"
fails = "bench:run/test=axi"

[[fault]]
name = "report_cleared_by_restart"
build = "patch -p1 --batch -d build/eco/report_window/source < tests/cases/faults/report_cleared_by_restart.patch"
fails = "bench:run/test=axi"

[[fault]]
name = "report_axi_reset"
build = "patch -p1 --batch -d build/eco/report_window/source < tests/cases/faults/report_axi_reset.patch"
fails = "bench:run/test=axi"
