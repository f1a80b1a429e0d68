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

# Faults of the EVENTS logic, which the standard mutant draw does not reach
[[fault]]
patch = "tests/cases/faults/events_clear_held.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/events_clear_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/events_axi_reset.patch"
fails = "bench"

# Faults of release 2.1: the register map and the coefficient buffer's cases
[[fault]]
patch = "tests/cases/faults/revision_tie.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/revision_writable.patch"
fails = "bench:run/test=axi"

[[fault]]
patch = "tests/cases/faults/coefficient_access_in_round.patch"
fails = "bench:run/test=system60"

[[fault]]
patch = "tests/cases/faults/result_count_without_reset.patch"
fails = "bench:run/test=system60"

[[fault]]
patch = "tests/cases/faults/halt_upper_channels.patch"
fails = "bench:run/test=fll_step"

[[fault]]
patch = "tests/cases/faults/lock_loss_without_step.patch"
fails = "bench:run/test=fll_step"
