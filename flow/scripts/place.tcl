# Placement: global, scan chains, port buffers, repair, detailed

source [file join [file dirname [info script]] open.tcl]

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

source [file join [file dirname [info script]] scan_stitch.tcl]

# Port buffers and design rules
estimate_parasitics -placement
buffer_ports
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] save.tcl]
