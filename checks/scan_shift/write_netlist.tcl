# Placed netlist for the shift simulation

read_db $::env(PLACED_DB)
file mkdir [file dirname $::env(NETLIST)]
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $::env(NETLIST)
puts "scan_shift: wrote $::env(NETLIST) from $::env(PLACED_DB)"
