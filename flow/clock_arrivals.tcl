# Mean clock arrivals of the final layout
source flow/settings.tcl

set grade $::env(HANDOFF_GRADE)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_ARRIVALS)
set index [lsearch -exact $view_corners $corner]
if {$index < 0 || $index % 3 != 0} {
  error "clock_arrivals: no corner named $corner"
}

# Read one corner
# Each corner has a session of its own, so no clock latency mixes two corners.
lassign [lrange $view_corners [expr {$index + 1}] [expr {$index + 2}]] cell_corner sram_corner
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $sram_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_db $build_dir/8_finish.odb

# Read the mode's constraints, then the parasitics
# The SPEF is read after the SDC, because a load set after it is timed wrongly until it is read again.
set ::clock_tree_built 1
read_sdc constraints/$grade/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/8_finish.spef

# Measure each clock
set stream [open $output w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set mean [mean_clock_arrival $clock]
  puts $stream [format "%s %s %s %.4f" $mode $corner $clock $mean]
  puts [format "clock_arrivals: %s %s %-9s mean arrival %.4f ns" $mode $corner $clock $mean]
}
close $stream
