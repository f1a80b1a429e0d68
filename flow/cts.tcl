# Clock trees and timing repair
source flow/settings.tcl

read_corner_libraries
read_db $build_dir/4_place.odb
read_sdc $flow_sdc
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4

set block [ord::get_db_block]

# Build the trees
# The trees start at the controllers' OR gates and at the clk_axi multiplexer. Left to itself, the builder also
# balances the controllers' registers and scan latches against the leaves, 13 buffers behind the ports, so the
# latches would no longer open in step with the gates they drive. The port nets are therefore left out.
# The tool layer may add options of its own tree builder, such as a skew bound.
set_cts_config -skip_nets $clock_ports
set cts_tool_options {}
if {[info exists ::env(LAYOUT_TOOL_OPTIONS)]} {
  source $::env(LAYOUT_TOOL_OPTIONS)
}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}$cts_tool_options
report_cts -out_file $build_dir/5_cts.tree.txt

# Buffer the controllers' clock pins
# Each port keeps only its clock gate and the tree roots. The flops go behind buffers of up to eight loads each,
# and the scan latches share one buffer with the gates they open, so that they stay in step.
proc buffer_loads {port pins kind} {
  set groups [expr {([llength $pins] + $::cts_cluster_size - 1) / $::cts_cluster_size}]
  set size [expr {([llength $pins] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $pins]} {incr first $size} {
    insert_buffer -buffer_cell $::controller_clock_buffer -load_pins [lrange $pins $first [expr {$first + $size - 1}]] \
      -buffer_name ${port}_$kind -net_name ${port}_$kind
  }
  puts "cts: $port drives [llength $pins] $kind pins through $groups buffers"
}
foreach port $clock_ports {
  set flops {}
  set others {}
  foreach pin [get_pins -of_objects [get_nets $port] -filter "direction == input"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[$inst findITerm GCLK] ne "NULL"} {
      continue
    }
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      lappend flops $pin
    } else {
      lappend others $pin
    }
  }
  if {[llength $flops] > 0} {
    buffer_loads $port $flops controller
  }
  if {[llength $others] > 1} {
    buffer_loads $port $others gate
  }
}

# Keep the controllers intact
# The clock controllers make the test clocks themselves, so their registers, latches and gates keep their cells.
set_dont_touch [get_cells $controller_registers]

# Read the constraints again
estimate_parasitics -placement
read_tree_constraints

# Even out the branches
# Even at its tightest bound the builder leaves a few branches early, such as SRAM clock pins on short free branches
# and gated groups whose gate it timed from an estimate of the tree behind it. A branch that starts more than the band
# before its domain's latest sink gets a buffer in front of its gate's clock pin, or of its leaf buffer, each round
# until the next would overshoot. The latest sink of the first round stays the mark, so that an overshoot cannot
# raise it round after round.

# Find the pin in front of which a register's branch is delayed
proc branch_point {pin} {
  set leaf ""
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {[controller_cell [get_full_name $cell]]} {
      break
    }
    if {[llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == GCLK"]] == 1} {
      return [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [get_property $cell ref_name]]} {
      break
    }
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == A"]
    if {$leaf eq ""} {
      set leaf $pin
    }
  }
  return $leaf
}

# Span the arrivals of a branch
proc branch_range {clock pins} {
  set times [lsearch -all -inline -not -exact [lmap pin $pins {sink_arrival $clock $pin}] ""]
  if {[llength $times] == 0} {
    return {}
  }
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

foreach clock $cts_branch_clocks {
  set branches [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![controller_cell [get_full_name [get_cells -of_objects $pin]]]} {
      set point [branch_point $pin]
      if {$point ne ""} {
        dict lappend branches $point $pin
      }
    }
  }
  set steps [dict create]
  set added 0
  for {set round 0} {$round <= $cts_branch_rounds} {incr round} {
    set ranges [dict create]
    dict for {point pins} $branches {
      set range [branch_range $clock $pins]
      if {[llength $range]} {
        dict set ranges $point $range
      }
    }
    if {[dict size $ranges] == 0} {
      break
    }
    set earliest [tcl::mathfunc::min {*}[lmap {point range} $ranges {lindex $range 0}]]
    set last_sink [tcl::mathfunc::max {*}[lmap {point range} $ranges {lindex $range 1}]]
    if {$round == 0} {
      set latest $last_sink
    }
    puts [format "cts: %s round %d, %d branches from %.3f to %.3f ns after %d buffers" \
      $clock $round [dict size $ranges] $earliest $last_sink $added]
    if {$round == $cts_branch_rounds} {
      break
    }

    # Delay the early branches
    set moved [dict create]
    dict for {point range} $ranges {
      lassign $range first last
      set step [expr {[dict exists $steps $point] ? [dict get $steps $point] : $cts_branch_step}]
      if {$latest - $cts_branch_band - $first > $step / 2 && $last + $step / 2 < $latest} {
        insert_buffer -load_pins $point -buffer_cell $cts_branch_cell -buffer_name ${clock}_branch -net_name ${clock}_branch
        dict set moved $point $first
      }
    }
    if {[dict size $moved] == 0} {
      break
    }
    incr added [dict size $moved]
    estimate_parasitics -placement

    # Learn each branch's step from its last buffer
    dict for {point first} $moved {
      set range [branch_range $clock [dict get $branches $point]]
      dict set steps $point [expr {max([lindex $range 0] - $first, 0.01)}]
    }
  }
}

# Delay the ring register
# The register that takes the ring banks' read data feeds the lanes with several nanoseconds to spare, so its gate
# gets one buffer at a time in front of its clock pin while its group arrives more than half a buffer before the
# lag after the domain's latest sink.
set ring_register_pins [get_pins -of_objects [get_cells $ring_register_cells] -filter "lib_pin_name == CLK"]
set ring_register_point [branch_point [lindex $ring_register_pins 0]]
set domain_latest [lindex [branch_range clk_core [all_registers -clock clk_core -clock_pins]] 1]
set step $cts_branch_step
set added 0
while {$added < $cts_branch_rounds} {
  set last [lindex [branch_range clk_core $ring_register_pins] 1]
  if {$last + $step / 2 >= $domain_latest + $ring_register_lag} {
    break
  }
  insert_buffer -load_pins $ring_register_point -buffer_cell $cts_branch_cell -buffer_name ring_register -net_name ring_register
  incr added
  estimate_parasitics -placement
  set step [expr {max([lindex [branch_range clk_core $ring_register_pins] 1] - $last, 0.01)}]
}
puts [format "cts: ring register at %.3f ns against the latest sink at %.3f ns after %d buffers" \
  [lindex [branch_range clk_core $ring_register_pins] 1] $domain_latest $added]

# Advance the ring banks' clocks
# At the fast grade a ring bank's access leaves about 0.6 ns of the period for the wire to ring_data and the
# register's setup, while the bank's inputs have about 2 ns to spare. Each bank's clock pin therefore leaves its
# branch at the first shared net up the tree that the clock reaches the lead before the domain's mean arrival, and
# takes a buffer of its own at the pin, which also sharpens the edge that starts the access. Buffers left without loads go.
estimate_parasitics -placement
set ring_clock_target [expr {[mean_clock_arrival clk_core slow] - $ring_clock_lead}]
set ring_banks [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getName]}] \
  $ring_master]
foreach bank $ring_banks {
  set inst [lindex $bank 0]
  set clock_pin [$inst findITerm A_CLK]
  set chain {}
  set arrival ""
  set upper_net [$clock_pin getNet]
  while {1} {
    set driver [tree_driver $upper_net]
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      break
    }
    lappend chain $driver
    set upper_net [[$driver findITerm A] getNet]
    set arrival [sink_arrival clk_core [get_pins [$driver getName]/A]]
    if {$arrival ne "" && $arrival <= $ring_clock_target && [llength [$upper_net getITerms]] > 2} {
      break
    }
  }
  $clock_pin disconnect
  $clock_pin connect $upper_net
  foreach driver $chain {
    set output [[$driver findITerm X] getNet]
    if {[llength [$output getITerms]] > 1} {
      break
    }
    foreach iterm [$driver getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $output
  }
  lassign [$clock_pin getAvgXY] found x y
  set dbu [[$block getTech] getDbUnitsPerMicron]
  insert_buffer -load_pins [get_pins [$inst getName]/A_CLK] -buffer_cell $ring_clock_buffer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ring_clock -net_name ring_clock
  puts [format "cts: %s takes its clock from %s, %d buffers up, at %s ns" [$inst getName] [$upper_net getName] \
    [llength $chain] $arrival]
}

# Bring the other trees up to clk_core
# clk_axi is clk_core divided by two outside the block, so a short clk_axi tree would show as skew on every path
# between the two. In shift every tree hangs from scan_clk, so clk_acq is brought up as well.
# Delay cells go in at each root until the next one would overshoot.
foreach {clock root} $cts_balanced_roots {
  set gap [expr {[mean_clock_arrival $cts_reference_clock slow] - [mean_clock_arrival $clock slow]}]
  set step 0.0
  set added 0
  while {$gap > max($cts_balance_tolerance, $step / 2) && $added < 12} {
    insert_buffer -net $root -buffer_cell $cts_delay_cell -buffer_name ${clock}_delay
    incr added
    estimate_parasitics -placement
    set next [expr {[mean_clock_arrival $cts_reference_clock slow] - [mean_clock_arrival $clock slow]}]
    set step [expr {$gap - $next}]
    set gap $next
  }
  puts [format "cts: %s arrives %.3f ns before %s after %d delay cells" $clock $gap $cts_reference_clock $added]
}
detailed_placement

# Report the tree
estimate_parasitics -placement
report_clock_skew -digits 3 > $build_dir/5_cts.skew.txt
foreach clock $stage_clocks {
  puts [format "cts: %-9s mean arrival %.3f ns slow, %.3f ns fast" $clock \
    [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}

# Buffer the ports
# Every data port gets its own buffer, so no port meets logic directly.
buffer_ports

# Mark the spare flops
# The tree is built, so the flops can now be kept out of repair like the rest of their groups.
set_dont_touch [get_cells -filter "ref_name == $spare_flop_master" spare_*]

# Repair setup and hold
# Hold into the kit's SRAMs has needed a margin of 0.1 ns, so every hold end gets it.
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose

# Report timing by clock
estimate_parasitics -placement
report_stage_timing 5_cts

# Write the tree
write_db $build_dir/5_cts.odb
write_def $build_dir/5_cts.def
