#!/usr/bin/env tclsh
# Scan chains traced through a netlist and its blocks, then flushed in simulation
# usage: tclsh scan_shift.tcl -top MODULE -out DIR -sim TEMPLATE
#            (-netlist FILE).. (-chains "MODULE FILE").. (-model FILE)..
# TEMPLATE is the simulator's command with {top}, {files} and {out} in it.

set netlists {}
set chain_files {}
set models {}
set sim ""
foreach {option value} $argv {
    switch -- $option {
        -top { set top $value }
        -out { set out $value }
        -sim { set sim $value }
        -netlist { lappend netlists $value }
        -model { lappend models $value }
        -chains { lappend chain_files {*}$value }
        default {
            puts stderr "scan_shift: unknown option $option"
            exit 2
        }
    }
}
if {![info exists top] || ![info exists out] || $sim eq "" || ![llength $netlists] || ![llength $chain_files]} {
    puts stderr "usage: scan_shift.tcl -top MODULE -out DIR -sim TEMPLATE (-netlist FILE).. (-chains \"MODULE FILE\").. (-model FILE).."
    exit 2
}

proc fail {message} {
    puts stderr "scan_shift: $message"
    exit 2
}

proc net_name {text} {
    set text [string trim $text]
    if {[string index $text 0] eq "\\"} {
        set text [string range $text 1 end]
    }
    return $text
}

# Netlist reader
# Statements end with a semicolon at the end of a line, as written by write_verilog.
proc read_netlist {path} {
    global ports cells pins
    set channel [open $path]
    set statement ""
    set module ""
    while {[gets $channel line] >= 0} {
        regsub {^\s*//.*$} $line "" line
        set line [string trim $line]
        if {$line eq ""} continue
        if {$line eq "endmodule"} {
            set module ""
            continue
        }
        append statement " " $line
        if {[string index $line end] ne ";"} continue
        set statement [string trim [string range $statement 0 end-1]]

        if {[regexp {^module\s+(\S+)} $statement -> name]} {
            set module $name
            dict set ports $module {}
            dict set cells $module {}
        } elseif {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$} $statement -> direction msb lsb names]} {
            foreach name [split $names ,] {
                dict set ports $module [net_name $name] [list $direction $msb $lsb]
            }
        } elseif {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> target source]} {
            dict set cells $module "assign:[net_name $target]" assign
            dict set pins $module "assign:[net_name $target]" [list A [net_name $source] Y [net_name $target]]
        } elseif {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
            set name [net_name $name]
            dict set cells $module $name $master
            set connections {}
            foreach {-> pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
                set expression [string trim $expression]
                if {[string index $expression 0] eq "\{"} {
                    set bits {}
                    foreach bit [split [string trim $expression "\{\}"] ,] {
                        lappend bits [net_name $bit]
                    }
                    lappend connections $pin $bits
                } elseif {$expression ne ""} {
                    lappend connections $pin [list [net_name $expression]]
                }
            }
            dict set pins $module $name $connections
        } elseif {![regexp {^(wire|reg|supply0|supply1|tri)\s} $statement] && $module ne ""} {
            close $channel
            fail "$path: can't read \"[string range $statement 0 80]\""
        }
        set statement ""
    }
    close $channel
}

set ports {}
set cells {}
set pins {}
foreach path $netlists {
    if {![file readable $path]} { fail "can't read $path" }
    read_netlist $path
}
if {![dict exists $cells $top]} { fail "no module $top in $netlists" }

# Loads of every net: instance, pin and bit (bits count from the port's LSB)
proc index_module {module} {
    global ports cells pins loads drivers
    if {[info exists loads($module)]} return
    set table {}
    set outputs {}
    dict for {name connections} [dict get $pins $module] {
        set master [dict get $cells $module $name]
        foreach {pin bits} $connections {
            set width [llength $bits]
            for {set position 0} {$position < $width} {incr position} {
                set bit [expr {$width - 1 - $position}]
                dict lappend table [lindex $bits $position] [list $name $pin $bit]
                if {$pin in {Y QN}} {
                    dict set outputs $name$pin [lindex $bits $position]
                }
            }
        }
    }
    set loads($module) $table
    set drivers($module) $outputs
}

# Scan elements reached from a net through buffers, inverters and assigns:
# {si INSTANCE PARITY}, {block INSTANCE BIT PARITY} or {out BIT PARITY}
proc reach {module net} {
    global ports cells loads drivers
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parity
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {[regexp {^scan_out\[(\d+)\]$} $net -> bit] && [dict exists $ports $module scan_out]} {
            lappend found [list out $bit $parity]
        }
        if {![dict exists $loads($module) $net]} continue
        foreach load [dict get $loads($module) $net] {
            lassign $load instance pin bit
            set master [dict get $cells $module $instance]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found [list si $instance $parity]
            } elseif {[dict exists $ports $master] && $pin eq "scan_in"} {
                lappend found [list block $instance $bit $parity]
            } elseif {$pin eq "A" && ([regexp {^(BUF|HB)} $master] || $master eq "assign")} {
                lappend queue [list [dict get $drivers($module) ${instance}Y] $parity]
            } elseif {$pin eq "A" && [string match INV* $master]} {
                lappend queue [list [dict get $drivers($module) ${instance}Y] [expr {!$parity}]]
            }
        }
    }
    return $found
}

# Chain from scan_in[BIT] of a module: {flops length parity out_bit}
# flops lists the module's own scan flops in order; blocks add to length only.
proc trace {module bit} {
    global ports cells pins traced on_chain drivers
    if {[info exists traced($module,$bit)]} { return $traced($module,$bit) }
    index_module $module
    set net "scan_in\[$bit\]"
    set flops {}
    set length 0
    set parity 0
    set where "scan_in\[$bit\]"
    while 1 {
        set found [reach $module $net]
        if {[llength $found] != 1} {
            set problem [expr {[llength $found] ? "forks into [llength $found] scan inputs" : "ends"}]
            return -code error "$module chain $bit $problem after $where"
        }
        set found [lindex $found 0]
        switch [lindex $found 0] {
            si {
                lassign $found -> instance hop
                if {[info exists on_chain($module,$instance)]} {
                    return -code error "$module chain $bit meets $instance twice"
                }
                set on_chain($module,$instance) $bit
                lappend flops $instance
                incr length
                # QN to the next SI
                set parity [expr {$parity ^ $hop ^ 1}]
                set net [dict get $drivers($module) ${instance}QN]
                set where $instance
            }
            block {
                lassign $found -> instance inner hop
                set master [dict get $cells $module $instance]
                lassign [trace $master $inner] -> inner_length inner_parity inner_out
                incr length $inner_length
                set parity [expr {$parity ^ $hop ^ $inner_parity}]
                set net [lindex [dict get [dict get $pins $module $instance] scan_out] end-$inner_out]
                set where "$instance/scan_out\[$inner_out\]"
            }
            out {
                lassign $found -> out_bit hop
                set parity [expr {$parity ^ $hop}]
                break
            }
        }
    }
    if {$out_bit != $bit} {
        return -code error "$module chain from scan_in\[$bit\] leaves at scan_out\[$out_bit\]"
    }
    set traced($module,$bit) [list $flops $length $parity $out_bit]
    return $traced($module,$bit)
}

if {![dict exists $ports $top scan_in] || [lindex [dict get $ports $top scan_in] 1] eq ""} {
    fail "$top has no scan_in bus"
}
lassign [dict get $ports $top scan_in] -> msb lsb
set chain_count [expr {$msb - $lsb + 1}]
set lengths {}
set inverts {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[catch {trace $top $chain} result]} {
        puts "FAIL $result"
        exit 1
    }
    lassign $result -> length parity
    lappend lengths $length
    lappend inverts $parity
}

# Stitch order written by the flow, module by module
set faults 0
set clocks {}
foreach {module path} $chain_files {
    if {![file readable $path]} { fail "can't read $path" }
    set channel [open $path]
    set listed {}
    set chain ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^chain\s+(\d+)\s+clock\s+(\S+)\s+length\s+(\d+)} $line -> chain clock]} {
            dict set listed $chain {}
            if {$clock ni $clocks} { lappend clocks $clock }
        } elseif {$chain ne "" && [string trim $line] ne ""} {
            dict lappend listed $chain [string map {\\ ""} [string trim $line]]
        }
    }
    close $channel
    if {![dict size $listed]} { fail "no chains in $path" }

    dict for {chain flops} $listed {
        if {![info exists traced($module,$chain)]} {
            puts "FAIL $module chain $chain of $path is not reached from $top"
            incr faults
            continue
        }
        set netlist_flops [lindex $traced($module,$chain) 0]
        if {$netlist_flops ne $flops} {
            puts "FAIL $module chain $chain: [llength $netlist_flops] flops in the netlist, [llength $flops] in $path, or a different order"
            incr faults
        }
    }

    # Every scan flop of the module on a chain
    set loose 0
    dict for {instance master} [dict get $cells $module] {
        if {[string match SDF* $master] && ![info exists on_chain($module,$instance)]} {
            incr loose
        }
    }
    if {$loose} {
        puts "FAIL $module: $loose scan flops on no chain"
        incr faults
    }
    puts "scan_shift: $module, [dict size $listed] chains match $path"
}
if {$faults} { exit 1 }
puts "scan_shift: $top, $chain_count chains, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, [tcl::mathop::+ {*}$inverts] inverting"

# Bench settings
file mkdir $out
set include [open [file join $out scan_chains.svh] w]
puts $include "localparam int CHAINS = $chain_count;"
puts $include "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $include "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $include "localparam bit INVERTS \[CHAINS\] = '{[join $inverts {, }]};"
close $include

# The design under test shifts on every chain clock, with its resets released
set connections {}
dict for {port attributes} [dict get $ports $top] {
    if {[lindex $attributes 0] ne "input"} continue
    if {$port in $clocks} {
        lappend connections ".$port\(clock\)"
    } elseif {[string match rst*_n $port] || $port eq "scan_en"} {
        lappend connections ".$port\(1'b1\)"
    } elseif {$port eq "scan_in"} {
        lappend connections ".scan_in\(scan_in\)"
    }
}
lappend connections ".scan_out\(scan_out\)"
set instance [open [file join $out scan_dut.svh] w]
puts $instance "$top dut ([join $connections {, }]);"
close $instance

# Simulation
set files [open [file join $out files.f] w]
puts $files "+incdir+[file normalize $out]"
foreach path [concat $models $netlists [list [file join [file dirname [info script]] scan_shift_tb.sv]]] {
    if {![file readable $path]} { fail "can't read $path" }
    puts $files [file normalize $path]
}
close $files
set command [string map [list {{top}} scan_shift_tb {{files}} [file normalize [file join $out files.f]] {{out}} [file normalize $out]] $sim]
set log [file join $out sim.log]
set status [catch {exec -ignorestderr sh -c $command > $log 2>@1}]
set channel [open $log]
set text [read $channel]
close $channel
foreach line [split $text \n] {
    if {[string match "scan_shift:*" $line] || [string match "FAIL*" $line]} { puts $line }
}
if {[regexp -line {^scan_shift: PASS} $text] && !$status} {
    exit 0
}
if {[regexp -line {^scan_shift: FAIL} $text]} {
    exit 1
}
fail "the simulation gave no verdict (see $log)"
