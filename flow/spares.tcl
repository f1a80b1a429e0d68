# Spare cell groups
# Sourced by flow/place.tcl after global placement, ahead of the sort of the scan flops into domains.

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_dbu [expr {round($site_width * $dbu)}]
set group_width_dbu [expr {round($spare_group_width * $dbu)}]

# Collect the rows and the fences
set spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set spare_fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend spare_fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Look up the masters and the nets
set spare_masters {}
foreach {cell master_name} [concat $spare_logic $spare_ties [list flop $spare_flop_master]] {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  dict set spare_masters $master_name $master
}
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "spares: no scan_en net"
}
foreach {domain port} $domain_clocks {
  set spare_domain_of_port($port) $domain
}
foreach {domain root} $spare_clock_roots {
  set net [$block findNet $root]
  if {$net eq "NULL"} {
    error "spares: no clock root $root for the $domain domain"
  }
  set traced [lmap port [clock_sources $net] {
    expr {[info exists spare_domain_of_port($port)] ? $spare_domain_of_port($port) : [continue]}
  }]
  if {$traced ne [list $domain]} {
    error "spares: $root leads to domains {$traced}, expected $domain"
  }
  set spare_root($domain) $net
}

# Find the domain of every flop
set scan_masters [dict values $scan_twins]
set spare_flop_places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set domains [lsort -unique [lmap port [clock_sources [[$inst findITerm CLK] getNet]] {
    expr {[info exists spare_domain_of_port($port)] ? $spare_domain_of_port($port) : [continue]}
  }]]
  if {[llength $domains] == 1} {
    set box [$inst getBBox]
    lappend spare_flop_places [list [$box xCenter] [$box yCenter] [lindex $domains 0] [$inst getName]]
  }
}

# Choose rows near a point
# A group takes the rows nearest to its point that hold its whole width clear of the fences, inside its grid cell.
proc spare_rows_near {x y rows_needed} {
  global spare_rows spare_fences site_dbu group_width_dbu reach_x reach_y
  set found {}
  foreach row $spare_rows {
    lassign $row x0 y0 x1 y1 orient
    set distance [expr {abs(($y0 + $y1) / 2 - $y)}]
    if {$distance > $reach_y} {
      continue
    }
    set left [expr {$x0 + round(double($x - $group_width_dbu / 2 - $x0) / $site_dbu) * $site_dbu}]
    set left [expr {max($x0, min($left, $x1 - $group_width_dbu))}]
    set right [expr {$left + $group_width_dbu}]
    if {$left < $x0 || $right > $x1 || abs($left + $group_width_dbu / 2 - $x) > $reach_x} {
      continue
    }
    set fenced 0
    foreach fence $spare_fences {
      lassign $fence fx0 fy0 fx1 fy1
      if {$left < $fx1 && $fx0 < $right && $y0 < $fy1 && $fy0 < $y1} {
        set fenced 1
      }
    }
    if {!$fenced} {
      lappend found [list $distance $left $y0 $orient]
    }
  }
  set found [lsort -integer -index 0 $found]
  if {[llength $found] < $rows_needed} {
    return {}
  }
  return [lrange $found 0 [expr {$rows_needed - 1}]]
}

# Pack a group's cells into rows
set spare_members {}
for {set index 0} {$index < $spare_flops} {incr index} {
  lappend spare_members flop_$index $spare_flop_master
}
lappend spare_members {*}$spare_logic {*}$spare_ties
set spare_lines {{}}
set line_width 0
foreach {cell master_name} $spare_members {
  set width [[dict get $spare_masters $master_name] getWidth]
  if {$line_width > 0 && $line_width + $width > $group_width_dbu} {
    lappend spare_lines {}
    set line_width 0
  }
  lset spare_lines end [concat [lindex $spare_lines end] [list $cell $master_name]]
  incr line_width $width
}
puts "spares: a group holds [expr {[llength $spare_members] / 2}] cells in [llength $spare_lines] rows"

# Make one group
# The flops close a loop from Q to D and take their clock from the domain's free root, and the stitcher adds SCD.
proc make_spare_group {group rows domain} {
  global block spare_lines spare_masters spare_ties spare_tie_fanout spare_root scan_enable
  set made {}
  foreach line $spare_lines place $rows {
    lassign $place distance x y orient
    foreach {cell master_name} $line {
      set master [dict get $spare_masters $master_name]
      set inst [odb::dbInst_create $block $master spare_${group}_$cell]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set made $cell $inst
      incr x [$master getWidth]
    }
  }

  # Close the flop loops
  set high_pins {}
  set low_pins {}
  dict for {cell inst} $made {
    if {[$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set loop [odb::dbNet_create $block spare_${group}_${cell}_loop]
    [$inst findITerm Q] connect $loop
    [$inst findITerm D] connect $loop
    [$inst findITerm CLK] connect $spare_root($domain)
    [$inst findITerm SCE] connect $scan_enable
    lappend high_pins [$inst findITerm RESET_B]
  }

  # Tie the logic inputs
  dict for {cell inst} $made {
    if {[$inst findITerm CLK] ne "NULL" || [string match *tie* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend low_pins $iterm
      }
    }
  }

  # Share the pins among the ties
  # The reset pins go to the high tie first, and the logic inputs fill the low ties before the high one.
  set loads {}
  foreach {cell master_name} $spare_ties {
    dict set loads $cell {}
  }
  foreach iterm [concat $high_pins $low_pins] {
    set wanted [expr {$iterm in $high_pins ? "tiehi" : "tielo"}]
    set chosen ""
    foreach {cell master_name} $spare_ties {
      if {[llength [dict get $loads $cell]] < $spare_tie_fanout
          && ($wanted eq "tiehi" ? [string match *tiehi $master_name] : 1)} {
        set chosen $cell
        if {[string match *$wanted $master_name]} {
          break
        }
      }
    }
    if {$chosen eq ""} {
      error "spares: group $group has more tied inputs than its ties take"
    }
    dict lappend loads $chosen $iterm
  }
  # Name each tie net apart from its cell, because a Verilog module cannot hold a net and an instance of one name
  dict for {cell pins} $loads {
    set tie [dict get $made $cell]
    set net [odb::dbNet_create $block spare_${group}_${cell}_out]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm $pins {
      $iterm connect $net
    }
  }
  return [dict size $made]
}

# Choose the domain by the flops around a point
# The window grows until it holds a flop, so that a group among memories still finds a domain.
proc spare_domain {x y half} {
  global spare_flop_places
  set counts {}
  while {[dict size $counts] == 0 && [llength $spare_flop_places] > 0} {
    foreach place $spare_flop_places {
      lassign $place fx fy domain
      if {abs($fx - $x) <= $half && abs($fy - $y) <= $half} {
        dict incr counts $domain
      }
    }
    set half [expr {2 * $half}]
  }
  set best ""
  set most 0
  dict for {domain count} $counts {
    if {$count > $most} {
      set best $domain
      set most $count
    }
  }
  return $best
}

# Place a group at every grid point over rows
# The grid divides the core into whole cells close to the pitch, and each group stands at a cell's centre.
set columns [expr {max(1, round([$core dx] / ($spare_pitch * $dbu)))}]
set grid_rows [expr {max(1, round([$core dy] / ($spare_pitch * $dbu)))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $grid_rows}]
set half_window [expr {round(max($step_x, $step_y) / 2)}]
set reach_x [expr {round($step_x / 2)}]
set reach_y [expr {round($step_y / 2)}]
set spare_groups 0
set spare_cells 0
set skipped 0
set spare_domain_groups {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]
    set rows [spare_rows_near $x $y [llength $spare_lines]]
    if {$rows eq ""} {
      incr skipped
      continue
    }
    set domain [spare_domain $x $y $half_window]
    set group [format "x%02dy%02d" $column $row]
    incr spare_cells [make_spare_group $group $rows $domain]
    incr spare_groups
    dict incr spare_domain_groups $domain
  }
}
puts "spares: grid of $columns by $grid_rows at [format %.1f [expr {$step_x / $dbu}]] by\
  [format %.1f [expr {$step_y / $dbu}]] um, $spare_groups groups, $skipped cells without free rows"

# Place a group at the register port
# The register slave is small and lies between the north ring banks, where no grid point may fall.
set sum_x 0
set sum_y 0
set count 0
set counts {}
foreach place $spare_flop_places {
  lassign $place fx fy domain name
  if {[string match "$spare_axi_unit\[./\]*" $name]} {
    incr sum_x $fx
    incr sum_y $fy
    incr count
    dict incr counts $domain
  }
}
if {$count == 0} {
  error "spares: no flops in $spare_axi_unit"
}
set x [expr {$sum_x / $count}]
set y [expr {$sum_y / $count}]
set domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
set rows [spare_rows_near $x $y [llength $spare_lines]]
if {$rows eq ""} {
  error "spares: no free rows near the centre of $spare_axi_unit"
}
incr spare_cells [make_spare_group axi $rows $domain]
incr spare_groups
dict incr spare_domain_groups $domain

# Connect the supply pins
global_connect

# Report the spares
set spare_area 0.0
foreach {cell master_name} $spare_members {
  set master [dict get $spare_masters $master_name]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set spare_area [expr {$spare_area * $spare_groups}]
puts [format "spares: %d groups, %d cells, %.0f um2, %d flops" $spare_groups $spare_cells $spare_area \
  [expr {$spare_groups * $spare_flops}]]
dict for {domain groups} $spare_domain_groups {
  puts "spares: $domain domain $groups groups, [expr {$groups * $spare_flops}] flops"
}
