# rfu_slice constraints (ps, fF), by mode

# Mode
# func and shift are the sign-off modes. The layout flow reads "layout":
# func timing with scan_en left free, so that the shift paths get hold repair.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(RFU_SDC_MODE)]} {
    set mode $::env(RFU_SDC_MODE)
}

# clk_core
if {$mode eq "shift"} {
    create_clock -name clk_core -period 10000 [get_ports clk_core]
    set_clock_uncertainty -setup 300 [get_clocks clk_core]
    set_clock_uncertainty -hold 8 [get_clocks clk_core]
} else {
    create_clock -name clk_core -period 625.0 [get_ports clk_core]
    set_clock_uncertainty -setup 18.75 [get_clocks clk_core]
    set_clock_uncertainty -hold 8 [get_clocks clk_core]
}

# Test and reset controls
if {$mode eq "func"} {
    # Functional operation never shifts: scan_en is low.
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "layout"} {
    # The layout mode leaves scan_en free only so that the shift paths get hold repair. Its own setup
    # paths, into the scan muxes and the clock gates' test enables, are timed in shift at 10 ns.
    set_false_path -setup -from [get_ports scan_en]
}
if {$mode eq "shift"} {
    # Shift: the reset stays released, since the synchronizer flops hold no
    # scan data and a reset would clear the chains. scan_en stays free with its
    # input delay below, so that its setup and hold into every SE pin and
    # clock-gate test enable are timed at the shift period.
    set_case_analysis 1 [get_ports rst_core_n]
}

# Drivers and loads at the boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# Every port faces a register of the top with one clean cycle of wire
# between them. The top's share of the cycle is the delay outside the pin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set top_share 406
set hold_floor 10

# rst_core_n reaches the slices through the top, whose layout bounds that
# leg (reset_outside, from the pin's ideal edge). The slice takes the rest of
# the cycle to its own synchronizers.
set reset_outside 300

set request_inputs [get_ports {req_valid req_kind req_tag* req_mask* req_addr* req_lod*}]
set result_inputs [get_ports {rsp_ready}]
set line_inputs [get_ports {miss_credit fill_valid fill_addr* fill_epoch* fill_data*}]
set writeback_inputs [get_ports {wb_credit wb_ack ctl_inv_ack}]
set test_inputs [get_ports {scan_en scan_in*}]

# From release 1.2 req_ready also opens the clock gate of the top's request register, which is
# clocked about 140 ps ahead of that register. The budget here stays the register's; the gate's own
# check is timed at the top, flat and in its sign-off.
set request_outputs [get_ports {req_ready}]
set result_outputs [get_ports {rsp_valid rsp_kind rsp_tag* rsp_mask* rsp_lod* rsp_resident*}]
set line_outputs [get_ports {miss_valid miss_addr* miss_epoch*}]
set writeback_outputs [get_ports {wb_valid wb_addr* wb_data* ctl_inv_valid}]
set test_outputs [get_ports {scan_out*}]

# Lane requests (west edge)
set_input_delay {*}$outside -max $top_share $request_inputs
set_input_delay {*}$outside -min $hold_floor $request_inputs
set_output_delay {*}$outside -max $top_share $request_outputs
set_output_delay {*}$outside -min 0 $request_outputs

# Results (east edge)
set_input_delay {*}$outside -max $top_share $result_inputs
set_input_delay {*}$outside -min $hold_floor $result_inputs
set_output_delay {*}$outside -max $top_share $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Line requests and fills (east edge)
set_input_delay {*}$outside -max $top_share $line_inputs
set_input_delay {*}$outside -min $hold_floor $line_inputs
set_output_delay {*}$outside -max $top_share $line_outputs
set_output_delay {*}$outside -min 0 $line_outputs

# Write-backs and invalidate hand-shake (east edge)
set_input_delay {*}$outside -max $top_share $writeback_inputs
set_input_delay {*}$outside -min $hold_floor $writeback_inputs
set_output_delay {*}$outside -max $top_share $writeback_outputs
set_output_delay {*}$outside -min 0 $writeback_outputs

# Scan
set_input_delay {*}$outside -max $top_share $test_inputs
set_input_delay {*}$outside -min $hold_floor $test_inputs
set_output_delay {*}$outside -max $top_share $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
if {$mode ne "shift"} {
    # Chain data moves only in shift, which times these ports at its 10 ns period. Outside shift, no
    # receiver samples scan_out and scan_in is not selected, so their setup at the functional period
    # is cut. Hold stays timed, since the pins still toggle at every edge.
    set_false_path -setup -from [get_ports scan_in*]
    set_false_path -setup -to $test_outputs
}

# Reset
# Like the top's reset pin, this one is referred to the ideal clock edge, not to the mean arrival at the
# registers, which would put the slice's own tree into the bound.
set_input_delay -clock clk_core $reset_outside [get_ports rst_core_n]
if {$mode ne "shift"} {
    # rst_core_n is asserted at any time and released through the slice's own
    # synchronizer. Its fall must still reach the synchronizer's clear pins
    # and the gated valid and ready outputs within one cycle, so the bound
    # replaces the recovery check and no hold (removal) check applies.
    set_max_delay 625.0 -ignore_clock_latency -from [get_ports rst_core_n]
    set_false_path -hold -from [get_ports rst_core_n]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register-file macros have a typical view only, so their
# delays carry twice the cells' derate.
set typical_only [get_lib_cells {*/fakeram7_256x34 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
