# Nominal grade: clk_core at 101.376 MHz, on the layout built against the fast grade
include = ["signoff/harmonic_analyzer.limits.toml", "signoff/harmonic_analyzer.common.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/nominal/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nominal/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/nominal/capture.sdc"]

[files]
synth = "build/synth/harmonic_analyzer.v"
def = "build/layout/8_finish.def"
gds = "build/layout/8_finish.gds"

# Committed views
[[rebuilt]]
committed = "doc/wave_pins.csv"
built = "build/handoff-nominal/wave_pins.csv"
