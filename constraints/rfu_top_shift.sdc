# rfu_top, scan shift mode (ps, fF)

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
set_clock_uncertainty -setup 300 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# Mode
# Shift runs with both resets released, so that every scan flop loads from its chain. The scan enable stays
# free with its budget below, so that its setup and hold into every SE pin and clock-gate test enable, for
# the change between shift and capture, are timed at the shift period.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_fabric_n]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34}]

# Port groups
set core_inputs [get_ports {req*_valid req*_kind req*_tag[*] req*_mask[*] req*_addr[*] req*_lod[*] rsp*_ready}]
set core_outputs [get_ports {req*_ready rsp*_valid rsp*_kind rsp*_tag[*] rsp*_mask[*] rsp*_lod[*] rsp*_resident[*]}]
set fabric_inputs [get_ports {axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid axi_arready axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid}]
set fabric_outputs [get_ports {axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awlock axi_awcache[*] axi_awprot[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arlock axi_arcache[*] axi_arprot[*] axi_arvalid axi_rready}]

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
# The tester drives and samples every port within a fifth of the shift period.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

set_input_delay {*}$core_outside -max 2000 [concat $core_inputs $scan_core_inputs]
set_input_delay {*}$core_outside -min 0 [concat $core_inputs $scan_core_inputs]
set_output_delay {*}$core_outside -max 2000 [concat $core_outputs $scan_core_outputs]
set_output_delay {*}$core_outside -min 0 [concat $core_outputs $scan_core_outputs]

# scan_en reaches scan flops and clock gates of both domains, so it is given against both clocks. The
# tester drives it within a fifth of the shift period like every other port, which also covers its
# functional budget of 280 ps.
set_input_delay {*}$core_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_outside -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_en]

set_input_delay {*}$fabric_outside -max 2000 [concat $fabric_inputs $scan_fabric_inputs]
set_input_delay {*}$fabric_outside -min 0 [concat $fabric_inputs $scan_fabric_inputs]
set_output_delay {*}$fabric_outside -max 2000 [concat $fabric_outputs $scan_fabric_outputs]
set_output_delay {*}$fabric_outside -min 0 [concat $fabric_outputs $scan_fabric_outputs]

# Clock crossings
# Each chain stays in one domain, so only functional paths through the synchronizers and gray-pointer FIFOs
# cross. They keep a bound of one shift period, and hold does not apply across asynchronous clocks.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
