# per-port setup and hold slack of a level, timed either from its routed netlist and
# parasitics or from its timing view in a context module, for scripts/liberty_check.py

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "liberty_check: $name is not set"
    exit 2
  }
  return $::env($name)
}

set view [setting CHECK_VIEW]
foreach lib [setting CHECK_LIBS] {
  read_liberty $lib
}
if {$view eq "routed"} {
  foreach lib [setting CHECK_MACRO_LIBS] {
    read_liberty $lib
  }
  read_verilog [setting CHECK_NETLIST]
  link_design [setting CHECK_TOP]
} elseif {$view eq "model"} {
  read_liberty [setting CHECK_MODEL_LIB]
  read_verilog [setting CHECK_CONTEXT]
  link_design [setting CHECK_TOP]_context
} else {
  puts stderr "liberty_check: unknown view $view"
  exit 2
}

read_sdc [setting CHECK_SDC]
set_propagated_clock [all_clocks]
if {$view eq "routed"} {
  read_spef [setting CHECK_SPEF]
  report_parasitic_annotation
}

# worst slack of the paths through one port and the clock of its register, or none
proc worst {side args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  set slack none
  set clock none
  foreach end $ends {
    set value [get_property $end slack]
    if {$slack eq "none" || $value < $slack} {
      set slack $value
      set register [get_property $end ${side}_clock]
      set clock [expr {$register eq "" ? "none" : [get_name $register]}]
    }
  }
  return [list $slack $clock]
}

# every clock whose registers a port reaches, for the bounded ports: their worst path may end at
# either clock, since the bound's value is not compared. In a view the checks of both clocks end
# at the same pin, so more than one path an endpoint is taken.
proc clocks_of {side args} {
  set clocks {}
  foreach end [find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 100] {
    set register [get_property $end ${side}_clock]
    if {$register ne "" && $register ne "NULL"} {
      lappend clocks [get_name $register]
    }
  }
  set clocks [lsort -unique $clocks]
  return [expr {$clocks eq {} ? "none" : [join $clocks +]}]
}

set bounded {}
if {[info exists ::env(CHECK_BOUNDED)]} {
  set bounded $::env(CHECK_BOUNDED)
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set out [open [setting CHECK_OUT] w]
puts $out "port\tdirection\tsetup\thold\tclock"
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  lassign [worst endpoint -from $port -path_delay max] setup clock
  lassign [worst endpoint -from $port -path_delay min] hold hold_clock
  if {$name in $bounded} {
    set clock [clocks_of endpoint -from $port -path_delay max]
  }
  puts $out "$name\tinput\t$setup\t$hold\t[expr {$clock eq "none" ? $hold_clock : $clock}]"
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  lassign [worst startpoint -to $port -path_delay max] setup clock
  lassign [worst startpoint -to $port -path_delay min] hold hold_clock
  puts $out "$name\toutput\t$setup\t$hold\t[expr {$clock eq "none" ? $hold_clock : $clock}]"
}
close $out
report_worst_slack -max
report_worst_slack -min
