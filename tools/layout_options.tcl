# Router options beyond OpenROAD's

# Bound the skew of each tree, and keep clock gates from being cloned, so that each gate stays where synthesis put it
# The bound sits below the builder's routing reserve of 0.23 ns, so that it balances as finely as it can. With 0.25 ns
# it settled for a coarse balance of the gated branches and the SRAM clock pins, which lay 0.37 ns apart once routed.
set cts_tool_options {-max_skew 0.1 -no_gate_clones}

# Let the ECO's timing repair spend area
# The core has about twice the cells' area free, and at the default price of area the repair on the routed layout
# stopped short of its margin on area grounds. At this price it may also move clock pins a little.
set eco_tool_commands {{set_opt_config -area_per_period 20}}
