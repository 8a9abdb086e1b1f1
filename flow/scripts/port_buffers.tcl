# Ports that switch with no buffer between them and the logic

proc is_buffer_cell {master} {
    set cell [get_lib_cells -quiet */[$master getName]]
    return [expr {[llength $cell] > 0 && [get_property [lindex $cell 0] is_buffer]}]
}

# A cell with no signal input (a tie cell) holds its output port constant.
proc drives_constant {master} {
    foreach term [$master getMTerms] {
        if {[$term getIoType] eq "INPUT" && [$term getSigType] eq "SIGNAL"} { return 0 }
    }
    return 1
}

proc unbuffered_ports {block} {
    set ports {}
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getBTerms]] > 1} {
            lappend ports [$port getName]
            continue
        }
        foreach term [$net getITerms] {
            set master [[$term getInst] getMaster]
            if {[$port getIoType] eq "INPUT"} {
                if {![$term isInputSignal] || [is_buffer_cell $master]} continue
            } else {
                if {![$term isOutputSignal] || [is_buffer_cell $master] || [drives_constant $master]} continue
            }
            lappend ports [$port getName]
            break
        }
    }
    return $ports
}
