source [file join [file dirname [info script]] layout.tcl]

# south row with pins up, north row mirrored so that its pins face the band
lassign [core_box] core_lx core_ly core_ux core_uy
lassign [slice_size] width height
dict for {index inst} [slice_instances] {
  lassign [dict get $::slice_slots $index] column row
  lassign [column_span $column] x
  if { $row == "south" } {
    place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_uy - $height}]] \
      -orientation MX
  }
}

foreach inst [dict values [slice_instances]] {
  set box [$inst getBBox]
  utl::info FLW 910 [format "%s %s at %.3f %.3f %s" [$inst getName] \
    [[$inst getMaster] getName] [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
}
