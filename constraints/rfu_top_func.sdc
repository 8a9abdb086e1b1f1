# rfu_top, functional mode (ps, fF)

# Clocks
create_clock -name clk_core -period 625.0 [get_ports clk_core]
set_clock_uncertainty -setup 18.75 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_fabric -period 909 [get_ports clk_fabric]
set_clock_uncertainty -setup 27.3 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# Mode
# Scan shift is off in this mode, so the scan enable is held low. The layout flow reads this file in its
# mode "layout", which leaves scan_en free so that the shift paths get hold repair; its setup paths are
# timed in shift at 10 ns.
# A sign-off run names its mode, which wins over the flow's setting.
if {![info exists ::env(SIGNOFF_MODE)] && [info exists ::env(RFU_SDC_MODE)] && $::env(RFU_SDC_MODE) eq "layout"} {
  set_false_path -setup -from [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34}]

# Port groups
set req_inputs [get_ports {req*_valid req*_kind req*_tag[*] req*_mask[*] req*_addr[*] req*_lod[*]}]
set req_outputs [get_ports {req*_ready}]
set rsp_inputs [get_ports {rsp*_ready}]
set rsp_outputs [get_ports {rsp*_valid rsp*_kind rsp*_tag[*] rsp*_mask[*] rsp*_lod[*] rsp*_resident[*]}]
set axi_inputs [get_ports {axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid axi_arready axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid}]
set axi_outputs [get_ports {axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awlock axi_awcache[*] axi_awprot[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arlock axi_arcache[*] axi_arprot[*] axi_arvalid axi_rready}]

# Chains 0 to 52 shift in clk_core (the slices' and the top's core chains), chain 53 in clk_fabric
set core_chains {}
for {set chain 0} {$chain < 53} {incr chain} {
  lappend core_chains $chain
}
set scan_core_inputs [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set scan_core_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set scan_fabric_inputs [get_ports {scan_in[53]}]
set scan_fabric_outputs [get_ports {scan_out[53]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

set_input_delay {*}$core_outside -max 280 $req_inputs
set_input_delay {*}$core_outside -min 0 $req_inputs
set_output_delay {*}$core_outside -max 280 $req_outputs
set_output_delay {*}$core_outside -min 0 $req_outputs

set_input_delay {*}$core_outside -max 310 $rsp_inputs
set_input_delay {*}$core_outside -min 0 $rsp_inputs
set_output_delay {*}$core_outside -max 310 $rsp_outputs
set_output_delay {*}$core_outside -min 0 $rsp_outputs

set_input_delay {*}$fabric_outside -max 455 $axi_inputs
set_input_delay {*}$fabric_outside -min 0 $axi_inputs
set_output_delay {*}$fabric_outside -max 455 $axi_outputs
set_output_delay {*}$fabric_outside -min 0 $axi_outputs

# Scan ports
set_input_delay {*}$core_outside -max 280 $scan_core_inputs
set_input_delay {*}$core_outside -min 0 $scan_core_inputs
set_output_delay {*}$core_outside -max 280 $scan_core_outputs
set_output_delay {*}$core_outside -min 0 $scan_core_outputs
set_input_delay {*}$fabric_outside -max 455 $scan_fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $scan_fabric_inputs
set_output_delay {*}$fabric_outside -max 455 $scan_fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $scan_fabric_outputs
# Chain data moves only in shift, whose own constraints time these ports at 10 ns. In this mode no
# receiver samples scan_out and scan_in is not selected, so their setup at the functional period is cut.
# Hold stays timed, since the pins still toggle at every edge.
set_false_path -setup -from [concat $scan_core_inputs $scan_fabric_inputs]
set_false_path -setup -to [concat $scan_core_outputs $scan_fabric_outputs]

# Clock crossings
# The domains meet only in gray-pointer FIFOs and two-flop synchronizers. Each crossing is held to the
# shorter period so that gray-coded bits arrive within one cycle of each other, and hold does not apply.
set_max_delay 625.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_max_delay 625.0 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# Reset pins and the scan enable
# Each reset pin is referred to its own clock's ideal edge, not to the mean arrival at the registers,
# which would put about 570 ps of tree into the bound; its real bound is the set_max_delay below.
# scan_en is held by case analysis in this mode, and in the flow's layout mode it keeps this input
# delay so that the scan-enable pins get hold repair. It is given against both clocks, since it also
# reaches the fabric domain's scan flops and clock gates, and hold across the clocks is not timed.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_fabric 0 [get_ports rst_fabric_n]
set_input_delay {*}$core_outside -max 280 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_outside -max 280 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_en]

# Resets
# The reset pins assert asynchronously into the reset synchronizers and the gated readies and valids.
# Assertion is bounded to one period of the pin's own clock, and release is synchronized, so hold does not apply.
set_max_delay 625.0 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
# In the layout, the pin's spread to the slices' pins is bounded more tightly, since each slice takes
# the rest of the cycle to its own synchronizers (309 ps at SS to the far one in release 1.2's slice).
# With the one bound alone the top took 407 ps, and flat timing missed the cycle by 40 ps. The bound is
# a split of the cycle between the levels, not a requirement: sign-off times the cycle at this level, and
# flat timing (make check-flat-timing) times it from the pin to the slices' synchronizers.
if {![info exists ::env(SIGNOFF_MODE)] && [info exists ::env(RFU_SDC_MODE)] && $::env(RFU_SDC_MODE) eq "layout"} {
  set_max_delay 300 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_pins {u_slice*/rst_core_n}]
}
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_fabric_n]
set_false_path -hold -from [get_ports rst_fabric_n]
