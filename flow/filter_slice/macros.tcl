set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]

proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names { a b } {
  return [string compare [$a getName] [$b getName]]
}

proc place_on_grid { inst x y orient } {
  set core [[ord::get_db_block] getCoreArea]
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set x [expr { [$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width }]
  set y [expr { [$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height }]
  $inst setOrient $orient
  $inst setLocation $x $y

  # the router reaches an M4 pin only along a track, so the macro steps up
  # by rows until its pins lie on the M4 grid
  set tech [[ord::get_db] getTech]
  set tracks [lsort -integer -unique [[[ord::get_db_block] findTrackGrid [$tech findLayer M4]] getGridY]]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] == "SIGNAL" } {
      break
    }
  }
  for { set step 0 } { $step < 16 } { incr step } {
    set pin [$iterm getBBox]
    if { [lsearch -sorted -integer $tracks [expr { ([$pin yMin] + [$pin yMax]) / 2 }]] >= 0 } {
      break
    }
    set y [expr { $y + $row_height }]
    $inst setLocation $x $y
  }
  if { $step == 16 } {
    error "[$inst getName]: no row puts its pins on the M4 tracks"
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts "[$inst getName] [[$inst getMaster] getName] $orient\
    ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]])\
    ([ord::dbu_to_microns [$box xMax]], [ord::dbu_to_microns [$box yMax]])"
}

# presence macros along the far (south) edge, whose pins lie on the left edge
# in R0 with the read data lowest. The pairs face each other across a logic
# channel (R180 MX, R180 MX), which turns the read data to the top, next to
# the compare logic. The middle two stand back to back and the outer two
# flush with the core, because a gap narrower than 14 um would hold rows
# without taps.
set presence [instances_of fakeram_256x64]
if { [llength $presence] != 4 } {
  error "expected 4 fakeram_256x64, found [llength $presence]"
}
set site_width [$site getWidth]
set ram_width [[[lindex $presence 0] getMaster] getWidth]
set ram_step [expr { (($ram_width + $site_width - 1) / $site_width) * $site_width }]

# the back-to-back pair keeps the M4 spacing between the two obstructions
set m4_spacing [[[[ord::get_db] getTech] findLayer M4] getSpacing]
if { $ram_step - $ram_width < $m4_spacing } {
  incr ram_step $site_width
}
set channel [expr { ([$core dx] - 2 * $ram_step - 2 * $ram_width) / 2 }]
set x0 [$core xMin]
set x1 [expr { $x0 + $ram_width + $channel }]
set x2 [expr { $x1 + $ram_step }]
set x3 [expr { [$core xMax] - $ram_width }]
set y0 [$core yMin]
place_on_grid [lindex $presence 0] $x0 $y0 R180
place_on_grid [lindex $presence 1] $x1 $y0 MX
place_on_grid [lindex $presence 2] $x2 $y0 R180
place_on_grid [lindex $presence 3] $x3 $y0 MX
puts "logic channels [ord::dbu_to_microns $channel] um wide"

# LRU macro above the middle pair, 8 um clear of the presence row
set lru [instances_of fakeram7_64x28]
if { [llength $lru] != 1 } {
  error "expected 1 fakeram7_64x28, found [llength $lru]"
}
set lru [lindex $lru 0]
set lru_x [expr { $x2 - [[$lru getMaster] getWidth] / 2 }]
set lru_y [expr { $y0 + [[[lindex $presence 0] getMaster] getHeight] + [ord::microns_to_dbu 8.0] }]
place_on_grid $lru $lru_x $lru_y R0
