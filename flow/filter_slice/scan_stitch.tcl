set block [ord::get_db_block]
set chains $::env(SLICE_SCAN_CHAINS)

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# the port at the root of a clock pin, through buffers, inverters and clock gates
proc clock_root { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|HB|ICG)} $master_name -> kind] } {
      set input [$inst findITerm [expr { $kind == "ICG" ? "CLK" : "A" }]]
      set net [$input getNet]
    } else {
      return ""
    }
  }
  return ""
}

# flops of one stripe in a U: down the west half and up the east half,
# snaking across bands of 20 rows
proc order_stripe { flops } {
  set band [ord::microns_to_dbu 5.4]
  set by_x [lsort -integer -index 1 $flops]
  set half [expr { [llength $by_x] / 2 }]
  set ordered {}
  foreach side {west east} part [list [lrange $by_x 0 [expr { $half - 1 }]] [lrange $by_x $half end]] {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set row [expr { $y / $band }]
      set step [expr { $side == "west" ? -$row : $row }]
      set across [expr { ($row % 2) ? -$x : $x }]
      lappend keyed [list $step $across $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $item 2]
    }
  }
  return $ordered
}

proc load_count { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# the tie cell (and port buffer) that held a scan output at 0
proc remove_unloaded { net } {
  if { $net == "NULL" || [load_count $net] > 0 } {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if { [$pin isInputSignal] && [$pin getNet] != "NULL" } {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

# a buffer at the port, so that the port sees one known driver or load
proc port_buffer { bterm input output } {
  set block [ord::get_db_block]
  set name "[string map {[ _ ] {}} [$bterm getName]]_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SLICE_SCAN_BUFFER)] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  $buffer setLocation [$pin xMin] [expr { [[$block getCoreArea] yMax] - 2 * $row_height }]
  $buffer setPlacementStatus PLACED
}

set flops {}
set roots {}
foreach inst [$block getInsts] {
  if { [string match "$::env(SLICE_SCAN_MASTER)*" [[$inst getMaster] getName]] } {
    lassign [center $inst] x y
    lappend flops [list $inst $x $y]
    dict set roots [clock_root [$inst findITerm CLK]] 1
  }
}
if { [dict size $roots] != 1 } {
  error "scan flops have [dict size $roots] clock roots ([dict keys $roots]), one expected"
}

# stripes of equal flop count, west to east, one chain each
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set first 0
set serial 0
for { set chain 0 } { $chain < $chains } { incr chain } {
  set last [expr { ($chain + 1) * $total / $chains - 1 }]
  set order [order_stripe [lrange $flops $first $last]]
  set first [expr { $last + 1 }]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  if { [$scan_in getNet] == "NULL" } {
    $scan_in connect [odb::dbNet_create $block "scan_in_$chain"]
  }
  port_buffer $scan_in [$scan_in getNet] $net

  set length 0
  set previous [center [lindex [$scan_in getBPins] 0]]
  foreach inst $order {
    lassign [center $inst] x y
    set length [expr { $length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1]) }]
    set previous [list $x $y]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_chain_[incr serial]"]
      $output connect $net
    }
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  set driver NULL
  if { $tied != "NULL" } {
    set driver [driver_of $tied]
  }
  if { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set input [[$driver getInst] findITerm A]
    set tied [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    # A tie net can carry the port's name and feed other logic too (a
    # register held at 0). Once the port leaves it, it is renamed, or the
    # netlist would drive the port from both the tie cell and the chain.
    $scan_out disconnect
    if { $tied != "NULL" && [$tied getName] eq [$scan_out getName] } {
      $tied rename "scan_out_${chain}_tied"
    }
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    $scan_out connect $port_net
    port_buffer $scan_out $net $port_net
  }
  remove_unloaded $tied
  puts "scan chain $chain: [llength $order] flops, [ord::dbu_to_microns $length] um from scan_in\[$chain\] to the last flop"
}

# Scan enable tree: leaves of at most SLICE_SCAN_ENABLE_FANOUT enable pins
# grouped by place, and branches over the leaves. It replaces the buffers
# that timing-driven placement hung on the port.
proc is_buffer { inst } {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_inverter { inst } {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# Placement may have split the enable net with inverter pairs, so the walk
# keeps the polarity: every enable pin must see scan_en itself.
proc enable_sinks { net { inverted 0 } } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      set output [[$inst findITerm Y] getNet]
      lappend sinks {*}[enable_sinks $output [expr { $inverted ^ [is_inverter $inst] }]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } elseif { $inverted } {
      error "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName] inverted"
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# groups of at most size items {x y object}: stripes by x, runs by y
proc group_by_place { items size } {
  set count [llength $items]
  set stripes [expr { max(1, int(ceil(sqrt(double($count) / $size)))) }]
  set per_stripe [expr { int(ceil(double($count) / $stripes)) }]
  set items [lsort -integer -index 0 $items]
  set groups {}
  for { set first 0 } { $first < $count } { incr first $per_stripe } {
    set stripe [lsort -integer -index 1 [lrange $items $first [expr { $first + $per_stripe - 1 }]]]
    for { set start 0 } { $start < [llength $stripe] } { incr start $size } {
      lappend groups [lrange $stripe $start [expr { $start + $size - 1 }]]
    }
  }
  return $groups
}

proc drive_groups { groups kind driven_pin } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SLICE_SCAN_ENABLE_BUFFER)]
  set drivers {}
  set index 0
  foreach group $groups {
    set name "scan_enable_${kind}_[incr index]"
    set buffer [odb::dbInst_create $block $master "${name}_buffer"]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach item $group {
      lassign $item item_x item_y object
      set x [expr { $x + $item_x }]
      set y [expr { $y + $item_y }]
      if { $driven_pin eq "" } {
        $object connect $net
      } else {
        [$object findITerm $driven_pin] connect $net
      }
    }
    set x [expr { $x / [llength $group] }]
    set y [expr { $y / [llength $group] }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list $x $y $buffer]
  }
  return $drivers
}

set root [[$block findBTerm scan_en] getNet]
set port_loads [lmap iterm [$root getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
if { [llength $port_loads] == 1 && [is_buffer [[lindex $port_loads 0] getInst]]
     && ![is_inverter [[lindex $port_loads 0] getInst]] } {
  set root [[[lindex $port_loads 0] getInst] findITerm Y]
  set root [$root getNet]
}
set sinks {}
foreach iterm [enable_sinks $root] {
  $iterm disconnect
  set box [$iterm getBBox]
  lappend sinks [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $iterm]
}
set leaves [drive_groups [group_by_place $sinks $::env(SLICE_SCAN_ENABLE_FANOUT)] leaf ""]
set level $leaves
if { [llength $leaves] > $::env(SLICE_SCAN_ENABLE_FANOUT) } {
  set level [drive_groups [group_by_place $leaves 16] branch A]
}
foreach driver $level {
  [[lindex $driver 2] findITerm A] connect $root
}
puts "scan enable: [llength $sinks] pins, [llength $leaves] leaf buffers, [llength $level] on the port"

# the tree's buffers are kept through the repairs, which otherwise take some out and leave
# leaves of up to 46 enable pins
foreach driver [concat $leaves [expr { $level eq $leaves ? {} : $level }]] {
  [lindex $driver 2] setDoNotTouch 1
}

global_connect
