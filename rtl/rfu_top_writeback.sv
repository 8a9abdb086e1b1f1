// Write-backs on their way to the fabric. Each slice's write-backs wait in a
// queue of four; one at a time moves into a table of eight, which returns the
// slice's credit, and the table keeps every write-back until the fabric
// reports it complete, so that a fabric reset can send it again.
module rfu_top_writeback (
  input  logic             clk,
  input  logic             rst,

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
      .WIDTH (64)
    ) u_queue (
      .clk        (clk),
      .rst        (rst),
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
  logic [7:0] send_candidate;

  assign send_candidate = entry_valid & ~entry_sent & ~entry_done;
  assign send_entry = lowest_of8(send_candidate);
  assign send_push = link_run && (send_candidate != 8'd0) && !send_full;
  assign send_addr = entry_payload[send_entry][47:0];
  assign send_data = entry_payload[send_entry][63:48];
  assign done_pop = link_run && !done_empty;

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
        if (send_push && (send_entry == 3'(e))) begin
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

  always_ff @(posedge clk) begin
    if (take) begin
      entry_slice[free_index] <= taken_slice;
      entry_payload[free_index] <= taken;
    end
  end

endmodule
