// Lane coalescer of the slice
//
// A beat waits in s0, the older of two input slots (two, so that req_ready can
// come from a flop), and then in s1, which holds the all-pairs match matrix of
// the lanes' map words and, for each bank, a grant to its lowest pending lane.
// Each cycle with a bank-stage credit the beat issues one pass: every bank reads
// the word of its granted lane, and every pending lane on one of those words is
// served. The beat leaves s1 with the pass that serves its last pending lane.
module rfu_coalescer #(
  parameter int LANES = 16
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   sweep_done,

  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic                   req_kind,
  input  logic [7:0]             req_tag,
  input  logic [LANES-1:0]       req_mask,
  input  logic [LANES-1:0][47:0] req_addr,
  input  logic [LANES-1:0][7:0]  req_lod,

  input  logic                   side_busy,
  input  logic                   retire,
  input  logic                   config_retire,
  input  logic [7:0]             min_lod,

  output logic [3:0]             bank_valid,
  output logic [3:0][7:0]        bank_index,
  output logic [3:0][33:0]       bank_tag,

  output logic                   config_issue,
  output logic [3:0]             config_opcode,
  output logic [47:0]            config_operand,

  output logic                   pass_valid,
  output logic                   pass_kind,
  output logic [7:0]             pass_tag,
  output logic [LANES-1:0]       pass_mask,
  output logic                   pass_first,
  output logic                   pass_last,
  output logic [LANES-1:0]       pass_served,
  output logic [LANES-1:0][1:0]  pass_lane_bank,
  output logic [LANES-1:0][3:0]  pass_lane_nibble,
  output logic [LANES-1:0][7:0]  pass_lane_lod
);

  localparam int PAIRS = LANES * (LANES - 1) / 2;
  localparam int STAGE_SLOTS = 4;

  typedef struct packed {
    logic                   kind;
    logic [7:0]             tag;
    logic [LANES-1:0]       mask;
    logic [LANES-1:0][47:0] addr;
    logic [LANES-1:0][7:0]  lod;
  } beat_t;

  function automatic int pair_index(input int high, input int low);
    return high * (high - 1) / 2 + low;
  endfunction

  function automatic logic [3:0][LANES-1:0] lowest_lanes(
    input logic [LANES-1:0]      active,
    input logic [LANES-1:0][1:0] lane_bank
  );
    logic [3:0][LANES-1:0] want;
    logic [3:0][LANES-1:0] grant;
    for (int bank_id = 0; bank_id < 4; bank_id++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        want[bank_id][lane] = active[lane] & (lane_bank[lane] == 2'(bank_id));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        grant[bank_id][lane] = want[bank_id][lane] & ~(|(want[bank_id] & ((LANES'(1) << lane) - LANES'(1))));
      end
    end
    return grant;
  endfunction

  // Input slots
  // Both slots load straight from the pins, and s0 is the older of the two
  // through a select by a flop. The slot that takes the next beat loads the
  // pins on every cycle that it is free, so its clock gate is enabled from
  // flops alone and req_valid reaches only the valid flags. The clock gate
  // sits well ahead of the registers on the tree and cannot wait for a port.
  beat_t incoming;
  beat_t [1:0] slot_beat;
  logic [1:0] slot_valid;
  logic [1:0] slot_keep;
  logic [1:0] slot_load;
  logic [1:0] slot_open;
  logic write_slot;
  logic accept;
  logic s0_valid;
  beat_t s0_beat;
  logic [LANES-1:0] s0_active;
  logic [LANES-1:0][1:0] s0_lane_bank;
  logic s1_valid;
  logic s1_load;
  logic issue;
  logic full_if_taken;
  logic full_if_idle;

  assign incoming = '{kind: req_kind, tag: req_tag, mask: req_mask, addr: req_addr, lod: req_lod};
  assign accept = req_valid & req_ready;
  assign s0_valid = |slot_valid;

  // The slot select steers every bit of the beat, so its flop has many
  // copies: six for each lane's address (one per byte), one for its mask and
  // LOD, and one for the lane's grant inputs, then one for the kind and tag,
  // one for the kind that gates the grants, and one for the slot flags. The
  // copies toggle under their own clock gate to keep s1_load off their inputs.
  localparam int READ_LANE = 8;
  localparam int READ_HEADER = READ_LANE * LANES;
  localparam int READ_ACTIVE_KIND = READ_LANE * LANES + 1;
  localparam int READ_FLAGS = READ_LANE * LANES + 2;
  localparam int READ_COPIES = READ_LANE * LANES + 3;

  logic [READ_COPIES-1:0] read_slot;
  logic read_clk;

  rfu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (s1_load | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_slot <= rst ? '0 : ~read_slot;
  end

  always_comb begin
    s0_beat.kind = read_slot[READ_HEADER] ? slot_beat[1].kind : slot_beat[0].kind;
    s0_beat.tag = read_slot[READ_HEADER] ? slot_beat[1].tag : slot_beat[0].tag;
    for (int i = 0; i < LANES; i++) begin
      for (int g = 0; g < 6; g++) begin
        s0_beat.addr[i][8*g +: 8] = read_slot[READ_LANE*i+g] ? slot_beat[1].addr[i][8*g +: 8] : slot_beat[0].addr[i][8*g +: 8];
      end
      s0_beat.mask[i] = read_slot[READ_LANE*i+6] ? slot_beat[1].mask[i] : slot_beat[0].mask[i];
      s0_beat.lod[i] = read_slot[READ_LANE*i+6] ? slot_beat[1].lod[i] : slot_beat[0].lod[i];
    end
  end

  // Grant inputs
  logic s0_active_kind;
  logic [LANES-1:0] s0_active_mask;

  always_comb begin
    s0_active_kind = read_slot[READ_ACTIVE_KIND] ? slot_beat[1].kind : slot_beat[0].kind;
    for (int i = 0; i < LANES; i++) begin
      s0_active_mask[i] = read_slot[READ_LANE*i+7] ? slot_beat[1].mask[i] : slot_beat[0].mask[i];
      s0_lane_bank[i] = read_slot[READ_LANE*i+7] ? slot_beat[1].addr[i][5:4] : slot_beat[0].addr[i][5:4];
    end
  end

  assign s0_active = s0_active_kind ? '0 : s0_active_mask;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      slot_load[k] = accept & (write_slot == 1'(k));
      slot_open[k] = ~slot_valid[k] & (write_slot == 1'(k));
      slot_keep[k] = slot_valid[k] & ~(s1_load & (read_slot[READ_FLAGS] == 1'(k)));
    end
  end

  // req_valid selects between two ready values prepared without it
  assign full_if_taken = (slot_keep[0] | ~write_slot) & (slot_keep[1] | write_slot);
  assign full_if_idle = slot_keep[0] & slot_keep[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      write_slot <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      slot_valid <= slot_keep | slot_load;
      write_slot <= write_slot ^ accept;
      req_ready <= sweep_done & ~((req_valid & req_ready) ? full_if_taken : full_if_idle);
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic slot_clk;
    beat_t beat;

    rfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_open[k]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      beat <= incoming;
    end

    assign slot_beat[k] = beat;
  end

  // Match matrix
  // Each pair's match is kept as two halves of the word address, which the
  // lane cover joins. That takes the last level of the compare out of s0.
  logic [PAIRS-1:0] s0_match_high;
  logic [PAIRS-1:0] s0_match_low;

  always_comb begin
    for (int i = 1; i < LANES; i++) begin
      for (int j = 0; j < i; j++) begin
        s0_match_high[pair_index(i, j)] = s0_beat.addr[i][47:26] == s0_beat.addr[j][47:26];
        s0_match_low[pair_index(i, j)] = s0_beat.addr[i][25:4] == s0_beat.addr[j][25:4];
      end
    end
  end

  // Coalescer state
  beat_t s1_beat;
  logic [PAIRS-1:0] s1_match_high;
  logic [PAIRS-1:0] s1_match_low;
  logic [LANES-1:0] s1_pending;
  logic [3:0][LANES-1:0] s1_grant;
  logic [3:0][LANES-1:0] s1_index_grant;
  logic [LANES-1:0][1:0] s1_lane_bank;
  logic s1_first;
  logic s1_clk;
  logic [2:0] credit;
  logic config_busy;

  // One pass
  logic [LANES-1:0] leader;
  logic [LANES-1:0] covered;
  logic [LANES-1:0] served;
  logic [LANES-1:0] remaining;
  logic last_pass;
  logic s1_done;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      leader[j] = |{s1_grant[3][j], s1_grant[2][j], s1_grant[1][j], s1_grant[0][j]};
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      covered[i] = leader[i];
      for (int j = 0; j < LANES; j++) begin
        if (j < i) begin
          covered[i] = covered[i] | (leader[j] & s1_match_high[pair_index(i, j)] & s1_match_low[pair_index(i, j)]);
        end else if (j > i) begin
          covered[i] = covered[i] | (leader[j] & s1_match_high[pair_index(j, i)] & s1_match_low[pair_index(j, i)]);
        end
      end
    end
  end

  assign served = s1_pending & covered;
  assign remaining = s1_pending & ~served;
  assign last_pass = ~(|remaining);
  assign issue = s1_valid & (credit != 3'd0) & ~side_busy & ~config_busy;
  assign s1_done = issue & last_pass;
  assign s1_load = s0_valid & (~s1_valid | s1_done);

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      s1_lane_bank[i] = s1_beat.addr[i][5:4];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
    end else if (s1_load) begin
      s1_valid <= 1'b1;
      s1_first <= 1'b1;
    end else if (issue) begin
      s1_valid <= ~last_pass;
      s1_first <= 1'b0;
    end
  end

  // Pending lanes and grants
  // These change only at a load or an issue. A load of a busy s1 needs an
  // issue, so the gate opens on issue or on a beat waiting for an empty s1,
  // both from flops, and s1_load with its lane cover picks the data alone.
  // The index select has its own copy of the grants, apart from the tag
  // select and the lane cover, because the valid-flop pick waits on it.
  logic grant_clk;

  rfu_clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (rst | issue | (s0_valid & ~s1_valid)),
    .test_enable (scan_en),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    if (rst) begin
      s1_pending <= '0;
      s1_grant <= '0;
      s1_index_grant <= '0;
    end else if (s1_load) begin
      s1_pending <= s0_active;
      s1_grant <= lowest_lanes(s0_active, s0_lane_bank);
      s1_index_grant <= lowest_lanes(s0_active, s0_lane_bank);
    end else begin
      s1_pending <= remaining;
      s1_grant <= lowest_lanes(remaining, s1_lane_bank);
      s1_index_grant <= lowest_lanes(remaining, s1_lane_bank);
    end
  end

  // s1_load comes late, after the pass's lane cover. It enables the clock
  // gate alone, rather than a hold select on every bit of s1.
  rfu_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s1_load),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_beat <= s0_beat;
    s1_match_high <= s0_match_high;
    s1_match_low <= s0_match_low;
  end

  // Bank-stage credits
  // A credit is spent at issue and comes back one cycle after the pass leaves
  // the bank stage, so four credits keep one pass a cycle moving.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 3'(STAGE_SLOTS);
      config_busy <= 1'b0;
    end else begin
      credit <= credit - 3'(issue) + 3'(retire);
      config_busy <= config_issue | (config_busy & ~config_retire);
    end
  end

  // Address select by the grants
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_valid[b] = issue & (|s1_grant[b]);
      bank_index[b] = '0;
      bank_tag[b] = '0;
      for (int i = 0; i < LANES; i++) begin
        bank_index[b] = bank_index[b] | ({8{s1_index_grant[b][i]}} & s1_beat.addr[i][13:6]);
        bank_tag[b] = bank_tag[b] | ({34{s1_grant[b][i]}} & s1_beat.addr[i][47:14]);
      end
    end
  end

  // Configuration packet
  assign config_issue = issue & s1_beat.kind;
  assign config_opcode = s1_beat.lod[0][3:0];
  assign config_operand = s1_beat.addr[0];

  // Minimum LOD clamp
  // The clamp sits at issue, where min_lod is settled: nothing issues while a
  // packet is in flight, and every pass of a beat issues behind the packet
  // that set it. A packet's own lanes are clamped too, but no result or
  // feedback reads them, and its opcode is taken from s1 above.
  logic [LANES-1:0][7:0] clamped_lod;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      clamped_lod[i] = (s1_beat.lod[i] < min_lod) ? min_lod : s1_beat.lod[i];
    end
  end

  // s2 pass register
  logic pass_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_valid <= 1'b0;
    end else begin
      pass_valid <= issue;
    end
  end

  rfu_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  // The fields copied straight from s1 are stored inverted: the s1 flops'
  // only output then drives them without an inverter.
  logic pass_kind_n;
  logic [7:0] pass_tag_n;
  logic pass_first_n;
  logic [LANES-1:0][1:0] pass_lane_bank_n;
  logic [LANES-1:0][3:0] pass_lane_nibble_n;

  always_ff @(posedge pass_clk) begin
    pass_kind_n <= ~s1_beat.kind;
    pass_tag_n <= ~s1_beat.tag;
    pass_mask <= s1_beat.kind ? '0 : s1_beat.mask;
    pass_first_n <= ~s1_first;
    pass_last <= last_pass;
    pass_served <= served;
    for (int i = 0; i < LANES; i++) begin
      pass_lane_bank_n[i] <= ~s1_beat.addr[i][5:4];
      pass_lane_nibble_n[i] <= ~s1_beat.addr[i][3:0];
      pass_lane_lod[i] <= clamped_lod[i];
    end
  end

  assign pass_kind = ~pass_kind_n;
  assign pass_tag = ~pass_tag_n;
  assign pass_first = ~pass_first_n;
  assign pass_lane_bank = ~pass_lane_bank_n;
  assign pass_lane_nibble = ~pass_lane_nibble_n;

endmodule
