# Stand-alone mode constraints
source flow/settings.tcl

set work_dir $::env(HANDOFF_WORK)
set output_dir $::env(HANDOFF_DIR)
set provenance $::env(HANDOFF_PROVENANCE)
set grade $::env(HANDOFF_GRADE)
set modes {func shift capture}
set corners {slow fast}

read_libraries
read_db $build_dir/8_finish.odb

# Read the mean arrivals
foreach mode $modes {
  foreach corner $corners {
    set file $work_dir/arrivals.$mode.$corner.txt
    set stream [open $file]
    set count 0
    foreach line [split [read $stream] \n] {
      if {[string trim $line] eq ""} {
        continue
      }
      if {[llength $line] != 4 || [lindex $line 0] ne $mode || [lindex $line 1] ne $corner
          || ![string is double -strict [lindex $line 3]]} {
        error "write_sdc: $file: cannot read '$line'"
      }
      set arrival($mode,$corner,[lindex $line 2]) [lindex $line 3]
      incr count
    }
    close $stream
    if {$count == 0} {
      error "write_sdc: $file holds no arrivals"
    }
  }
}

namespace eval handoff {
  variable statements {}
  variable mode
  variable source_file [file normalize constraints/harmonic_analyzer.sdc]
}

# Keep object queries as text
# Plain patterns stay as written. A query with -of_objects or -filter is run on the layout and written out as the
# names it finds, because other timers read those options differently.
proc handoff::query {command arguments} {
  if {"-of_objects" ni $arguments && "-filter" ni $arguments} {
    if {[llength $arguments] == 0} {
      return "\[$command\]"
    }
    return "\[$command [join [lmap argument $arguments {list $argument}]]\]"
  }
  set resolved {}
  foreach argument $arguments {
    if {[string index $argument 0] eq "\[" && [string index $argument end] eq "\]"} {
      set argument [uplevel #0 [string range $argument 1 end-1]]
    }
    lappend resolved $argument
  }
  set objects [uplevel #0 [list $command {*}$resolved]]
  if {[llength $objects] == 0} {
    error "write_sdc: $command $arguments finds nothing in the layout"
  }
  set names [lsort [lmap object $objects {get_full_name $object}]]
  variable notes
  lappend notes "$command [join [lmap argument $arguments {list $argument}]] on the final layout"
  return "\[$command [list $names]\]"
}
foreach command {get_ports get_pins get_nets get_cells get_clocks get_lib_cells all_inputs all_outputs all_clocks
                 all_registers} {
  proc handoff::$command {args} "handoff::query $command \$args"
}

# Record constraints with their source line
proc handoff::record {command arguments} {
  variable statements
  set frame [info frame -2]
  set line 0
  if {[dict exists $frame file] && [file normalize [dict get $frame file]] eq $handoff::source_file} {
    set line [dict get $frame line]
  }
  variable notes
  set note ""
  if {[info exists notes] && [llength $notes]} {
    set note "Names found by [join $notes {, }]"
    set notes {}
  }
  lappend statements [list $line $command $arguments $note]
  return
}
foreach command {create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups
                 set_clock_latency set_clock_sense set_sense set_clock_transition set_clock_uncertainty set_data_check
                 set_disable_timing set_false_path set_ideal_latency set_ideal_network set_ideal_transition
                 set_input_delay set_output_delay set_max_delay set_min_delay set_max_time_borrow set_min_pulse_width
                 set_multicycle_path set_propagated_clock set_case_analysis set_drive set_driving_cell set_fanout_load
                 set_input_transition set_load set_logic_dc set_logic_one set_logic_zero set_max_area
                 set_max_capacitance set_max_fanout set_max_transition set_min_capacitance set_port_fanout_number
                 set_resistance set_timing_derate set_voltage set_wire_load_model set_operating_conditions set_units
                 set_hierarchy_separator current_instance read_sdc} {
  proc handoff::$command {args} "handoff::record $command \$args"
}

# Mark the port clocks
# The mean arrival is added when the delay is written, so the files source nothing.
proc handoff::at_mean_arrival {clock} {
  list -clock $clock -reference_pin @mean
}
proc handoff::mean_clock_arrival {args} {
  error "write_sdc: mean_clock_arrival has no stand-alone form"
}
proc handoff::source {file} {
  if {[file normalize $file] eq [file normalize /opt/signoff/sdc.tcl]} {
    return
  }
  uplevel 1 [list ::source $file]
}

# Resolve a port delay to numbers
proc handoff::port_delay {mode corner command arguments} {
  set at [lsearch -exact $arguments -reference_pin]
  if {$at < 0} {
    return [list $command {*}$arguments]
  }
  if {[lindex $arguments $at+1] ne "@mean"} {
    error "write_sdc: $command names a reference pin of its own: $arguments"
  }
  set arguments [lreplace $arguments $at $at+1]
  set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
  set delay_at -1
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word eq "-clock"} {
      incr index
    } elseif {[string is double -strict $word]} {
      set delay_at $index
      break
    }
  }
  if {$delay_at < 0} {
    error "write_sdc: no delay in $command $arguments"
  }
  set mean $::arrival($mode,$corner,$clock)
  set delay [lindex $arguments $delay_at]
  set value [expr {$command eq "set_input_delay" ? $delay + $mean : $delay - $mean}]
  return [list $command {*}[lreplace $arguments $delay_at $delay_at [format %.4f $value]]]
}

# Comments that stand above a source line
# The search climbs over block openers and variable settings, so a group label or a reason above an if or a switch
# still reaches the first constraint in it.
set stream [open constraints/harmonic_analyzer.sdc]
set source_lines [split [read $stream] \n]
close $stream
proc comment_above {line} {
  set found {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $::source_lines $index]]
    if {[string index $text 0] eq "#"} {
      if {[info exists ::used($index)]} {
        break
      }
      set ::used($index) 1
      set found [linsert $found 0 $text]
    } elseif {$found eq "" && ([string index $text end] eq "\{" || [string match "set *" $text])} {
      continue
    } else {
      break
    }
  }
  return $found
}

# Write each mode and corner
# The mean arrival differs by about 0.9 ns between the corners, which no single file can follow: one that took
# the harder corner for every bound read input hold 0.5 ns short at the slow corner. Each corner has its own file.
foreach mode $modes {
  set handoff::statements {}
  namespace eval handoff [list set grade $grade]
  namespace eval handoff [list set mode $mode]
  namespace eval handoff {
    source constraints/harmonic_analyzer.sdc
  }
  if {[llength [all_clocks]] != 0} {
    error "write_sdc: a constraint of the $mode mode reached the layout instead of the file"
  }
  if {[llength $handoff::statements] == 0} {
    error "write_sdc: the $mode mode gave no constraints"
  }

  foreach corner $corners {
    array unset used
    set file $output_dir/${mode}_$corner.sdc
    set stream [open $file w]
    puts $stream "# $design constraints, $grade grade, $mode mode, $corner corner"
    puts $stream "#"
    puts $stream "# Written from constraints/harmonic_analyzer.sdc with grade $grade and mode $mode. Each port delay is its budget"
    puts $stream "# counted from the mean clock arrival at the registers of the final layout at this corner: the mean"
    puts $stream "# is added to input delays and taken from output delays."
    puts $stream "#"
    puts $stream [format "# %-10s %s" clock "mean arrival (ns)"]
    foreach key [lsort [array names ::arrival $mode,$corner,*]] {
      puts $stream [format "# %-10s %.4f" [lindex [split $key ,] 2] $::arrival($key)]
    }
    puts $stream "#"
    foreach line [split $provenance \n] {
      puts $stream "# $line"
    }
    foreach statement $handoff::statements {
      lassign $statement line command arguments note
      set comments [comment_above $line]
      if {[llength $comments]} {
        puts $stream ""
        foreach comment $comments {
          puts $stream $comment
        }
      }
      if {$note ne ""} {
        puts $stream "# $note"
      }
      set words [list $command {*}$arguments]
      if {$command in {set_input_delay set_output_delay}} {
        set words [handoff::port_delay $mode $corner $command $arguments]
      }
      puts $stream [join [lmap word $words {
        expr {[string index $word 0] eq "\[" && [string index $word end] eq "\]" ? $word : [list $word]}
      }]]
    }
    puts $stream ""
    puts $stream "# Propagated clocks"
    puts $stream "# The port delays above already hold the mean arrival at the registers, which only a propagated clock gives."
    puts $stream "set_propagated_clock \[all_clocks\]"
    close $stream
    puts "write_sdc: wrote $file with [llength $handoff::statements] constraints"
  }
}
