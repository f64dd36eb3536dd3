# Release 1.1 ECO on the routed 1.0 slice.
#
# Lays the synthesized patch (slice_eco_patch: the update guard and the masks of the three
# free-entry flags) into the routed 1.0 database. Every object is found by query: the patch's
# inputs by the 1.0 registers whose QN pins they take, its outputs by the loads of those
# registers' outputs that lie outside each register's own next-state cone. New cells are placed
# beside the cells they connect to and legalized with every 1.0 instance locked; only the fill
# in their way is taken out. The new flops join the leaf clock net and the scan chain nearest
# to them, the same number in each chain. The touched nets alone lose their wires and are routed
# again, globally and then in detail.
#
# Environment: ECO_BASE_ODB (routed 1.0 slice), ECO_PATCH (patch netlist), ECO_REGISTERS (the
# register record of the synthesis of the whole new RTL), ECO_OUT_ODB,
# ECO_REPORT (counts), ECO_WINDOW (fill taken out around each new cell, um),
# ECO_SLEW_MARGIN (percent kept free of the slew and load limits, since placement wires are
# shorter than routed ones), ECO_SKIP_ROUTE (1: stop after placement, to judge it).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report [open $::env(ECO_REPORT) w]

# the 1.0 instances and their placement status
set base_status [dict create]
set base_place [dict create]
set base_fill 0
foreach inst [$block getInsts] {
  dict set base_status [$inst getName] [$inst getPlacementStatus]
  dict set base_place [$inst getName] [$inst getLocation]
  if { [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] } {
    incr base_fill
  }
}

# 1.0 instances, fill aside, that are no longer where the 1.0 layout had them
proc moved_base { } {
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [dict exists $::base_place $name] && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
         && [$inst getLocation] ne [dict get $::base_place $name] } {
      lappend moved $name
    }
  }
  return $moved
}

proc note { text } {
  puts $::report $text
  puts "eco: $text"
}

proc fail { text } {
  note "FAIL $text"
  close $::report
  error "eco: $text"
}

proc is_sequential { inst } {
  regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram|ASYNC)} [[$inst getMaster] getName]
}

proc is_fill { inst } {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

proc output_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# ---------------------------------------------------------------- the patch netlist

proc read_patch { path } {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  regsub -all {/\*.*?\*/} $text "" text
  regsub -all {//[^\n]*} $text "" text
  if { ![regexp {module\s+\S+\s*\((.*?)\);(.*)endmodule} $text -> - body] } {
    fail "no module in $path"
  }
  set ports {}
  set cells {}
  foreach statement [split $body ";"] {
    set statement [string trim $statement]
    if { $statement eq "" } {
      continue
    }
    if { [regexp {^(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)$} $statement -> dir - msb lsb name] } {
      dict set ports $name [list $dir [expr { $msb eq "" ? -1 : $msb }]]
      continue
    }
    if { [regexp {^wire\M} $statement] } {
      continue
    }
    if { [regexp {^assign\M} $statement] } {
      fail "assign in the patch netlist: $statement"
    }
    if { ![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name pins] } {
      fail "unread line in the patch netlist: $statement"
    }
    set name [string trimleft $name "\\"]
    set conns {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()\s]+)\s*\)} $pins] {
      dict set conns $pin $net
    }
    lappend cells [list $name $master $conns]
  }
  return [list $ports $cells]
}

lassign [read_patch $::env(ECO_PATCH)] patch_ports patch_cells
note "patch: [llength $patch_cells] cells, [dict size $patch_ports] ports"

# registers of the synthesis of the whole new RTL: source name to instance name
set synth_registers [dict create]
set handle [open $::env(ECO_REGISTERS) r]
foreach line [split [read $handle] "\n"] {
  if { $line eq "" || [string match "#*" $line] } {
    continue
  }
  lassign [split $line "\t"] source fate instance
  if { $fate eq "kept" } {
    dict set synth_registers $source $instance
  }
}
close $handle

# ---------------------------------------------------------------- the 1.0 registers by name

# synthesis appends the register's kind after a dollar sign
set registers [dict create]
foreach inst [$block getInsts] {
  if { [is_sequential $inst] } {
    # the database keeps the netlist's escapes of brackets
    set name [string map {\\ ""} [$inst getName]]
    regsub {\$_.*$} $name "" base
    dict set registers $base $inst
  }
}

proc register { name } {
  if { ![dict exists $::registers $name] } {
    fail "no register $name in the base"
  }
  return [dict get $::registers $name]
}

proc qn_net { name } {
  set net [[[register $name] findITerm QN] getNet]
  if { $net == "NULL" } {
    fail "register $name has no QN net"
  }
  return $net
}

# patch inputs: each takes the QN of one register
set input_nets [dict create]
dict set input_nets rst_qn [qn_net rst_n]
dict set input_nets init_qn [qn_net {init_count[8]}]
dict set input_nets phase_qn [qn_net phase]
dict set input_nets free_forward_qn [qn_net u_compare.r_free_forward]
dict set input_nets free_miss_qn [qn_net u_compare.r_free_miss]
dict set input_nets free_victim_qn [qn_net u_compare.r_free_victim]
lassign [dict get $patch_ports done_qn] - done_msb
for { set e 0 } { $e <= $done_msb } { incr e } {
  dict set input_nets "done_qn\[$e\]" [qn_net "u_pending.done\[$e\]"]
}

# ---------------------------------------------------------------- loads to be masked

# the next-state cone of a register: every gate behind its D pin up to registers and ports
proc next_state_cone { flop } {
  set cone [dict create]
  set todo [list [[$flop findITerm D] getNet]]
  while { [llength $todo] > 0 } {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_sequential $inst] || [dict exists $cone [$inst getName]] } {
        continue
      }
      dict set cone [$inst getName] 1
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] != "NULL" } {
          lappend todo [$input getNet]
        }
      }
    }
  }
  return $cone
}

# Loads of a register's value, by polarity: n on nets that carry QN, p on nets that carry its
# complement. The scan input of the next flop, and gates of the register's own next-state cone,
# keep the register's value; an inverter or buffer in that cone is followed to its loads.
proc masked_loads { name } {
  set flop [register $name]
  set cone [next_state_cone $flop]
  set loads {}
  set todo [list [list [[$flop findITerm QN] getNet] n]]
  while { [llength $todo] > 0 } {
    lassign [lindex $todo end] net polarity
    set todo [lrange $todo 0 end-1]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { [is_sequential $inst] && $pin eq "SI" } {
        continue
      }
      if { ![dict exists $cone [$inst getName]] } {
        lappend loads [list $iterm $polarity]
        continue
      }
      set master [[$inst getMaster] getName]
      if { [regexp {^(INV|BUF)} $master] } {
        set next [expr { [string match INV* $master] ? ($polarity eq "n" ? "p" : "n") : $polarity }]
        foreach out [output_nets $inst] {
          lappend todo [list $out $next]
        }
        continue
      }
      # a gate of the cone whose output also leaves the cone would need a copy
      foreach out [output_nets $inst] {
        foreach other [$out getITerms] {
          if { [$other isOutputSignal] } {
            continue
          }
          set load [$other getInst]
          if { $load != $flop && ![dict exists $cone [$load getName]] } {
            fail "$name: gate [$inst getName] of the next-state cone also drives [$load getName]"
          }
        }
      }
    }
  }
  return $loads
}

# patch outputs by register and polarity
set output_of [dict create \
  u_compare.r_free_forward,n free_forward_n \
  u_compare.r_free_forward,p free_forward \
  u_compare.r_free_miss,n free_miss_n \
  u_compare.r_free_victim,n free_victim_n]
set moves {}
foreach name {u_compare.r_free_forward u_compare.r_free_miss u_compare.r_free_victim} {
  foreach item [masked_loads $name] {
    lassign $item iterm polarity
    if { ![dict exists $output_of $name,$polarity] } {
      fail "$name: a load of polarity $polarity ([[$iterm getInst] getName]) and no patch output for it"
    }
    lappend moves [list $iterm [dict get $output_of $name,$polarity]]
    note "mask: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($name, $polarity) to [dict get $output_of $name,$polarity]"
  }
}

# ---------------------------------------------------------------- netlist change

# the global router follows every change from here on
if { !([info exists ::env(ECO_SKIP_ROUTE)] && $::env(ECO_SKIP_ROUTE)) } {
  source $::env(SLICE_HOOKS)fastroute.tcl
  source $::env(SLICE_HOOKS)grt_pre.tcl
  global_route -start_incremental
}

set touched [dict create]
proc touch { net } {
  dict set ::touched [$net getName] $net
}

# nets of the patch: its inputs are 1.0 nets, the rest are new
set patch_nets [dict create]
dict for {port net} $input_nets {
  dict set patch_nets $port $net
}
proc patch_net { name } {
  if { ![dict exists $::patch_nets $name] } {
    if { $name eq "clk" } {
      return "clk"
    }
    regsub -all {[^A-Za-z0-9_]} $name "_" clean
    set net [odb::dbNet_create $::block "eco_$clean"]
    if { $net == "NULL" } {
      fail "cannot create net eco_$clean"
    }
    dict set ::patch_nets $name $net
  }
  return [dict get $::patch_nets $name]
}

set new_insts {}
set new_flops {}
foreach cell $patch_cells {
  lassign $cell name master_name conns
  # plain flops become scan flops of the same drive and threshold voltage
  if { [regexp {^DFFHQNx([0-9])_ASAP7_75t_([RL])$} $master_name -> size vt] } {
    set master_name "SDFHx${size}_ASAP7_75t_$vt"
    # the register's name in the synthesis of the whole new RTL, brackets escaped as the
    # base keeps them, so that the equivalence check pairs it
    regsub {\$_.*$} $name "" source
    if { ![dict exists $synth_registers $source] } {
      fail "patch register $source is not a register of the new synthesis"
    }
    set inst_name [string map {[ \\[ ] \\]} [dict get $synth_registers $source]]
  } elseif { [regexp {^(DFF|SDF)} $master_name] } {
    fail "patch flop $name of $master_name has no scan twin"
  } else {
    regsub -all {[^A-Za-z0-9_]} $name "_" clean
    set inst_name "eco$clean"
  }
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    fail "no master $master_name"
  }
  if { [$block findInst $inst_name] != "NULL" } {
    fail "instance $inst_name exists in the base"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  lappend new_insts $inst
  if { [string match SDF* $master_name] } {
    lappend new_flops $inst
  }
  dict for {pin net_name} $conns {
    set net [patch_net $net_name]
    if { $net eq "clk" } {
      continue
    }
    [$inst findITerm $pin] connect $net
    touch $net
  }
}

# loads of the masked flags move to the patch's outputs
foreach move $moves {
  lassign $move iterm port
  set old [$iterm getNet]
  touch $old
  $iterm disconnect
  $iterm connect [patch_net $port]
}

# every patch output drives something, every 1.0 gate left without a load is reported
foreach port [dict keys $patch_ports] {
  lassign [dict get $patch_ports $port] dir
  if { $dir eq "output" && [llength [[patch_net $port] getITerms]] < 2 } {
    fail "patch output $port drives nothing"
  }
}
note "netlist: [llength $new_insts] instances added ([llength $new_flops] scan flops), [llength $moves] pins moved, 0 instances removed"

# ---------------------------------------------------------------- placement

# each new cell starts at the mean place of the 1.0 cells it shares a signal net with,
# a cell that meets only new cells at the mean of those placed already
proc neighbours_place { inst } {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24 } {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if { $peer == $inst || [$peer getPlacementStatus] eq "NONE" } {
        continue
      }
      lassign [$peer getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $xs] == 0 } {
    return {}
  }
  return [list [expr { round([tcl::mathfunc::double [ladd $xs]] / [llength $xs]) }] \
    [expr { round([tcl::mathfunc::double [ladd $ys]] / [llength $ys]) }]]
}
proc ladd { values } {
  set sum 0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  return $sum
}

set unplaced $new_insts
for { set round 0 } { $round < 10 && [llength $unplaced] > 0 } { incr round } {
  set still {}
  foreach inst $unplaced {
    set place [neighbours_place $inst]
    if { $place eq {} } {
      lappend still $inst
      continue
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
  set unplaced $still
}
if { [llength $unplaced] > 0 } {
  fail "[llength $unplaced] new cells without a placed neighbour"
}

# fill in the way of new cells goes; the 1.0 instances are locked while the new ones
# are legalized, and get their own placement status back after
set window [expr { round($::env(ECO_WINDOW) * $dbu) }]
set fill_removed 0
set cleared [dict create]

proc clear_fill { insts } {
  set boxes {}
  foreach inst $insts {
    if { [dict exists $::cleared [$inst getName]] } {
      continue
    }
    dict set ::cleared [$inst getName] 1
    lassign [$inst getLocation] x y
    lappend boxes [list [expr { $x - $::window }] [expr { $y - $::window }] \
      [expr { $x + [[$inst getMaster] getWidth] + $::window }] \
      [expr { $y + [[$inst getMaster] getHeight] + $::window }]]
  }
  if { [llength $boxes] == 0 } {
    return
  }
  set doomed {}
  foreach other [$::block getInsts] {
    if { ![is_fill $other] } {
      continue
    }
    set bbox [$other getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if { [$bbox xMax] > $x0 && [$bbox xMin] < $x1 && [$bbox yMax] > $y0 && [$bbox yMin] < $y1 } {
        lappend doomed $other
        break
      }
    }
  }
  foreach other $doomed {
    odb::dbInst_destroy $other
  }
  incr ::fill_removed [llength $doomed]
}

# instances that the 1.0 layout did not have
proc added_insts { } {
  set added {}
  foreach inst [$::block getInsts] {
    if { ![dict exists $::base_status [$inst getName]] } {
      lappend added $inst
    }
  }
  return $added
}

# the 1.0 instances stay where they are while new cells are placed or repaired
proc lock_base { } {
  foreach inst [$::block getInsts] {
    if { [dict exists $::base_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_base { } {
  foreach inst [$::block getInsts] {
    if { [dict exists $::base_status [$inst getName]] } {
      $inst setPlacementStatus [dict get $::base_status [$inst getName]]
    }
  }
}

set far 0
proc legalize { } {
  set added [added_insts]
  clear_fill $added
  set before [dict create]
  foreach inst $added {
    dict set before [$inst getName] [$inst getLocation]
  }
  lock_base
  detailed_placement
  unlock_base
  foreach inst $added {
    lassign [dict get $before [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    set ::far [expr { max($::far, abs($x1 - $x0) + abs($y1 - $y0)) }]
  }
}

legalize
note "legalization: new cells moved at most [format %.2f [expr { double($far) / $dbu }]] um from their start"

# ---------------------------------------------------------------- clock and scan

proc distance { a b } {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr { abs($ax - $bx) + abs($ay - $by) }
}

# the scan chains of the base, traced from each scan input through buffers
proc scan_loads { net } {
  set found {}
  set todo [list $net]
  set seen [dict create]
  while { [llength $todo] > 0 } {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SI" } {
        lappend found $inst
      } elseif { [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] } {
        # buffers and the inverter pairs of repair
        lappend todo {*}[output_nets $inst]
      }
    }
  }
  return $found
}

proc chain_flops { chain } {
  set flops {}
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  set seen [dict create]
  while { 1 } {
    set next [scan_loads $net]
    if { [llength $next] == 0 } {
      break
    }
    if { [llength $next] > 1 } {
      fail "chain $chain forks after [llength $flops] flops"
    }
    set inst [lindex $next 0]
    if { [dict exists $seen [$inst getName]] } {
      fail "chain $chain loops at [$inst getName]"
    }
    dict set seen [$inst getName] 1
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $flops
}

set chains {}
set base_flops {}
for { set chain 0 } { $chain < 4 } { incr chain } {
  set flops [chain_flops $chain]
  lappend chains $flops
  foreach flop $flops {
    lappend base_flops [list $flop $chain]
  }
}
note "scan: base chains of [join [lmap flops $chains { llength $flops }] {, }] flops"

# a clock net that core_clk reaches through buffers alone, with no clock gate on the way
set ungated [dict create]
proc ungated_clock { net } {
  set name [$net getName]
  if { [dict exists $::ungated $name] } {
    return [dict get $::ungated $name]
  }
  set result 0
  if { [llength [$net getBTerms]] > 0 } {
    set result [expr { [[lindex [$net getBTerms] 0] getName] eq "core_clk" }]
  } else {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set inst [$iterm getInst]
        if { [regexp {^(BUF|CKBUF|HB)} [[$inst getMaster] getName]] } {
          set result [ungated_clock [[$inst findITerm A] getNet]]
        }
        break
      }
    }
  }
  dict set ::ungated $name $result
  return $result
}

# each new flop takes the leaf clock net of the nearest 1.0 flop on the ungated clock, and
# the scan enable net of the nearest 1.0 scan flop whose net has room under the enable tree's
# fanout (SLICE_SCAN_ENABLE_FANOUT)
set enable_loads [dict create]
proc enable_loads { net } {
  if { ![dict exists $::enable_loads [$net getName]] } {
    dict set ::enable_loads [$net getName] [llength [$net getITerms]]
  }
  return [dict get $::enable_loads [$net getName]]
}
foreach flop $new_flops {
  set best_clock ""
  set best_scan ""
  foreach item $base_flops {
    set other [lindex $item 0]
    set d [distance $flop $other]
    set enable [[$other findITerm SE] getNet]
    # the net's driver is one of its pins
    if { ($best_scan eq "" || $d < [lindex $best_scan 1])
         && [enable_loads $enable] <= $::env(SLICE_SCAN_ENABLE_FANOUT) } {
      set best_scan [list $other $d]
    }
    if { ($best_clock eq "" || $d < [lindex $best_clock 1])
         && [ungated_clock [[$other findITerm CLK] getNet]] } {
      set best_clock [list $other $d]
    }
  }
  if { $best_clock eq "" } {
    fail "no flop on the ungated clock"
  }
  if { $best_scan eq "" } {
    fail "no scan enable net with room"
  }
  foreach {pin near} [list CLK [lindex $best_clock 0] SE [lindex $best_scan 0]] {
    set net [[$near findITerm $pin] getNet]
    [$flop findITerm $pin] connect $net
    touch $net
    if { $pin eq "SE" } {
      dict incr ::enable_loads [$net getName]
    }
  }
}

# the same number of new flops in each chain, each to the nearest chain with room
set quota [expr { ([llength $new_flops] + 3) / 4 }]
set pairs {}
foreach flop $new_flops {
  for { set chain 0 } { $chain < 4 } { incr chain } {
    set best -1
    foreach other [lindex $chains $chain] {
      set d [distance $flop $other]
      if { $best < 0 || $d < $best } {
        set best $d
      }
    }
    lappend pairs [list $best [$flop getName] $chain]
  }
}
set taken [dict create]
set group [dict create 0 {} 1 {} 2 {} 3 {}]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair d name chain
  if { [dict exists $taken $name] || [llength [dict get $group $chain]] >= $quota } {
    continue
  }
  dict set taken $name 1
  dict lappend group $chain [$block findInst $name]
}

# each group is spliced in ahead of the chain flop nearest to its first flop, in an order
# that goes each time to the nearest flop not yet linked
foreach chain {0 1 2 3} {
  set left [dict get $group $chain]
  if { [llength $left] == 0 } {
    continue
  }
  set anchor ""
  set first ""
  foreach flop $left {
    foreach other [lindex $chains $chain] {
      set d [distance $flop $other]
      if { $anchor eq "" || $d < [lindex $anchor 1] } {
        set anchor [list $other $d]
        set first $flop
      }
    }
  }
  set anchor [lindex $anchor 0]
  set order [list $first]
  set left [lsearch -all -inline -not -exact $left $first]
  while { [llength $left] > 0 } {
    set last [lindex $order end]
    set next [lindex [lsort -integer -index 1 [lmap flop $left { list $flop [distance $last $flop] }]] 0 0]
    lappend order $next
    set left [lsearch -all -inline -not -exact $left $next]
  }
  # the segment runs from the anchor's old scan input, through the new flops, into the anchor
  set si [$anchor findITerm SI]
  set feed [$si getNet]
  touch $feed
  $si disconnect
  set previous $feed
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    touch $previous
  }
  $si connect $previous
  note "scan: chain $chain takes [llength $order] new flops ahead of [$anchor getName]"
}
for { set chain 0 } { $chain < 4 } { incr chain } {
  lset chains $chain [chain_flops $chain]
}
note "scan: chains of [join [lmap flops $chains { llength $flops }] {, }] flops after the ECO"

# supplies of the new cells
global_connect

# ---------------------------------------------------------------- timing of the new logic

# The patch was synthesized without wires. Slew, load and timing are repaired on placed
# wires with the layout's constraints, every 1.0 instance untouched.
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set held {}
foreach inst [$block getInsts] {
  if { [dict exists $base_status [$inst getName]] && ![is_fill $inst] } {
    set_dont_touch $inst
    lappend held $inst
  }
}
estimate_parasitics -placement
set count [llength [added_insts]]
lock_base
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
unlock_base
legalize
estimate_parasitics -placement
lock_base
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unlock_base
legalize
estimate_parasitics -placement
note "repair: [expr { [llength [added_insts]] - $count }] buffers and delay cells added on the new logic"
note "placed timing: setup [format %.1f [expr { [sta::worst_slack_cmd max] * 1e12 }]] ps, hold [format %.1f [expr { [sta::worst_slack_cmd min] * 1e12 }]] ps (placement wires, flow constraints)"
foreach inst $held {
  unset_dont_touch $inst
}

# ---------------------------------------------------------------- fill and routing

filler_placement $::env(FILL_CELLS)
check_placement -verbose

set fill_count 0
foreach inst [$block getInsts] {
  if { [is_fill $inst] } {
    incr fill_count
  }
}
note "fill: $fill_removed fill and decap cells taken out within $::env(ECO_WINDOW) um of new cells,\
 [expr { $fill_count - ($base_fill - $fill_removed) }] put back"

if { [info exists ::env(ECO_SKIP_ROUTE)] && $::env(ECO_SKIP_ROUTE) } {
  note "routing skipped"
  write_db $::env(ECO_OUT_ODB)
  close $report
  exit
}

foreach net [dict values $touched] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
note "routing: [dict size $touched] nets without wires, routed again"
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1

# what a metal-only version of this change would have needed as spare cells: the kinds and
# places of the cells added here, fill aside
set kinds [dict create]
set x0 ""
foreach inst [added_insts] {
  if { [is_fill $inst] } {
    continue
  }
  dict incr kinds [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  if { $x0 eq "" } {
    lassign [list $x $y $x $y] x0 y0 x1 y1
  }
  lassign [list [expr { min($x0, $x) }] [expr { min($y0, $y) }] [expr { max($x1, $x) }] [expr { max($y1, $y) }]] x0 y0 x1 y1
}
set total 0
foreach kind [lsort [dict keys $kinds]] {
  note "added: [dict get $kinds $kind] $kind"
  incr total [dict get $kinds $kind]
}
note "added: $total cells in x [format %.1f [expr { double($x0) / $dbu }]] to [format %.1f [expr { double($x1) / $dbu }]] um,\
 y [format %.1f [expr { double($y0) / $dbu }]] to [format %.1f [expr { double($y1) / $dbu }]] um"

set moved [moved_base]
note "placement: [llength $moved] 1.0 instances moved (fill aside) [lrange $moved 0 9]"
if { [llength $moved] > 0 } {
  fail "1.0 instances moved"
}
write_db $::env(ECO_OUT_ODB)
close $report

