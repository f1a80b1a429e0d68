# Scan flop swap
source flow/settings.tcl

read_db $build_dir/1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
array set twin $scan_twins
set unscanned_pattern "^([join $unscanned_units |])\[./\]"
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no net on scan_en"
}

# Swap the flops
# The database swaps masters only between equal pin sets, and a twin adds SCD and SCE. Each flop is therefore made anew as its twin, under its own name.
set swapped 0
set unscanned 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![info exists twin($master_name)]} {
    if {[string match sg13g2_df* $master_name]} {
      error "scan: $name is a $master_name, which has no scan twin in the settings"
    }
    continue
  }
  if {[regexp $unscanned_pattern $name]} {
    incr unscanned
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin($master_name)] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
puts "scan: $swapped flops swapped, $unscanned left unscanned in [join $unscanned_units {, }]"

# Report the area
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "scan: cells %.0f um2, macros %.0f um2, utilization %.2f%%" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Write the scan netlist
write_db $build_dir/2_scan.odb
write_def $build_dir/2_scan.def
