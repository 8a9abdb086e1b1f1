# Scan chains stitched by location
# Each clock domain gets its chains in horizontal stripes of equal count,
# south to north, and each stripe is walked in bands that alternate east and
# west, ending on the east edge where scan_out lies. A chain inverts at every SDFH (QN to SI).
# env: SCAN_CHAINS {clock count ..}, SCAN_IN_PORT, SCAN_OUT_PORT, SCAN_FIRST_CHAIN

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

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain $::env(SCAN_FIRST_CHAIN)
foreach {clock count} $::env(SCAN_CHAINS) {
    if {![dict exists $domains $clock]} {
        error "scan_stitch: no scan flops on $clock"
    }
    set flops [lsort -integer -index 2 [dict get $domains $clock]]
    set total [llength $flops]
    for {set stripe 0} {$stripe < $count} {incr stripe} {
        set first [expr {$stripe * $total / $count}]
        set last [expr {($stripe + 1) * $total / $count - 1}]

        # Walk the stripe in bands, alternating direction
        set bands {}
        foreach flop [lrange $flops $first $last] {
            dict lappend bands [expr {[lindex $flop 2] / $band_height}] $flop
        }
        # The last band runs east, so that the chain ends beside scan_out
        set order {}
        set eastward [expr {[dict size $bands] % 2}]
        foreach band [lsort -integer [dict keys $bands]] {
            set row [lsort -integer -index 1 [dict get $bands $band]]
            if {!$eastward} { set row [lreverse $row] }
            lappend order {*}$row
            set eastward [expr {!$eastward}]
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
        incr chain
    }
}
close $chain_file
