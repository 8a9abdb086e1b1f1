# Hand-off views of a hardened level: its LEF, or its Liberty at one corner
# env: VIEW (lef or a corner name), STAGE_INPUT (database), SDC_FILE, ABSTRACT_DIR, SPEF_FILE (optional, this corner's)

set view $::env(VIEW)
set ::env(CORNERS) [expr {$view eq "lef" ? "slow" : $view}]
source [file join [file dirname [info script]] load.tcl]
read_db $::env(STAGE_INPUT)
file mkdir $::env(ABSTRACT_DIR)

# LEF
# Every layer that the block uses is obstructed whole, so the top routes over it only above its top layer.
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$top.lef
    write_verilog $::env(ABSTRACT_DIR)/$top.v
    exit
}

# Constraints without driving cells
# write_timing_model counts a port's driving cell into every arc, and the top supplies its own drivers,
# so the level's SDC is read with its set_driving_cell lines left out.
set source [open $::env(SDC_FILE)]
set kept {}
foreach line [split [read $source] \n] {
    if {![string match "*set_driving_cell*" $line]} { lappend kept $line }
}
close $source
set sdc $results/abstract_$view.sdc
set copy [open $sdc w]
puts $copy [join $kept \n]
close $copy

# Liberty at this corner alone
# Each corner is written in a session of its own: with several corners loaded, every view takes the slow
# corner's clock-to-output, which hides hold at the top.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${top}_$view $::env(ABSTRACT_DIR)/${top}_$view.lib
