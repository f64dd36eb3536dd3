# Slices 0 to 3 take the west half and 4 to 7 the east half, so that each half's
# 4 to 1 output arbiters stay on their own side of the middle cut. Column c holds
# slice 2c in the south row and slice 2c + 1 in the north row, and root port c
# crosses the south slice of column c.
set ::slice_slots {
  0 {0 south} 1 {0 north} 2 {1 south} 3 {1 north}
  4 {2 south} 5 {2 north} 6 {3 south} 7 {3 north}
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc slice_master {} {
  set master [[ord::get_db] findMaster filter_slice]
  if { $master == "NULL" } {
    utl::error FLW 901 "no filter_slice master is loaded"
  }
  return $master
}

# slice instances by their index, taken from the last number in the name
proc slice_instances {} {
  set master [slice_master]
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getMaster] != $master } {
      continue
    }
    if { ![regexp {(\d+)\D*$} [$inst getName] -> index] } {
      utl::error FLW 902 "slice [$inst getName] has no index in its name"
    }
    dict set slices [scan $index %d] $inst
  }
  if { [dict size $slices] != 8 } {
    utl::error FLW 903 "found [dict size $slices] filter_slice instances, expected 8"
  }
  return $slices
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] \
    [microns [$core xMax]] [microns [$core yMax]]]
}

proc slice_size {} {
  set master [slice_master]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# west and east edge of a slice column
# A slice's x is kept on the 48 nm M5 track pitch, so that its pins stay on the top's
# tracks, and is rounded inwards so that the outer columns stay inside the core.
proc column_span {column} {
  lassign [core_box] core_lx core_ly core_ux core_uy
  lassign [slice_size] width height
  set pitch [expr {($core_ux - $core_lx - $width) / 3.0}]
  set x [expr {($core_lx + $column * $pitch) / 0.048}]
  if { $column == 0 } {
    set x [expr {ceil($x - 1e-6) * 0.048}]
  } else {
    set x [expr {floor($x + 1e-6) * 0.048}]
  }
  return [list $x [expr {$x + $width}]]
}

# the band between the two rows of slices
proc band_box {} {
  lassign [core_box] core_lx core_ly core_ux core_uy
  lassign [slice_size] width height
  return [list $core_lx [expr {$core_ly + $height}] $core_ux [expr {$core_uy - $height}]]
}
