# static drop of the routed top with each slice at its own sign-off power, and the share of
# every metal and via level in the worst drop
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_def $::env(IR_DEF)
read_sdc $::env(IR_SDC)
source [file join [file dirname [info script]] layout.tcl]
# layer and via resistances of the kit; M8 and M9 have none there and take the sign-off's
set resistances {M8 1.0e-2 M9 1.0e-2}
set stream [open $::env(IR_RC)]
while { [gets $stream line] >= 0 } {
  if { [regexp {^set_layer_rc -(?:layer|via) (\w+) -resistance (\S+)} $line -> level value] } {
    dict set resistances $level $value
  }
}
close $stream

proc set_resistance {level value} {
  set kind [expr {[string match V* $level] ? "-via" : "-layer"}]
  set_layer_rc $kind $level -resistance $value
}

dict for {level value} $resistances {
  set_resistance $level $value
}

set supply $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set_power_activity -input -activity 0.1
foreach inst [dict values [slice_instances]] {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(IR_SLICE_MW) * 1e-3}]
}

# feed points from the sign-off's source list
set points {VDD {} VSS {}}
set net_name ""
set stream [open $::env(IR_SOURCES)]
while { [gets $stream line] >= 0 } {
  if { [regexp {sources\.(\w+)} $line -> name] } {
    set net_name $name
  } elseif { [regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y] } {
    dict lappend points $net_name [list $x $y]
  }
}
close $stream
foreach net_name {VDD VSS} {
  set stream [open $::env(IR_OUT)/sources_$net_name.csv w]
  foreach point [dict get $points $net_name] {
    puts $stream [format "%s, %s, 1.6, %s" {*}$point \
      [expr {$net_name == "VDD" ? $supply : 0}]]
  }
  close $stream
}

# worst drop of one net, in mV, and where
proc worst_drop {net_name tag} {
  set file $::env(IR_OUT)/${tag}_$net_name.csv
  psm::clear_solvers
  analyze_power_grid -net $net_name -vsrc $::env(IR_OUT)/sources_$net_name.csv \
    -voltage_file $file
  set worst 0
  set place ""
  set stream [open $file]
  gets $stream
  while { [gets $stream line] >= 0 } {
    lassign [split $line ,] inst term layer x y volts
    set drop [expr {$net_name == "VDD" ? $::supply - $volts : $volts}]
    if { $drop > $worst } {
      set worst $drop
      set place "$inst ($x, $y)"
    }
  }
  close $stream
  file delete $file
  if { $place == "" } {
    utl::error FLW 981 "no drop read for $net_name from $file"
  }
  return [list [expr {$worst * 1e3}] $place]
}

# Each level's resistance is raised by a small factor in turn. The drop is homogeneous of
# degree one in the resistances, so the shares r dV/dr of all levels add up to the drop.
set step 0.1
set levels $::env(IR_LEVELS)
set stream [open $::env(IR_OUT)/ir_layers.txt w]
foreach net_name $::env(IR_NETS) {
  lassign [worst_drop $net_name base] base place
  puts $stream [format "%s worst %.3f mV (%.3f %%) at %s" $net_name $base \
    [expr {$base / $supply / 10}] $place]
  flush $stream
  set total 0
  foreach level $levels {
    set resistance [dict get $resistances $level]
    set_resistance $level [expr {$resistance * (1 + $step)}]
    lassign [worst_drop $net_name $level] drop
    set_resistance $level $resistance
    set share [expr {($drop - $base) / $step}]
    set total [expr {$total + $share}]
    puts $stream [format "%s %-3s %.3f mV" $net_name $level $share]
    flush $stream
  }
  if { $levels != {} } {
    puts $stream [format "%s sum %.3f mV" $net_name $total]
  }
}
close $stream
