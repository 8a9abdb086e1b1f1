# Clock tree and timing repair at both corners

source [file join [file dirname [info script]] open.tcl]
set block [ord::get_db_block]

# Memory clock pins off the tree
# The tree builder gives SRAMs a tree of their own, clocked well ahead of the registers, and that costs
# hold buffers on every macro input. Their pins are taken off before the tree is built and hung on the
# register tree's leaf nets after it, each on the leaf whose driver stands nearest the pin.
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
# From each held pin's old net the tree is walked through its buffers down to the nets that clock
# registers; the pin joins the one driven nearest to it, or its old net if that has no tree.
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

proc driver_location {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [[$term getInst] getLocation] }
    }
    foreach port [$net getBTerms] {
        set box [$port getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return {0 0}
}

foreach entry $held {
    lassign $entry term net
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
    $term connect $best
    puts [format "cts: %s/%s on %s (%.1f um)" [[$term getInst] getName] [[$term getMTerm] getName] \
        [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Constraints again, with port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold

# Repair at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# Delay cells serve hold repair alone
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_DELAY_CELLS)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] save.tcl]
