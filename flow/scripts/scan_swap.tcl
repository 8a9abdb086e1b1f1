# Scan flops in place of plain ones
# The kit's scan_replace fails on this platform, so each DFFHQN becomes the
# SDFH of the same drive by hand. Synchronizer flops keep their plain cells.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
    [$block findBTerm $::env(SCAN_ENABLE_PORT)] connect $scan_enable
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set excluded 0
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern $name]} { set excluded 1 }
    }
    if {$excluded} {
        incr kept
        continue
    }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    $scan setLocation {*}$location
    $scan setOrient $orient
    $scan setPlacementStatus $status
    incr swapped
}
puts "scan_swap: $swapped flops to scan flops, $kept synchronizer flops kept"
