// Optional register stage on a long slice hand-off; valids reset, payload not
module rfu_top_repeater #(
  parameter int VALID_W = 1,
  parameter int DATA_W = 8,
  parameter int STAGES = 0,
  parameter bit INVERTED = 1'b0
) (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               clk,
  input  logic               rst,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [VALID_W-1:0] in_valid,
  input  logic [DATA_W-1:0]  in_data,
  output logic [VALID_W-1:0] out_valid,
  output logic [DATA_W-1:0]  out_data
);

  if (STAGES == 0) begin : g_wire
    assign out_valid = in_valid;
    assign out_data = in_data;
  end else begin : g_stage
    logic [VALID_W-1:0] valid_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= '0;
      end else begin
        valid_q <= in_valid;
      end
    end

    assign out_valid = valid_q;

    if (INVERTED) begin : g_inverted
      // Stored inverted: the flops take the sending flops' outputs and drive the receiver without inverters
      logic [DATA_W-1:0] data_q_n;

      always_ff @(posedge clk) begin
        data_q_n <= ~in_data;
      end

      assign out_data = ~data_q_n;
    end else begin : g_true
      logic [DATA_W-1:0] data_q;

      always_ff @(posedge clk) begin
        data_q <= in_data;
      end

      assign out_data = data_q;
    end
  end

endmodule
