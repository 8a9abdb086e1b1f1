// Request port: the port register in its load-when-free form, in a module of its own so that
// synthesis can build it apart (SYNTH_KEEP in flow/rfu_top/config.mk) and leave the result ports
// in the top's flat build.
module rfu_top_req_port #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  rfu_top_port_reg #(
    .WIDTH          (WIDTH),
    .LOAD_WHEN_FREE (1'b1)
  ) u_reg (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

endmodule
