// Bank stage and skid buffer of the slice
//
// Entry 0 is the bank stage (s3). It holds a pass until every bank word of the
// pass has hit, taking each fill that the miss queue writes for it. Entries 1
// to 3 are the skid buffer: they catch the passes that were past the
// coalescer's credit check when the bank stage stopped. A fill also rewrites
// the passes waiting there that read its bank line before it was written, so
// they end as if they had been looked up after the fill.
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
  input  logic [7:0]             fill_index,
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

  localparam int DEPTH = 4;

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

  // Fill of one bank line: a pass on the filled word now hits it, a pass on
  // another word of that line now misses, and both see the new stored tag.
  function automatic entry_t apply_fill(
    input entry_t      entry,
    input logic        valid,
    input logic [1:0]  bank,
    input logic [7:0]  index,
    input logic [33:0] tag,
    input logic [63:0] word
  );
    entry_t result;
    result = entry;
    for (int bank_id = 0; bank_id < 4; bank_id++) begin
      if (valid && bank == 2'(bank_id) && entry.used[bank_id] && entry.index[bank_id] == index) begin
        result.stored_tag[bank_id] = tag;
        result.hit[bank_id] = entry.line_tag[bank_id] == tag;
        if (entry.line_tag[bank_id] == tag) begin
          result.word[bank_id] = word;
        end
      end
    end
    return result;
  endfunction

  entry_t incoming;
  entry_t entry_q [DEPTH];
  entry_t filled [DEPTH];
  entry_t shifted [DEPTH];
  entry_t entry_d [DEPTH];
  logic [DEPTH-1:0] valid_q;
  logic [DEPTH-1:0] shifted_valid;
  logic [DEPTH-1:0] push_here;
  logic [DEPTH-1:0] entry_load;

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

  // Fill in place, then shift on pop, then push at the first free entry
  // pop is late and drives every entry bit, so it only steers the last select.
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      filled[k] = apply_fill(entry_q[k], fill_valid, fill_bank, fill_index, fill_tag, fill_word);
    end
    for (int k = 0; k < DEPTH - 1; k++) begin
      shifted[k] = pop ? filled[k + 1] : filled[k];
      shifted_valid[k] = pop ? valid_q[k + 1] : valid_q[k];
    end
    shifted[DEPTH - 1] = filled[DEPTH - 1];
    shifted_valid[DEPTH - 1] = valid_q[DEPTH - 1] & ~pop;
  end

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      if (k == 0) begin
        push_here[k] = in_valid & ~shifted_valid[k];
      end else begin
        push_here[k] = in_valid & ~shifted_valid[k] & shifted_valid[k - 1];
      end
      entry_d[k] = push_here[k] ? incoming : shifted[k];
      entry_load[k] = pop | push_here[k] | fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= shifted_valid | push_here;
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;
    entry_t entry;

    rfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= entry_d[k];
    end

    assign entry_q[k] = entry;
  end

  // Bank stage
  assign head_valid = valid_q[0];
  assign head_kind = entry_q[0].kind;
  assign head_tag = entry_q[0].tag;
  assign head_mask = entry_q[0].mask;
  assign head_first = entry_q[0].first;
  assign head_last = entry_q[0].last;
  assign head_served = entry_q[0].served;
  assign head_lane_bank = entry_q[0].lane_bank;
  assign head_lane_nibble = entry_q[0].lane_nibble;
  assign head_lane_lod = entry_q[0].lane_lod;
  assign head_used = entry_q[0].used;
  assign head_hit = entry_q[0].hit;
  assign head_index = entry_q[0].index;
  assign head_line_tag = entry_q[0].line_tag;
  assign head_stored_tag = entry_q[0].stored_tag;
  assign head_word = entry_q[0].word;

endmodule
