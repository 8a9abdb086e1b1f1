// Four-entry queue in flops; the sender's credits keep it from overflowing
module rfu_top_queue #(
  parameter int WIDTH = 8,
  parameter bit INVERTED = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [3:0][WIDTH-1:0] entry;
  logic [1:0]            write_index;
  logic [1:0]            read_index;
  logic [2:0]            count;

  assign head_valid = (count != 3'd0);
  assign head_data = entry[read_index];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      if (push && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !push) begin
        count <= count - 3'd1;
      end
    end
  end

  // Entries, clock gated one by one
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic entry_clk;

    rfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_index == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (INVERTED) begin : g_inverted
      // Stored inverted: the flops take a repeater's flop outputs without inverters
      logic [WIDTH-1:0] entry_n;

      always_ff @(posedge entry_clk) begin
        entry_n <= ~push_data;
      end

      assign entry[e] = ~entry_n;
    end else begin : g_true
      always_ff @(posedge entry_clk) begin
        entry[e] <= push_data;
      end
    end
  end

endmodule
