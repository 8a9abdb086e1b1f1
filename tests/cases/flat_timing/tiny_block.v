// Six inverters between the block's pins, with a register on the clock
module tiny_block (clk,
    in,
    out);
 input clk;
 input in;
 output out;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire held;

 INVx1_ASAP7_75t_R u1 (.A(in),
    .Y(n1));
 INVx1_ASAP7_75t_R u2 (.A(n1),
    .Y(n2));
 INVx1_ASAP7_75t_R u3 (.A(n2),
    .Y(n3));
 INVx1_ASAP7_75t_R u4 (.A(n3),
    .Y(n4));
 INVx1_ASAP7_75t_R u5 (.A(n4),
    .Y(n5));
 INVx1_ASAP7_75t_R u6 (.A(n5),
    .Y(out));
 DFFHQNx1_ASAP7_75t_R hold_register (.CLK(clk),
    .D(n3),
    .QN(held));
endmodule
