# Placed netlist for the shift simulation

read_db $::env(PLACED_DB)
file mkdir [file dirname $::env(NETLIST)]
write_verilog $::env(NETLIST)
puts "scan_shift: wrote $::env(NETLIST) from $::env(PLACED_DB)"
