// FIFO pointer counted in binary and sent across in gray code from a flop
module rfu_gray_pointer #(
  parameter int WIDTH = 3
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             increment,
  output logic [WIDTH-2:0] address,
  output logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] binary;
  logic [WIDTH-1:0] binary_next;

  assign address = binary[WIDTH-2:0];

  assign binary_next = binary + 1'b1;

  always_ff @(posedge clk) begin
    if (clear) begin
      binary <= '0;
      gray <= '0;
    end else if (increment) begin
      binary <= binary_next;
      gray <= binary_next ^ (binary_next >> 1);
    end
  end

endmodule
