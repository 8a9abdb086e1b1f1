#!/usr/bin/env tclsh
# Fails if a netlist, DEF or GDS under the given folders instantiates the
# withdrawn fakeram_256x64, or if the platform copy still holds one of its views.
# usage: tclsh check_withdrawn.tcl FOLDER..

set withdrawn fakeram_256x64
set pattern "${withdrawn}(?!\[A-Za-z0-9_\])"

proc layout_files {folder} {
    set found {}
    foreach path [glob -nocomplain -directory $folder *] {
        if {[file isdirectory $path]} {
            lappend found {*}[layout_files $path]
        } elseif {[regexp {\.(v|vg|def|gds|gds2)(\.gz)?$} $path]} {
            lappend found $path
        }
    }
    return $found
}

proc contents {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    return $text
}

if {![llength $argv]} {
    puts stderr "usage: check_withdrawn.tcl FOLDER.."
    exit 2
}

set checked 0
set faults 0
foreach folder $argv {
    if {![file isdirectory $folder]} {
        puts stderr "check_withdrawn: no folder $folder"
        exit 2
    }

    # Views left in a platform copy
    foreach view [exec find $folder -name "*${withdrawn}*"] {
        puts "FAIL view of $withdrawn: $view"
        incr faults
    }

    foreach path [layout_files $folder] {
        incr checked
        if {[regexp $pattern [contents $path]]} {
            puts "FAIL $withdrawn in $path"
            incr faults
        }
    }
}

# A check with nothing to read can't pass
if {!$checked} {
    puts stderr "check_withdrawn: no netlist, DEF or GDS under $argv"
    exit 2
}
if {$faults} {
    puts "check_withdrawn: $faults faults in $checked files"
    exit 1
}
puts "check_withdrawn: $checked files, none holds $withdrawn"
