# Report window fix in metal

source flow/settings.tcl
source flow/revision_bits.tcl
set eco_dir [file dirname [info script]]
source $eco_dir/change.tcl
source $::env(FUNCTION_NETS)
set stop [expr {[info exists ::env(FIX_STOP)] ? $::env(FIX_STOP) : ""}]

read_db $::env(BASE_DIR)/8_finish.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix eco_report_window

# A tap whose new pin lies farther than this from every pin of its net is buffered near the net
set tap_reach 150.0
set reset_fanout_limit 8
set revision 1

# Geometry
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc fix_error {message} {
  puts "fix: FAIL, $message"
  error "fix: $message"
}

# Follow buffers from a net up to the net that they repeat
proc buffer_root {net} {
  while {1} {
    set source [driver $net]
    if {$source eq "NULL" || ![string match "sg13g2_buf_*" [master_of [$source getInst]]]} {
      return $net
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
}

# Find the function nets
# find_nets.py found them by simulation. Each is checked here by its driver and load count.
set function_net [dict create]
foreach {role sense} $fix_functions {
  set chosen ""
  foreach row $function_nets {
    lassign $row name net_name polarity master load_count
    if {$name ne $role || $polarity ne $sense} {
      continue
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [driver $net] eq "NULL"} {
      fix_error "function net $net_name of $role is not in the base"
    }
    if {[master_of [[driver $net] getInst]] ne $master || [loads $net] != $load_count} {
      fix_error "$net_name differs from the netlist that find_nets.py read"
    }
    set chosen $net
    break
  }
  if {$chosen eq ""} {
    fix_error "no $sense net gives $role"
  }
  dict set function_net $role $chosen
  puts "fix: function $role on [$chosen getName] ($sense, driver [master_of [[driver $chosen] getInst]], [loads $chosen] loads)"
}

# Pick the read pin
# Every pin in the table takes the flag correctly, so the one whose cell is nearest the EVENTS address net wins.
set address_source [centre [[driver [dict get $function_net events_address]] getInst]]
set read_iterm ""
foreach row $read_pins {
  lassign $row inst_name pin net_name load_count
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [[[$inst findITerm $pin] getNet] getName] ne $net_name} {
    fix_error "read pin $inst_name/$pin is not on $net_name in the base"
  }
  set gap [distance [centre $inst] $address_source]
  if {$read_iterm eq "" || $gap < $read_gap} {
    set read_iterm [$inst findITerm $pin]
    set read_gap $gap
  }
}
if {$read_iterm eq ""} {
  fix_error "no read pin"
}
set read_net [$read_iterm getNet]
puts "fix: read pin [[$read_iterm getInst] getName]/[[$read_iterm getMTerm] getName] on [$read_net getName]"

# Place the anchor at the mean of the function nets' pins
set points {}
foreach role [dict keys $function_net] {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[dict get $function_net $role] getITerms] {
    lassign [centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  lappend points [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
lappend points [centre [$read_iterm getInst]]
set anchor [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                 [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
puts [format "fix: anchor at (%.1f, %.1f) um" {*}$anchor]

# List the free spare cells
# A logic cell is free when its output is open and every input is on a tie, a flop when its Q still feeds its D.
proc tie_net {net} {
  set source [driver $net]
  expr {$source ne "NULL" && [master_of [$source getInst]] in {sg13g2_tielo sg13g2_tiehi}}
}

proc is_free {inst} {
  set master [$inst getMaster]
  if {[$master getName] eq $::spare_flop_master} {
    set q [[$inst findITerm Q] getNet]
    return [expr {$q ne "NULL" && $q eq [[$inst findITerm D] getNet]}]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
    } elseif {[$master getName] eq $::antenna_cell} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1 && ![tie_net $net]} {
        return 0
      }
    } elseif {$net eq "NULL" || ![tie_net $net]} {
      return 0
    }
  }
  return 1
}

proc spare_group {inst} {
  lindex [split [$inst getName] _] 1
}

proc clock_domain {inst} {
  set root [buffer_root [[$inst findITerm CLK] getNet]]
  foreach {domain net} $::spare_clock_roots {
    if {[$root getName] eq $net} {
      return $domain
    }
  }
  return ""
}

set free {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [is_free $inst]} {
    lappend free $inst
  }
}
puts "fix: [llength $free] free spare cells before the fix"

# Take the free cell of a master nearest a point
proc take_spare {master point {domain ""}} {
  set best ""
  foreach inst $::free {
    if {[master_of $inst] ne $master || ($domain ne "" && [clock_domain $inst] ne $domain)} {
      continue
    }
    set gap [distance [centre $inst] $point]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    fix_error "no free $master left[expr {$domain eq "" ? "" : " in $domain"}]"
  }
  set ::free [lsearch -all -inline -not -exact $::free $best]
  $best setDoNotTouch 0
  return $best
}

# Connect a pin to a net and remember both nets
set changed [dict create]
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set ::changed [$old getName] $old
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set ::changed [$net getName] $net
}

if {$stop ne "connect"} {
  set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

# Take the flops
set used {}
set flop_inst [dict create]
foreach row $fix_flops {
  lassign $row role name q_name data
  set inst [take_spare $spare_flop_master $anchor core]
  set q [[$inst findITerm Q] getNet]
  puts "fix: flop $role is [$inst getName] of group [spare_group $inst], renamed $name"
  $q setDoNotTouch 0
  $q rename $q_name
  lappend used [list $name [$inst getName] $spare_flop_master [spare_group $inst] $role]
  $inst rename $name
  dict set flop_inst $role $inst
}

# Take the gates, each near its anchor
set gate_inst [dict create]
foreach row $fix_gates {
  lassign $row role master inputs output
  set inst [take_spare $master $anchor]
  set net [odb::dbNet_create $block ${prefix}_$role]
  move_pin [$inst findITerm $output] $net
  dict set gate_inst $role $inst
  lappend used [list [$inst getName] [$inst getName] $master [spare_group $inst] $role]
  puts "fix: gate $role is [$inst getName] ($master) of group [spare_group $inst]"
}

# Find the net or tie that a gate input names
proc group_tie {inst value} {
  set master [expr {$value eq "high" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set pin [expr {$value eq "high" ? "L_HI" : "L_LO"}]
  set best ""
  foreach tie [$::block getInsts] {
    if {[master_of $tie] ne $master || ![string match "spare_[spare_group $inst]_*" [$tie getName]]} {
      continue
    }
    set net [[$tie findITerm $pin] getNet]
    set count [expr {$net eq "NULL" ? 0 : [loads $net]}]
    if {$best eq "" || $count < $best_count} {
      set best $net
      set best_count $count
    }
  }
  if {$best eq "" || $best eq "NULL"} {
    fix_error "group [spare_group $inst] has no $value tie with a net"
  }
  return $best
}

proc input_net {inst source} {
  if {$source in {low high}} {
    return [group_tie $inst $source]
  }
  if {$source eq "read_pin"} {
    return $::read_net
  }
  if {[dict exists $::function_net $source]} {
    return [dict get $::function_net $source]
  }
  if {[dict exists $::flop_inst $source]} {
    return [[[dict get $::flop_inst $source] findITerm Q] getNet]
  }
  if {[dict exists $::gate_inst $source]} {
    set row [lsearch -inline -index 0 $::fix_gates $source]
    return [[[dict get $::gate_inst $source] findITerm [lindex $row 3]] getNet]
  }
  fix_error "no source $source"
}

# Buffer a far tap near its net
# The buffer is the group's buf_4 nearest the net's pin closest to the new load.
set tap_buffers [dict create]
proc reach {net inst} {
  if {[dict exists $::function_net_names [$net getName]] == 0} {
    return $net
  }
  set point [centre $inst]
  set nearest ""
  foreach iterm [$net getITerms] {
    set gap [distance [centre [$iterm getInst]] $point]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest [centre [$iterm getInst]]
      set nearest_gap $gap
    }
  }
  if {$nearest_gap <= $::tap_reach} {
    return $net
  }
  if {[dict exists $::tap_buffers [$net getName]]} {
    return [dict get $::tap_buffers [$net getName]]
  }
  set buffer [take_spare sg13g2_buf_4 $nearest]
  set buffered [odb::dbNet_create $::block ${::prefix}_[dict get $::function_net_names [$net getName]]_buffered]
  move_pin [$buffer findITerm A] $net
  move_pin [$buffer findITerm X] $buffered
  dict set ::tap_buffers [$net getName] $buffered
  lappend ::used [list [$buffer getName] [$buffer getName] sg13g2_buf_4 [spare_group $buffer] \
    [dict get $::function_net_names [$net getName]]_buffer]
  puts [format "fix: tap of %s at %.0f um from its net goes through %s of group %s" [$net getName] $nearest_gap \
    [$buffer getName] [spare_group $buffer]]
  return $buffered
}
set function_net_names [dict create]
dict for {role net} $function_net {
  dict set function_net_names [$net getName] $role
}

# Wire the gate inputs
foreach row $fix_gates {
  lassign $row role master inputs output
  set inst [dict get $gate_inst $role]
  foreach {pin source} $inputs {
    set net [reach [input_net $inst $source] $inst]
    move_pin [$inst findITerm $pin] $net
    puts "fix:   $role/$pin <- [$net getName]"
  }
}

# Hand the read pin to the mux
move_pin $read_iterm [[[dict get $gate_inst read_term] findITerm X] getNet]
puts "fix:   [[$read_iterm getInst] getName]/[[$read_iterm getMTerm] getName] <- [$read_iterm getNet] ([[$read_iterm getNet] getName])"

# Wire the flop data inputs
foreach row $fix_flops {
  lassign $row role name q_name data
  set inst [dict get $flop_inst $role]
  set net [input_net $inst $data]
  move_pin [$inst findITerm D] $net
  puts "fix:   $role/D <- [$net getName]"
}

# Take the reset from the tree of the bit 0 flag
# Each point of that tree is a net under its root. The nearest whose driver keeps a load of room below the fanout
# limit wins, so that a later fix can still take one, and failing that the nearest within the limit.
set reference ""
foreach inst [$block getInsts] {
  if {[string first {u_ring.u_scheduler.events\[0\]$} [$inst getName]] == 0} {
    set reference $inst
  }
}
if {$reference eq ""} {
  fix_error "no register of EVENTS bit 0"
}
set reset_root [buffer_root [[$reference findITerm RESET_B] getNet]]
set tree {}
set pending [list $reset_root]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree $net
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match "sg13g2_buf_*" [master_of [$iterm getInst]]]} {
      lappend pending [[[$iterm getInst] findITerm X] getNet]
    }
  }
}
set flops [dict values $flop_inst]
set middle [list [expr {([lindex [centre [lindex $flops 0]] 0] + [lindex [centre [lindex $flops 1]] 0]) / 2}] \
                 [expr {([lindex [centre [lindex $flops 0]] 1] + [lindex [centre [lindex $flops 1]] 1]) / 2}]]
set reset_net ""
foreach room {1 0} {
  foreach net $tree {
    set source [driver $net]
    if {$source eq "NULL" || [loads $net] + [llength $flops] + $room > $reset_fanout_limit} {
      continue
    }
    set gap [distance [centre [$source getInst]] $middle]
    if {$reset_net eq "" || $gap < $reset_gap} {
      set reset_net $net
      set reset_gap $gap
    }
  }
  if {$reset_net ne ""} {
    break
  }
}
if {$reset_net eq ""} {
  fix_error "no point of the reset tree of [$reset_root getName] has room for [llength $flops] pins"
}
puts [format "fix: reset from %s (%s, %d loads before, %.0f um away), tree root %s of %d nets" [$reset_net getName] \
  [master_of [[driver $reset_net] getInst]] [loads $reset_net] $reset_gap [$reset_root getName] [llength $tree]]
foreach inst $flops {
  move_pin [$inst findITerm RESET_B] $reset_net
}

# Raise the revision
foreach net [move_revision_bits $block $revision] {
  dict set changed [$net getName] $net
}

# Mark the used cells again
foreach inst [concat [dict values $flop_inst] [dict values $gate_inst]] {
  $inst setDoNotTouch 1
}

# Report the cells left free
set counts [dict create]
foreach inst $free {
  dict incr counts [master_of $inst]
}
puts "fix: [llength $free] spare cells left free"
dict for {master count} $counts {
  puts "fix:   $master $count"
}

# Write the connected design
set nets_file [open $build_dir/7_connect.nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $nets_file $name
}
close $nets_file
if {$stop eq "connect"} {
  write_db $build_dir/7_connect.odb
  write_def $build_dir/7_connect.def
  puts "fix: connected [dict size $changed] nets, not routed"
  exit
}

# Route the changed nets
# Only the nets whose pins changed lose their wires.
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route \
  -output_drc $build_dir/7_eco.drc.rpt \
  -bottom_routing_layer $signal_layer_bottom \
  -top_routing_layer $signal_layer_top

# Give a new wire that breaks the antenna rule a spare diode
# The diode is the free antenna cell nearest the net's driver, and the net is routed again.
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas -report_file $build_dir/7_eco.antenna.txt]
  puts "fix: round $round, $antennas antenna violations"
  if {$antennas == 0} {
    break
  }
  set report [open $build_dir/7_eco.antenna.txt]
  set text [read $report]
  close $report
  global_route -start_incremental
  foreach {line name} [regexp -all -inline -line {^\s*Net:?\s+(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![dict exists $changed $name]} {
      fix_error "antenna violation on $name, which the fix did not change"
    }
    set diode [take_spare $antenna_cell [centre [[driver $net] getInst]]]
    move_pin [$diode findITerm A] $net
    lappend used [list [$diode getName] [$diode getName] $antenna_cell [spare_group $diode] diode]
    odb::dbWire_destroy [$net getWire]
    puts "fix: diode [$diode getName] of group [spare_group $diode] on $name"
  }
  global_route -end_incremental
  detailed_route \
    -output_drc $build_dir/7_eco.drc.rpt \
    -bottom_routing_layer $signal_layer_bottom \
    -top_routing_layer $signal_layer_top
}
if {$antennas != 0} {
  fix_error "$antennas antenna violations are left"
}
set markers [route_markers $build_dir/7_eco.drc.rpt]
puts "fix: $markers router violations"

# Write the revised design and the used spare cells
set nets_file [open $build_dir/7_eco.nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $nets_file $name
}
close $nets_file
set spares_file [open $build_dir/spares_used.txt w]
puts $spares_file "# instance original master group role"
foreach row $used {
  puts $spares_file [join $row " "]
}
close $spares_file
puts "fix: [llength $used] spare cells used"
write_db $build_dir/7_eco.odb
write_def $build_dir/7_eco.def
puts "fix: routed [dict size $changed] nets"
