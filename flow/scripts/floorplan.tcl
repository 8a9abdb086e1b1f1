# Floorplan: core, macros, rows, taps, pins and scan flops

source [file join [file dirname [info script]] load.tcl]
read_verilog $::env(NETLIST)
link_design $top
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# Synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Die and core
# A level gives its outline, or a utilization and an aspect ratio
# (height over width) from which the core is sized.
set site ""
foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getSites] {
        if {[$candidate getName] eq $::env(PLACE_SITE)} { set site $candidate }
    }
}
if {$site eq ""} {
    error "floorplan: no site $::env(PLACE_SITE) in the LEFs"
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
    initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
} else {
    set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
    set width [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
    if {[info exists ::env(CORE_MIN_HEIGHT)] && $core_area / $width < $::env(CORE_MIN_HEIGHT)} {
        set width [expr {$core_area / $::env(CORE_MIN_HEIGHT)}]
    }
    set width [expr {ceil($width / $site_width) * $site_width}]
    set height [expr {ceil($core_area / $width / $row_height) * $row_height}]
    set margin $::env(CORE_MARGIN)
    initialize_floorplan \
        -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
        -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]] \
        -site $::env(PLACE_SITE)
}
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
puts [format "floorplan: core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Macros
source $level_dir/macros.tcl

# Rows and taps
# Row pieces narrower than the tap rule allows are dropped, so that no cell
# can land in a macro channel without a tap beside it.
tapcell \
    -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO_X) \
    -halo_width_y $::env(MACRO_HALO_Y) \
    -row_min_width $::env(ROW_MIN_WIDTH)

# Pins
source $level_dir/pins.tcl

# Scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

source [file join [file dirname [info script]] save.tcl]
