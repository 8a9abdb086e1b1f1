# Worst setup path of each known timing risk on a routed level, at one corner in functional mode
# env: CORNER, SDC_FILE, PLATFORM_DIR, MACROS, TOP, TOP_NETLIST, TOP_SPEF,
#      BLOCK_NETLISTS, BLOCK_SPEFS ({INSTANCE FILE}..), TOP_DEF and BLOCK_LEF (top only), REPORT

proc fail {message} {
    puts "known_risks: $message"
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

# Object lists
# Names are the flattened register names of the netlists, so a pattern that finds nothing is an error:
# the RTL or the flow has renamed what the risk refers to.
proc cells {args} {
    set found {}
    foreach pattern $args {
        set found [concat $found [get_cells -quiet $pattern]]
    }
    if {![llength $found]} { fail "no cell matches $args" }
    return $found
}

proc pins {args} {
    set found {}
    foreach pattern $args {
        set found [concat $found [get_pins -quiet $pattern]]
    }
    if {![llength $found]} { fail "no pin matches $args" }
    return $found
}

# The bank words are the lowest 256 bits of the bank-stage entry (rfu_skid_queue's entry_t ends in word).
proc bank_word_cells {} {
    set found {}
    foreach cell [get_cells -quiet u_queue.head_q*] {
        if {[regexp {head_q\[([0-9]+)\]} [get_name $cell] -> bit] && $bit < 256} { lappend found $cell }
    }
    if {[llength $found] != 256} { fail "[llength $found] bank-stage word registers, not 256" }
    return $found
}

# Risks
set risks {}
proc risk {name args} {
    lappend ::risks [list $name $args]
}

if {![llength $block_spefs]} {
    risk read/address -from [cells u_coalescer.s1_grant* u_coalescer.s1_index_grant* u_coalescer.s1_beat*] \
        -to [cells u_bank*.u_tag.u_macro u_bank*.u_data_lo.u_macro u_bank*.u_data_hi.u_macro]
    foreach bank {0 1 2 3} {
        risk read/bank$bank -from [cells u_bank$bank.u_tag.u_macro u_bank$bank.u_data_lo.u_macro \
            u_bank$bank.u_data_hi.u_macro u_bank$bank.read_*] -to [cells u_queue.head_q* u_queue.g_skid*.entry*]
    }
    risk read/data -from [cells u_bank*.u_data_lo.u_macro u_bank*.u_data_hi.u_macro] \
        -to [cells u_queue.head_q* u_queue.g_skid*.entry*]
    risk tile_compare -from [cells u_coalescer.g_slot*.beat* u_coalescer.read_slot*] -to [cells u_coalescer.s1_match_*]
    risk bank_word_fanout -from [bank_word_cells] -to [cells u_result.out_q* u_result.spare_q*]
    risk rmw/all -to [cells u_merger.u_rmw*.write_data*]
    risk rmw/forward -from [cells u_merger.u_rmw*.write_* u_merger.u_rmw*.last_*] -to [cells u_merger.u_rmw*.write_data*]
    risk rmw/read -from [cells u_merger.u_fb_bank*.u_macro] -to [cells u_merger.u_rmw*.write_data*]
} else {
    set upward {miss_valid miss_addr* miss_epoch* wb_valid wb_addr* wb_data* ctl_inv_valid}
    set downward {miss_credit fill_valid fill_addr* fill_epoch* fill_data* wb_credit wb_ack ctl_inv_ack}
    foreach {instance spef} $block_spefs {
        if {![regexp {([0-9]+)$} $instance -> pipe]} { fail "no pipe number in $instance" }
        risk $instance/up -through [pins {*}[lmap port $upward { string cat $instance/ $port }]]
        risk $instance/down -through [pins {*}[lmap port $downward { string cat $instance/ $port }]]
        set repeater_up [get_cells -quiet g_pipe\[$pipe\].u_up.*]
        set repeater_down [get_cells -quiet g_pipe\[$pipe\].u_down.*]
        if {[llength $repeater_up]} { risk $instance/up_repeated -from $repeater_up }
        if {[llength $repeater_down]} { risk $instance/down_repeated -to $repeater_down }
    }
}

# Slice distances from the arbiter
# Manhattan distance from the mean position of the arbiter's cells to the nearest point of each slice.
set distances {}
if {[llength $block_spefs]} {
    set def [open [setting TOP_DEF]]
    set lef [open [setting BLOCK_LEF]]
    if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $lef] -> block_width block_height]} {
        fail "no SIZE in [setting BLOCK_LEF]"
    }
    close $lef
    set dbu 0
    set arbiter {}
    set origins {}
    while {[gets $def line] >= 0} {
        regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> dbu
        if {[regexp {^\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> name x y]} {
            if {[string match u_l2.u_arbiter.* $name]} { lappend arbiter [list $x $y] }
            if {[dict exists $block_spefs $name]} { dict set origins $name [list $x $y] }
        }
        if {[string match "END COMPONENTS*" $line]} break
    }
    close $def
    if {!$dbu || ![llength $arbiter] || [dict size $origins] != [dict size $block_spefs]} {
        fail "arbiter or slices not found in [setting TOP_DEF]"
    }
    set arbiter_x [expr {[tcl::mathop::+ {*}[lmap point $arbiter { lindex $point 0 }]] / double([llength $arbiter]) / $dbu}]
    set arbiter_y [expr {[tcl::mathop::+ {*}[lmap point $arbiter { lindex $point 1 }]] / double([llength $arbiter]) / $dbu}]
    dict for {instance origin} $origins {
        lassign $origin x y
        set left [expr {double($x) / $dbu}]
        set bottom [expr {double($y) / $dbu}]
        set dx [expr {max(0, max($left - $arbiter_x, $arbiter_x - $left - $block_width))}]
        set dy [expr {max(0, max($bottom - $arbiter_y, $arbiter_y - $bottom - $block_height))}]
        dict set distances $instance [expr {$dx + $dy}]
    }
}

# Worst path of each risk
set channel [open $report w]
set details [open [file rootname $report].paths w]
puts $channel "# $top at $corner ($tag), [file tail $sdc], mode func, propagated clocks, worst setup path, ps"
puts $channel "# start is the arrival at the startpoint's output (clock latency and clock to output), path the rest"
if {[llength $block_spefs]} {
    puts $channel [format "# arbiter at (%.1f, %.1f) um" $arbiter_x $arbiter_y]
    dict for {instance distance} $distances {
        puts $channel [format "# %s: %.1f um from the arbiter" $instance $distance]
    }
}
set header [format "%-22s %8s %8s %8s  %-50s  %s" risk slack start path startpoint endpoint]
puts $channel $header
puts $header
foreach entry $risks {
    lassign $entry name options
    set found [find_timing_paths {*}$options -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $found]} { fail "$name: no constrained path" }
    set worst [lindex $found 0]
    set slack [get_property $worst slack]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    set at_start [get_property [lindex [get_property $worst points] 0] arrival]
    set rest [expr {[get_property $worst arrival] - $at_start}]
    if {![string is double -strict $slack]} { fail "$name: no slack ($slack)" }
    set line [format "%-22s %8.1f %8.1f %8.1f  %-50s  %s" $name $slack $at_start $rest $start $end]
    puts $channel $line
    puts $line
    puts $details "# $name"
    with_output_to_variable text {
        report_checks {*}$options -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
    }
    puts $details $text
}
close $details
close $channel
puts "known_risks: $top at $corner written to $report"
