set block [ord::get_db_block]

# The M4 pins leave each presence macro through the first microns of its
# channel, so cells there are held to a lower density (hold buffers still
# fit). The strip starts past the row ends' endcaps, and it is cut back at a
# tap column, because the detailed placer rejects fixed cells under a
# blockage. The LRU macro gets none, since the tap column beside it would
# fall inside.
set taps {}
foreach inst [$block getInsts] {
  if { [string match TAPCELL* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    lappend taps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}

lassign $::env(SLICE_PIN_FACE) face_from face_to
set face_from [ord::microns_to_dbu $face_from]
set face_to [ord::microns_to_dbu $face_to]
foreach macro [$block getInsts] {
  if { [[$macro getMaster] getName] != "fakeram_256x64" } {
    continue
  }
  set box [$macro getBBox]
  set east_pins [expr { [$macro getOrient] in {MY R180} }]
  if { $east_pins } {
    set near_x [expr { [$box xMax] + $face_from }]
    set far_x [expr { [$box xMax] + $face_to }]
  } else {
    set near_x [expr { [$box xMin] - $face_from }]
    set far_x [expr { [$box xMin] - $face_to }]
  }
  foreach tap $taps {
    lassign $tap tap_x0 tap_x1 tap_y0 tap_y1
    if { $tap_y1 <= [$box yMin] || $tap_y0 >= [$box yMax] } {
      continue
    }
    if { $east_pins && $tap_x1 > $near_x && $tap_x0 < $far_x } {
      set far_x $tap_x0
    } elseif { !$east_pins && $tap_x0 < $near_x && $tap_x1 > $far_x } {
      set far_x $tap_x1
    }
  }
  set face [odb::dbBlockage_create $block [expr { min($near_x, $far_x) }] [$box yMin] \
    [expr { max($near_x, $far_x) }] [$box yMax]]
  $face setMaxDensity $::env(SLICE_PIN_FACE_DENSITY)
  puts "[$macro getName] pin face [ord::dbu_to_microns [expr { abs($far_x - $near_x) }]] um wide"
}
