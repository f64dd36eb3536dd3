source [file join [file dirname [info script]] layout.tcl]

# core_clk trunk
# core_clk enters on the west edge at the band's middle. A spine runs east to the middle
# of the band, splits to the middle of each half and again to a tap at each slice column,
# so that every tap is the same 460 um of wire and five buffers from the pin. Each tap
# drives the clock pins of the two slices of its column and one root buffer for the top's
# registers nearest to it. The tree builder grows a tree under each root only and leaves
# the trunk and the slices' pins as they are; after the build the roots are delayed to the
# slices' mean insertion delay.
# The trunk's few buffers are LVT, which takes about a fifth off each stage at the slow
# corner for a negligible leakage.
set ::clock_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set repeater_distance 135.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [band_box] band_lx band_ly band_ux band_uy
set trunk_y [expr {($band_ly + $band_uy) / 2}]

proc row_at {y} {
  set block [ord::get_db_block]
  set y [expr {round($y * [$block getDbUnitsPerMicron])}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $y >= [$box yMin] && $y < [$box yMax] } {
      return $row
    }
  }
  utl::error FLW 970 "no row at y [microns $y]"
}

proc clock_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::clock_master $name]
  set row [row_at $y]
  lassign [$row getOrigin] row_x row_y
  set site [[$row getSite] getWidth]
  set x [expr {$row_x + round(($x * [$block getDbUnitsPerMicron] - $row_x) / $site) * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
  # A net named as its driver is read back from SPEF without its loads' wires.
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  lappend ::trunk_nets ${name}_net
  return $net
}

set port_net [[$block findBTerm core_clk] getNet]
set loads [$port_net getITerms]
set ::trunk_nets {}

# tap places at the column centres, branch points between them
set taps {}
foreach column {0 1 2 3} {
  lassign [column_span $column] x1 x2
  lappend taps [expr {($x1 + $x2) / 2}]
}
set middle [expr {([lindex $taps 0] + [lindex $taps 3]) / 2}]
set west_branch [expr {([lindex $taps 0] + [lindex $taps 1]) / 2}]
set east_branch [expr {([lindex $taps 2] + [lindex $taps 3]) / 2}]

# spine from the pin to the middle, with a buffer at the pin to take the port's
# weak driver off the long wire
set net [clock_buffer clk_entry [expr {$band_lx + 1.0}] $trunk_y $port_net]
set stages [expr {int(ceil(($middle - $band_lx) / $repeater_distance))}]
for {set stage 1} {$stage < $stages} {incr stage} {
  set x [expr {$band_lx + ($middle - $band_lx) * $stage / $stages}]
  set net [clock_buffer clk_spine_$stage $x $trunk_y $net]
}
# branches and taps, each half driven by a buffer of its own at the middle
set west_middle [clock_buffer clk_middle_west $middle $trunk_y $net]
set east_middle [clock_buffer clk_middle_east $middle $trunk_y $net]
set west_net [clock_buffer clk_branch_west $west_branch $trunk_y $west_middle]
set east_net [clock_buffer clk_branch_east $east_branch $trunk_y $east_middle]
set tap_nets {}
foreach column {0 1 2 3} branch [list $west_net $west_net $east_net $east_net] {
  lappend tap_nets [clock_buffer clk_tap_$column [lindex $taps $column] $trunk_y $branch]
}

# a root for the top's registers beside each tap
set root_nets {}
foreach column {0 1 2 3} tap_net $tap_nets {
  lappend root_nets [clock_buffer clk_root_$column [expr {[lindex $taps $column] + 2.0}] \
    $trunk_y $tap_net]
}

# Slice clock pins go straight to the tap of their column, every other load of the pin to
# that column's root, split at the channels' middles.
foreach iterm $loads {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set column 0
  for {set next 1} {$next < 4} {incr next} {
    lassign [column_span $next] next_x1
    lassign [column_span [expr {$next - 1}]] previous_x1 previous_x2
    if { $x > ($previous_x2 + $next_x1) / 2 } {
      set column $next
    }
  }
  $iterm disconnect
  if { [[$inst getMaster] isBlock] } {
    $iterm connect [lindex $tap_nets $column]
  } else {
    $iterm connect [lindex $root_nets $column]
  }
}
global_connect

# Trees behind the clock gates are built first, so that the roots' trees see their delay
# and balance the ungated registers against them; the roots and reg_clk follow in the
# flow's own step.
set gated_nets {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set gated [[$inst findITerm GCLK] getNet]
    if { $gated != "NULL" } {
      lappend gated_nets [$gated getName]
    }
  }
}
set_dont_touch [get_nets [lrange $::trunk_nets 0 end-4]]
set_wire_rc -clock -layer M5
set tree_args [list -buf_list {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R} \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40]
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_args

set tree_nets [lmap net $root_nets {$net getName}]
lappend tree_nets [[[$block findBTerm reg_clk] getNet] getName]
set ::env(CTS_ARGS) [list -clk_nets $tree_nets {*}$tree_args]
utl::info FLW 971 [format "core_clk trunk: %d buffers, taps at %s, %d gated nets" \
  [llength $::trunk_nets] [join [lmap x $taps {format %.1f $x}] " "] [llength $gated_nets]]
