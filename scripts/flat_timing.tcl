# With FLAT_RESULTS set, the session only gathers the result files of earlier corner and mode
# sessions into a table and judges them.

# core_clk limits of the specification
set insertion_limit 600.0
set skew_limit 100.0
set unannotated_limit 0.03

proc fail_session {result message} {
  puts "flat_timing: $message"
  set file [open $result w]
  puts $file [list status $message]
  close $file
  exit 1
}

proc number_after {label text} {
  if { ![regexp "$label\\s+(?:max|min)?\\s*(-?\[0-9.\]+(?:e-?\[0-9\]+)?)" $text -> value] } {
    return ""
  }
  return $value
}

# table of earlier sessions
if { [info exists ::env(FLAT_RESULTS)] } {
  set failures {}
  set paths {}
  puts [format "%-6s %-6s %9s %10s %9s %10s %8s %8s %8s %7s %7s" corner mode \
    "setup WNS" "setup TNS" "hold WNS" "hold TNS" "ins min" "ins max" "ins mean" skew unannot]
  foreach result $::env(FLAT_RESULTS) {
    set name [file rootname [file tail $result]]
    if { ![file exists $result] } {
      lappend failures "$name: no result"
      continue
    }
    set file [open $result]
    set row [read $file]
    close $file
    if { [catch {dict get $row status} status] || $status != "done" } {
      lappend failures "$name: $status"
      continue
    }
    dict with row {
      puts [format "%-6s %-6s %9.1f %10.1f %9.1f %10.1f %8.1f %8.1f %8.1f %7.1f %6.2f%%" \
        $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns $insertion_min \
        $insertion_max $insertion_mean $skew [expr {100.0 * $unannotated}]]
      lappend paths "$corner $mode setup: $setup_path" "$corner $mode hold:  $hold_path"
      if { $setup_wns < 0 } {
        lappend failures "$name: setup slack $setup_wns ps"
      }
      if { $hold_wns < 0 } {
        lappend failures "$name: hold slack $hold_wns ps"
      }
      if { $insertion_max > $insertion_limit } {
        lappend failures "$name: insertion $insertion_max ps over $insertion_limit"
      }
      if { $skew > $skew_limit } {
        lappend failures "$name: skew $skew ps over $skew_limit"
      }
      if { $unannotated > $unannotated_limit } {
        lappend failures "$name: unannotated drivers [format %.1f [expr {100.0 * $unannotated}]]% of the nets"
      }
    }
  }
  puts "worst paths:"
  foreach path $paths {
    puts "  $path"
  }
  puts "limits: slack >= 0, insertion <= $insertion_limit ps, skew <= $skew_limit ps,\
    unannotated <= [expr {100 * $unannotated_limit}]%"
  foreach failure $failures {
    puts "  $failure"
  }
  if { [llength $failures] } {
    puts "FLAT TIMING FAIL"
    exit 1
  }
  puts "FLAT TIMING PASS"
  exit 0
}

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set result $::env(FLAT_RESULT)
file delete $result

# inputs
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_SDC \
    FLAT_CLOCK_SCRIPT} {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    fail_session $result "missing $name [expr {[info exists ::env($name)] ? $::env($name) : {}}]"
  }
}
if { [llength $::env(FLAT_LIBS)] < 12 } {
  fail_session $result "expected 10 cell libraries and 2 memories, got [llength $::env(FLAT_LIBS)]"
}
foreach lib $::env(FLAT_LIBS) {
  if { ![file readable $lib] } {
    fail_session $result "missing library $lib"
  }
}

# flat design, parasitics and core_clk arrivals at every register and memory clock pin
source $::env(FLAT_CLOCK_SCRIPT)
if { [llength $slices] != 8 } {
  fail_session $result "expected 8 filter_slice instances, found [llength $slices]"
}
set arrivals [concat {*}[dict values $groups]]
if { [llength $arrivals] == 0 } {
  fail_session $result "no clock arrivals"
}
set insertion_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# drivers without parasitics
with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation
if { ![regexp {Found\s+(\d+)\s+unannotated drivers} $annotation -> unannotated_count] ||
     ![regexp {Found\s+(\d+)\s+partially unannotated drivers} $annotation -> partial_count] } {
  fail_session $result "unparsed parasitic annotation report"
}
set nets [llength [get_nets -hierarchical *]]
set unannotated [expr {double($unannotated_count + $partial_count) / $nets}]

# constraints of the mode
# The memories have only a typical view, so they take the slice's doubled derate here too.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# slack
set figures {}
foreach {side option} {setup -max hold -min} {
  with_output_to_variable text { report_worst_slack $option -digits 3 }
  puts -nonewline $text
  set wns [number_after "worst slack" $text]
  with_output_to_variable text { report_tns $option -digits 3 }
  puts -nonewline $text
  set tns [number_after "tns" $text]
  if { $wns == "" || $tns == "" } {
    fail_session $result "unparsed $side slack report"
  }
  dict set figures ${side}_wns $wns
  dict set figures ${side}_tns $tns
}

# worst paths
foreach {side delay} {setup max hold min} {
  report_checks -path_delay $delay -group_path_count 2 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  if { $path == "" } {
    fail_session $result "no $side path"
  }
  dict set figures ${side}_path "[get_full_name [get_property $path startpoint]] ->\
    [get_full_name [get_property $path endpoint]]"
}

set file [open $result w]
puts $file [dict merge $figures [list corner $corner mode $mode insertion_min $least \
  insertion_max $most insertion_mean $insertion_mean skew [expr {$most - $least}] \
  sinks [llength $arrivals] unannotated $unannotated status done]]
close $file
puts [format "flat_timing %s %s: setup %s/%s ps, hold %s/%s ps" $corner $mode \
  [dict get $figures setup_wns] [dict get $figures setup_tns] [dict get $figures hold_wns] \
  [dict get $figures hold_tns]]
