source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] layout.tcl]
set reports $::env(REPORTS_DIR)

# placed timing at the slow corner
estimate_parasitics -placement
report_tns -digits 1 > $reports/top_place_timing.rpt
report_wns -digits 1 >> $reports/top_place_timing.rpt
report_worst_slack -max -digits 1 >> $reports/top_place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout capacitance} \
  -digits 1 >> $reports/top_place_timing.rpt

# where the worst paths run
# Each line gives the slack, the path's start and end, their distance in um, and the
# share of the arrival spent in wires, so that long band paths stand apart from deep logic.
proc pin_location {pin} {
  set block [ord::get_db_block]
  set name [get_full_name $pin]
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if { $inst == "NULL" } {
    set bterm [$block findBTerm $name]
    lassign [$bterm getFirstPinLocation] ok x y
    return [list [microns $x] [microns $y]]
  }
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc wire_delay {path} {
  set wire 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { $previous != "" && [get_property $pin direction] == "input" } {
      set wire [expr {$wire + $arrival - $previous}]
    }
    set previous $arrival
  }
  return $wire
}

set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100 \
  -endpoint_path_count 1 -sort_by_slack]
set stream [open $reports/top_place_paths.rpt w]
puts $stream [format "%8s %8s %6s %6s  %s" slack arrival dist wire% "start -> end"]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  lassign [pin_location $start] x1 y1
  lassign [pin_location $end] x2 y2
  set arrival [get_property $path arrival]
  set share [expr {$arrival > 0 ? 100.0 * [wire_delay $path] / $arrival : 0}]
  puts $stream [format "%8.1f %8.1f %6.0f %6.0f  %s (%.0f %.0f) -> %s (%.0f %.0f)" \
    [get_property $path slack] $arrival [expr {abs($x2 - $x1) + abs($y2 - $y1)}] $share \
    [get_full_name $start] $x1 $y1 [get_full_name $end] $x2 $y2]
}
close $stream

# congestion estimate
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $reports/top_place_congestion.rpt \
  -guide_file $::env(RESULTS_DIR)/top_place.guide

# horizontal tracks across the band, cut by cut
# For every gcell column the usage and capacity of M2, M4 and M6 are summed over the band's
# height; the profile shows whether the middle cut carries what the band was sized for.
set grid [[ord::get_db_block] getGCellGrid]
set tech [[ord::get_db] getTech]
set xs [$grid getGridX]
set ys [$grid getGridY]
lassign [band_box] band_lx band_ly band_ux band_uy
set band_rows {}
for {set j 0} {$j < [llength $ys]} {incr j} {
  set y [microns [lindex $ys $j]]
  if { $y >= $band_ly && $y < $band_uy } {
    lappend band_rows $j
  }
}
set stream [open $reports/top_place_cuts.rpt w]
puts $stream [format "%8s %7s %7s %7s %6s" x_um M2 M4 M6 used%]
set worst_ratio 0.0
for {set i 0} {$i < [llength $xs]} {incr i} {
  set used 0
  set capacity 0
  set line [format "%8.1f" [microns [lindex $xs $i]]]
  foreach name {M2 M4 M6} {
    set layer [$tech findLayer $name]
    set layer_used 0
    foreach j $band_rows {
      incr layer_used [expr {int([$grid getUsage $layer $i $j])}]
      incr capacity [expr {int([$grid getCapacity $layer $i $j])}]
    }
    incr used $layer_used
    append line [format " %7d" $layer_used]
  }
  set ratio [expr {$capacity > 0 ? 100.0 * $used / $capacity : 0}]
  if { $ratio > $worst_ratio } {
    set worst_ratio $ratio
    set worst_x [microns [lindex $xs $i]]
    set worst_used $used
    set worst_capacity $capacity
  }
  if { $i % 20 == 0 } {
    puts $stream [format "%s %6.1f" $line $ratio]
  }
}
close $stream
utl::info FLW 921 [format "worst band cut at x %.1f um: %d of %d horizontal tracks, %.1f %%" \
  $worst_x $worst_used $worst_capacity $worst_ratio]

# gcells over their capacity, by layer
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  set over 0
  set total 0
  for {set i 0} {$i < [llength $xs]} {incr i} {
    for {set j 0} {$j < [llength $ys]} {incr j} {
      set capacity [$grid getCapacity $layer $i $j]
      if { $capacity > 0 } {
        incr total
        if { [$grid getUsage $layer $i $j] > $capacity } {
          incr over
        }
      }
    }
  }
  utl::info FLW 922 [format "%s: %d of %d gcells over capacity" $name $over $total]
}

# utilization of the band
lassign [band_box] band_lx band_ly band_ux band_uy
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] == "CORE_WELLTAP" } {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set band_area [expr {($band_ux - $band_lx) * ($band_uy - $band_ly)}]
utl::info FLW 920 [format "band %.1f x %.2f um, cells %.0f um2, %.1f %% of the band" \
  [expr {$band_ux - $band_lx}] [expr {$band_uy - $band_ly}] $cell_area \
  [expr {100.0 * $cell_area / $band_area}]]

# placed timing after setup repair
# The layout repairs setup only after the clock tree, so the placed slack above counts long
# unbuffered wires that that repair will mend. The same repair is run here in memory and not
# written back; its figure says whether the placement can close, not the routed slack.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -repair_tns 100
estimate_parasitics -placement
report_tns -digits 1 > $reports/top_place_repaired.rpt
report_wns -digits 1 >> $reports/top_place_repaired.rpt
report_worst_slack -max -digits 1 >> $reports/top_place_repaired.rpt
report_worst_slack -min -digits 1 >> $reports/top_place_repaired.rpt

# repaired placement with the routed wires' values
# The router lays the long nets on M6 and M7, where the platform's single value overstates their
# resistance by half, and these nets carry the wire delay of the worst paths. The values were
# measured by wire_calibration.tcl on the routed top of run release, over the data nets of its
# 300 worst endpoints that run more than half their length on M6 and M7, against the sign-off
# extraction at SS. Repair above keeps the flow's values, as the repair after the tree does.
set_wire_rc -signal -resistance 2.0781e-02 -capacitance 1.8667e-01
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/top_place_predicted.rpt
report_tns -digits 1 >> $reports/top_place_predicted.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -format end -digits 1 \
  >> $reports/top_place_predicted.rpt
report_checks -corner slow -path_delay max -fields {capacitance} -digits 1 \
  >> $reports/top_place_predicted.rpt
