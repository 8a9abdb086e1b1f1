// Two chains: a direct hop, a hop through an inverter that also drives logic, a hop through a delay cell
module rfu_slice (clk_core,
    scan_en,
    en,
    scan_in,
    scan_out,
    rsp_valid);
 input clk_core;
 input scan_en;
 input en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output rsp_valid;

 wire gclk;
 wire clknet_0_gclk;
 wire a_qn;
 wire b_qn;
 wire b_q;
 wire c_qn;
 wire c_hold;
 wire d_qn;
 wire e_qn;
 wire f_qn;
 wire sync_qn;

 ICGx1_ASAP7_75t_R \u_queue.u_head_gate.u_icg  (.CLK(clk_core),
    .ENA(en),
    .SE(scan_en),
    .GCLK(gclk));
 BUFx4_ASAP7_75t_R clkbuf_0_gclk (.A(gclk),
    .Y(clknet_0_gclk));
 SDFHx1_ASAP7_75t_R \u_queue.head_q[0]$_DFF_P_  (.CLK(clk_core),
    .D(en),
    .QN(a_qn),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \u_miss.miss_addr[0]$_DFFE_PP_  (.CLK(clk_core),
    .D(a_qn),
    .QN(b_qn),
    .SE(scan_en),
    .SI(a_qn));
 INVx1_ASAP7_75t_R _011_ (.A(b_qn),
    .Y(b_q));
 SDFHx1_ASAP7_75t_R \u_miss.miss_addr[1]$_DFFE_PP_  (.CLK(clk_core),
    .D(b_q),
    .QN(c_qn),
    .SE(scan_en),
    .SI(b_q));
 HB1xp67_ASAP7_75t_R hold1 (.A(c_qn),
    .Y(c_hold));
 SDFHx1_ASAP7_75t_R \u_merger.count$_DFF_P_  (.CLK(clk_core),
    .D(c_qn),
    .QN(d_qn),
    .SE(scan_en),
    .SI(c_hold));
 BUFx2_ASAP7_75t_R output1 (.A(d_qn),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_result.out_q[0]$_DFF_P_  (.CLK(clk_core),
    .D(en),
    .QN(e_qn),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \u_result.out_q[1]$_DFF_P_  (.CLK(clknet_0_gclk),
    .D(e_qn),
    .QN(f_qn),
    .SE(scan_en),
    .SI(e_qn));
 BUFx2_ASAP7_75t_R output2 (.A(f_qn),
    .Y(scan_out[1]));
 DFFHQNx1_ASAP7_75t_R \u_reset_sync.stage[0]$_DFF_P_  (.CLK(clk_core),
    .D(en),
    .QN(sync_qn));
 INVx1_ASAP7_75t_R output3 (.A(sync_qn),
    .Y(rsp_valid));
endmodule
