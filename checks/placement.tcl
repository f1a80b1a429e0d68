# Placement check

source flow/settings.tcl
read_libraries
read_db $build_dir/4_place.odb
set block [ord::get_db_block]
set failures 0

proc result {name passed detail} {
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

# Count the function and spare cells
set dbu [$block getDbUnitsPerMicron]
foreach kind {function spare} {
  set cells($kind) 0
  set area($kind) 0.0
  set flops($kind) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set kind [expr {[string match spare_* [$inst getName]] ? "spare" : "function"}]
  incr cells($kind)
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isSequential]} {
    incr flops($kind)
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
foreach kind {function spare} {
  puts [format "%-9s cells %6d, %4d of them sequential, %9.0f um2, %5.2f%% of the core" \
    $kind $cells($kind) $flops($kind) $area($kind) [expr {100 * $area($kind) / $core_area}]]
}

# Read the flow constraints and keep every message
sta::redirect_string_begin
set sdc_error [catch {read_sdc $flow_sdc} sdc_message]
set sdc_text [sta::redirect_string_end]
set sdc_warnings [lsearch -all -inline -regexp [split $sdc_text \n] {WARNING|ERROR|not found}]
if {$sdc_error} {
  lappend sdc_warnings $sdc_message
}
result constraints [expr {[llength $sdc_warnings] == 0}] \
  "[llength $sdc_warnings] messages while reading $flow_sdc [join [lrange $sdc_warnings 0 4] {; }]"

# Count unconstrained endpoints and unclocked registers
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_text [sta::redirect_string_end]
foreach {name pattern} {endpoints {unconstrained endpoint} clocks {unclocked}} {
  set count 0
  foreach line [split $setup_text \n] {
    if {[string match "*$pattern*" $line] && [regexp {(\d+)} $line -> number]} {
      incr count $number
    }
  }
  result $name [expr {$count == 0}] "$count found by check_setup"
}

# Hold every macro inside the core, upright or mirrored, and clear of the others
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend macro_faults "$name is not placed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend macro_faults "$name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name reaches out of the core"
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend macro_faults "[$first getName] overlaps [$second getName]"
    }
  }
}
result macros [expr {[llength $macros] > 0 && [llength $macro_faults] == 0}] \
  "[llength $macros] macros, [llength $macro_faults] faults [join [lrange $macro_faults 0 4] {; }]"

# Check that the standard cells are legal
sta::redirect_string_begin
set legal_error [catch {check_placement -verbose} legal_message]
set legal_text [sta::redirect_string_end]
result legality [expr {!$legal_error}] [expr {$legal_error ? [string range $legal_message 0 200] : "check_placement clean"}]

# Find supply pins that no supply net reaches
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies [$net getName]
  }
}
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supply_pins [expr {[llength $supplies] >= 2 && [llength $open_pins] == 0}] \
  "supply nets {$supplies}, [llength $open_pins] unconnected pins [join [lrange $open_pins 0 4] {, }]"

# Check that each supply net is one connected grid
foreach net $supplies {
  set grid_error [catch {check_power_grid -net $net} grid_message]
  result grid/$net [expr {!$grid_error}] [expr {$grid_error ? [string range $grid_message 0 200] : "connected"}]
}

if {$failures} {
  puts "Placement check failed: $failures items"
  exit 1
}
puts "Placement check passed"
