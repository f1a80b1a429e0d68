# Final layout and hand-off views
source flow/settings.tcl

# Write one corner's timing view
# With VIEW_CORNER set, the session writes only that corner's Liberty model, because a view written with several
# corners loaded takes the slow clock-to-output at the fast corner too.
if {[info exists ::env(VIEW_CORNER)] && $::env(VIEW_CORNER) ne ""} {
  set corner $::env(VIEW_CORNER)
  set grade $::env(VIEW_GRADE)
  set index [lsearch -exact $view_corners $corner]
  if {$index < 0 || $index % 3 != 0} {
    error "finish: no corner named $corner"
  }
  lassign [lrange $view_corners [expr {$index + 1}] [expr {$index + 2}]] cell_corner sram_corner
  read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
  foreach master $sram_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_$sram_corner.lib
  }
  read_db $build_dir/8_finish.odb
  read_spef $build_dir/8_finish.spef

  # Read the functional constraints without the driving cells
  # The driving cell would be counted into every arc from an input, and the top level adds its own.
  set source [open constraints/harmonic_analyzer.sdc]
  set lines [split [read $source] \n]
  close $source
  set view_sdc $build_dir/8_finish.$grade.views.sdc
  set stream [open $view_sdc w]
  puts $stream "set grade $grade"
  puts $stream "set mode func"
  foreach line $lines {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      puts $stream $line
    }
  }
  close $stream
  set ::clock_tree_built 1
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]

  write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/8_finish.$grade.$corner.lib
  puts "finish: wrote $build_dir/8_finish.$grade.$corner.lib"
  exit
}

read_db $build_dir/7_eco.odb

# Check the final layout
check_placement -verbose

# Write the database
write_db $build_dir/8_finish.odb
write_def $build_dir/8_finish.def

# Write the netlists
# The plain netlist leaves out the fill cells, and the one with supply pins keeps them for layout versus schematic.
write_verilog -remove_cells $fill_cells $build_dir/8_finish.v
write_verilog -include_pwr_gnd $build_dir/8_finish.power.v

# Write the parasitics
# The platform's extraction rules hold a single model, so one file serves both corners.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/8_finish.spef

# Write the abstract
write_abstract_lef -bloat_occupied_layers $build_dir/8_finish.lef

# Merge the layout
set lef_files [list $tech_lef $cell_lef]
set gds_files [list $stdcell_gds]
foreach master $sram_masters {
  lappend lef_files $kit_dir/sg13g2_sram/lef/$master.lef
  lappend gds_files $kit_dir/sg13g2_sram/gds/$master.gds
}
set merge_log [exec klayout -zz -r flow/merge_gds.py \
  -rd def_file=[file normalize $build_dir/8_finish.def] \
  -rd output=[file normalize $build_dir/8_finish.gds] \
  -rd top=$design \
  -rd layer_map=$layer_map \
  -rd lef_files=[join $lef_files ,] \
  -rd gds_files=[join $gds_files ,] 2>@1]
puts $merge_log
