// Two chains, the second with its last flop's scan enable tied low
module scan_pair (clk_core,
    rst_core_n,
    scan_en,
    scan_in,
    scan_out);
 input clk_core;
 input rst_core_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a_q;
 wire a_qn;
 wire b_qn;
 wire c_qn;

 SDFHx1_ASAP7_75t_R a (.CLK(clk_core),
    .D(rst_core_n),
    .QN(a_qn),
    .SE(scan_en),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_R a_inv (.A(a_qn),
    .Y(a_q));
 SDFHx1_ASAP7_75t_R b (.CLK(clk_core),
    .D(a_q),
    .QN(b_qn),
    .SE(scan_en),
    .SI(a_q));
 BUFx2_ASAP7_75t_R b_buf (.A(b_qn),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R c (.CLK(clk_core),
    .D(b_qn),
    .QN(c_qn),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R d (.CLK(clk_core),
    .D(a_qn),
    .QN(scan_out[1]),
    .SE(1'b0),
    .SI(c_qn));
endmodule
