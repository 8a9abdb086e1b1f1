# Power grid from the level's own description

source [file join [file dirname [info script]] open.tcl]
source $level_dir/pdn.tcl
check_power_grid -net VDD
check_power_grid -net VSS
source [file join [file dirname [info script]] save.tcl]
