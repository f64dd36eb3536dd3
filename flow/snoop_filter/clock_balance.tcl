# core_clk arrivals at the top's registers and the slices
# Times are in the libraries' ps, at the slow corner. A slice counts as its clock pin's
# arrival plus the clock tree path of its slow view, which is its own insertion delay.

# the rising clock tree path of the slow view as {slews delays}
proc insertion_table {} {
  if { [info exists ::insertion_table] } {
    return $::insertion_table
  }
  set stream [open $::env(SLICE_SLOW_LIB)]
  set text [read $stream]
  close $stream
  set ::insertion_table {{0} {0}}
  set start [string first {pin("core_clk")} $text]
  if { $start < 0 } {
    set start [string first {pin(core_clk)} $text]
  }
  set end [string first "pin(" $text [expr {$start + 10}]]
  set pin_text [string range $text $start $end]
  set arc [string first max_clock_tree_path $pin_text]
  if { $start < 0 || $arc < 0 } {
    return $::insertion_table
  }
  regexp {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} \
    [string range $pin_text $arc end] -> template values
  set delays [split [string map {" " ""} $values] ,]
  set slews 0
  if { [llength $delays] > 1 } {
    set table [string first "lu_table_template($template)" $text]
    set index_start [string first "index_1" $text $table]
    regexp {"([^"]*)"} [string range $text $index_start [expr {$index_start + 200}]] -> index
    set slews [split [string map {" " ""} $index] ,]
  }
  set ::insertion_table [list $slews $delays]
  return $::insertion_table
}

# the slice's own insertion delay at a clock slew on its pin
proc slice_insertion {slew} {
  lassign [insertion_table] slews delays
  if { [llength $delays] == 1 || $slew <= [lindex $slews 0] } {
    return [lindex $delays 0]
  }
  for {set i 1} {$i < [llength $slews]} {incr i} {
    if { $slew <= [lindex $slews $i] || $i == [llength $slews] - 1 } {
      set x0 [lindex $slews [expr {$i - 1}]]
      set x1 [lindex $slews $i]
      set y0 [lindex $delays [expr {$i - 1}]]
      set y1 [lindex $delays $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
}

proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# the column whose root a clock pin hangs from, or -1 for none
proc clock_column {iterm} {
  set net [$iterm getNet]
  set hops 0
  while { $net != "NULL" && $hops < 32 } {
    if { [info exists ::net_column([$net getName])] } {
      return $::net_column([$net getName])
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver == "" } {
      return -1
    }
    if { [regexp {^clk_root_(\d)$} [$driver getName] -> column] } {
      set ::net_column([[$iterm getNet] getName]) $column
      return $column
    }
    set input [$driver findITerm CLK]
    if { $input == "NULL" } {
      set input [$driver findITerm A]
    }
    if { $input == "NULL" } {
      return -1
    }
    set net [$input getNet]
    incr hops
  }
  return -1
}

# {column {pin arrival ...}} of the top's core_clk registers
proc register_arrivals {} {
  set block [ord::get_db_block]
  set found {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    if { $iterm == "NULL" || [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    dict lappend found [clock_column $iterm] $name [pin_arrival $pin]
  }
  return $found
}

proc column_mean_arrival {column} {
  set arrivals [dict get [register_arrivals] $column]
  set times [dict values $arrivals]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc slice_arrivals {} {
  set found {}
  dict for {index inst} [slice_instances] {
    set pin [get_pins [$inst getName]/core_clk]
    set insertion [slice_insertion [get_property $pin slew_max_rise]]
    dict set found [$inst getName] [list [pin_arrival $pin] $insertion]
  }
  return $found
}

proc slice_mean_arrival {} {
  set times [lmap {pin insertion} [concat {*}[dict values [slice_arrivals]]] {
    expr {$pin + $insertion}
  }]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# one more buffer between a column's tap and its root
proc delay_root {column master} {
  set block [ord::get_db_block]
  set root [$block findInst clk_root_$column]
  set input [$root findITerm A]
  set tap_net [$input getNet]
  set index 0
  while { [$block findInst clk_delay_${column}_$index] != "NULL" } {
    incr index
  }
  set name clk_delay_${column}_$index
  set inst [odb::dbInst_create $block $master $name]
  lassign [$root getLocation] x y
  $inst setOrient [$root getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set tap_name [$tap_net getName]
  unset_dont_touch [get_nets $tap_name]
  $input disconnect
  [$inst findITerm A] connect $tap_net
  [$inst findITerm Y] connect $net
  $input connect $net
  set_dont_touch [get_nets [list $tap_name ${name}_net]]
  global_connect
}

# the last buffer of a column's delay taken out again
proc remove_delay {column} {
  set block [ord::get_db_block]
  set index 0
  while { [$block findInst clk_delay_${column}_[expr {$index + 1}]] != "NULL" } {
    incr index
  }
  set inst [$block findInst clk_delay_${column}_$index]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set root_input [[$block findInst clk_root_$column] findITerm A]
  unset_dont_touch [get_nets [list [$input_net getName] [$output_net getName]]]
  $root_input disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  $root_input connect $input_net
  set_dont_touch [get_nets [$input_net getName]]
}

# insertion and skew over the top's registers and the slices, with the slices taken at
# their views' insertion delay
proc report_clock_balance {} {
  set early {}
  set late {}
  set all {}
  dict for {column arrivals} [register_arrivals] {
    set times [dict values $arrivals]
    lappend all {*}$times
    utl::info FLW 976 [format "column %d: %d registers, %.1f to %.1f ps" $column \
      [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  dict for {name arrival} [slice_arrivals] {
    lassign $arrival pin insertion
    set time [expr {$pin + $insertion}]
    lappend all $time
    utl::info FLW 977 [format "%s: pin %.1f ps, with its %.1f ps of insertion %.1f ps" $name \
      $pin $insertion $time]
  }
  set least [tcl::mathfunc::min {*}$all]
  set most [tcl::mathfunc::max {*}$all]
  utl::info FLW 978 [format "core_clk insertion %.1f to %.1f ps, skew %.1f ps" $least $most \
    [expr {$most - $least}]]
  return [list $least $most]
}
