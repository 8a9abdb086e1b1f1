// Write-backs on their way to the fabric. Each slice's write-backs wait in a
// queue of four; one at a time moves into a table of eight, which returns the
// slice's credit, and the table keeps every write-back until the fabric
// reports it complete, so that a fabric reset can send it again.
module rfu_top_writeback #(
  // Slices whose hand-offs pass a repeater stage
  parameter logic [3:0] REPEATER = 4'b0000
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Slice hand-offs, after the repeaters
  input  logic [3:0]       wb_valid,
  input  logic [3:0][47:0] wb_addr,
  input  logic [3:0][15:0] wb_data,
  output logic [3:0]       wb_credit,
  output logic [3:0]       wb_ack,

  // Fabric crossing
  input  logic             link_run,
  input  logic             link_reset,
  output logic             send_push,
  output logic [2:0]       send_entry,
  output logic [47:0]      send_addr,
  output logic [15:0]      send_data,
  input  logic             send_full,
  input  logic             done_empty,
  input  logic [7:0]       done_mask,
  output logic             done_pop
);

  function automatic logic [2:0] lowest_of8(input logic [7:0] bits);
    lowest_of8 = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_of8 = 3'(i);
      end
    end
  endfunction

  // Slice queues
  logic [3:0]       queue_valid;
  logic [3:0][63:0] queue_head;
  logic [3:0]       grant;
  logic             take;
  logic [63:0]      taken;
  logic [1:0]       taken_slice;

  for (genvar k = 0; k < 4; k++) begin : g_queue
    rfu_top_queue #(
      .WIDTH    (64),
      .INVERTED (REPEATER[k])
    ) u_queue (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .push       (wb_valid[k]),
      .push_data  ({wb_data[k], wb_addr[k]}),
      .pop        (grant[k]),
      .head_valid (queue_valid[k]),
      .head_data  (queue_head[k])
    );
  end

  // Table
  logic [7:0]       entry_valid;
  logic [7:0]       entry_sent;
  logic [7:0]       entry_done;
  logic [7:0][1:0]  entry_slice;
  logic [7:0][63:0] entry_payload;
  logic [2:0]       free_index;
  logic             table_free;
  logic [3:0]       arbiter_request;

  assign table_free = (entry_valid != 8'hff);
  assign free_index = lowest_of8(~entry_valid);
  assign arbiter_request = queue_valid & {4{table_free}};
  assign take = (arbiter_request != 4'd0);

  rfu_arb_rr #(
    .N (4)
  ) u_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (arbiter_request),
    .advance (take),
    .grant   (grant)
  );

  always_comb begin
    taken = '0;
    taken_slice = 2'd0;
    for (int k = 0; k < 4; k++) begin
      if (grant[k]) begin
        taken = taken | queue_head[k];
        taken_slice = 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_credit <= 4'd0;
    end else begin
      wb_credit <= grant;
    end
  end

  // Send to the fabric
  // The next entry to send is copied into a staging register, so that the choice among the entries
  // and the wire to the crossing take a cycle each. An entry counts as sent once it is staged, and a
  // fabric reset empties the stage along with the sent flags.
  logic [7:0] send_candidate;
  logic [2:0] stage_entry;
  logic       stage_load;
  logic       stage_valid;

  assign send_candidate = entry_valid & ~entry_sent & ~entry_done;
  assign stage_entry = lowest_of8(send_candidate);
  assign stage_load = link_run && (send_candidate != 8'd0) && (!stage_valid || send_push);
  assign send_push = link_run && stage_valid && !send_full;
  assign done_pop = link_run && !done_empty;

  always_ff @(posedge clk) begin
    if (rst || link_reset) begin
      stage_valid <= 1'b0;
    end else if (stage_load) begin
      stage_valid <= 1'b1;
    end else if (send_push) begin
      stage_valid <= 1'b0;
    end
  end

  logic stage_clk;

  rfu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // Stored inverted: the flops' only outputs then feed the crossing's entries without inverters
  logic [2:0]  send_entry_n;
  logic [47:0] send_addr_n;
  logic [15:0] send_data_n;

  always_ff @(posedge stage_clk) begin
    send_entry_n <= ~stage_entry;
    send_addr_n <= ~entry_payload[stage_entry][47:0];
    send_data_n <= ~entry_payload[stage_entry][63:48];
  end

  assign send_entry = ~send_entry_n;
  assign send_addr = ~send_addr_n;
  assign send_data = ~send_data_n;

  // Acknowledge one completed write-back per slice a cycle
  logic [3:0][7:0] ack_candidate;
  logic [3:0]      ack_send;
  logic [3:0][2:0] ack_index;
  logic [7:0]      ack_clear;

  always_comb begin
    ack_clear = 8'd0;
    for (int k = 0; k < 4; k++) begin
      for (int e = 0; e < 8; e++) begin
        ack_candidate[k][e] = entry_valid[e] && entry_done[e] && (entry_slice[e] == 2'(k));
      end
      ack_send[k] = (ack_candidate[k] != 8'd0);
      ack_index[k] = lowest_of8(ack_candidate[k]);
      if (ack_send[k]) begin
        ack_clear[ack_index[k]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_ack <= 4'd0;
    end else begin
      wb_ack <= ack_send;
    end
  end

  // Entry state; a fabric reset sends again whatever was not complete
  // The flags keep their selects, since each is set and cleared on its own
  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (rst) begin
        entry_valid[e] <= 1'b0;
        entry_sent[e] <= 1'b0;
        entry_done[e] <= 1'b0;
      end else if (take && (free_index == 3'(e))) begin
        entry_valid[e] <= 1'b1;
        entry_sent[e] <= 1'b0;
        entry_done[e] <= 1'b0;
      end else if (ack_clear[e]) begin
        entry_valid[e] <= 1'b0;
        entry_done[e] <= 1'b0;
      end else begin
        if (stage_load && (stage_entry == 3'(e))) begin
          entry_sent[e] <= 1'b1;
        end else if (link_reset && !entry_done[e]) begin
          entry_sent[e] <= 1'b0;
        end
        if (done_pop && done_mask[e] && entry_valid[e]) begin
          entry_done[e] <= 1'b1;
        end
      end
    end
  end

  // Entry payload, clock gated per entry
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic entry_clk;

    rfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (take && (free_index == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_slice[e] <= taken_slice;
      entry_payload[e] <= taken;
    end
  end

endmodule
