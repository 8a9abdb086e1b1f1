// Feedback merger of one slice
//
// Each L1 bank keeps the region minima of the line it last served in an
// accumulator, and only a change of line sends the old value to the update
// queue of its feedback bank, from where a read-modify-write folds it into the
// store. An eviction travels the same path behind every earlier update, takes
// the line's accumulator on the way, reads and clears the fields, and sends a
// write-back for each field that holds a request. After reset both banks are
// swept to all 15 before anything else is accepted.
module rfu_fb_merger #(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  fb_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]           fb_base,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  look_valid,
  input  logic [LANES-1:0]      look_lane_hit,
  input  logic [LANES-1:0][1:0] look_lane_bank,
  input  logic [LANES-1:0][1:0] look_lane_region,
  input  logic [LANES-1:0][3:0] look_lane_mip,
  input  logic [3:0][7:0]       look_bank_index,
  output logic                  look_ready,
  input  logic [3:0]            evict_valid,
  input  logic [7:0]            evict_index,
  input  logic [3:0][33:0]      evict_tag,
  output logic                  evict_ready,
  output logic                  wb_valid,
  output logic [47:0]           wb_addr,
  output logic [15:0]           wb_data,
  input  logic                  wb_credit,
  input  logic                  wb_ack,
  output logic                  idle,
  output logic                  sweep_done
);

  import rfu_pkg::WB_CREDITS;
  import rfu_pkg::MIP_NONE;

  localparam int QUEUE_DEPTH = 8;
  localparam int COUNT_W = $clog2(QUEUE_DEPTH) + 1;
  localparam int CREDIT_W = $clog2(WB_CREDITS + 1);
  localparam logic [15:0] FIELD_NONE = {4{MIP_NONE}};

  // Worst-case queue backlog allowed before a beat may be accepted. One
  // entry of the depth is kept for the single eviction that can be in flight.
  localparam int BACKLOG_LIMIT = QUEUE_DEPTH - 1;
  localparam int ROOM_AFTER_BEAT = BACKLOG_LIMIT - 6;
  localparam int ROOM_NO_BEAT = BACKLOG_LIMIT - 2;

  function automatic logic [15:0] field_min(input logic [15:0] a, input logic [15:0] b);
    for (int r = 0; r < 4; r++) begin
      field_min[4*r +: 4] = (a[4*r +: 4] < b[4*r +: 4]) ? a[4*r +: 4] : b[4*r +: 4];
    end
  endfunction

  // Lowest mip from a thermometer whose bit k says some lane asked for k or
  // less. The mip is the number of clear bits, so bit j of it is set in runs
  // of 2^j values, each run found from the two thermometer bits at its ends.
  function automatic logic [3:0] lowest_mip(input logic [14:0] below);
    logic [15:0] level;
    level = {1'b1, below};
    for (int j = 0; j < 4; j++) begin
      lowest_mip[j] = 1'b0;
      for (int start = 1 << j; start < 16; start += 2 << j) begin
        lowest_mip[j] = lowest_mip[j] | (~level[start-1] & level[start+(1<<j)-1]);
      end
    end
  endfunction

  function automatic logic [LANES-1:0] lane_in_bank(input logic [LANES-1:0][1:0] lane_bank, input logic [1:0] bank);
    for (int i = 0; i < LANES; i++) begin
      lane_in_bank[i] = lane_bank[i] == bank;
    end
  endfunction

  // Reset sweep
  logic sweeping;
  logic [6:0] sweep_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping <= 1'b1;
      sweep_word <= '0;
      sweep_done <= 1'b0;
    end else if (sweeping) begin
      sweeping <= sweep_word != 7'd127;
      sweep_word <= sweep_word + 7'd1;
      sweep_done <= sweep_word == 7'd127;
    end
  end

  // Beat register, with bank and region decoded to shorten the fold
  logic enable_q;
  logic look_ready_q;
  logic look_take;
  logic taken_q;
  logic [LANES-1:0][15:0] lane_group;
  logic [LANES-1:0][14:0] lane_below;
  logic [3:0] bank_used;
  logic [3:0][7:0] line_index;
  logic beat_clk;

  assign look_take = look_valid & look_ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      taken_q <= 1'b0;
    end else begin
      enable_q <= fb_enable;
      taken_q <= look_take & enable_q;
    end
  end

  // look_take comes after the bank stage's hit check, so it only opens the
  // clock gate, and one flop (taken_q) says whether the registers hold a new
  // beat. Each lane keeps its bank and region as one of 16 groups, and its mip
  // as the thermometer that the fold reads (bit k set for mip k or less).
  rfu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (look_take),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    for (int i = 0; i < LANES; i++) begin
      for (int g = 0; g < 16; g++) begin
        lane_group[i][g] <= look_lane_hit[i] & (look_lane_bank[i] == 2'(g / 4)) & (look_lane_region[i] == 2'(g % 4));
      end
      for (int k = 0; k < 15; k++) begin
        lane_below[i][k] <= look_lane_mip[i] <= 4'(k);
      end
    end
    for (int b = 0; b < 4; b++) begin
      bank_used[b] <= |(look_lane_hit & lane_in_bank(look_lane_bank, 2'(b)));
    end
    line_index <= look_bank_index;
  end

  // Fold lanes into region minima per bank
  logic [15:0][LANES-1:0] group_lanes;
  logic [14:0][LANES-1:0] below_lanes;
  logic [15:0][14:0] group_below;
  logic [3:0][15:0] beat_field;
  logic [3:0] served;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int g = 0; g < 16; g++) begin
        group_lanes[g][i] = lane_group[i][g];
      end
      for (int k = 0; k < 15; k++) begin
        below_lanes[k][i] = lane_below[i][k];
      end
    end
  end

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      for (int k = 0; k < 15; k++) begin
        group_below[g][k] = taken_q & (|(group_lanes[g] & below_lanes[k]));
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      served[b] = taken_q & bank_used[b];
      for (int r = 0; r < 4; r++) begin
        beat_field[b][4*r +: 4] = lowest_mip(group_below[4*b+r]);
      end
    end
  end

  // Line changes, merged by feedback word
  logic [3:0][7:0] acc_index;
  logic [3:0][15:0] acc_value;
  logic [3:0] acc_used;
  logic [3:0] acc_folded_used;
  logic [3:0] acc_used_next;
  logic [3:0] line_change;
  logic [3:0] line_differs;
  logic [3:0][7:0] acc_index_next;
  logic [3:0][3:0] same_line;
  logic [3:0] change_leader;
  logic [3:0][3:0] change_group;
  logic [3:0] change_push;
  logic [3:0] change_entry;
  logic [1:0][2:0] change_count;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      line_change[b] = served[b] & line_differs[b];
    end
    for (int b = 0; b < 4; b++) begin
      change_leader[b] = line_change[b];
      for (int c = 0; c < b; c++) begin
        change_leader[b] = change_leader[b] & ~(line_change[c] & same_line[c][b]);
      end
      for (int c = 0; c < 4; c++) begin
        change_group[b][c] = line_change[c] & same_line[b][c];
      end
      change_push[b] = change_leader[b] & (|(change_group[b] & acc_used_next));
      change_entry[b] = change_leader[b] & (|(change_group[b] & acc_folded_used));
    end
    // The count for look_ready ignores an eviction in the same cycle, which
    // can only remove an entry, to keep the tag compare off that path.
    change_count = '0;
    for (int b = 0; b < 4; b++) begin
      change_count[acc_index[b][0]] = change_count[acc_index[b][0]] + 3'(change_entry[b]);
    end
  end

  logic [3:0] fold_served;
  logic [3:0] fold_change;
  logic [3:0] fold_push;
  logic [3:0][3:0] fold_group;
  logic [3:0][7:0] fold_line;
  logic [3:0][15:0] fold_value;
  logic [3:0] fold_used;
  logic [1:0][2:0] fold_count;

  // Which accumulators hold the same line is kept in flops, compared from
  // their next indexes, so that look_ready starts from them.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      acc_index_next[b] = served[b] ? line_index[b] : acc_index[b];
    end
  end

  // Whether a beat changes a bank's line is compared as the beat is taken,
  // against the accumulator index that it will meet.
  always_ff @(posedge beat_clk) begin
    for (int b = 0; b < 4; b++) begin
      line_differs[b] <= look_bank_index[b] != acc_index_next[b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fold_served <= '0;
      fold_push <= '0;
      fold_count <= '0;
      same_line <= '1;
    end else begin
      fold_served <= served;
      fold_push <= change_push;
      fold_count <= change_count;
      for (int b = 0; b < 4; b++) begin
        for (int c = 0; c < 4; c++) begin
          same_line[b][c] <= acc_index_next[b] == acc_index_next[c];
        end
      end
    end
  end

  // Accumulator indexes, one clock gate per bank
  for (genvar b = 0; b < 4; b++) begin : g_acc_index
    logic index_clk;
    logic [7:0] index_q;

    rfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | served[b]),
      .test_enable (scan_en),
      .gated_clk   (index_clk)
    );

    always_ff @(posedge index_clk) begin
      index_q <= rst ? '0 : line_index[b];
    end

    assign acc_index[b] = index_q;
  end

  // Stored inverted: the queue's mask select then takes the true group
  // from the flop's only output.
  logic [3:0][3:0] fold_group_n;

  assign fold_group = ~fold_group_n;

  always_ff @(posedge clk) begin
    fold_change <= line_change;
    fold_group_n <= ~change_group;
    fold_line <= acc_index;
    fold_value <= beat_field;
    for (int b = 0; b < 4; b++) begin
      fold_used[b] <= group_below[4*b][14] | group_below[4*b+1][14] | group_below[4*b+2][14] | group_below[4*b+3][14];
    end
  end

  // Eviction register
  logic evict_ready_q;
  logic evict_take;
  logic evict_busy;
  logic evict_finish;
  logic evict_stage_a;
  logic evict_stage_b;
  logic evict_have;
  logic [7:0] evict_line;
  logic [3:0] evict_fields;
  logic [3:0][33:0] evict_tag_q;
  logic [3:0][15:0] evict_value;
  logic [3:0] evict_sent;
  logic [3:0] evict_pending;

  assign evict_take = (|evict_valid) & evict_ready_q;

  // Accumulators
  logic [3:0][15:0] acc_folded;
  logic [3:0] evict_hit;
  logic [3:0][15:0] evict_acc;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      acc_folded[b] = acc_value[b];
      acc_folded_used[b] = acc_used[b];
      if (fold_served[b]) begin
        acc_folded[b] = fold_change[b] ? fold_value[b] : field_min(acc_value[b], fold_value[b]);
        acc_folded_used[b] = fold_used[b] | (acc_used[b] & ~fold_change[b]);
      end
      evict_hit[b] = evict_stage_b & evict_fields[b] & (acc_index[b] == evict_line);
      evict_acc[b] = evict_hit[b] ? acc_folded[b] : FIELD_NONE;
      acc_used_next[b] = acc_folded_used[b] & ~evict_hit[b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_used <= '0;
    end else begin
      acc_used <= acc_used_next;
    end
  end

  // Accumulator values, one clock gate per bank
  // The gate opens for every eviction that asks for the bank, and leaves the
  // line compare to the data: a bank on another line reloads its own value
  // through acc_folded, which the eviction read needs anyway.
  for (genvar b = 0; b < 4; b++) begin : g_acc_value
    logic value_clk;
    logic [15:0] value_q;

    rfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | fold_served[b] | (evict_stage_b & evict_fields[b])),
      .test_enable (scan_en),
      .gated_clk   (value_clk)
    );

    always_ff @(posedge value_clk) begin
      value_q <= (rst | evict_hit[b]) ? FIELD_NONE : acc_folded[b];
    end

    assign acc_value[b] = value_q;
  end

  // Queue entries: updates of the old lines in bank order, then the eviction.
  // An update takes the data of every field from its own accumulator, and
  // only the fields of its mask are written. Whether any of them holds a
  // request was decided a cycle ahead, from the accumulators as this cycle
  // leaves them, to keep the clock-gate enables of the queue short.
  logic [3:0] update_valid;
  logic [1:0][4:0] push_valid;
  logic [4:0][6:0] push_word;
  logic [4:0][3:0] push_mask;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      update_valid[b] = fold_push[b];
      push_word[b] = fold_line[b][7:1];
      push_mask[b] = fold_group[b];
    end
    push_word[4] = evict_line[7:1];
    push_mask[4] = evict_fields;
    for (int k = 0; k < 2; k++) begin
      for (int b = 0; b < 4; b++) begin
        push_valid[k][b] = update_valid[b] & (fold_line[b][0] == 1'(k));
      end
      push_valid[k][4] = evict_stage_b & (evict_line[0] == 1'(k));
    end
  end

  // Update queues and read-modify-write pipelines
  logic [1:0] queue_pop;
  logic [1:0] queue_empty;
  logic [1:0][COUNT_W-1:0] queue_count;
  logic [1:0] head_evict;
  logic [1:0][3:0] head_mask;
  logic [1:0][6:0] head_word;
  logic [1:0][63:0] head_data;
  logic [1:0] read_enable;
  logic [1:0][6:0] read_word;
  logic [1:0][63:0] read_data;
  logic [1:0] write_enable;
  logic [1:0][6:0] write_word;
  logic [1:0][63:0] write_data;
  logic [1:0][63:0] write_mask;
  logic [1:0] evict_done;
  logic [1:0][63:0] evict_field;
  logic [1:0] rmw_busy;

  assign queue_pop = ~queue_empty & {2{sweep_done}};

  rfu_fb_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue0 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push_valid  (push_valid[0]),
    .push_word   (push_word),
    .push_mask   (push_mask),
    .update_data (acc_value),
    .evict_data  (evict_acc),
    .pop         (queue_pop[0]),
    .head_evict  (head_evict[0]),
    .head_mask   (head_mask[0]),
    .head_word   (head_word[0]),
    .head_data   (head_data[0]),
    .empty       (queue_empty[0]),
    .count       (queue_count[0])
  );

  rfu_fb_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue1 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push_valid  (push_valid[1]),
    .push_word   (push_word),
    .push_mask   (push_mask),
    .update_data (acc_value),
    .evict_data  (evict_acc),
    .pop         (queue_pop[1]),
    .head_evict  (head_evict[1]),
    .head_mask   (head_mask[1]),
    .head_word   (head_word[1]),
    .head_data   (head_data[1]),
    .empty       (queue_empty[1]),
    .count       (queue_count[1])
  );

  rfu_fb_rmw u_rmw0 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .sweep        (sweeping),
    .sweep_word   (sweep_word),
    .pop          (queue_pop[0]),
    .head_evict   (head_evict[0]),
    .head_mask    (head_mask[0]),
    .head_word    (head_word[0]),
    .head_data    (head_data[0]),
    .read_enable  (read_enable[0]),
    .read_word    (read_word[0]),
    .read_data    (read_data[0]),
    .write_enable (write_enable[0]),
    .write_word   (write_word[0]),
    .write_data   (write_data[0]),
    .write_mask   (write_mask[0]),
    .evict_done   (evict_done[0]),
    .evict_field  (evict_field[0]),
    .busy         (rmw_busy[0])
  );

  rfu_fb_rmw u_rmw1 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .sweep        (sweeping),
    .sweep_word   (sweep_word),
    .pop          (queue_pop[1]),
    .head_evict   (head_evict[1]),
    .head_mask    (head_mask[1]),
    .head_word    (head_word[1]),
    .head_data    (head_data[1]),
    .read_enable  (read_enable[1]),
    .read_word    (read_word[1]),
    .read_data    (read_data[1]),
    .write_enable (write_enable[1]),
    .write_word   (write_word[1]),
    .write_data   (write_data[1]),
    .write_mask   (write_mask[1]),
    .evict_done   (evict_done[1]),
    .evict_field  (evict_field[1]),
    .busy         (rmw_busy[1])
  );

  rfu_rf_128x64 u_fb_bank0 (
    .clk   (clk),
    .ren   (read_enable[0]),
    .raddr (read_word[0]),
    .rdata (read_data[0]),
    .wen   (write_enable[0]),
    .waddr (write_word[0]),
    .wdata (write_data[0]),
    .wmask (write_mask[0])
  );

  rfu_rf_128x64 u_fb_bank1 (
    .clk   (clk),
    .ren   (read_enable[1]),
    .raddr (read_word[1]),
    .rdata (read_data[1]),
    .wen   (write_enable[1]),
    .waddr (write_word[1]),
    .wdata (write_data[1]),
    .wmask (write_mask[1])
  );

  // Look ready
  //
  // We model each queue as draining one entry an edge and ask whether the
  // beats that are still unknown could overflow it: the one that may be taken
  // at the coming edge and the one this decision admits, each counted as four
  // entries into either queue. The beats in the two stages above are counted
  // exactly. With the limit at depth less one, a beat stream that brings at
  // most one entry per queue per beat keeps the queue at one entry and passes.
  // The beat at the bank stage arrives last, so its entries meet a headroom
  // made from flops alone: room plus the entries that drain before it lands,
  // less those queued or folding. The headroom is never above 7.
  logic [1:0][COUNT_W+1:0] queued;
  logic [1:0][COUNT_W+1:0] drain;
  logic [1:0][COUNT_W+1:0] room;
  logic [1:0][COUNT_W+1:0] headroom;
  logic [1:0] queue_fits;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      queued[k] = (COUNT_W+2)'(queue_count[k]) + (COUNT_W+2)'(fold_count[k]);
      drain[k] = (COUNT_W+2)'(queued[k] != '0) + (COUNT_W+2)'((queue_count[k] != '0) && (queued[k] > (COUNT_W+2)'(1)));
      room[k] = look_ready_q ? (COUNT_W+2)'(ROOM_AFTER_BEAT) : (COUNT_W+2)'(ROOM_NO_BEAT);
      headroom[k] = room[k] + drain[k] - queued[k];
      queue_fits[k] = ~headroom[k][COUNT_W+1] & (change_count[k] <= headroom[k][2:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      look_ready_q <= 1'b0;
    end else begin
      look_ready_q <= sweep_done & (~fb_enable | (&queue_fits));
    end
  end

  assign look_ready = look_ready_q;

  // Eviction control
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      evict_pending[b] = evict_have & evict_fields[b] & ~evict_sent[b] & (evict_value[b] != FIELD_NONE);
    end
  end

  assign evict_finish = evict_have & ~(|evict_pending);

  always_ff @(posedge clk) begin
    if (rst) begin
      evict_ready_q <= 1'b0;
      evict_busy <= 1'b0;
      evict_stage_a <= 1'b0;
      evict_stage_b <= 1'b0;
      evict_have <= 1'b0;
    end else begin
      evict_ready_q <= sweep_done & ~evict_take & (~evict_busy | evict_finish);
      evict_busy <= evict_take | (evict_busy & ~evict_finish);
      evict_stage_a <= evict_take;
      evict_stage_b <= evict_stage_a;
      evict_have <= (evict_have & ~evict_finish) | (|evict_done);
    end
  end

  logic evict_clk;
  logic evict_value_clk;

  rfu_clock_gate u_evict_gate (
    .clk         (clk),
    .enable      (evict_take),
    .test_enable (scan_en),
    .gated_clk   (evict_clk)
  );

  rfu_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (|evict_done),
    .test_enable (scan_en),
    .gated_clk   (evict_value_clk)
  );

  always_ff @(posedge clk) begin
    if (evict_take) begin
      evict_fields <= evict_valid;
    end
  end

  always_ff @(posedge evict_clk) begin
    evict_line <= evict_index;
    evict_tag_q <= evict_tag;
  end

  always_ff @(posedge evict_value_clk) begin
    evict_value <= evict_done[0] ? evict_field[0] : evict_field[1];
  end

  assign evict_ready = evict_ready_q;

  // Write-back issue: pick a field, add the base, then send
  // fb_base[47:1] + W is added in 12-bit parts, the carries follow a cycle
  // later, and the port flops take the sum with no logic in front, so that
  // they sit at the east edge.
  logic [CREDIT_W-1:0] credit_count;
  logic [7:0] outstanding;
  logic send;
  logic [1:0] send_bank;
  logic pick_valid;
  logic [43:0] pick_word;
  logic [15:0] pick_data;
  logic part_valid;
  logic [3:0][11:0] part_sum;
  logic [2:0] part_carry;
  logic [2:1] part_ones;
  logic [3:1] carry_in;
  logic [15:0] part_data_n;
  logic sum_valid;
  logic [46:0] sum;
  logic [15:0] sum_data;
  logic wb_valid_q;
  logic [47:0] wb_addr_q_n;
  logic [15:0] wb_data_q_n;

  always_comb begin
    send_bank = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (evict_pending[b]) begin
        send_bank = 2'(b);
      end
    end
  end

  assign send = (|evict_pending) & (credit_count != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      evict_sent <= '0;
      pick_valid <= 1'b0;
      part_valid <= 1'b0;
      sum_valid <= 1'b0;
      wb_valid_q <= 1'b0;
      credit_count <= CREDIT_W'(WB_CREDITS);
    end else begin
      if (evict_finish) begin
        evict_sent <= '0;
      end else if (send) begin
        evict_sent[send_bank] <= 1'b1;
      end
      pick_valid <= send;
      part_valid <= pick_valid;
      sum_valid <= part_valid;
      wb_valid_q <= sum_valid;
      credit_count <= credit_count + CREDIT_W'(wb_credit) - CREDIT_W'(send);
    end
  end

  // Write-backs in flight
  logic outstanding_clk;

  rfu_clock_gate u_outstanding_gate (
    .clk         (clk),
    .enable      (rst | (pick_valid ^ wb_ack)),
    .test_enable (scan_en),
    .gated_clk   (outstanding_clk)
  );

  always_ff @(posedge outstanding_clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      outstanding <= pick_valid ? outstanding + 8'd1 : outstanding - 8'd1;
    end
  end

  // A part that carries out cannot be all ones, so a part passes on at most
  // one carry.
  always_comb begin
    for (int k = 1; k < 3; k++) begin
      part_ones[k] = &part_sum[k];
    end
    carry_in[1] = part_carry[0];
    carry_in[2] = part_carry[1] | (part_carry[0] & part_ones[1]);
    carry_in[3] = part_carry[2] | (part_carry[1] & part_ones[2]) | (part_carry[0] & part_ones[1] & part_ones[2]);
  end

  logic pick_clk;
  logic port_clk;

  rfu_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  rfu_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_word <= {evict_tag_q[send_bank], evict_line, send_bank};
    pick_data <= evict_value[send_bank];
  end

  always_ff @(posedge clk) begin
    // The adder stages load every cycle, because a hold select on pick_valid
    // would reach every bit over the whole stretch from fb_base to the port.
    for (int k = 0; k < 3; k++) begin
      {part_carry[k], part_sum[k]} <= 13'(fb_base[12*k+1 +: 12]) + 13'(pick_word[12*k +: 12]);
    end
    part_sum[3] <= 12'(fb_base[47:37]) + 12'(pick_word[43:36]);
    part_data_n <= ~pick_data;
    sum[11:0] <= part_sum[0];
    for (int k = 1; k < 3; k++) begin
      sum[12*k +: 12] <= part_sum[k] + 12'(carry_in[k]);
    end
    sum[46:36] <= part_sum[3][10:0] + 11'(carry_in[3]);
    sum_data <= ~part_data_n;
  end

  // The data stages alternate in polarity and the port flops are stored
  // inverted, so that each flop's only output feeds the next stage or the
  // pin without an inverter.
  always_ff @(posedge port_clk) begin
    wb_addr_q_n <= ~{sum, 1'b0};
    wb_data_q_n <= ~sum_data;
  end

  assign wb_valid = wb_valid_q;
  assign wb_addr = ~wb_addr_q_n;
  assign wb_data = ~wb_data_q_n;

  // Idle
  assign idle = ~(|served) & ~(|fold_served) & ~evict_busy & (&queue_empty) & ~(|rmw_busy) & ~pick_valid & ~part_valid & ~sum_valid & ~wb_valid_q & (outstanding == '0);

endmodule
