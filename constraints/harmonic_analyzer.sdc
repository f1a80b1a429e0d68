# Harmonic analyzer constraints

# The file that sources this one sets grade to nominal or fast, and mode to func, shift, capture or flow.
# The flow leaves test_mode and scan_en free, so that layout repairs shift paths as well.

# Periods by grade
# clk_axi is clk_core divided by two outside the block. clk_acq and scan_clk are the same at both grades.
switch $grade {
  nominal {
    set core_period 9.864
  }
  fast {
    set core_period 8.680
  }
  default {
    error "harmonic_analyzer.sdc: grade is nominal or fast, not $grade"
  }
}
set axi_period [expr {2 * $core_period}]
set acq_period 10.172
set scan_period 40.0

# Setup uncertainty of 3% of each period, rounded up to the picosecond
proc setup_uncertainty {period} {
  expr {ceil(round(0.03 * $period * 1e6) / 1000.0) / 1000.0}
}

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_acq -period $acq_period [get_ports clk_acq]
create_clock -name clk_axi -period $axi_period [get_ports clk_axi]
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

set_clock_uncertainty -setup [setup_uncertainty $core_period] [get_clocks clk_core]
set_clock_uncertainty -setup [setup_uncertainty $acq_period] [get_clocks clk_acq]
set_clock_uncertainty -setup [setup_uncertainty $axi_period] [get_clocks clk_axi]
set_clock_uncertainty -setup [setup_uncertainty $scan_period] [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [all_clocks]

# Alignment of clk_axi to clk_core
# The chip may deliver clk_axi up to 0.25 ns before or after clk_core at the block's pins. The paths between the two
# clocks are timed with that misalignment either way, on top of each clock's own uncertainty.
set axi_misalignment 0.25
set_clock_uncertainty -setup [expr {[setup_uncertainty $core_period] + $axi_misalignment}] -from [get_clocks clk_axi] -to [get_clocks clk_core]
set_clock_uncertainty -setup [expr {[setup_uncertainty $axi_period] + $axi_misalignment}] -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_clock_uncertainty -hold [expr {0.050 + $axi_misalignment}] -from [get_clocks clk_axi] -to [get_clocks clk_core]
set_clock_uncertainty -hold [expr {0.050 + $axi_misalignment}] -from [get_clocks clk_core] -to [get_clocks clk_axi]

# Clock roots by mode
# Each clock controller joins a gated functional clock and a gated scan_clk in an OR gate.
proc scan_gates {} {
  get_pins -of_objects [get_nets {u_core_clock.scan_gated u_acq_clock.scan_gated}] -filter "direction == output"
}
switch $mode {
  func {
    # Functional operation holds test_mode low
    set_case_analysis 0 [get_ports test_mode]
    # With test_mode low the scan synchronizer is held in reset, so the scan gates shut while scan_clk is low
    # scan_clk must be low or running while test_mode is low, because with scan_clk held high from power-up each scan gate latch keeps its power-up state
    set_case_analysis 0 [scan_gates]
  }
  shift {
    # Shift holds test_mode high
    set_case_analysis 1 [get_ports test_mode]
    # Shift holds scan_en high
    set_case_analysis 1 [get_ports scan_en]
    # While scan_en is high the controllers keep their functional gates shut
    set_case_analysis 0 [get_pins {u_core_clock.u_functional_gate.u_cell/GCLK u_acq_clock.u_functional_gate.u_cell/GCLK}]
  }
  capture {
    # Capture holds test_mode high
    set_case_analysis 1 [get_ports test_mode]
    # Capture holds scan_en low
    set_case_analysis 0 [get_ports scan_en]
    # With scan_en low the scan gate latches hold the scan gates shut
    set_case_analysis 0 [scan_gates]
  }
}

# Memory read data
# The memories' read-data pins drive wires of several hundred um to the lanes, and sign-off's extraction reads loads
# about 12% above the flow's, so the flow holds these pins to 40 fF of their 64 fF limit to have them buffered early.
if {$mode eq "flow"} {
  set memory_outputs [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*" *] -filter "direction == output"]
  set_max_capacitance 0.040 $memory_outputs
}

# Outputs of the smallest cells
# For the same reason the flow holds the outputs of every drive-1 cell to 260 fF of their 300 fF. Flops and buffers
# that drive a millimetre of wire, as on the waveform bus, read up to 308 fF at sign-off from 275 fF in the flow.
if {$mode eq "flow"} {
  set small_outputs [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*_1" *] -filter "direction == output"]
  set_max_capacitance 0.260 $small_outputs
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port clocks by mode
# In shift every register runs on scan_clk; in capture the clk_axi registers do.
source /opt/signoff/sdc.tcl
switch $mode {
  shift {
    set acq [at_mean_arrival scan_clk]
    set core $acq
    set axi $acq
  }
  capture {
    set acq [at_mean_arrival clk_acq]
    set core [at_mean_arrival clk_core]
    set axi [at_mean_arrival scan_clk]
  }
  default {
    set acq [at_mean_arrival clk_acq]
    set core [at_mean_arrival clk_core]
    set axi [at_mean_arrival clk_axi]
  }
}

# Sample input
set sample_inputs [get_ports {smp_valid smp_channel[*] smp_data[*]}]
set_input_delay {*}$acq -max 4.6 $sample_inputs
set_input_delay {*}$acq -min 0.0 $sample_inputs
set_output_delay {*}$acq -max 4.6 [get_ports smp_ready]
set_output_delay {*}$acq -min 0.0 [get_ports smp_ready]

# Waveform bus
set_input_delay {*}$acq -max 5.1 [get_ports {wave_in[*]}]
set_input_delay {*}$acq -min 0.0 [get_ports {wave_in[*]}]
set_output_delay {*}$acq -max 4.6 [get_ports {wave_out[*]}]
set_output_delay {*}$acq -min 0.0 [get_ports {wave_out[*]}]

# Record stream
set record_outputs [get_ports {rec_valid rec_data[*] rec_last}]
set_output_delay {*}$core -max 4.1 $record_outputs
set_output_delay {*}$core -min 0.0 $record_outputs
set_input_delay {*}$core -max 4.1 [get_ports rec_ready]
set_input_delay {*}$core -min 0.0 [get_ports rec_ready]

# AXI4-Lite
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$axi -max 8.1 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 8.1 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# Scan chains
# The chains shift only in shift mode, where every register runs on scan_clk.
if {$mode in {shift flow}} {
  set scan [at_mean_arrival scan_clk]
  set_input_delay {*}$scan -max [expr {$scan_period / 5}] [get_ports {scan_in[*]}]
  set_input_delay {*}$scan -min 0.0 [get_ports {scan_in[*]}]
  set_output_delay {*}$scan -max [expr {$scan_period / 5}] [get_ports {scan_out[*]}]
  set_output_delay {*}$scan -min 0.0 [get_ports {scan_out[*]}]
}

# Crossings between clk_acq and clk_core
# The sample FIFO passes Gray pointers and reset states through two-stage synchronizers, so each path is bounded by one clk_core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_acq] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_acq]
set_false_path -hold -from [get_clocks clk_acq] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_acq]

# Crossings between clk_acq and clk_axi
# The acquisition bridge passes held words under a synchronized handshake, so each path is bounded by one clk_acq period and has no hold check.
set_max_delay $acq_period -ignore_clock_latency -from [get_clocks clk_acq] -to [get_clocks clk_axi]
set_max_delay $acq_period -ignore_clock_latency -from [get_clocks clk_axi] -to [get_clocks clk_acq]
set_false_path -hold -from [get_clocks clk_acq] -to [get_clocks clk_axi]
set_false_path -hold -from [get_clocks clk_axi] -to [get_clocks clk_acq]

# Crossings between scan_clk and the functional clocks
# The clock controllers pass each gate's state to the other clock through two-stage synchronizers, and in capture the clk_axi registers run on scan_clk while the others take functional pulses.
# Each path is bounded by one period of the functional clock and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks scan_clk]

# Bound the paths between scan_clk and clk_acq by one clk_acq period, without hold checks, for the same reason.
set_max_delay $acq_period -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_acq]
set_max_delay $acq_period -ignore_clock_latency -from [get_clocks clk_acq] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_acq]
set_false_path -hold -from [get_clocks clk_acq] -to [get_clocks scan_clk]
if {$mode eq "flow"} {
  # With test_mode free the clk_axi registers also see scan_clk, a pairing that no test mode has.
  set_max_delay $axi_period -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks clk_axi]
  set_max_delay $axi_period -ignore_clock_latency -from [get_clocks clk_axi] -to [get_clocks scan_clk]
  set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_axi]
  set_false_path -hold -from [get_clocks clk_axi] -to [get_clocks scan_clk]
}

# Resets
# Each reset is asserted asynchronously and released through a two-stage synchronizer, and in test modes the tester holds it high.
# Its paths are bounded by one clk_core period and have no hold check.
set resets [get_ports {rst_core_n rst_acq_n rst_axi_n}]
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Static test inputs
# In functional operation scan_en and the scan chains stand still, and in capture the chains do, because scan_en is low.
# Their paths are bounded by one clk_core period and have no hold check.
if {$mode in {func capture}} {
  set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_false_path -hold -to [get_ports {scan_out[*]}]
}
# scan_en is held low in functional operation, and in test mode it changes at least one functional period away from
# every capture pulse, as the capture check asserts, so in the flow it has the same bound as in functional operation
# and no hold check. Shift and capture hold it by case analysis.
if {$mode in {func flow}} {
  set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}
# In the flow the scan inputs are captured by scan_clk alone in shift, so the bound between scan_clk and the functional
# clocks, meant for the controllers' synchronizers, gives way to one scan_clk period.
if {$mode eq "flow"} {
  set_max_delay $scan_period -from [get_ports {scan_in[*]}]
  set_max_delay $scan_period -to [get_ports {scan_out[*]}]
}
# The flow leaves test_mode and scan_en free. Both stand still through every test, so any clk_core budget serves,
# and scan_en keeps its bound above.
if {$mode eq "flow"} {
  set_input_delay {*}$core -max 0.0 [get_ports {test_mode scan_en}]
  set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en}]
}
