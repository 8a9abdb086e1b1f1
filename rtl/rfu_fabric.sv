// Fabric engine in clk_fabric. Fill reads from the crossing go out as single
// 16-byte reads tagged with their miss register. A write-back takes one of
// eight slots and becomes an atomic minimum: an exclusive 2-byte read, the
// nibble-wise minimum, and an exclusive write if anything fell, repeated from
// the read when the write comes back OKAY. Write-backs to an address that is
// already waiting merge into that slot, and a slot never starts while an
// older slot for its address is in progress. After a core reset the engine
// discards every response until its outstanding count drains to zero.
module rfu_fabric (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         run,
  input  logic         peer_reset,

  // Crossing from the core
  input  logic         read_empty,
  input  logic [2:0]   read_register,
  input  logic [42:0]  read_line,
  output logic         read_pop,
  input  logic         wb_empty,
  input  logic [2:0]   wb_entry,
  input  logic [47:0]  wb_addr,
  input  logic [15:0]  wb_data,
  output logic         wb_pop,

  // Crossing to the core
  output logic         fill_push,
  output logic [2:0]   fill_register,
  output logic         fill_error,
  output logic [127:0] fill_data,
  input  logic         fill_full,
  output logic         done_push,
  output logic [7:0]   done_mask,
  input  logic         done_full,

  // AXI, before the reset gate on valids and readies
  output logic         arvalid,
  input  logic         arready,
  output logic [3:0]   arid,
  output logic [47:0]  araddr,
  output logic [2:0]   arsize,
  output logic         arlock,
  input  logic         rvalid,
  output logic         rready,
  input  logic [3:0]   rid,
  input  logic [127:0] rdata,
  // EXOKAY on a read is taken as OKAY, so only the error bit is used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   rresp,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         awvalid,
  input  logic         awready,
  output logic [3:0]   awid,
  output logic [47:0]  awaddr,
  output logic         wvalid,
  input  logic         wready,
  output logic [127:0] wdata,
  output logic [15:0]  wstrb,
  input  logic         bvalid,
  output logic         bready,
  input  logic [3:0]   bid,
  input  logic [1:0]   bresp
);

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_WAIT,
    SLOT_READ,
    SLOT_MIN,
    SLOT_WRITE_REQ,
    SLOT_WRITE,
    SLOT_DONE
  } slot_state_t;

  localparam logic [1:0] RESP_OKAY = 2'b00;

  function automatic logic [2:0] lowest_of8(input logic [7:0] bits);
    lowest_of8 = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_of8 = 3'(i);
      end
    end
  endfunction

  function automatic logic [15:0] nibble_min(input logic [15:0] a, input logic [15:0] b);
    for (int n = 0; n < 4; n++) begin
      nibble_min[4*n +: 4] = (a[4*n +: 4] < b[4*n +: 4]) ? a[4*n +: 4] : b[4*n +: 4];
    end
  endfunction

  // Responses are always taken
  assign rready = 1'b1;
  assign bready = 1'b1;

  // Response registers at the pins
  logic         r_valid;
  logic [3:0]   r_id;
  logic [127:0] r_data;
  logic         r_error;
  logic         b_valid;
  logic [3:0]   b_id;
  logic [1:0]   b_resp;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      r_valid <= rvalid;
      b_valid <= bvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (bvalid) begin
      b_id <= bid;
      b_resp <= bresp;
    end
  end

  // Outstanding transactions; only the fabric reset clears the count
  logic       ar_load;
  logic       aw_load;
  logic [4:0] outstanding;
  logic       drain;
  logic       discard;
  logic       active;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 5'd0;
    end else begin
      outstanding <= outstanding + 5'(ar_load) + 5'(aw_load) - 5'(r_valid) - 5'(b_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain <= 1'b0;
    end else if (peer_reset) begin
      drain <= 1'b1;
    end else if (outstanding == 5'd0) begin
      drain <= 1'b0;
    end
  end

  assign discard = drain || peer_reset;
  assign active = run && !drain;

  // Read response payload
  // The gate opens while any transaction is outstanding rather than on rvalid, which is a port. A read
  // response comes only while its read is counted, and every use of the payload waits for r_valid.
  logic r_clk;

  rfu_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (outstanding != 5'd0),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_id <= rid;
    r_data <= rdata;
    r_error <= rresp[1];
  end

  // Fill responses
  assign fill_push = r_valid && !r_id[3] && !discard && run && !fill_full;
  assign fill_register = r_id[2:0];
  assign fill_error = r_error;
  assign fill_data = r_data;

  // Write-back slots
  slot_state_t [7:0] slot_state;
  logic [7:0][47:0]  slot_addr;
  logic [7:0][47:0]  slot_addr_n;
  logic [7:0][15:0]  slot_data;
  logic [7:0][15:0]  slot_old;
  logic [7:0][7:0]   slot_mask;
  logic [7:0][7:0]   slot_follow;
  logic [7:0]        slot_free;
  logic [7:0]        slot_wait;
  logic [7:0]        same_addr;
  logic [7:0]        merge_hit;
  logic [7:0]        read_ready;
  logic [7:0]        write_ready;
  logic [7:0]        slot_done;
  logic [7:0][15:0]  slot_min;
  logic              merge;
  logic [2:0]        merge_index;
  logic [2:0]        free_index;
  logic [2:0]        read_slot;
  logic [2:0]        write_slot;
  logic [2:0]        done_slot;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_free[s] = (slot_state[s] == SLOT_FREE);
      slot_wait[s] = (slot_state[s] == SLOT_WAIT);
      same_addr[s] = !slot_free[s] && (slot_addr[s][47:1] == wb_addr[47:1]);
      merge_hit[s] = same_addr[s] && slot_wait[s];
      write_ready[s] = (slot_state[s] == SLOT_WRITE_REQ);
      slot_done[s] = (slot_state[s] == SLOT_DONE);
      slot_min[s] = nibble_min(slot_old[s], slot_data[s]);
    end
    for (int s = 0; s < 8; s++) begin
      read_ready[s] = slot_wait[s] && ((slot_follow[s] & ~slot_free) == 8'd0);
    end
  end

  assign merge = (merge_hit != 8'd0);
  assign merge_index = lowest_of8(merge_hit);
  assign free_index = lowest_of8(slot_free);
  assign wb_pop = active && !wb_empty && (merge || (slot_free != 8'd0));
  assign read_slot = lowest_of8(read_ready);
  assign write_slot = lowest_of8(write_ready);
  assign done_slot = lowest_of8(slot_done);
  assign done_push = run && (slot_done != 8'd0) && !done_full;
  assign done_mask = slot_mask[done_slot];

  // Read address channel, fills and exclusive reads taking turns
  logic want_fill;
  logic want_slot;
  logic choose_fill;
  logic prefer_fill;

  assign want_fill = active && !read_empty;
  assign want_slot = active && (read_ready != 8'd0);
  assign choose_fill = want_fill && (!want_slot || prefer_fill);
  assign ar_load = !arvalid && (want_fill || want_slot);
  assign read_pop = ar_load && choose_fill;

  always_ff @(posedge clk) begin
    if (rst) begin
      arvalid <= 1'b0;
      prefer_fill <= 1'b0;
    end else if (ar_load) begin
      arvalid <= 1'b1;
      prefer_fill <= !choose_fill;
    end else if (arready) begin
      arvalid <= 1'b0;
    end
  end

  logic ar_clk;

  // The AR payload is cleared in reset so that arlock is never unknown
  rfu_clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (ar_load || rst),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  // Stored inverted: the flops' only outputs then drive the pins without inverters
  logic [3:0]  arid_n;
  logic [47:0] araddr_n;
  logic [2:0]  arsize_n;
  logic        arlock_n;

  always_ff @(posedge ar_clk) begin
    if (rst) begin
      arid_n <= '1;
      araddr_n <= '1;
      arsize_n <= '1;
      arlock_n <= 1'b1;
    end else if (choose_fill) begin
      arid_n <= ~{1'b0, read_register};
      araddr_n <= ~{1'b0, read_line, 4'b0000};
      arsize_n <= ~3'd4;
      arlock_n <= 1'b1;
    end else begin
      arid_n <= ~{1'b1, read_slot};
      araddr_n <= ~{slot_addr[read_slot][47:1], 1'b0};
      arsize_n <= ~3'd1;
      arlock_n <= 1'b0;
    end
  end

  assign arid = ~arid_n;
  assign araddr = ~araddr_n;
  assign arsize = ~arsize_n;
  assign arlock = ~arlock_n;

  // Write address and data channels rise together
  logic [2:0]  write_lane;
  logic [15:0] write_value;

  assign aw_load = active && !awvalid && !wvalid && (write_ready != 8'd0);
  assign write_lane = slot_addr[write_slot][3:1];
  assign write_value = slot_data[write_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      awvalid <= 1'b0;
      wvalid <= 1'b0;
    end else if (aw_load) begin
      awvalid <= 1'b1;
      wvalid <= 1'b1;
    end else begin
      if (awready) begin
        awvalid <= 1'b0;
      end
      if (wready) begin
        wvalid <= 1'b0;
      end
    end
  end

  logic aw_clk;

  rfu_clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (aw_load),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  // Stored inverted: the flops' only outputs then drive the pins without inverters
  logic [3:0]   awid_n;
  logic [47:0]  awaddr_n;
  logic [127:0] wdata_n;
  logic [15:0]  wstrb_n;

  always_ff @(posedge aw_clk) begin
    awid_n <= ~{1'b1, write_slot};
    awaddr_n <= ~{slot_addr[write_slot][47:1], 1'b0};
    wdata_n <= ~(128'(write_value) << (16 * write_lane));
    wstrb_n <= ~(16'b11 << (2 * write_lane));
  end

  assign awid = ~awid_n;
  assign awaddr = ~awaddr_n;
  assign wdata = ~wdata_n;
  assign wstrb = ~wstrb_n;

  // Slot state
  logic       r_slot_valid;
  logic [2:0] r_slot;
  logic [2:0] r_lane;
  logic [15:0] r_entry;
  logic       b_slot_valid;
  logic [2:0] b_slot;

  assign r_slot_valid = r_valid && r_id[3] && !discard;
  assign r_slot = r_id[2:0];
  assign r_lane = slot_addr[r_slot][3:1];
  assign r_entry = r_data[16 * r_lane +: 16];
  assign b_slot_valid = b_valid && b_id[3] && !discard;
  assign b_slot = b_id[2:0];

  // Each slot's three state flops keep their select, since a gate would cost more than it saves
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (rst || peer_reset) begin
        slot_state[s] <= SLOT_FREE;
      end else begin
        case (slot_state[s])
          SLOT_FREE: begin
            if (wb_pop && !merge && (free_index == 3'(s))) begin
              slot_state[s] <= SLOT_WAIT;
            end
          end
          SLOT_WAIT: begin
            if (ar_load && !choose_fill && (read_slot == 3'(s))) begin
              slot_state[s] <= SLOT_READ;
            end
          end
          SLOT_READ: begin
            if (r_slot_valid && (r_slot == 3'(s))) begin
              slot_state[s] <= r_error ? SLOT_DONE : SLOT_MIN;
            end
          end
          SLOT_MIN: begin
            slot_state[s] <= (slot_min[s] == slot_old[s]) ? SLOT_DONE : SLOT_WRITE_REQ;
          end
          SLOT_WRITE_REQ: begin
            if (aw_load && (write_slot == 3'(s))) begin
              slot_state[s] <= SLOT_WRITE;
            end
          end
          SLOT_WRITE: begin
            if (b_slot_valid && (b_slot == 3'(s))) begin
              slot_state[s] <= (b_resp == RESP_OKAY) ? SLOT_WAIT : SLOT_DONE;
            end
          end
          SLOT_DONE: begin
            if (done_push && (done_slot == 3'(s))) begin
              slot_state[s] <= SLOT_FREE;
            end
          end
          default: begin
            slot_state[s] <= SLOT_FREE;
          end
        endcase
      end
    end
  end

  // Slot contents; EXOKAY and the error responses all end the write-back
  // The merge into a waiting slot rests on the address compare with the crossing's head, which is
  // too deep for a gate enable, so the data and mask keep their selects.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (wb_pop && merge && (merge_index == 3'(s))) begin
        slot_data[s] <= nibble_min(slot_data[s], wb_data);
        slot_mask[s] <= slot_mask[s] | (8'd1 << wb_entry);
      end else if (wb_pop && !merge && (free_index == 3'(s))) begin
        slot_data[s] <= wb_data;
        slot_mask[s] <= 8'd1 << wb_entry;
      end else if (slot_state[s] == SLOT_MIN) begin
        slot_data[s] <= slot_min[s];
      end
    end
  end

  // Slot address and read word, clock gated per slot
  // The lowest free slot takes the address of every write-back at the head, also of one that merges
  // elsewhere, which keeps the address compare out of the enable. A free slot's address is never used.
  logic [7:0] first_free;

  // Stored inverted: the crossing's read select then feeds the flops without inverters
  assign slot_addr = ~slot_addr_n;

  assign first_free = slot_free & (~slot_free + 8'd1);

  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic addr_clk;
    logic old_clk;

    rfu_clock_gate u_addr_gate (
      .clk         (clk),
      .enable      (active && !wb_empty && first_free[s]),
      .test_enable (scan_en),
      .gated_clk   (addr_clk)
    );

    rfu_clock_gate u_old_gate (
      .clk         (clk),
      .enable      (r_slot_valid && (r_slot == 3'(s))),
      .test_enable (scan_en),
      .gated_clk   (old_clk)
    );

    always_ff @(posedge addr_clk) begin
      slot_addr_n[s] <= ~wb_addr;
    end

    always_ff @(posedge old_clk) begin
      slot_old[s] <= r_entry;
    end
  end

  // A new slot follows every active slot of its address; a freed slot is
  // dropped from every follow list so that it can be reused. The flags keep
  // their selects, since each is cleared on its own.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      for (int t = 0; t < 8; t++) begin
        if (rst) begin
          slot_follow[s][t] <= 1'b0;
        end else if (wb_pop && !merge && (free_index == 3'(s))) begin
          slot_follow[s][t] <= same_addr[t];
        end else if (slot_free[t]) begin
          slot_follow[s][t] <= 1'b0;
        end
      end
    end
  end

endmodule
