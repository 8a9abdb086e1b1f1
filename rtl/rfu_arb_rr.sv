// Round-robin arbiter: the grant goes to the first request after the last winner
module rfu_arb_rr #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] after_last;
  logic [N-1:0] masked;
  logic [N-1:0] pick;

  assign masked = request & after_last;
  assign pick = (masked != '0) ? masked : request;
  assign grant = pick & (~pick + 1'b1);

  // Requests above the last winner come first
  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= '1;
    end else if (advance && (request != '0)) begin
      after_last <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
