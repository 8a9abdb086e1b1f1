# Scan chains stitched by location
# Each clock domain's flops are cut into stripes of equal count, one chain a stripe, and the chains take
# the stripes in the order of their scan_out pins. In rows (SCAN_STRIPES = rows) a stripe is walked in
# bands that alternate east and west and the last band runs towards scan_out. In columns, for scan pins
# on the south edge, a stripe is walked north in its west half and back south in its east half, so that
# both ends of the chain lie at the south. A chain inverts at every SDFH (QN to SI).
# env: SCAN_CHAINS {clock count ..}, SCAN_IN_PORT, SCAN_OUT_PORT, SCAN_FIRST_CHAIN, SCAN_STRIPES

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {int(5.4 * $dbu)}]

# Flops by clock source, traced through buffers, inverters and clock gates
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set source ""
    for {set depth 0} {$depth < 16 && $source eq ""} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            set source [[lindex $ports 0] getName]
            break
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} break
        foreach term [$driver getITerms] {
            if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
                set net [$term getNet]
            }
        }
    }
    if {$source eq ""} {
        error "scan_stitch: no clock port found behind [$inst getName]"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $source [list $inst $x $y]
}

proc port_location {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set box [$port getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops of one band in the order of the walk
proc band_walk {flops band_height eastward} {
    set bands {}
    foreach flop $flops {
        dict lappend bands [expr {[lindex $flop 2] / $band_height}] $flop
    }
    set order {}
    foreach band [lsort -integer [dict keys $bands]] {
        set row [lsort -integer -index 1 [dict get $bands $band]]
        if {!$eastward} { set row [lreverse $row] }
        lappend order {*}$row
        set eastward [expr {!$eastward}]
    }
    return $order
}

set stripes [expr {[info exists ::env(SCAN_STRIPES)] ? $::env(SCAN_STRIPES) : "rows"}]
set axis [expr {$stripes eq "columns" ? 1 : 2}]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set next_chain $::env(SCAN_FIRST_CHAIN)
foreach {clock count} $::env(SCAN_CHAINS) {
    if {![dict exists $domains $clock]} {
        error "scan_stitch: no scan flops on $clock"
    }
    set flops [lsort -integer -index $axis [dict get $domains $clock]]
    set total [llength $flops]

    # Chains of this domain in the order of their scan_out pins along the stripes' axis
    set chains {}
    for {set index 0} {$index < $count} {incr index} {
        set chain [expr {$next_chain + $index}]
        lappend chains [list $chain {*}[port_location $block "$::env(SCAN_OUT_PORT)\[$chain\]"]]
    }
    incr next_chain $count
    set chains [lmap entry [lsort -integer -index $axis $chains] { lindex $entry 0 }]

    set stripe 0
    foreach chain $chains {
        set first [expr {$stripe * $total / $count}]
        set last [expr {($stripe + 1) * $total / $count - 1}]
        set members [lrange $flops $first $last]
        lassign [port_location $block "$::env(SCAN_OUT_PORT)\[$chain\]"] out_x out_y

        if {$stripes eq "columns"} {
            # North in the west half, south in the east half
            set members [lsort -integer -index 1 $members]
            set half [expr {[llength $members] / 2}]
            set west [band_walk [lrange $members 0 [expr {$half - 1}]] $band_height 1]
            set east [lreverse [band_walk [lrange $members $half end] $band_height 1]]
            set order [concat $west $east]
        } else {
            # The last band runs towards scan_out, and the walk ends on the band nearest it
            set ys [lmap flop $members { lindex $flop 2 }]
            set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
            set xs [lmap flop $members { lindex $flop 1 }]
            set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
            set bands [llength [lsort -unique [lmap flop $members { expr {[lindex $flop 2] / $band_height} }]]]
            set last_east [expr {$out_x >= $middle_x}]
            set first_east [expr {$bands % 2 ? $last_east : !$last_east}]
            if {$out_y < $middle_y} {
                set order [lreverse [band_walk $members $band_height [expr {!$last_east}]]]
            } else {
                set order [band_walk $members $band_height $first_east]
            }
        }

        # scan_in, SI..QN through the stripe, scan_out
        set in_port [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
        set out_port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
        set net [$in_port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "$::env(SCAN_IN_PORT)\[$chain\]"]
            $in_port connect $net
        }
        foreach flop $order {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $net
            }
        }

        # The port leaves its tie cell for the last flop's output
        set old [$out_port getNet]
        if {$old ne "NULL"} {
            $out_port disconnect
            foreach term [$old getITerms] {
                if {[string match TIE* [[[$term getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [$term getInst]
                }
            }
            if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
                odb::dbNet_destroy $old
            }
        }
        $out_port connect $net

        puts $chain_file "chain $chain clock $clock length [llength $order]"
        foreach flop $order { puts $chain_file "  [[lindex $flop 0] getName]" }
        puts "scan_stitch: chain $chain on $clock, [llength $order] flops"
        incr stripe
    }
}
close $chain_file
