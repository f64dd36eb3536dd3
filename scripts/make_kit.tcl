#!/usr/bin/env tclsh
# usage: tclsh scripts/make_kit.tcl SOURCE_PLATFORM DEST_PLATFORM
# Builds the restricted ASAP7 platform: every SLVT view is left out, RVT, LVT
# and the SRAM-flavour cells and the memory macros stay.

if {[llength $argv] != 2} {
    puts stderr "usage: make_kit.tcl SOURCE_PLATFORM DEST_PLATFORM"
    exit 2
}
lassign $argv source dest
set source [file normalize $source]
set dest [file normalize $dest]
if {![file isdirectory $source] || ![file exists $source/config.mk]} {
    puts stderr "make_kit: no platform at $source"
    exit 1
}

# file names of SLVT views
proc is_slvt {name} {
    expr {[string match *SLVT* $name] || [regexp {_SL(_|\.|$)} $name]}
}

# lef with a mix of flavours: drop the SLVT macros
proc strip_lef {from to} {
    set in [open $from r]
    set out [open $to w]
    set skip 0
    set dropped 0
    while {[gets $in line] >= 0} {
        if {!$skip && [regexp {^MACRO\s+(\S+)} $line -> cell] && [string match *_SL $cell]} {
            set skip 1
            incr dropped
            continue
        }
        if {$skip} {
            if {[regexp {^END\s+(\S+)} $line -> cell] && [string match *_SL $cell]} {
                set skip 0
            }
            continue
        }
        puts $out $line
    }
    close $in
    close $out
    return $dropped
}

# copy
file delete -force $dest
file mkdir $dest
set skipped {}
set stripped 0
set queue [list ""]
while {[llength $queue]} {
    set queue [lassign $queue relative]
    set folder [file join $source $relative]
    foreach path [lsort [glob -nocomplain -directory $folder *]] {
        set name [file tail $path]
        set rel [string trimleft [file join $relative $name] /]
        if {[file isdirectory $path]} {
            file mkdir [file join $dest $rel]
            lappend queue $rel
            continue
        }
        if {[is_slvt $name]} {
            lappend skipped $rel
            continue
        }
        set target [file join $dest $rel]
        if {[file extension $name] eq ".lef"} {
            incr stripped [strip_lef $path $target]
        } else {
            # links are copied as plain files
            file copy -force [file normalize $path] $target
        }
    }
}

# configuration
# SLVT can no longer be asked for, RVT and LVT are the default flavours, and
# DFFHQx4 is barred because it has no scan twin for the later SDFH swap.
set file [file join $dest config.mk]
set handle [open $file r]
set text [read $handle]
close $handle
set old "# Default to RVT if unset\nexport VT_LIST = \$(if \$(strip \$(ASAP7_USE_VT)), \$(ASAP7_USE_VT), RVT)"
if {[string first $old $text] < 0} {
    puts stderr "make_kit: VT_LIST line not found in $file"
    exit 1
}
set new [join {
    {# RVT and LVT unless set; this platform has no SLVT}
    {ifneq ($(filter SLVT,$(ASAP7_USE_VT)),)}
    {  $(error this platform has no SLVT views)}
    {endif}
    {export VT_LIST = $(if $(strip $(ASAP7_USE_VT)), $(ASAP7_USE_VT), RVT LVT)}
} \n]
set text [string map [list $old $new] $text]
set old {export DONT_USE_CELLS          += SDF* ICG*}
if {[string first $old $text] < 0} {
    puts stderr "make_kit: DONT_USE_CELLS line not found in $file"
    exit 1
}
set text [string map [list $old "$old\nexport DONT_USE_CELLS          += DFFHQx4_ASAP7_75t_*"] $text]
set handle [open $file w]
puts -nonewline $handle $text
close $handle

# nothing of SLVT may be left, in any file
set leftovers {}
foreach path [split [exec find $dest -type f] \n] {
    if {[is_slvt [file tail $path]]} {
        lappend leftovers $path
        continue
    }
    if {[file extension $path] eq ".gz"} {
        set found [catch {exec zgrep -l -a {_ASAP7_75t_SL\b} $path}]
    } else {
        set found [catch {exec grep -l -a {_ASAP7_75t_SL\b} $path}]
    }
    if {!$found} {
        lappend leftovers $path
    }
}
if {[llength $leftovers]} {
    puts stderr "make_kit: SLVT content left in:\n  [join $leftovers "\n  "]"
    exit 1
}

# manifest of the copy
set files [lsort [split [exec find $dest -type f ! -name manifest.sha256] \n]]
set manifest [exec sha256sum {*}$files]
set handle [open [file join $dest manifest.sha256] w]
puts $handle [string map [list "$dest/" ""] $manifest]
close $handle

puts "kit: [llength $files] files in $dest"
puts "kit: [llength $skipped] SLVT files left out, $stripped SLVT macros taken out of mixed LEFs"
