# Global routing, timing repair on the global routes, antennas, detailed routing

source [file join [file dirname [info script]] open.tcl]

# Layer capacity
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global routes
# Overflow is let through here and judged below, so that the global routes and their report are kept.
set congestion_file $results/reports/5_1_grt_congestion.rpt
file delete $congestion_file
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $congestion_file -verbose

# Repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_setup $::env(SETUP_MARGIN) {*}$::env(REPAIR_TOOL_ARGS)
# Delay cells serve hold repair alone
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
set_dont_use $::env(HOLD_DELAY_CELLS)
# Hold repair can leave a delay cell on a heavy net over its slew limit (one on four 5 fF macro pins
# reached 457 ps at SS, against 320), so the limits are repaired once more after it.
repair_design
detailed_placement
global_route -end_incremental

# Antennas
if {[check_antennas] > 0} {
    repair_antennas -ratio_margin 10
}

estimate_parasitics -global_routing
set ::env(STAGE_NAME) 5_1_grt
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] save.tcl]

# Entry to detailed routing
# The detailed router takes long on a layout that overflows or misses timing by far, so the stage stops
# here unless the global routes fit and setup is within reach of a detailed-route repair.
set overflow 0
if {[file exists $congestion_file]} {
    set report [open $congestion_file]
    set overflow [regexp -all -line {^violation type} [read $report]]
    close $report
}
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "route: overflow markers %d, setup %.1f, hold %.1f" $overflow $setup_slack $hold_slack]
if {$overflow > $::env(DETAIL_ROUTE_MAX_OVERFLOW) || $setup_slack < $::env(DETAIL_ROUTE_MIN_SETUP) || $hold_slack < $::env(DETAIL_ROUTE_MIN_HOLD)} {
    error "route: not routed in detail (overflow markers $overflow, setup $setup_slack, hold $hold_slack;\
        limits $::env(DETAIL_ROUTE_MAX_OVERFLOW), $::env(DETAIL_ROUTE_MIN_SETUP) and $::env(DETAIL_ROUTE_MIN_HOLD)); see $congestion_file and reports/5_1_grt.txt"
}

# Detailed routes
set drc_file $results/reports/5_route_drc.rpt
detailed_route \
    -output_drc $drc_file \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
set violations 0
if {[file exists $drc_file]} {
    set report [open $drc_file]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
}
puts "route: $violations router violations"

set ::env(STAGE_NAME) 5_route
source [file join [file dirname [info script]] save.tcl]
