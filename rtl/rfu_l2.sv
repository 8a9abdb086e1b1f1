// Shared L2 of map lines. Line requests from the four slices are queued,
// picked round robin and looked up in four banks; a hit goes straight back to
// the slice, and a miss waits on one of eight miss registers that fetch the
// line through the fabric crossing. A returned line is written into its bank
// and then handed to every request waiting on it, one per slice a cycle. An
// invalidate clears all valid flops and marks the outstanding registers stale:
// their lines reach only the requests already waiting and never the array.
module rfu_l2 (
  input  logic                 clk,
  input  logic                 rst,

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
      .WIDTH (46)
    ) u_queue (
      .clk        (clk),
      .rst        (rst),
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
  logic        s3_valid;
  logic [1:0]  s3_slice;
  logic [43:0] s3_word;
  logic [1:0]  s3_epoch;
  logic        s3_hit;
  logic [63:0] s3_data;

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
  logic [127:0] fill_held_line;
  logic         fill_held_error;
  logic         fill_write;
  logic         write_hold;
  logic [42:0]  held_line;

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

  always_ff @(posedge clk) begin
    if (issue) begin
      s1_slice <= encode4(grant);
      s1_word <= selected[43:0];
      s1_epoch <= selected[45:44];
    end
  end

  // Banks
  logic [3:0][33:0]  bank_tag;
  logic [3:0][127:0] bank_data;
  logic [3:0]        bank_valid;
  logic [7:0]        bank_index;

  assign held_line = line[fill_held];
  assign bank_index = fill_write ? held_line[9:2] : s1_word[10:3];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    rfu_l2_bank u_bank (
      .clk         (clk),
      .rst         (rst),
      .clear_valid (inv_now),
      .read        (s1_valid && (s1_word[2:1] == 2'(b))),
      .write       (fill_write && (held_line[1:0] == 2'(b))),
      .index       (bank_index),
      .write_tag   (held_line[42:10]),
      .write_data  (fill_held_line),
      .read_tag    (bank_tag[b]),
      .read_data   (bank_data[b]),
      .read_valid  (bank_valid[b])
    );
  end

  // Stage 2: macro access
  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_slice <= s1_slice;
      s2_word <= s1_word;
      s2_epoch <= s1_epoch;
    end
  end

  // Stage 3: tag compare, parity and half select
  logic [33:0]  read_tag;
  logic [127:0] read_data;
  logic         read_valid;
  logic         tag_hit;

  assign read_tag = bank_tag[s2_word[2:1]];
  assign read_data = bank_data[s2_word[2:1]];
  assign read_valid = bank_valid[s2_word[2:1]];
  assign tag_hit = read_valid && (read_tag[32:0] == s2_word[43:11]) && !(^read_tag);

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_slice <= s2_slice;
      s3_word <= s2_word;
      s3_epoch <= s2_epoch;
      s3_hit <= tag_hit;
      s3_data <= s2_word[0] ? read_data[127:64] : read_data[63:0];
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

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      register_match[r] = busy[r] && !stale[r] && (line[r] == s3_line);
    end
  end

  assign join_register = s3_miss && (register_match != 8'd0);
  assign allocate = s3_miss && (register_match == 8'd0);
  assign record = s3_miss;
  assign match_index = lowest_of8(register_match);
  assign free_index = lowest_of8(~busy);
  assign record_index = join_register ? match_index : free_index;
  assign record_slot = lowest_onehot4(~waiter_valid[s3_slice]);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      hit_send[k] = s3_valid && s3_hit && (s3_slice == 2'(k));
    end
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
  assign fill_write = (fill_state == FILL_WRITE) && !stale[fill_held] && !fill_held_error && !inv_now;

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

  assign remaining = (more != 4'd0) || (join_register && (match_index == fill_held));
  assign release_held = (fill_state == FILL_DELIVER) && !remaining;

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
  always_ff @(posedge clk) begin
    if (fill_pop) begin
      fill_held <= fill_register;
      fill_held_line <= fill_error ? '1 : fill_line;
    end
  end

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

  always_ff @(posedge clk) begin
    if (allocate) begin
      line[free_index] <= s3_line;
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

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (record && record_slot[j]) begin
        waiter_register[s3_slice][j] <= record_index;
        waiter_half[s3_slice][j] <= s3_word[0];
        waiter_epoch[s3_slice][j] <= s3_epoch;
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

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (hit_send[k]) begin
        fill_addr[k] <= s3_word;
        fill_epoch[k] <= s3_epoch;
        fill_data[k] <= s3_data;
      end else if (deliver[k]) begin
        fill_addr[k] <= {held_line, deliver_half[k]};
        fill_epoch[k] <= deliver_epoch[k];
        fill_data[k] <= deliver_half[k] ? fill_held_line[127:64] : fill_held_line[63:0];
      end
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
