namespace eval exc {
    variable recorded {}
    variable held {}
    variable path_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
    variable held_commands {set_case_analysis set_logic_zero set_logic_one set_logic_dc}
    variable unmeasured {set_disable_timing set_data_check set_sense set_clock_sense}
    variable failures 0
}

proc exc::fail {message} {
    variable failures
    incr failures
    puts "FAIL $message"
}

proc exc::site {} {
    for {set level [expr {[info frame] - 2}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source"} {
            return "[file tail [dict get $frame file]]:[dict get $frame line]"
        }
    }
    return "?"
}

proc exc::name {object} {
    switch -glob -- $object {
        *_p_Clock { return "clock:[get_name $object]" }
        *_p_Pin -
        *_p_Port -
        *_p_Instance -
        *_p_Net { return [get_full_name $object] }
        default { return $object }
    }
}

proc exc::signature {command arguments} {
    set words [list $command]
    foreach argument $arguments {
        if {[regexp {^_[0-9a-f]+_p_} [lindex $argument 0]]} {
            set names [lsort [lmap object $argument { name $object }]]
            if {[llength $names] > 4} {
                lappend words "\[[llength $names]: [lrange $names 0 1] ...\]"
            } else {
                lappend words "\[$names\]"
            }
        } else {
            lappend words $argument
        }
    }
    return [join $words " "]
}

# exceptions are recorded while the SDC is read and applied afterwards
foreach command [concat $exc::path_commands $exc::held_commands $exc::unmeasured] {
    rename $command ::exc::real_$command
}
foreach command $exc::path_commands {
    proc $command args "lappend ::exc::recorded \[list $command \$args \[::exc::site\]\]"
}
foreach command $exc::held_commands {
    proc $command args "lappend ::exc::held \[list $command \$args \[::exc::site\]\]"
}
foreach command $exc::unmeasured {
    proc $command args "::exc::fail \"$command at \[::exc::site\] is not measured by this report\""
}
rename unset_case_analysis ::exc::real_unset_case_analysis
proc unset_case_analysis {pins} {
    set names [lmap pin $pins { exc::name $pin }]
    set kept {}
    foreach entry $exc::held {
        lassign $entry command arguments
        if {[lmap pin [lindex $arguments end] { exc::name $pin }] ne $names} { lappend kept $entry }
    }
    set exc::held $kept
}

# design
set level $env(EXCEPTION_LEVEL)
set mode $env(EXCEPTION_MODE)
if {[info exists env(EXCEPTION_LEFS)]} {
    foreach lef $env(EXCEPTION_LEFS) { read_lef $lef }
}
foreach library $env(EXCEPTION_LIBS) { read_liberty $library }
read_verilog $env(EXCEPTION_NETLIST)
link_design $level
read_spef $env(EXCEPTION_SPEF)
source $env(EXCEPTION_SDC)
set_propagated_clock [all_clocks]
source $env(EXCEPTION_SCOPE)

proc exc::endpoints {delay arguments {unconstrained 1}} {
    set ends [dict create]
    set flags [expr {$unconstrained ? "-unconstrained" : ""}]
    set paths [find_timing_paths -path_delay $delay {*}$flags -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint {*}$arguments]
    foreach path $paths {
        set endpoint [get_full_name [$path pin]]
        set start [get_property $path startpoint]
        set launch [get_property $path startpoint_clock]
        set capture [get_property $path endpoint_clock]
        set launch [expr {$launch in {"" NULL} ? "" : [get_name $launch]}]
        set capture [expr {$capture in {"" NULL} ? "" : [get_name $capture]}]
        set checked [expr {![$path is_unconstrained]}]
        set bounded [$path is_path_delay]
        dict set ends $endpoint [list [get_full_name $start] $launch $capture $checked $bounded]
    }
    return $ends
}

proc exc::timed {} {
    set ends [dict create]
    foreach delay {max min} {
        foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
            dict set ends [get_full_name [$path pin]] 1
        }
    }
    return $ends
}

# path options of an exception, and the checks it touches
proc exc::query {command arguments} {
    set options {}
    set delays {}
    set skip 0
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -from - -to - -through - -rise_from - -fall_from - -rise_to - -fall_to -
            -rise_through - -fall_through {
                lappend options $word [lindex $arguments [incr index]]
            }
            -setup { lappend delays max }
            -hold { lappend delays min }
            -comment { incr index }
            default {}
        }
    }
    if {$delays eq ""} {
        switch -- $command {
            set_max_delay { set delays max }
            set_min_delay { set delays min }
            default { set delays {max min} }
        }
    }
    return [list $options $delays]
}

proc exc::matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# loads behind a constant's buffer tree, with the value each one sees
proc exc::loads {net value} {
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_lib_cells -of_objects $cell]
        if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
            set next [expr {[get_property $master is_inverter] ? !$value : $value}]
            set output [get_pins -of_objects $cell -filter "direction==output"]
            lappend loads {*}[exc::loads [get_nets -of_objects $output] $next]
        } else {
            lappend loads [list $pin $value [get_name $master]/[get_name $pin]]
        }
    }
    return $loads
}

# The timer disables the clock arc of a clock gate whose enable is held at 1, so the flops
# behind every gate would lose their shift checks. Such a constant is held on every other
# load instead, and the gate is timed with a free enable, which passes the clock as the
# open gate does.
set clock_gate_enables {ICGx*/ENA ICGx*/SE}

proc exc::hold {command arguments} {
    lassign $arguments value objects
    if {$command ne "set_case_analysis" || $value ni {1 one}} {
        return [exc::real_$command {*}$arguments]
    }
    set kept {}
    set gates 0
    foreach object $objects {
        switch -glob -- $object {
            *_p_Port { set net [get_nets -quiet [get_full_name $object]] }
            *_p_Pin {
                if {[get_property $object direction] ne "output"} { return [exc::real_$command {*}$arguments] }
                set net [get_nets -quiet -of_objects $object]
            }
            default { set net "" }
        }
        if {$net eq ""} {
            exc::fail "no net for [exc::name $object], so its constant is not split at the clock gates"
            return [exc::real_$command {*}$arguments]
        }
        foreach load [exc::loads $net 1] {
            lassign $load pin level cell_pin
            if {$level && [exc::matches $cell_pin $::clock_gate_enables]} {
                incr gates
            } else {
                lappend kept [list $pin $level]
            }
        }
    }
    if {$gates == 0} {
        return [exc::real_$command {*}$arguments]
    }
    foreach load $kept {
        lassign $load pin level
        exc::real_set_case_analysis $level $pin
    }
    puts "[exc::signature $command $arguments]: held on [llength $kept] loads, $gates clock gate enables left free"
}

# endpoints that lose every check to each case analysis in turn
set rows {}
set before [exc::timed]
foreach entry $exc::held {
    lassign $entry command arguments site
    exc::hold $command $arguments
    set after [exc::timed]
    set lost [lmap endpoint [dict keys $before] { expr {[dict exists $after $endpoint] ? [continue] : $endpoint} }]
    set reach [dict create]
    foreach endpoint $lost { dict set reach $endpoint {{} {} {} 1 0} }
    lappend rows [list $site [exc::signature $command $arguments] case [llength $lost] $reach]
    set before $after
}
set held_ends $before

# what each path exception reaches, on the held design without any exception
set pending {}
foreach entry $exc::recorded {
    lassign $entry command arguments site
    if {$command eq "set_clock_groups"} {
        set groups {}
        for {set index 0} {$index < [llength $arguments]} {incr index} {
            if {[lindex $arguments $index] eq "-group"} { lappend groups [lindex $arguments [incr index]] }
        }
        set queries {}
        foreach from $groups {
            foreach to $groups {
                if {$from ne $to} { lappend queries [list -from $from -to $to] }
            }
        }
        set delays {max min}
    } else {
        lassign [exc::query $command $arguments] options delays
        set queries [list $options]
    }
    set reach [dict create]
    foreach options $queries {
        foreach delay $delays {
            set reach [dict merge $reach [exc::endpoints $delay $options]]
        }
    }
    lappend pending [list $entry $queries $delays $reach]
}

# checks each one changes: the checks a false path or multicycle path takes over, and
# the ends that a delay bound times, with every exception applied
foreach entry $exc::recorded {
    lassign $entry command arguments
    exc::real_$command {*}$arguments
}
set all [dict create]
foreach item $pending {
    lassign $item entry queries delays reach
    lassign $entry command arguments site
    set checks [dict create]
    if {$command in {set_max_delay set_min_delay}} {
        foreach options $queries {
            foreach delay $delays {
                dict for {endpoint path} [exc::endpoints $delay $options 0] {
                    if {[lindex $path 4]} { dict set checks $endpoint 1 }
                }
            }
        }
    } else {
        dict for {endpoint path} $reach {
            if {[lindex $path 3]} { dict set checks $endpoint 1 }
        }
    }
    set all [dict merge $all $checks]
    lappend rows [list $site [exc::signature $command $arguments] path [dict size $checks] $reach]
}

# scope of each exception: endpoints and startpoints it may take, and its reason
proc exc::scope_of {signature} {
    foreach {pattern scope} $::scope {
        if {[string match $pattern $signature]} { return $scope }
    }
    return {}
}

set scope [dict get $exception_scope $level $mode]
set out [open $env(EXCEPTION_OUT) w]
set detail [open $env(EXCEPTION_OUT).endpoints w]
puts $out [join {site exception checks reach flagged reason proof} "\t"]
foreach row $rows {
    lassign $row site signature kind checks reach
    set entry [exc::scope_of $signature]
    set flagged {}
    dict for {endpoint path} $reach {
        lassign $path start launch capture
        puts $detail [join [list $site $endpoint $start $launch $capture] "\t"]
        if {$entry eq ""} {
            lappend flagged $endpoint
        } elseif {![exc::matches $endpoint [dict get $entry to]]} {
            lappend flagged $endpoint
        } elseif {[dict exists $entry not] && [exc::matches $endpoint [dict get $entry not]]} {
            lappend flagged $endpoint
        } elseif {[dict exists $entry from] && ![exc::matches $start [dict get $entry from]]} {
            lappend flagged "$endpoint from $start"
        } elseif {$launch ne "" && $launch eq $capture && [dict get $entry proof] eq ""} {
            lappend flagged "$endpoint on $launch alone"
        }
    }
    if {$entry eq ""} { exc::fail "$site $signature: no written scope" }
    if {$kind eq "path" && [dict size $reach] == 0} { exc::fail "$site $signature matches no endpoint" }
    set reason [expr {$entry eq "" ? "" : [dict get $entry reason]}]
    set proof [expr {$entry eq "" ? "" : [dict get $entry proof]}]
    puts $out [join [list $site $signature $checks [dict size $reach] [llength $flagged] $reason $proof] "\t"]
    puts [format "%-26s %6d checks %6d reached %6d flagged  %s" $site $checks [dict size $reach] [llength $flagged] $signature]
    if {[llength $flagged]} {
        exc::fail "$site $signature reaches [llength $flagged] endpoints outside its scope, first: [lrange $flagged 0 2]"
    }
}
close $out
close $detail

set lost 0
foreach row $rows {
    if {[lindex $row 2] eq "case"} { incr lost [lindex $row 3] }
}
puts "$level $mode: [llength $rows] exceptions, [dict size $held_ends] timed endpoints, [dict size $all] under a path exception, $lost lost to case analysis"
if {$exc::failures} {
    puts "exceptions $level $mode: FAIL, $exc::failures problems"
    exit 1
}
puts "exceptions $level $mode: PASS"
