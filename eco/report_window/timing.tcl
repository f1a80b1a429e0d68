# Timing of the report window fix

source flow/settings.tcl

set mode $::env(FIX_MODE)
set layout_dir [expr {[info exists ::env(FIX_LAYOUT)] ? $::env(FIX_LAYOUT) : $build_dir}]
set database $layout_dir/8_finish.odb
set label [expr {[info exists ::env(FIX_LABEL)] ? $::env(FIX_LABEL) : "revised"}]
set report_file $build_dir/timing.$label.$mode.txt
set nets_file $build_dir/7_eco.nets.txt

# Read both corners and the extracted wires of the revised layout
read_corner_libraries
read_db $database
set block [ord::get_db_block]
read_spef -corner slow $layout_dir/8_finish.spef
read_spef -corner fast $layout_dir/8_finish.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
puts "fix_timing: $database in $mode"

# List the cells of the fix
# These are the used spare cells, which carry new nets on their outputs, and the renamed flops.
set stream [open $nets_file]
set changed [split [string trim [read $stream]] \n]
close $stream
set cells {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]] || [string first {u_ring.u_scheduler.events} [$inst getName]] == 0
        && [string first {\[2\]} [$inst getName]] > 0} {
      lappend cells [$inst getName]
    }
  }
}
set cells [lsort -unique $cells]

# Worst slack of the paths through a pin, or none
proc worst {side corner args} {
  set paths [find_timing_paths -path_delay $side -corner $corner -sort_by_slack -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return none
  }
  format %.3f [get_property [lindex $paths 0] slack]
}

set report [open $report_file w]
puts $report "# Slack in ns of the paths through the cells and pins of the fix, mode $mode"
puts $report [format "%-58s %-10s %9s %9s %9s %9s" pin kind slow_setup slow_hold fast_setup fast_hold]
set failed 0
foreach name $cells {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_name $name/[[$iterm getMTerm] getName]
    set pin [get_pins $pin_name]
    set port [[$iterm getMTerm] getName]
    if {[llength [get_property $pin clocks]] || $port in {SCE SCD}} {
      continue
    }
    if {[$inst findITerm CLK] ne "NULL" && ![$iterm isOutputSignal]} {
      set kind to
      set scope [list -to $pin]
    } else {
      set kind through
      set scope [list -through $pin]
    }
    set row [list $pin_name $kind]
    foreach corner {slow fast} {
      foreach side {max min} {
        set slack [worst $side $corner {*}$scope]
        if {$slack ne "none" && $slack < 0} {
          incr failed
        }
        lappend row $slack
      }
    }
    puts $report [format "%-58s %-10s %9s %9s %9s %9s" {*}$row]
  }
}

# Read the load and slew at a driver pin from the worst path through it at one corner
proc driver_load {pin_name corner} {
  with_output_to_variable text {
    report_checks -through [get_pins $pin_name] -corner $corner -path_delay max -fields {cap slew} -digits 3
  }
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    set at [lsearch -exact $words [string map {\\ {}} $pin_name]]
    if {$at == 5 && [string is double -strict [lindex $words 0]]} {
      return [list [format %.1f [expr {[lindex $words 0] * 1000}]] [lindex $words 1]]
    }
  }
  return {none none}
}

# Give the load of each changed net at its driver
puts $report ""
puts $report [format "%-46s %-34s %6s %9s %9s %9s %9s" net driver fanout slow_ff fast_ff slow_slew fast_slew]
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $report [format "%-46s %-34s" $name "(new)"]
    continue
  }
  set source ""
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    } else {
      incr fanout
    }
  }
  if {$source eq ""} {
    puts $report [format "%-46s %-34s %6d" $name "(open)" $fanout]
    continue
  }
  if {[[[$block findInst [file dirname $source]] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
    puts $report [format "%-46s %-34s %6d %9s" $name $source $fanout tie]
    continue
  }
  set loads {}
  set slews {}
  foreach corner {slow fast} {
    lassign [driver_load $source $corner] load slew
    lappend loads $load
    lappend slews $slew
  }
  set row [concat [list $name $source $fanout] $loads $slews]
  puts $report [format "%-46s %-34s %6d %9s %9s %9s %9s" {*}$row]
}
close $report
puts "fix_timing: wrote $report_file"
if {$failed} {
  puts "fix_timing: FAIL, $failed negative slacks through the fix in $mode"
  exit 1
}
puts "fix_timing: PASS, no negative slack through the fix in $mode"
