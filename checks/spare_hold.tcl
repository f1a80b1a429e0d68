# Hold around the spare flops

source flow/settings.tcl

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set grade [setting SPARE_HOLD_GRADE fast]
set mode [setting SPARE_HOLD_MODE func]
set database [setting SPARE_HOLD_DB $build_dir/8_finish.odb]
set report_file [setting SPARE_HOLD_REPORT $build_dir/spare_hold.$mode.txt]
set radius_um 50.0
set nearest 4

proc fail {message} {
  puts "spare_hold: $message"
  puts "spare_hold: FAIL"
  exit 1
}

# Read the fast corner and the routed wires
if {![file readable $database]} {
  fail "cannot read $database"
}
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$fast_corner.lib
foreach master $sram_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_$fast_sram_corner.lib
}
read_db $database
set block [ord::get_db_block]
set spef [file rootname $report_file].spef
time_routed_wires $spef
file delete $spef
set ::clock_tree_built 1
read_sdc constraints/$grade/$mode.sdc
set_propagated_clock [all_clocks]
puts "spare_hold: $database at the $grade grade in $mode at the fast corner"

# Read the spare cells that a metal revision used, under their final names
set used_spares {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  set handle [open $::env(SPARE_USED)]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] ne "" && ![string match "#*" $line]} {
      lappend used_spares [lindex [regexp -all -inline {\S+} $line] 0]
    }
  }
  close $handle
}

# Sort the flops
set spares {}
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set item [list $inst [$box xCenter] [$box yCenter]]
  if {[string match spare_* [$inst getName]] || [$inst getName] in $used_spares} {
    lappend spares $item
  } else {
    lappend flops $item
  }
}
if {[llength $spares] == 0} {
  fail "no spare flops in $database"
}

# Read the worst hold slack into a pin
proc hold_slack {pin_name} {
  set paths [find_timing_paths -to [get_pins $pin_name] -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Time each spare flop's neighbours
set dbu [$block getDbUnitsPerMicron]
set radius [expr {$radius_um * $dbu}]
set out [open $report_file w]
puts $out "# Hold slack at the fast corner in $mode, into each spare flop and the function flops within $radius_um um"
puts $out [format "%-28s %6s %12s %12s %-s" spare neighbours spare_ns worst_ns worst_pin]
set worst ""
set worst_pin ""
set unread 0
set total 0
foreach spare $spares {
  lassign $spare inst x y
  set near {}
  foreach flop $flops {
    lassign $flop other fx fy
    lappend near [list [expr {abs($fx - $x) + abs($fy - $y)}] $other]
  }
  set near [lsort -integer -index 0 $near]
  set chosen {}
  foreach item $near {
    if {[lindex $item 0] > $radius && [llength $chosen] >= $nearest} {
      break
    }
    lappend chosen [lindex $item 1]
  }
  set own [hold_slack [$inst getName]/D]
  set spare_worst ""
  set spare_pin ""
  foreach other $chosen {
    foreach pin {D SCD} {
      if {[$other findITerm $pin] eq "NULL"} {
        continue
      }
      set slack [hold_slack [$other getName]/$pin]
      if {$slack eq ""} {
        continue
      }
      incr total
      if {$spare_worst eq "" || $slack < $spare_worst} {
        set spare_worst $slack
        set spare_pin [$other getName]/$pin
      }
    }
  }
  # A used flop takes its register's data, which a test mode can leave untimed, as in capture for the clears that
  # come from the register access. Its neighbours must still be timed.
  set is_used [expr {[$inst getName] in $used_spares}]
  if {$own eq "" && $is_used} {
    set own untimed
  }
  if {$spare_worst eq "" || $own eq ""} {
    incr unread
  } elseif {$worst eq "" || $spare_worst < $worst} {
    set worst $spare_worst
    set worst_pin $spare_pin
  }
  set label [expr {[$inst getName] in $used_spares ? "[$inst getName] (used)" : [$inst getName]}]
  puts $out [format "%-28s %6d %12s %12s %s" $label [llength $chosen] $own $spare_worst $spare_pin]
}
close $out

# Conclude
set used_flops [llength [lmap spare $spares {expr {[[lindex $spare 0] getName] in $used_spares ? 1 : [continue]}}]]
puts [format "spare_hold: %d spare flops (%d used, %d free), %d timed pins of their neighbours, worst hold slack %s ns at %s" \
  [llength $spares] $used_flops [expr {[llength $spares] - $used_flops}] $total $worst $worst_pin]
puts "spare_hold: table in $report_file"
if {$unread > 0} {
  fail "$unread spare flops without a timed path into them or their neighbours"
}
if {$worst < 0} {
  fail "negative hold slack next to a spare flop"
}
puts "spare_hold: PASS"
