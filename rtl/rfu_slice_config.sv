// Configuration packets of the slice
//
// A packet runs when it reaches the bank stage, where it is alone because the
// coalescer issues nothing behind it. INVALIDATE clears the valid flops,
// advances the epoch and waits for the top's acknowledgement. FLUSH reads the
// four tags of each index and hands them to the merger as one eviction, then
// waits until the merger is idle.
module rfu_slice_config (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             config_issue,
  input  logic [3:0]       config_opcode,
  input  logic [47:0]      config_operand,
  input  logic             head_valid,
  input  logic             head_kind,
  input  logic             retire,
  output logic             done,

  output logic             fb_enable,
  output logic [47:0]      fb_base,
  output logic [7:0]       min_lod,
  output logic [1:0]       epoch,
  output logic             invalidate,
  output logic             ctl_inv_valid,
  input  logic             ctl_inv_ack,

  output logic             flush_read,
  output logic [7:0]       flush_index,
  input  logic [3:0][33:0] stored_tag,
  output logic [3:0]       evict_valid,
  output logic [7:0]       evict_index,
  output logic [3:0][33:0] evict_tag,
  input  logic             evict_ready,
  input  logic             merger_idle
);

  import rfu_pkg::OP_INVALIDATE;
  import rfu_pkg::OP_SET_FB_BASE;
  import rfu_pkg::OP_FB_ENABLE;
  import rfu_pkg::OP_FLUSH;
  import rfu_pkg::OP_SET_MIN_LOD;

  typedef enum logic [2:0] {
    IDLE,
    INVALIDATING,
    FLUSHING,
    DRAINING,
    DONE
  } state_t;

  state_t state;
  logic [3:0] opcode;
  logic [47:0] operand;
  logic ack_in;
  logic start;
  logic set_base;
  logic set_min_lod;
  logic operand_clk;

  rfu_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (config_issue),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge clk) begin
    if (config_issue) begin
      opcode <= config_opcode;
    end
  end

  always_ff @(posedge operand_clk) begin
    operand <= config_operand;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_in <= 1'b0;
    end else begin
      ack_in <= ctl_inv_ack;
    end
  end

  // A packet starts once the merger has finished the feedback of every
  // earlier beat, so that a new fb_base or fb_enable never reaches it.
  assign start = (state == IDLE) & head_valid & head_kind & merger_idle;

  // Flush walk
  // A tag read starts only when the eviction register will be empty when its
  // data arrives, so the macro output is taken in the cycle after the read.
  logic read_pending;
  logic evict_free;
  logic reads_left;
  logic walk_end;

  assign evict_free = ~(|evict_valid) | evict_ready;
  assign flush_read = (state == FLUSHING) & reads_left & ~read_pending & evict_free;
  assign walk_end = (state == FLUSHING) & ~reads_left & ~read_pending & ~(|evict_valid);

  // Packet sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      fb_enable <= 1'b0;
      set_base <= 1'b0;
      set_min_lod <= 1'b0;
      epoch <= '0;
      invalidate <= 1'b0;
      ctl_inv_valid <= 1'b0;
      read_pending <= 1'b0;
      reads_left <= 1'b0;
      evict_valid <= '0;
    end else begin
      invalidate <= 1'b0;
      ctl_inv_valid <= 1'b0;
      read_pending <= flush_read;

      // fb_base and min_lod load a cycle after the start, while the packet
      // waits in DONE and before any later beat is looked up, to keep the
      // merger's idle flag off their flops and clock gates.
      set_base <= start & (opcode == OP_SET_FB_BASE);
      set_min_lod <= start & (opcode == OP_SET_MIN_LOD);

      if (flush_read) begin
        reads_left <= flush_index != 8'd255;
      end

      if (read_pending) begin
        evict_valid <= '1;
      end else if (evict_ready) begin
        evict_valid <= '0;
      end

      case (state)
        IDLE: begin
          if (start) begin
            case (opcode)
              OP_INVALIDATE: begin
                invalidate <= 1'b1;
                epoch <= epoch + 2'd1;
                ctl_inv_valid <= 1'b1;
                state <= INVALIDATING;
              end
              OP_SET_FB_BASE: begin
                state <= DONE;
              end
              OP_FB_ENABLE: begin
                fb_enable <= operand[0];
                state <= DONE;
              end
              OP_FLUSH: begin
                reads_left <= 1'b1;
                state <= FLUSHING;
              end
              default: begin
                state <= DONE;
              end
            endcase
          end
        end
        INVALIDATING: begin
          if (ack_in) begin
            state <= DONE;
          end
        end
        FLUSHING: begin
          if (walk_end) begin
            state <= DRAINING;
          end
        end
        DRAINING: begin
          if (merger_idle) begin
            state <= DONE;
          end
        end
        DONE: begin
          if (retire) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Settings
  logic base_clk;
  logic min_lod_clk;

  rfu_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (rst | set_base),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  rfu_clock_gate u_min_lod_gate (
    .clk         (clk),
    .enable      (rst | set_min_lod),
    .test_enable (scan_en),
    .gated_clk   (min_lod_clk)
  );

  always_ff @(posedge base_clk) begin
    fb_base <= rst ? '0 : operand;
  end

  always_ff @(posedge min_lod_clk) begin
    min_lod <= rst ? '0 : operand[7:0];
  end

  // Flush index
  // The walk ends by wrapping from 255 to 0, so the index is 0 whenever no
  // flush is running and a new flush needs no clear. Its gate then opens on
  // reads alone and never waits for the start, which waits for the merger.
  logic index_clk;

  rfu_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (rst | flush_read),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    flush_index <= rst ? '0 : flush_index + 8'd1;
  end

  // Flush eviction
  logic evict_clk;

  rfu_clock_gate u_evict_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (evict_clk)
  );

  always_ff @(posedge evict_clk) begin
    evict_index <= flush_index - 8'd1;
    evict_tag <= stored_tag;
  end

  assign done = state == DONE;

endmodule
