# Timing repair on the routed layout
source flow/settings.tcl

read_corner_libraries
read_db $build_dir/6_route.odb
read_tree_constraints
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4

set block [ord::get_db_block]

# Time the routed wires
time_routed_wires $build_dir/7_eco.start.spef
set setup_slack [worst_slack max]
set hold_slack [worst_slack min]
set limits [limit_violations]
puts [format "eco: worst slack on the routed wires %.3f ns setup, %.3f ns hold, %d pins over a limit" \
  $setup_slack $hold_slack $limits]

# Note each cell's master, place and nets
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [lsort $nets]]
  }
  return $states
}

if {$setup_slack >= $eco_setup_trigger && $hold_slack >= 0 && $limits == 0} {
  puts "eco: nothing to repair"
} else {
  # Repair within an incremental route
  set before [cell_states]
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $limit_margin -cap_margin $limit_margin
  repair_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin

  # Repair the limits again, because timing repair adds buffers that can drive long wires
  repair_design -slew_margin $limit_margin -cap_margin $limit_margin
  detailed_placement
  set after [cell_states]

  # Find the nets whose pins changed or moved
  set touched {}
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      lappend touched {*}[lindex $state 2]
      if {[dict exists $before $name]} {
        lappend touched {*}[lindex [dict get $before $name] 2]
      }
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend touched {*}[lindex $state 2]
    }
  }
  set touched [lsort -unique $touched]

  # Take the old wires off those nets
  set cleared 0
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: [llength $touched] nets touched, wires taken off $cleared"
  global_route -end_incremental

  # Repair antennas on the new routes
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  check_placement -verbose

  # Fill and route again
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route \
    -output_drc $build_dir/7_eco.drc.rpt \
    -bottom_routing_layer $signal_layer_bottom \
    -top_routing_layer $signal_layer_top
  puts "eco: [route_markers $build_dir/7_eco.drc.rpt] router violations,\
    [check_antennas -report_file $build_dir/7_eco.antenna.txt] antenna violations"
}

# Write the repaired design
write_db $build_dir/7_eco.odb
write_def $build_dir/7_eco.def

# Report timing on extracted wires
time_routed_wires $build_dir/7_eco.spef
report_stage_timing 7_eco
