# Synthesis of harmonic_analyzer

set top harmonic_analyzer
set out_dir $env(SYNTH_DIR)
set sdc_file $env(FLOW_SDC)
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_1024x64_c2_bm_bist
}

set_thread_count $env(THREADS)

# Read the slow corner, cells first so that they set the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# Keep pads, delay cells, scan flops and bus drivers out of the logic
# Delay cells are left for hold repair in layout, and scan flops for the scan swap after the floorplan.
set_dont_use {
  sg13g2_IOPad*
  sg13g2_dlygate4sd*
  sg13g2_lgcp_1
  sg13g2_sdf*
  sg13g2_ebufn*
  sg13g2_einvn*
  sg13g2_sighold
  sg13g2_antennanp
  sg13g2_decap*
  sg13g2_fill*
}

# Keep every register of the RTL under its own name and polarity
# The sign-off RTL check pairs registers by name, so constant and equal registers must stay too.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$argv

read_sdc -read_dir /opt/signoff $sdc_file

# Keep the clock logic as written
set clock_cells [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set_dont_touch [concat $clock_cells [get_cells {u_core_clock u_acq_clock u_axi_clock}]]
puts "Kept [llength $clock_cells] clock gates and the clock roots"

# Keep the revision ties and their nets, so that no bit folds into the read multiplexer
set revision_cells [get_cells -hierarchical *u_revision_*]
set_dont_touch $revision_cells
puts "Kept [llength $revision_cells] revision cells"

synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt

# Write the netlist and the reference for equivalence
write_netlist $out_dir/$top.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

# Report cells and area by unit
# Logic has made-up names, so each such cell joins the unit of a named cell that it feeds.
set unit_of {}
set queue {}
foreach cell [get_cells *] {
  if {[regexp {^(u_[a-z0-9_]+)\.} [get_full_name $cell] -> unit]} {
    dict set unit_of [get_full_name $cell] $unit
    lappend queue $cell
  }
}
while {[llength $queue]} {
  set next {}
  foreach cell $queue {
    set unit [dict get $unit_of [get_full_name $cell]]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set net [$pin net]
      if {$net eq "NULL" || $net eq ""} {
        continue
      }
      foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set source [$driver instance]
        if {![dict exists $unit_of [get_full_name $source]]} {
          dict set unit_of [get_full_name $source] $unit
          lappend next $source
        }
      }
    }
  }
  set queue $next
}

set count {}
set area {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [expr {[dict exists $unit_of $name] ? [dict get $unit_of $name] : "top"}]
  dict incr count $unit
  if {![dict exists $area $unit]} {
    dict set area $unit 0.0
  }
  dict set area $unit [expr {[dict get $area $unit] + [get_property $cell area]}]
}
set report [open $out_dir/units.txt w]
puts $report [format "%-20s %8s %12s" unit cells area_um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $count]] {
  puts $report [format "%-20s %8d %12.1f" $unit [dict get $count $unit] [dict get $area $unit]]
  incr total_cells [dict get $count $unit]
  set total_area [expr {$total_area + [dict get $area $unit]}]
}
puts $report [format "%-20s %8d %12.1f" total $total_cells $total_area]
close $report
report_cell_usage > $out_dir/cells.txt
