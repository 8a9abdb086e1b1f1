# Slice pin order
# Lane requests enter on the west edge and everything that goes back to the
# top leaves on the east edge, both listed from south to north. The top's
# port registers and corridor follow the same order.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lanes [llength [lsearch -all [lmap term [$block getBTerms] { $term getName }] {req_mask\[*}]]

# Bits of a bus, low first
proc bus_bits {name low high} {
    set bits {}
    for {set i $low} {$i <= $high} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

# West edge
set west {}
set control [list clk_core rst_core_n scan_en {*}[bus_bits scan_in 0 11] \
    req_valid req_kind {*}[bus_bits req_tag 0 7] req_ready]
for {set lane 0} {$lane < $lanes} {incr lane} {
    if {$lane == $lanes / 2} { lappend west {*}$control }
    lappend west {*}[bus_bits req_addr [expr {48 * $lane}] [expr {48 * $lane + 47}]]
    lappend west {*}[bus_bits req_lod [expr {8 * $lane}] [expr {8 * $lane + 7}]]
    lappend west "req_mask\[$lane\]"
}

# East edge
set east {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend east {*}[bus_bits rsp_lod [expr {8 * $lane}] [expr {8 * $lane + 7}]]
    lappend east "rsp_resident\[$lane\]" "rsp_mask\[$lane\]"
}
lappend east rsp_valid rsp_kind {*}[bus_bits rsp_tag 0 7] rsp_ready
lappend east miss_valid {*}[bus_bits miss_addr 0 43] {*}[bus_bits miss_epoch 0 1] miss_credit
lappend east fill_valid {*}[bus_bits fill_addr 0 43] {*}[bus_bits fill_epoch 0 1] {*}[bus_bits fill_data 0 63]
lappend east wb_valid {*}[bus_bits wb_addr 0 47] {*}[bus_bits wb_data 0 15] wb_credit wb_ack
lappend east ctl_inv_valid ctl_inv_ack {*}[bus_bits scan_out 0 11]

# Every port exactly once
set listed [lsort [concat $west $east]]
set ports [lsort [lmap term [$block getBTerms] { $term getName }]]
if {$listed ne $ports} {
    set missing {}
    foreach port $ports { if {$port ni $listed} { lappend missing $port } }
    set extra {}
    foreach port $listed { if {$port ni $ports} { lappend extra $port } }
    error "pins.tcl: ports not in the order: $missing; listed but absent: $extra"
}

# Pins on M4 tracks, spread evenly over the core's height
set core [$block getCoreArea]
set die [$block getDieArea]
set track_offset 0.012
set track_pitch 0.048
set bottom [expr {double([$core yMin]) / $dbu}]
set span [expr {double([$core dy]) / $dbu}]
set pin_file [open $::env(RESULTS_DIR)/pins.txt w]
foreach {edge x names} [list west [expr {double([$die xMin]) / $dbu}] $west \
                             east [expr {double([$die xMax]) / $dbu}] $east] {
    set step [expr {max(2, int($span / [llength $names] / $track_pitch)) * $track_pitch}]
    set y [expr {$bottom + ($span - $step * ([llength $names] - 1)) / 2}]
    set y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
    foreach name $names {
        place_pin -pin_name $name -layer M4 -location [list $x $y] -force_to_die_boundary
        puts $pin_file [format "%s %s %.3f" $name $edge $y]
        set y [expr {$y + $step}]
    }
}
close $pin_file
