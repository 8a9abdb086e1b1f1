# Repeater flops midway along their wire
# A flop between two far points adds the same wire length wherever it stands on the line between them,
# so global placement leaves it where density puts it, often beside its source; the far leg then takes
# the whole distance in one cycle. Each flop whose name matches REPEATER_FLOPS (a regular expression)
# is moved, with the inverters or buffers behind it, to the midpoint of its driver and its loads.
# Legalization and repair follow in the placement stage.

proc repeater_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc repeater_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [repeater_point $iterm] }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} { return [list $x $y] }
    }
    return {}
}

# Loads of an output, through single-input buffers and inverters, which are returned to move along
proc repeater_loads {net chain_var} {
    upvar $chain_var chain
    set points {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(INV|BUF)} $master] && [llength $chain] < 4} {
            lappend chain $inst
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend points {*}[repeater_loads [$out getNet] chain]
                }
            }
        } else {
            lappend points [repeater_point $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} { lappend points [list $x $y] }
    }
    return $points
}

set moved 0
if {[info exists ::env(REPEATER_FLOPS)] && $::env(REPEATER_FLOPS) ne ""} {
    foreach inst [[ord::get_db_block] getInsts] {
        # The database keeps the escapes of the netlist's names (g_pipe\[3\]); the expression sees none.
        if {![regexp $::env(REPEATER_FLOPS) [string map {\\ ""} [$inst getName]]]} continue
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
        set driver {}
        set loads {}
        set chain {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "D"} { set driver [repeater_driver $net] }
            if {$pin in {Q QN}} { set loads [repeater_loads $net chain] }
        }
        if {$driver eq "" || ![llength $loads]} {
            error "repeater_place: [$inst getName] has no driver or no load"
        }
        set lx 0
        set ly 0
        foreach point $loads {
            set lx [expr {$lx + [lindex $point 0]}]
            set ly [expr {$ly + [lindex $point 1]}]
        }
        set x [expr {int(([lindex $driver 0] + $lx / [llength $loads]) / 2)}]
        set y [expr {int(([lindex $driver 1] + $ly / [llength $loads]) / 2)}]
        foreach cell [concat [list $inst] $chain] {
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
        }
        incr moved
    }
    puts "repeater_place: $moved flops moved to the middle of their wires"
    if {$moved == 0} {
        error "repeater_place: REPEATER_FLOPS matches no flop"
    }
}
