# Flat timing of a level and its hardened blocks at one corner and mode
# env: CORNER (slow or fast), SDC_FILE, PLATFORM_DIR, MACROS, TOP, TOP_NETLIST, TOP_SPEF, PORT_DELAYS,
#      BLOCK_NETLISTS, BLOCK_SPEFS ({INSTANCE FILE}..), REPORT; for the level alone, BLOCK_VIEWS and LEFS instead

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
set tag [dict get {slow SS fast FF} $corner]
set top_spef [optional TOP_SPEF]
set block_spefs [optional BLOCK_SPEFS]
set block_netlists [optional BLOCK_NETLISTS]
set block_views [optional BLOCK_VIEWS]
set port_delays [optional PORT_DELAYS]

# The level alone, with its blocks as Liberty views, gives the port budgets that its own sign-off sets.
set level_only [expr {$block_views ne ""}]
if {$level_only} {
    foreach lef [setting LEFS] { read_lef $lef }
}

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
foreach view $block_views {
    if {![file readable $view]} { fail "can't read $view" }
    read_liberty $view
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

# Port delays as the session holds them, one line each; the whole SDC is kept beside FILE
proc delay_lines {file} {
    set written [file rootname $file].written.sdc
    write_sdc $written
    set channel [open $written]
    set lines [lsearch -all -inline -regexp [split [read $channel] \n] {^set_(input|output)_delay }]
    close $channel
    return $lines
}

# Port budgets of the level alone
# The clock tree is built, so the SDC refers each port to the register nearest the mean arrival of
# the level's own registers, as in its sign-off.
set sdc [setting SDC_FILE]
if {![file readable $sdc]} { fail "can't read $sdc" }
if {$level_only} {
    if {$top_spef eq ""} { fail "the level alone needs its SPEF" }
    set ::clock_tree_built 1
    if {[catch {read_sdc $sdc} message]} { fail "can't read $sdc: $message" }
    set lines [delay_lines [setting PORT_DELAYS]]
    set referenced [lsearch -all -inline $lines {*-reference_pin*}]
    if {![llength $referenced]} { fail "no port delay of $sdc refers to a register" }

    # A delay with another reference pin is added beside the flat session's own, never in its place, and
    # a plain one clears only the edges and sides that it names. So the first line of each port, side and
    # edge is written without -add_delay.
    set channel [open [setting PORT_DELAYS] w]
    set seen {}
    foreach line $lines {
        set port [lindex [regexp -inline {\[get_ports \{[^\}]+\}\]$} $line] 0]
        if {$port eq ""} { fail "can't read the port of: $line" }
        set key [list $port {*}[regexp -all -inline { -(?:min|max|rise|fall) } $line]]
        if {![dict exists $seen $key]} { set line [string map {" -add_delay" ""} $line] }
        dict set seen $key 1
        puts $channel $line
    }
    close $channel
    set registers {}
    foreach line $referenced {
        if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
            fail "can't read the reference of: $line"
        }
        dict incr registers [list $clock $pin]
    }
    dict for {register count} $registers {
        puts [format "reference %s %s: %s (%d port delays)" $corner {*}$register $count]
    }
    puts [format "budgets %s %s: %d port delays, %d with a reference pin" $corner [file rootname [file tail $sdc]] \
        [llength $lines] [llength $referenced]]
    exit 0
}

# Constraints of the mode
# Clocks are propagated only with the level's SPEF, because only its final netlist carries a tree.
# Flat, the mean arrival would take in every block register as well, so the SDC is read as before the
# tree and its port delays are then replaced by those of the level alone.
set propagated [expr {$top_spef ne ""}]
set ::clock_tree_built 0
if {[catch {read_sdc $sdc} message]} { fail "can't read $sdc: $message" }
if {$propagated} {
    set_propagated_clock [all_clocks]
    if {$port_delays eq "" || ![file readable $port_delays]} { fail "PORT_DELAYS of the level alone are needed with its SPEF" }
    if {[catch {read_sdc $port_delays} message]} { fail "can't read $port_delays: $message" }
    set channel [open $port_delays]
    set wanted [lsearch -all -inline -regexp [split [read $channel] \n] {^set_(input|output)_delay }]
    close $channel
    set held [delay_lines [setting REPORT]]
    if {[lsort [string map {" -add_delay" ""} $wanted]] ne [lsort [string map {" -add_delay" ""} $held]]} {
        fail "the port delays as read differ from $port_delays ([llength $held] lines against [llength $wanted])"
    }
}

# Port paths, as slack, startpoint and endpoint
# Each search frees the paths of the one before, so they are read out at once.
proc port_paths {side args} {
    set found {}
    foreach ends [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]] {
        foreach path [find_timing_paths -path_delay $side {*}$ends {*}$args] {
            lappend found [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    return $found
}
set misses {}
foreach side {max min} {
    set slacks [lmap path [port_paths $side -group_path_count 1] { lindex $path 0 }]
    if {![llength $slacks]} { fail "no constrained port path ($side)" }
    set port_worst($side) [tcl::mathfunc::min {*}$slacks]
    foreach path [port_paths $side -group_path_count 20 -slack_max 0] {
        lassign $path slack from to
        lappend misses [list [dict get {max setup min hold} $side] $from $to $slack]
    }
}
with_output_to_variable port_report {
    foreach side {max min} {
        report_checks -path_delay $side -from [all_inputs -no_clocks] -group_path_count 3 -format full_clock_expanded -digits 1
        report_checks -path_delay $side -to [all_outputs] -group_path_count 3 -format full_clock_expanded -digits 1
    }
}

# Register paths
proc slacks {} {
    set found [list [worst_slack -max] [worst_slack -min] [total_negative_slack -max] [total_negative_slack -min]]
    foreach value $found {
        if {![string is double -strict $value] || abs($value) > 1e12} { fail "no constrained path ($found)" }
    }
    return $found
}
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]
lassign [slacks] setup hold setup_total hold_total

# Worst paths of each kind for the record
with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
}
set channel [open [setting REPORT] w]
puts $channel "$top at $corner, [file tail $sdc], clocks [expr {$propagated ? "propagated" : "ideal"}]"
puts $channel "\nPort paths\n$port_report\nRegister paths\n$paths"
close $channel

set verdict [expr {min($setup, $hold, $port_worst(max), $port_worst(min)) < 0 ? "FAIL" : "PASS"}]
puts [format "%s %s %s: registers setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f; ports setup WNS %.1f, hold WNS %.1f (ps)" \
    $verdict $corner [file rootname [file tail $sdc]] $setup $setup_total $hold $hold_total $port_worst(max) $port_worst(min)]
puts [format "note: %s clocks, %s, %d block SPEFs, port delays %s" \
    [expr {$propagated ? "propagated" : "ideal"}] [expr {$top_spef ne "" ? "top SPEF" : "no top SPEF"}] \
    [expr {[llength $block_spefs] / 2}] [expr {$propagated ? "of the level alone" : "as written"}]]
foreach miss [lsort -real -index 3 $misses] {
    lassign $miss side from to slack
    puts [format "miss %s %s -> %s %.1f" $side $from $to $slack]
}
exit [expr {$verdict eq "FAIL"}]
