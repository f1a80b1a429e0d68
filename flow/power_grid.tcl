# Power grid
source flow/settings.tcl

read_db $build_dir/2_scan.odb

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The TopMetal1 stripes are also the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $stripe_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $stripe_layer -width $stripe_width -pitch $stripe_pitch \
  -offset $stripe_offset -starts_with POWER
add_pdn_connect -grid core -layers [list Metal1 $stripe_layer]

# Build the memory grid
# The memories' supply pins run upright on Metal4, so Metal5 straps cross them and join the stripes above.
define_pdn_grid -name memories -voltage_domains CORE -macro -grid_over_boundary \
  -cells [join $sram_masters |]
add_pdn_stripe -grid memories -layer $macro_strap_layer -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset $macro_strap_offset -starts_with POWER
add_pdn_connect -grid memories -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid memories -layers [list $macro_strap_layer $stripe_layer]

pdngen

# Check the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the grid
write_db $build_dir/3_power_grid.odb
write_def $build_dir/3_power_grid.def
