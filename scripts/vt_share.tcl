#!/usr/bin/env tclsh
# Share of each threshold flavour among the standard cells of a DEF or netlist
# usage: tclsh vt_share.tcl [-limit PERCENT] FILE..

set limit 25.0
if {[lindex $argv 0] eq "-limit"} {
    set limit [lindex $argv 1]
    set argv [lrange $argv 2 end]
}
if {![llength $argv]} {
    puts stderr "usage: vt_share.tcl \[-limit PERCENT\] FILE.."
    exit 2
}

# Masters by file type, read line by line
proc masters {path} {
    set channel [open $path]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set found {}
    if {[regexp {\.def(\.gz)?$} $path]} {
        set inside 0
        set seen 0
        while {[gets $channel line] >= 0} {
            if {[regexp {^COMPONENTS\s} $line]} {
                set inside 1
                set seen 1
            } elseif {[string match "END COMPONENTS*" $line]} {
                set inside 0
            } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
                lappend found $master
            }
        }
        if {!$seen} {
            close $channel
            return -code error "no COMPONENTS section"
        }
    } else {
        # An instance starts a statement with its cell and name
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master]
                && $master ni {module input output inout wire assign}} {
                lappend found $master
            }
        }
    }
    close $channel
    return $found
}

set faults 0
foreach path $argv {
    if {![file readable $path]} {
        puts stderr "vt_share: can't read $path"
        exit 2
    }
    if {[catch {masters $path} found]} {
        puts stderr "vt_share: $path: $found"
        exit 2
    }

    # Count logic cells only
    # Taps and fillers carry the RVT suffix but hold no logic, so they would dilute the share.
    set count [dict create SL 0 L 0 R 0 SRAM 0]
    foreach master $found {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        if {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $master -> flavour]} {
            dict incr count $flavour
        }
    }
    set total [tcl::mathop::+ {*}[dict values $count]]
    if {!$total} {
        puts stderr "vt_share: no standard cells in $path"
        exit 2
    }

    set shares {}
    set line ""
    foreach {flavour label} {SL SLVT L LVT R RVT SRAM SRAM} {
        set number [dict get $count $flavour]
        if {$flavour eq "SRAM" && !$number} continue
        dict set shares $flavour [expr {100.0 * $number / $total}]
        append line [format " %s %d (%.1f%%)" $label $number [dict get $shares $flavour]]
    }
    set verdict PASS
    if {[dict get $shares SL] > $limit} {
        set verdict FAIL
        incr faults
    }
    puts [format "%s %s: %d cells,%s, SLVT limit %.1f%%" $verdict $path $total $line $limit]
}

if {$faults} {
    puts "vt_share: $faults of [llength $argv] over the SLVT limit"
    exit 1
}
