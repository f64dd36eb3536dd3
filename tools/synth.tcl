# gatesyn tools/synth.tcl, with its settings in the environment (tools/tools.mk sets them)
#   SYNTH_TOP  SYNTH_FILES  SYNTH_LIBS  SYNTH_SDC  SYNTH_OUT
#   SYNTH_BLACKBOXES  SYNTH_DONT_USE  SYNTH_THREADS

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out
set_thread_count [setting SYNTH_THREADS 4]

# libraries: standard cells first, since the first sets the units, then the macros
foreach lib [setting SYNTH_LIBS] {
    read_liberty $lib
}
set_dont_use [setting SYNTH_DONT_USE]

# design
set boxes {}
foreach box [setting SYNTH_BLACKBOXES none] {
    if {$box ne "none"} {
        lappend boxes -blackbox $box
    }
}
read_rtl -top $top {*}$boxes [setting SYNTH_FILES]

# registers keep their names and polarity for the equivalence and RTL checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

link_design $top
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

synthesize -stages $out/stages -removed $out/removed.txt
write_netlist $out/$top.v
write_register_record $out/registers.tsv

# reports
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -digits 1 > $out/timing.rpt
report_wns -digits 1 >> $out/timing.rpt
report_tns -digits 1 >> $out/timing.rpt

# cells, flip-flops, latches, clock gates, macros and area in one line each
set handle [open $out/cells.rpt r]
set usage [read $handle]
close $handle
set counts [dict create cells 0 flops 0 latches 0 clock_gates 0 macros 0]
foreach {- count name} [regexp -all -inline -line {^\s*(\d+)\s+[\d.]+\s+(\S+)$} $usage] {
    if {$name eq "cells"} {
        continue
    }
    dict incr counts cells $count
    if {[regexp {^(DFF|SDF)} $name]} {
        dict incr counts flops $count
    } elseif {[regexp {^(DHL|DLL)} $name]} {
        dict incr counts latches $count
    } elseif {[regexp {^ICG} $name]} {
        dict incr counts clock_gates $count
    } elseif {![string match *_ASAP7_75t_* $name]} {
        dict incr counts macros $count
    }
}
set handle [open $out/stats.txt w]
dict for {name value} $counts {
    puts $handle [format "%-12s %d" $name $value]
}
set handle_area [open $out/area.rpt r]
regexp {area\s+([\d.]+)} [read $handle_area] -> area
close $handle_area
puts $handle [format "%-12s %.1f um2" area $area]
set slack [worst_slack -max]
if {$slack > 1e29} {
    puts $handle [format "%-12s %s" setup_slack "no timed path"]
} else {
    puts $handle [format "%-12s %.1f ps" setup_slack $slack]
}
close $handle
