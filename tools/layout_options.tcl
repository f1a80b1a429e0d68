# Router options beyond OpenROAD's

# Bound the skew of each tree, and keep clock gates from being cloned, so that each gate stays where synthesis put it
set cts_tool_options {-max_skew 0.25 -no_gate_clones}
