# Failing endpoints by class at one corner and mode, for a level alone or the top flat with its slices
# env: as scripts/flat_timing.tcl (CORNER, SDC_FILE, PLATFORM_DIR, MACROS, TOP, TOP_NETLIST, TOP_SPEF,
#      REPORT; flat BLOCK_NETLISTS, BLOCK_SPEFS and PORT_DELAYS; the top alone BLOCK_VIEWS and LEFS)

proc fail {message} {
    puts "slack_classes: $message"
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
if {![dict exists {slow SS fast FF} $corner]} { fail "unknown corner $corner" }
set tag [dict get {slow SS fast FF} $corner]
set block_netlists [optional BLOCK_NETLISTS]
set block_spefs [optional BLOCK_SPEFS]
set block_views [optional BLOCK_VIEWS]
set flat [expr {$block_netlists ne ""}]

foreach lef [optional LEFS] {
    if {![file readable $lef]} { fail "can't read $lef" }
    read_lef $lef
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

# Netlists and parasitics
foreach netlist [concat $block_netlists [list [setting TOP_NETLIST]]] {
    if {![file readable $netlist]} { fail "can't read $netlist" }
    if {[catch {read_verilog $netlist} message]} { fail "can't read $netlist: $message" }
}
if {[catch {link_design $top} message]} { fail "can't link $top: $message" }

proc read_parasitics {} {
    set spef [setting TOP_SPEF]
    if {![file readable $spef]} { fail "can't read $spef" }
    if {[catch {read_spef $spef} message]} { fail "can't read $spef: $message" }
    foreach {instance spef} [optional BLOCK_SPEFS] {
        if {![llength [get_cells -quiet $instance]]} { fail "no instance $instance for $spef" }
        if {![file readable $spef]} { fail "can't read $spef" }
        if {[catch {read_spef -path $instance $spef} message]} { fail "can't read $spef: $message" }
    }
}
if {$flat && ![llength $block_spefs]} { fail "the flat top needs its slices' SPEFs" }
read_parasitics

# Constraints
# A level alone reads its SDC after the parasitics, as sign-off does, and again the parasitics after it.
# Flat, the SDC is read as before the tree and its port delays are replaced by those of the top alone,
# as in scripts/flat_timing.tcl.
set sdc [setting SDC_FILE]
if {![file readable $sdc]} { fail "can't read $sdc" }
if {$flat} {
    set ::clock_tree_built 0
    if {[catch {read_sdc $sdc} message]} { fail "can't read $sdc: $message" }
    set_propagated_clock [all_clocks]
    set port_delays [setting PORT_DELAYS]
    if {![file readable $port_delays]} { fail "can't read $port_delays" }
    if {[catch {read_sdc $port_delays} message]} { fail "can't read $port_delays: $message" }
} else {
    set ::clock_tree_built 1
    if {[catch {read_sdc $sdc} message]} { fail "can't read $sdc: $message" }
    set_propagated_clock [all_clocks]
    read_parasitics
}

# Port groups, by the port's name without its bit
# The slice's groups also name its pins in the top. A port or pin outside them stops the run.
set slice_groups {
    request_in      {^req_(valid|kind|tag|mask|addr|lod)$}
    req_ready_out   {^req_ready$}
    rsp_ready_in    {^rsp_ready$}
    result_out      {^rsp_(valid|kind|tag|mask|lod|resident)$}
    line_fill_in    {^(miss_credit|fill_valid|fill_addr|fill_epoch|fill_data)$}
    miss_out        {^miss_(valid|addr|epoch)$}
    writeback_in    {^(wb_credit|wb_ack|ctl_inv_ack)$}
    writeback_out   {^(wb_valid|wb_addr|wb_data|ctl_inv_valid)$}
    scan_in         {^(scan_in|scan_en)$}
    scan_out        {^scan_out$}
    reset           {^rst_core_n$}
}
set top_groups {
    request_in      {^req[0-9]+_(valid|kind|tag|mask|addr|lod)$}
    req_ready_out   {^req[0-9]+_ready$}
    rsp_ready_in    {^rsp[0-9]+_ready$}
    result_out      {^rsp[0-9]+_(valid|kind|tag|mask|lod|resident)$}
    axi_in          {^axi_(awready|wready|bid|bresp|bvalid|arready|rid|rdata|rresp|rlast|rvalid)$}
    axi_out         {^axi_(aw|w|ar)[a-z]+$|^axi_(bready|rready)$}
    scan_in         {^(scan_in|scan_en)$}
    scan_out        {^scan_out$}
    reset           {^rst_(core|fabric)_n$}
}

proc port_group {groups name} {
    regsub {\[[0-9]+\]$} $name {} base
    foreach {group pattern} $groups {
        if {[regexp $pattern $base]} { return $group }
    }
    fail "port $name is in no port group"
}

# The slice pin that a path crosses, as {INSTANCE PORT}, or ""
# Alone, the top sees each slice as a cell of its view. Flat, the pin is hierarchical and no point of the
# path, so it is found as the net on the slice's side, which carries the port's name.
proc slice_pin {pins} {
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[regexp {^(u_slice[0-9]+)/([^/]+)$} $name -> instance port]} {
            if {$port ne "clk_core"} { return [list $instance $port] }
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [regexp {^(u_slice[0-9]+)/([a-z_]+(?:\[[0-9]+\])?)$} [get_full_name $net] -> instance port]
            && [slice_port $port]} {
            return [list $instance $port]
        }
    }
    return ""
}

proc slice_port {name} {
    regsub {\[[0-9]+\]$} $name {} base
    foreach {group pattern} $::slice_groups {
        if {[regexp $pattern $base]} { return 1 }
    }
    return 0
}

# Known risks inside the slice, by the flattened register names of its netlist (scripts/known_risks.tcl)
set risks {
    read_address      {^u_coalescer\.(s1_grant|s1_index_grant|s1_beat)}
                      {^u_bank[0-9]+\.u_(tag|data_lo|data_hi)\.u_macro$}
    read_cycle_bank0  {^u_bank0\.(u_(tag|data_lo|data_hi)\.u_macro$|read_)}
                      {^u_queue\.(head_q|g_skid\[[0-9]+\]\.entry)}
    read_cycle_bank1  {^u_bank1\.(u_(tag|data_lo|data_hi)\.u_macro$|read_)}
                      {^u_queue\.(head_q|g_skid\[[0-9]+\]\.entry)}
    read_cycle_bank2  {^u_bank2\.(u_(tag|data_lo|data_hi)\.u_macro$|read_)}
                      {^u_queue\.(head_q|g_skid\[[0-9]+\]\.entry)}
    read_cycle_bank3  {^u_bank3\.(u_(tag|data_lo|data_hi)\.u_macro$|read_)}
                      {^u_queue\.(head_q|g_skid\[[0-9]+\]\.entry)}
    tile_compare      {^u_coalescer\.(g_slot\[[0-9]+\]\.beat|read_slot)}
                      {^u_coalescer\.s1_match_}
    bank_words        {^u_queue\.head_q\[([0-9]|[0-9][0-9]|1[0-9][0-9]|2[0-4][0-9]|25[0-5])\]}
                      {^u_result\.(out_q|spare_q)}
    feedback_read     {^u_merger\.u_fb_bank[0-9]+\.u_macro$}
                      {^u_merger\.u_rmw[0-9]+\.write_data}
    feedback_forward  {^u_merger\.u_rmw[0-9]+\.(write_|last_)}
                      {^u_merger\.u_rmw[0-9]+\.write_data}
    feedback_merge    {^u_merger\.}
                      {^u_merger\.u_rmw[0-9]+\.write_data}
}

# Level and local instance name of a pin: {rfu_slice u_queue.head_q[3]$_DFF_P_}, or {port NAME}
proc place_of {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} { return [list port $name] }
    if {![regexp {^(.*)/[^/]+$} $name -> instance]} { fail "can't read the instance of $name" }
    if {[regexp {^u_slice[0-9]+/(.+)$} $instance -> local]} { return [list rfu_slice $local] }
    if {[regexp {^u_slice[0-9]+$} $instance]} { return [list slice_view $instance] }
    return [list $::top $instance]
}

# Module of a register or macro: its first level of hierarchy, two under a generate block, or "top"
# for a register of the level itself
proc module_of {instance} {
    regsub -all {\[[0-9]+\]} $instance {[*]} name
    set parts [split $name .]
    if {[llength $parts] < 2 && [regexp {^[a-z][a-z0-9_]*(\[\*\])?\$_} $name]} { return top }
    if {[llength $parts] < 2 || ![regexp {^[a-z][a-z0-9_]*(\[\*\])?$} [lindex $parts 0]]} {
        fail "can't read a module from $instance"
    }
    set module [lindex $parts 0]
    if {[string match g_* $module] && [llength $parts] > 2} { append module .[lindex $parts 1] }
    return $module
}

proc classify {start end pins launch capture} {
    lassign [place_of $start] start_level start_name
    lassign [place_of $end] end_level end_name
    set groups [expr {$::top eq "rfu_slice" ? $::slice_groups : $::top_groups}]

    if {$start_level eq "port" && [port_group $groups $start_name] eq "reset"} { return reset/$start_name }
    if {$launch ne "" && $capture ne "" && $launch ne $capture} { return cdc/$launch>$capture }
    if {$start_level eq "port"} { return port/[port_group $groups $start_name] }
    if {$end_level eq "port"} { return port/[port_group $groups $end_name] }
    if {$start_level ne $end_level || [string match u_slice*/* [get_full_name $start]]
        && [lindex [split [get_full_name $start] /] 0] ne [lindex [split [get_full_name $end] /] 0]} {
        set crossed [slice_pin $pins]
        if {$crossed eq ""} { fail "[get_full_name $start] to [get_full_name $end] crosses no slice pin" }
        return slice_pin/[port_group $::slice_groups [lindex $crossed 1]]
    }
    if {$start_level eq "rfu_slice"} {
        foreach {risk from to} $::risks {
            if {[regexp $from $start_name] && [regexp $to $end_name]} { return risk/$risk }
        }
    }
    set from [module_of $start_name]
    set to [module_of $end_name]
    return other/$end_level:[expr {$from eq $to ? $to : "$from>$to"}]
}

# Threshold voltage of a cell, or "" for macros and slice views
proc vt_of {instance} {
    set cell [get_property $instance ref_name]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> vt]} { return [dict get {L LVT R RVT SL SLVT} $vt] }
    return ""
}

proc terminal {name} {
    set port [get_ports -quiet $name]
    if {[llength $port]} { return $port }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { fail "no pin $name" }
    return $pin
}

# Launch object of a path: the input port, or the instance whose clock pin starts it
proc launch_object {name} {
    set port [get_ports -quiet $name]
    if {[llength $port]} { return $port }
    if {![regexp {^(.*)/[^/]+$} $name -> instance]} { fail "can't read the instance of $name" }
    get_cells $instance
}

# Terms of a path from its full_clock_expanded report with input pins, in ps: the clock arrival at the
# launch (the reference register's for an input) and at the capture (the reference register's for an
# output), the external delay, hold delay cells (HB*), other cells, wire, uncertainty, common-path
# credit and the library check
proc path_terms {text start side} {
    set start_instance ""
    regexp {^(.*)/[^/]+$} $start -> start_instance
    set sign [expr {$side eq "max" ? -1 : 1}]
    set terms {launch 0.0 capture 0.0 external 0.0 hold_cells 0.0 cells 0.0 wire 0.0 uncertainty 0.0 crpr 0.0 check 0.0}
    set state launch
    set edge 0.0
    set last 0.0
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^]\s+)?(.*?)\s*$} $line -> delay time what]} {
        } elseif {[regexp {^\s+(-?[0-9.]+)\s+(data arrival time|data required time)} $line -> time what]} {
            set delay 0.0
        } else {
            continue
        }
        switch -regexp -matchvar found -- $what {
            {^clock \S+ \((rise|fall) edge\)$} { set edge $time }
            {^data arrival time$} { set state capture }
            {^data required time$} { break }
            {^input external delay$} {
                dict set terms launch [expr {$last - $edge}]
                dict set terms external $delay
                set state data
            }
            {^output external delay$} { dict set terms external [expr {-$delay}] }
            {^clock uncertainty$} {
                dict set terms capture [expr {$last - $edge}]
                dict set terms uncertainty [expr {$sign * $delay}]
            }
            {^clock reconvergence pessimism$} { dict set terms crpr $delay }
            {^library (setup|hold|recovery|removal) time$} { dict set terms check [expr {$sign * $delay}] }
            {^(\S+) \(([^)]*)\)$} {
                lassign $found -> name kind
                if {$state eq "launch" && $start_instance ne "" && [string first $start_instance/ $name] == 0} {
                    dict set terms launch [expr {$time - $edge}]
                    set state data
                } elseif {$state eq "data"} {
                    if {$kind in {in out}} {
                        set term wire
                    } elseif {[get_property [get_pins $name] direction] eq "input"} {
                        set term wire
                    } elseif {[string match HB* $kind]} {
                        set term hold_cells
                    } else {
                        set term cells
                    }
                    dict set terms $term [expr {[dict get $terms $term] + $delay}]
                }
            }
        }
        set last $time
    }
    return $terms
}

# Late arrival of the clock's rise at a pin, in ps
proc late_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { fail "no arrival at [get_full_name $pin]" }
    return $arrival
}

# Pins of a slice in the top by port group
proc slice_pin_groups {instance} {
    set members {}
    foreach pin [get_pins $instance/*] {
        set port [lindex [split [get_full_name $pin] /] end]
        if {$port eq "clk_core"} continue
        dict lappend members [port_group $::slice_groups $port] $pin
    }
    return $members
}
set slice_instances {}
if {$top eq "rfu_top"} {
    set slice_instances [lsort [lmap cell [get_cells -quiet u_slice*] { get_full_name $cell }]]
    if {![llength $slice_instances]} { fail "no slice in $top" }
}

# One failing path: its endpoint joins the class once, at the path's slack
proc record {check path_end {class ""}} {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} { fail "no slack on a $check path" }
    if {$slack >= 0} return
    set end [get_property $path_end endpoint]
    set end_name [get_full_name $end]
    set start [get_property $path_end startpoint]
    set pins [lmap point [get_property $path_end points] { get_property $point pin }]
    if {$class eq ""} {
        set launch [get_property $path_end startpoint_clock]
        set capture [get_property $path_end endpoint_clock]
        set launch [expr {$launch eq "" ? "" : [get_name $launch]}]
        set capture [expr {$capture eq "" ? "" : [get_name $capture]}]
        set class [classify $start $end $pins $launch $capture]
    }
    set key [list $check $class]
    if {[dict exists $::class_members $key $end_name]} return
    dict set ::class_members $key $end_name 1
    dict set ::failing $check $end_name 1
    if {![dict exists $::worst $key] || $slack < [lindex [dict get $::worst $key] 0]} {
        dict set ::worst $key [list $slack [get_full_name $start] $end_name]
    }
    foreach pin $pins {
        if {[$pin is_top_level_port]} continue
        set instance [$pin instance]
        set vt [vt_of $instance]
        if {$vt ne ""} { dict set ::shares $key [get_full_name $instance] $vt }
    }
    puts $::endpoints [format "%s %-40s %8.1f %s -> %s" $check $class $slack [get_full_name $start] $end_name]
}

proc failing_paths {side args} {
    set found [find_timing_paths -path_delay $side -group_path_count $::path_limit -endpoint_path_count 1 \
        -slack_max 0 -sort_by_slack {*}$args]
    if {[llength $found] >= $::path_limit} { fail "more than $::path_limit failing paths ($side $args)" }
    return $found
}

# Start and end cells of each known risk inside the slices, by their local names
set risk_cells {}
if {$top eq "rfu_slice" || $flat} {
    set candidates [expr {$flat ? [concat {*}[lmap instance $slice_instances { get_cells $instance/* }]] : [get_cells *]}]
    foreach cell $candidates {
        regsub {^u_slice[0-9]+/} [get_full_name $cell] {} local
        foreach {risk from to} $risks {
            if {[regexp $from $local]} { dict lappend risk_cells $risk,from $cell }
            if {[regexp $to $local]} { dict lappend risk_cells $risk,to $cell }
        }
    }
}

# Failing endpoints
# Each endpoint joins the class of its worst path, and also the port, slice pin and risk classes of any
# other failing path through a port, a slice pin or between a risk's cells, so one endpoint can be in
# several classes. The cells of
# each endpoint's worst path in a class (launch and capture registers included, clock tree excluded)
# are counted once per class for the VT share.
set path_limit 1000000
set class_members {}
set failing {setup {} hold {}}
set worst {}
set shares {}
set endpoints [open [file rootname $report].endpoints w]
foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    foreach path_end [failing_paths $side] { record $check $path_end }
    foreach path_end [failing_paths $side -from [all_inputs -no_clocks]] { record $check $path_end }
    foreach path_end [failing_paths $side -to [all_outputs]] { record $check $path_end }
    foreach instance $slice_instances {
        dict for {group pins} [slice_pin_groups $instance] {
            foreach path_end [failing_paths $side -through $pins] { record $check $path_end slice_pin/$group }
        }
    }
    foreach {risk from to} $risks {
        if {![dict exists $risk_cells $risk,from] || ![dict exists $risk_cells $risk,to]} continue
        foreach path_end [failing_paths $side -from [dict get $risk_cells $risk,from] -to [dict get $risk_cells $risk,to]] {
            record $check $path_end risk/$risk
        }
    }
}
close $endpoints

# Worst path of each class, in full and as terms
set details [open [file rootname $report].paths w]
set terms {}
dict for {key entry} $worst {
    lassign $key check class
    lassign $entry slack start end
    set side [dict get {setup max hold min} $check]
    set ends [list -from [launch_object $start] -to [terminal $end] -path_delay $side]
    # The command goes in as a list, since the body is run where this scope's variables are not seen.
    with_output_to_variable text [list report_checks {*}$ends -format full_clock_expanded -fields {fanout cap slew} -digits 1]
    puts $details "# $check $class: $start to $end\n$text"
    with_output_to_variable text [list report_checks {*}$ends -format full_clock_expanded -fields {input_pin} -digits 3]
    if {![string match *slack* $text]} { fail "$class: no report of $start to $end" }
    dict set terms $key [path_terms $text $start $side]
}
close $details

# Hand-offs at the slice's pins, worst setup path of each group
# Alone, the slice's side: pin to register with setup, or clock to pin. Flat, the top's side of each
# slice: clock to the slice's first cell, or its last cell to the top's register with setup. The clock
# root of each slice shifts its own figures between the two sessions.
set handoffs {}
proc handoff {label inward through inside} {
    set path_end [lindex [find_timing_paths {*}$through -path_delay max -group_path_count 1 -sort_by_slack] 0]
    if {$path_end eq ""} { return }
    set slack [get_property $path_end slack]
    set points [get_property $path_end points]
    set arrivals [lmap point $points { list [get_full_name [get_property $point pin]] [get_property $point arrival] }]
    set arrival [lindex $arrivals end 1]
    set check [sta::time_sta_ui [sta::PathEnd_margin $path_end]]
    set capture [sta::time_sta_ui [sta::PathEnd_target_clk_delay $path_end]]
    set output [sta::PathEnd_is_output_delay $path_end]
    if {$inside eq ""} {
        # the slice alone: a port at one end
        if {$output} {
            set used $arrival
            set note [format "clock to pin, reference at %.1f" $capture]
        } else {
            set used [expr {$arrival - [lindex $arrivals 0 1] + $check}]
            set note [format "pin to register with setup, register clock at %.1f" $capture]
        }
    } else {
        set inner [lsearch -all -regexp [lmap entry $arrivals { lindex $entry 0 }] "^$inside/"]
        if {![llength $inner]} { fail "$label: no point inside $inside" }
        if {$inward} {
            set used [lindex $arrivals [lindex $inner 0] 1]
            set note "clock to [lindex $arrivals [lindex $inner 0] 0]"
        } else {
            set used [expr {$arrival - [lindex $arrivals [lindex $inner end] 1] + $check}]
            set note [format "%s to register with setup, register clock at %.1f" [lindex $arrivals [lindex $inner end] 0] $capture]
        }
    }
    lappend ::handoffs [list $label $slack $used [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]] $note]
}
# First cell input on a slice's clock net
proc clock_root {net prefix} {
    foreach pin [get_pins -quiet -of_objects [get_nets $net]] {
        if {[string match $prefix* [get_full_name $pin]] && [get_property $pin direction] eq "input"} { return $pin }
    }
    fail "no cell on $net"
}
set handoff_groups {request_in req_ready_out rsp_ready_in result_out line_fill_in miss_out writeback_in writeback_out}
set clock_roots {}
if {$top eq "rfu_slice"} {
    set members {}
    foreach port [all_inputs -no_clocks] {
        set group [port_group $slice_groups [get_name $port]]
        if {$group in $handoff_groups} { dict lappend members $group $port }
    }
    foreach port [all_outputs] {
        set group [port_group $slice_groups [get_name $port]]
        if {$group in $handoff_groups} { dict lappend members $group $port }
    }
    foreach group $handoff_groups {
        if {![dict exists $members $group]} { fail "no port of group $group" }
        set ports [dict get $members $group]
        set direction [expr {[string match *_in $group] ? "-from" : "-to"}]
        handoff $group [string match *_in $group] [list $direction $ports] ""
    }
    set root [clock_root clk_core ""]
    dict set clock_roots rfu_slice [list [get_full_name $root] [late_arrival $root]]
} else {
    foreach instance $slice_instances {
        set members [slice_pin_groups $instance]
        foreach group $handoff_groups {
            if {![dict exists $members $group]} { fail "no pin of group $group on $instance" }
            handoff $instance/$group [string match *_in $group] [list -through [dict get $members $group]] $instance
        }
        # Alone, the slice is a cell of its view and its clock pin stands for the root.
        set root [expr {$flat ? [clock_root $instance/clk_core $instance/] : [get_pins $instance/clk_core]}]
        dict set clock_roots $instance [list [get_full_name $root] [late_arrival $root]]
    }
}

# Derate part of each class's worst path: its slack with the clock trees underated, less its slack
# The common-path credit moves with the derate, so this is the derate net of that credit.
set derated_slacks {}
dict for {key entry} $worst {
    lassign $key check class
    lassign $entry slack start end
    dict set derated_slacks $key $slack
}
foreach early_late {early late} {
    foreach kind {cell_delay net_delay} {
        set_timing_derate -clock -$early_late -$kind 1.0
    }
}
set derate_shares {}
dict for {key entry} $worst {
    lassign $key check class
    lassign $entry slack start end
    set path_end [lindex [find_timing_paths -from [launch_object $start] -to [terminal $end] \
        -path_delay [dict get {setup max hold min} $check] -group_path_count 1] 0]
    if {$path_end eq ""} { fail "$class: no path from $start to $end without the clock derate" }
    dict set derate_shares $key [expr {[get_property $path_end slack] - $slack}]
}

# Report
set mode func
foreach name {RFU_SDC_MODE SIGNOFF_MODE} {
    if {[optional $name] ne ""} { set mode [optional $name] }
}
set scope [expr {$flat ? "flat with [expr {[llength $block_spefs] / 2}] slices" : "alone"}]
set rows {}
dict for {key ends} $class_members {
    lassign $key check class
    lappend rows [list $check $class [dict size $ends] {*}[dict get $worst $key]]
}
set rows [lsort -index 0 [lsort -index 3 -real $rows]]

set channel [open $report w]
puts $channel "# $top $scope at $corner ($tag), [file tail $sdc], mode $mode, propagated clocks, ps"
puts $channel "# VT share: distinct cells on the worst path of each failing endpoint of the class"
set header [format "%-6s %-40s %6s %8s %5s %5s %5s %6s  %s" check class count worst LVT% RVT% SLVT% cells endpoint]
puts $channel $header
puts $header
foreach row $rows {
    lassign $row check class count slack start end
    set tally {LVT 0 RVT 0 SLVT 0}
    set cells [expr {[dict exists $shares [list $check $class]] ? [dict get $shares [list $check $class]] : {}}]
    dict for {instance vt} $cells { dict incr tally $vt }
    set total [dict size $cells]
    set percent [lmap vt {LVT RVT SLVT} { expr {$total ? 100.0 * [dict get $tally $vt] / $total : 0.0} }]
    set line [format "%-6s %-40s %6d %8.1f %5.1f %5.1f %5.1f %6d  %s" $check $class $count $slack {*}$percent $total $end]
    puts $channel $line
    puts $line
}
set total [format "failing endpoints: setup %d, hold %d" [dict size [dict get $failing setup]] [dict size [dict get $failing hold]]]
puts $channel "# $total"
puts "slack_classes: $total"

puts $channel "\n# Worst path of each class: clock arrival at the launch (for an input, at its reference register) and"
puts $channel "# at the capture (for an output, at its reference register), the clock derate part, external delay,"
puts $channel "# hold delay cells, other cells, wire, uncertainty, common-path credit and the library check"
puts $channel [format "%-6s %-40s %7s %7s %7s %7s %7s %7s %7s %7s %6s %6s %6s" \
    check class slack launch capture derate extern HB cells wire uncert crpr lib]
foreach row $rows {
    lassign $row check class count slack
    set key [list $check $class]
    set values [lmap term {launch capture} { dict get $terms $key $term }]
    lappend values [dict get $derate_shares $key]
    lappend values {*}[lmap term {external hold_cells cells wire uncertainty crpr check} { dict get $terms $key $term }]
    puts $channel [format "%-6s %-40s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %6.1f %6.1f %6.1f" \
        $check $class $slack {*}$values]
}

if {[llength $handoffs]} {
    puts $channel "\n# Hand-offs at the slice's pins, worst setup path of each group"
    puts $channel [format "%-28s %8s %8s  %s" group slack used path]
    foreach entry $handoffs {
        lassign $entry label slack used start end note
        puts $channel [format "%-28s %8.1f %8.1f  %s to %s (%s)" $label $slack $used $start $end $note]
    }
    dict for {level root} $clock_roots {
        puts $channel [format "# clock root of %s: %s at %.1f" $level {*}$root]
    }
}
close $channel
puts "slack_classes: $top $scope at $corner written to $report"
