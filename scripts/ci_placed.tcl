source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CI_PLACED)

set failures 0
proc verdict { ok name detail } {
  global failures
  if { !$ok } {
    incr failures
  }
  puts [format "%-4s %-22s %s" [expr { $ok ? "PASS" : "FAIL" }] $name $detail]
}

# constraints that match nothing
sta::redirect_string_begin
set read_failed [catch { read_sdc $::env(SDC_FILE) } read_error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing|no such).*$} $messages]
verdict [expr { !$read_failed && [llength $unmatched] == 0 }] "constraints matched" \
  "[llength $unmatched] warnings on reading [file tail $::env(SDC_FILE)] [expr { $read_failed ? $read_error : "" }]"

# unconstrained endpoints, unclocked registers, ports without delays
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -multiple_clock -loops -generated_clocks
set setup [sta::redirect_string_end]
puts -nonewline $setup
set findings [regexp -all -inline -line {^(?:Warning|Error).*$} $setup]
verdict [expr { [llength $findings] == 0 }] "timing setup" "[llength $findings] findings [lrange $findings 0 2]"

# legal placement, macros fixed inside the core
set block [ord::get_db_block]
set legal [expr { ![catch { check_placement -verbose }] }]
set core [$block getCoreArea]
set stray {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend stray [$inst getName]
  }
}
verdict [expr { $legal && [llength $stray] == 0 }] "placement" \
  "cells [expr { $legal ? "legal" : "illegal" }], [llength $stray] macros loose or outside the core [lrange $stray 0 2]"

# supplies
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
set broken {}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } connected] || !$connected } {
    lappend broken $net
  }
}
verdict [expr { [llength $floating] == 0 && [llength $broken] == 0 }] "supplies" \
  "[llength $floating] supply pins off their net [lrange $floating 0 2], grids broken: [llength $broken] $broken"

puts "$failures placed checks failed"
if { $failures } {
  exit 1
}
