# Clock buffers of the routed design swapped to SLVT, in place
# env: STAGE_INPUT, CLOCK_VT_SWAP (instance names)
# The SLVT cell has the LVT cell's footprint and pins, so the routes stand and only the GDS changes.

source [file join [file dirname [info script]] load.tcl]
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

foreach name $::env(CLOCK_VT_SWAP) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "clock_vt: no instance $name" }
    set master [$inst getMaster]
    set old [$master getName]
    if {![regsub {_ASAP7_75t_L$} $old {_ASAP7_75t_SL} new]} { error "clock_vt: $name is $old, not an LVT cell" }
    if {![string match BUF* $old]} { error "clock_vt: $name is $old, not a buffer" }
    set swapped [$db findMaster $new]
    if {$swapped eq "NULL"} { error "clock_vt: no master $new" }
    if {[$swapped getWidth] != [$master getWidth] || [$swapped getHeight] != [$master getHeight]} {
        error "clock_vt: $new has another footprint than $old"
    }
    $inst swapMaster $swapped
    puts "clock_vt: $name $old -> $new"
}

source [file join [file dirname [info script]] save.tcl]
