# Size and outline targets

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/layout"}]
set synth_netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "build/synth/harmonic_analyzer.v"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build_dir/4_place.odb"}]

set planned_cells 32000
set cell_floor 16000
set cell_ceiling 64000
set planned_utilization 0.52
set utilization_tolerance 0.01
set planned_aspect 2.00
set aspect_tolerance 0.01
set macro_count 10
set unscanned_units {u_core_clock u_acq_clock}

set failures 0

proc result {name passed detail} {
  puts [format "targets: %-4s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc finish {} {
  if {$::failures} {
    puts "targets: FAIL, $::failures targets missed"
    exit 1
  }
  puts "targets: PASS"
  exit 0
}

foreach path [list $placed_db $synth_netlist] {
  if {![file exists $path]} {
    result inputs 0 "$path is missing"
    finish
  }
}

# Read the placed design
# An ECO release has no placement stage, so its cells are counted on the final layout, with the clock trees and the
# repair buffers that placement does not have yet.
puts "targets: reading $placed_db"
if {[file tail $placed_db] ne "4_place.odb"} {
  puts "targets: [file tail $placed_db] is past placement, so the cell count includes the clock trees and repair buffers"
}
read_db $placed_db
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {master} {
  expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

# Count the placed cells, leaving out fill and taps
# The spare cells are counted apart, so that the targets hold for the function's cells alone.
# A metal revision lists the spare cells that it used, under their final names
set used_spares [dict create]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  set handle [open $::env(SPARE_USED)]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] ne "" && ![string match "#*" $line]} {
      set words [regexp -all -inline {\S+} $line]
      dict set used_spares [lindex $words 0] [lindex $words 2]
    }
  }
  close $handle
  dict for {name master} $used_spares {
    if {[$block findInst $name] eq "NULL"} {
      result spares 0 "used spare cell $name is not in the layout"
      finish
    }
  }
}
set spare_used 0
set spare_used_flops 0

set placed_cells 0
set placed_macros 0
set physical_cells 0
set scan_flops 0
set buffers 0
set sequential 0
set spare_cells 0
set spare_flops 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $used_spares [$inst getName]]} {
    incr spare_used
    if {[$master isSequential]} {
      incr spare_used_flops
    }
  }
  if {[$master isBlock]} {
    incr placed_macros
  } elseif {[dict exists $used_spares [$inst getName]] && [$master isSequential]} {
    incr scan_flops
  } elseif {[string match spare_* [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + [area_um2 $master]}]
    if {[$master isSequential]} {
      incr spare_flops
    }
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
    incr physical_cells
  } else {
    incr placed_cells
    set name [$master getName]
    if {[string match sg13g2_sdf* $name]} {
      incr scan_flops
    }
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
      incr buffers
    } elseif {[$master isSequential]} {
      incr sequential
    }
  }
}
set distance [expr {100.0 * ($placed_cells - $planned_cells) / $planned_cells}]
result cells [expr {$placed_cells >= $cell_floor && $placed_cells <= $cell_ceiling}] \
  [format "%d placed cells, %+.1f%% from the plan's %d (limits %d to %d), %d fill and tap cells left out" \
    $placed_cells $distance $planned_cells $cell_floor $cell_ceiling $physical_cells]
puts "targets: $buffers of the placed cells are buffers and inverters, $sequential are flops, latches and clock gates"
puts [format "targets: %d spare cells of %.0f um2 besides, %d of them flops" $spare_cells $spare_area $spare_flops]
if {[dict size $used_spares]} {
  puts [format "targets: %d spare cells used by the revision, %d of them flops that now hold registers, %d free" \
    $spare_used $spare_used_flops [expr {$spare_cells + $spare_used_flops - $spare_used}]]
}
result macros [expr {$placed_macros == $macro_count}] "$placed_macros macros placed, $macro_count planned"

# Measure the synthesized netlist, each flop outside the clock controllers at its scan twin's area
puts "targets: reading $synth_netlist"
set unscanned_pattern "^\\\\?([join $unscanned_units |])\\."
set cell_area 0.0
set macro_area 0.0
set swapped 0
set handle [open $synth_netlist]
while {[gets $handle line] >= 0} {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master_name name]} {
    continue
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    continue
  }
  if {[string match sg13g2_df* $master_name] && ![regexp $unscanned_pattern $name]} {
    set twin [$db findMaster [string map {sg13g2_df sg13g2_sdf} $master_name]]
    if {$twin eq "NULL"} {
      close $handle
      result scan_twins 0 "$name is a $master_name, which has no scan twin"
      finish
    }
    set master $twin
    incr swapped
  }
  set cell_area [expr {$cell_area + [area_um2 $master]}]
}
close $handle
result scan_flops [expr {$swapped == $scan_flops}] \
  "$swapped flops of the synthesized netlist take scan twins, $scan_flops function scan flops placed, $spare_flops spare"

# Compare the starting utilization and the outline with the plan
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
result utilization [expr {abs($utilization - $planned_utilization) <= $utilization_tolerance}] \
  [format "%.2f%% from %.0f um2 of scan netlist cells and %.0f um2 of macros over a %.0f um2 core, planned %.0f%%" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $planned_utilization}]]

foreach {name box} [list outline $die core_outline $core] {
  set width [expr {double([$box dx]) / $dbu}]
  set height [expr {double([$box dy]) / $dbu}]
  set aspect [expr {$width / $height}]
  result $name [expr {abs($aspect - $planned_aspect) <= $aspect_tolerance}] \
    [format "%.2f x %.2f um, width over height %.4f, planned %.2f" $width $height $aspect $planned_aspect]
}

finish
