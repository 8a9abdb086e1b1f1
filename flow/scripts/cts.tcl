# Clock tree and timing repair at both corners

source [file join [file dirname [info script]] open.tcl]
set block [ord::get_db_block]

# Memory clock pins off the tree
# The tree builder gives SRAMs a tree of their own, clocked well ahead of the registers, and that costs
# hold buffers on every macro input. Their pins are taken off before the tree is built and joined to the
# register tree after it.
set held {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(MACROS)} continue
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getName] ni $::env(MACRO_CLOCK_PINS)} continue
        set net [$term getNet]
        if {$net eq "NULL"} continue
        lappend held [list $term $net]
        $term disconnect
    }
}
puts "cts: [llength $held] memory clock pins held off the tree"

# Tree
# Clock wires are estimated on M5, which has a third of the resistance that the platform assumes.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -buf_list $::env(CTS_BUF_LIST) \
    -root_buf $::env(CTS_ROOT_BUF) \
    {*}$::env(CTS_TOOL_ARGS)

# Memory clock pins onto the register tree
# Each memory gets a clock buffer of its own, fed like the leaf buffer nearest to it, so that it is
# clocked with that leaf's registers. Hung on a leaf net itself, two or three memories up to 36 um away
# loaded one leaf to a 290 ps slew and were clocked 120 ps after its registers.
proc leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        set clocks_registers 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set master [[[$term getInst] getMaster] getName]
            if {[string match {*DFF*} $master] || [string match {SDF*} $master]} {
                set clocks_registers 1
            } elseif {[string match {BUF*} $master]} {
                foreach out [[$term getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
        if {$clocks_registers} { lappend leaves $net }
    }
    return $leaves
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    return ""
}

proc driver_location {net} {
    set driver [driver_of $net]
    if {$driver ne ""} { return [$driver getLocation] }
    foreach port [$net getBTerms] {
        set box [$port getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return {0 0}
}

set memories {}
foreach entry $held {
    lassign $entry term net
    dict lappend memories [[$term getInst] getName] $entry
}
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
set dbu [$block getDbUnitsPerMicron]
set memory_index 0
dict for {name entries} $memories {
    lassign [lindex $entries 0] term net
    lassign [$term getAvgXY] found pin_x pin_y
    set best $net
    set best_distance -1
    foreach leaf [leaf_nets $net] {
        lassign [driver_location $leaf] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }

    # Feed of the chosen leaf buffer
    # The memory's buffer stands at the memory's clock pin. Beside the leaf buffer instead, it drove a
    # wire that the router took round the macro, and a feedback bank came 60 ps late at FF.
    set feed $best
    set leaf_driver [driver_of $best]
    if {$leaf_driver ne "" && [string match BUF* [[$leaf_driver getMaster] getName]]} {
        set feed [[$leaf_driver findITerm A] getNet]
    }

    set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$memory_index]
    set memory_net [odb::dbNet_create $block clknet_memory_$memory_index]
    $memory_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $memory_net
    foreach entry $entries {
        [lindex $entry 0] connect $memory_net
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s on its own buffer from %s (leaf %.1f um away)" $name [$feed getName] \
        [expr {$best_distance / double($dbu)}]]
    incr memory_index
}

# Constraints again, with port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold

# Delay cells at the inputs
# An input's -min delay counts from the early clock arrival at the mean register, while its register
# captures at its own late arrival, and no reconvergence credit applies between the two. On a tree of
# 300 ps and more that asks for about 40 ps at the fast corner on every input. Where an input misses
# hold and has the setup slack, its port buffer becomes a delay cell, which serves all its registers
# at once, in place of hold buffers before each of them.
set delay_master [[ord::get_db] findMaster $::env(INPUT_DELAY_CELL)]
set skipped [list $::env(SCAN_ENABLE_PORT)]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend skipped [get_full_name $source] }
}
set delayed 0
foreach port [all_inputs] {
    if {[get_full_name $port] in $skipped} continue
    set hold [get_property $port slack_min]
    set setup [get_property $port slack_max]
    if {$hold eq "" || $setup eq "" || $hold >= $::env(HOLD_MARGIN) || $setup < $::env(INPUT_DELAY_SETUP_SLACK)} continue
    set net [$block findNet [get_full_name $port]]
    if {$net eq "NULL"} continue
    set loads [$net getITerms]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    $buffer swapMaster $delay_master
    incr delayed
}
puts "cts: $delayed input buffers made delay cells"
estimate_parasitics -placement

# Repair at both corners
repair_setup $::env(SETUP_MARGIN) {*}$::env(REPAIR_TOOL_ARGS)
# Delay cells serve hold repair alone
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_DELAY_CELLS)
# Hold repair can leave a delay cell on a heavy net over its slew limit (one on four 5 fF macro pins
# reached 457 ps at SS, against 320), so the limits are repaired once more after it.
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] save.tcl]
