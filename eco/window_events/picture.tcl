# Window events ECO picture
source flow/settings.tcl

# Draw without a display, as batch runs have none
set ::env(QT_QPA_PLATFORM) offscreen

read_views
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Frame the new cells with a margin of 20 um
set x_min ""
foreach inst [$block getInsts] {
  if {![string match eco_window_events_* [$inst getName]] && ![string match {u_ring.u_scheduler.events*} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {$x_min eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
  }
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
if {$x_min eq ""} {
  error "picture: no ECO cells in $::env(PICTURE_DEF)"
}
set area [list [expr {double($x_min) / $dbu - 20}] [expr {double($y_min) / $dbu - 20}] \
  [expr {double($x_max) / $dbu + 20}] [expr {double($y_max) / $dbu + 20}]]

# Keep only the new cells and the wiring of their nets
# The picture is drawn from a scratch copy of the layout, so that the change stands out. Released cells that the
# routes end at are left out.
set eco_nets {}
foreach inst [$block getInsts] {
  if {[string match eco_window_events_* [$inst getName]] || [string match {u_ring.u_scheduler.events*} [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set eco_nets [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $eco_nets [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set drawn 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco_window_events_* $name] || [string match {u_ring.u_scheduler.events*} $name]} {
    incr drawn
  } elseif {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
puts "picture: $drawn new cells and the wiring of their [dict size $eco_nets] nets drawn"

# Hide the supplies
set options {}
foreach kind {Power Ground} {
  lappend options -display_option [list Nets/$kind false]
}
foreach layer {TopMetal1 TopMetal2 TopVia1 TopVia2} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Misc/Instances/Names false}
save_image -area $area -resolution 0.5 {*}$options $::env(PICTURE)
puts "picture: wrote $::env(PICTURE) of [format {%.0f x %.0f um} [expr {[lindex $area 2] - [lindex $area 0]}] [expr {[lindex $area 3] - [lindex $area 1]}]]"
