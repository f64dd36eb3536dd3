set options [dict create -libs {} -reset {} -reset_cycles 4 -threads 4 -budget 600 -synth gatesyn -equiv eqcheck \
    -lower yosys]
while {[string match -* [lindex $argv 0]]} {
    set argv [lassign $argv name value]
    dict set options $name $value
}
foreach name {-top -rtl -mutant -work -clocks} {
    if {![dict exists $options $name]} {
        puts stderr "mutant_equiv.tcl: $name is missing"
        exit 4
    }
}
set top [dict get $options -top]
set files $argv

# eqcheck refuses symbolic links in its paths and inputs in its own folder
set work [file normalize [dict get $options -work]]
file delete -force $work
file mkdir $work/inputs
set work [exec realpath $work]
set libs [lmap lib [dict get $options -libs] { exec realpath $lib }]

# reference of the unchanged RTL
set ref_args [list --top $top -o $work/inputs/ref.v --findings $work/inputs/findings.txt]
foreach lib $libs {
    lappend ref_args --lib $lib
}
set sources [lmap file $files { exec realpath [file join [dict get $options -rtl] $file] }]
if {[catch { exec [dict get $options -synth] ref {*}$ref_args {*}$sources > $work/ref.log 2>@1 }]} {
    puts stderr "mutant_equiv.tcl: the reference was not written, see $work/ref.log"
    exit 4
}

# the mutant copy as gate cells of the open synthesis tool, with nothing optimised away; an x that
# a case or shift leaves is set to 0, because eqcheck takes no x in a candidate
set script [open $work/lower.ys w]
foreach lib $libs {
    puts $script "read_liberty -lib $lib"
}
set mutant_sources [lmap file $files { exec realpath [file join [dict get $options -mutant] $file] }]
puts $script "read_slang --allow-use-before-declare --top $top $mutant_sources"
puts $script "hierarchy -top $top"
puts $script "proc"
puts $script "flatten"
puts $script "memory"
puts $script "opt_expr -mux_undef"
puts $script "opt_dff -nodffe -nosdff"
puts $script "techmap"
puts $script "opt_expr -mux_undef"
puts $script "setundef -zero"
puts $script "opt_clean"
puts $script "write_verilog -noexpr -noattr $work/inputs/mutant.v"
close $script
if {[catch { exec env TMPDIR=/tmp [dict get $options -lower] -q -s $work/lower.ys > $work/lower.log 2>@1 }]} {
    puts stderr "mutant_equiv.tcl: the mutant copy was not read, see $work/lower.log"
    exit 4
}

# job: both designs from the same reset, registers free
proc quoted {items} {
    return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}
set clocks [dict get $options -clocks]
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - [quoted {inputs/ref.v inputs/ref.v.boxes}]"
puts $job "  - [quoted {inputs/mutant.v inputs/ref.v.boxes}]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
if {[llength $libs]} {
    puts $job "liberty_files: [quoted $libs]"
}
puts $job "mode: reset"
puts $job "reset: {[join [lmap pair [dict get $options -reset] { string map {= {: }} $pair }] {, }]}"
puts $job "reset_cycles: [dict get $options -reset_cycles]"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "fine_cells: both"
puts $job "clock: [quoted $clocks]"
if {[llength $clocks] > 1} {
    puts $job "control_rule: off"
}
puts $job "threads: [dict get $options -threads]"
puts $job "budget_wall_s: [dict get $options -budget]"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

cd $work
set exit_code 0
if {[catch { exec [dict get $options -equiv] --config job.yaml > $work/run.log 2>@1 } result outcome]} {
    set error_code [dict get $outcome -errorcode]
    set exit_code [expr { [lindex $error_code 0] eq "CHILDSTATUS" ? [lindex $error_code 2] : 5 }]
}
set handle [open $work/run.log]
set verdict [lsearch -inline -all [split [read $handle] \n] {*Verdict:*}]
close $handle
puts [lindex $verdict end]
puts "equivalence of $top and its mutant copy: exit $exit_code, log $work/run.log"
exit $exit_code
