# Slice macros: four bank groups on the north and south edges, a feedback
# bank at the east end of each

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site_width 0.054
set row_height 0.270

# Macro origins lie on a 2.16 um grid, the least common multiple of the row height and the M4 track
# pitch, so that the macros' M4 pins lie on the router's tracks.
set macro_grid 2.16
proc on_grid {value grid rounding} {
    set slack [dict get {ceil -1e-6 floor 1e-6 round 0} $rounding]
    expr {[tcl::mathfunc::$rounding [expr {$value / $grid + $slack}]] * $grid}
}

# Macros by cell and name
set tags {}
set data {}
set feedback {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_256x34 { lappend tags [$inst getName] }
        fakeram7_256x32 { lappend data [$inst getName] }
        fakeregfile_128x64 { lappend feedback [$inst getName] }
    }
}
set tags [lsort -dictionary $tags]
set feedback [lsort -dictionary $feedback]
if {[llength $tags] != 4 || [llength $data] != 8 || [llength $feedback] != 2} {
    error "macros.tcl: expected 4 tag, 8 data and 2 feedback macros, found [llength $tags], [llength $data], [llength $feedback]"
}

# Bank groups
# A group, west to east: low data half (MY, pins east), channel, tag (R0,
# pins west), high data half (MY, pins east), channel. Every pin edge faces a
# channel, and the channels open onto the middle band.
set channel 6.0
set data_width 8.36
set tag_width 8.93
set store_width 8.36
set macro_height 42.0
set store_height 33.6
set group_width [expr {2 * $data_width + $tag_width + 2 * $channel}]

# Feedback store
# The two feedback banks (MY, pins east) end the macro rows, bank 0 on the south edge and bank 1 on the
# north edge, with their pins on the open rows of the east region, where the lanes complete and the
# merger runs. The middle band then carries the data from west to east unbroken. At the centre of the
# band the store left 7 um channels, which overflowed, and its pins, 0.144 um apart, could not be
# reached from a shared 11 um channel without spacing faults.
set row_width [expr {2 * $group_width + $store_width}]

# The west edge takes some 920 request pins against some 420 on the east edge, so the coalescer's
# region west of the macro rows gets three fifths of the width that the rows leave.
set west_share 0.6
set groups_left [expr {$core_left + (($core_right - $core_left) - $row_width) * $west_share}]
set groups_left [expr {$core_left + round(($groups_left - $core_left) / $site_width) * $site_width}]
set store_x [expr {$groups_left + 2 * $group_width}]
set east_left [expr {$groups_left + $group_width}]
set south_y [on_grid $core_bottom $macro_grid ceil]
set north_y [on_grid [expr {$core_top - $macro_height}] $macro_grid floor]

# Bank 0 south-west, 1 south-east, 2 north-west, 3 north-east
set group_origin [list \
    [list $groups_left $south_y] \
    [list $east_left $south_y] \
    [list $groups_left $north_y] \
    [list $east_left $north_y]]

foreach tag $tags origin $group_origin {
    # The data halves share the tag's bank prefix, and the low half is
    # named lo or takes the lower index.
    set prefix [join [lrange [split $tag .] 0 end-2] .]
    set halves {}
    foreach name $data {
        if {[string first "${prefix}." $name] == 0} { lappend halves $name }
    }
    set halves [lsort -dictionary $halves]
    if {[llength $halves] != 2} {
        error "macros.tcl: no two data halves beside $tag"
    }
    set low [lsearch -inline -glob $halves *lo*]
    if {$low eq ""} { set low [lindex $halves 0] }
    set high [lsearch -inline -exact -not $halves $low]
    if {$high eq ""} { set high [lindex $halves 1] }

    lassign $origin x y
    place_macro -macro_name $low -location [list $x $y] -orientation MY -exact
    set x [expr {$x + $data_width + $channel}]
    place_macro -macro_name $tag -location [list $x $y] -orientation R0 -exact
    set x [expr {$x + $tag_width}]
    place_macro -macro_name $high -location [list $x $y] -orientation MY -exact
    puts "macros: [list $low $tag $high] at $origin"
}

set store_north_y [on_grid [expr {$core_top - $store_height}] $macro_grid floor]
place_macro -macro_name [lindex $feedback 0] -location [list $store_x $south_y] -orientation MY -exact
place_macro -macro_name [lindex $feedback 1] -location [list $store_x $store_north_y] -orientation MY -exact
puts "macros: $feedback at x $store_x"

# Channel mouths
# The wires into the channels turn at the inner edge of each macro row, so a strip along it is kept
# free of placed logic.
set mouth_depth 4.32
foreach {low high} [list [expr {$south_y + $macro_height}] [expr {$south_y + $macro_height + $mouth_depth}] \
                         [expr {$north_y - $mouth_depth}] $north_y] {
    set strip [odb::dbBlockage_create $block [expr {round($groups_left * $dbu)}] [expr {round($low * $dbu)}] \
        [expr {round(($groups_left + $row_width) * $dbu)}] [expr {round($high * $dbu)}]]
    $strip setSoft
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
