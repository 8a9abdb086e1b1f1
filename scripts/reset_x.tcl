#!/usr/bin/env tclsh
# Four-state run of rfu_top from an unknown state (reset_x_tb.sv)
# usage: tclsh reset_x.tcl -out DIR -sim TEMPLATE (-file FILE)..
# TEMPLATE is the simulator's command with {top}, {files} and {out} in it.

set sources {}
foreach {option value} $argv {
    switch -- $option {
        -out { set out $value }
        -sim { set sim $value }
        -file { lappend sources $value }
        default {
            puts stderr "reset_x: unknown option $option"
            exit 2
        }
    }
}
if {![info exists out] || ![info exists sim] || ![llength $sources]} {
    puts stderr "usage: reset_x.tcl -out DIR -sim TEMPLATE (-file FILE).."
    exit 2
}

file mkdir $out
set list [file normalize [file join $out files.f]]
set channel [open $list w]
foreach path [concat $sources [list [file join [file dirname [info script]] reset_x_tb.sv]]] {
    if {![file readable $path]} {
        puts stderr "reset_x: can't read $path"
        exit 2
    }
    puts $channel [file normalize $path]
}
close $channel

set command [string map [list {{top}} reset_x_tb {{files}} $list {{out}} [file normalize $out]] $sim]
set log [file join $out sim.log]
set status [catch {exec -ignorestderr sh -c $command > $log 2>@1}]
set channel [open $log]
set text [read $channel]
close $channel
foreach line [split $text \n] {
    if {[string match "reset_x:*" $line] || [string match "FAIL*" $line]} { puts $line }
}
if {!$status && [regexp -line {^reset_x: PASS} $text]} {
    exit 0
}
if {[regexp -line {^reset_x: FAIL} $text]} {
    exit 1
}
puts stderr "reset_x: the simulation gave no verdict (see $log)"
exit 2
