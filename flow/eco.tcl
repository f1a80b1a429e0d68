# Timing repair on the routed layout
source flow/settings.tcl

read_corner_libraries
read_db $build_dir/6_route.odb
read_tree_constraints
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4

set block [ord::get_db_block]

# Take the tool layer's repair settings
set eco_tool_commands {}
if {[info exists ::env(LAYOUT_TOOL_OPTIONS)]} {
  source $::env(LAYOUT_TOOL_OPTIONS)
}
foreach command $eco_tool_commands {
  {*}$command
}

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

  # Advance the clock of a ring bank whose read misses
  # The tree stage picks each bank's tap from placement estimates, and the routed wires can leave a bank's read
  # into ring_data short. Such a bank's pin buffer takes its clock from the net one buffer further up the tree,
  # level by level, while its read stays under the repair margin. The bank's clock must stay behind the earliest
  # other sink of the clk_core tree or within eco_ring_skew of the latest, so that the domain's skew stays within
  # the clock check's limit. Where a whole level would overshoot that bound, delay buffers in front of the pin
  # buffer give part of the step back, and a level that then gains less than eco_ring_least_gain is taken back.
  set sink_arrivals [dict create]
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set arrival [sink_arrival clk_core $pin]
    if {$arrival ne "" && ![controller_cell [get_full_name [get_cells -of_objects $pin]]]} {
      dict set sink_arrivals [get_full_name $pin] $arrival
    }
  }
  set dbu [[$block getTech] getDbUnitsPerMicron]
  foreach bank [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getName]}] \
    $ring_master] {
    set inst [lindex $bank 0]
    set name [$inst getName]
    set clock_pin [get_pins $name/A_CLK]
    set clock_name [get_full_name $clock_pin]
    set others [dict values [dict remove $sink_arrivals $clock_name]]
    set bound [expr {min([tcl::mathfunc::min {*}$others], [tcl::mathfunc::max {*}$others] - $eco_ring_skew)}]
    set pin_buffer [tree_driver [[$inst findITerm A_CLK] getNet]]
    lassign [$pin_buffer getLocation] x y
    set pin_buffer_location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set path [find_timing_paths -through [get_pins $name/A_DOUT*] -path_delay max -sort_by_slack -group_path_count 1]
    set slack [get_property [lindex $path 0] slack]
    set bank_arrival [sink_arrival clk_core $clock_pin]
    set levels 0
    set delays 0
    while {$slack < $eco_setup_margin && $levels < $cts_branch_rounds && $delays == 0} {
      set tap_net [[$pin_buffer findITerm A] getNet]
      set tap_driver [tree_driver $tap_net]
      if {$tap_driver eq "" || ![regexp {^sg13g2_buf_} [[$tap_driver getMaster] getName]]} {
        break
      }
      set upper_net [[$tap_driver findITerm A] getNet]
      set gain [expr {[sink_arrival clk_core [get_pins [$pin_buffer getName]/A]] - \
        [sink_arrival clk_core [get_pins [$tap_driver getName]/A]]}]
      [$pin_buffer findITerm A] disconnect
      [$pin_buffer findITerm A] connect $upper_net
      set arrival [expr {$bank_arrival - $gain}]
      while {$arrival < $bound && $delays < $cts_branch_rounds} {
        set start [sink_arrival clk_core $clock_pin]
        insert_buffer -load_pins [get_pins [$pin_buffer getName]/A] -buffer_cell $cts_branch_cell \
          -location $pin_buffer_location -buffer_name ring_clock_delay -net_name ring_clock_delay
        set arrival [expr {$arrival + [sink_arrival clk_core $clock_pin] - $start}]
        incr delays
      }

      # Take the level back where the delay buffers leave it too little
      if {$bank_arrival - $arrival < $eco_ring_least_gain} {
        set net [[$pin_buffer findITerm A] getNet]
        [$pin_buffer findITerm A] disconnect
        while {[$net getName] ne [$upper_net getName]} {
          set driver [tree_driver $net]
          set input [[$driver findITerm A] getNet]
          foreach iterm [$driver getITerms] {
            $iterm disconnect
          }
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $net
          set net $input
        }
        [$pin_buffer findITerm A] connect $tap_net
        set delays 0
        break
      }
      set slack [expr {$slack + $bank_arrival - $arrival}]
      set bank_arrival $arrival
      incr levels
    }
    dict set sink_arrivals $clock_name $bank_arrival
    puts [format "eco: %s read slack %.3f ns after %d levels up and %d delay buffers, clock at %.3f ns, bound %.3f ns" \
      $name $slack $levels $delays $bank_arrival $bound]
  }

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
