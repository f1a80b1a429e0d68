# Placement and scan stitching
source flow/settings.tcl

read_libraries
read_db $build_dir/3_power_grid.odb
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4

# Place globally
# Placement is timing-driven only with the flow's constraints, and goes by wire length without them.
set placement_options [list -density $placement_density -routability_driven]
if {$flow_sdc ne ""} {
  read_sdc $flow_sdc
  lappend placement_options -timing_driven
}
global_placement {*}$placement_options

set block [ord::get_db_block]
source flow/revision_ties.tcl

# Trace a clock net to its ports
# The trace passes buffers, logic and a clock gate's CLK pin, and stops at other sequential outputs.
proc clock_sources {net} {
  global clock_sources_of
  set key [$net getName]
  if {[info exists clock_sources_of($key)]} {
    return $clock_sources_of($key)
  }
  set clock_sources_of($key) {}
  set sources {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend sources [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set inputs [list [$inst findITerm CLK]]
    } elseif {[[$inst getMaster] isSequential]} {
      continue
    } else {
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
    }
    foreach input $inputs {
      set upstream [$input getNet]
      if {$upstream ne "NULL"} {
        lappend sources {*}[clock_sources $upstream]
      }
    }
  }
  set clock_sources_of($key) [lsort -unique $sources]
}

# Add the spare cell groups
# The spare flops must exist before the sort, so that they join the chains of their domains.
source flow/spares.tcl

# Sort the scan flops into clock domains
foreach {domain port} $domain_clocks {
  set domain_of_clock($port) $domain
}
set scan_masters {}
foreach {plain scan} $scan_twins {
  lappend scan_masters $scan
}
array set domain_flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set domains {}
  foreach port [clock_sources [[$inst findITerm CLK] getNet]] {
    if {[info exists domain_of_clock($port)]} {
      lappend domains $domain_of_clock($port)
    }
  }
  if {[llength $domains] != 1} {
    error "place: [$inst getName] has clock domains {$domains}, expected exactly one"
  }
  lappend domain_flops($domains) $inst
}

# Share chains by flop count
set flop_total 0
foreach domain [array names domain_flops] {
  incr flop_total [llength $domain_flops($domain)]
}
set remainders {}
set assigned 0
foreach {domain port} $domain_clocks {
  if {![info exists domain_flops($domain)]} {
    continue
  }
  set share [expr {double($scan_chains) * [llength $domain_flops($domain)] / $flop_total}]
  set chains_of($domain) [expr {max(1, int($share))}]
  incr assigned $chains_of($domain)
  lappend remainders [list $domain [expr {$share - int($share)}]]
}
foreach item [lsort -real -decreasing -index 1 $remainders] {
  if {$assigned >= $scan_chains} {
    break
  }
  incr chains_of([lindex $item 0])
  incr assigned
}
if {$assigned != $scan_chains} {
  error "place: $assigned chains for $scan_chains scan ports"
}

# Order flops along a Hilbert curve
# Cutting the curve into equal pieces gives compact chains, where a serpentine over the rows would give long thin ones.
proc hilbert_index {side x y} {
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set core [$block getCoreArea]
set curve_side 1024
proc curve_position {inst} {
  global core curve_side
  set box [$inst getBBox]
  set x [expr {int(($curve_side - 1) * double([$box xCenter] - [$core xMin]) / [$core dx])}]
  set y [expr {int(($curve_side - 1) * double([$box yCenter] - [$core yMin]) / [$core dy])}]
  hilbert_index $curve_side [expr {max(0, min($curve_side - 1, $x))}] [expr {max(0, min($curve_side - 1, $y))}]
}

set chains {}
foreach {domain port} $domain_clocks {
  if {![info exists domain_flops($domain)]} {
    continue
  }
  set keyed {}
  foreach inst $domain_flops($domain) {
    lappend keyed [list [curve_position $inst] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }
  set count [llength $ordered]
  for {set chain 0} {$chain < $chains_of($domain)} {incr chain} {
    set first [expr {$chain * $count / $chains_of($domain)}]
    set last [expr {($chain + 1) * $count / $chains_of($domain) - 1}]
    lappend chains [list $domain [lrange $ordered $first $last]]
  }
}

# Keep first stages off chain ends
# A chain that ends on a synchronizer's first stage fails the crossing check, as that stage then drives a port.
proc first_stage {inst} {
  string match $::sync_first_stage_pattern [$inst getName]
}
set mended {}
foreach item $chains {
  lassign $item domain flops
  if {[first_stage [lindex $flops end]]} {
    puts "place: reordered a chain of the $domain domain that ended on [[lindex $flops end] getName]"
    if {![first_stage [lindex $flops 0]]} {
      set flops [lreverse $flops]
    } else {
      for {set k [expr {[llength $flops] - 2}]} {$k >= 0} {incr k -1} {
        if {![first_stage [lindex $flops $k]]} {
          break
        }
      }
      if {$k < 0} {
        error "place: a $domain chain holds only synchronizer first stages"
      }
      set flops [concat [lreplace $flops $k $k] [list [lindex $flops $k]]]
    }
  }
  lappend mended [list $domain $flops]
}
set chains $mended

# Get or make an output net
proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Drive a scan output
# Synthesis ties the unstitched outputs low through a port buffer or a tie cell. The buffer stays as the port's driver.
proc drive_scan_out {bterm net} {
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    set drivers {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] == 1 && [llength [$old getITerms]] == 1} {
      set buffer [[lindex $drivers 0] getInst]
      if {[string match *buf* [[$buffer getMaster] getName]]} {
        foreach iterm [$buffer getITerms] {
          if {[$iterm isInputSignal]} {
            set constant [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
            remove_unloaded_tie $constant
            return
          }
        }
      }
    }
    $bterm disconnect
    remove_unloaded_tie $old
  }
  $bterm connect $net
}

# Remove an unused tie cell
proc remove_unloaded_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return
  }
  set tie [[lindex $iterms 0] getInst]
  if {[string match *tie* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Stitch the chains
set chain_file [open $build_dir/scan_chains.txt w]
set index 0
foreach item $chains {
  lassign $item domain flops
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "place: no scan ports for chain $index"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  set position 0
  set length 0
  set previous {}
  foreach inst $flops {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst Q scan_chain_${index}_$position]
    incr position
    set box [$inst getBBox]
    if {$previous ne ""} {
      incr length [expr {abs([$box xCenter] - [$previous xCenter]) + abs([$box yCenter] - [$previous yCenter])}]
    }
    set previous $box
  }
  drive_scan_out $scan_out $net
  puts [format "place: chain %2d  %-4s %5d flops %8.0f um" $index $domain [llength $flops] \
    [expr {double($length) / [$block getDbUnitsPerMicron]}]]
  puts $chain_file "chain $index $domain [llength $flops]"
  foreach inst $flops {
    puts $chain_file "  [$inst getName]"
  }
  incr index
}
close $chain_file

# Keep repair off the spare cells
# The flops stay free until their clock tree is built, because the tree builder cannot take an untouchable sink.
# Each flop's loop net also carries the next flop's scan input, so it stays open to hold repair on that branch.
set spare_logic_cells {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] eq "NULL"} {
    lappend spare_logic_cells [$inst getName]
  }
}
set_dont_touch [get_cells $spare_logic_cells]
set_dont_touch [get_nets spare_*_out]

# Repair slew, capacitance and fan-out
# The flow constraints leave scan_en free, so it gets a buffer tree here like any net over the fan-out limit of 8.
if {$flow_sdc ne ""} {
  estimate_parasitics -placement
  repair_design
}

# Size up the buffers behind the tie cells
# The layout's timer takes a tie's net as a constant, so repair never sizes its buffer chain for slew, but sign-off
# times it: a chain that fed the mask pins of a working-store bank read 0.607 ns at sign-off against 0.595 ns.
set tie_buffers {}
set queue {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]
      && ![string match $revision_prefix\_* [$inst getName]]} {
    lappend queue $inst
  }
}
while {[llength $queue] > 0} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set next [$load getInst]
      set master [[$next getMaster] getName]
      if {[$load isInputSignal] && [regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind drive]
          && [lsearch -exact $tie_buffers [$next getName]] < 0} {
        lappend tie_buffers [$next getName]
        lappend queue $next
        if {$drive < 4} {
          replace_cell [$next getName] sg13g2_${kind}_4
        }
      }
    }
  }
}
puts "place: [llength $tie_buffers] buffers behind tie cells, sized to drive 4 at least"

# Legalize
detailed_placement
check_placement -verbose

# Fix the revision ties and the spare cells
# A metal fix rewires these cells where they stand, so none of them may move from here on.
set spare_count 0
foreach inst [$block getInsts] {
  if {[string match $revision_prefix\_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  } elseif {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spare_count
  }
}
puts "place: $spare_count spare cells fixed"

# Report timing by clock
# Clocks are still ideal, and wires are estimated from the placement.
if {$flow_sdc ne ""} {
  estimate_parasitics -placement
  set report [open $build_dir/4_place.timing.txt w]
  foreach clock {clk_core clk_acq clk_axi scan_clk} {
    set worst 0.0
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$count == 0} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
      incr count
    }
    puts $report [format "clock %-9s worst_slack_ns %7.3f tns_ns %9.3f endpoints %d" $clock $worst $total $count]
    puts [format "place: %-9s worst slack %7.3f ns, TNS %9.3f ns over %d endpoints" $clock $worst $total $count]
  }
  puts $report [format "cells %d" [llength [$block getInsts]]]
  close $report
  sta::redirect_file_begin $build_dir/4_place.paths.txt
  foreach clock {clk_core clk_acq clk_axi scan_clk} {
    report_checks -path_delay max -path_group $clock -group_path_count 3 -fields {slew cap fanout} -digits 3
  }
  sta::redirect_file_end
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/4_place.drv.txt
}

# Report the scan enable and the drop
set scan_enable_loads [llength [[$block findNet scan_en] getITerms]]
puts "place: scan_en drives $scan_enable_loads pins"
if {$flow_sdc ne ""} {
  estimate_parasitics -placement
  foreach net {VDD VSS} {
    analyze_power_grid -net $net
  }
}

# Write the placement
write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
