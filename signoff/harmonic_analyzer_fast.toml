# Fast grade: clk_core at 115.2 MHz and clk_axi at 57.6 MHz, on the same layout as the nominal grade
include = ["signoff/harmonic_analyzer_fast.limits.toml", "signoff/harmonic_analyzer.common.toml"]
design = "build/grades/fast/design.json"

[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fast/capture.sdc"]

[files]
synth = "build/synth/harmonic_analyzer.v"
def = "build/layout/8_finish.def"
gds = "build/layout/8_finish.gds"

# Committed views
[[rebuilt]]
committed = "doc/wave_pins.csv"
built = "build/handoff-fast/wave_pins.csv"
