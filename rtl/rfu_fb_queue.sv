// Update queue of one feedback bank, taking four updates and an eviction a cycle
//
// Field f of an update always comes from the accumulator of L1 bank f, so the
// data of every slot is a choice of two words; only word and mask are muxed
// by push position.
module rfu_fb_queue #(
  parameter int DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic [4:0]               push_valid,
  input  logic [4:0][6:0]          push_word,
  input  logic [4:0][3:0]          push_mask,
  input  logic [63:0]              update_data,
  input  logic [63:0]              evict_data,
  input  logic                     pop,
  output logic                     head_evict,
  output logic [3:0]               head_mask,
  output logic [6:0]               head_word,
  output logic [63:0]              head_data,
  output logic                     empty,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int WIDTH = 76;

  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = PTR_W + 1;

  logic [PTR_W-1:0] head;
  logic [PTR_W-1:0] tail;
  logic [4:0][PTR_W-1:0] push_offset;
  logic [DEPTH-1:0][PTR_W-1:0] slot_offset;
  logic [2:0] push_count;
  logic [DEPTH-1:0][4:0] slot_push;
  logic [DEPTH-1:0] slot_write;
  logic [WIDTH-1:0] slot_data [DEPTH];
  logic [WIDTH-1:0] stored [DEPTH];

  // Place of each push behind the tail, in order
  always_comb begin
    push_count = '0;
    for (int i = 0; i < 5; i++) begin
      push_offset[i] = PTR_W'(push_count);
      push_count = push_count + 3'(push_valid[i]);
    end
    for (int s = 0; s < DEPTH; s++) begin
      slot_offset[s] = PTR_W'(s) - tail;
    end
  end

  // At most one push lands in a slot, so the slot's data is an AND-OR of the
  // pushes rather than a chain of selects.
  always_comb begin
    for (int s = 0; s < DEPTH; s++) begin
      for (int i = 0; i < 5; i++) begin
        slot_push[s][i] = push_valid[i] & (push_offset[i] == slot_offset[s]);
      end
      slot_write[s] = |slot_push[s];
      slot_data[s] = {1'b0, 4'b0, 7'b0, slot_push[s][4] ? evict_data : update_data};
      for (int i = 0; i < 5; i++) begin
        slot_data[s][WIDTH-1:64] = slot_data[s][WIDTH-1:64] | ({12{slot_push[s][i]}} & {i == 4, push_mask[i], push_word[i]});
      end
    end
  end

  // Storage, one clock gate per slot
  for (genvar s = 0; s < DEPTH; s++) begin : g_slot
    logic slot_clk;
    logic [WIDTH-1:0] entry;

    rfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= slot_data[s];
    end

    assign stored[s] = entry;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head + PTR_W'(pop);
      tail <= tail + PTR_W'(push_count);
      count <= count + COUNT_W'(push_count) - COUNT_W'(pop);
    end
  end

  assign {head_evict, head_mask, head_word, head_data} = stored[head];
  assign empty = count == '0;

endmodule
