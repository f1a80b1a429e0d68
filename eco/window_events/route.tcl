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
set dbu [$block getDbUnitsPerMicron]

# Read the nets and the cells that the patch made or touched
set stream [open $build_dir/7_patch.nets.txt]
set touched [split [string trim [read $stream]] \n]
close $stream
set stream [open $build_dir/7_patch.cells.txt]
set new_cells {}
foreach line [split [string trim [read $stream]] \n] {
  dict set new_cells [lindex $line 0] 1
}
close $stream

# Note each cell's master, place and nets
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      continue
    }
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

# Take the old wires off a list of nets
proc clear_wires {names} {
  set cleared 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

# Fill, repair antennas and route in detail
proc finish_routes {drc_file} {
  repair_antennas $::antenna_cell -ratio_margin $::antenna_margin
  check_placement -verbose
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
  detailed_route \
    -output_drc $drc_file \
    -bottom_routing_layer $::signal_layer_bottom \
    -top_routing_layer $::signal_layer_top
}

# Route the touched nets again
# Their old wires end at pins that moved or left the net, so they are taken off and routed anew.
global_route -start_incremental
set cleared [clear_wires $touched]
puts "route: [llength $touched] nets touched, wires taken off $cleared"
global_route -end_incremental
finish_routes $build_dir/7_eco.first.drc.rpt

# Time the routed wires
time_routed_wires $build_dir/7_eco.first.spef
set setup_slack [worst_slack max]
set hold_slack [worst_slack min]
puts [format "route: worst slack on the routed wires %.3f ns setup, %.3f ns hold, %d pins over a limit" \
  $setup_slack $hold_slack [limit_violations]]

# Find the nets that the new wires pushed near their capacitance limit
set guard_arguments [list --before $::env(RELEASED_DIR)/8_finish.spef --after $build_dir/7_eco.first.spef \
  --liberty $cell_liberty --output $build_dir/7_eco.guard.txt]
foreach master $sram_masters {
  lappend guard_arguments --liberty $kit_dir/sg13g2_sram/lib/${master}_$corner.lib
}
puts [exec python3 [file dirname [info script]]/limit_guard.py {*}$guard_arguments]
set stream [open $build_dir/7_eco.guard.txt]
set guarded [split [string trim [read $stream]] \n]
close $stream

# Repair setup on the new logic and split the guarded nets
# The copied cones come at synthesis sizes, and the product bits sit in the block's tightest stage, where sign-off
# reads up to 0.25 ns less slack than the flow. They are repaired to a margin of 0.6 ns, so that they stay clear of
# 1.0's worst path, and the router's own options may let the repair spend more area on them. Released cells and
# nets are locked and untouchable, so the repair can only size new cells and buffer new nets. A guarded net gets a
# buffer halfway between its driver and its loads.
set patch_setup_margin 0.6
if {[dict size $new_cells] > 0 || [llength $guarded] > 0} {
  remove_fillers
  set before [cell_states]
  global_route -start_incremental
  set guard_master [[ord::get_db] findMaster sg13g2_buf_2]
  set count 0
  foreach name $guarded {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      incr sum_x [[[$iterm getInst] getBBox] xCenter]
      incr sum_y [[[$iterm getInst] getBBox] yCenter]
    }
    set box [[$driver getInst] getBBox]
    set x [expr {([$box xCenter] + $sum_x / [llength $loads]) / 2}]
    set y [expr {([$box yCenter] + $sum_y / [llength $loads]) / 2}]
    incr count
    set buffer [odb::dbInst_create $block $guard_master eco_window_events_guard_$count]
    dict set new_cells eco_window_events_guard_$count 1
    set output [odb::dbNet_create $block eco_window_events_guarded_$count]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "route: %s split by a buffer at %.1f %.1f um" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set statuses {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setDoNotTouch 1
    }
  }
  set locked_nets {}
  foreach net [$block getNets] {
    if {![string match eco_window_events_* [$net getName]] && ![$net isSpecial]} {
      $net setDoNotTouch 1
      lappend locked_nets $net
    }
  }
  set eco_repair_options {}
  if {[info exists ::env(LAYOUT_TOOL_OPTIONS)]} {
    source $::env(LAYOUT_TOOL_OPTIONS)
  }
  if {[llength $eco_repair_options]} {
    set_opt_config {*}$eco_repair_options
  }
  repair_timing -setup -setup_margin $patch_setup_margin
  foreach net $locked_nets {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
      $inst setPlacementStatus [dict get $statuses $name]
      $inst setDoNotTouch 0
    }
  }
  check_placement -verbose
  set after [cell_states]
  set repaired {}
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      lappend repaired {*}[lindex $state 2]
      if {[dict exists $before $name]} {
        lappend repaired {*}[lindex [dict get $before $name] 2]
      }
    }
  }
  set repaired [lsort -unique $repaired]
  puts "route: the repair touched [llength $repaired] nets, wires taken off [clear_wires $repaired]"
  global_route -end_incremental
  finish_routes $build_dir/7_eco.drc.rpt
} else {
  file copy -force $build_dir/7_eco.first.drc.rpt $build_dir/7_eco.drc.rpt
}
set markers [route_markers $build_dir/7_eco.drc.rpt]
set antennas [check_antennas -report_file $build_dir/7_eco.antenna.txt]
puts "route: $markers router violations, $antennas antenna violations"

# Write the routed design
write_db $build_dir/7_eco.odb
write_def $build_dir/7_eco.def

# Report timing on extracted wires
time_routed_wires $build_dir/7_eco.spef
report_stage_timing 7_eco
