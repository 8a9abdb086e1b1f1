// Top of the residency and feedback unit: four slices behind port registers,
// the shared L2 and write-back table in clk_core, the fabric engine in
// clk_fabric, and the FIFOs and reset hand-shake between the two clocks.
module rfu_top #(
  parameter int LANES = rfu_pkg::LANES
) (
  input  logic                  clk_core,
  input  logic                  clk_fabric,
  input  logic                  rst_core_n,
  input  logic                  rst_fabric_n,
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [53:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [53:0]           scan_out,

  input  logic                  req0_valid,
  output logic                  req0_ready,
  input  logic                  req0_kind,
  input  logic [7:0]            req0_tag,
  input  logic [LANES-1:0]      req0_mask,
  input  logic [LANES*48-1:0]   req0_addr,
  input  logic [LANES*8-1:0]    req0_lod,
  output logic                  rsp0_valid,
  input  logic                  rsp0_ready,
  output logic                  rsp0_kind,
  output logic [7:0]            rsp0_tag,
  output logic [LANES-1:0]      rsp0_mask,
  output logic [LANES*8-1:0]    rsp0_lod,
  output logic [LANES-1:0]      rsp0_resident,

  input  logic                  req1_valid,
  output logic                  req1_ready,
  input  logic                  req1_kind,
  input  logic [7:0]            req1_tag,
  input  logic [LANES-1:0]      req1_mask,
  input  logic [LANES*48-1:0]   req1_addr,
  input  logic [LANES*8-1:0]    req1_lod,
  output logic                  rsp1_valid,
  input  logic                  rsp1_ready,
  output logic                  rsp1_kind,
  output logic [7:0]            rsp1_tag,
  output logic [LANES-1:0]      rsp1_mask,
  output logic [LANES*8-1:0]    rsp1_lod,
  output logic [LANES-1:0]      rsp1_resident,

  input  logic                  req2_valid,
  output logic                  req2_ready,
  input  logic                  req2_kind,
  input  logic [7:0]            req2_tag,
  input  logic [LANES-1:0]      req2_mask,
  input  logic [LANES*48-1:0]   req2_addr,
  input  logic [LANES*8-1:0]    req2_lod,
  output logic                  rsp2_valid,
  input  logic                  rsp2_ready,
  output logic                  rsp2_kind,
  output logic [7:0]            rsp2_tag,
  output logic [LANES-1:0]      rsp2_mask,
  output logic [LANES*8-1:0]    rsp2_lod,
  output logic [LANES-1:0]      rsp2_resident,

  input  logic                  req3_valid,
  output logic                  req3_ready,
  input  logic                  req3_kind,
  input  logic [7:0]            req3_tag,
  input  logic [LANES-1:0]      req3_mask,
  input  logic [LANES*48-1:0]   req3_addr,
  input  logic [LANES*8-1:0]    req3_lod,
  output logic                  rsp3_valid,
  input  logic                  rsp3_ready,
  output logic                  rsp3_kind,
  output logic [7:0]            rsp3_tag,
  output logic [LANES-1:0]      rsp3_mask,
  output logic [LANES*8-1:0]    rsp3_lod,
  output logic [LANES-1:0]      rsp3_resident,

  output logic [3:0]            axi_awid,
  output logic [47:0]           axi_awaddr,
  output logic [7:0]            axi_awlen,
  output logic [2:0]            axi_awsize,
  output logic [1:0]            axi_awburst,
  output logic                  axi_awlock,
  output logic [3:0]            axi_awcache,
  output logic [2:0]            axi_awprot,
  output logic                  axi_awvalid,
  input  logic                  axi_awready,
  output logic [127:0]          axi_wdata,
  output logic [15:0]           axi_wstrb,
  output logic                  axi_wlast,
  output logic                  axi_wvalid,
  input  logic                  axi_wready,
  input  logic [3:0]            axi_bid,
  input  logic [1:0]            axi_bresp,
  input  logic                  axi_bvalid,
  output logic                  axi_bready,
  output logic [3:0]            axi_arid,
  output logic [47:0]           axi_araddr,
  output logic [7:0]            axi_arlen,
  output logic [2:0]            axi_arsize,
  output logic [1:0]            axi_arburst,
  output logic                  axi_arlock,
  output logic [3:0]            axi_arcache,
  output logic [2:0]            axi_arprot,
  output logic                  axi_arvalid,
  input  logic                  axi_arready,
  input  logic [3:0]            axi_rid,
  input  logic [127:0]          axi_rdata,
  input  logic [1:0]            axi_rresp,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  axi_rlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  axi_rvalid,
  output logic                  axi_rready
);

  localparam int REQ_W = 9 + 57 * LANES;
  localparam int RSP_W = 9 + 10 * LANES;

  // Slices 2 and 3 are more than a cycle of wire from the arbiter
  localparam logic [3:0] REPEATER = 4'b1100;

  // Resets and the hand-shake between the domains
  logic core_rst_n;
  logic core_request_n;
  logic core_seen_n;
  logic core_peer_reset;
  logic core_fifo_clear;
  logic core_run;
  logic core_rst;
  logic fabric_rst_n;
  logic fabric_request_n;
  logic fabric_seen_n;
  logic fabric_peer_reset;
  logic fabric_fifo_clear;
  logic fabric_run;
  logic fabric_rst;

  rfu_cdc_reset u_core_reset (
    .clk            (clk_core),
    .rst_pin_n      (rst_core_n),
    .peer_request_n (fabric_request_n),
    .peer_seen_n    (fabric_seen_n),
    .rst_n          (core_rst_n),
    .request_n      (core_request_n),
    .seen_n         (core_seen_n),
    .peer_reset     (core_peer_reset),
    .fifo_clear     (core_fifo_clear),
    .run            (core_run)
  );

  rfu_cdc_reset u_fabric_reset (
    .clk            (clk_fabric),
    .rst_pin_n      (rst_fabric_n),
    .peer_request_n (core_request_n),
    .peer_seen_n    (core_seen_n),
    .rst_n          (fabric_rst_n),
    .request_n      (fabric_request_n),
    .seen_n         (fabric_seen_n),
    .peer_reset     (fabric_peer_reset),
    .fifo_clear     (fabric_fifo_clear),
    .run            (fabric_run)
  );

  assign core_rst = !core_rst_n;
  assign fabric_rst = !fabric_rst_n;

  // Local copies of the core reset
  // Each region of the core domain takes its synchronous reset from a register of its own, one edge
  // behind the synchronizer, so that no reset net spans the die. The reset pin is held for at least
  // eight cycles, so every region is cleared well before release, and all of them leave reset together.
  logic [3:0] req_rst;
  logic [3:0] rsp_rst;
  logic [3:0] link_rst;
  logic       l2_rst;
  logic       writeback_rst;

  always_ff @(posedge clk_core) begin
    req_rst <= {4{core_rst}};
    rsp_rst <= {4{core_rst}};
    link_rst <= {4{core_rst}};
    l2_rst <= core_rst;
    writeback_rst <= core_rst;
  end

  // Port gates
  // Every ready and valid of a pipe's ports falls with the pin through a synchronizer of its own beside
  // those ports, which drives nothing else.
  logic [3:0] req_gate_n;
  logic [3:0] rsp_gate_n;

  // Pipe signals
  logic [3:0]                  pin_req_valid;
  logic [3:0][REQ_W-1:0]       pin_req_data;
  logic [3:0]                  port_req_ready;
  logic [3:0]                  pin_rsp_ready;
  logic [3:0]                  port_rsp_valid;
  logic [3:0][RSP_W-1:0]       port_rsp_data;
  logic [3:0]                  slice_started;
  logic [3:0]                  slice_req_valid;
  logic [3:0]                  slice_req_ready;
  logic [3:0][REQ_W-1:0]       slice_req_data;
  logic [3:0]                  slice_rsp_valid;
  logic [3:0]                  slice_rsp_ready;
  logic [3:0][RSP_W-1:0]       slice_rsp_data;
  logic [3:0][11:0]            slice_scan_out;

  // Slice hand-offs at the slice pins
  logic [3:0]                  slice_miss_valid;
  logic [3:0][43:0]            slice_miss_addr;
  logic [3:0][1:0]             slice_miss_epoch;
  logic [3:0]                  slice_miss_credit;
  logic [3:0]                  slice_fill_valid;
  logic [3:0][43:0]            slice_fill_addr;
  logic [3:0][1:0]             slice_fill_epoch;
  logic [3:0][63:0]            slice_fill_data;
  logic [3:0]                  slice_wb_valid;
  logic [3:0][47:0]            slice_wb_addr;
  logic [3:0][15:0]            slice_wb_data;
  logic [3:0]                  slice_wb_credit;
  logic [3:0]                  slice_wb_ack;
  logic [3:0]                  slice_inv_valid;
  logic [3:0]                  slice_inv_ack;

  // The same hand-offs at the top's end of the repeaters
  logic [3:0]                  top_miss_valid;
  logic [3:0][43:0]            top_miss_addr;
  logic [3:0][1:0]             top_miss_epoch;
  logic [3:0]                  top_miss_credit;
  logic [3:0]                  top_fill_valid;
  logic [3:0][43:0]            top_fill_addr;
  logic [3:0][1:0]             top_fill_epoch;
  logic [3:0][63:0]            top_fill_data;
  logic [3:0]                  top_wb_valid;
  logic [3:0][47:0]            top_wb_addr;
  logic [3:0][15:0]            top_wb_data;
  logic [3:0]                  top_wb_credit;
  logic [3:0]                  top_wb_ack;
  logic [3:0]                  top_inv_valid;
  logic [3:0]                  top_inv_ack;

  // Pins to arrays
  assign pin_req_valid[0] = req0_valid;
  assign pin_req_data[0] = {req0_kind, req0_tag, req0_mask, req0_addr, req0_lod};
  assign req0_ready = port_req_ready[0] && slice_started[0] && req_gate_n[0];
  assign pin_rsp_ready[0] = rsp0_ready;
  assign rsp0_valid = port_rsp_valid[0] && rsp_gate_n[0];
  assign {rsp0_kind, rsp0_tag, rsp0_mask, rsp0_lod, rsp0_resident} = port_rsp_data[0];

  assign pin_req_valid[1] = req1_valid;
  assign pin_req_data[1] = {req1_kind, req1_tag, req1_mask, req1_addr, req1_lod};
  assign req1_ready = port_req_ready[1] && slice_started[1] && req_gate_n[1];
  assign pin_rsp_ready[1] = rsp1_ready;
  assign rsp1_valid = port_rsp_valid[1] && rsp_gate_n[1];
  assign {rsp1_kind, rsp1_tag, rsp1_mask, rsp1_lod, rsp1_resident} = port_rsp_data[1];

  assign pin_req_valid[2] = req2_valid;
  assign pin_req_data[2] = {req2_kind, req2_tag, req2_mask, req2_addr, req2_lod};
  assign req2_ready = port_req_ready[2] && slice_started[2] && req_gate_n[2];
  assign pin_rsp_ready[2] = rsp2_ready;
  assign rsp2_valid = port_rsp_valid[2] && rsp_gate_n[2];
  assign {rsp2_kind, rsp2_tag, rsp2_mask, rsp2_lod, rsp2_resident} = port_rsp_data[2];

  assign pin_req_valid[3] = req3_valid;
  assign pin_req_data[3] = {req3_kind, req3_tag, req3_mask, req3_addr, req3_lod};
  assign req3_ready = port_req_ready[3] && slice_started[3] && req_gate_n[3];
  assign pin_rsp_ready[3] = rsp3_ready;
  assign rsp3_valid = port_rsp_valid[3] && rsp_gate_n[3];
  assign {rsp3_kind, rsp3_tag, rsp3_mask, rsp3_lod, rsp3_resident} = port_rsp_data[3];

  // Scan chains pass through the slices; the top's own are stitched later
  assign scan_out = {6'd0, slice_scan_out[3], slice_scan_out[2], slice_scan_out[1], slice_scan_out[0]};

  // Port registers and repeaters of each pipe
  for (genvar k = 0; k < 4; k++) begin : g_pipe
    rfu_reset_sync u_req_reset_sync (
      .clk       (clk_core),
      .rst_in_n  (rst_core_n),
      .rst_out_n (req_gate_n[k])
    );

    rfu_reset_sync u_rsp_reset_sync (
      .clk       (clk_core),
      .rst_in_n  (rst_core_n),
      .rst_out_n (rsp_gate_n[k])
    );

    // The request port opens once the slice has first raised its ready
    always_ff @(posedge clk_core) begin
      if (req_rst[k]) begin
        slice_started[k] <= 1'b0;
      end else if (slice_req_ready[k]) begin
        slice_started[k] <= 1'b1;
      end
    end

    rfu_top_req_port #(
      .WIDTH (REQ_W)
    ) u_req_port (
      .clk       (clk_core),
      .rst       (req_rst[k]),
      .scan_en   (scan_en),
      .in_valid  (pin_req_valid[k] && slice_started[k]),
      .in_ready  (port_req_ready[k]),
      .in_data   (pin_req_data[k]),
      .out_valid (slice_req_valid[k]),
      .out_ready (slice_req_ready[k]),
      .out_data  (slice_req_data[k])
    );

    rfu_top_port_reg #(
      .WIDTH         (RSP_W),
      .RESET_PAYLOAD (1'b1)
    ) u_rsp_port (
      .clk       (clk_core),
      .rst       (rsp_rst[k]),
      .scan_en   (scan_en),
      .in_valid  (slice_rsp_valid[k]),
      .in_ready  (slice_rsp_ready[k]),
      .in_data   (slice_rsp_data[k]),
      .out_valid (port_rsp_valid[k]),
      .out_ready (pin_rsp_ready[k]),
      .out_data  (port_rsp_data[k])
    );

    rfu_top_repeater #(
      .VALID_W (3),
      .DATA_W  (110),
      .STAGES  (REPEATER[k] ? 1 : 0)
    ) u_up (
      .clk       (clk_core),
      .rst       (link_rst[k]),
      .in_valid  ({slice_miss_valid[k], slice_wb_valid[k], slice_inv_valid[k]}),
      .in_data   ({slice_miss_addr[k], slice_miss_epoch[k], slice_wb_addr[k], slice_wb_data[k]}),
      .out_valid ({top_miss_valid[k], top_wb_valid[k], top_inv_valid[k]}),
      .out_data  ({top_miss_addr[k], top_miss_epoch[k], top_wb_addr[k], top_wb_data[k]})
    );

    // The far slices' fill crosses two long wires, each driven from the inverter behind a flop.
    // Stored inverted, the repeater and the L2's fill register drove them from the flops themselves,
    // and the fill missed by 98 ps at global route.
    rfu_top_repeater #(
      .VALID_W (5),
      .DATA_W  (110),
      .STAGES  (REPEATER[k] ? 1 : 0)
    ) u_down (
      .clk       (clk_core),
      .rst       (link_rst[k]),
      .in_valid  ({top_fill_valid[k], top_miss_credit[k], top_wb_credit[k], top_wb_ack[k], top_inv_ack[k]}),
      .in_data   ({top_fill_addr[k], top_fill_epoch[k], top_fill_data[k]}),
      .out_valid ({slice_fill_valid[k], slice_miss_credit[k], slice_wb_credit[k], slice_wb_ack[k], slice_inv_ack[k]}),
      .out_data  ({slice_fill_addr[k], slice_fill_epoch[k], slice_fill_data[k]})
    );
  end

  // Slices
  rfu_slice u_slice0 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:0]),
    .scan_out      (slice_scan_out[0]),
    .req_valid     (slice_req_valid[0]),
    .req_ready     (slice_req_ready[0]),
    .req_kind      (slice_req_data[0][REQ_W-1]),
    .req_tag       (slice_req_data[0][REQ_W-2 -: 8]),
    .req_mask      (slice_req_data[0][56*LANES +: LANES]),
    .req_addr      (slice_req_data[0][8*LANES +: 48*LANES]),
    .req_lod       (slice_req_data[0][0 +: 8*LANES]),
    .rsp_valid     (slice_rsp_valid[0]),
    .rsp_ready     (slice_rsp_ready[0]),
    .rsp_kind      (slice_rsp_data[0][RSP_W-1]),
    .rsp_tag       (slice_rsp_data[0][RSP_W-2 -: 8]),
    .rsp_mask      (slice_rsp_data[0][9*LANES +: LANES]),
    .rsp_lod       (slice_rsp_data[0][LANES +: 8*LANES]),
    .rsp_resident  (slice_rsp_data[0][0 +: LANES]),
    .miss_valid    (slice_miss_valid[0]),
    .miss_addr     (slice_miss_addr[0]),
    .miss_epoch    (slice_miss_epoch[0]),
    .miss_credit   (slice_miss_credit[0]),
    .fill_valid    (slice_fill_valid[0]),
    .fill_addr     (slice_fill_addr[0]),
    .fill_epoch    (slice_fill_epoch[0]),
    .fill_data     (slice_fill_data[0]),
    .wb_valid      (slice_wb_valid[0]),
    .wb_addr       (slice_wb_addr[0]),
    .wb_data       (slice_wb_data[0]),
    .wb_credit     (slice_wb_credit[0]),
    .wb_ack        (slice_wb_ack[0]),
    .ctl_inv_valid (slice_inv_valid[0]),
    .ctl_inv_ack   (slice_inv_ack[0])
  );

  rfu_slice u_slice1 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:12]),
    .scan_out      (slice_scan_out[1]),
    .req_valid     (slice_req_valid[1]),
    .req_ready     (slice_req_ready[1]),
    .req_kind      (slice_req_data[1][REQ_W-1]),
    .req_tag       (slice_req_data[1][REQ_W-2 -: 8]),
    .req_mask      (slice_req_data[1][56*LANES +: LANES]),
    .req_addr      (slice_req_data[1][8*LANES +: 48*LANES]),
    .req_lod       (slice_req_data[1][0 +: 8*LANES]),
    .rsp_valid     (slice_rsp_valid[1]),
    .rsp_ready     (slice_rsp_ready[1]),
    .rsp_kind      (slice_rsp_data[1][RSP_W-1]),
    .rsp_tag       (slice_rsp_data[1][RSP_W-2 -: 8]),
    .rsp_mask      (slice_rsp_data[1][9*LANES +: LANES]),
    .rsp_lod       (slice_rsp_data[1][LANES +: 8*LANES]),
    .rsp_resident  (slice_rsp_data[1][0 +: LANES]),
    .miss_valid    (slice_miss_valid[1]),
    .miss_addr     (slice_miss_addr[1]),
    .miss_epoch    (slice_miss_epoch[1]),
    .miss_credit   (slice_miss_credit[1]),
    .fill_valid    (slice_fill_valid[1]),
    .fill_addr     (slice_fill_addr[1]),
    .fill_epoch    (slice_fill_epoch[1]),
    .fill_data     (slice_fill_data[1]),
    .wb_valid      (slice_wb_valid[1]),
    .wb_addr       (slice_wb_addr[1]),
    .wb_data       (slice_wb_data[1]),
    .wb_credit     (slice_wb_credit[1]),
    .wb_ack        (slice_wb_ack[1]),
    .ctl_inv_valid (slice_inv_valid[1]),
    .ctl_inv_ack   (slice_inv_ack[1])
  );

  rfu_slice u_slice2 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[35:24]),
    .scan_out      (slice_scan_out[2]),
    .req_valid     (slice_req_valid[2]),
    .req_ready     (slice_req_ready[2]),
    .req_kind      (slice_req_data[2][REQ_W-1]),
    .req_tag       (slice_req_data[2][REQ_W-2 -: 8]),
    .req_mask      (slice_req_data[2][56*LANES +: LANES]),
    .req_addr      (slice_req_data[2][8*LANES +: 48*LANES]),
    .req_lod       (slice_req_data[2][0 +: 8*LANES]),
    .rsp_valid     (slice_rsp_valid[2]),
    .rsp_ready     (slice_rsp_ready[2]),
    .rsp_kind      (slice_rsp_data[2][RSP_W-1]),
    .rsp_tag       (slice_rsp_data[2][RSP_W-2 -: 8]),
    .rsp_mask      (slice_rsp_data[2][9*LANES +: LANES]),
    .rsp_lod       (slice_rsp_data[2][LANES +: 8*LANES]),
    .rsp_resident  (slice_rsp_data[2][0 +: LANES]),
    .miss_valid    (slice_miss_valid[2]),
    .miss_addr     (slice_miss_addr[2]),
    .miss_epoch    (slice_miss_epoch[2]),
    .miss_credit   (slice_miss_credit[2]),
    .fill_valid    (slice_fill_valid[2]),
    .fill_addr     (slice_fill_addr[2]),
    .fill_epoch    (slice_fill_epoch[2]),
    .fill_data     (slice_fill_data[2]),
    .wb_valid      (slice_wb_valid[2]),
    .wb_addr       (slice_wb_addr[2]),
    .wb_data       (slice_wb_data[2]),
    .wb_credit     (slice_wb_credit[2]),
    .wb_ack        (slice_wb_ack[2]),
    .ctl_inv_valid (slice_inv_valid[2]),
    .ctl_inv_ack   (slice_inv_ack[2])
  );

  rfu_slice u_slice3 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[47:36]),
    .scan_out      (slice_scan_out[3]),
    .req_valid     (slice_req_valid[3]),
    .req_ready     (slice_req_ready[3]),
    .req_kind      (slice_req_data[3][REQ_W-1]),
    .req_tag       (slice_req_data[3][REQ_W-2 -: 8]),
    .req_mask      (slice_req_data[3][56*LANES +: LANES]),
    .req_addr      (slice_req_data[3][8*LANES +: 48*LANES]),
    .req_lod       (slice_req_data[3][0 +: 8*LANES]),
    .rsp_valid     (slice_rsp_valid[3]),
    .rsp_ready     (slice_rsp_ready[3]),
    .rsp_kind      (slice_rsp_data[3][RSP_W-1]),
    .rsp_tag       (slice_rsp_data[3][RSP_W-2 -: 8]),
    .rsp_mask      (slice_rsp_data[3][9*LANES +: LANES]),
    .rsp_lod       (slice_rsp_data[3][LANES +: 8*LANES]),
    .rsp_resident  (slice_rsp_data[3][0 +: LANES]),
    .miss_valid    (slice_miss_valid[3]),
    .miss_addr     (slice_miss_addr[3]),
    .miss_epoch    (slice_miss_epoch[3]),
    .miss_credit   (slice_miss_credit[3]),
    .fill_valid    (slice_fill_valid[3]),
    .fill_addr     (slice_fill_addr[3]),
    .fill_epoch    (slice_fill_epoch[3]),
    .fill_data     (slice_fill_data[3]),
    .wb_valid      (slice_wb_valid[3]),
    .wb_addr       (slice_wb_addr[3]),
    .wb_data       (slice_wb_data[3]),
    .wb_credit     (slice_wb_credit[3]),
    .wb_ack        (slice_wb_ack[3]),
    .ctl_inv_valid (slice_inv_valid[3]),
    .ctl_inv_ack   (slice_inv_ack[3])
  );

  // Core side of the fabric crossing
  logic         read_push;
  logic [2:0]   read_register;
  logic [42:0]  read_line;
  logic         read_full;
  logic         fill_empty;
  logic [2:0]   fill_register;
  logic         fill_error;
  logic [127:0] fill_line;
  logic         fill_pop;
  logic         send_push;
  logic [2:0]   send_entry;
  logic [47:0]  send_addr;
  logic [15:0]  send_data;
  logic         send_full;
  logic         done_empty;
  logic [7:0]   done_mask;
  logic         done_pop;

  rfu_l2 #(
    .REPEATER (REPEATER)
  ) u_l2 (
    .clk           (clk_core),
    .rst           (l2_rst),
    .scan_en       (scan_en),
    .miss_valid    (top_miss_valid),
    .miss_addr     (top_miss_addr),
    .miss_epoch    (top_miss_epoch),
    .miss_credit   (top_miss_credit),
    .inv_valid     (top_inv_valid),
    .inv_ack       (top_inv_ack),
    .fill_valid    (top_fill_valid),
    .fill_addr     (top_fill_addr),
    .fill_epoch    (top_fill_epoch),
    .fill_data     (top_fill_data),
    .link_run      (core_run),
    .link_reset    (core_peer_reset),
    .read_push     (read_push),
    .read_register (read_register),
    .read_line     (read_line),
    .read_full     (read_full),
    .fill_empty    (fill_empty),
    .fill_register (fill_register),
    .fill_error    (fill_error),
    .fill_line     (fill_line),
    .fill_pop      (fill_pop)
  );

  rfu_top_writeback #(
    .REPEATER (REPEATER)
  ) u_writeback (
    .clk        (clk_core),
    .rst        (writeback_rst),
    .scan_en    (scan_en),
    .wb_valid   (top_wb_valid),
    .wb_addr    (top_wb_addr),
    .wb_data    (top_wb_data),
    .wb_credit  (top_wb_credit),
    .wb_ack     (top_wb_ack),
    .link_run   (core_run),
    .link_reset (core_peer_reset),
    .send_push  (send_push),
    .send_entry (send_entry),
    .send_addr  (send_addr),
    .send_data  (send_data),
    .send_full  (send_full),
    .done_empty (done_empty),
    .done_mask  (done_mask),
    .done_pop   (done_pop)
  );

  // Crossings
  logic         fabric_read_empty;
  logic [2:0]   fabric_read_register;
  logic [42:0]  fabric_read_line;
  logic         fabric_read_pop;
  logic         fabric_wb_empty;
  logic [2:0]   fabric_wb_entry;
  logic [47:0]  fabric_wb_addr;
  logic [15:0]  fabric_wb_data;
  logic         fabric_wb_pop;
  logic         fabric_fill_push;
  logic [2:0]   fabric_fill_register;
  logic         fabric_fill_error;
  logic [127:0] fabric_fill_data;
  logic         fabric_done_push;
  logic [7:0]   fabric_done_mask;
  logic         fabric_done_full;

  rfu_cdc_fifo #(
    .WIDTH      (46),
    .DEPTH_LOG2 (2)
  ) u_read_fifo (
    .scan_en     (scan_en),
    .write_clk   (clk_core),
    .write_clear (core_fifo_clear),
    .write_push  (read_push),
    .write_data  ({read_register, read_line}),
    .write_full  (read_full),
    .read_clk    (clk_fabric),
    .read_clear  (fabric_fifo_clear),
    .read_pop    (fabric_read_pop),
    .read_data   ({fabric_read_register, fabric_read_line}),
    .read_empty  (fabric_read_empty)
  );

  rfu_cdc_fifo #(
    .WIDTH      (67),
    .DEPTH_LOG2 (2)
  ) u_wb_fifo (
    .scan_en     (scan_en),
    .write_clk   (clk_core),
    .write_clear (core_fifo_clear),
    .write_push  (send_push),
    .write_data  ({send_entry, send_addr, send_data}),
    .write_full  (send_full),
    .read_clk    (clk_fabric),
    .read_clear  (fabric_fifo_clear),
    .read_pop    (fabric_wb_pop),
    .read_data   ({fabric_wb_entry, fabric_wb_addr, fabric_wb_data}),
    .read_empty  (fabric_wb_empty)
  );

  // The fill and done crossings hold their words inverted, so that their entries take the outputs
  // of the fabric's response register and slot masks without inverters.
  // The fill crossing has eight entries, one per miss register, so a fill response never waits.
  logic         fill_fifo_full;
  logic [131:0] fill_word_n;
  logic [7:0]   done_mask_n;

  rfu_cdc_fifo #(
    .WIDTH      (132),
    .DEPTH_LOG2 (3)
  ) u_fill_fifo (
    .scan_en     (scan_en),
    .write_clk   (clk_fabric),
    .write_clear (fabric_fifo_clear),
    .write_push  (fabric_fill_push),
    .write_data  (~{fabric_fill_register, fabric_fill_error, fabric_fill_data}),
    .write_full  (fill_fifo_full),
    .read_clk    (clk_core),
    .read_clear  (core_fifo_clear),
    .read_pop    (fill_pop),
    .read_data   (fill_word_n),
    .read_empty  (fill_empty)
  );

  assign {fill_register, fill_error, fill_line} = ~fill_word_n;

  rfu_cdc_fifo #(
    .WIDTH      (8),
    .DEPTH_LOG2 (2)
  ) u_done_fifo (
    .scan_en     (scan_en),
    .write_clk   (clk_fabric),
    .write_clear (fabric_fifo_clear),
    .write_push  (fabric_done_push),
    .write_data  (~fabric_done_mask),
    .write_full  (fabric_done_full),
    .read_clk    (clk_core),
    .read_clear  (core_fifo_clear),
    .read_pop    (done_pop),
    .read_data   (done_mask_n),
    .read_empty  (done_empty)
  );

  assign done_mask = ~done_mask_n;

  // Fabric engine
  logic arvalid;
  logic rready;
  logic awvalid;
  logic wvalid;
  logic bready;

  rfu_fabric u_fabric (
    .clk           (clk_fabric),
    .rst           (fabric_rst),
    .scan_en       (scan_en),
    .run           (fabric_run),
    .peer_reset    (fabric_peer_reset),
    .read_empty    (fabric_read_empty),
    .read_register (fabric_read_register),
    .read_line     (fabric_read_line),
    .read_pop      (fabric_read_pop),
    .wb_empty      (fabric_wb_empty),
    .wb_entry      (fabric_wb_entry),
    .wb_addr       (fabric_wb_addr),
    .wb_data       (fabric_wb_data),
    .wb_pop        (fabric_wb_pop),
    .fill_push     (fabric_fill_push),
    .fill_register (fabric_fill_register),
    .fill_error    (fabric_fill_error),
    .fill_data     (fabric_fill_data),
    .fill_full     (fill_fifo_full),
    .done_push     (fabric_done_push),
    .done_mask     (fabric_done_mask),
    .done_full     (fabric_done_full),
    .arvalid       (arvalid),
    .arready       (axi_arready),
    .arid          (axi_arid),
    .araddr        (axi_araddr),
    .arsize        (axi_arsize),
    .arlock        (axi_arlock),
    .rvalid        (axi_rvalid),
    .rready        (rready),
    .rid           (axi_rid),
    .rdata         (axi_rdata),
    .rresp         (axi_rresp),
    .awvalid       (awvalid),
    .awready       (axi_awready),
    .awid          (axi_awid),
    .awaddr        (axi_awaddr),
    .wvalid        (wvalid),
    .wready        (axi_wready),
    .wdata         (axi_wdata),
    .wstrb         (axi_wstrb),
    .bvalid        (axi_bvalid),
    .bready        (bready),
    .bid           (axi_bid),
    .bresp         (axi_bresp)
  );

  // Valids and readies fall with the reset pin
  assign axi_arvalid = arvalid && fabric_rst_n;
  assign axi_rready = rready && fabric_rst_n;
  assign axi_awvalid = awvalid && fabric_rst_n;
  assign axi_wvalid = wvalid && fabric_rst_n;
  assign axi_bready = bready && fabric_rst_n;

  // Fixed fields: single-beat INCR, normal non-cacheable, unprivileged data
  assign axi_arlen = 8'd0;
  assign axi_arburst = 2'b01;
  assign axi_arcache = 4'b0010;
  assign axi_arprot = 3'b010;
  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'd1;
  assign axi_awburst = 2'b01;
  assign axi_awlock = 1'b1;
  assign axi_awcache = 4'b0010;
  assign axi_awprot = 3'b010;
  assign axi_wlast = 1'b1;

endmodule
