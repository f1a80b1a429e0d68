# Global and detailed routing
source flow/settings.tcl

read_corner_libraries
read_db $build_dir/5_cts.odb
read_tree_constraints
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4

# Leave room on the lower layers
# Metal2 carries the pin access of every cell, and crowding it slows detailed routing far more than a longer route.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
# An overflow stops the stage here, before any detailed routing.
set congestion_file $build_dir/6_route.congestion.rpt
file delete -force $congestion_file
set global_text ""
if {[catch {tee -variable global_text [list global_route -verbose -congestion_report_file $congestion_file]} message]} {
  puts "route: global route overflows, see $congestion_file"
  error $message
}

# Record the overflow
# The router reports edges over the adjusted capacity, which is below the real one by the adjustments above.
set edges 0
set tracks 0
regexp {(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $global_text -> edges tracks
set overflow [open $build_dir/6_route.overflow.txt w]
puts $overflow $global_text
puts $overflow "adjusted_overflow_edges $edges"
puts $overflow "adjusted_overflow_tracks $tracks"
close $overflow
puts "route: $edges gcell edges over the adjusted capacity by $tracks tracks"

# Judge the global route
estimate_parasitics -global_routing
report_stage_timing 6_route.global
set setup_slack [worst_slack max]
set hold_slack [worst_slack min]
set limits [limit_violations]
puts [format "route: worst slack at global route %.3f ns setup, %.3f ns hold, %d pins over a limit" \
  $setup_slack $hold_slack $limits]

# Repair what the routes broke
if {$setup_slack < 0 || $hold_slack < 0 || $limits > 0} {
  global_route -start_incremental
  repair_design -slew_margin $limit_margin -cap_margin $limit_margin
  repair_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
  repair_design -slew_margin $limit_margin -cap_margin $limit_margin
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts [format "route: worst slack after repair %.3f ns setup, %.3f ns hold, %d pins over a limit" \
    [worst_slack max] [worst_slack min] [limit_violations]]
}

# Repair antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose

# Fill the rows
# Only fill cells go in, because the kit's decap cells break rule M1.b. They are placed ahead of detailed routing.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route in detail
set drc_file $build_dir/6_route.drc.rpt
detailed_route \
  -output_drc $drc_file \
  -bottom_routing_layer $signal_layer_bottom \
  -top_routing_layer $signal_layer_top

# Count what is left
set markers [route_markers $drc_file]
set antennas [check_antennas -report_file $build_dir/6_route.antenna.txt]
set summary [open $build_dir/6_route.drc.txt w]
puts $summary "router_violations $markers"
puts $summary "antenna_violations $antennas"
close $summary
puts "route: $markers router violations, $antennas antenna violations"

# Write the routed design
# The database goes out ahead of extraction, which drops the router's patches.
write_db $build_dir/6_route.odb
write_def $build_dir/6_route.def

# Report timing on extracted wires
time_routed_wires $build_dir/6_route.spef
report_stage_timing 6_route
