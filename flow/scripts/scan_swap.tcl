# Scan flops in place of plain ones
# The kit's scan_replace fails on this platform, so each DFFHQN becomes the
# SDFH of the same drive by hand. The flops of every synchronizer instance
# (SCAN_KEEP_FILE, one instance path a line, listed by module from the RTL)
# keep their plain cells and stay off the chains.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
    [$block findBTerm $::env(SCAN_ENABLE_PORT)] connect $scan_enable
}

# Synchronizer instances
set keep_paths {}
set channel [open $::env(SCAN_KEEP_FILE)]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne ""} { lappend keep_paths $line }
}
close $channel
if {![llength $keep_paths]} {
    error "scan_swap: no synchronizer instance in $::env(SCAN_KEEP_FILE)"
}

# Instance names may carry escapes before brackets, the list does not
proc synchronizer_of {name} {
    global keep_paths
    set name [string map {\\ {}} $name]
    foreach path $keep_paths {
        if {[string first "$path." $name] == 0} { return $path }
    }
    return ""
}

set swapped 0
set kept 0
set matched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set path [synchronizer_of $name]
    if {$path ne ""} { dict set matched $path 1 }
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    if {$path ne ""} {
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

# Every listed instance must name cells of this netlist, or the list does not apply to it
foreach path $keep_paths {
    if {![dict exists $matched $path]} {
        error "scan_swap: no cell of synchronizer $path in the netlist"
    }
}
puts "scan_swap: $swapped flops to scan flops, $kept flops of [llength $keep_paths] synchronizers kept"
