# Worst setup and hold of the final layout at one corner, read as sign-off reads them
# env: CORNER, PLATFORM_DIR, RESULTS_DIR, DESIGN_TOP, VT_LIST, MACROS, BLOCKS, BLOCKS_DIR, SDC_FILE, REPORT

set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set top $::env(DESIGN_TOP)
set tag [dict get {slow SS typical TT fast FF} $corner]

# Physical views, which the netlist's link needs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
foreach block $::env(BLOCKS) {
    read_lef [file join $::env(BLOCKS_DIR) $block views $block.lef]
}

# Timing views at this corner
# Where the platform holds two releases of a library, the first is read, as flat timing does.
foreach vt $::env(VT_LIST) {
    foreach group {AO INVBUF OA SIMPLE} {
        set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2*.lib*]]
        if {![llength $found]} { error "corner_report: no $group ${vt}VT library at $tag" }
        read_liberty [lindex $found 0]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
foreach block $::env(BLOCKS) {
    read_liberty [file join $::env(BLOCKS_DIR) $block views ${block}_$corner.lib]
}
read_verilog $results/6_final.v
link_design $top

# The SDC picks the register that the port budgets refer to when it is read, so it comes after the
# parasitics, and these are read again for the loads that it sets.
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

set report [open $::env(REPORT) w]
foreach {side delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        puts $report "corner $::env(CORNER) $side none"
        continue
    }
    set slack [get_property $path slack]
    puts $report [format "corner %s %s %.1f" $::env(CORNER) $side $slack]
    puts [format "corner_report: %s %s %.1f ps, %s to %s" $::env(CORNER) $side $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
