// Lane results and the slice output register
//
// Each lane served by the pass leaving the bank stage picks its bank word and
// nibble, and the clamp gives its result. Results of a beat collect in the
// output register s4. A spare slot behind it takes the next beat while s4
// waits for rsp_ready, so the bank stage is released by a flop (room) rather
// than by rsp_ready.
module rfu_slice_result #(
  parameter int LANES = 16
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   advance,
  input  logic                   head_kind,
  input  logic [7:0]             head_tag,
  input  logic [LANES-1:0]       head_mask,
  input  logic                   head_first,
  input  logic                   head_last,
  input  logic [LANES-1:0]       head_served,
  input  logic [LANES-1:0][1:0]  head_lane_bank,
  input  logic [LANES-1:0][3:0]  head_lane_nibble,
  input  logic [LANES-1:0][7:0]  head_lane_lod,
  input  logic [3:0][63:0]       head_word,
  output logic                   room,

  output logic                   rsp_valid,
  input  logic                   rsp_ready,
  output logic                   rsp_kind,
  output logic [7:0]             rsp_tag,
  output logic [LANES-1:0]       rsp_mask,
  output logic [LANES-1:0][7:0]  rsp_lod,
  output logic [LANES-1:0]       rsp_resident
);

  typedef struct packed {
    logic                  kind;
    logic [7:0]            tag;
    logic [LANES-1:0]      mask;
    logic [LANES-1:0][7:0] lod;
    logic [LANES-1:0]      resident;
  } result_t;

  // Lane pick and clamp
  logic [LANES-1:0][7:0] lane_lod;
  logic [LANES-1:0] lane_resident;

  // The nibble is picked in every bank word first and the bank last, so the
  // lane's bank bits drive one small select.
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [3:0][3:0] bank_mip;
    logic [3:0] mip;

    always_comb begin
      for (int b = 0; b < 4; b++) begin
        bank_mip[b] = head_word[b][4*head_lane_nibble[i] +: 4];
      end
    end

    assign mip = bank_mip[head_lane_bank[i]];

    rfu_lod_clamp u_clamp (
      .mip      (mip),
      .lod      (head_lane_lod[i]),
      .clamped  (lane_lod[i]),
      .resident (lane_resident[i])
    );
  end

  // Pass folded into a result slot
  // The header and the clearing of a first pass come first, and the lane
  // results last, so each result bit ends in one select whose control and
  // other input are ready early.
  function automatic result_t start_fold(input result_t slot);
    result_t folded;
    folded = slot;
    folded.kind = head_kind;
    folded.tag = head_tag;
    folded.mask = head_mask;
    if (head_first) begin
      folded.lod = '0;
      folded.resident = '0;
    end
    return folded;
  endfunction

  function automatic result_t take_lanes(input result_t slot, input logic [LANES-1:0] take);
    result_t folded;
    folded = slot;
    for (int lane = 0; lane < LANES; lane++) begin
      if (take[lane]) begin
        folded.lod[lane] = lane_lod[lane];
        folded.resident[lane] = lane_resident[lane];
      end
    end
    return folded;
  endfunction

  // Output register and spare slot
  result_t out_q;
  result_t spare_q;
  result_t spare_q_n;
  logic out_done;
  logic spare_busy;
  logic spare_done;
  logic take;
  logic to_spare;
  logic out_load;
  logic spare_load;
  logic out_clk;
  logic spare_clk;

  // rsp_ready reaches the done flags and the hold select of s4 alone, and
  // never a clock gate, which is clocked well ahead of its registers. While
  // s4 holds a finished beat it can only change by a transfer, so its next
  // value is chosen by out_done alone. The spare slot also loads on the edge
  // of a transfer, when its content is dropped.
  assign take = out_done & rsp_ready;
  assign to_spare = advance & out_done & ~take;
  assign out_load = (out_done ? advance | spare_busy : advance) | rst;
  assign spare_load = advance & out_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_done <= 1'b0;
      spare_busy <= 1'b0;
      spare_done <= 1'b0;
    end else if (take) begin
      out_done <= advance ? head_last : spare_done;
      spare_busy <= 1'b0;
      spare_done <= 1'b0;
    end else if (advance && !out_done) begin
      out_done <= head_last;
    end else if (to_spare) begin
      spare_busy <= 1'b1;
      spare_done <= head_last;
    end
  end

  rfu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  rfu_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  // The pass that arrives with a transfer belongs to the beat in the spare
  // slot. Without an advance s4 takes the spare slot whole, and a lane is
  // taken only with an advance.
  logic [LANES-1:0] out_take;
  result_t out_start;

  assign out_take = (advance & ~rst) ? head_served : '0;
  assign out_start = (out_done & ~advance) ? spare_q : start_fold(out_done ? spare_q : out_q);

  // Both values of the transfer select are kept as nets, so that synthesis
  // leaves rsp_ready on the last gate before each bit of s4.
  (* keep *) result_t out_next;
  (* keep *) result_t out_stay;

  assign out_next = take_lanes(rst ? '0 : out_start, out_take);
  assign out_stay = out_done ? out_q : out_next;

  always_ff @(posedge out_clk) begin
    out_q <= rsp_ready ? out_next : out_stay;
  end

  // Spare slot
  // A lane's result loads when the pass serves the lane or on a first pass,
  // which clears the lanes that it does not serve. The slot is stored
  // inverted, so that the s4 selects read it from the flops' only output
  // without inverters.
  always_ff @(posedge spare_clk) begin
    spare_q_n.kind <= ~head_kind;
    spare_q_n.tag <= ~head_tag;
    spare_q_n.mask <= ~head_mask;
  end

  for (genvar i = 0; i < LANES; i++) begin : g_spare_lane
    logic lane_clk;

    rfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (spare_load & (head_first | head_served[i])),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      spare_q_n.lod[i] <= ~(head_served[i] ? lane_lod[i] : '0);
      spare_q_n.resident[i] <= ~(head_served[i] & lane_resident[i]);
    end
  end

  assign spare_q = ~spare_q_n;

  assign room = ~spare_done;
  assign rsp_valid = out_done;
  assign rsp_kind = out_q.kind;
  assign rsp_tag = out_q.tag;
  assign rsp_mask = out_q.mask;
  assign rsp_lod = out_q.lod;
  assign rsp_resident = out_q.resident;

endmodule
