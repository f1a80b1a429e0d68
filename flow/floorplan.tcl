# Floorplan
source flow/settings.tcl

read_views
read_libraries
read_verilog $synth_netlist
link_design $design

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# Measure the scan netlist
# Each flop counts at its scan twin's area, since the swap comes after the floorplan.
array set twin $scan_twins
set unscanned_pattern "^([join $unscanned_units |])\[./\]"
set cell_area 0.0
set macro_area 0.0
set swap_growth 0.0
set swapped_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [area_um2 $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[info exists twin($name)] && ![regexp $unscanned_pattern [$inst getName]]} {
    set twin_area [area_um2 [$db findMaster $twin($name)]]
    set swap_growth [expr {$swap_growth + $twin_area - $area}]
    incr swapped_flops
  }
}
set scan_cell_area [expr {$cell_area + $swap_growth}]
puts [format "floorplan: cells %.0f um2, %d flops to swap add %.0f um2, scan netlist %.0f um2" \
  $cell_area $swapped_flops $swap_growth $scan_cell_area]
puts [format "floorplan: macros %.0f um2" $macro_area]

# Size the core
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
  puts "floorplan: core size frozen in the settings"
} else {
  set core_target [expr {($scan_cell_area + $macro_area) / $target_utilization}]
  set rows [expr {round(sqrt($core_target / $aspect_ratio) / $row_height)}]
  set core_height [expr {$rows * $row_height}]
  set core_width [expr {round($aspect_ratio * $core_height / $site_width) * $site_width}]
}
set utilization [expr {($scan_cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: core %.2f x %.2f um, aspect %.3f, utilization %.2f%%" \
  $core_width $core_height [expr {$core_width / $core_height}] [expr {100 * $utilization}]]

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $core_margin_x}]
set die_height [expr {$core_y1 + $core_margin_y}]
puts [format "floorplan: die %.2f x %.2f um" $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Make the routing tracks
# The kit's layer pitches miss the cells' pin grid, so Metal1 to Metal5 get the site width across and 0.42 um along.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# Find the memories
proc memories {master {unit ""}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {$unit eq "" || [string match "$unit\[./\]*" [$inst getName]]} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

set history [memories $history_master u_acquisition]
set coefficients [memories $coefficient_master u_acquisition]
set ring [memories $ring_master u_ring]
set store [memories $store_master u_fft]
set twiddles [memories $twiddle_master u_fft]
foreach {name list count} [list history $history 1 coefficients $coefficients 1 \
    ring $ring 4 store $store 3 twiddles $twiddles 1] {
  if {[llength $list] != $count} {
    error "floorplan: found [llength $list] $name memories, expected $count"
  }
}

# Check the memories' pin edge
# R0 turns the pins south and MX north only while every signal pin lies on the south edge of the view.
foreach master_name $sram_masters {
  set master [$db findMaster $master_name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [[$mterm getBBox] yMax] > $dbu} {
      error "floorplan: pin [$mterm getName] of $master_name is off the south edge"
    }
  }
}
puts "floorplan: every memory has its signal pins on the south edge of its view"

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Place on the manufacturing grid
set grid [expr {[[$db getTech] getManufacturingGrid] / double($dbu)}]
proc place_memory {inst x y orientation} {
  set x [expr {round($x / $::grid) * $::grid}]
  set y [expr {round($y / $::grid) * $::grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  set ::placed_memories([$inst getName]) [list $x $y $orientation]
}

lassign [master_size $history] history_width history_height
lassign [master_size $coefficients] coefficient_width coefficient_height
lassign [master_size [lindex $ring 0]] ring_width ring_height
lassign [master_size [lindex $store 0]] store_width store_height
lassign [master_size $twiddles] twiddle_width twiddle_height

# Fit the rows to the width
set north_row [expr {$history_width + $row_gap + 2 * $ring_width + $bank_gap + $row_gap + $store_width}]
set south_row [expr {$coefficient_width + $row_gap + 2 * $ring_width + $bank_gap + $row_gap + $store_width}]
puts [format "floorplan: north row %.2f um, south row %.2f um, core width %.2f um" \
  $north_row $south_row $core_width]
if {$south_row > $core_width} {
  error "floorplan: the south row does not fit the core width"
}
set north_store [expr {$north_row <= $core_width}]
if {$north_store} {
  puts "floorplan: one working-store bank on the north edge, one inside"
} else {
  puts "floorplan: the north row does not fit, so two working-store banks go inside"
}

# Place the north row
set y_north [expr {$core_y1 - $ring_height}]
place_memory $history $core_x0 [expr {$core_y1 - $history_height}] R0
set x [expr {$core_x0 + $history_width + $row_gap}]
place_memory [lindex $ring 0] $x $y_north R0
set north_gap_x0 [expr {$x + $ring_width}]
set x [expr {$north_gap_x0 + $bank_gap}]
set north_gap_x1 $x
place_memory [lindex $ring 1] $x $y_north R0

# Place the south row
# The ring banks move east until the test pins' gap between them lies near its share of the width.
place_memory $coefficients $core_x0 $core_y0 MX
set x_east [expr {$core_x1 - $store_width}]
set x_least [expr {$core_x0 + $coefficient_width + $row_gap}]
set x_most [expr {$x_east - $row_gap - 2 * $ring_width - $bank_gap}]
set x [expr {$core_x0 + $test_pin_share * $core_width - $bank_gap / 2 - $ring_width}]
set x [expr {$site_width * round(min($x_most, max($x_least, $x)) / $site_width)}]
place_memory [lindex $ring 2] $x $core_y0 MX
set south_gap_x0 [expr {$x + $ring_width}]
set x [expr {$south_gap_x0 + $bank_gap}]
set south_gap_x1 $x
place_memory [lindex $ring 3] $x $core_y0 MX
place_memory [lindex $store 2] $x_east $core_y0 MX

# Place the inside banks
set inside_top [expr {$y_north - $lane_channel}]
set inside_y [expr {$inside_top - $store_height}]
place_memory [lindex $store 1] $x_east $inside_y MX
if {$north_store} {
  set store_north_y [expr {$core_y1 - $store_height}]
  place_memory [lindex $store 0] $x_east $store_north_y R0
  set twiddle_y [expr {$store_north_y - 2 * $macro_halo_y - $store_pin_channel - $twiddle_height}]
  place_memory $twiddles [expr {$core_x1 - $twiddle_width}] $twiddle_y R0
} else {
  set x [expr {$x_east - $row_gap - $store_width}]
  place_memory [lindex $store 0] $x $inside_y MX
  place_memory $twiddles [expr {$core_x1 - $twiddle_width}] [expr {$core_y1 - $twiddle_height}] R0
}

# Add halos and cut rows
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
foreach inst [concat $history $coefficients $ring $store $twiddles] {
  $inst setHalo $halo_x $halo_y $halo_x $halo_y 0
}
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Lay out the corridor
set corridor_rows [expr {round($corridor_height / $row_height)}]
set corridor_y1 [expr {$core_y0 + floor(($inside_y - $macro_halo_y - $core_y0) / $row_height) * $row_height}]
set corridor_y0 [expr {$corridor_y1 - $corridor_rows * $row_height}]
set south_clearance [expr {$corridor_y0 - ($core_y0 + $ring_height + $macro_halo_y)}]
puts [format "floorplan: corridor %.2f to %.2f um, %.2f um above the south row's halo" \
  $corridor_y0 $corridor_y1 $south_clearance]
if {$south_clearance < $corridor_min_clearance} {
  error "floorplan: no room for logic between the corridor and the south row"
}

# Fence the waveform stages
# The first stage stands at the west pins and the second at the east pins, so that both port paths are short and the
# crossing of the block is a register-to-register path of one clk_acq period. A flop joins a stage by connection,
# because synthesis may name a port's register after the port.
proc port_nets {pattern} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend nets [$bterm getNet]
    }
  }
  return $nets
}

proc stage_flops {nets pin_type} {
  global twin
  set flops {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[info exists twin([[$inst getMaster] getName])] && [[$iterm getMTerm] getSigType] eq "SIGNAL"
          && [[$iterm getMTerm] getIoType] eq $pin_type} {
        lappend flops $inst
      }
    }
  }
  lsort -unique $flops
}

set wave_stages [dict create \
  west [stage_flops [port_nets wave_in*] INPUT] \
  east [stage_flops [port_nets wave_out*] OUTPUT]]
set wave_bits [llength [get_ports wave_in*]]
dict for {side flops} $wave_stages {
  if {[llength $flops] != $wave_bits} {
    error "floorplan: [llength $flops] flops on the $side waveform pins, expected $wave_bits"
  }
}
set staged [concat {*}[dict values $wave_stages]]
foreach inst [$block getInsts] {
  if {[string match {u_wave_bus[./]*} [$inst getName]] && $inst ni $staged} {
    error "floorplan: [$inst getName] of u_wave_bus is in neither stage"
  }
}

# Size each fence from its stage's scan flops
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $macro_halo_x}] [expr {[$box yMin] / double($dbu) - $macro_halo_y}] \
      [expr {[$box xMax] / double($dbu) + $macro_halo_x}] [expr {[$box yMax] / double($dbu) + $macro_halo_y}]]
  }
}
dict for {side flops} $wave_stages {
  set stage_area 0.0
  foreach inst $flops {
    set stage_area [expr {$stage_area + [area_um2 [$db findMaster $twin([[$inst getMaster] getName])]]}]
  }
  set fence_width [expr {ceil($stage_area / ($wave_region_density * ($corridor_y1 - $corridor_y0)) / $site_width) * $site_width}]
  if {$side eq "west"} {
    set fence [list $core_x0 $corridor_y0 [expr {$core_x0 + $fence_width}] $corridor_y1]
  } else {
    set fence [list [expr {$core_x1 - $fence_width}] $corridor_y0 $core_x1 $corridor_y1]
  }
  lassign $fence x0 y0 x1 y1
  foreach box $macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if {$mx0 < $x1 && $mx1 > $x0 && $my0 < $y1 && $my1 > $y0} {
      error "floorplan: the $side waveform fence meets a memory or its halo"
    }
  }
  set region [odb::dbRegion_create $block wave_bus_$side]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $fence {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region wave_bus_$side]
  foreach inst $flops {
    $group addInst $inst
  }
  puts [format "floorplan: %s wave bus fence %.2f to %.2f um for %d flops" $side $x0 $x1 [llength $flops]]
}

# Place the waveform pins
set corridor_middle [expr {($corridor_y0 + $corridor_y1) / 2}]
set wave_y0 [expr {round(($corridor_middle - ($wave_bits - 1) * $wave_pin_pitch / 2) / $track_pitch_y) * $track_pitch_y}]
set layer_count [llength $wave_pin_layers]
suppress_message PPL 70
for {set bit 0} {$bit < $wave_bits} {incr bit} {
  set y [expr {$wave_y0 + $bit * $wave_pin_pitch}]
  set layer [lindex $wave_pin_layers [expr {$bit % $layer_count}]]
  place_pin -pin_name "wave_in\[$bit\]" -layer $layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name "wave_out\[$bit\]" -layer $layer -location [list $die_width $y] -force_to_die_boundary
}

# Place the other pins where release 1.0 placed them
# The pins are frozen since release 1.0, so each shape comes from the committed table of its abstract.
set frozen_pins [open $frozen_pin_table]
set placed_pins 0
while {[gets $frozen_pins line] >= 0} {
  lassign [split $line ,] kind name direction use layer x0 y0 x1 y1
  if {$kind ne "pin" || $use ne "SIGNAL" || [string match "wave_*" $name]} continue
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] -force_to_die_boundary
  incr placed_pins
}
close $frozen_pins
set unplaced [lsearch -all -inline -not [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : ""}
}] ""]
if {[llength $unplaced] > 0} {
  error "floorplan: [llength $unplaced] pins have no place in $frozen_pin_table: [lrange $unplaced 0 9]"
}
puts "floorplan: $placed_pins pins placed as in $frozen_pin_table"

# Report the floorplan
puts [format "floorplan: axi pins in %.2f to %.2f um, test pins in %.2f to %.2f um (%.2f of the width)" \
  $north_gap_x0 $north_gap_x1 $south_gap_x0 $south_gap_x1 \
  [expr {(($south_gap_x0 + $south_gap_x1) / 2 - $core_x0) / $core_width}]]
foreach name [lsort [array names placed_memories]] {
  lassign $placed_memories($name) x y orientation
  puts [format "floorplan: %-52s %9.2f %9.2f %s" [string map {\\ {}} $name] $x $y $orientation]
}

# Write the floorplan
file mkdir $build_dir
write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
