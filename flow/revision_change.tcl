# Metal revision change

source flow/settings.tcl

set start [expr {[info exists ::env(REVISION_START)] ? $::env(REVISION_START) : "$build_dir/8_finish.odb"}]
set out_dir $::env(REVISION_DIR)
set revision $::env(REVISION)
source flow/revision_bits.tcl
read_db $start
set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$clock_layer_top
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Move the bits that change
global_route -start_incremental
set moved [llength [move_revision_bits $block $revision]]
global_route -end_incremental

# Route the moved bits
file mkdir $out_dir
detailed_route \
  -output_drc $out_dir/9_revision.drc.rpt \
  -bottom_routing_layer $signal_layer_bottom \
  -top_routing_layer $signal_layer_top
puts "revision_change: $moved bits moved, revision $revision"

write_db $out_dir/9_revision.odb
write_def $out_dir/9_revision.def
