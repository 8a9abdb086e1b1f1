// Reset synchronizer that never clears, so its output stays unknown from power-up
module rfu_reset_sync (
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic rst_in_n,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic rst_out_n
);

  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= stage1;
    rst_out_n <= stage1;
  end

endmodule
