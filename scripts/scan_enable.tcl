# Setup and hold of scan_en into every scan flop's SE and clock gate's test enable, in shift mode
# env: PLATFORM_DIR, LEVEL_BUILD, LEVEL_DIR, DESIGN_TOP, CORNER, SDC_FILE, REPORT and the level settings
# (make report-scan-enable). Fails where a pin is not reached from scan_en or a slack is negative.

set ::env(CORNERS) $::env(CORNER)
set ::env(RESULTS_DIR) $::env(LEVEL_BUILD)
source [file join [file dirname [info script]] .. flow scripts load.tcl]
read_db $::env(LEVEL_BUILD)/6_final.odb
source $platform/setRC.tcl

# Constraints after the parasitics, as sign-off reads them
read_spef $::env(LEVEL_BUILD)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(LEVEL_BUILD)/6_final.spef

# Test-enable pins of the level: SE of every scan flop and of every clock gate
set wanted {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match ICG* $master]} {
        dict set wanted [string map {\\ {}} "[$inst getName]/SE"] 1
    }
}

set scan_enable [get_ports $::env(SCAN_ENABLE_PORT)]
set report [open $::env(REPORT) w]
set failed 0
foreach {side delay} {setup max hold min} {
    set paths [find_timing_paths -from $scan_enable -path_delay $delay -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    set reached {}
    foreach path $paths {
        dict set reached [string map {\\ {}} [get_full_name [get_property $path endpoint]]] 1
    }
    set missing {}
    foreach pin [dict keys $wanted] {
        if {![dict exists $reached $pin]} { lappend missing $pin }
    }
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    set worst_pin [expr {[llength $paths] ? [get_full_name [get_property [lindex $paths 0] endpoint]] : "-"}]
    set line [format "%-6s %-5s %10s ps  %6d of %6d test-enable pins timed  worst at %s" $::env(CORNER) $side \
        [expr {$worst eq "none" ? "none" : [format %.1f $worst]}] [expr {[dict size $wanted] - [llength $missing]}] \
        [dict size $wanted] $worst_pin]
    puts $report $line
    puts "scan_enable: $line"
    if {$worst eq "none" || $worst < 0 || [llength $missing]} {
        incr failed
        puts "scan_enable: FAIL $side: [llength $missing] pins not timed (e.g. [lrange $missing 0 2])"
    }
}
close $report
if {$failed} { exit 1 }
