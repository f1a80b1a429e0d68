# Clock tree check

source flow/settings.tcl
set failures 0

proc result {name passed detail} {
  puts [format "%-4s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc conclude {} {
  puts "clock_tree: $::failures failed"
  exit [expr {$::failures > 0}]
}

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set grade [setting CLOCK_GRADE fast]
set mode [setting CLOCK_MODE func]
set corner [setting CLOCK_CORNER slow]
set database [setting CLOCK_DB $build_dir/8_finish.odb]
set skew_limit [setting CLOCK_SKEW_LIMIT 0.6]
set insertion_limit [setting CLOCK_INSERTION_LIMIT 3.0]
set domain_aim [setting CLOCK_DOMAIN_AIM 0.3]
set estimate [setting CLOCK_ESTIMATE 0]
set sdc constraints/$grade/$mode.sdc
set label "$grade $mode $corner"
puts "clock_tree: $database at the $grade grade in $mode at the $corner corner"

# Find the inputs
foreach file [list $database $sdc] {
  if {![file readable $file]} {
    result inputs 0 "$label: cannot read $file"
    conclude
  }
}
set index [lsearch -exact $view_corners $corner]
if {$index < 0 || $index % 3 != 0} {
  result inputs 0 "$label: no corner named $corner"
  conclude
}

# Read one corner
# Each corner is timed in a session of its own, so no clock latency mixes two corners.
lassign [lrange $view_corners [expr {$index + 1}] [expr {$index + 2}]] cell_corner sram_corner
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $sram_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_db $database

# Extract the routed wires
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$estimate} {
  set label "$mode $corner, estimated"
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal4
} elseif {$routed == 0} {
  result inputs 0 "$label: $database holds no routed wires"
  conclude
} else {
  file mkdir $build_dir/clock_check
  set spef $build_dir/clock_check/$mode.$corner.spef
  time_routed_wires $spef
  file delete $spef
}

# Read the mode's constraints
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  result inputs 0 "$label: $sdc: $message"
  conclude
}
set clocks [all_clocks]
if {[llength $clocks] == 0} {
  result inputs 0 "$label: $sdc defines no clocks"
  conclude
}
set_propagated_clock $clocks
if {$estimate} {
  estimate_parasitics -placement
}

# Read the latest arrival of a clock's rising edge at a pin
proc late_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  foreach line [split $text \n] {
    if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_early rise_late fall_early fall_late]} {
      foreach value [list $rise_late $fall_late] {
        if {[string is double -strict $value]} {
          return $value
        }
      }
    }
  }
  return ""
}

# Find the domain of a clock pin
# The trace climbs buffers, inverters, delay cells and clock gates to the root net of a controller's tree.
proc clock_domain {pin} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      return ""
    }
    foreach {short clock} $::domain_clocks {
      if {[get_full_name $net] eq "u_${short}_clock.clock_out"} {
        return $clock
      }
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set pin [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "lib_pin_name == A || lib_pin_name == CLK"]
    if {[llength $pin] != 1} {
      return ""
    }
  }
  return ""
}

# Tell the controllers' own registers
proc controller_register {cell} {
  foreach pattern $::controller_registers {
    if {[string match $pattern $cell]} {
      return 1
    }
  }
  return 0
}

# Measure each clock
# The controllers' own registers are clocked straight from the ports, ahead of the trees, so they count apart.
set measured 0
set domains [dict create]
set untraced 0
foreach clock [lsort [lmap item $clocks {get_name $item}]] {
  set latencies {}
  set controller_latencies {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set arrival [late_arrival $clock $pin]
    if {$arrival eq ""} {
      continue
    }
    set controller [controller_register $cell]
    if {$controller} {
      lappend controller_latencies $arrival
    } else {
      lappend latencies [list $arrival [get_full_name $pin]]
      set domain [clock_domain $pin]
      if {$domain eq ""} {
        incr untraced
      } else {
        dict lappend domains $domain [list $arrival [get_full_name $pin] $clock]
      }
    }
  }
  if {[llength $controller_latencies]} {
    puts [format "clock_tree: %s %-9s %d controller registers at %.3f to %.3f ns" $label $clock \
      [llength $controller_latencies] [tcl::mathfunc::min {*}$controller_latencies] \
      [tcl::mathfunc::max {*}$controller_latencies]]
  }
  if {[llength $latencies] == 0} {
    puts "clock_tree: $label $clock reaches no register of a tree"
    continue
  }
  incr measured
  set sorted [lsort -real -index 0 $latencies]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set spares [llength [lsearch -all -glob -index 1 $latencies spare_*]]
  result "skew $clock" [expr {$skew <= $skew_limit}] [format "%s: %.3f ns over %d registers, %d of them spare (limit %.3f), %s to %s" \
    $label $skew [llength $latencies] $spares $skew_limit $earliest_pin $latest_pin]
  result "insertion $clock" [expr {$latest <= $insertion_limit}] [format "%s: %.3f ns at %s (limit %.3f)" \
    $label $latest $latest_pin $insertion_limit]
}

if {$measured == 0} {
  result registers 0 "$label: no clock reaches a register of a tree"
}

# Measure each functional domain
# A domain is every register of one controller's tree, whichever clock of the mode reaches it, so that shift and
# capture are judged within each tree as func is.
result "domains traced" [expr {$untraced == 0}] "$label: $untraced registers lead to no tree root"
foreach {short domain} $domain_clocks {
  if {![dict exists $domains $domain]} {
    result "domain $domain" 0 "$label: no register traced to u_${short}_clock.clock_out"
    continue
  }
  set sinks [lsort -real -index 0 [dict get $domains $domain]]
  lassign [lindex $sinks 0] earliest earliest_pin
  lassign [lindex $sinks end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set clock_names [lsort -unique [lmap sink $sinks {lindex $sink 2}]]
  puts [format "clock_tree: %s domain %-8s skew %.3f ns, aim %.3f %s" $label $domain $skew $domain_aim \
    [expr {$skew <= $domain_aim ? "met" : "missed"}]]
  result "domain skew $domain" [expr {$skew <= $skew_limit}] [format \
    "%s: %.3f ns over %d registers by %s (limit %.3f, aim %.3f), %s at %.3f to %s at %.3f" $label $skew \
    [llength $sinks] [join $clock_names ,] $skew_limit $domain_aim $earliest_pin $earliest $latest_pin $latest]
}
conclude
