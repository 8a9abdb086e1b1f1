# Picture of a stage's DEF
# env: STAGE_DEF, PICTURE, and the level's views as for load.tcl

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
foreach block [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}] {
    read_lef [file join $::env(BLOCKS_DIR) $block views $block.lef]
}
read_def $::env(STAGE_DEF)

# About 1,600 pixels across the die
set die [ord::get_die_area]
set width [expr {[lindex $die 2] - [lindex $die 0]}]
save_image -resolution [expr {$width / 1600.0}] $::env(PICTURE)
