// Four-entry queue in flops; the sender's credits keep it from overflowing
module rfu_top_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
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

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= push_data;
    end
  end

endmodule
