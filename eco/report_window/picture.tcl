# Close-up of the report window fix

source flow/settings.tcl
set ::env(QT_QPA_PLATFORM) offscreen
read_views
read_def $build_dir/8_finish.def
set block [ord::get_db_block]

# Read the used spare cells and the changed nets
set used {}
set handle [open $build_dir/spares_used.txt]
foreach line [split [read $handle] \n] {
  if {[string trim $line] ne "" && ![string match "#*" $line]} {
    lappend used [lindex [regexp -all -inline {\S+} $line] 0]
  }
}
close $handle
set handle [open $build_dir/7_eco.nets.txt]
set changed [split [string trim [read $handle]] \n]
close $handle

# Highlight the new nets in one colour, the tapped base nets in another and the used cells in a third
set xs {}
set ys {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
    continue
  }
  set group [expr {[string match eco_report_window_* $name] || [string match {u_ring.u_scheduler.events*} $name] ? 0 : 1}]
  select -type Net -name $name -highlight $group
}
foreach name $used {
  set inst [$block findInst $name]
  select -type Inst -name $name -highlight 2
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}

# Frame the used cells with a margin
set dbu [$block getDbUnitsPerMicron]
set margin [expr {80 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
               [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
               [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
               [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]

# Hide the untouched wiring and the fill
set options {}
foreach kind {Signal Clock Power Ground} {
  lappend options -display_option [list Nets/$kind false]
}
set picture $::env(PICTURE)
save_image -area $area -resolution 0.35 {*}$options -display_option {Misc/Instances/Names false} $picture
puts [format "picture: wrote %s, %.0f x %.0f um around %d used spare cells and %d changed nets" $picture \
  [expr {[lindex $area 2] - [lindex $area 0]}] [expr {[lindex $area 3] - [lindex $area 1]}] [llength $used] [llength $changed]]
