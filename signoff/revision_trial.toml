# Trial metal revision: the final layout with its revision bits moved in metal by make revision-trial
include = "signoff/harmonic_analyzer.limits.toml"
name = "harmonic_analyzer_revision_trial"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[files]
synth = "build/synth/harmonic_analyzer.v"
def = "build/revision/9_revision.def"

# A metal revision keeps every cell, fill cell and placement of the base, and its pins and outline
[frozen]
start = "build/layout/8_finish.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
