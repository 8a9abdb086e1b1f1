# Reopen the previous stage's database with timing
# env: STAGE_INPUT (database), SDC_FILE, CLOCK_TREE_BUILT (1 behind the tree)

source [file join [file dirname [info script]] load.tcl]
read_db $::env(STAGE_INPUT)

# Behind the tree the port budgets count from the registers' mean clock arrival.
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_CLOCK_LAYER)
