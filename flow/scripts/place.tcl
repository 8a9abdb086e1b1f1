# Placement: global, scan chains, port buffers, repair, detailed

source [file join [file dirname [info script]] open.tcl]

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)
source [file join [file dirname [info script]] repeater_place.tcl]

source [file join [file dirname [info script]] scan_stitch.tcl]

# Port buffers and design rules
estimate_parasitics -placement
buffer_ports

# Port nets kept whole
# Setup repair took the buffers of two input ports out, and a later rebuild of logic hung a gate on one
# of their nets, so that the ports met logic directly. A port net marked this way keeps its buffer,
# which repair may still size or make a delay cell. Clock ports are left to the tree.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} continue
    $net setDoNotTouch 1
}
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] save.tcl]
