# core_clk insertion and skew across the hierarchy
# The top's and the slice's routed netlists are linked flat, each with its own extracted
# parasitics, and the arrival at every register and SRAM clock pin is taken from the
# core_clk port at the slow corner, without derates.

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design snoop_filter

create_clock -name core_clk -period 1052 [get_ports core_clk]
set_propagated_clock [all_clocks]

read_spef $::env(FLAT_TOP_SPEF)
set slices [get_cells -filter "ref_name == filter_slice" *]
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}

# sinks: every register and SRAM clock pin on core_clk
set sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach memory [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  foreach pin [get_pins -quiet [get_full_name $memory]/clk] {
    dict set sinks [get_full_name $pin] $pin
  }
}

# arrivals by level: the top's registers, and each slice's registers and SRAMs
set groups {}
dict for {name pin} $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival == "" } {
    continue
  }
  set group top
  foreach slice $slices {
    set prefix "[get_full_name $slice]/"
    if { [string first $prefix $name] == 0 } {
      set group [get_full_name $slice]
    }
  }
  dict lappend groups $group $arrival
  if { ![info exists least] || $arrival < $least } {
    set least $arrival
    set earliest $name
  }
  if { ![info exists most] || $arrival > $most } {
    set most $arrival
    set latest $name
  }
}

set total 0
foreach group [lsort [dict keys $groups]] {
  set times [dict get $groups $group]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  incr total [llength $times]
  puts [format "%-10s %5d sinks  %6.1f to %6.1f ps, mean %6.1f ps" $group [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
}
puts [format "earliest %6.1f ps at %s" $least $earliest]
puts [format "latest   %6.1f ps at %s" $most $latest]
puts [format "core_clk flat: %d sinks, insertion %.1f to %.1f ps, skew %.1f ps" $total $least \
  $most [expr {$most - $least}]]
