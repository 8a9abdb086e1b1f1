# Kit views, corners and wire values shared by every layout stage

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set level_dir $::env(LEVEL_DIR)
set top $::env(DESIGN_TOP)
set thread_count $::env(THREADS)
set_thread_count $thread_count

# Hardened blocks
# Their LEF and Liberty come from each block's own run (build/<block>/views), written one corner a session.
set blocks [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}]

# Corners: slow for setup, fast for hold
set corner_files {slow SS typical TT fast FF}
set corners $::env(CORNERS)
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set tag [dict get $corner_files $corner]
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt $::env(VT_LIST) {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty {*}$corner_option [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2*.lib.gz]
        }
        read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    foreach macro $::env(MACROS) {
        read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
    }
    foreach block $blocks {
        read_liberty {*}$corner_option [file join $::env(BLOCKS_DIR) $block views ${block}_$corner.lib]
    }
}

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
foreach block $blocks {
    read_lef [file join $::env(BLOCKS_DIR) $block views $block.lef]
}
