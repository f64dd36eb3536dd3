#!/usr/bin/env tclsh
# usage: tclsh scripts/vt_report.tcl [-macros PATTERNS] NETLIST_OR_DEF...
# Counts the instances of each threshold-voltage flavour in each file and exits 1
# if any SLVT cell is found, or 2 if a file can't be read or holds no cell.

set macros {fakeram* filter_slice}
if {[lindex $argv 0] eq "-macros"} {
    set macros [lindex $argv 1]
    set argv [lrange $argv 2 end]
}
if {![llength $argv]} {
    puts stderr "usage: vt_report.tcl \[-macros PATTERNS\] NETLIST_OR_DEF..."
    exit 2
}

# flavour of one master
proc flavour {master} {
    global macros
    if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> tag]} {
        return [dict get {R RVT L LVT SL SLVT SRAM SRAM} $tag]
    }
    foreach pattern $macros {
        if {[string match $pattern $master]} {
            return macro
        }
    }
    return other
}

# masters of a DEF's components
proc def_masters {text} {
    set masters {}
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < 0} {
        return {}
    }
    foreach {- master} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} [string range $text $start $end]] {
        lappend masters $master
    }
    return $masters
}

# masters of a Verilog netlist; instances of its own modules are hierarchy, not cells
proc verilog_masters {text} {
    set text [regsub -all {/\*.*?\*/} $text ""]
    set text [regsub -all -line {//.*$} $text ""]
    set modules [regexp -all -inline {\mmodule\s+([A-Za-z_\\][^\s(;#]*)} $text]
    set own {}
    foreach {- name} $modules {
        lappend own $name
    }
    set keywords {module endmodule input output inout wire reg logic assign supply0 supply1 tri parameter localparam}
    set masters {}
    set pattern {(?:^|;)\s*([A-Za-z_][\w$]*)\s+(?:#\s*\([^;]*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(}
    foreach {- master -} [regexp -all -inline $pattern $text] {
        if {$master in $keywords || $master in $own} {
            continue
        }
        lappend masters $master
    }
    return $masters
}

set columns {RVT LVT SRAM SLVT macro other}
set failed 0
set broken 0
set rows {}
foreach path $argv {
    if {[catch {
        if {[string match *.gz $path]} {
            set handle [open "|gzip -dc $path" r]
        } else {
            set handle [open $path r]
        }
        set text [read $handle]
        close $handle
    } message]} {
        puts stderr "vt_report: $message"
        set broken 1
        continue
    }
    if {[regexp {\.def(\.gz)?$} $path]} {
        set masters [def_masters $text]
    } else {
        set masters [verilog_masters $text]
    }
    set count [dict create]
    foreach column $columns {
        dict set count $column 0
    }
    set slvt {}
    foreach master $masters {
        set kind [flavour $master]
        dict incr count $kind
        if {$kind eq "SLVT" && [llength $slvt] < 5 && $master ni $slvt} {
            lappend slvt $master
        }
    }
    if {![llength $masters]} {
        puts stderr "vt_report: no instance found in $path"
        set broken 1
    }
    if {[dict get $count SLVT]} {
        puts stderr "vt_report: [dict get $count SLVT] SLVT instances in $path, such as [join $slvt {, }]"
        set failed 1
    }
    lappend rows [list $path $count [llength $masters]]
}

# table
set width [tcl::mathfunc::max 4 {*}[lmap row $rows {string length [lindex $row 0]}]]
puts [format "%-${width}s %8s %8s %6s %6s %6s %6s %8s %6s" file RVT LVT SRAM SLVT macros other total "LVT %"]
foreach row $rows {
    lassign $row path count total
    set logic [expr {[dict get $count RVT] + [dict get $count LVT]}]
    set share [expr {$logic ? 100.0 * [dict get $count LVT] / $logic : 0.0}]
    puts [format "%-${width}s %8d %8d %6d %6d %6d %6d %8d %6.1f" $path \
        {*}[lmap column $columns {dict get $count $column}] $total $share]
}

if {$broken} {
    exit 2
}
exit $failed
