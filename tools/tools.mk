# Tool commands

# Synthesis of the RTL files $(1)
synthesize = gatesyn tools/synthesis.tcl $(1)

# Place and route: run the Tcl script $(1) and log to $(2)
layout = LAYOUT_TOOL_OPTIONS=tools/layout_options.tcl laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1)

# Equivalence of the netlist or database $(2) with the RTL, named $(1); $(3) is scan once chains are stitched
equivalence = tools/eqcheck/run.sh $(1) $(2) $(3)

# Four-state run $(2) of the bench from the file list $(1)
simulate = poppy sim -f $(1) --top ha_tb --seed 1 +test=$(2)

# Four-state simulator command, for the project's own checks
SIMULATOR_FOURSTATE = poppy sim
