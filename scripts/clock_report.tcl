# Clock insertion delay and skew at the registers of a routed level, one corner a session
# env: CORNER (slow, typical or fast), SDC_FILE, PLATFORM_DIR, MACROS, TOP, TOP_NETLIST, TOP_SPEF,
#      BLOCK_NETLISTS, BLOCK_SPEFS ({INSTANCE FILE}..), REPORT

proc fail {message} {
    puts "clock_report: $message"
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
set top_spef [setting TOP_SPEF]
set block_spefs [optional BLOCK_SPEFS]
set macros [optional MACROS]
if {![dict exists {slow SS typical TT fast FF} $corner]} { fail "unknown corner $corner" }
set tag [dict get {slow SS typical TT fast FF} $corner]

# Cells and macros at this corner
# The macros have a typical view only, which serves every corner.
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2*.lib*]
        if {![llength $found]} { fail "no $group ${vt}VT library at $tag" }
        read_liberty [lindex $found 0]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Netlists and parasitics
foreach netlist [concat [optional BLOCK_NETLISTS] [list [setting TOP_NETLIST]]] {
    if {![file readable $netlist]} { fail "can't read $netlist" }
    read_verilog $netlist
}
if {[catch {link_design $top} message]} { fail "can't link $top: $message" }
if {[catch {read_spef $top_spef} message]} { fail "can't read $top_spef: $message" }
foreach {instance spef} $block_spefs {
    if {[catch {read_spef -path $instance $spef} message]} { fail "can't read $spef: $message" }
}

# Functional mode, as sign-off reads it
# The port budgets refer to the mean clock arrival only once the tree is marked as built.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set sdc [setting SDC_FILE]
if {[catch {read_sdc $sdc} message]} { fail "can't read $sdc: $message" }
set_propagated_clock [all_clocks]

# Clock pins by group
# A group is a clock at the level's own registers or at one block instance's, with flops and memory
# clock pins apart. With blocks, a group "all" takes every register of the clock. A pin's latency is
# taken midway between its early and late arrival, as the port budgets' reference takes it, and early
# and late carry the SDC's derates. The level's own flop nearest the mean is the register that its
# port budgets refer to at this corner when the level is timed alone.
set blocks [dict keys $block_spefs]
set groups [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} { fail "[get_full_name $pin] takes [llength $clocks] clocks" }
    set clock [get_name [lindex $clocks 0]]
    set name [get_full_name $pin]
    set where $top
    foreach block $blocks {
        if {[string match "$block/*" $name]} { set where $block }
    }
    set cell [get_name [get_property [get_property $pin instance] liberty_cell]]
    set kind [expr {$cell in $macros ? "memories" : "flops"}]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        fail "no clock arrival at $name"
    }
    set entry [list [expr {($early + $late) / 2}] $early $late $name]
    dict lappend groups [list $clock $where $kind] $entry
    if {[llength $blocks]} {
        dict lappend groups [list $clock "all" $kind] $entry
    }
}
if {![dict size $groups]} { fail "no register clock pins" }

# Table
set channel [open $report w]
puts $channel "# $top at $corner ($tag), [file tail $sdc], mode func, propagated clocks, ps"
set header [format "%-11s %-10s %-9s %6s %8s %8s %8s %8s %8s %7s  %-45s  %s" \
    clock level kind pins early min mean max late skew nearest_mean latest]
puts $channel $header
puts $header
foreach key [lsort [dict keys $groups]] {
    lassign $key clock where kind
    set pins [dict get $groups $key]
    set middles [lmap entry $pins { lindex $entry 0 }]
    set earliest [tcl::mathfunc::min {*}[lmap entry $pins { lindex $entry 1 }]]
    set latest_late [tcl::mathfunc::max {*}[lmap entry $pins { lindex $entry 2 }]]
    set lowest [tcl::mathfunc::min {*}$middles]
    set highest [tcl::mathfunc::max {*}$middles]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set latest [lindex [lsort -real -index 0 -decreasing $pins] 0 3]
    set ranked [lmap entry $pins { list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 3] }]
    set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    set line [format "%-11s %-10s %-9s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %7.1f  %-45s  %s" $clock $where $kind \
        [llength $pins] $earliest $lowest $mean $highest $latest_late [expr {$highest - $lowest}] $nearest $latest]
    puts $channel $line
    puts $line
}
close $channel
puts "clock_report: $top at $corner written to $report"
