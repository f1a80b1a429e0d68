# Revision bit moves

# Find the tie output that carries a bit into the read logic
proc revision_loaded {iterm} {
  set net [$iterm getNet]
  expr {$net ne "NULL" && [llength [$net getITerms]] > 1}
}

# Move each bit that changes to its other tie and return the bit nets that moved
# Only the bit's own wires are destroyed, and every cell stays where it is.
proc move_revision_bits {block revision} {
  if {![string is integer -strict $revision] || $revision < 0 || $revision > 15} {
    error "revision_change: REVISION must be 0 to 15, not $revision"
  }
  set moved {}
  for {set bit 0} {$bit < 4} {incr bit} {
    set prefix u_axi_slave.u_register_file.u_revision_$bit
    set high [[$block findInst $prefix.u_high] findITerm L_HI]
    set low [[$block findInst $prefix.u_low] findITerm L_LO]
    lassign [expr {($revision >> $bit) & 1 ? [list $low $high] : [list $high $low]}] from to
    if {[revision_loaded $to] && ![revision_loaded $from]} {
      puts "revision_change: bit $bit stays on [[$to getInst] getName]"
      continue
    }
    if {![revision_loaded $from] || [revision_loaded $to]} {
      error "revision_change: bit $bit is not on exactly one of its ties"
    }
    set net [$from getNet]
    set open [$to getNet]

    # Lift the marks for the change and put them back after it
    foreach item [list [$from getInst] [$to getInst] $net $open] {
      if {$item ne "NULL"} {
        $item setDoNotTouch 0
      }
    }

    # Swap the two outputs between the bit net and the open net
    # The free tie keeps an open net of its own, as in the base, so that the netlists still list it.
    if {$open eq "NULL"} {
      set open [odb::dbNet_create $block $prefix.open]
    } else {
      $to disconnect
    }
    $from disconnect
    $to connect $net
    $from connect $open
    foreach item [list [$from getInst] [$to getInst] $net $open] {
      $item setDoNotTouch 1
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "revision_change: bit $bit moved from [[$from getInst] getName] to [[$to getInst] getName] on [$net getName]"
    lappend moved $net
  }
  return $moved
}
