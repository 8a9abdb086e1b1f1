// Bank data array on the withdrawn 256x64 macro: check_withdrawn must fail on it
module rfu_bank_old (clk, ce, we, addr, wdata, rdata);
  input clk;
  input ce;
  input we;
  input [7:0] addr;
  input [63:0] wdata;
  output [63:0] rdata;

  fakeram_256x64 u_data (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata));
endmodule
