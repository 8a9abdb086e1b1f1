`timescale 1ns/1ps
// Four-state run of rfu_top from an unknown state: both resets, then random
// traffic, with every control output checked at each cycle of its clock
module reset_x_tb;

  localparam int LANES = 16;
  localparam int CORE_CYCLES = 3000;
  localparam int REPORT_LIMIT = 8;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] EXOKAY = 2'b01;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'bx;
  logic rst_fabric_n = 1'bx;
  logic checking = 1'b0;

  always #0.345 clk_core = !clk_core;
  always #0.455 clk_fabric = !clk_fabric;

  // Ports, one index a pipe
  logic                req_valid [4];
  logic                req_ready [4];
  logic                req_kind [4];
  logic [7:0]          req_tag [4];
  logic [LANES-1:0]    req_mask [4];
  logic [LANES*48-1:0] req_addr [4];
  logic [LANES*8-1:0]  req_lod [4];
  logic                rsp_valid [4];
  logic                rsp_ready [4];
  logic                rsp_kind [4];
  logic [7:0]          rsp_tag [4];
  logic [LANES-1:0]    rsp_mask [4];
  logic [LANES*8-1:0]  rsp_lod [4];
  logic [LANES-1:0]    rsp_resident [4];
  logic [53:0]         scan_out;

  logic [3:0]   axi_awid;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awlock;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [47:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arlock;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;

  `define RFU_PIPE(K) \
    .req``K``_valid(req_valid[K]), .req``K``_ready(req_ready[K]), .req``K``_kind(req_kind[K]), \
    .req``K``_tag(req_tag[K]), .req``K``_mask(req_mask[K]), .req``K``_addr(req_addr[K]), \
    .req``K``_lod(req_lod[K]), .rsp``K``_valid(rsp_valid[K]), .rsp``K``_ready(rsp_ready[K]), \
    .rsp``K``_kind(rsp_kind[K]), .rsp``K``_tag(rsp_tag[K]), .rsp``K``_mask(rsp_mask[K]), \
    .rsp``K``_lod(rsp_lod[K]), .rsp``K``_resident(rsp_resident[K]),

  rfu_top dut (
    .clk_core(clk_core), .clk_fabric(clk_fabric), .rst_core_n(rst_core_n), .rst_fabric_n(rst_fabric_n),
    .scan_en(1'b0), .scan_in(54'd0), .scan_out(scan_out),
    `RFU_PIPE(0)
    `RFU_PIPE(1)
    `RFU_PIPE(2)
    `RFU_PIPE(3)
    .axi_awid(axi_awid), .axi_awaddr(axi_awaddr), .axi_awlen(axi_awlen), .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst), .axi_awlock(axi_awlock), .axi_awcache(axi_awcache), .axi_awprot(axi_awprot),
    .axi_awvalid(axi_awvalid), .axi_awready(axi_awready),
    .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb), .axi_wlast(axi_wlast), .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid), .axi_bresp(axi_bresp), .axi_bvalid(axi_bvalid), .axi_bready(axi_bready),
    .axi_arid(axi_arid), .axi_araddr(axi_araddr), .axi_arlen(axi_arlen), .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst), .axi_arlock(axi_arlock), .axi_arcache(axi_arcache), .axi_arprot(axi_arprot),
    .axi_arvalid(axi_arvalid), .axi_arready(axi_arready),
    .axi_rid(axi_rid), .axi_rdata(axi_rdata), .axi_rresp(axi_rresp), .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid), .axi_rready(axi_rready)
  );

  // Unknown values seen
  int unknowns = 0;
  int unknown_by_name [string];
  realtime unknown_last [string];
  // Valids and readies are checked from the fall of the reset pins, other
  // control outputs once the pins have risen, since a synchronous reset acts
  // only at the edges after its synchronizer
  bit released = 1'b0;
  int core_checks = 0;
  int fabric_checks = 0;

  task automatic unknown(input string name, input logic [127:0] value, input bit test);
    if (test && $isunknown(value)) begin
      if (unknowns < REPORT_LIMIT) begin
        $display("FAIL %0.3f ns: %s is %h", $realtime, name, value);
      end
      unknowns++;
      if (unknown_by_name.exists(name)) begin
        unknown_by_name[name]++;
      end else begin
        unknown_by_name[name] = 1;
      end
      unknown_last[name] = $realtime;
    end
  endtask

  // Lane addresses mostly in 32 map words, so that lanes and pipes hit each other's lines
  function automatic logic [47:0] lane_address();
    logic [47:0] address;
    address = {$urandom, $urandom};
    if ($urandom_range(99) < 97) begin
      address[47:14] = 34'd100;
      address[13:9] = 5'd0;
    end
    return address;
  endfunction

  // Request pipes: driven and checked at the falling edge of clk_core
  bit req_fire [4];
  bit rsp_fire [4];
  int beats [4];
  int results [4];

  task automatic next_beat(input int pipe, input bit allowed);
    req_valid[pipe] = allowed && ($urandom_range(99) < 60);
    if (!req_valid[pipe]) begin
      // Payload is unknown while valid is low
      req_kind[pipe] = 'x;
      req_tag[pipe] = 'x;
      req_mask[pipe] = 'x;
      req_addr[pipe] = 'x;
      req_lod[pipe] = 'x;
      return;
    end
    req_kind[pipe] = ($urandom_range(99) < 4);
    req_tag[pipe] = 8'($urandom);
    req_mask[pipe] = LANES'({$urandom});
    for (int lane = 0; lane < LANES; lane++) begin
      req_addr[pipe][48*lane +: 48] = lane_address();
      req_lod[pipe][8*lane +: 8] = 8'($urandom);
    end
    if (req_kind[pipe]) begin
      // INVALIDATE, SET_FB_BASE, FB_ENABLE, FLUSH or no operation
      req_lod[pipe][3:0] = 4'($urandom_range(5));
      req_addr[pipe][0] = 1'b1;
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      core_checks++;
      for (int pipe = 0; pipe < 4; pipe++) begin
        unknown($sformatf("req%0d_ready", pipe), 128'(req_ready[pipe]), 1'b1);
        unknown($sformatf("rsp%0d_valid", pipe), 128'(rsp_valid[pipe]), 1'b1);
        unknown($sformatf("rsp%0d_kind", pipe), 128'(rsp_kind[pipe]), released);
        unknown($sformatf("rsp%0d_tag", pipe), 128'(rsp_tag[pipe]), rsp_valid[pipe] !== 1'b0);
        unknown($sformatf("rsp%0d_mask", pipe), 128'(rsp_mask[pipe]), rsp_valid[pipe] !== 1'b0);
        unknown($sformatf("rsp%0d_lod", pipe), rsp_lod[pipe][127:0], rsp_valid[pipe] !== 1'b0);
        unknown($sformatf("rsp%0d_resident", pipe), 128'(rsp_resident[pipe]), rsp_valid[pipe] !== 1'b0);
      end
    end

    // Transfers at the edge just passed, then the next inputs
    for (int pipe = 0; pipe < 4; pipe++) begin
      if (req_fire[pipe]) beats[pipe]++;
      if (rsp_fire[pipe]) results[pipe]++;
      if (req_fire[pipe] || req_valid[pipe] !== 1'b1) next_beat(pipe, rst_core_n === 1'b1);
      rsp_ready[pipe] = ($urandom_range(99) < 80);
      req_fire[pipe] = req_valid[pipe] && req_ready[pipe] === 1'b1;
      rsp_fire[pipe] = rsp_valid[pipe] === 1'b1 && rsp_ready[pipe];
    end
  end

  // AXI subordinate: reads and writes answered in order after a short delay
  typedef struct {
    logic [3:0] id;
    logic       lock;
    int         due;
  } answer_t;

  answer_t reads [$];
  answer_t writes [$];
  int write_data = 0;
  int fabric_cycle = 0;
  int read_count = 0;
  int write_count = 0;
  bit ar_fire;
  bit aw_fire;
  bit w_fire;
  bit r_fire;
  bit b_fire;

  always @(negedge clk_fabric) begin
    fabric_cycle++;
    if (checking) begin
      fabric_checks++;
      unknown("axi_awvalid", 128'(axi_awvalid), 1'b1);
      unknown("axi_awlock", 128'(axi_awlock), released);
      unknown("axi_wvalid", 128'(axi_wvalid), 1'b1);
      unknown("axi_wlast", 128'(axi_wlast), released);
      unknown("axi_bready", 128'(axi_bready), 1'b1);
      unknown("axi_arvalid", 128'(axi_arvalid), 1'b1);
      unknown("axi_arlock", 128'(axi_arlock), released);
      unknown("axi_rready", 128'(axi_rready), 1'b1);
      unknown("axi_aw*", 128'({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot}),
              axi_awvalid !== 1'b0);
      unknown("axi_wdata", axi_wdata, axi_wvalid !== 1'b0);
      unknown("axi_wstrb", 128'(axi_wstrb), axi_wvalid !== 1'b0);
      unknown("axi_ar*", 128'({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot}),
              axi_arvalid !== 1'b0);
    end

    // Transfers at the edge just passed
    if (ar_fire) begin
      reads.push_back('{axi_arid, axi_arlock, fabric_cycle + $urandom_range(1, 6)});
      read_count++;
    end
    if (r_fire) void'(reads.pop_front());
    if (aw_fire) writes.push_back('{axi_awid, axi_awlock, 0});
    if (w_fire) write_data++;
    if (b_fire) begin
      void'(writes.pop_front());
      write_data--;
      write_count++;
    end
    ar_fire = 1'b0;
    aw_fire = 1'b0;
    w_fire = 1'b0;

    // The subordinate drops everything in a fabric reset
    if (rst_fabric_n !== 1'b1) begin
      reads.delete();
      writes.delete();
      write_data = 0;
      axi_arready = 1'b0;
      axi_awready = 1'b0;
      axi_wready = 1'b0;
      axi_rvalid = 1'b0;
      axi_bvalid = 1'b0;
    end else begin
      axi_arready = ($urandom_range(99) < 70);
      axi_awready = ($urandom_range(99) < 70);
      axi_wready = ($urandom_range(99) < 70);
      axi_rvalid = reads.size() > 0 && reads[0].due <= fabric_cycle;
      axi_bvalid = writes.size() > 0 && write_data > 0;
    end

    if (axi_rvalid) begin
      axi_rid = reads[0].id;
      axi_rdata = {$urandom, $urandom, $urandom, $urandom};
      axi_rresp = reads[0].lock ? EXOKAY : OKAY;
      axi_rlast = 1'b1;
    end else begin
      axi_rid = 'x;
      axi_rdata = 'x;
      axi_rresp = 'x;
      axi_rlast = 'x;
    end
    if (axi_bvalid) begin
      axi_bid = writes[0].id;
      // An exclusive write now and then loses to another manager
      axi_bresp = writes[0].lock && $urandom_range(99) < 80 ? EXOKAY : OKAY;
    end else begin
      axi_bid = 'x;
      axi_bresp = 'x;
    end

    ar_fire = axi_arvalid === 1'b1 && axi_arready;
    aw_fire = axi_awvalid === 1'b1 && axi_awready;
    w_fire = axi_wvalid === 1'b1 && axi_wready;
    r_fire = axi_rvalid && axi_rready === 1'b1;
    b_fire = axi_bvalid && axi_bready === 1'b1;
  end

  // Both resets from an unknown state, then traffic
  initial begin
    int seed;
    int failed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int pipe = 0; pipe < 4; pipe++) begin
      req_valid[pipe] = 1'bx;
      rsp_ready[pipe] = 1'bx;
    end

    // Reset pins fall after 2 ns and stay low for 16 fabric cycles
    #2 rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    @(posedge clk_core);
    checking = 1'b1;
    #14.56 rst_core_n = 1'b1;
    #1.3 rst_fabric_n = 1'b1;
    released = 1'b1;

    repeat (CORE_CYCLES) @(posedge clk_core);

    // Verdict
    failed = 0;
    for (int pipe = 0; pipe < 4; pipe++) begin
      $display("reset_x: pipe %0d, %0d beats, %0d results", pipe, beats[pipe], results[pipe]);
      if (results[pipe] == 0) failed++;
    end
    $display("reset_x: %0d AXI reads, %0d writes", read_count, write_count);
    foreach (unknown_by_name[name]) begin
      $display("reset_x: %s unknown in %0d samples, the last at %0.3f ns", name, unknown_by_name[name],
               unknown_last[name]);
    end
    if (unknowns != 0) begin
      $display("reset_x: FAIL, %0d unknown control or valid payload samples", unknowns);
      $error("unknown outputs");
    end else if (failed != 0 || read_count == 0) begin
      $display("reset_x: FAIL, no traffic on %0d pipes or the AXI port", failed);
      $error("no traffic");
    end else begin
      $display("reset_x: PASS, %0d core and %0d fabric cycles checked from the fall of the resets",
               core_checks, fabric_checks);
    end
    $finish;
  end

endmodule
