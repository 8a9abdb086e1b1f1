# Worst port-path slack by port group at one corner, timed as sign-off times it
# env: PLATFORM_DIR, LEVEL_BUILD, DESIGN_TOP, CORNER, SDC_FILE, REPORT and the level settings (make report-ports)

set ::env(CORNERS) $::env(CORNER)
set ::env(RESULTS_DIR) $::env(LEVEL_BUILD)
source [file join [file dirname [info script]] .. flow scripts load.tcl]
read_db $::env(LEVEL_BUILD)/6_final.odb
source $platform/setRC.tcl

# Constraints after the parasitics, so that the SDC picks its reference register as sign-off does
read_spef $::env(LEVEL_BUILD)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(LEVEL_BUILD)/6_final.spef

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set groups {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    regexp {^[^_\[]+} $name group
    dict lappend groups "$group [get_property $port direction]" $port
}

set report [open $::env(REPORT) w]
puts $report [format "%-8s %-8s %-6s %10s %10s %8s" corner group side setup hold ports]
dict for {key ports} $groups {
    lassign $key group direction
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach delay {max min} {
        set path [lindex [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
        lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    }
    puts $report [format "%-8s %-8s %-6s %10s %10s %8d" $::env(CORNER) $group $direction {*}$slacks [llength $ports]]
}
close $report
