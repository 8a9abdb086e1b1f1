# Slice macros: four bank groups on the north and south edges, feedback
# store at the centre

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
set macro_height 42.0
set group_width [expr {2 * $data_width + $tag_width + 2 * $channel}]
set groups_left [expr {$core_left + (($core_right - $core_left) - 2 * $group_width) / 2}]
set groups_left [expr {$core_left + round(($groups_left - $core_left) / $site_width) * $site_width}]
set south_y [on_grid $core_bottom $macro_grid ceil]
set north_y [on_grid [expr {$core_top - $macro_height}] $macro_grid floor]

# Bank 0 south-west, 1 south-east, 2 north-west, 3 north-east
set group_origin [list \
    [list $groups_left $south_y] \
    [list [expr {$groups_left + $group_width}] $south_y] \
    [list $groups_left $north_y] \
    [list [expr {$groups_left + $group_width}] $north_y]]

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

# Feedback store
# Back to back at the centre of the middle band, pins facing west and east.
set store_height 33.6
set centre_x [expr {$core_left + round((($core_right - $core_left) / 2) / $site_width) * $site_width}]
set centre_y [on_grid [expr {$core_bottom + ($core_top - $core_bottom - $store_height) / 2}] $macro_grid round]
place_macro -macro_name [lindex $feedback 0] -location [list [expr {$centre_x - $data_width}] $centre_y] -orientation R0 -exact
place_macro -macro_name [lindex $feedback 1] -location [list $centre_x $centre_y] -orientation MY -exact

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
