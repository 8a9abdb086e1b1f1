// Shared L2 of map lines. Line requests from the four slices are queued,
// picked round robin and looked up in four banks; a hit goes straight back to
// the slice, and a miss waits on one of eight miss registers that fetch the
// line through the fabric crossing. A returned line is written into its bank
// and then handed to every request waiting on it, one per slice a cycle. An
// invalidate clears all valid flops and marks the outstanding registers stale:
// their lines reach only the requests already waiting and never the array.
module rfu_l2 #(
  // Slices whose hand-offs pass a repeater stage
  parameter logic [3:0] REPEATER = 4'b0000
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Slice hand-offs, after the repeaters
  input  logic [3:0]           miss_valid,
  input  logic [3:0][43:0]     miss_addr,
  input  logic [3:0][1:0]      miss_epoch,
  output logic [3:0]           miss_credit,
  input  logic [3:0]           inv_valid,
  output logic [3:0]           inv_ack,
  output logic [3:0]           fill_valid,
  output logic [3:0][43:0]     fill_addr,
  output logic [3:0][1:0]      fill_epoch,
  output logic [3:0][63:0]     fill_data,

  // Fabric crossing
  input  logic                 link_run,
  input  logic                 link_reset,
  output logic                 read_push,
  output logic [2:0]           read_register,
  output logic [42:0]          read_line,
  input  logic                 read_full,
  input  logic                 fill_empty,
  input  logic [2:0]           fill_register,
  input  logic                 fill_error,
  input  logic [127:0]         fill_line,
  output logic                 fill_pop
);

  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_HOLD,
    FILL_WRITE,
    FILL_DELIVER
  } fill_state_t;

  function automatic logic [2:0] lowest_of8(input logic [7:0] bits);
    lowest_of8 = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_of8 = 3'(i);
      end
    end
  endfunction

  function automatic logic [3:0] lowest_onehot4(input logic [3:0] bits);
    lowest_onehot4 = bits & (~bits + 4'd1);
  endfunction

  function automatic logic [1:0] encode4(input logic [3:0] onehot);
    encode4 = 2'd0;
    for (int i = 1; i < 4; i++) begin
      if (onehot[i]) begin
        encode4 = 2'(i);
      end
    end
  endfunction

  // Request queues
  logic [3:0]       queue_valid;
  logic [3:0][45:0] queue_head;
  logic [3:0]       queue_pop;

  for (genvar k = 0; k < 4; k++) begin : g_queue
    rfu_top_queue #(
      .WIDTH    (46),
      .INVERTED (REPEATER[k])
    ) u_queue (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .push       (miss_valid[k]),
      .push_data  ({miss_epoch[k], miss_addr[k]}),
      .pop        (queue_pop[k]),
      .head_valid (queue_valid[k]),
      .head_data  (queue_head[k])
    );
  end

  // Pipeline registers
  logic        s1_valid;
  logic [1:0]  s1_slice;
  logic [43:0] s1_word;
  logic [1:0]  s1_epoch;
  logic        s2_valid;
  logic [1:0]  s2_slice;
  logic [43:0] s2_word;
  logic [1:0]  s2_epoch;
  logic        s2_parity;
  logic [7:0]  s2_pick;
  logic [3:0]  s2_bank;
  logic        s3_valid;
  logic [1:0]  s3_slice;
  logic [3:0]  s3_slice_onehot;
  logic [43:0] s3_word;
  logic [1:0]  s3_epoch;
  logic        s3_hit;
  logic [63:0] s3_data;
  logic [7:0]  s3_line_match;

  // Miss registers
  logic [7:0]       busy;
  logic [7:0]       stale;
  logic [7:0]       issued;
  logic [7:0]       filled;
  logic [7:0][42:0] line;
  logic [3:0]       free_count;

  // Waiters, four per slice
  logic [3:0][3:0]      waiter_valid;
  logic [3:0][3:0][2:0] waiter_register;
  logic [3:0][3:0]      waiter_half;
  logic [3:0][3:0][1:0] waiter_epoch;

  // Returned line
  fill_state_t  fill_state;
  logic [2:0]   fill_held;
  logic [7:0]   fill_held_onehot;
  logic [127:0] fill_held_line;
  logic         fill_held_error;
  logic         fill_write;
  logic         write_hold;
  logic         write_phase;
  logic [42:0]  held_line;
  logic [42:0]  held_line_n;
  logic         held_parity;
  logic         held_writable;
  logic [3:0]   held_bank;

  // Invalidate
  logic [3:0] inv_q;
  logic       inv_now;

  assign inv_now = (inv_q != 4'd0);

  // Admission: a request enters only if every request ahead of it in the
  // pipeline could still allocate a miss register, so the decision never waits
  logic [1:0] inflight;
  logic       issue_allowed;
  logic [3:0] arbiter_request;
  logic [3:0] grant;
  logic       issue;
  logic [45:0] selected;

  assign inflight = {1'b0, s1_valid} + {1'b0, s2_valid} + {1'b0, s3_valid};
  assign issue_allowed = !write_hold && (free_count > {2'b00, inflight});
  assign arbiter_request = queue_valid & {4{issue_allowed}};
  assign issue = (arbiter_request != 4'd0);
  assign queue_pop = grant;

  rfu_arb_rr #(
    .N (4)
  ) u_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (arbiter_request),
    .advance (issue),
    .grant   (grant)
  );

  always_comb begin
    selected = '0;
    for (int k = 0; k < 4; k++) begin
      if (grant[k]) begin
        selected = selected | queue_head[k];
      end
    end
  end

  // Credit for every request taken out of a queue
  always_ff @(posedge clk) begin
    if (rst) begin
      miss_credit <= 4'd0;
    end else begin
      miss_credit <= grant;
    end
  end

  // Stage 1: request chosen, drives the macros
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // Stage payloads are clock gated by the valid of the stage they feed
  logic s1_clk;
  logic s2_clk;
  logic s3_clk;

  rfu_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  rfu_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  rfu_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_slice <= encode4(grant);
    s1_word <= selected[43:0];
    s1_epoch <= selected[45:44];
  end

  // Banks
  logic [3:0][33:0]  bank_tag;
  logic [3:0][127:0] bank_data;
  logic [3:0]        bank_valid;
  logic [7:0]        bank_index;

  // No lookup is in stage 1 while a line is written, so the index needs no more than the state
  assign bank_index = write_phase ? held_line[9:2] : s1_word[10:3];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    rfu_l2_bank u_bank (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .clear_valid (inv_now),
      .read        (s1_valid && (s1_word[2:1] == 2'(b))),
      .write       (fill_write && held_bank[b]),
      .index       (bank_index),
      .read_index  (s1_word[10:3]),
      .write_tag   ({held_parity, held_line[42:10]}),
      .write_data  (fill_held_line),
      .read_tag    (bank_tag[b]),
      .read_data   (bank_data[b]),
      .read_valid  (bank_valid[b])
    );
  end

  // Stage 2: macro access
  always_ff @(posedge s2_clk) begin
    s2_slice <= s1_slice;
    s2_word <= s1_word;
    s2_epoch <= s1_epoch;
    s2_parity <= ^s1_word[43:11];
    s2_pick <= 8'd1 << s1_word[2:0];
    s2_bank <= 4'd1 << s1_word[2:1];
  end

  // Stage 3: tag compare, parity and half select
  // The stored parity bit is compared with the parity of the request's own tag, which equals the
  // parity check of the stored word whenever the tags match. Each bank compares on its own, and the
  // half word is picked from all eight by a one-hot select from stage 2.
  logic [3:0]  bank_hit;
  logic [63:0] read_half;
  logic        tag_hit;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_hit[b] = s2_bank[b] && bank_valid[b] && (bank_tag[b] == {s2_parity, s2_word[43:11]});
    end
    read_half = '0;
    for (int h = 0; h < 8; h++) begin
      read_half = read_half | ({64{s2_pick[h]}} & bank_data[h / 2][64 * (h % 2) +: 64]);
    end
  end

  assign tag_hit = (bank_hit != 4'd0);

  always_ff @(posedge s3_clk) begin
    s3_slice <= s2_slice;
    s3_word <= s2_word;
    s3_epoch <= s2_epoch;
    s3_hit <= tag_hit;
    s3_data <= read_half;
    for (int k = 0; k < 4; k++) begin
      s3_slice_onehot[k] <= (s2_slice == 2'(k));
    end
  end

  // Decision against the miss registers as they stand in this cycle
  logic [42:0] s3_line;
  logic [7:0]  register_match;
  logic        s3_miss;
  logic        join_register;
  logic        allocate;
  logic        record;
  logic [2:0]  match_index;
  logic [2:0]  free_index;
  logic [2:0]  record_index;
  logic [3:0]  hit_send;
  logic [3:0]  record_slot;

  assign s3_line = s3_word[43:1];
  assign s3_miss = s3_valid && !s3_hit;

  assign register_match = busy & ~stale & s3_line_match;

  assign join_register = s3_miss && (register_match != 8'd0);
  assign allocate = s3_miss && (register_match == 8'd0);
  assign record = s3_miss;
  assign match_index = lowest_of8(register_match);
  assign free_index = lowest_of8(~busy);
  assign record_index = join_register ? match_index : free_index;
  assign record_slot = lowest_onehot4(~waiter_valid[s3_slice]);

  assign hit_send = s3_slice_onehot & {4{s3_valid && s3_hit}};

  // Miss register match, a stage early
  // Each register's line is compared with the request in stage 2. A register allocated by the
  // decision in the same cycle takes the line that is being decided, so that compare is used instead.
  logic [42:0] s2_line;
  logic        s2_same_line;
  logic [7:0]  s2_line_match;

  assign s2_line = s2_word[43:1];
  assign s2_same_line = (s3_line == s2_line);

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      if (allocate && (free_index == 3'(r))) begin
        s2_line_match[r] = s2_same_line;
      end else begin
        s2_line_match[r] = (line[r] == s2_line);
      end
    end
  end

  always_ff @(posedge s3_clk) begin
    s3_line_match <= s2_line_match;
  end

  // Returned line: take it, write it, hand it out
  logic [3:0][3:0] candidate;
  logic [3:0]      deliver;
  logic [3:0][3:0] deliver_slot;
  logic [3:0]      more;
  logic            remaining;
  logic            release_held;
  logic            read_select_valid;
  logic [2:0]      read_select;

  assign fill_pop = (fill_state == FILL_IDLE) && link_run && !fill_empty;
  assign write_hold = (fill_state == FILL_HOLD);
  assign fill_write = write_phase && held_writable && !inv_now;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        candidate[k][j] = waiter_valid[k][j] && (waiter_register[k][j] == fill_held);
      end
      deliver[k] = (fill_state == FILL_DELIVER) && (candidate[k] != 4'd0) && !hit_send[k];
      deliver_slot[k] = deliver[k] ? lowest_onehot4(candidate[k]) : 4'd0;
      more[k] = ((candidate[k] & ~deliver_slot[k]) != 4'd0);
    end
  end

  // At most one busy register that is not stale holds a line, so a join of the held register
  // shows as its own match bit
  assign remaining = (more != 4'd0) || (s3_miss && ((register_match & fill_held_onehot) != 8'd0));
  assign release_held = (fill_state == FILL_DELIVER) && !remaining;

  // A copy of the write state on its own flop, for the bank index select
  always_ff @(posedge clk) begin
    if (rst) begin
      write_phase <= 1'b0;
    end else begin
      write_phase <= write_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_state <= FILL_IDLE;
    end else begin
      case (fill_state)
        FILL_IDLE: begin
          if (fill_pop) begin
            fill_state <= FILL_HOLD;
          end
        end
        FILL_HOLD: begin
          fill_state <= FILL_WRITE;
        end
        FILL_WRITE: begin
          fill_state <= FILL_DELIVER;
        end
        default: begin
          if (release_held) begin
            fill_state <= FILL_IDLE;
          end
        end
      endcase
    end
  end

  // An error response hands out a word of all ones and is not written
  logic held_clk;

  rfu_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (fill_pop),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    fill_held <= fill_register;
    fill_held_onehot <= 8'd1 << fill_register;
    fill_held_line <= fill_error ? '1 : fill_line;
  end

  // The held register's line and write decision, a cycle before the write. Its line cannot change
  // while it is busy, and only an invalidate in the write cycle itself is still to be seen.
  logic held_line_clk;

  rfu_clock_gate u_held_line_gate (
    .clk         (clk),
    .enable      (write_hold),
    .test_enable (scan_en),
    .gated_clk   (held_line_clk)
  );

  // The line is stored inverted: the flops' only outputs then drive the tag macros without inverters
  always_ff @(posedge held_line_clk) begin
    held_line_n <= ~line[fill_held];
    held_parity <= ^line[fill_held][42:10];
    held_writable <= !stale[fill_held] && !inv_now && !fill_held_error;
    for (int b = 0; b < 4; b++) begin
      held_bank[b] <= (line[fill_held][1:0] == 2'(b));
    end
  end

  assign held_line = ~held_line_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_held_error <= 1'b0;
    end else if (fill_pop) begin
      fill_held_error <= fill_error;
    end
  end

  // Miss registers
  assign read_select_valid = ((busy & ~issued & ~filled) != 8'd0);
  assign read_select = lowest_of8(busy & ~issued & ~filled);
  assign read_push = link_run && read_select_valid && !read_full;
  assign read_register = read_select;
  assign read_line = line[read_select];

  // These flags keep their selects: each bit is set and cleared on its own, so a gate saves no logic
  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      if (rst) begin
        busy[r] <= 1'b0;
        stale[r] <= 1'b0;
        issued[r] <= 1'b0;
        filled[r] <= 1'b0;
      end else if (allocate && (free_index == 3'(r))) begin
        busy[r] <= 1'b1;
        stale[r] <= inv_now;
        issued[r] <= 1'b0;
        filled[r] <= 1'b0;
      end else begin
        if (release_held && (fill_held == 3'(r))) begin
          busy[r] <= 1'b0;
        end
        if (inv_now) begin
          stale[r] <= 1'b1;
        end
        if (read_push && (read_select == 3'(r))) begin
          issued[r] <= 1'b1;
        end else if (link_reset && !filled[r]) begin
          issued[r] <= 1'b0;
        end
        if (fill_pop && (fill_register == 3'(r))) begin
          filled[r] <= 1'b1;
        end
      end
    end
  end

  for (genvar r = 0; r < 8; r++) begin : g_line
    logic line_clk;

    rfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate && (free_index == 3'(r))),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line[r] <= s3_line;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= 4'd8;
    end else if (allocate && !release_held) begin
      free_count <= free_count - 4'd1;
    end else if (release_held && !allocate) begin
      free_count <= free_count + 4'd1;
    end
  end

  // Waiter table
  // The valid flags keep their selects, since each is set and cleared on its own
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        if (rst) begin
          waiter_valid[k][j] <= 1'b0;
        end else if (deliver_slot[k][j]) begin
          waiter_valid[k][j] <= 1'b0;
        end else if (record && (s3_slice == 2'(k)) && record_slot[j]) begin
          waiter_valid[k][j] <= 1'b1;
        end
      end
    end
  end

  // Waiter payload, clock gated per slot. Each slice finds its free slot in its own valid flops,
  // which is record_slot whenever the decision is for that slice.
  for (genvar k = 0; k < 4; k++) begin : g_waiter
    logic [3:0] free_slot;

    assign free_slot = lowest_onehot4(~waiter_valid[k]);

    for (genvar j = 0; j < 4; j++) begin : g_slot
      logic slot_clk;

      rfu_clock_gate u_gate (
        .clk         (clk),
        .enable      (record && (s3_slice == 2'(k)) && free_slot[j]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        waiter_register[k][j] <= record_index;
        waiter_half[k][j] <= s3_word[0];
        waiter_epoch[k][j] <= s3_epoch;
      end
    end
  end

  // Fills to the slices: a hit has the port first, a waiter takes it otherwise
  logic [3:0]       deliver_half;
  logic [3:0][1:0]  deliver_epoch;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      deliver_half[k] = 1'b0;
      deliver_epoch[k] = 2'd0;
      for (int j = 0; j < 4; j++) begin
        if (deliver_slot[k][j]) begin
          deliver_half[k] = waiter_half[k][j];
          deliver_epoch[k] = waiter_epoch[k][j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 4'd0;
    end else begin
      fill_valid <= hit_send | deliver;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_fill
    logic         fill_clk;
    logic [109:0] fill_next;

    rfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (hit_send[k] || deliver[k]),
      .test_enable (scan_en),
      .gated_clk   (fill_clk)
    );

    always_comb begin
      if (hit_send[k]) begin
        fill_next = {s3_word, s3_epoch, s3_data};
      end else begin
        fill_next = {held_line, deliver_half[k], deliver_epoch[k],
                     deliver_half[k] ? fill_held_line[127:64] : fill_held_line[63:0]};
      end
    end

    // A fill that goes straight to the slice's pins is stored inverted, so that the flops' only
    // outputs drive the pins. One that passes a repeater is stored true, as is the repeater (rfu_top).
    if (REPEATER[k]) begin : g_true
      logic [109:0] fill_word;

      always_ff @(posedge fill_clk) begin
        fill_word <= fill_next;
      end

      assign {fill_addr[k], fill_epoch[k], fill_data[k]} = fill_word;
    end else begin : g_inverted
      logic [109:0] fill_word_n;

      always_ff @(posedge fill_clk) begin
        fill_word_n <= ~fill_next;
      end

      assign {fill_addr[k], fill_epoch[k], fill_data[k]} = ~fill_word_n;
    end
  end

  // Invalidate: applied the cycle after it arrives, acknowledged with it
  always_ff @(posedge clk) begin
    if (rst) begin
      inv_q <= 4'd0;
      inv_ack <= 4'd0;
    end else begin
      inv_q <= inv_valid;
      inv_ack <= inv_q;
    end
  end

endmodule
