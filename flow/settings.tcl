# Layout settings

# Run
set design harmonic_analyzer
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/layout"}]
set synth_netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "build/synth/harmonic_analyzer.v"}]
set flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : ""}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Process kit
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Sign-off reads the layout with the flow platform's technology LEF, which names the TopVia1 array rule viagen56
# where the kit's own calls it viaTop1Array, so layout uses the same file and writes via names that sign-off knows.
set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set corner slow_1p08V_125C
set cell_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
set site CoreSite
set row_height 3.78
set site_width 0.48

# Memory views
set history_master RM_IHPSG13_1P_256x32_c2_bm_bist
set coefficient_master RM_IHPSG13_1P_512x16_c2_bm_bist
set ring_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set store_master RM_IHPSG13_1P_512x64_c2_bm_bist
set twiddle_master RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_masters [lsort -unique [list $history_master $coefficient_master $ring_master $store_master]]

# Outline
set target_utilization 0.52
set aspect_ratio 2.0
set core_margin_x 30.24
set core_margin_y 15.12

# Frozen core
# The core was sized from the frozen RTL's scan netlist (687,988 um2) and the ten memories (1,650,378 um2) at 52%
# utilization and an aspect ratio of 2. Empty it to size the core from the netlist again.
set core_size {3001.44 1500.66}

# Macro rows and keep-outs
set macro_halo_x 20
set macro_halo_y 40
set row_gap 40
set bank_gap 150
set lane_channel 240
# Rows between the north working-store bank's pins and the twiddle memory, so that its read data can be buffered at the pins
set store_pin_channel 60.48
set corridor_height 120
set corridor_min_clearance 100
set wave_region_density 0.5

# Pins
set test_pin_share 0.4
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set wave_pin_layers {Metal3 Metal5}
set frozen_pin_table doc/lef_pins.csv
set wave_pin_pitch 0.42
set track_pitch_x 0.48
set track_pitch_y 0.42

# Routing
set signal_layer_bottom Metal2
set signal_layer_top Metal5
set clock_layer_bottom Metal2
set clock_layer_top Metal5

# Power grid
set rail_width 0.44
set stripe_layer TopMetal1
set stripe_width 4.0
set stripe_pitch 75.6
set stripe_offset 18.9
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 5.0

# Scan
set scan_chains 16
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set unscanned_units {u_core_clock u_acq_clock}
set sync_first_stage_pattern {*first_stage*}
set domain_clocks {core clk_core acq clk_acq axi clk_axi}

# Placement
set placement_density 0.55

# Spare cells
# The pitch gives about 1.5% of the placed cells as spares (doc/floorplan.rst). A group stands in the free rows
# nearest the centre of its grid cell, and a cell without free rows gets none.
set spare_pitch 300.0
set spare_group_width 34.0
set spare_logic {
  nand2_0 sg13g2_nand2_1
  nand2_1 sg13g2_nand2_1
  nor2_0  sg13g2_nor2_1
  nor2_1  sg13g2_nor2_1
  inv_0   sg13g2_inv_1
  inv_1   sg13g2_inv_1
  xor2    sg13g2_xor2_1
  mux2    sg13g2_mux2_1
  a21oi   sg13g2_a21oi_1
  buf     sg13g2_buf_4
  delay_0 sg13g2_dlygate4sd1_1
  delay_1 sg13g2_dlygate4sd3_1
  diode   sg13g2_antennanp
}
set spare_flop_master sg13g2_sdfrbpq_1
set spare_flops 2
# Each tie keeps room for two more loads under the fanout limit of 8, so that a fix can take a constant from it.
set spare_ties {tielo_0 sg13g2_tielo tielo_1 sg13g2_tielo tielo_2 sg13g2_tielo tiehi_0 sg13g2_tiehi tiehi_1 sg13g2_tiehi}
set spare_tie_fanout 6
set spare_clock_roots {core u_core_clock.clock_out acq u_acq_clock.clock_out axi u_axi_clock.clock_out}
set spare_axi_unit u_axi_slave
# A group can sit off its cell's centre next to a memory, so cells reach up to 400 um to the nearest group.
set spare_reach 400.0

# Read the timing libraries
proc read_libraries {} {
  read_liberty $::cell_liberty
  foreach master $::sram_masters {
    read_liberty $::kit_dir/sg13g2_sram/lib/${master}_$::corner.lib
  }
}

# Read the physical views
proc read_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master $::sram_masters {
    read_lef $::kit_dir/sg13g2_sram/lef/$master.lef
  }
}

# Limit the threads
set_thread_count $threads

# Settings by stage: clock tree, routing, ECO and finish

# Timing corners
# Hold is repaired at the fast corner and setup at the slow one, so the later stages load both.
set slow_corner slow_1p08V_125C
set fast_corner fast_1p32V_m40C
set fast_sram_corner fast_1p32V_m55C

# Clock tree
# The tree is built without a buffer distance. With one of 160 um the clk_core tree grew to 38 levels and 2.9 ns
# of insertion, against 12 levels and 1.8 ns without, because the root then crosses the core in short hops.
set cts_cluster_size 8
set cts_reference_clock clk_core
set cts_balanced_roots {clk_acq u_acq_clock.clock_out clk_axi u_axi_clock.clock_out}
set cts_delay_cell sg13g2_dlygate4sd1_1
set cts_balance_tolerance 0.1
# Branches that start more than the band before their domain's latest sink get buffers after the tree
set cts_branch_clocks {clk_core clk_acq clk_axi}
set cts_branch_cell sg13g2_buf_1
set cts_branch_band 0.06
set cts_branch_step 0.12
set cts_branch_rounds 6
# Useful skew on the ring read: the register that takes the banks' data runs up to the lag after the latest sink, and
# the banks take their clocks from up the tree, where it arrives the lead before the mean, through a buffer of their own
set ring_register_cells {u_fft.u_crossbar.ring_data*}
set ring_register_lag 0.15
set ring_clock_lead 0.20
set ring_clock_buffer sg13g2_buf_8
set cts_hold_margin 0.1
set cts_setup_margin 0.05
set limit_margin 20
set clock_ports {clk_core clk_acq clk_axi scan_clk}
set controller_registers {u_core_clock.* u_acq_clock.*}
set controller_clock_buffer sg13g2_buf_4
set stage_clocks {clk_core clk_acq clk_axi scan_clk}

# Global and detailed routing
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
# Detailed routes came out longer than the global ones: one address net of a ring bank reached a ratio of 200.78
# on Metal3 against 200 after a margin of 30, so the repair aims at half the limit.
set antenna_margin 50
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# ECO
# Sign-off's extraction read setup 0.06 ns worse and loads about 12% higher than the flow's on the same wires,
# so the ECO starts below a setup slack of 0.1 ns and repairs to 0.15 ns, and repairs slew and load with a margin.
set eco_hold_margin 0.05
set eco_setup_trigger 0.1
set eco_setup_margin 0.15

# The ECO moves a ring bank's clock no earlier than this before the latest sink of the clk_core tree. The clock check
# allows 0.6 ns of skew, and 0.04 ns is kept for the moved nets' wires, which are routed again after the move.
set eco_ring_skew 0.56
set eco_ring_least_gain 0.05

# Hand-off views
set stdcell_gds $kit_dir/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set view_corners [list slow $slow_corner $slow_corner fast $fast_corner $fast_sram_corner]
set layer_map $::env(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

# Read both timing corners
proc read_corner_libraries {} {
  define_corners slow fast
  foreach {corner cell_corner sram_corner} $::view_corners {
    read_liberty -corner $corner $::kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
    foreach master $::sram_masters {
      read_liberty -corner $corner $::kit_dir/sg13g2_sram/lib/${master}_$sram_corner.lib
    }
  }

  # Keep repair to buffers of drive 2 and more
  # A drive-1 buffer that repair puts on a long net of the waveform corridor is held only to its 300 fF, and sign-off
  # read 313 and 318 fF on two such buffers where the flow found them within it.
  set_dont_use {sg13g2_buf_1 sg13g2_inv_1}
}

# Tell the cells of the clock controllers
proc controller_cell {name} {
  foreach pattern [concat $::controller_registers {u_*_clock.*}] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Read the late arrival of a clock's rising edge at the slow corner
proc sink_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  foreach line [split $text \n] {
    if {[regexp "^\\($clock \\^\\) r \\S+:(\\S+) f" $line -> late] && [string is double -strict $late]} {
      return $late
    }
  }
  return ""
}

# Find the cell that drives a net
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Read the flow constraints behind the tree
# Port budgets count from the mean arrival at the registers once the tree stands, so the file is read again after it.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::flow_sdc
  set_propagated_clock [all_clocks]
}

# Report setup and hold by clock
proc report_stage_timing {stage} {
  set block [ord::get_db_block]
  set report [open $::build_dir/$stage.timing.txt w]
  foreach clock $::stage_clocks {
    foreach {side label} {max setup min hold} {
      set worst 0.0
      set total 0.0
      set count 0
      foreach path [find_timing_paths -path_delay $side -path_group $clock -sort_by_slack \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$count == 0} {
          set worst $slack
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
        }
        incr count
      }
      puts $report [format "clock %-9s %-5s worst_slack_ns %7.3f tns_ns %9.3f endpoints %d" \
        $clock $label $worst $total $count]
      puts [format "$stage: %-9s %-5s worst slack %7.3f ns, TNS %9.3f ns over %d endpoints" \
        $clock $label $worst $total $count]
    }
  }
  foreach {side label} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      puts $report [format "all       %-5s worst_slack_ns %7.3f at %s" $label [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::fill_cells} {
      incr cells
    }
  }
  puts $report [format "cells %d" $cells]
  close $report
  sta::redirect_file_begin $::build_dir/$stage.paths.txt
  report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 3
  foreach clock $::stage_clocks {
    report_checks -path_delay max -path_group $clock -group_path_count 3 -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -path_group $clock -group_path_count 3 -fields {slew cap fanout} -digits 3
  }
  sta::redirect_file_end
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build_dir/$stage.drv.txt
}

# Worst slack over every path group
proc worst_slack {side} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return 0.0
  }
  return [get_property [lindex $paths 0] slack]
}

# Count the markers in a router report
proc route_markers {file} {
  set markers 0
  if {[file exists $file]} {
    set stream [open $file]
    foreach line [split [read $stream] \n] {
      if {[string match "violation type*" [string trim $line]]} {
        incr markers
      }
    }
    close $stream
  }
  return $markers
}

# Count the pins over a slew, load or fanout limit
proc limit_violations {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  regexp -all {VIOLATED} $text
}

# Time the routed wires
# The extraction goes out to a SPEF file and is read back, which is how the timer takes it.
proc time_routed_wires {spef} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef
  read_spef $spef
}
