source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CALIBRATION_ODB) $::env(CALIBRATION_SDC)
set signoff_spef $::env(CALIBRATION_SPEF)
set out [open $::env(CALIBRATION_REPORT) w]
set work [file rootname $::env(CALIBRATION_REPORT)]

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc report_line {stream args} {
  puts $stream [format {*}$args]
  puts [format {*}$args]
}

proc worst_slack_ps {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}

# wire capacitance (fF) and resistance (ohm) of the wanted nets in a SPEF, or of all with *
# With a copy file, the header and the wanted nets (or all the others) are written there too.
proc spef_totals {file wanted {copy ""} {others 0}} {
  set stream [open $file r]
  set names {}
  set scale_c 1.0
  set scale_r 1.0
  set totals {}
  set net ""
  set section ""
  set header 1
  if { $copy != "" } {
    set copy [open $copy w]
  }
  while { [gets $stream text] >= 0 } {
    if { $net == "" } {
      if { [regexp {^\*D_NET\s+(\S+)\s+(\S+)} $text -> key total] } {
        set header 0
        if { [dict exists $names $key] } {
          set key [dict get $names $key]
        }
        set name [plain_name $key]
        if { $wanted == "*" || [dict exists $wanted $name] != $others } {
          set net $name
          set capacitance [expr {$total * $scale_c}]
          set resistance 0.0
          set section ""
        }
      } elseif { [regexp {^(\*\d+)\s+(\S+)$} $text -> key name] } {
        dict set names $key $name
      } elseif { [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $text -> value unit] } {
        set scale_c [expr {$value * [dict get {FF 1.0 PF 1e3 NF 1e6} [string toupper $unit]]}]
      } elseif { [regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $text -> value unit] } {
        set scale_r [expr {$value * [dict get {OHM 1.0 KOHM 1e3} [string toupper $unit]]}]
      }
      if { $copy != "" && ($header || $net != "") } {
        puts $copy $text
      }
      continue
    }
    if { $copy != "" } {
      puts $copy $text
    }
    if { [string match {\*END*} $text] } {
      dict set totals $net [list $capacitance $resistance]
      set net ""
    } elseif { [string match {\*RES*} $text] } {
      set section res
    } elseif { [string match {\*CAP*} $text] } {
      set section cap
    } elseif { $section == "res" && [llength $text] >= 4 } {
      set resistance [expr {$resistance + [lindex $text 3] * $scale_r}]
    }
  }
  close $stream
  if { $copy != "" } {
    close $copy
  }
  if { [dict size $totals] == 0 } {
    utl::error FLW 931 "no net of the list found in $file"
  }
  return $totals
}

# routed length (um) of every net in a DEF's NETS section, by layer
proc def_lengths {file} {
  set stream [open $file r]
  set lengths {}
  set inside 0
  set net ""
  set units 1000.0
  while { [gets $stream text] >= 0 } {
    if { !$inside } {
      regexp {^UNITS DISTANCE MICRONS (\d+)} $text -> units
      if { [regexp {^NETS\s} $text] } {
        set inside 1
      }
      continue
    }
    if { [string match {END NETS*} $text] } {
      break
    }
    if { [regexp {^\s*-\s+(\S+)} $text -> name] } {
      set net [plain_name $name]
      continue
    }
    if { ![regexp {(?:ROUTED|NEW)\s+(\S+)\s+(.*)$} $text -> layer rest] } {
      continue
    }
    set length 0
    set x ""
    foreach {- px py} [regexp -all -inline {\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)} $rest] {
      if { $x == "" } {
        set x $px
        set y $py
        continue
      }
      set nx [expr {$px == "*" ? $x : $px}]
      set ny [expr {$py == "*" ? $y : $py}]
      incr length [expr {abs($nx - $x) + abs($ny - $y)}]
      set x $nx
      set y $ny
    }
    if { $length > 0 } {
      dict update lengths $net layers {
        dict incr layers $layer $length
      }
    }
  }
  close $stream
  if { [dict size $lengths] == 0 } {
    utl::error FLW 932 "no routed net in $file"
  }
  set result {}
  dict for {net layers} $lengths {
    dict for {layer length} $layers {
      dict set result $net $layer [expr {$length / $units}]
    }
  }
  return $result
}

proc net_length {lengths name} {
  set total 0.0
  foreach {layer length} [dict get $lengths $name] {
    set total [expr {$total + $length}]
  }
  return $total
}

# per-um values of the estimate and of each layer, as the platform gives them
proc platform_rc {} {
  set stream [open $::env(PLATFORM_DIR)/setRC.tcl r]
  set values {}
  foreach text [split [read $stream] \n] {
    if { [regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text -> r c] } {
      dict set values signal [list $r $c]
    } elseif { [regexp {set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text \
        -> layer r c] } {
      dict set values $layer [list $r $c]
    }
  }
  close $stream
  if { ![dict exists $values signal] } {
    utl::error FLW 933 "no set_wire_rc -signal line in the platform's setRC.tcl"
  }
  return $values
}

# wire and pin capacitance (fF) of each net at the slow corner
proc net_capacitance {nets} {
  set corner [sta::find_corner slow]
  set result {}
  dict for {name net} $nets {
    dict set result $name [list [expr {[$net wire_capacitance $corner max] * 1e15}] \
      [expr {[$net pin_capacitance $corner max] * 1e15}]]
  }
  return $result
}

set rc [platform_rc]
lassign [dict get $rc signal] signal_r signal_c
set lengths [def_lengths $::env(CALIBRATION_DEF)]

set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [plain_name [$net getName]] 1
}
if { [dict size $clock_nets] == 0 } {
  utl::error FLW 935 "no clock net found"
}

# sign-off extraction and the data nets of its worst paths
read_spef $signoff_spef
set signoff_slack [worst_slack_ps]
set path_count $::env(CALIBRATION_PATHS)
set paths [lrange [lsort -real -index 0 [lmap path [find_timing_paths -path_delay max -corner slow \
  -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] \
  { list [get_property $path slack] $path }]] 0 [expr {$path_count - 1}]]
set path_nets {}
foreach entry $paths {
  foreach point [get_property [lindex $entry 1] points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] != "input" } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net != "" } {
      set name [plain_name [get_full_name $net]]
      if { ![dict exists $clock_nets $name] } {
        dict set path_nets $name $net
      }
    }
  }
}
set signoff_cap [net_capacitance $path_nets]

# the placement estimate of the same wires
# With two corners the estimate is written once a corner, as NAME_CORNER.spef.
estimate_parasitics -placement -spef_file ${work}_estimate.spef
set estimate_slack [worst_slack_ps]
set estimate_cap [net_capacitance $path_nets]
set estimate_spef ${work}_estimate.spef
if { [file exists ${work}_estimate_slow.spef] } {
  set estimate_spef ${work}_estimate_slow.spef
}
set estimate_rc [spef_totals $estimate_spef $path_nets]
file delete {*}[glob -nocomplain ${work}_estimate*.spef]
set signoff_rc [spef_totals $signoff_spef $path_nets]
set clock_spef ${work}_clock.spef
spef_totals $signoff_spef $clock_nets $clock_spef

# sums over the path nets that all sources know
set upper_layers {M6 M7}
set nets {}
foreach name [dict keys $path_nets] {
  if { [dict exists $lengths $name] && [dict exists $signoff_rc $name] \
      && [dict exists $estimate_rc $name] } {
    lassign [dict get $signoff_cap $name] c_signoff pin
    lassign [dict get $estimate_cap $name] c_estimate
    set upper 0.0
    foreach {layer length} [dict get $lengths $name] {
      if { $layer in $upper_layers } {
        set upper [expr {$upper + $length}]
      }
    }
    dict set nets $name [list $c_signoff [lindex [dict get $signoff_rc $name] 1] \
      $c_estimate [lindex [dict get $estimate_rc $name] 1] $pin [net_length $lengths $name] \
      [expr {$c_estimate / $signal_c}] $upper]
  }
}
if { [dict size $nets] < 0.9 * [dict size $path_nets] } {
  utl::error FLW 934 "only [dict size $nets] of [dict size $path_nets] path nets found in the SPEF and DEF"
}

proc sums {nets} {
  set sum [dict create c_signoff 0.0 r_signoff 0.0 c_estimate 0.0 r_estimate 0.0 \
    elmore_signoff 0.0 elmore_estimate 0.0 routed 0.0 estimated 0.0 upper 0.0 count 0]
  dict for {name values} $nets {
    lassign $values c_signoff r_signoff c_estimate r_estimate pin routed estimated upper
    foreach {key value} [list c_signoff $c_signoff r_signoff $r_signoff c_estimate $c_estimate \
        r_estimate $r_estimate routed $routed estimated $estimated upper $upper \
        elmore_signoff [expr {$r_signoff * ($c_signoff / 2 + $pin) * 1e-3}] \
        elmore_estimate [expr {$r_estimate * ($c_estimate / 2 + $pin) * 1e-3}] count 1] {
      dict set sum $key [expr {[dict get $sum $key] + $value}]
    }
  }
  return $sum
}

proc ratio {sum key} {
  return [expr {[dict get $sum ${key}_signoff] / [dict get $sum ${key}_estimate]}]
}

proc report_sums {stream sum} {
  report_line $stream "%-32s %12s %12s %8s" "" estimate sign-off ratio
  foreach {label estimate signoff scale} {
    "wire length, um" estimated routed 1.0
    "wire capacitance, fF" c_estimate c_signoff 1.0
    "wire resistance, kohm" r_estimate r_signoff 1e-3
    "R (Cwire / 2 + Cpin), ps" elmore_estimate elmore_signoff 1.0
  } {
    set a [expr {[dict get $sum $estimate] * $scale}]
    set b [expr {[dict get $sum $signoff] * $scale}]
    report_line $stream "%-32s %12.1f %12.1f %8.3f" $label $a $b [expr {$b / $a}]
  }
  set c_estimate [expr {[dict get $sum c_estimate] / [dict get $sum estimated]}]
  set c_signoff [expr {[dict get $sum c_signoff] / [dict get $sum routed]}]
  set r_estimate [expr {[dict get $sum r_estimate] / [dict get $sum estimated] * 1e-3}]
  set r_signoff [expr {[dict get $sum r_signoff] / [dict get $sum routed] * 1e-3}]
  report_line $stream "%-32s %12.4f %12.4f %8.3f" "capacitance, fF per um" $c_estimate $c_signoff \
    [expr {$c_signoff / $c_estimate}]
  report_line $stream "%-32s %12.4f %12.4f %8.3f" "resistance, kohm per um" $r_estimate $r_signoff \
    [expr {$r_signoff / $r_estimate}]
}

report_line $out "worst %d endpoints, slack %.1f to %.1f ps with the sign-off extraction" \
  [llength $paths] [lindex $paths 0 0] [lindex $paths end 0]
report_line $out "data nets on their paths: %d, %d found in the SPEF, the estimate and the DEF" \
  [dict size $path_nets] [dict size $nets]
report_line $out ""
report_line $out "all these nets"
set sum [sums $nets]
report_sums $out $sum

report_line $out ""
report_line $out "%-14s %5s %9s %9s %7s %10s %10s %8s %8s %8s %8s" "routed length" nets \
  "est. um" "routed um" "on $upper_layers" "est. k/um" "s/o k/um" "est. f/um" "s/o f/um" \
  "est. ps" "s/o ps"
foreach {low high} {0 10 10 20 20 30 30 40 40 50 50 70 70 100 100 1e9} {
  set group {}
  dict for {name values} $nets {
    set routed [lindex $values 5]
    if { $routed >= $low && $routed < $high } {
      dict set group $name $values
    }
  }
  if { [dict size $group] == 0 } {
    continue
  }
  set part [sums $group]
  report_line $out "%-14s %5d %9.0f %9.0f %6.0f%% %10.4f %10.4f %8.4f %8.4f %8.1f %8.1f" \
    [expr {$high > 1e8 ? "$low um and up" : "$low to $high um"}] [dict get $part count] \
    [dict get $part estimated] [dict get $part routed] \
    [expr {100.0 * [dict get $part upper] / [dict get $part routed]}] \
    [expr {[dict get $part r_estimate] / [dict get $part estimated] * 1e-3}] \
    [expr {[dict get $part r_signoff] / [dict get $part routed] * 1e-3}] \
    [expr {[dict get $part c_estimate] / [dict get $part estimated]}] \
    [expr {[dict get $part c_signoff] / [dict get $part routed]}] \
    [dict get $part elmore_estimate] [dict get $part elmore_signoff]
}

# nets laid mostly on the upper layers
# The router moves a long net up to M6 and M7, whose resistance per um is a quarter of M2's.
# These nets carry the wire delay of the worst paths, and a short net's vias add little to it.
set long_nets {}
dict for {name values} $nets {
  if { [lindex $values 7] > 0.5 * [lindex $values 5] } {
    dict set long_nets $name $values
  }
}
set long_sum [sums $long_nets]
report_line $out ""
report_line $out "nets with more than half their length on $upper_layers"
report_sums $out $long_sum

set scale_c [ratio $long_sum c]
set scale_r [ratio $long_sum r]
set calibrated_r [expr {$signal_r * $scale_r}]
set calibrated_c [expr {$signal_c * $scale_c}]
set plain_r [expr {$signal_r * [ratio $sum r]}]
set plain_c [expr {$signal_c * [ratio $sum c]}]
report_line $out ""
report_line $out "scaled by all path nets:       set_wire_rc -signal -resistance %.4e -capacitance %.4e" \
  $plain_r $plain_c
report_line $out "scaled by the upper-layer nets: set_wire_rc -signal -resistance %.4e -capacitance %.4e" \
  $calibrated_r $calibrated_c

# every routed net by layer, with the platform's per-layer values
set layer_length {}
dict for {net layers} $lengths {
  dict for {layer length} $layers {
    if { ![dict exists $layer_length $layer] } {
      dict set layer_length $layer 0.0
    }
    dict set layer_length $layer [expr {[dict get $layer_length $layer] + $length}]
  }
}
set all_rc [spef_totals $signoff_spef *]
set all_c 0.0
set all_r 0.0
set all_length 0.0
dict for {name values} $all_rc {
  if { [dict exists $lengths $name] } {
    set all_c [expr {$all_c + [lindex $values 0]}]
    set all_r [expr {$all_r + [lindex $values 1]}]
    set all_length [expr {$all_length + [net_length $lengths $name]}]
  }
}
report_line $out ""
report_line $out "%-6s %12s %7s %12s %12s" layer "length, um" share "kohm/um" "fF/um"
set layer_c 0.0
set layer_r 0.0
foreach layer [lsort [dict keys $layer_length]] {
  set length [dict get $layer_length $layer]
  lassign {0 0} r c
  if { [dict exists $rc $layer] } {
    lassign [dict get $rc $layer] r c
  }
  set layer_c [expr {$layer_c + $c * $length}]
  set layer_r [expr {$layer_r + $r * $length}]
  report_line $out "%-6s %12.0f %6.1f%% %12.4e %12.4e" $layer $length \
    [expr {100.0 * $length / $all_length}] $r $c
}
report_line $out "every routed net, %.0f um: sign-off %.4e kohm/um and %.4f fF/um, by the layers' values %.4e kohm/um and %.4f fF/um" \
  $all_length [expr {$all_r / $all_length * 1e-3}] [expr {$all_c / $all_length}] \
  [expr {$layer_r / $all_length}] [expr {$layer_c / $all_length}]

# the routed top with each wire model, and the clock's and the data's share of the difference
set data_spef ${work}_data.spef
spef_totals $signoff_spef $clock_nets $data_spef 1
estimate_parasitics -placement
read_spef $clock_spef
set clock_only_slack [worst_slack_ps]
estimate_parasitics -placement
read_spef $data_spef
set data_only_slack [worst_slack_ps]
file delete $data_spef

set_wire_rc -signal -resistance $plain_r -capacitance $plain_c
estimate_parasitics -placement
set plain_slack [worst_slack_ps]
set_wire_rc -signal -resistance $calibrated_r -capacitance $calibrated_c
estimate_parasitics -placement
set calibrated_slack [worst_slack_ps]
read_spef $clock_spef
set calibrated_clock_slack [worst_slack_ps]
file delete $clock_spef

report_line $out ""
report_line $out "routed top, worst setup slack at the slow corner"
report_line $out "%-34s %-22s %9s" "data nets" "clock nets" "slack, ps"
foreach {data clock slack} [list \
    "sign-off extraction" "sign-off extraction" $signoff_slack \
    "sign-off extraction" estimate $data_only_slack \
    estimate "sign-off extraction" $clock_only_slack \
    estimate estimate $estimate_slack \
    "estimate, all path nets' values" estimate $plain_slack \
    "estimate, upper-layer values" estimate $calibrated_slack \
    "estimate, upper-layer values" "sign-off extraction" $calibrated_clock_slack] {
  report_line $out "%-34s %-22s %9.1f" $data $clock $slack
}
close $out
