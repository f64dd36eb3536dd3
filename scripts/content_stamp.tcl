#!/usr/bin/env tclsh
# usage: tclsh scripts/content_stamp.tcl STAMP [-text WORDS]... PATH...
# Writes STAMP, a list of the content hashes of the inputs, only when that list
# changes, so that make redoes a stage only when its inputs' content changes and
# not when a file is merely touched. A folder stands for every file below it.

if {[llength $argv] < 2} {
    puts stderr "usage: content_stamp.tcl STAMP \[-text WORDS\]... PATH..."
    exit 2
}
set argv [lassign $argv stamp]

set lines {}
set paths {}
while {[llength $argv]} {
    set argv [lassign $argv word]
    if {$word eq "-text"} {
        set argv [lassign $argv text]
        lappend lines "text  [join $text]"
        continue
    }
    if {[file isdirectory $word]} {
        set found [exec find -L $word -type f]
        if {$found eq ""} {
            puts stderr "content_stamp: $word holds no file"
            exit 1
        }
        lappend paths {*}[lsort [split $found \n]]
    } elseif {[file isfile $word]} {
        lappend paths $word
    } else {
        puts stderr "content_stamp: $word does not exist"
        exit 1
    }
}

# sha256sum reads the files in one process, which keeps a large kit quick
if {[llength $paths]} {
    foreach line [split [exec sha256sum -- {*}$paths] \n] {
        lappend lines $line
    }
}
set new "[join $lines \n]\n"

set old ""
if {[file exists $stamp]} {
    set handle [open $stamp r]
    set old [read $handle]
    close $handle
}
if {$new eq $old} {
    exit 0
}

# name what changed, for the log
set before [split [string trimright $old \n] \n]
set changed 0
foreach line $lines {
    if {$line ni $before} {
        incr changed
    }
}
file mkdir [file dirname $stamp]
set handle [open $stamp.new w]
puts -nonewline $handle $new
close $handle
file rename -force $stamp.new $stamp
if {$old eq ""} {
    puts "stamp: $stamp started"
} else {
    puts "stamp: $stamp, $changed inputs changed"
}
