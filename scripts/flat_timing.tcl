# Flat timing of a level and its hardened blocks at one corner and mode
# env: CORNER (slow or fast), SDC_FILE, PLATFORM_DIR, MACROS, TOP, TOP_NETLIST, TOP_SPEF,
#      BLOCK_NETLISTS, BLOCK_SPEFS ({INSTANCE FILE}..), REPORT

proc fail {message} {
    puts "flat_timing: $message"
    exit 2
}

proc setting {name} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    fail "$name is not set"
}

proc optional {name} {
    expr {[info exists ::env($name)] ? $::env($name) : ""}
}

set corner [setting CORNER]
set platform [setting PLATFORM_DIR]
set top [setting TOP]
set report [setting REPORT]
set tag [dict get {slow SS fast FF} $corner]
set top_spef [optional TOP_SPEF]
set block_spefs [optional BLOCK_SPEFS]
set block_netlists [optional BLOCK_NETLISTS]

# Cells and macros at this corner
# The macros have a typical view only, which serves both corners.
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2*.lib*]
        if {![llength $found]} { fail "no $group ${vt}VT library at $tag" }
        read_liberty [lindex $found 0]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
foreach macro [optional MACROS] {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Netlists, linked whole
foreach netlist [concat $block_netlists [list [setting TOP_NETLIST]]] {
    if {![file readable $netlist]} { fail "can't read $netlist" }
    if {[catch {read_verilog $netlist} message]} { fail "can't read $netlist: $message" }
}
if {[catch {link_design $top} message]} { fail "can't link $top: $message" }

# Parasitics: the level's own, then each block's under its instance
if {$top_spef ne "" && [catch {read_spef $top_spef} message]} {
    fail "can't read $top_spef: $message"
}
foreach {instance spef} $block_spefs {
    if {[catch {read_spef -path $instance $spef} message]} { fail "can't read $spef: $message" }
}

# Constraints of the mode
# Clocks are propagated only with the level's SPEF, because only its final netlist carries a tree.
set sdc [setting SDC_FILE]
if {![file readable $sdc]} { fail "can't read $sdc" }
set propagated [expr {$top_spef ne ""}]
set ::clock_tree_built $propagated
if {[catch {read_sdc $sdc} message]} { fail "can't read $sdc: $message" }
if {$propagated} {
    set_propagated_clock [all_clocks]
}

# Slack
proc slacks {} {
    set found [list [worst_slack -max] [worst_slack -min] [total_negative_slack -max] [total_negative_slack -min]]
    foreach value $found {
        if {![string is double -strict $value] || abs($value) > 1e12} { fail "no constrained path ($found)" }
    }
    return $found
}
set with_ports [slacks]

# Port budgets refer to the mean clock arrival at the level's own registers, which the level's sign-off
# times. Flat, that mean takes in every slice register as well, so port paths are reported here but not judged.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]
lassign [slacks] setup hold setup_total hold_total

# Worst paths of each kind for the record
with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
}
set channel [open $report w]
puts $channel "$top at $corner, [file tail $sdc], clocks [expr {$propagated ? "propagated" : "ideal"}]"
puts $channel $paths
close $channel

set verdict [expr {$setup < 0 || $hold < 0 ? "FAIL" : "PASS"}]
puts [format "%s %s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f (ps), %s clocks, %s, %d block SPEFs" \
    $verdict $corner [file rootname [file tail $sdc]] $setup $setup_total $hold $hold_total \
    [expr {$propagated ? "propagated" : "ideal"}] [expr {$top_spef ne "" ? "top SPEF" : "no top SPEF"}] \
    [expr {[llength $block_spefs] / 2}]]
puts [format "note: with port paths, not judged: setup WNS %.1f, hold WNS %.1f (ps)" \
    [lindex $with_ports 0] [lindex $with_ports 1]]
exit [expr {$verdict eq "FAIL"}]
