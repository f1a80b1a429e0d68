# Router options beyond OpenROAD's

# Bound the skew of each tree, and keep clock gates from being cloned, so that each gate stays where synthesis put it
set cts_tool_options {-max_skew 0.25 -no_gate_clones}

# Let the ECO's setup repair spend area on its few new cells, which this router otherwise weighs against slack
set eco_repair_options {-area_per_period 30}
