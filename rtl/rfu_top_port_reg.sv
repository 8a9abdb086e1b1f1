// Port register with one skid entry, so that the ready it returns comes from a flop
module rfu_top_port_reg #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic             skid_valid;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             main_free;

  assign in_ready = !skid_valid;
  assign accept = in_valid && !skid_valid;
  assign main_free = !main_valid || out_ready;
  assign out_valid = main_valid;
  assign out_data = main_data;

  // Occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_free) begin
      main_valid <= skid_valid || accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  // Payload
  always_ff @(posedge clk) begin
    if (main_free && skid_valid) begin
      main_data <= skid_data;
    end else if (main_free && accept) begin
      main_data <= in_data;
    end
    if (!main_free && accept) begin
      skid_data <= in_data;
    end
  end

endmodule
