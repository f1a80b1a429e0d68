# Window events ECO picture
source flow/settings.tcl

read_views
read_liberty $cell_liberty
foreach master $sram_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_$corner.lib
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix eco_window_events

proc microns {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.2f [expr {double($value) / $dbu}]}
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc hierarchy {name} {
  regsub {\.[^.]*$} $name {}
}

# Read the new registers from the netlist patch
set patch_file [file join [file dirname $::env(PICTURE_DEF)] netlist_patch.tcl]
if {![file exists $patch_file]} {
  error "picture: no netlist patch beside $::env(PICTURE_DEF)"
}
source $patch_file
set new_registers {}
foreach item $patch_registers {
  dict set new_registers [lindex $item 0] 1
}

# Find the new cells
set new_insts {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[string match ${prefix}_* $name] || [dict exists $new_registers $name]} {
    dict set new_insts $name $inst
  }
}
if {[dict size $new_insts] == 0} {
  error "picture: no ECO cells in $::env(PICTURE_DEF)"
}
puts "picture: [dict size $new_insts] new cells in $::env(PICTURE_DEF)"

# Note every register
set registers {}
foreach register [all_registers] {
  dict set registers [string map {\\ {}} [get_full_name $register]] 1
}

# Follow a copied cell's outputs to the registers it feeds
# The walk passes through new cells only, since a copied cone ends at registers, new or released.
proc cone_ends {inst} {
  global new_insts registers
  set ends {}
  set seen {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set name [plain_name [$load getInst]]
        if {[dict exists $registers $name]} {
          dict set ends [hierarchy $name] 1
        } elseif {[dict exists $new_insts $name] && ![dict exists $seen $name]} {
          dict set seen $name 1
          lappend queue [$load getInst]
        }
      }
    }
  }
  dict keys $ends
}

# Sort the new cells into groups
# Registers and copied logic go by the unit of the registers they are or feed. A copied cell that feeds several units
# goes with the first in name order, and the cells that the patch and route steps add go by the kind in their name.
set groups {}
set group_of {}
dict for {name inst} $new_insts {
  if {[dict exists $new_registers $name]} {
    set group [hierarchy $name]
  } elseif {[regexp "^${prefix}_(\[a-z_\]+)_\[0-9\]+\$" $name -> kind] && $kind ne "cell"} {
    set group $kind
  } else {
    set ends [lsort [cone_ends $inst]]
    set group [expr {[llength $ends] ? [lindex $ends 0] : "unclassified"}]
    if {[llength $ends] > 1} {
      puts "picture: $name feeds [join $ends {, }]"
    }
  }
  dict set group_of $name $group
  dict lappend groups $group $inst
}

# Name the groups
set kind_labels {
  clock_buffer "clock leaf buffers"
  buffer "fan-out buffers"
  guard "limit guard buffers"
  unclassified "unclassified"
}
set order {}
foreach group [lsort [dict keys $groups]] {
  if {![dict exists $kind_labels $group]} {
    lappend order $group
  }
}
foreach group [dict keys $kind_labels] {
  if {[dict exists $groups $group]} {
    lappend order $group
  }
}
foreach group [dict keys $groups] {
  if {$group ni $order} {
    lappend order $group
  }
}

# Give each net of a new cell to a group
# A net belongs to its driver's group when the driver is new, and otherwise to the group that has most loads on it.
set net_group {}
dict for {name inst} $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver_group ""
    set counts {}
    foreach other [$net getITerms] {
      set other_name [plain_name [$other getInst]]
      if {![dict exists $group_of $other_name]} {
        continue
      }
      if {[$other isOutputSignal]} {
        set driver_group [dict get $group_of $other_name]
      } else {
        dict incr counts [dict get $group_of $other_name]
      }
    }
    if {$driver_group eq ""} {
      set driver_group [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    }
    dict set net_group [$net getName] [list $net $driver_group]
  }
}

# Write the outline, memories and fences
set stream [open $::env(PICTURE_SHAPES) w]
puts $stream "layout $::env(PICTURE_DEF)"
puts $stream "die [microns [$block getDieArea]]"
puts $stream "core [microns [$block getCoreArea]]"
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $stream "macro [microns [$inst getBBox]]"
    incr macros
  }
}
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $stream "fence [microns $box]"
    lappend fences [microns $box]
  }
}
if {$macros == 0 || [llength $fences] == 0} {
  error "picture: found $macros memories and [llength $fences] fences"
}

# Stretch the fences across the core into the corridor
# The floorplan builds both waveform fences on the same rows, from the core's west and east edges.
lassign [microns [$block getCoreArea]] core_x0 - core_x1 -
set corridor_y0 [tcl::mathfunc::min {*}[lmap fence $fences {lindex $fence 1}]]
set corridor_y1 [tcl::mathfunc::max {*}[lmap fence $fences {lindex $fence 3}]]
puts $stream "corridor $core_x0 $corridor_y0 $core_x1 $corridor_y1"
puts [format "picture: die, core, %d memories, %d fences and the corridor %.2f to %.2f um" \
  $macros [llength $fences] $corridor_y0 $corridor_y1]

# Write the groups and their cells
set labels {}
foreach group $order {
  dict set labels $group [expr {[dict exists $kind_labels $group] ? [dict get $kind_labels $group] : $group}]
  puts $stream "group $group [llength [dict get $groups $group]] [dict get $labels $group]"
  foreach inst [dict get $groups $group] {
    puts $stream "cell $group [microns [$inst getBBox]]"
  }
}

# Write the wires of the new cells' nets
set wire_length {}
set net_count {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
dict for {name item} $net_group {
  lassign $item net group
  dict incr net_count $group
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        puts $stream "wire $group [microns $shape]"
        dict incr wire_length $group [expr {max([$shape getDX], [$shape getDY])}]
      }
    }
  }
}

# Write the scan stitch
# Every scan input of a new register, and every scan input that a new register drives, is drawn as a straight link.
proc center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
    [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set links {}
set anchors {}
dict for {name inst} $new_insts {
  if {![dict exists $new_registers $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[$other getMTerm] getName] eq "SCD" && [$iterm isOutputSignal]} {
        set neighbour [$other getInst]
        dict set links "[center $inst] [center $neighbour]" 1
      } elseif {$other ne $iterm && [[$iterm getMTerm] getName] eq "SCD" && [$other isOutputSignal]} {
        set neighbour [$other getInst]
        dict set links "[center $neighbour] [center $inst]" 1
      } else {
        continue
      }
      if {![dict exists $new_insts [plain_name $neighbour]]} {
        dict set anchors [microns [$neighbour getBBox]] 1
      }
    }
  }
}
foreach link [dict keys $links] {
  puts $stream "stitch $link"
}
foreach anchor [dict keys $anchors] {
  puts $stream "anchor $anchor"
}
close $stream

# Report what was drawn
foreach group $order {
  puts [format "picture: %-40s %4d cells %4d nets %8.0f um of wire" [dict get $labels $group] [llength [dict get $groups $group]] \
    [expr {[dict exists $net_count $group] ? [dict get $net_count $group] : 0}] \
    [expr {[dict exists $wire_length $group] ? double([dict get $wire_length $group]) / $dbu : 0}]]
}
puts "picture: [dict size $links] scan stitch links, [dict size $anchors] released flops at their ends"
puts "picture: wrote $::env(PICTURE_SHAPES)"
