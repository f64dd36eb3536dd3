
set failures 0

proc verdict { ok name detail } {
  global failures
  if { !$ok } {
    incr failures
  }
  puts [format "%-4s %-22s %s" [expr { $ok ? "PASS" : "FAIL" }] $name $detail]
}

proc read_settings { path } {
  set settings {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^\s*(export\s+)?([A-Z0-9_]+)\s*[?:]?=(.*)$} $line -> export name value] } {
      dict set settings $name [string trim $value]
    }
  }
  close $file
  return $settings
}

proc setting { name } {
  global settings
  if { [dict exists $settings $name] } {
    return [dict get $settings $name]
  }
  return ""
}

proc um { dbu } {
  return [ord::dbu_to_microns $dbu]
}

proc um2 { dbu2 } {
  return [expr { $dbu2 / double([ord::microns_to_dbu 1.0]) ** 2 }]
}

set settings [read_settings $::env(SLICE_SETTINGS)]
if { [file extension $::env(SLICE_CHECKED)] == ".odb" } {
  read_db $::env(SLICE_CHECKED)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(SLICE_CHECKED)
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
puts "checking $::env(SLICE_CHECKED) against $::env(SLICE_SETTINGS)"

# routing layers
set top_level 6
verdict [expr { [setting MIN_ROUTING_LAYER] == "M2" && [setting MAX_ROUTING_LAYER] == "M6" }] \
  "routing layers" "settings [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], M2 to M6 wanted"
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_level } {
        lappend high [$net getName]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_level } {
        lappend high [$bterm getName]
      }
    }
  }
}
verdict [expr { [llength $high] == 0 }] "layers used" \
  "[llength [lsort -unique $high]] nets or pins above M6 [lrange [lsort -unique $high] 0 4]"

# utilization: cells, taps and macros over the core
set used 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_SPACER CORE_ANTENNACELL} } {
    continue
  }
  set used [expr { $used + [$master getWidth] * [$master getHeight] }]
  if { [$master isBlock] } {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr { 100.0 * $used / ([$core dx] * [$core dy]) }]
verdict [expr { abs($utilization - 52.0) <= 3.0 }] utilization \
  [format "%.1f%% of %.0f um2 (%d cells, %d macros), 52 +- 3 wanted" $utilization \
    [um2 [expr { [$core dx] * [$core dy] }]] [llength $cells] [llength $macros]]

# every supply pin on its net, and each grid in one piece
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr floating
    }
  }
}
set grid_ok 1
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } connected] || !$connected } {
    set grid_ok 0
  }
}
verdict [expr { $floating == 0 && $grid_ok }] "supply connection" \
  "$floating supply pins off their net, grids [expr { $grid_ok ? "connected" : "broken" }]"

# keep-outs around the macros
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
verdict [expr { $halo_x ne "" && $halo_y ne "" && $halo_x >= 2 && $halo_y >= 2 }] "macro halo setting" \
  "x $halo_x y $halo_y um, 2 um or more wanted"
if { $halo_x eq "" } { set halo_x 0 }
if { $halo_y eq "" } { set halo_y 0 }
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr { [$box xMin] - [ord::microns_to_dbu $halo_x] }]
  set x1 [expr { [$box xMax] + [ord::microns_to_dbu $halo_x] }]
  set y0 [expr { [$box yMin] - [ord::microns_to_dbu $halo_y] }]
  set y1 [expr { [$box yMax] + [ord::microns_to_dbu $halo_y] }]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if { [$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1 } {
      incr intruders
    }
  }
}
verdict [expr { $intruders == 0 }] "macro keep-outs" "$intruders cells inside a macro's halo"

# the fakerams' pins lie on their west edge in R0
proc pin_side { macro } {
  return [expr { [$macro getOrient] in {MY R180 MYR90 R270} ? "east" : "west" }]
}

# lower density in front of each presence macro's pin face
set faced 0
foreach macro $macros {
  if { [[$macro getMaster] getName] != "fakeram_256x64" } {
    continue
  }
  set box [$macro getBBox]
  set face_x [expr { [pin_side $macro] == "east" ? [$box xMax] : [$box xMin] }]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    set near [expr { min(abs([$area xMin] - $face_x), abs([$area xMax] - $face_x)) }]
    if { $near < [ord::microns_to_dbu 3.0] && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]
         && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] <= 50 } {
      incr faced
      break
    }
  }
}
verdict [expr { $faced == 4 }] "pin face density" "$faced of 4 presence macros with a partial blockage of 50% or less on the pin face"

# macros: presence row on the far edge in facing pairs, LRU above it
proc by_x { a b } {
  return [expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }]
}
set presence {}
set lru {}
foreach macro $macros {
  switch [[$macro getMaster] getName] {
    fakeram_256x64 { lappend presence $macro }
    fakeram7_64x28 { lappend lru $macro }
  }
}
set presence [lsort -command by_x $presence]
set orients [lmap macro $presence { $macro getOrient }]
set sides [lmap macro $presence { pin_side $macro }]
set row_ok [expr { [llength $presence] == 4 && $sides == {east west east west} }]
foreach macro $presence {
  if { [[$macro getBBox] yMin] != [$core yMin] } {
    set row_ok 0
  }
}
verdict $row_ok "presence row" \
  "pins face $sides ($orients) west to east, east west east west on the core's south edge wanted"
set flush_ok [expr { [llength $presence] == 4
  && [[lindex $presence 0] getBBox] ne "" && [[[lindex $presence 0] getBBox] xMin] == [$core xMin]
  && [$core xMax] - [[[lindex $presence 3] getBBox] xMax] < [$site getWidth] }]
# a gap within both halos holds no rows, and one of 14 um gets its taps,
# while the two macros' M4 obstructions keep their spacing
set gaps {}
set m4_spacing [[[[ord::get_db] getTech] findLayer M4] getSpacing]
for { set i 1 } { $i < [llength $presence] } { incr i } {
  set gap [expr { [[[lindex $presence $i] getBBox] xMin] - [[[lindex $presence $i-1] getBBox] xMax] }]
  lappend gaps [um $gap]
  if { ($gap >= [ord::microns_to_dbu [expr { 2 * $halo_x }]] && $gap < [ord::microns_to_dbu 14.0])
       || $gap < $m4_spacing } {
    set flush_ok 0
  }
}
verdict $flush_ok "macro gaps" \
  "gaps $gaps um: each from the M4 spacing to twice the halo, or 14 um and more, outer macros flush"
set lru_ok [expr { [llength $lru] == 1 && [[lindex $lru 0] getOrient] in {R0 MY MX R180}
  && [[[lindex $lru 0] getBBox] yMin] >= [[[lindex $presence 0] getBBox] yMax] }]
verdict $lru_ok "lru macro" "between the presence row and the pin edge, pins on a side edge"
set grid_ok 1
foreach macro $macros {
  set box [$macro getBBox]
  if { ([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]
       || [$macro getPlacementStatus] ni {FIRM LOCKED} } {
    set grid_ok 0
  }
}
verdict $grid_ok "macro grid" "every macro fixed on the placement grid"

# pins: signals on the north edge, clock in its middle, supplies on M6
set off_edge {}
set supply_ok 1
foreach bterm [$block getBTerms] {
  set supply [expr { [$bterm getSigType] in {POWER GROUND} }]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if { $supply } {
        if { [[$box getTechLayer] getName] != "M6" } {
          set supply_ok 0
        }
      } elseif { [$box yMax] != [$die yMax] } {
        lappend off_edge [$bterm getName]
      }
    }
  }
}
verdict [expr { [llength $off_edge] == 0 }] "pin side" \
  "[llength $off_edge] signal pins off the north edge [lrange $off_edge 0 4]"
verdict $supply_ok "supply pins" "on M6"
set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set clock_offset [expr { abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2) }]
verdict [expr { $clock_offset < 0.02 * [$die dx] }] "clock pin" "[um $clock_offset] um from the middle of the north edge"

# scan chains
proc excluded { name } {
  foreach pattern [setting SLICE_SCAN_EXCLUDE] {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc is_buffer { inst } {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_inverter { inst } {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [is_buffer $driver] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the loads of a net through buffers and inverters
proc loads_through_buffers { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" } {
        lappend found {*}[loads_through_buffers $output]
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

set scan_flops {}
set plain_flops {}
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if { [string match SDFH* $master_name] } {
    lappend scan_flops $inst
  } elseif { [regexp {^(DFF|SDF)} $master_name] && ![excluded [$inst getName]] } {
    lappend plain_flops [$inst getName]
  }
}
verdict [expr { [llength $plain_flops] == 0 }] "scan replacement" \
  "[llength $scan_flops] scan flops, [llength $plain_flops] other flops besides synchronizers [lrange $plain_flops 0 3]"

set chain_count [setting SLICE_SCAN_CHAINS]
verdict [expr { $chain_count == 4 }] "scan chain setting" "$chain_count chains, 4 wanted"
set lengths {}
set chained 0
set chain_faults {}
for { set chain 0 } { $chain < 4 } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [expr { $scan_in eq "NULL" ? "NULL" : [$scan_in getNet] }]
  set length 0
  set roots {}
  set last ""
  set ended 0
  while { $net != "NULL" && $length <= [llength $scan_flops] } {
    set next "NULL"
    foreach load [loads_through_buffers $net] {
      if { [string match *dbBTerm* $load] } {
        if { [$load getName] == "scan_out\[$chain\]" } {
          set ended 1
        }
      } elseif { [[$load getMTerm] getName] == "SI" } {
        set flop [$load getInst]
        if { [excluded [$flop getName]] } {
          lappend chain_faults "chain $chain holds synchronizer [$flop getName]"
        }
        dict set roots [clock_root $flop] 1
        set last $flop
        incr length
        set next [[$flop findITerm QN] getNet]
      }
    }
    if { $ended } {
      break
    }
    set net $next
  }
  if { !$ended } {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
  }
  if { [dict size $roots] > 1 } {
    lappend chain_faults "chain $chain mixes clocks [dict keys $roots]"
  }
  lappend lengths $length
  incr chained $length
}
set spread [expr { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] }]
set about [expr { [tcl::mathfunc::min {*}$lengths] >= 1200 && [tcl::mathfunc::max {*}$lengths] <= 1600 }]
verdict [expr { [llength $chain_faults] == 0 }] "scan chain paths" \
  "each from scan_in to scan_out on one clock, no synchronizer [lrange $chain_faults 0 3]"
verdict [expr { $chained == [llength $scan_flops] && $spread <= 1 && $about }] "scan chain lengths" \
  "$lengths flops ($chained of [llength $scan_flops] scan flops), 1,200 to 1,600 each and balanced wanted"

# scan enable reaches every SE pin through a buffer tree, each pin with
# scan_en's own polarity
set enable_loads 0
set inverted_loads 0
set widest 0
set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
while { [llength $pending] } {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  set fanout 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      lappend pending [list [[$inst findITerm Y] getNet] [expr { $inverted ^ [is_inverter $inst] }]]
    } elseif { [[$iterm getMTerm] getName] in {SE} } {
      incr enable_loads
      incr inverted_loads $inverted
    }
  }
  set widest [expr { max($widest, $fanout) }]
}
verdict [expr { $enable_loads >= [llength $scan_flops] && $widest <= 32 && $inverted_loads == 0 }] \
  "scan enable tree" \
  "$enable_loads enable pins, $inverted_loads of them inverted, widest net $widest loads (32 at most)"

puts "$failures checks failed"
if { $failures } {
  exit 1
}
