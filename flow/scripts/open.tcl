# Reopen the previous stage's database with timing
# env: STAGE_INPUT (database), SDC_FILE, CLOCK_TREE_BUILT (1 behind the tree)

source [file join [file dirname [info script]] load.tcl]
read_db $::env(STAGE_INPUT)

# Constraints
# Behind the tree the SDC refers the port budgets to the register nearest the mean clock arrival, and
# picks that register when it is read. Read before the parasitics, it picks by latencies without wires:
# at the top's fast corner the request ports' hold then read 7.6 ps better than sign-off's (runs/r17).
# The fast corner's hold round (SDC_AFTER_PARASITICS) calls read_constraints once its parasitics are in.
# Loads that the SDC sets after the parasitics are timed wrongly until these are read again, so the
# stage's parasitics command follows it. Other stages keep the early read: at the slow corner the
# router's timer takes the reference register's early arrival for the output budgets, and with the
# register picked by real latencies it read the result ports 43 ps worse than sign-off (runs/r17).
proc read_constraints {{parasitics {}}} {
    uplevel #0 {
        if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
            set ::clock_tree_built 1
        }
        read_sdc $::env(SDC_FILE)
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set_propagated_clock [all_clocks]
        }
    }
    uplevel #0 $parasitics
}
set ::sdc_after_parasitics [expr {[info exists ::env(SDC_AFTER_PARASITICS)] && $::env(SDC_AFTER_PARASITICS)}]
if {!$::sdc_after_parasitics} {
    read_constraints
}
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Setup repair, then SLVT where LVT leaves a path short
proc repair_setup {margin args} {
    repair_timing -setup -setup_margin $margin {*}$args
    if {$::env(SLVT_REPAIR)} {
        unset_dont_use $::env(SLVT_CELLS)
        repair_timing -setup -setup_margin $margin {*}$args
        set_dont_use $::env(SLVT_CELLS)
    }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_CLOCK_LAYER)
