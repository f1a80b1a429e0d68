# Revision tie placement

set revision_bits 4
set revision_prefix u_axi_slave.u_register_file.u_revision
set revision_pins {u_high L_HI u_low L_LO}

# Find each bit's tie pair and the read logic that the bit feeds
set revision_loads {}
for {set bit 0} {$bit < $revision_bits} {incr bit} {
  set driven 0
  foreach {name pin} $revision_pins {
    set tie [$block findInst $revision_prefix\_$bit.$name]
    if {$tie eq "NULL"} {
      error "revision_ties: no $revision_prefix\_$bit.$name"
    }
    set net [[$tie findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $tie} {
        lappend revision_loads [$iterm getInst]
        incr driven
      }
    }
    set_dont_touch [get_nets [$net getName]]
  }
  if {$driven == 0} {
    error "revision_ties: bit $bit drives no read logic"
  }
}

# Put the pairs beside the read logic
# The ties stand in one row at the centre of their loads and are legalized with the other cells.
set x_sum 0
set y_sum 0
foreach inst $revision_loads {
  lassign [$inst getLocation] x y
  incr x_sum $x
  incr y_sum $y
}
set x [expr {$x_sum / [llength $revision_loads]}]
set y [expr {$y_sum / [llength $revision_loads]}]
for {set bit 0} {$bit < $revision_bits} {incr bit} {
  foreach {name pin} $revision_pins {
    set tie [$block findInst $revision_prefix\_$bit.$name]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set_dont_touch [get_cells [$tie getName]]
    incr x [[$tie getMaster] getWidth]
  }
}
puts "revision_ties: [expr {2 * $revision_bits}] ties at ([format %.1f [expr {double($x_sum) / [llength $revision_loads] / [$block getDbUnitsPerMicron]}]],\
 [format %.1f [expr {double($y) / [$block getDbUnitsPerMicron]}]]) um beside [llength $revision_loads] loads"
