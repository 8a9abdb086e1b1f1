// A register-to-register path through a block, too long for its clock
module tiny_top (clk_core,
    d,
    q);
 input clk_core;
 input d;
 output q;

 wire launch_qn;
 wire block_out;

 DFFHQNx1_ASAP7_75t_R launch (.CLK(clk_core),
    .D(d),
    .QN(launch_qn));
 tiny_block u_block (.clk(clk_core),
    .in(launch_qn),
    .out(block_out));
 DFFHQNx1_ASAP7_75t_R capture (.CLK(clk_core),
    .D(block_out),
    .QN(q));
endmodule
