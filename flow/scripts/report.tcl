# Timing and area after a stage
# env: STAGE_NAME

set report_file $results/reports/$::env(STAGE_NAME).txt
file mkdir [file dirname $report_file]
report_wns > $report_file
report_tns >> $report_file
report_worst_slack -min >> $report_file
report_tns -min >> $report_file
report_design_area >> $report_file

# Unconstrained endpoints and unmatched constraints, for the project's timing check
check_setup -verbose > $results/reports/$::env(STAGE_NAME).setup.txt

# Worst setup and hold at each corner
set summary [open $report_file a]
foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach {side delay} {setup max hold min} {
        set path [lindex [find_timing_paths -path_delay $delay {*}$scene -group_path_count 1 -sort_by_slack] 0]
        set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
        puts $summary "corner $corner $side $slack"
        puts "report: corner $corner $side $slack"
    }
}
close $summary

# Worst port paths by port group (the name up to its first underscore) at each corner
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set port_groups {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    regexp {^[^_\[]+} $name group
    dict lappend port_groups "$group [get_property $port direction]" $port
}
set summary [open $results/reports/$::env(STAGE_NAME).ports.txt w]
puts $summary [format "%-8s %-14s %-6s %10s %10s" corner group side setup hold]
foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    dict for {key ports} $port_groups {
        lassign $key group direction
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        set slacks {}
        foreach delay {max min} {
            set path [lindex [find_timing_paths $side $ports -path_delay $delay {*}$scene -group_path_count 1 -sort_by_slack] 0]
            lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
        }
        puts $summary [format "%-8s %-14s %-6s %10s %10s" $corner $group $direction {*}$slacks]
    }
}
close $summary

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    regexp {_ASAP7_75t_(\w+)$} $name -> vt
    if {[[$inst getMaster] isBlock]} { set vt macro }
    dict incr counts $vt
}
set instances [tcl::mathop::+ {*}[dict values $counts]]
set summary [open $report_file a]
puts $summary "instances $instances"
dict for {vt count} $counts {
    puts $summary [format "  %-6s %7d  %5.1f%%" $vt $count [expr {100.0 * $count / $instances}]]
}
close $summary
puts "report: $report_file"
report_wns
report_tns
report_design_area
