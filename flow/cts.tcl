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
