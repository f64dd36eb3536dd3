# Setup endpoints that miss a clock period, by path class, for one level or flat over both.
#
# Reads the routed netlists and extracted parasitics of a level (GAP_LEVEL slice, top or flat),
# the constraints GAP_SDC (whose period may be another than the layout's), and a class table
# GAP_CLASSES, and writes to GAP_OUT a table with each class's worst slack, total negative
# slack, count of failing endpoints and worst path, then the worst path of each class in full.
#
# Names are matched as LEVEL/NAME: slice/... for a pin inside a slice (in flat timing with the
# slice instance taken off), top/... for the top's own pins and its slice instances' pins, and
# port:NAME for a level's ports (slice/port:req_valid, top/port:rc0_req_valid). Each row of
# the class table is "class<TAB>start glob<TAB>end glob", '*' for any; the first row that
# matches a path's start and end names its class, and a path that no row matches fails the run.
# Every endpoint below the limit is listed, with its class, in the .tsv beside GAP_OUT.

proc need { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "gap_report: $name is not set"
    exit 1
  }
  return $::env($name)
}

set level [need GAP_LEVEL]
set out_file [need GAP_OUT]
set slack_limit [expr {[info exists ::env(GAP_SLACK)] ? $::env(GAP_SLACK) : 0.0}]

foreach lib [need GAP_LIBS] {
  read_liberty $lib
}
# a placed or clock-tree database (GAP_ODB) takes placement parasitics with the kit's wire values
# (GAP_RC, the clock on M5 as in the layout); otherwise the netlists and their extractions
if { [info exists ::env(GAP_ODB)] && $::env(GAP_ODB) ne "" } {
  read_db $::env(GAP_ODB)
  source [need GAP_RC]
  set_wire_rc -clock -layer M5
  set placed 1
} else {
  foreach netlist [need GAP_NETLISTS] {
    read_verilog $netlist
  }
  link_design [need GAP_TOP]
  set placed 0
}

if { !$placed } {
switch $level {
  slice - top {
    read_spef [need GAP_SPEF]
  }
  flat {
    read_spef [need GAP_SPEF]
    foreach slice [get_cells -filter "ref_name == filter_slice" *] {
      read_spef -path [get_full_name $slice] [need GAP_SLICE_SPEF]
    }
  }
  default {
    puts "gap_report: unknown level $level"
    exit 1
  }
}
}

set ::clock_tree_built 1
read_sdc [need GAP_SDC]
set_propagated_clock [all_clocks]
if { $placed } {
  estimate_parasitics -placement
}
# the memories have only a typical view, so they carry the doubled derate as in the layout
set memories [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_64x28}]
if { [llength $memories] } {
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
}

# class table
set classes {}
set file [open [need GAP_CLASSES]]
foreach line [split [read $file] \n] {
  if { [regexp {^\s*(#|$)} $line] } {
    continue
  }
  set fields [split $line \t]
  if { [llength $fields] != 3 } {
    puts "gap_report: unparsed class row: $line"
    exit 1
  }
  lappend classes $fields
}
close $file

proc match_name { pin } {
  set name [get_full_name $pin]
  if { [get_property -quiet $pin is_port] == 1 || [string first / $name] < 0 && [llength [get_ports -quiet $name]] } {
    set where [expr {$::level eq "slice" ? "slice" : "top"}]
    return "$where/port:$name"
  }
  if { $::level eq "slice" } {
    return "slice/$name"
  }
  if { $::level eq "flat" && [regexp {^u_slice[0-7]/(.+/.+)$} $name -> inner] } {
    return "slice/$inner"
  }
  if { $::level eq "flat" && [regexp {^u_slice[0-7]/([^/]+)$} $name -> inner] } {
    return "slice/$inner"
  }
  return "top/$name"
}

proc class_of { start end } {
  foreach row $::classes {
    lassign $row class start_glob end_glob
    if { [string match $start_glob $start] && [string match $end_glob $end] } {
      return $class
    }
  }
  return ""
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max $slack_limit -sort_by_slack]

set figures {}
set order {}
set unmatched 0
set list [open [file rootname $out_file].tsv w]
puts $list "class\tslack\tstart\tend"
foreach path $paths {
  set start [match_name [get_property $path startpoint]]
  set end [match_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set class [class_of $start $end]
  if { $class eq "" } {
    puts "gap_report: no class for $start -> $end"
    incr unmatched
    continue
  }
  puts $list [format "%s\t%.1f\t%s\t%s" $class $slack $start $end]
  if { ![dict exists $figures $class] } {
    lappend order $class
    dict set figures $class [dict create wns $slack tns 0.0 count 0 start $start end $end]
  }
  if { $slack < 0 } {
    dict with figures $class {
      set tns [expr {$tns + $slack}]
      incr count
    }
  }
}

close $list
set out [open $out_file w]
puts $out "level $level, constraints [file tail $::env(GAP_SDC)], classes of the endpoints with setup slack below $slack_limit ps"
puts $out [format "%-34s %9s %11s %9s  %s" class "WNS ps" "TNS ps" failing "worst path"]
foreach row $classes {
  set class [lindex $row 0]
  if { ![dict exists $figures $class] || [lsearch $order $class] < 0 } {
    continue
  }
  set order [lsearch -all -inline -not -exact $order $class]
  dict with figures $class {
    puts $out [format "%-34s %9.1f %11.1f %9d  %s -> %s" [string range $class 0 33] $wns $tns $count $start $end]
  }
}
# the worst path from each port named in GAP_FROM, whatever its endpoint's worst path
if { [info exists ::env(GAP_FROM)] } {
  foreach name $::env(GAP_FROM) {
    set path [lindex [find_timing_paths -path_delay max -from [get_ports $name] -sort_by_slack -group_path_count 1] 0]
    if { $path eq "" } {
      puts $out "from port $name: no path"
      continue
    }
    puts $out [format "from port %s: worst slack %.1f ps to %s" $name [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
puts $out "[llength $paths] endpoints below $slack_limit ps, $unmatched without a class; failing: slack below 0"
with_output_to_variable text { report_worst_slack -max -digits 1 }
puts -nonewline $out $text
with_output_to_variable text { report_tns -max -digits 1 }
puts -nonewline $out $text
close $out

# the worst path of each class in full
set done {}
foreach path $paths {
  set start [match_name [get_property $path startpoint]]
  set end [match_name [get_property $path endpoint]]
  set class [class_of $start $end]
  if { $class eq "" || [lsearch -exact $done $class] >= 0 } {
    continue
  }
  lappend done $class
  set out [open $out_file a]
  puts $out "\n==== $class"
  close $out
  with_output_to_variable text {
    report_checks -path_delay max -from [get_property $path startpoint] \
      -to [get_property $path endpoint] -fields {fanout capacitance slew} -digits 1
  }
  set out [open $out_file a]
  puts $out $text
  close $out
}
if { $unmatched } {
  puts "gap_report: $unmatched endpoints without a class"
  exit 1
}
