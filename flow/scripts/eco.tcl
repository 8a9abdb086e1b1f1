# Repair of slew, load and timing on the detailed routes, at the corners loaded

source [file join [file dirname [info script]] open.tcl]
set block [ord::get_db_block]
set spef_file $results/$::env(STAGE_NAME).spef
set drc_file $results/reports/$::env(STAGE_NAME)_drc.rpt
set input_drc_file $results/reports/[file rootname [file tail $::env(STAGE_INPUT)]]_drc.rpt
set margins [dict create setup $::env(ECO_SETUP_MARGIN) hold $::env(ECO_HOLD_MARGIN)]
file delete {*}[glob -nocomplain $results/$::env(STAGE_NAME)_failed.*]
source [file join [file dirname [info script]] port_buffers.tcl]

proc read_extraction {} {
    global platform spef_file corners
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef_file
    foreach corner $corners {
        read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $spef_file
    }
}

# Worst slack of each corner and side, and the pins over a limit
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

# Master, place and nets of every cell
proc cell_snapshot {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set nets {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $cells
}

# State of the routed design
read_extraction
if {$::sdc_after_parasitics} {
    read_constraints read_extraction
}
set before [timing_state]
set before_violations [router_violations $input_drc_file]
set short {}
dict for {key slack} $before {
    if {[llength $key] == 2 && $slack ne "none" && $slack < [dict get $margins [lindex $key 1]]} {
        dict set short [lindex $key 1] 1
    }
}
set unbuffered [unbuffered_ports $block]
set unbuffered_before $unbuffered
set needed [expr {[dict size $short] + [dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] \
    + [llength $unbuffered] > 0}]
puts "eco: before $before"
if {[llength $unbuffered]} { puts "eco: ports with no buffer: $unbuffered" }

if {!$needed} {
    # Nothing to repair: the routed design goes on as it is.
    foreach extension {odb def} {
        file copy -force [file rootname $::env(STAGE_INPUT)].$extension $results/$::env(STAGE_NAME).$extension
        file mtime $results/$::env(STAGE_NAME).$extension [clock seconds]
    }
    # The input's router report stands for this stage's, so that a later stage compares with it.
    file delete $drc_file
    if {[file exists $input_drc_file]} {
        file copy $input_drc_file $drc_file
    }
    puts "eco: nothing to repair, $::env(STAGE_NAME) is a copy of [file tail $::env(STAGE_INPUT)]"
    set after $before
    set changes {added 0 removed 0 resized 0 moved 0 rerouted 0}
} else {
    set cells [cell_snapshot $block]

    global_route -start_incremental

    # Port buffers
    # A port that meets logic directly gets a buffer beside it, and its net is kept whole through the
    # repairs below, which would otherwise be free to take the buffer out again.
    set dbu [$block getDbUnitsPerMicron]
    set index 0
    foreach name $unbuffered {
        set port [$block findBTerm $name]
        set net [$port getNet]
        set box [$port getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(PORT_BUFFER_CELL) -location $location \
            -buffer_name port_buffer_$index -net_name port_buffered_$index
        $net setDoNotTouch 1
        incr index
    }

    # Repair
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
    if {[dict exists $short setup]} {
        repair_setup $::env(ECO_SETUP_MARGIN) {*}$::env(ECO_TOOL_ARGS)
    }
    if {[dict exists $short hold]} {
        # Delay cells serve hold repair alone
        unset_dont_use $::env(HOLD_DELAY_CELLS)
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_TOOL_ARGS)
        set_dont_use $::env(HOLD_DELAY_CELLS)
        # Hold repair can hang a delay cell on a heavy net, so the limits are repaired once more after it.
        repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
    }

    # Legal places for new and resized cells
    # Every other cell is locked, so that the legalizer moves none of the routed cells out of their way.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} continue
        if {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Nets of changed cells
    set changes {added 0 removed 0 resized 0 moved 0 rerouted 0}
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set nets {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        if {![dict exists $cells $name]} {
            dict incr changes added
            lappend touched {*}$nets
            continue
        }
        lassign [dict get $cells $name] master location orient old_nets
        dict unset cells $name
        set changed 0
        if {$master ne [[$inst getMaster] getName]} {
            dict incr changes resized
            set changed 1
        } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            dict incr changes moved
            set changed 1
        }
        if {$changed || $nets ne $old_nets} {
            lappend touched {*}$nets {*}$old_nets
        }
    }
    dict for {name entry} $cells {
        dict incr changes removed
        lappend touched {*}[lindex $entry 3]
    }

    # Their wires are taken up, so that the router joins the new pins.
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$name eq "" || $net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            dict incr changes rerouted
        }
    }
    global_route -end_incremental
    puts "eco: changes $changes"

    detailed_route \
        -output_drc $drc_file \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -verbose 1

    # The database goes out before extraction, as in the final stage.
    source [file join [file dirname [info script]] save.tcl]
    read_extraction
    set after [timing_state]
}

# Checks
# No limit may stay broken, the router may leave no more violations than it did, and no slack may end
# lower than it was unless it still meets its margin.
set violations [router_violations $drc_file]
set failures {}
set losses {}
set unbuffered [unbuffered_ports $block]
if {[llength $unbuffered]} {
    lappend failures "[llength $unbuffered] ports with no buffer: $unbuffered"
}
foreach limit {slew capacitance fanout} {
    if {[dict get $after $limit] > 0} { lappend failures "[dict get $after $limit] pins over their $limit limit" }
}
if {$violations > $before_violations} {
    lappend failures "$violations router violations ([file tail $input_drc_file] gave $before_violations)"
}
set table [open $results/reports/$::env(STAGE_NAME)_changes.txt w]
puts $table [format "%-16s %10s %10s" "" before after]
dict for {key value} $before {
    set result [dict get $after $key]
    if {[llength $key] == 1} {
        puts $table [format "%-16s %10d %10d" "$key pins" $value $result]
        continue
    }
    puts $table [format "%-16s %10s %10s" $key {*}[lmap slack [list $value $result] {
        expr {$slack eq "none" ? $slack : [format %.1f $slack]}
    }]]
    if {$value eq "none"} continue
    if {$result eq "none" || ($result < $value && $result < [dict get $margins [lindex $key 1]])} {
        lappend losses [format "%s slack %s, was %.1f" $key $result $value]
    }
}
puts $table [format "%-16s %10d %10d" "router" $before_violations $violations]
dict for {kind count} $changes {
    puts $table [format "%-16s %10d" "[expr {$kind eq "rerouted" ? "nets" : "cells"}] $kind" $count]
}
close $table
puts "eco: after $after, $violations router violations"

# A round that was run for slack alone and leaves a slack lower than it found it, under its margin,
# is dropped: the stage passes its input on, with the input's reports. Every added cell moves some
# routes, so a hold round on endpoints just under the margin can end a fraction of a picosecond lower
# than it began.
set for_slack_alone [expr {[dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] == 0
    && ![llength $unbuffered_before]}]
if {[llength $losses] && ![llength $failures] && $for_slack_alone} {
    set input_name [file rootname [file tail $::env(STAGE_INPUT)]]
    foreach extension {odb def spef} {
        set source_file [file rootname $::env(STAGE_INPUT)].$extension
        set target $results/$::env(STAGE_NAME).$extension
        file delete $target
        if {[file exists $source_file]} {
            file copy $source_file $target
            file mtime $target [clock seconds]
        }
    }
    foreach suffix {_drc.rpt .txt .setup.txt .ports.txt} {
        file delete $results/reports/$::env(STAGE_NAME)$suffix
        if {[file exists $results/reports/$input_name$suffix]} {
            file copy $results/reports/$input_name$suffix $results/reports/$::env(STAGE_NAME)$suffix
        }
    }
    set dropped [open $results/reports/$::env(STAGE_NAME)_changes.txt a]
    puts $dropped "dropped: [join $losses {; }]; $::env(STAGE_NAME) is a copy of $input_name"
    close $dropped
    puts "eco: round dropped ([join $losses {; }]), $::env(STAGE_NAME) is a copy of $input_name"
} else {
    source [file join [file dirname [info script]] report.tcl]
    lappend failures {*}$losses
}

if {[llength $failures]} {
    foreach extension {odb def} {
        file rename -force $results/$::env(STAGE_NAME).$extension $results/$::env(STAGE_NAME)_failed.$extension
    }
    error "eco: [join $failures {; }]; see reports/$::env(STAGE_NAME)_changes.txt"
}
