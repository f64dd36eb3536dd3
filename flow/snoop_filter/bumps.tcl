read_db $::env(RESULTS_DIR)/2_floorplan.odb
source [file join [file dirname [info script]] layout.tcl]

# Supply bumps stand in a checkerboard of 37.8 um, so each rail's bumps are 53 um apart.
# The pitch is three and a half M9 periods: a bump column over a VDD strap is followed by
# one over a VSS strap, and every 16 um pad covers two straps of its own net.
set bump_pitch 37.8
set pad_half 8.0
set point_step 6.0

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set columns [expr {int($die_width / $bump_pitch)}]
set rows [expr {int($die_height / $bump_pitch)}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

# M9 straps of each net, by centre and extent
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "M9" } {
        continue
      }
      lappend straps($net_name) [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [$box yMin]] [microns [$box yMax]]]
    }
  }
}

# first bump column on the VDD strap nearest to a centred array
set x_wanted [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set x0 [lindex [lsort -real -index 0 [lmap strap $straps(VDD) {
  list [expr {abs([lindex $strap 0] - $x_wanted)}] [lindex $strap 0]
}]] 0 1]

# feed points on the bump's own straps under its pad
set points(VDD) {}
set points(VSS) {}
set bumps(VDD) 0
set bumps(VSS) 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $column * $bump_pitch}]
    set y [expr {$y0 + $row * $bump_pitch}]
    incr bumps($net_name)
    foreach strap $straps($net_name) {
      lassign $strap strap_x strap_low strap_high
      if { abs($strap_x - $x) > $pad_half } {
        continue
      }
      foreach step {-1 0 1} {
        set point_y [expr {$y + $step * $point_step}]
        if { $point_y > $strap_low && $point_y < $strap_high } {
          lappend points($net_name) [list $strap_x $point_y]
        }
      }
    }
  }
}

set stream [open $::env(BUMPS_FILE) w]
puts $stream "# supply bumps of snoop_filter, $bump_pitch um checkerboard, feed points on the M9"
puts $stream "# straps under each 16 um pad; written by make top-bumps from the power grid"
puts $stream "\[power\]"
foreach net_name {VDD VSS} {
  puts $stream "sources.$net_name = \["
  foreach point $points($net_name) {
    puts $stream [format "  \[\"M9\", %.3f, %.3f\]," {*}$point]
  }
  puts $stream "\]"
  utl::info FLW 950 [format "%s: %d bumps, %d feed points" $net_name $bumps($net_name) \
    [llength $points($net_name)]]
}
close $stream

# the same points as sources for the flow's own drop analysis
foreach net_name {VDD VSS} {
  set stream [open $::env(RESULTS_DIR)/bumps_$net_name.csv w]
  foreach point $points($net_name) {
    puts $stream [format "%.3f, %.3f, 1.6, %s" {*}$point \
      [expr {$net_name == "VDD" ? $::env(BUMPS_VOLTAGE) : 0}]]
  }
  close $stream
}
