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
  entry_t head_next;
  entry_t skid_q [SKID];
  logic head_valid_q;
  logic [1:0] skid_count;
  logic [1:0] read_ptr;
  logic [1:0] write_ptr;
  logic skid_empty;
  logic head_take;
  logic from_skid;
  logic to_skid;
  logic head_load;
  logic [SKID-1:0] skid_write;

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

  // Bank stage register
  // A fill is written only while the bank stage waits for it, so it never
  // lands on the edge of a pop or on an empty stage. The pass fields load
  // only when the stage takes a new pass, and each bank's tag, hit and word
  // also load with a fill of that bank. A new pass is the oldest skid entry,
  // or the incoming pass when the buffer is empty.
  logic head_clk;

  assign head_next = skid_empty ? incoming : skid_q[read_ptr];
  assign head_load = pop | (~head_valid_q & in_valid);

  rfu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q.kind <= head_next.kind;
    head_q.tag <= head_next.tag;
    head_q.mask <= head_next.mask;
    head_q.first <= head_next.first;
    head_q.last <= head_next.last;
    head_q.served <= head_next.served;
    head_q.lane_bank <= head_next.lane_bank;
    head_q.lane_nibble <= head_next.lane_nibble;
    head_q.lane_lod <= head_next.lane_lod;
    head_q.used <= head_next.used;
    head_q.index <= head_next.index;
    head_q.line_tag <= head_next.line_tag;
  end

  // The fill is the bank stage's own missing word, so it needs no compare.
  for (genvar b = 0; b < 4; b++) begin : g_head_bank
    logic bank_clk;

    rfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (head_load | (fill_valid & (fill_bank == 2'(b)))),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      head_q.hit[b] <= fill_valid | head_next.hit[b];
      head_q.stored_tag[b] <= fill_valid ? fill_tag : head_next.stored_tag[b];
      head_q.word[b] <= fill_valid ? fill_word : head_next.word[b];
    end
  end

  // Skid entries
  // An incoming pass is written at write_ptr even when it goes to the bank
  // stage instead. That slot is free then, or is the one being read out. A
  // fill rewrites a bank's tag and hit in the entries on its line, and the
  // word only where the line tag matches too.
  for (genvar k = 0; k < SKID; k++) begin : g_skid
    logic skid_clk;
    entry_t entry;

    assign skid_write[k] = in_valid & (write_ptr == 2'(k));

    rfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_write[k]),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      entry.kind <= incoming.kind;
      entry.tag <= incoming.tag;
      entry.mask <= incoming.mask;
      entry.first <= incoming.first;
      entry.last <= incoming.last;
      entry.served <= incoming.served;
      entry.lane_bank <= incoming.lane_bank;
      entry.lane_nibble <= incoming.lane_nibble;
      entry.lane_lod <= incoming.lane_lod;
      entry.used <= incoming.used;
      entry.index <= incoming.index;
      entry.line_tag <= incoming.line_tag;
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic fill_line;
      logic fill_word_match;
      logic line_clk;
      logic word_clk;

      assign fill_line = fill_valid & (fill_bank == 2'(b)) & same_line[k][b];
      assign fill_word_match = fill_line & same_word[k][b];

      rfu_clock_gate u_line_gate (
        .clk         (clk),
        .enable      (skid_write[k] | fill_line),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
      );

      rfu_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (skid_write[k] | fill_word_match),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge line_clk) begin
        entry.hit[b] <= skid_write[k] ? incoming.hit[b] : same_word[k][b];
        entry.stored_tag[b] <= skid_write[k] ? incoming.stored_tag[b] : fill_tag;
      end

      always_ff @(posedge word_clk) begin
        entry.word[b] <= skid_write[k] ? incoming.word[b] : fill_word;
      end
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
