set options [dict create -hold {} -outputs {} -blackboxes {} -hints {} -reset {} -reset_cycles 4 -threads 4 -budget 1800 -synth gatesyn -equiv eqcheck]
while {[string match -* [lindex $argv 0]]} {
    set argv [lassign $argv name value]
    dict set options $name $value
}
foreach name {-top -netlist -work -clocks -libs} {
    if {![dict exists $options $name]} {
        puts stderr "equiv.tcl: $name is missing"
        exit 4
    }
}
set top [dict get $options -top]
set sources $argv

# eqcheck refuses symbolic links in its paths and inputs in its own folder
set work [file normalize [dict get $options -work]]
file delete -force $work
file mkdir $work/inputs
set work [exec realpath $work]
proc real {path} {
    return [exec realpath $path]
}
set libs [lmap lib [dict get $options -libs] { real $lib }]
set hints [lmap hint [dict get $options -hints] { real $hint }]

# reference without the outputs that only the layout drives
set ref_args [list --top $top -o $work/inputs/ref.v --findings $work/inputs/findings.txt]
foreach lib $libs {
    lappend ref_args --lib $lib
}
foreach port [dict get $options -outputs] {
    lappend ref_args --remove-port $port
}
foreach box [dict get $options -blackboxes] {
    lappend ref_args --blackbox $box
}
if {[catch { exec [dict get $options -synth] ref {*}$ref_args {*}$sources > $work/ref.log 2>@1 }]} {
    puts stderr "equiv.tcl: the reference was not written, see $work/ref.log"
    exit 4
}

# netlist copy without those outputs in its header or assigns
# Their drivers, which at the top are port buffers, keep a wire of the same name.
set handle [open [dict get $options -netlist]]
set text [read $handle]
close $handle
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\);} $text -> header]} {
    puts stderr "equiv.tcl: no module header in [dict get $options -netlist]"
    exit 3
}
set removed [dict get $options -outputs]
set names [lmap name [split [string range $text {*}$header] ,] { string trim $name }]
set kept [lmap name $names { expr { $name in $removed ? [continue] : $name } }]
set text [string replace $text {*}$header [join $kept ",\n    "]]
foreach port $removed {
    regsub -all -line "^\\s*output\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;\n" $text " wire \\1$port;\n" text
    regsub -all -line "^\\s*assign\\s+$port\\s*(\\\[\[0-9\]+\\\])?\\s*=.*;\n" $text "" text
}
set handle [open $work/inputs/netlist.v w]
puts -nonewline $handle $text
close $handle

# job
proc quoted {items} {
    return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}
set constants [join [lmap pair [dict get $options -hold] { string map {= {: }} $pair }] {, }]
set clocks [dict get $options -clocks]
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - [quoted {inputs/ref.v inputs/ref.v.boxes}]"
puts $job "  - [quoted {inputs/netlist.v inputs/ref.v.boxes}]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted $libs]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: [quoted $clocks]"
if {[llength $clocks] > 1} {
    puts $job "control_rule: off"
}
if {$constants ne ""} {
    puts $job "constants: {$constants}"
}
# a named reset, held for reset_cycles ticks at the start of both designs
set resets [join [lmap pair [dict get $options -reset] { string map {= {: }} $pair }] {, }]
if {$resets ne ""} {
    puts $job "reset: {$resets}"
    puts $job "reset_cycles: [dict get $options -reset_cycles]"
}
if {[llength $hints]} {
    puts $job "hints: [quoted $hints]"
}
puts $job "threads: [dict get $options -threads]"
puts $job "budget_wall_s: [dict get $options -budget]"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

set equiv [dict get $options -equiv]
cd $work
set exit_code 0
if {[catch { exec $equiv --config job.yaml > $work/run.log 2>@1 } result outcome]} {
    set error_code [dict get $outcome -errorcode]
    set exit_code [expr { [lindex $error_code 0] eq "CHILDSTATUS" ? [lindex $error_code 2] : 5 }]
}
set handle [open $work/run.log]
set verdict [lsearch -inline -all [split [read $handle] \n] {*Verdict:*}]
close $handle
puts [lindex $verdict end]
puts "equivalence of $top: exit $exit_code, log $work/run.log"
exit $exit_code
