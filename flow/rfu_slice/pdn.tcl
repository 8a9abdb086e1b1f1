# Slice power grid: M1 and M2 rails, M5 and M6 straps, pins on M6 where the
# top's M7 straps tap them

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# A rail reaches the M5 straps only through the stacked vias where a strap
# crosses it, and 18 nm of M1 and M2 come to some 28 ohm/um together, so the
# M5 pitch sets most of the drop that a cell sees.
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Row ends beside macros
# The memories' clock buffers (BUFx12) stand at the row ends next to the
# macros' clock pins, and an end that lay 4.8 um from the nearest strap dropped
# 9.6 mV. Every row end inside the core gets a pair of straps over its last
# micron, unless a regular pair already stands there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set row_ends {}
set end_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set span [list [$box yMin] [$box yMax]]
    if {[$box xMin] > [$core xMin]} { dict set row_ends [$box xMin] 1; lappend end_rows [list [$box xMin] 1 {*}$span] }
    if {[$box xMax] < [$core xMax]} { dict set row_ends [$box xMax] -1; lappend end_rows [list [$box xMax] -1 {*}$span] }
}
set regular {}
for {set center [expr {$core_left + $strap_offset}]} {$center < $core_right} {set center [expr {$center + $strap_pitch}]} {
    lappend regular [expr {$center - $strap_width / 2}]
}
dict for {end direction} $row_ends {
    set end [expr {double($end) / $dbu}]
    set covered 0
    foreach left $regular {
        set near [expr {$direction > 0 ? $left - $end : $end - $left - $pair_width}]
        if {$near >= 0.1 && $near + $pair_width <= 1.0} { set covered 1 }
    }
    if {$covered} continue
    # The core grid loses a strap that comes within its spacing of a macro
    # grid, so a pair counts only if it stands 0.1 um inside the row end, and
    # a new pair moves clear of a regular one that stands half in the halo.
    set left [expr {$direction > 0 ? $end + 0.1 : $end - 0.1 - $pair_width}]
    foreach other $regular {
        if {$other < $left + $pair_width + 2 * $strap_spacing && $other + $pair_width + 2 * $strap_spacing > $left} {
            set left [expr {$direction > 0 ? $other + $pair_width + 2 * $strap_spacing : $other - 2 * $strap_spacing - $pair_width}]
        }
    }
    add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
        -offset [expr {$left + $strap_width / 2 - $core_left}] -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros
# Their supply pins are M4 bars across the whole width. A macro grid replaces
# the core's M5 straps over each macro with its own at 1.62 um, because a
# feedback store (8 mW) fed by one strap dropped 8.4 mV in its V5 vias.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_stripe -grid macros -layer M5 -width $strap_width -spacing $strap_spacing -pitch 1.62 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Row end check
# pdngen drops a strap that it cannot fit beside a macro grid without a word,
# so every row end must still find a strap of each net within a micron.
foreach net_name {VDD VSS} {
    set straps {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
    foreach end_row $end_rows {
        lassign $end_row end direction row_bottom row_top
        set found 0
        foreach strap $straps {
            lassign $strap left right bottom top
            set inside [expr {$direction > 0 ? $left - $end : $end - $right}]
            if {$inside >= 0 && $inside <= $dbu && $bottom <= $row_top && $top >= $row_bottom} { set found 1; break }
        }
        if {!$found} {
            error "pdn: no $net_name strap within 1 um of the row end at ([expr {double($end) / $dbu}], [expr {double($row_bottom) / $dbu}])"
        }
    }
}

# Pins at the top's taps
# The top's M7 straps cross the slice every 10.8 um and tap each M6 strap of
# their net there. The supply pins are drawn only at those taps, so that the
# top's drop analysis, which draws a block's current at the middle of each of
# its pin shapes, spreads the slice's current over the taps as the metal does.
# The offsets are the top's M7 strap centres less the slices' x origin (17.28 um).
set tap_pitch 10.8
set tap_half 0.6
set tap_offset [dict create VSS 0.76 VDD 1.40]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set strips {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend strips [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            odb::dbBPin_destroy $bpin
        }
    }
    set bterm [lindex [$net getBTerms] 0]
    set bpin [odb::dbBPin_create $bterm]
    set count 0
    foreach strip $strips {
        lassign $strip layer left bottom right top
        for {set center [dict get $tap_offset $net_name]} {$center * $dbu < $right} {set center [expr {$center + $tap_pitch}]} {
            set tap_left [expr {round(($center - $tap_half) * $dbu)}]
            set tap_right [expr {round(($center + $tap_half) * $dbu)}]
            if {$tap_left < $left || $tap_right > $right} continue
            odb::dbBox_create $bpin $layer $tap_left $bottom $tap_right $top
            incr count
        }
    }
    $bpin setPlacementStatus FIRM
    if {$count == 0} { error "pdn: no $net_name tap pin" }
    puts "pdn: $net_name pins at $count taps"
}
