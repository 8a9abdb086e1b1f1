# Functional ECO on a routed database
# The netlist edits come from scripts/eco_cones.py. Only new cells are placed, in the sites that the
# fillers leave free, and every cell of the start database keeps its master and place: repair may add
# cells but not size or move old ones.
# env: STAGE_INPUT (start database), ECO_EDITS, STAGE_NAME

source [file join [file dirname [info script]] open.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $results/eco
set spef_file $eco_dir/eco.spef
set margins [dict create setup $::env(ECO_SETUP_MARGIN) hold $::env(ECO_HOLD_MARGIN)]
file mkdir $eco_dir $results/reports

proc read_extraction {} {
    global platform spef_file corners
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef_file
    foreach corner $corners {
        read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $spef_file
    }
}

proc timing_state {} {
    global corners
    set state {}
    foreach corner $corners {
        set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach {side delay} {setup max hold min} {
            set path [lindex [find_timing_paths -path_delay $delay {*}$scene -group_path_count 1 -sort_by_slack] 0]
            dict set state "$corner $side" [expr {$path eq "" ? "none" : [get_property $path slack]}]
        }
    }
    dict set state slew [sta::max_slew_violation_count]
    dict set state capacitance [sta::max_capacitance_violation_count]
    dict set state fanout [sta::max_fanout_violation_count]
    return $state
}

proc router_violations {file} {
    if {![file exists $file]} { return 0 }
    set report [open $file]
    set count [regexp -all -line {^violation type} [read $report]]
    close $report
    return $count
}

proc is_filler {master} {
    foreach pattern $::env(FILL_CELLS) {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}

# Master, place and nets of every cell but the fillers
proc cell_snapshot {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[is_filler $master]} continue
        set nets {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set cells [$inst getName] [list $master [$inst getLocation] [$inst getOrient] $nets]
    }
    return $cells
}

# Legal places for the cells that are not in the snapshot; the others are locked
proc place_new_cells {block cells} {
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $cells [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Wires of every net whose pins changed are taken up, so that the router joins the new pins
proc take_up_wires {block cells} {
    set touched {}
    set seen {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[is_filler [[$inst getMaster] getName]]} continue
        dict set seen $name 1
        set nets {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        if {![dict exists $cells $name]} {
            lappend touched {*}$nets
            continue
        }
        lassign [dict get $cells $name] master location orient old_nets
        if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $nets ne $old_nets} {
            lappend touched {*}$nets {*}$old_nets
        }
    }
    dict for {name entry} $cells {
        if {![dict exists $seen $name]} { lappend touched {*}[lindex $entry 3] }
    }
    set rerouted {}
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$name eq "" || $net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        lappend rerouted $name
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return $rerouted
}

proc route_changes {drc_file} {
    detailed_route \
        -output_drc $drc_file \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -verbose 1
}

# Start database as released
read_extraction
set before [timing_state]
set start_cells [cell_snapshot $block]
puts "eco: start $before"

# Fillers out
set fillers 0
foreach inst [$block getInsts] {
    if {[is_filler [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts "eco: $fillers fillers taken out"

# Netlist edits
global_route -start_incremental
source $::env(ECO_EDITS)
puts "eco: [llength $eco_new_cells] cells and [llength $eco_new_flops] flops added"

# First places of the new cells
# The edits place the new flops amid the registers that they feed and read, and each cone cell amid the
# registers that it feeds. Any other cell goes to the mean of the placed pins on its nets, over a few
# passes so that cells behind other new cells follow them. Nets of over 16 pins (clock, scan enable) are
# left out, but a cell on large nets alone takes them in a last pass.
set new_cells {}
set placed {}
foreach inst $eco_new_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set placed [$inst getName] 1
    } else {
        lappend new_cells $inst
    }
}
for {set pass 0} {$pass < 7} {incr pass} {
    set pin_limit [expr {$pass < 6 ? 16 : 100000}]
    foreach inst $new_cells {
        if {$pass == 6 && [dict exists $placed [$inst getName]]} continue
        set xs {}
        set ys {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$term isSpecial] || [llength [$net getITerms]] > $pin_limit} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[$neighbour getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
                    lassign [$neighbour getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
}
if {[dict size $placed] != [llength $eco_new_cells]} {
    error "eco: [expr {[llength $eco_new_cells] - [dict size $placed]}] new cells have no placed neighbour"
}

# Clocks of the new flops
# Each must reach the clock port through buffers and inverters alone: behind a clock gate, such as the
# pass register's, whose enable stays low while a packet is in flight, min_lod would never load.
set trace_file [open $eco_dir/clock_trace.txt w]
foreach inst $eco_new_flops {
    set net [[$inst findITerm CLK] getNet]
    set path {}
    set source ""
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            set source [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        lappend path "[$driver getName] ($master)"
        if {![regexp {^(BUF|INV|HB)} $master]} {
            error "eco: the clock of [$inst getName] passes $master [$driver getName]"
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$source ne "clk_core"} {
        error "eco: the clock of [$inst getName] reaches no clock port"
    }
    puts $trace_file "[$inst getName] CLK <- [join $path { <- }] <- $source"
}
close $trace_file
puts "eco: new flops clocked from clk_core through buffers alone ($eco_dir/clock_trace.txt)"

# Old drivers keep their own loads
# Each net of the released logic that a new cone reads gets a buffer beside its driver for the new
# loads, so that no old register or gate, which the repair may not size, drives them all the way.
set index 0
foreach name $eco_read_nets {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isOutputSignal]} {
            set driver $inst
        } elseif {[string match eco_min_lod_* [$inst getName]]} {
            lappend loads [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
        }
    }
    if {$driver eq "" || ![llength $loads]} continue
    lassign [$driver getLocation] x y
    insert_buffer -net [sta::db_net_to_sta $net] -load_pins $loads \
        -buffer_cell $::env(ECO_READ_BUFFER) -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_min_lod_read_$index -net_name eco_min_lod_read_net_$index
    incr index
}
puts "eco: $index nets of the released logic buffered for the new loads"

place_new_cells $block $start_cells
set rerouted [take_up_wires $block $start_cells]
global_route -end_incremental
route_changes $eco_dir/edit_drc.rpt
read_extraction
set edited [timing_state]
puts "eco: after the edits $edited"

# Repair with new cells only
# Every cell of the start database is kept from sizing and removal. Setup and hold are repaired at both
# corners, hold to 1.0's margin for the slice (flow/rfu_slice/config.mk), because the new scan hops and
# the min_lod loads come with no hold cells of their own.
# Rounds of repair, each routed and extracted, until the margins are met or three rounds have run
set state $edited
set drc_file $eco_dir/edit_drc.rpt
set round 0
while {$round < 3} {
    set short {}
    dict for {key slack} $state {
        if {[llength $key] == 2 && $slack ne "none" && $slack < [dict get $margins [lindex $key 1]]} {
            dict set short [lindex $key 1] 1
        }
    }
    set limits [expr {[dict get $state slew] + [dict get $state capacitance] + [dict get $state fanout]}]
    if {![dict size $short] && !$limits} break
    incr round

    set edit_cells [cell_snapshot $block]
    foreach name [dict keys $start_cells] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setDoNotTouch 1
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    eval $::env(ECO_REPAIR_SETTINGS)
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
    if {[dict exists $short setup]} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(ECO_SETUP_TOOL_ARGS)
    }
    if {[dict exists $short hold]} {
        unset_dont_use $::env(HOLD_DELAY_CELLS)
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_TOOL_ARGS)
        set_dont_use $::env(HOLD_DELAY_CELLS)
        repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
    }
    foreach name [dict keys $start_cells] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setDoNotTouch 0
            $inst setPlacementStatus PLACED
        }
    }
    place_new_cells $block $edit_cells
    lappend rerouted {*}[take_up_wires $block $edit_cells]
    global_route -end_incremental
    set drc_file $eco_dir/repair_${round}_drc.rpt
    route_changes $drc_file
    read_extraction
    set state [timing_state]
    puts "eco: after repair round $round $state"
}

file copy -force $drc_file $results/reports/6_final_drc.rpt

# Fill and final database
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
source [file join [file dirname [info script]] save.tcl]
write_verilog -remove_cells $::env(FILL_CELLS) $results/6_final.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $results/6_final_pg.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner $corners {
    read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $results/6_final.spef
}
set after [timing_state]

# Changes against the start database
set changes {added 0 removed 0 resized 0 moved 0}
set final_cells [cell_snapshot $block]
dict for {name entry} $final_cells {
    if {![dict exists $start_cells $name]} {
        dict incr changes added
        continue
    }
    lassign [dict get $start_cells $name] master location orient
    if {$master ne [lindex $entry 0]} {
        dict incr changes resized
    } elseif {$location ne [lindex $entry 1] || $orient ne [lindex $entry 2]} {
        dict incr changes moved
    }
}
dict for {name entry} $start_cells {
    if {![dict exists $final_cells $name]} { dict incr changes removed }
}
dict set changes rerouted [llength [lsort -unique $rerouted]]

# Checks
# The router may leave no violation, no limit may be broken, no old cell may change, and no slack may
# end lower than the start's unless it still meets its margin.
set failures {}
set violations [router_violations $drc_file]
if {$violations} { lappend failures "$violations router violations" }
foreach limit {slew capacitance fanout} {
    if {[dict get $after $limit] > [dict get $before $limit]} {
        lappend failures "[dict get $after $limit] pins over their $limit limit"
    }
}
foreach kind {resized moved} {
    if {[dict get $changes $kind]} { lappend failures "[dict get $changes $kind] cells of the start $kind" }
}
set table [open $results/reports/6_final_changes.txt w]
puts $table [format "%-16s %10s %10s %10s" "" start edited final]
dict for {key value} $before {
    set values [list $value [dict get $edited $key] [dict get $after $key]]
    if {[llength $key] == 1} {
        puts $table [format "%-16s %10d %10d %10d" "$key pins" {*}$values]
        continue
    }
    puts $table [format "%-16s %10s %10s %10s" $key {*}[lmap slack $values {
        expr {$slack eq "none" ? $slack : [format %.1f $slack]}
    }]]
    set result [lindex $values 2]
    if {$value eq "none"} continue
    if {$result eq "none" || ($result < $value && $result < [dict get $margins [lindex $key 1]])} {
        lappend failures [format "%s slack %s, was %.1f" $key $result $value]
    }
}
puts $table [format "%-16s %10d" "router" $violations]
puts $table [format "%-16s %10d" "fillers out" $fillers]
dict for {kind count} $changes {
    puts $table [format "%-16s %10d" "[expr {$kind eq "rerouted" ? "nets" : "cells"}] $kind" $count]
}
close $table
puts "eco: final $after, changes $changes"

source [file join [file dirname [info script]] report.tcl]

if {[llength $failures]} {
    foreach extension {odb def} {
        file rename -force $results/$::env(STAGE_NAME).$extension $results/$::env(STAGE_NAME)_failed.$extension
    }
    error "eco: [join $failures {; }]; see reports/6_final_changes.txt"
}
