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
# Give the core as {width height} in um once the RTL is frozen. While it is empty, the floorplan sizes the core from the netlist.
set core_size {}

# Macro rows and keep-outs
set macro_halo_x 20
set macro_halo_y 40
set row_gap 40
set bank_gap 150
set lane_channel 240
set corridor_height 120
set corridor_min_clearance 100
set wave_region_density 0.5

# Pins
set test_pin_share 0.4
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set wave_pin_layers {Metal3 Metal5}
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
