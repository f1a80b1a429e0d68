# Window events ECO: netlist patch and placement
source flow/settings.tcl

set released_dir $::env(RELEASED_DIR)
set patched_netlist $::env(PATCHED_NETLIST)
set eco_dir [file dirname [info script]]

# Registers whose next state the RTL patch changes
# The read data bits 0 and 1 take EVENTS and the new ID, and the response takes the new address as valid.
set changed_registers {
  {u_axi_slave.response_error$*}
  {u_axi_slave.axi_rdata[0]$*}
  {u_axi_slave.axi_rdata[1]$*}
}

# Compute the netlist patch
set arguments [list --released $released_dir/8_finish.v --patched $patched_netlist \
  --lef $cell_lef --liberty $cell_liberty --prefix eco_window_events --output $build_dir/netlist_patch.tcl]
foreach master $sram_masters {
  lappend arguments --lef $kit_dir/sg13g2_sram/lef/$master.lef
}
foreach pattern $changed_registers {
  lappend arguments --changed $pattern
}
foreach {flop scan_flop} $scan_twins {
  lappend arguments --scan-twin $flop:$scan_flop
}
puts [exec python3 $eco_dir/netlist_patch.py {*}$arguments]
source $build_dir/netlist_patch.tcl

read_corner_libraries
read_db $released_dir/8_finish.odb
read_tree_constraints
set block [ord::get_db_block]
set db [ord::get_db]

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "patch: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  if {$inst eq "NULL"} {
    error "patch: no instance $name"
  }
  return $inst
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# Note each released cell's master, place and nets
# The nets of every cell that differs at the end are routed again.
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
remove_fillers
set released_cells [cell_states]

# Make the new nets
foreach name $patch_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "patch: the net $name exists already"
  }
  odb::dbNet_create $block $name
}

# Make the new logic cells
set new_cells {}
foreach item $patch_cells {
  lassign $item name master_name pins source
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  foreach {pin net_name} $pins {
    connect_pin $inst $pin [find_net $net_name]
  }
  lappend new_cells $inst
}

# Make the new registers as scan flops
# Each takes the clock leaf, reset and scan enable nets of a released register of its own clock and reset.
set new_registers {}
foreach item $patch_registers {
  lassign $item name master_name data output reference_name
  set reference [find_inst $reference_name]
  set inst [odb::dbInst_create $block [$db findMaster $master_name] [string map {[ \\[ ] \\]} $name]]
  connect_pin $inst D [find_net $data]
  connect_pin $inst Q [find_net $output]
  foreach pin {CLK RESET_B SCE} {
    connect_pin $inst $pin [[$reference findITerm $pin] getNet]
  }
  lappend new_registers [list $inst $reference]
  lappend new_cells $inst
}

# Move the data pins of the changed registers
set touched_nets {}
foreach item $patch_rewires {
  lassign $item name pin net_name
  set iterm [[find_inst $name] findITerm $pin]
  lappend touched_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [find_net $net_name]
  puts "patch: $name/$pin moved to $net_name"
}

# Remove the released cells that the moved data pins leave without loads
# Only the old cones of the changed registers can lose every load. Antenna diodes on the nets of a removed cell
# go with it, because nothing drives those nets any more.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set removed_cells {}
set pending $touched_nets
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [has_loads $net]} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [$driver findITerm CLK] ne "NULL"} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [[$iterm getNet] getName]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $driver} {
      lappend removed_cells [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  lappend removed_cells [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
set stream [open $build_dir/7_patch.removed.txt w]
puts $stream [join [lsort $removed_cells] \n]
close $stream
puts "patch: [llength $removed_cells] released cells without loads removed"

# Put each new cell at the mean of the cells that it connects
# Cells that connect only new cells take the mean of those placed before them, so the loop runs until all stand.
set dbu [$block getDbUnitsPerMicron]
set unplaced $new_cells
set placed {}
for {set round 0} {[llength $unplaced] > 0 && $round < 20} {incr round} {
  set waiting {}
  foreach inst $unplaced {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $released_cells [$other_inst getName]] || [dict exists $placed [$other_inst getName]]} {
          set box [$other_inst getBBox]
          incr sum_x [$box xCenter]
          incr sum_y [$box yCenter]
          incr count
        }
      }
    }
    if {$count == 0} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  set unplaced $waiting
}
if {[llength $unplaced] > 0} {
  error "patch: [llength $unplaced] new cells connect no placed cell"
}

# Legalize the new cells alone
# The fill is out of the rows, so the new cells can take free sites, and every released cell is locked in place.
proc legalize_new_cells {} {
  set statuses {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::released_cells [$inst getName]]} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
      $inst setPlacementStatus [dict get $statuses $name]
    }
  }
  check_placement -verbose
}
legalize_new_cells

# Clock each new register from a leaf of its reference's tree with a load to spare
# A leaf is a net from a tree buffer to register clock pins. The tree's root is the first driver above it that is
# not a buffer, and the cells' fan-out limit is 8.
set max_fanout 8

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc tree_root {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![dict exists $released_cells [$inst getName]]} {
    continue
  }
  set net [$clock_pin getNet]
  set driver [net_driver $net]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    dict set leaves [$net getName] $driver
  }
}
set roots {}
dict for {name driver} $leaves {
  dict set roots $name [tree_root [$block findNet $name]]
}

# Hang the new registers of each tree on a leaf buffer of their own
# The buffer repeats the master of the leaves and hangs on the parent net nearest to the new registers that has a
# load to spare, so that the new leaf arrives with its siblings and no released leaf takes a longer wire.
set parents {}
dict for {name driver} $leaves {
  set input [$driver findITerm A]
  if {$input ne "NULL" && [$input getNet] ne "NULL"} {
    dict lappend parents [[$input getNet] getName] $driver
  }
}
set groups {}
foreach item $new_registers {
  lassign $item inst reference
  dict lappend groups [dict get $roots [[[$reference findITerm CLK] getNet] getName]] $inst
}
set tree_buffers 0
dict for {root insts} $groups {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    incr sum_x [[$inst getBBox] xCenter]
    incr sum_y [[$inst getBBox] yCenter]
  }
  set x [expr {$sum_x / [llength $insts]}]
  set y [expr {$sum_y / [llength $insts]}]
  set best ""
  set best_distance 0
  dict for {parent drivers} $parents {
    set first_leaf [[[lindex $drivers 0] findITerm X] getNet]
    if {[dict get $roots [$first_leaf getName]] ne $root || [load_count [$block findNet $parent]] >= $max_fanout} {
      continue
    }
    foreach driver $drivers {
      set distance [expr {abs([[$driver getBBox] xCenter] - $x) + abs([[$driver getBBox] yCenter] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $parent
        set best_driver $driver
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "patch: no parent net of $root has a load to spare"
  }
  incr tree_buffers
  set buffer [odb::dbInst_create $block [$best_driver getMaster] eco_window_events_clock_buffer_$tree_buffers]
  set leaf [odb::dbNet_create $block eco_window_events_clock_leaf_$tree_buffers]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $best]
  [$buffer findITerm X] connect $leaf
  foreach inst $insts {
    [$inst findITerm CLK] disconnect
    connect_pin $inst CLK $leaf
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "patch: %d new registers of %s on a new leaf buffer under %s, whose nearest leaf buffer stands %.1f um away" \
    [llength $insts] $root $best [expr {double($best_distance) / $dbu}]]
}
legalize_new_cells

# Stitch the new registers into the chain of their reference register
# They go in just ahead of it, ordered from the cell nearest the chain's previous flop.
set groups {}
foreach item $new_registers {
  lassign $item inst reference
  dict lappend groups [$reference getName] $inst
}
set chain_report [open $build_dir/7_patch.chains.txt w]
dict for {reference_name insts} $groups {
  set reference [find_inst $reference_name]
  set scan_in [[$reference findITerm SCD] getNet]
  set ordered {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend ordered [list [expr {abs([$box xCenter] - [[$reference getBBox] xCenter]) + \
      abs([$box yCenter] - [[$reference getBBox] yCenter])}] $inst]
  }
  set net $scan_in
  foreach item [lsort -integer -decreasing -index 0 $ordered] {
    set inst [lindex $item 1]
    connect_pin $inst SCD $net
    set net [[$inst findITerm Q] getNet]
    puts $chain_report "[$inst getName] before $reference_name"
  }
  lappend touched_nets [$scan_in getName]
  [$reference findITerm SCD] disconnect
  connect_pin $reference SCD $net
  puts "patch: [llength $insts] new registers stitched ahead of $reference_name"
}
close $chain_report

# Buffer the new loads of nets over the fan-out limit
# A buffer near the new loads takes them, and as many of the old loads as the driver needs to come back to the
# limit, so that no released cell has to change.
set buffer_master [$db findMaster sg13g2_buf_2]
set new_names {}
foreach name [dict keys [cell_states]] {
  if {![dict exists $released_cells $name]} {
    dict set new_names $name 1
  }
}
set buffered 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [load_count $net] <= $max_fanout} {
    continue
  }
  set new_loads {}
  set old_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[dict exists $new_names [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    } else {
      lappend old_loads $iterm
    }
  }
  if {[llength $new_loads] == 0} {
    continue
  }
  set moved $new_loads
  while 1 {
    set buffers [expr {([llength $moved] + $max_fanout - 1) / $max_fanout}]
    set kept [expr {[llength $new_loads] + [llength $old_loads] - [llength $moved]}]
    if {$kept + $buffers <= $max_fanout} {
      break
    }
    lappend moved [lindex $old_loads [expr {[llength $moved] - [llength $new_loads]}]]
  }
  set ordered {}
  foreach iterm $moved {
    set box [[$iterm getInst] getBBox]
    lappend ordered [list [$box xCenter] [$box yCenter] $iterm]
  }
  set ordered [lsort -integer -index 0 $ordered]
  for {set first 0} {$first < [llength $ordered]} {incr first $max_fanout} {
    set group [lrange $ordered $first [expr {$first + $max_fanout - 1}]]
    incr buffered
    set buffer [odb::dbInst_create $block $buffer_master eco_window_events_buffer_$buffered]
    set output [odb::dbNet_create $block eco_window_events_buffered_$buffered]
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign $item x y iterm
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
  }
  puts "patch: [$net getName] buffered for [llength $moved] loads in $buffers buffers, [llength $new_loads] of them new"
}
legalize_new_cells

# Connect the supplies
global_connect

# List the new cells and the nets to route
set after [cell_states]
set report [open $build_dir/7_patch.cells.txt w]
dict for {name state} $after {
  if {![dict exists $released_cells $name]} {
    set box [[$block findInst $name] getBBox]
    puts $report [format "%s %s %.2f %.2f" $name [lindex $state 0] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    lappend touched_nets {*}[lindex $state 2]
  } elseif {[dict get $released_cells $name] ne $state} {
    lappend touched_nets {*}[lindex $state 2] {*}[lindex [dict get $released_cells $name] 2]
  }
}
close $report
dict for {name state} $released_cells {
  if {![dict exists $after $name]} {
    if {$name ni $removed_cells} {
      error "patch: the released cell $name is gone"
    }
    lappend touched_nets {*}[lindex $state 2]
  }
}
set routed {}
foreach name [lsort -unique $touched_nets] {
  if {[$block findNet $name] ne "NULL"} {
    lappend routed $name
  }
}
set touched_nets $routed
set stream [open $build_dir/7_patch.nets.txt w]
puts $stream [join $touched_nets \n]
close $stream
set added 0
foreach name [dict keys $after] {
  if {![dict exists $released_cells $name]} {
    incr added
  }
}
puts "patch: $added new cells, [llength $removed_cells] released cells removed, [llength $touched_nets] nets to route"

write_db $build_dir/7_patch.odb
write_def $build_dir/7_patch.def
