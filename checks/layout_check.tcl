# Layout check
source flow/settings.tcl

set floorplan_def $build_dir/2_scan.def
set placed_def [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : "$build_dir/4_place.def"}]
set passed 0
set failed 0

# Count and print one item
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passed
    puts "layout check: pass: [uplevel 1 [list subst $message]]"
  } else {
    incr ::failed
    puts "layout check: FAIL: [uplevel 1 [list subst $message]]"
  }
}

# Print the totals and exit
proc finish {} {
  puts "layout_check: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

# Check the inputs
foreach file [list $floorplan_def $placed_def] {
  if {![file exists $file]} {
    puts "layout check: FAIL: $file is missing"
    incr failed
    finish
  }
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc master_area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# Read the placed layout
read_views
read_def $placed_def
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# Check the floorplan utilization
# The scan netlist's components are read as text, as one session holds one design.
set file [open $floorplan_def]
set inside 0
set floorplan_area 0.0
while {[gets $file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
    set floorplan_area [expr {$floorplan_area + [master_area [$db findMaster $name]]}]
  }
}
close $file
set utilization [expr {100 * $floorplan_area / $core_area}]
set target [expr {100 * $target_utilization}]
check {abs($utilization - $target) <= 1.0} {utilization at the floorplan [format %.2f $utilization]% against $target%}
# Check the outline
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
check {abs($aspect - $aspect_ratio) < 0.005} {core aspect ratio [format %.3f $aspect]}
set placed_area 0.0
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
    incr spare_count
  } else {
    set placed_area [expr {$placed_area + [master_area [$inst getMaster]]}]
  }
}
puts [format "layout check: placed utilization %.2f%% from %d function instances, and %.2f%% from %d spare cells (%.0f um2)" \
  [expr {100 * $placed_area / $core_area}] [expr {[llength [$block getInsts]] - $spare_count}] \
  [expr {100 * $spare_area / $core_area}] $spare_count $spare_area]

# Check the routing layers
set top_level [[$tech findLayer Metal5] getRoutingLevel]
foreach name [list $signal_layer_bottom $signal_layer_top $clock_layer_bottom $clock_layer_top] {
  set layer [$tech findLayer $name]
  check {$layer ne "NULL" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= $top_level} \
    {routing layer $name within Metal1 to Metal5}
}

# Find the memories
proc memories {master unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "$unit\[./\]*" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

set tolerance 0.5
proc box {inst} {
  set bbox [$inst getBBox]
  list [microns [$bbox xMin]] [microns [$bbox yMin]] [microns [$bbox xMax]] [microns [$bbox yMax]]
}
proc touches {inst edge} {
  global core_x0 core_y0 core_x1 core_y1 tolerance
  lassign [box $inst] x0 y0 x1 y1
  switch $edge {
    north {expr {abs($y1 - $core_y1) < $tolerance}}
    south {expr {abs($y0 - $core_y0) < $tolerance}}
    west {expr {abs($x0 - $core_x0) < $tolerance}}
    east {expr {abs($x1 - $core_x1) < $tolerance}}
  }
}
proc short_name {inst} {
  regsub -all {\\} [$inst getName] {}
}

set history [memories $history_master u_acquisition]
set coefficients [memories $coefficient_master u_acquisition]
set ring [memories $ring_master u_ring]
set store [memories $store_master u_fft]
set twiddles [memories $twiddle_master u_fft]
set memories_found [expr {[llength $history] == 1 && [llength $coefficients] == 1 && [llength $ring] == 4
  && [llength $store] == 3 && [llength $twiddles] == 1}]
check {$memories_found} {ten memories found by master and unit}
if {!$memories_found} {
  finish
}

check {[touches $history north] && [touches $history west] && [$history getOrient] eq "R0"} \
  {history memory in the north-west corner, R0}
check {[touches $coefficients south] && [touches $coefficients west] && [$coefficients getOrient] eq "MX"} \
  {coefficient memory in the south-west corner, MX}

# Check the ring banks
set north_ring {}
set south_ring {}
foreach inst $ring {
  if {[touches $inst north] && [$inst getOrient] eq "R0"} {
    lappend north_ring $inst
  } elseif {[touches $inst south] && [$inst getOrient] eq "MX"} {
    lappend south_ring $inst
  }
}
check {[llength $north_ring] == 2 && [llength $south_ring] == 2} {ring banks two north in R0 and two south in MX}
foreach edge {north south} {
  set banks [lsort -real -index 0 [lmap inst [set ${edge}_ring] {concat [box $inst] $inst}]]
  if {[llength $banks] != 2} {
    continue
  }
  set gap_x0 [lindex $banks 0 2]
  set gap_x1 [lindex $banks 1 0]
  set ${edge}_gap [list $gap_x0 $gap_x1]
  check {abs(($gap_x1 - $gap_x0) - $bank_gap) < $tolerance} \
    {gap between the $edge ring banks [format %.2f [expr {$gap_x1 - $gap_x0}]] um}
  check {$gap_x0 > [lindex [box $history] 2] && $gap_x0 > [lindex [box $coefficients] 2]} \
    {$edge ring banks east of the interpolator memories}
}

# Check the working-store banks
set south_store {}
set north_store {}
set inside_store {}
foreach inst $store {
  if {[touches $inst south]} {
    lappend south_store $inst
  } elseif {[touches $inst north]} {
    lappend north_store $inst
  } else {
    lappend inside_store $inst
  }
}
check {[llength $south_store] == 1 && [touches [lindex $south_store 0] east]
  && [[lindex $south_store 0] getOrient] eq "MX"} {working-store bank in the south-east corner, MX}
check {([llength $north_store] == 1 && [llength $inside_store] == 1) || ([llength $north_store] == 0 && [llength $inside_store] == 2)} \
  {working-store banks [llength $north_store] north and [llength $inside_store] inside}
foreach inst $north_store {
  check {[touches $inst east] && [$inst getOrient] eq "R0"} {north working-store bank at the east end, R0}
}
set ring_bottom [expr {$core_y1 - [microns [[[lindex $ring 0] getMaster] getHeight]]}]
set inside_bottom $core_y1
set inside_east 0
foreach inst $inside_store {
  lassign [box $inst] x0 y0 x1 y1
  set inside_bottom [expr {min($inside_bottom, $y0)}]
  incr inside_east [touches $inst east]
  check {[$inst getOrient] eq "MX" && $y1 < $ring_bottom - $macro_halo_y} \
    {inside working-store bank [short_name $inst] below the lane channel, MX}
}
check {$inside_east == 1} {one inside working-store bank at the east edge}

# Check the twiddle memory
lassign [box $twiddles] x0 y0 x1 y1
check {[$twiddles getOrient] eq "R0" && [touches $twiddles east] && $y0 > $inside_bottom} {twiddle memory in the lane channel, R0}

# Check grid, core, halos and overlaps
set memories [concat $history $coefficients $ring $store $twiddles]
foreach inst $memories {
  lassign [$inst getLocation] x y
  lassign [box $inst] x0 y0 x1 y1
  set name [short_name $inst]
  check {$x % [$tech getManufacturingGrid] == 0 && $y % [$tech getManufacturingGrid] == 0} {$name on the manufacturing grid}
  check {$x0 >= $core_x0 - $tolerance && $y0 >= $core_y0 - $tolerance && $x1 <= $core_x1 + $tolerance && $y1 <= $core_y1 + $tolerance} \
    {$name inside the core}
  set halo [$inst getHalo]
  check {$halo ne "NULL" && [microns [$halo xMin]] >= $macro_halo_x && [microns [$halo yMin]] >= $macro_halo_y
    && [microns [$halo xMax]] >= $macro_halo_x && [microns [$halo yMax]] >= $macro_halo_y} {$name has its halo}
  set keep_out($inst) [list [expr {$x0 - $macro_halo_x}] [expr {$y0 - $macro_halo_y}] \
    [expr {$x1 + $macro_halo_x}] [expr {$y1 + $macro_halo_y}]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
set overlapping 0
foreach a $memories {
  foreach b $memories {
    if {$a ne $b && [overlaps [box $a] [box $b]]} {
      incr overlapping
    }
  }
}
check {$overlapping == 0} {no memories overlap}
set rows_in_halos 0
foreach row [$block getRows] {
  set bbox [$row getBBox]
  set row_box [list [microns [$bbox xMin]] [microns [$bbox yMin]] [microns [$bbox xMax]] [microns [$bbox yMax]]]
  foreach inst $memories {
    if {[overlaps $row_box $keep_out($inst)]} {
      incr rows_in_halos
    }
  }
}
check {$rows_in_halos == 0} {no rows in the memories' halos ($rows_in_halos found)}
set cells_in_halos 0
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  foreach memory $memories {
    if {[overlaps [box $inst] $keep_out($memory)]} {
      incr cells_in_halos
    }
  }
}
check {$unplaced == 0} {every cell placed ($unplaced unplaced)}
check {$cells_in_halos == 0} {no cells in the memories' halos ($cells_in_halos found)}
check {![catch {check_placement} message]} {placement legal}

# Check the corridor and its fences
set fences {}
foreach side {west east} {
  set region [$block findRegion wave_bus_$side]
  check {$region ne "NULL"} {$side wave bus fence present}
  if {$region ne "NULL"} {
    set fence [lindex [$region getBoundaries] 0]
    dict set fences $side [list [microns [$fence xMin]] [microns [$fence yMin]] [microns [$fence xMax]] [microns [$fence yMax]]]
  }
}
if {[dict size $fences] == 2} {
  lassign [dict get $fences west] west_x0 corridor_y0 west_x1 corridor_y1
  lassign [dict get $fences east] east_x0 east_y0 east_x1 east_y1
  check {abs(($corridor_y1 - $corridor_y0) - $corridor_height) <= $row_height
         && abs($east_y0 - $corridor_y0) < $tolerance && abs($east_y1 - $corridor_y1) < $tolerance} \
    {corridor [format %.2f [expr {$corridor_y1 - $corridor_y0}]] um tall, both fences across it}
  check {abs($west_x0 - $core_x0) < $tolerance && abs($east_x1 - $core_x1) < $tolerance} \
    {fences at the west and east ends of the corridor ([format %.2f $west_x1] and [format %.2f $east_x0] um)}
  set band [list $core_x0 $corridor_y0 $core_x1 $corridor_y1]
  set blocking 0
  foreach inst $memories {
    if {[overlaps $band [box $inst]]} {
      incr blocking
    }
  }
  check {$blocking == 0 && $corridor_y1 <= $inside_bottom} {corridor free of memories across the width, below the inside banks}

  # Check each stage against its pins
  foreach {side pattern pin_type} {west wave_in* INPUT east wave_out* OUTPUT} {
    set ports 0
    set connected {}
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      incr ports
      foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getIoType] eq $pin_type && [[$iterm getInst] findITerm CLK] ne "NULL"} {
          lappend connected [$iterm getInst]
        }
      }
    }
    set group [$block findGroup wave_bus_$side]
    set members [expr {$group eq "NULL" ? {} : [$group getInsts]}]
    set fence_box [dict get $fences $side]
    set flops 0
    set outside 0
    foreach inst $members {
      if {[$inst findITerm CLK] ne "NULL"} {
        incr flops
      }
      lassign [box $inst] x0 y0 x1 y1
      if {$x0 < [lindex $fence_box 0] - $tolerance || $y0 < [lindex $fence_box 1] - $tolerance
          || $x1 > [lindex $fence_box 2] + $tolerance || $y1 > [lindex $fence_box 3] + $tolerance} {
        incr outside
      }
    }
    set strays 0
    foreach inst [lsort -unique $connected] {
      if {$inst ni $members} {
        incr strays
      }
    }
    check {$flops == $ports && [llength [lsort -unique $connected]] == $ports && $outside == 0 && $strays == 0} \
      {$flops flops in the $side fence for $ports $pattern pins ($outside outside the fence, $strays on the pins but not fenced)}
  }
  set unfenced 0
  foreach inst [$block getInsts] {
    if {[string match {u_wave_bus[./]*} [$inst getName]] && [$inst getGroup] eq "NULL"} {
      incr unfenced
    }
  }
  check {$unfenced == 0} {every register of u_wave_bus fenced ($unfenced not)}
} else {
  set corridor_y0 0
  set corridor_y1 0
}

# Check the pins
proc pin_place {bterm} {
  global die_x1 die_y1 tolerance
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return {}
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([microns [$shape xMin]] + [microns [$shape xMax]]) / 2}]
  set y [expr {([microns [$shape yMin]] + [microns [$shape yMax]]) / 2}]
  set side none
  if {[microns [$shape xMin]] < $tolerance} {
    set side west
  } elseif {[microns [$shape xMax]] > $die_x1 - $tolerance} {
    set side east
  } elseif {[microns [$shape yMin]] < $tolerance} {
    set side south
  } elseif {[microns [$shape yMax]] > $die_y1 - $tolerance} {
    set side north
  }
  list $side $x $y [[$shape getTechLayer] getName]
}
set north_span [expr {[info exists north_gap] ? $north_gap : {0 0}}]
set south_span [expr {[info exists south_gap] ? $south_gap : {0 0}}]
set pin_rules [list \
  {wave_in*} west [list $corridor_y0 $corridor_y1] \
  {wave_out*} east [list $corridor_y0 $corridor_y1] \
  {smp_*} west {} \
  {rec_*} east {} \
  {axi_*} north $north_span \
  {clk_* scan_clk rst_* test_mode scan_en scan_in* scan_out*} south $south_span]
set misplaced {}
set unplaced_pins 0
set high_pins 0
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  set place [pin_place $bterm]
  if {$place eq ""} {
    incr unplaced_pins
    continue
  }
  lassign $place side x y layer
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne $stripe_layer} {
      lappend misplaced $name
    }
    continue
  }
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
    incr high_pins
  }
  set wave_bit [regexp {^wave_(in|out)\[(\d+)\]$} $name -> direction bit]
  if {$wave_bit} {
    set wave_y($direction,$bit) $y
  }
  foreach {patterns edge span} $pin_rules {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set along [expr {$edge in {north south} ? $x : $y}]
    if {$side ne $edge || ([llength $span] == 2 && ($along < [lindex $span 0] || $along > [lindex $span 1]))} {
      lappend misplaced $name
    }
    break
  }
}
check {$unplaced_pins == 0} {every port has a pin ($unplaced_pins without)}
check {[llength $misplaced] == 0} {pins on their sides and spans ([llength $misplaced] off: [lrange $misplaced 0 7])}
check {$high_pins == 0} {signal pins at or below Metal5 ($high_pins above)}
set wave_order 0
set wave_bits [llength [array names wave_y in,*]]
for {set bit 0} {$bit < $wave_bits} {incr bit} {
  if {![info exists wave_y(out,$bit)] || abs($wave_y(in,$bit) - $wave_y(out,$bit)) > 0.01
      || ($bit > 0 && $wave_y(in,$bit) <= $wave_y(in,[expr {$bit - 1}]))} {
    incr wave_order
  }
}
check {$wave_bits > 0 && $wave_order == 0} {waveform pins paired across and in bit order from south ($wave_order out of order)}

# Follow scan data through buffers
proc passes_through {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match *buf* $master] || [string match *dlygate* $master]}
}
proc scan_loads {net} {
  set loads {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      set name [string map {\\ {}} [$bterm getName]]
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* $name]} {
        lappend loads [list port $name]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads [list flop $inst]
      } elseif {[passes_through $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $loads
}

# Trace a clock net to its ports
proc clock_ports {net} {
  set ports {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst findITerm GCLK] ne "NULL"} {
        lappend pending [[$inst findITerm CLK] getNet]
      } elseif {![[$inst getMaster] isSequential]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  return $ports
}

# Name a flop's clock domain
proc domain {inst} {
  global domain_of_net
  set net [[$inst findITerm CLK] getNet]
  set key [$net getName]
  if {![info exists domain_of_net($key)]} {
    set found {}
    foreach port [clock_ports $net] {
      foreach {name clock} $::domain_clocks {
        if {$port eq $clock} {
          lappend found $name
        }
      }
    }
    set domain_of_net($key) $found
  }
  return $domain_of_net($key)
}

# Check the scan chains
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    lappend scan_flops $inst
  }
}
array set on_chain {}
set chain_count 0
set domain_flops {}
set domain_chains {}
for {set index 0} {[set scan_in [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
  set flops {}
  set ending {}
  set net [$scan_in getNet]
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set ending "[llength $loads] scan loads after [llength $flops] flops"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      set ending $target
      break
    }
    if {[info exists on_chain($target)]} {
      set ending "[short_name $target] met twice"
      break
    }
    set on_chain($target) $index
    lappend flops $target
    set net [[$target findITerm Q] getNet]
  }
  set domains [lsort -unique [lmap inst $flops {domain $inst}]]
  check {$ending eq "scan_out\[$index\]" && [llength $flops] > 0} {chain $index ends on [expr {$ending eq "" ? "nothing" : $ending}] after [llength $flops] flops}
  check {[llength $domains] == 1} {chain $index in one clock domain ($domains)}
  if {[llength $flops] > 0} {
    set last [lindex $flops end]
    check {![string match $sync_first_stage_pattern [$last getName]]} {chain $index does not end on a synchronizer first stage}
  }
  if {[llength $domains] == 1} {
    dict incr domain_chains $domains
  }
  incr chain_count
}
check {$chain_count == $scan_chains} {$chain_count chains}
set off_chain 0
foreach inst $scan_flops {
  if {![info exists on_chain($inst)]} {
    incr off_chain
  } else {
    dict incr domain_flops [domain $inst]
  }
}
set spare_scan_flops [llength [lsearch -all -glob [lmap inst $scan_flops {$inst getName}] spare_*]]
check {[llength $scan_flops] > 0 && $off_chain == 0} \
  {[llength $scan_flops] scan flops, [expr {[llength $scan_flops] - $spare_scan_flops}] function and $spare_scan_flops spare,\
   $off_chain off every chain}
set flop_total [llength $scan_flops]
dict for {name count} $domain_flops {
  set chains [expr {[dict exists $domain_chains $name] ? [dict get $domain_chains $name] : 0}]
  set share [expr {double($scan_chains) * $count / $flop_total}]
  check {abs($chains - $share) < 1.0} {$name domain has $chains chains for $count flops}
}

# Sort the spare cells into groups
set spare_members {}
for {set index 0} {$index < $spare_flops} {incr index} {
  lappend spare_members flop_$index $spare_flop_master
}
lappend spare_members {*}$spare_logic {*}$spare_ties
set spare_groups {}
set strays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set member ""
  foreach {cell master_name} $spare_members {
    if {[string match spare_*_$cell $name]} {
      set member $cell
      break
    }
  }
  if {$member eq ""} {
    lappend strays $name
    continue
  }
  dict set spare_groups [string range $name 6 end-[expr {[string length $member] + 1}]] $member $inst
}
set incomplete {}
dict for {group cells} $spare_groups {
  foreach {cell master_name} $spare_members {
    if {![dict exists $cells $cell] || [[[dict get $cells $cell] getMaster] getName] ne $master_name} {
      lappend incomplete $group
      break
    }
  }
}
check {[dict size $spare_groups] > 0 && [llength $incomplete] == 0 && [llength $strays] == 0} \
  {[dict size $spare_groups] spare groups of [expr {[llength $spare_members] / 2}] cells, [llength $incomplete] incomplete\
   [lrange $incomplete 0 3], [llength $strays] spare cells outside a group [lrange $strays 0 3]}

# Find the driver of a net
proc driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Check the ties, outputs and flops of each group
set untied {}
set overloaded {}
set driven {}
set broken_loops {}
set off_scan_enable {}
set mixed_domains {}
set off_chain_spares {}
set loose {}
set spare_centres {}
set group_domains {}
dict for {group cells} $spare_groups {
  set sum_x 0.0
  set sum_y 0.0
  set domains {}
  dict for {cell inst} $cells {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [microns [$box xCenter]]}]
    set sum_y [expr {$sum_y + [microns [$box yCenter]]}]
    if {![$inst isFixed]} {
      lappend loose [$inst getName]
    }
    set master_name [[$inst getMaster] getName]
    if {[string match *tie* $master_name]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
            && [llength [[$iterm getNet] getITerms]] - 1 > $spare_tie_fanout} {
          lappend overloaded [$inst getName]
        }
      }
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      set loop [[$inst findITerm Q] getNet]
      set reset_tie [driver [[$inst findITerm RESET_B] getNet]]
      if {$loop eq "NULL" || $loop ne [[$inst findITerm D] getNet] || $reset_tie eq ""
          || ![string match "spare_${group}_tiehi*" [$reset_tie getName]]} {
        lappend broken_loops [$inst getName]
      }
      set source [[$inst findITerm SCE] getNet]
      while {[set buffer [driver $source]] ne "" && [passes_through $buffer]} {
        set source [[$buffer findITerm A] getNet]
      }
      if {$source eq "NULL" || [lsearch -exact [lmap bterm [$source getBTerms] {$bterm getName}] scan_en] < 0} {
        lappend off_scan_enable [$inst getName]
      }
      lappend domains [domain $inst]
      if {![info exists on_chain($inst)]} {
        lappend off_chain_spares [$inst getName]
      }
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set tie [driver [$iterm getNet]]
          if {$tie eq "" || ![string match "spare_${group}_tie*" [$tie getName]]} {
            lappend untied "[$inst getName]/[[$iterm getMTerm] getName]"
          }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
            lappend driven "[$inst getName]/[[$iterm getMTerm] getName]"
          }
        }
      }
    }
  }
  set domains [lsort -unique $domains]
  if {[llength $domains] != 1} {
    lappend mixed_domains $group
  }
  dict set group_domains $group [lindex $domains 0]
  lappend spare_centres [list [expr {$sum_x / [dict size $cells]}] [expr {$sum_y / [dict size $cells]}] $group]
}
check {[llength $untied] == 0 && [llength $overloaded] == 0} \
  {every spare logic input on a tie of its own group ([llength $untied] not: [lrange $untied 0 3]),\
   no tie over $spare_tie_fanout inputs ([llength $overloaded] over)}
check {[llength $driven] == 0} {every spare logic output open ([llength $driven] connected: [lrange $driven 0 3])}
check {[llength $broken_loops] == 0} \
  {every spare flop with Q fed back to D and RESET_B on its group's tiehi ([llength $broken_loops] not: [lrange $broken_loops 0 3])}
check {[llength $off_scan_enable] == 0} {every spare flop's SCE on scan_en ([llength $off_scan_enable] not: [lrange $off_scan_enable 0 3])}
check {[llength $off_chain_spares] == 0} {every spare flop on a chain ([llength $off_chain_spares] off: [lrange $off_chain_spares 0 3])}
check {[llength $loose] == 0} {every spare cell fixed in place ([llength $loose] not: [lrange $loose 0 3])}

# Check each group's domain against the flops around it
# A grid group takes the domain that most flops of its grid cell have, in a window that grows until it holds one,
# and the group at the register slave takes that of the slave's flops.
set columns [expr {max(1, round(($core_x1 - $core_x0) / $spare_pitch))}]
set grid_rows [expr {max(1, round(($core_y1 - $core_y0) / $spare_pitch))}]
set step_x [expr {($core_x1 - $core_x0) / $columns}]
set step_y [expr {($core_y1 - $core_y0) / $grid_rows}]
set function_flops {}
foreach inst $scan_flops {
  if {![string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend function_flops [list [microns [$box xCenter]] [microns [$box yCenter]] [domain $inst] [$inst getName]]
  }
}
set wrong_domains {}
set domain_groups {}
foreach centre $spare_centres {
  set group [lindex $centre 2]
  set counts {}
  if {[regexp {^x(\d+)y(\d+)$} $group -> column row]} {
    set x [expr {$core_x0 + ([scan $column %d] + 0.5) * $step_x}]
    set y [expr {$core_y0 + ([scan $row %d] + 0.5) * $step_y}]
    set half_window [expr {max($step_x, $step_y) / 2}]
    while {[dict size $counts] == 0 && [llength $function_flops] > 0} {
      foreach flop $function_flops {
        lassign $flop fx fy flop_domain
        if {abs($fx - $x) <= $half_window && abs($fy - $y) <= $half_window} {
          dict incr counts $flop_domain
        }
      }
      set half_window [expr {2 * $half_window}]
    }
  } else {
    foreach flop $function_flops {
      lassign $flop fx fy flop_domain name
      if {[string match "$spare_axi_unit\[./\]*" $name]} {
        dict incr counts $flop_domain
      }
    }
  }
  set most 0
  dict for {name count} $counts {
    set most [expr {max($most, $count)}]
  }
  set domain [dict get $group_domains $group]
  if {![dict exists $counts $domain] || [dict get $counts $domain] < $most} {
    lappend wrong_domains "$group ($domain, around it $counts)"
  }
  dict incr domain_groups $domain
}
check {[llength $mixed_domains] == 0 && [llength $wrong_domains] == 0} \
  {spare flops clocked in the domain of the flops around them, groups by domain {$domain_groups}\
   ([llength $mixed_domains] groups in two domains, [llength $wrong_domains] in another: [lrange $wrong_domains 0 1])}
check {[dict exists $group_domains axi] && [dict get $group_domains axi] eq "axi"} {a spare group at $spare_axi_unit in the axi domain}

# Measure the distance to the nearest group
# The distance runs from each function cell's centre to the centre of the nearest group, along x plus along y.
set farthest 0.0
set farthest_cell ""
set function_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]
      || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
    continue
  }
  incr function_cells
  set box [$inst getBBox]
  set x [microns [$box xCenter]]
  set y [microns [$box yCenter]]
  set nearest Inf
  foreach centre $spare_centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [short_name $inst]
  }
}
check {[llength $spare_centres] > 0 && $farthest <= $spare_reach} \
  {largest distance from a function cell to its nearest spare group [format %.1f $farthest] um\
   at $farthest_cell, over $function_cells cells (limit $spare_reach um)}

finish
