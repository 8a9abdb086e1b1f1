// Bank stage and skid buffer of the slice
//
// The bank stage (s3) holds a pass until every bank word of the pass has hit,
// taking each fill that the miss queue writes for it. Behind it a ring of
// three entries catches the passes that were past the coalescer's credit
// check when the bank stage stopped, and hands the oldest on at each pop. A
// fill also rewrites the passes waiting there that read its bank line before
// it was written, so they end as if they had been looked up after the fill.
module rfu_skid_queue #(
  parameter int LANES = 16
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   in_valid,
  input  logic                   in_kind,
  input  logic [7:0]             in_tag,
  input  logic [LANES-1:0]       in_mask,
  input  logic                   in_first,
  input  logic                   in_last,
  input  logic [LANES-1:0]       in_served,
  input  logic [LANES-1:0][1:0]  in_lane_bank,
  input  logic [LANES-1:0][3:0]  in_lane_nibble,
  input  logic [LANES-1:0][7:0]  in_lane_lod,
  input  logic [3:0]             in_used,
  input  logic [3:0]             in_hit,
  input  logic [3:0][7:0]        in_index,
  input  logic [3:0][33:0]       in_line_tag,
  input  logic [3:0][33:0]       in_stored_tag,
  input  logic [3:0][63:0]       in_word,

  input  logic                   fill_valid,
  input  logic [1:0]             fill_bank,
  input  logic [33:0]            fill_tag,
  input  logic [63:0]            fill_word,

  input  logic                   pop,

  output logic                   head_valid,
  output logic                   head_kind,
  output logic [7:0]             head_tag,
  output logic [LANES-1:0]       head_mask,
  output logic                   head_first,
  output logic                   head_last,
  output logic [LANES-1:0]       head_served,
  output logic [LANES-1:0][1:0]  head_lane_bank,
  output logic [LANES-1:0][3:0]  head_lane_nibble,
  output logic [LANES-1:0][7:0]  head_lane_lod,
  output logic [3:0]             head_used,
  output logic [3:0]             head_hit,
  output logic [3:0][7:0]        head_index,
  output logic [3:0][33:0]       head_line_tag,
  output logic [3:0][33:0]       head_stored_tag,
  output logic [3:0][63:0]       head_word
);

  localparam int SKID = 3;

  typedef struct packed {
    logic                  kind;
    logic [7:0]            tag;
    logic [LANES-1:0]      mask;
    logic                  first;
    logic                  last;
    logic [LANES-1:0]      served;
    logic [LANES-1:0][1:0] lane_bank;
    logic [LANES-1:0][3:0] lane_nibble;
    logic [LANES-1:0][7:0] lane_lod;
    logic [3:0]            used;
    logic [3:0]            hit;
    logic [3:0][7:0]       index;
    logic [3:0][33:0]      line_tag;
    logic [3:0][33:0]      stored_tag;
    logic [3:0][63:0]      word;
  } entry_t;

  entry_t incoming;
  entry_t head_q;
  entry_t head_filled;
  entry_t head_d;
  entry_t skid_q [SKID];
  entry_t skid_filled [SKID];
  entry_t skid_d [SKID];
  logic head_valid_q;
  logic [1:0] skid_count;
  logic [1:0] read_ptr;
  logic [1:0] write_ptr;
  logic skid_empty;
  logic head_take;
  logic from_skid;
  logic to_skid;
  logic head_load;
  logic [SKID-1:0] skid_load;

  assign incoming = '{
    kind:        in_kind,
    tag:         in_tag,
    mask:        in_mask,
    first:       in_first,
    last:        in_last,
    served:      in_served,
    lane_bank:   in_lane_bank,
    lane_nibble: in_lane_nibble,
    lane_lod:    in_lane_lod,
    used:        in_used,
    hit:         in_hit,
    index:       in_index,
    line_tag:    in_line_tag,
    stored_tag:  in_stored_tag,
    word:        in_word
  };

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'(SKID - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  // Occupancy
  assign skid_empty = skid_count == 2'd0;
  assign head_take = pop | ~head_valid_q;
  assign from_skid = head_take & ~skid_empty;
  assign to_skid = in_valid & ~(head_take & skid_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      skid_count <= 2'd0;
      read_ptr <= 2'd0;
      write_ptr <= 2'd0;
    end else begin
      if (head_take) begin
        head_valid_q <= ~skid_empty | in_valid;
      end
      skid_count <= skid_count + 2'(to_skid) - 2'(from_skid);
      if (from_skid) begin
        read_ptr <= next_slot(read_ptr);
      end
      if (to_skid) begin
        write_ptr <= next_slot(write_ptr);
      end
    end
  end

  // Skid entries on the bank stage's lines
  // A fill always writes a line that the bank stage waits on, and the bank
  // stage cannot change until it has been written. We therefore compare each
  // skid entry with the bank stage a cycle ahead, and the fill only selects by
  // these flops. The entry written at the same edge is compared from the
  // incoming pass.
  logic [SKID-1:0][3:0] same_line;
  logic [SKID-1:0][3:0] same_word;
  logic [SKID-1:0][3:0] same_line_next;
  logic [SKID-1:0][3:0] same_word_next;

  always_comb begin
    for (int k = 0; k < SKID; k++) begin
      for (int b = 0; b < 4; b++) begin
        if (in_valid && write_ptr == 2'(k)) begin
          same_line_next[k][b] = incoming.used[b] & (incoming.index[b] == head_q.index[b]);
          same_word_next[k][b] = incoming.line_tag[b] == head_q.line_tag[b];
        end else begin
          same_line_next[k][b] = skid_q[k].used[b] & (skid_q[k].index[b] == head_q.index[b]);
          same_word_next[k][b] = skid_q[k].line_tag[b] == head_q.line_tag[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    same_line <= same_line_next;
    same_word <= same_word_next;
  end

  // Next values
  // A fill is written only while the bank stage waits for it, so it never
  // lands on the edge of a pop. Pop therefore steers no data select. It only
  // opens the bank stage's clock gate, and the stage then takes the oldest
  // skid entry, or the incoming pass when the buffer is empty.
  // An incoming pass is written at write_ptr even when it goes to the bank
  // stage instead. That slot is free then, or is the one being read out.
  always_comb begin
    // The fill is the bank stage's own missing word, so it needs no compare.
    head_filled = head_q;
    head_filled.stored_tag[fill_bank] = fill_tag;
    head_filled.hit[fill_bank] = 1'b1;
    head_filled.word[fill_bank] = fill_word;
    if (fill_valid) begin
      head_d = head_filled;
    end else if (skid_empty) begin
      head_d = incoming;
    end else begin
      head_d = skid_q[read_ptr];
    end
    head_load = pop | fill_valid | (~head_valid_q & in_valid);

    for (int k = 0; k < SKID; k++) begin
      skid_filled[k] = skid_q[k];
      for (int b = 0; b < 4; b++) begin
        if (fill_valid && fill_bank == 2'(b) && same_line[k][b]) begin
          skid_filled[k].stored_tag[b] = fill_tag;
          skid_filled[k].hit[b] = same_word[k][b];
          if (same_word[k][b]) begin
            skid_filled[k].word[b] = fill_word;
          end
        end
      end
      skid_load[k] = fill_valid | (in_valid & write_ptr == 2'(k));
      skid_d[k] = (in_valid & write_ptr == 2'(k)) ? incoming : skid_filled[k];
    end
  end

  // Bank stage register
  logic head_clk;

  rfu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= head_d;
  end

  // Skid entries
  for (genvar k = 0; k < SKID; k++) begin : g_skid
    logic skid_clk;
    entry_t entry;

    rfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_load[k]),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      entry <= skid_d[k];
    end

    assign skid_q[k] = entry;
  end

  // Bank stage
  assign head_valid = head_valid_q;
  assign head_kind = head_q.kind;
  assign head_tag = head_q.tag;
  assign head_mask = head_q.mask;
  assign head_first = head_q.first;
  assign head_last = head_q.last;
  assign head_served = head_q.served;
  assign head_lane_bank = head_q.lane_bank;
  assign head_lane_nibble = head_q.lane_nibble;
  assign head_lane_lod = head_q.lane_lod;
  assign head_used = head_q.used;
  assign head_hit = head_q.hit;
  assign head_index = head_q.index;
  assign head_line_tag = head_q.line_tag;
  assign head_stored_tag = head_q.stored_tag;
  assign head_word = head_q.word;

endmodule
