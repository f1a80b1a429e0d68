# Window events ECO: incremental routing
source flow/settings.tcl

read_corner_libraries
read_db $build_dir/7_patch.odb
read_tree_constraints
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Read the nets that the patch touched
set stream [open $build_dir/7_patch.nets.txt]
set touched [split [string trim [read $stream]] \n]
close $stream

# Route the touched nets again
# Their old wires end at pins that moved or left the net, so they are taken off and routed anew.
global_route -start_incremental
set cleared 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "route: [llength $touched] nets touched, wires taken off $cleared"
global_route -end_incremental

# Judge the global route
estimate_parasitics -global_routing
set setup_slack [worst_slack max]
set hold_slack [worst_slack min]
set limits [limit_violations]
puts [format "route: worst slack at global route %.3f ns setup, %.3f ns hold, %d pins over a limit" \
  $setup_slack $hold_slack $limits]

# Repair antennas on the new routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route in detail
set drc_file $build_dir/7_eco.drc.rpt
detailed_route \
  -output_drc $drc_file \
  -bottom_routing_layer $signal_layer_bottom \
  -top_routing_layer $signal_layer_top
set markers [route_markers $drc_file]
set antennas [check_antennas -report_file $build_dir/7_eco.antenna.txt]
puts "route: $markers router violations, $antennas antenna violations"

# Write the routed design
write_db $build_dir/7_eco.odb
write_def $build_dir/7_eco.def

# Report timing on extracted wires
time_routed_wires $build_dir/7_eco.spef
report_stage_timing 7_eco
