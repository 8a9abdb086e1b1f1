# Slow-corner synthesis of one level
# words: TOP LANES NETLIST REPORT_DIR SDC PLATFORM_DIR MACROS BLOCKS BLOCKS_DIR THREADS RTL..

lassign $argv top lanes netlist reports sdc platform macros blocks blocks_dir threads
set sources [lrange $argv 10 end]

set_thread_count $threads

# Libraries: LVT and RVT at SS, the macros' typical views last
# Logic maps to LVT. RVT is read only for the clock gate that the RTL instantiates.
set libs $platform/lib/NLDM
foreach vt {L R} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $libs/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz]
    }
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro $macros {
    read_liberty $libs/$macro.lib
}

# Hardened blocks: the slow view from the block's own run
foreach block $blocks {
    read_liberty [file join $blocks_dir $block views ${block}_slow.lib]
}

# Cells
# DFFHQx4 has no scan twin, so flops map to DFFHQN, which the floorplan
# stage swaps for SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DHL* DLL* *_ASAP7_75t_R}
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Registers stay as written, for the sign-off's RTL checks and the scan chains
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules built apart (SYNTH_KEEP, from the level's config.mk): each is synthesized alone, under the
# size up to which the tool still folds an inverter into the gates of a select, and written flat.
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
    set_keep_hierarchy -ports {*}$::env(SYNTH_KEEP)
}

# Design: package first, macros and hardened blocks as black boxes
# A block's RTL is read for its ports alone, so that its instances keep their pin order and names.
set boxes {}
foreach block $blocks {
    lappend boxes -blackbox $block
}
read_rtl -top $top -parameter LANES=$lanes {*}$boxes {*}$sources

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $reports/stages
report_results > $reports/results.txt
report_estimate > $reports/estimate.txt
report_cell_usage > $reports/cells.txt
report_design_area > $reports/area.txt
write_netlist -flat $netlist
