`timescale 1ns/100fs
// AXI4 subordinate of the bench, and the checks of the unit's manager port
module rfu_tb_axi (
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,
  input  logic         rst_core_n,
  input  logic [3:0]   axi_awid,
  input  logic [47:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awlock,
  input  logic [3:0]   axi_awcache,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [3:0]   axi_arid,
  input  logic [47:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arlock,
  input  logic [3:0]   axi_arcache,
  input  logic [2:0]   axi_arprot,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [3:0]   axi_rid,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready
);

  import rfu_model::*;
  import rfu_tb_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] EXOKAY = 2'b01;
  localparam logic [1:0] SLVERR = 2'b10;
  // A transaction first seen at up to this many fabric edges after rst_core_n falls
  // counts as started before the reset: two synchronizer stages and the output flop
  localparam int CORE_RESET_GRACE = 4;

  typedef struct {
    logic [3:0] id;
    logic [47:0] addr;
    logic [127:0] data;
    logic [1:0] resp;
    longint due;
  } response_t;

  typedef struct {
    logic [3:0] id;
    logic [47:0] addr;
    bit lock;
  } write_address_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0] strobe;
  } write_data_t;

  typedef struct {
    logic [47:0] addr;
    longint due;
  } other_write_t;

  // The L2 must hold a line read without error, with no INVALIDATE or core reset
  // near the read and no other line of its set answered since
  typedef struct {
    realtime requested;
    realtime answered;
    bit done;
    bit error;
  } line_read_t;

  // Time allowed for a fill to cross into the L2, and for an INVALIDATE to reach it
  localparam realtime L2_SLACK = 100.0;

  response_t reads [$];
  line_read_t line_state [logic [43:0]];
  logic [43:0] set_owner [logic [9:0]];
  realtime last_fabric_reset;
  response_t writes [$];
  write_address_t write_addresses [$];
  write_data_t write_data [$];
  other_write_t other_q [$];
  bit monitor_valid [16];
  logic [47:0] monitor_addr [16];
  bit exclusive_seen [16];
  logic [47:0] exclusive_addr [16];
  logic [15:0] exclusive_value [16];
  bit id_busy [16];
  bit id_old [16];
  bit r_busy;
  bit b_busy;
  response_t r_current;
  response_t b_current;
  longint edge_count;

  // Checks of the manager side
  bit sampled_before;
  logic ar_pending;
  logic [3:0] ar_id_before;
  logic [47:0] ar_addr_before;
  logic [7:0] ar_len_before;
  logic [2:0] ar_size_before;
  logic ar_lock_before;
  logic aw_pending;
  logic [3:0] aw_id_before;
  logic [47:0] aw_addr_before;
  logic aw_lock_before;
  logic w_pending;
  logic [127:0] w_data_before;
  logic [15:0] w_strb_before;
  bit aw_prev_valid;
  bit w_prev_valid;
  longint ar_first_seen;
  longint aw_first_seen;
  int fabric_high_edges;
  int core_high_edges;
  bit core_reset_alone;
  bit core_reset_seen;
  longint core_reset_edge;
  bit core_reset_mark;
  int old_outstanding;

  function automatic int find_eligible(ref response_t list [$]);
    int eligible [$];
    bit blocked;
    foreach (list[i]) begin
      if (list[i].due > edge_count)
        continue;
      blocked = 1'b0;
      for (int j = 0; j < i; j++)
        if (list[j].id == list[i].id)
          blocked = 1'b1;
      if (blocked)
        continue;
      if (!out_of_order && i != 0)
        continue;
      eligible.push_back(i);
    end
    if (eligible.size() == 0)
      return -1;
    return eligible[pick(0, eligible.size() - 1)];
  endfunction

  function automatic void clear_monitors(input logic [47:0] addr);
    for (int id = 0; id < 16; id++)
      if (monitor_valid[id] && monitor_addr[id][47:1] == addr[47:1])
        monitor_valid[id] = 1'b0;
  endfunction

  function automatic void check_entry_bounds(input logic [47:0] addr, input string when);
    logic [15:0] initial_value;
    logic [15:0] value;
    initial_value = entry_initial(addr);
    value = fb_read(addr);
    if (!nibble_ge(value, rfu_model::low_bound(addr, initial_value)))
      fail($sformatf("%s: entry %h fell to %h, below every request recorded for it (%h)",
                     when, addr, value, rfu_model::low_bound(addr, initial_value)));
    if (!nibble_ge(rfu_model::high_bound(addr, initial_value), value))
      fail($sformatf("%s: entry %h rose to %h, above %h", when, addr, value,
                     rfu_model::high_bound(addr, initial_value)));
  endfunction

  function automatic void take_read();
    response_t response;
    logic [43:0] line;
    int latency;
    response.id = axi_arid;
    response.addr = axi_araddr;
    latency = pick(read_latency_min, read_latency_max);
    line = axi_araddr[47:4];
    if (id_busy[axi_arid])
      fail($sformatf("AXI: read ID %h issued while a transaction with that ID is outstanding", axi_arid));
    id_busy[axi_arid] = 1'b1;
    id_old[axi_arid] = 1'b0;
    if (axi_arlen !== 8'h00 || axi_arburst !== 2'b01 || axi_arcache !== 4'b0010 || axi_arprot !== 3'b010)
      fail($sformatf("AXI: read %h len %0d burst %b cache %b prot %b", axi_araddr, axi_arlen, axi_arburst,
                     axi_arcache, axi_arprot));
    if (!axi_arid[3]) begin
      fill_reads++;
      if (axi_arsize !== 3'd4 || axi_arlock !== 1'b0 || axi_araddr[3:0] !== 4'h0 || axi_araddr[47] !== 1'b0)
        fail($sformatf("AXI: fill read %h size %0d lock %0d", axi_araddr, axi_arsize, axi_arlock));
      if (axi_araddr >= FB_REGION)
        fail($sformatf("AXI: fill read of %h inside the feedback table", axi_araddr));
      check_l2(line);
      if (line_reads.exists(line))
        line_reads[line]++;
      else
        line_reads[line] = 1;
      response.data = read_line(line);
      response.resp = OKAY;
      if (chance(fill_error_pct)) begin
        response.resp = chance(50) ? SLVERR : 2'b11;
        response.data = {$urandom, $urandom, $urandom, $urandom};
        map_errors[{line, 1'b0}].push_back($realtime);
        map_errors[{line, 1'b1}].push_back($realtime);
      end
      if (slow_line_on && line == slow_line) begin
        latency = slow_line_latency;
        slow_line_on = 1'b0;
      end
    end else begin
      exclusive_reads++;
      if (axi_arsize !== 3'd1 || axi_arlock !== 1'b1 || axi_araddr[0] !== 1'b0)
        fail($sformatf("AXI: exclusive read %h size %0d lock %0d", axi_araddr, axi_arsize, axi_arlock));
      if (!rfu_model::writeback_expected(axi_araddr))
        fail($sformatf("AXI: write-back of entry %h, which never held a recorded request", axi_araddr));
      if (expect_no_writeback)
        fail($sformatf("AXI: write-back of entry %h where none is expected", axi_araddr));
      response.data = read_line(line);
      response.resp = exclusive_supported ? EXOKAY : OKAY;
      monitor_valid[axi_arid] = 1'b1;
      monitor_addr[axi_arid] = axi_araddr;
      exclusive_seen[axi_arid] = 1'b1;
      exclusive_addr[axi_arid] = axi_araddr;
      exclusive_value[axi_arid] = fb_read(axi_araddr);
      written[line] = 1'b1;
      if (chance(exclusive_error_pct)) begin
        response.resp = SLVERR;
        exclusive_seen[axi_arid] = 1'b0;
        rfu_model::entry_uncertain(axi_araddr);
      end
      if (chance(other_master_pct)) begin
        other_write_t other;
        other.addr = axi_araddr;
        other.due = edge_count + pick(0, 10);
        other_q.push_back(other);
      end
    end
    response.due = edge_count + latency;
    reads.push_back(response);
  endfunction

  // A fill read of a line that the L2 holds or is already reading. Fills reach the
  // L2 in the order of their responses, so the last line answered owns its set.
  function automatic void check_l2(input logic [43:0] line);
    line_read_t state;
    bit quiet;
    if (line_state.exists(line)) begin
      state = line_state[line];
      quiet = invalidates_open == 0 && last_invalidate < state.requested - L2_SLACK
              && last_core_reset < state.requested - L2_SLACK;
      if (quiet && !state.done && last_fabric_reset < state.requested)
        fail($sformatf("AXI: second fill read of line %h while its read from %0.3f ns is outstanding",
                       {line, 4'h0}, state.requested));
      if (quiet && state.done && !state.error && state.answered + L2_SLACK < $realtime
          && set_owner.exists(line[9:0]) && set_owner[line[9:0]] == line)
        fail($sformatf("AXI: fill read of line %h, which the L2 holds since %0.3f ns",
                       {line, 4'h0}, state.answered));
    end
    state.requested = $realtime;
    state.answered = 0.0;
    state.done = 1'b0;
    state.error = 1'b0;
    line_state[line] = state;
  endfunction

  function automatic void take_write(input write_address_t address, input write_data_t data);
    response_t response;
    logic [3:0] offset;
    logic [15:0] value;
    logic [127:0] others;
    offset = address.addr[3:0];
    value = data.data[8*offset +: 16];
    others = data.data;
    others[8*offset +: 16] = 16'h0000;
    exclusive_writes++;
    response.id = address.id;
    response.addr = address.addr;
    response.data = '0;
    response.due = edge_count + pick(write_latency_min, write_latency_max);
    if (data.strobe !== (16'h0003 << offset) || others !== '0)
      fail($sformatf("AXI: write %h strobe %h data %h", address.addr, data.strobe, data.data));
    if (!exclusive_seen[address.id] || exclusive_addr[address.id] !== address.addr)
      fail($sformatf("AXI: exclusive write %h with ID %h has no exclusive read of that entry", address.addr, address.id));
    else if (!nibble_ge(exclusive_value[address.id], value) || exclusive_value[address.id] == value)
      fail($sformatf("AXI: write-back to %h writes %h after reading %h; it must be a nibble-wise minimum that lowers something",
                     address.addr, value, exclusive_value[address.id]));
    exclusive_seen[address.id] = 1'b0;
    if (!nibble_ge(value, rfu_model::low_bound(address.addr, entry_initial(address.addr))))
      fail($sformatf("AXI: write-back to %h writes %h, below every request recorded for it (%h)",
                     address.addr, value, rfu_model::low_bound(address.addr, entry_initial(address.addr))));
    if (chance(exclusive_error_pct)) begin
      response.resp = SLVERR;
      rfu_model::entry_uncertain(address.addr);
    end else if (!exclusive_supported || !address.lock) begin
      fb_write(address.addr, value);
      clear_monitors(address.addr);
      response.resp = OKAY;
    end else if (monitor_valid[address.id] && monitor_addr[address.id] == address.addr
                 && !chance(exclusive_fail_pct)) begin
      fb_write(address.addr, value);
      clear_monitors(address.addr);
      response.resp = EXOKAY;
    end else begin
      exclusive_failures++;
      monitor_valid[address.id] = 1'b0;
      response.resp = OKAY;
    end
    check_entry_bounds(address.addr, "AXI write");
    writes.push_back(response);
  endfunction

  function automatic void other_manager_writes();
    logic [15:0] current_value;
    logic [15:0] lowered;
    for (int i = other_q.size() - 1; i >= 0; i--) begin
      if (other_q[i].due > edge_count)
        continue;
      current_value = fb_read(other_q[i].addr);
      lowered = current_value;
      for (int r = 0; r < 4; r++)
        if (chance(30))
          lowered[4*r +: 4] = 4'(pick(0, 15));
      lowered = nibble_min(current_value, lowered);
      fb_write(other_q[i].addr, lowered);
      clear_monitors(other_q[i].addr);
      rfu_model::other_write(other_q[i].addr, lowered);
      other_writes++;
      other_q.delete(i);
    end
  endfunction

  function automatic void drop_everything();
    reads.delete();
    writes.delete();
    write_addresses.delete();
    write_data.delete();
    for (int id = 0; id < 16; id++) begin
      monitor_valid[id] = 1'b0;
      exclusive_seen[id] = 1'b0;
      id_busy[id] = 1'b0;
      id_old[id] = 1'b0;
    end
    r_busy = 1'b0;
    b_busy = 1'b0;
    old_outstanding = 0;
    core_reset_mark = 1'b0;
  endfunction

  function automatic string old_list();
    string text;
    text = ":";
    for (int id = 0; id < 16; id++)
      if (id_busy[id] && id_old[id])
        text = {text, $sformatf(" ID %h", id)};
    return text;
  endfunction

  function automatic void count_old();
    old_outstanding = 0;
    for (int id = 0; id < 16; id++)
      if (id_busy[id] && id_old[id])
        old_outstanding++;
  endfunction

  // Manager-side rules checked at each fabric edge
  function automatic void check_manager();
    bit ar_new;
    bit aw_new;
    bit w_new;
    if (!rst_fabric_n) begin
      if (axi_arvalid !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0
          || axi_rready !== 1'b0 || axi_bready !== 1'b0)
        fail("AXI: a valid or ready output is high at an edge during rst_fabric_n");
      fabric_high_edges = 0;
      sampled_before = 1'b0;
      return;
    end
    if (fabric_high_edges < 1000)
      fabric_high_edges++;
    if ($isunknown({axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready}))
      fail("AXI: a valid or ready output is unknown out of reset");
    if (axi_arvalid === 1'b1 && $isunknown({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arlock}))
      fail("AXI: read address unknown while arvalid is high");
    if (axi_awvalid === 1'b1 && $isunknown({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awlock}))
      fail("AXI: write address unknown while awvalid is high");
    if (axi_wvalid === 1'b1 && $isunknown({axi_wdata, axi_wstrb, axi_wlast}))
      fail("AXI: write data unknown while wvalid is high");
    if (fabric_high_edges <= 2
        && (axi_arvalid || axi_awvalid || axi_wvalid || axi_rready || axi_bready))
      fail($sformatf("AXI: an output is high at edge %0d after rst_fabric_n rose", fabric_high_edges));
    if (fabric_high_edges >= 6 && (core_reset_alone || (rst_core_n && core_high_edges >= 16))
        && (axi_rready !== 1'b1 || axi_bready !== 1'b1))
      fail("AXI: rready or bready low while the fabric side is out of reset");

    // Held until taken, with the payload steady
    if (sampled_before) begin
      if (ar_pending && (axi_arvalid !== 1'b1 || axi_arid !== ar_id_before || axi_araddr !== ar_addr_before
                         || axi_arlen !== ar_len_before || axi_arsize !== ar_size_before
                         || axi_arlock !== ar_lock_before))
        fail("AXI: read address changed or withdrew before arready");
      if (aw_pending && (axi_awvalid !== 1'b1 || axi_awid !== aw_id_before || axi_awaddr !== aw_addr_before
                         || axi_awlock !== aw_lock_before))
        fail("AXI: write address changed or withdrew before awready");
      if (w_pending && (axi_wvalid !== 1'b1 || axi_wdata !== w_data_before || axi_wstrb !== w_strb_before))
        fail("AXI: write data changed or withdrew before wready");
      aw_new = axi_awvalid && !aw_prev_valid;
      w_new = axi_wvalid && !w_prev_valid;
      if (aw_new != w_new)
        fail("AXI: awvalid and wvalid did not rise together");
      ar_new = axi_arvalid && !ar_pending;
      if (ar_new)
        ar_first_seen = edge_count;
      if (aw_new)
        aw_first_seen = edge_count;
    end else begin
      ar_first_seen = edge_count;
      aw_first_seen = edge_count;
    end
    if (axi_wvalid === 1'b1 && axi_wlast !== 1'b1)
      fail("AXI: wlast low on a single-beat write");
    sampled_before = 1'b1;
    ar_pending = axi_arvalid && !axi_arready;
    ar_id_before = axi_arid;
    ar_addr_before = axi_araddr;
    ar_len_before = axi_arlen;
    ar_size_before = axi_arsize;
    ar_lock_before = axi_arlock;
    aw_pending = axi_awvalid && !axi_awready;
    aw_id_before = axi_awid;
    aw_addr_before = axi_awaddr;
    aw_lock_before = axi_awlock;
    w_pending = axi_wvalid && !axi_wready;
    w_data_before = axi_wdata;
    w_strb_before = axi_wstrb;
    aw_prev_valid = axi_awvalid && !axi_awready;
    w_prev_valid = axi_wvalid && !axi_wready;
  endfunction

  initial begin
    void'($urandom(seed * 31 + 7));
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_arready = 1'b0;
    axi_bid = '0;
    axi_bresp = '0;
    axi_bvalid = 1'b0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
    axi_rvalid = 1'b0;
    edge_count = 0;
    last_fabric_reset = 0.0;
    line_state.delete();
    set_owner.delete();
    sampled_before = 1'b0;
    ar_pending = 1'b0;
    aw_pending = 1'b0;
    w_pending = 1'b0;
    aw_prev_valid = 1'b0;
    w_prev_valid = 1'b0;
    fabric_high_edges = 0;
    core_high_edges = 0;
    core_reset_alone = 1'b0;
    core_reset_seen = 1'b0;
    core_reset_edge = 0;
    other_q.delete();
    drop_everything();
    forever begin
      @(posedge clk_fabric or negedge rst_fabric_n or posedge rst_fabric_n);
      if (!rst_fabric_n) begin
        drop_everything();
        last_fabric_reset = $realtime;
        axi_arready = 1'b0;
        axi_awready = 1'b0;
        axi_wready = 1'b0;
        axi_rvalid = 1'b0;
        axi_bvalid = 1'b0;
        if (clk_fabric && $realtime == fabric_edge_time) begin
          edge_count++;
          core_high_edges = rst_core_n ? core_high_edges + 1 : 0;
          check_manager();
        end
        core_reset_alone = 1'b0;
        core_reset_seen = 1'b0;
        continue;
      end
      if (!(clk_fabric && $realtime == fabric_edge_time)) begin
        // Ready for the first edge after rst_fabric_n rises
        axi_arready = chance(ar_ready_pct);
        axi_awready = chance(aw_ready_pct);
        axi_wready = chance(w_ready_pct);
        continue;
      end
      edge_count++;
      if (rst_core_n) begin
        if (core_high_edges < 1000)
          core_high_edges++;
      end else begin
        core_high_edges = 0;
      end
      check_manager();

      // Work taken before rst_core_n finishes before any new work starts
      if (core_reset_mark && edge_count > core_reset_edge + CORE_RESET_GRACE) begin
        core_reset_mark = 1'b0;
        for (int id = 0; id < 16; id++)
          if (id_busy[id])
            id_old[id] = 1'b1;
        foreach (reads[i])
          reads[i].due += hold_on_core_reset;
        foreach (writes[i])
          writes[i].due += hold_on_core_reset;
      end
      count_old();

      // Transfers at this edge
      if (axi_arvalid === 1'b1 && axi_arready) begin
        if (core_reset_seen && old_outstanding > 0 && !core_reset_mark
            && ar_first_seen > core_reset_edge + CORE_RESET_GRACE)
          fail($sformatf("AXI: read %h (ID %h, first seen at fabric edge %0d) started at edge %0d while %0d transactions from before rst_core_n (fabric edge %0d) are outstanding%s",
                         axi_araddr, axi_arid, ar_first_seen, edge_count, old_outstanding, core_reset_edge, old_list()));
        take_read();
        if (core_reset_seen && ar_first_seen <= core_reset_edge + CORE_RESET_GRACE)
          id_old[axi_arid] = 1'b1;
      end
      if (axi_awvalid === 1'b1 && axi_awready) begin
        write_address_t address;
        if (core_reset_seen && old_outstanding > 0 && !core_reset_mark
            && aw_first_seen > core_reset_edge + CORE_RESET_GRACE)
          fail($sformatf("AXI: write %h (ID %h, first seen at fabric edge %0d) started at edge %0d while %0d transactions from before rst_core_n (fabric edge %0d) are outstanding%s",
                         axi_awaddr, axi_awid, aw_first_seen, edge_count, old_outstanding, core_reset_edge, old_list()));
        if (!axi_awid[3] || axi_awsize !== 3'd1 || axi_awlock !== 1'b1 || axi_awlen !== 8'h00
            || axi_awburst !== 2'b01 || axi_awcache !== 4'b0010 || axi_awprot !== 3'b010 || axi_awaddr[0] !== 1'b0)
          fail($sformatf("AXI: write %h id %h size %0d lock %0d len %0d burst %b cache %b prot %b", axi_awaddr,
                         axi_awid, axi_awsize, axi_awlock, axi_awlen, axi_awburst, axi_awcache, axi_awprot));
        if (id_busy[axi_awid])
          fail($sformatf("AXI: write ID %h issued while a transaction with that ID is outstanding", axi_awid));
        id_busy[axi_awid] = 1'b1;
        id_old[axi_awid] = core_reset_seen && aw_first_seen <= core_reset_edge + CORE_RESET_GRACE;
        address.id = axi_awid;
        address.addr = axi_awaddr;
        address.lock = axi_awlock;
        write_addresses.push_back(address);
      end
      if (axi_wvalid === 1'b1 && axi_wready) begin
        write_data_t data;
        data.data = axi_wdata;
        data.strobe = axi_wstrb;
        write_data.push_back(data);
      end
      while (write_addresses.size() > 0 && write_data.size() > 0)
        take_write(write_addresses.pop_front(), write_data.pop_front());
      if (axi_rvalid && axi_rready === 1'b1) begin
        r_busy = 1'b0;
        if (!r_current.id[3] && line_state.exists(r_current.addr[47:4])) begin
          line_state[r_current.addr[47:4]].done = 1'b1;
          line_state[r_current.addr[47:4]].answered = $realtime;
          line_state[r_current.addr[47:4]].error = r_current.resp != OKAY;
          if (r_current.resp == OKAY)
            set_owner[r_current.addr[13:4]] = r_current.addr[47:4];
        end
        id_busy[r_current.id] = 1'b0;
        id_old[r_current.id] = 1'b0;
      end
      if (axi_bvalid && axi_bready === 1'b1) begin
        b_busy = 1'b0;
        id_busy[b_current.id] = 1'b0;
        id_old[b_current.id] = 1'b0;
      end
      other_manager_writes();

      // Outputs for the next edge, driven just after this one
      #(DRIVE_SKEW);
      if (!rst_fabric_n)
        continue;
      axi_arready = chance(ar_ready_pct);
      axi_awready = chance(aw_ready_pct);
      axi_wready = chance(w_ready_pct);
      if (!r_busy) begin
        int index;
        index = find_eligible(reads);
        if (index >= 0) begin
          r_current = reads[index];
          reads.delete(index);
          r_busy = 1'b1;
          axi_rid = r_current.id;
          axi_rdata = r_current.data;
          axi_rresp = r_current.resp;
          axi_rlast = 1'b1;
          axi_rvalid = 1'b1;
        end else begin
          axi_rvalid = 1'b0;
          axi_rdata = {$urandom, $urandom, $urandom, $urandom};
        end
      end
      if (!b_busy) begin
        int index;
        index = find_eligible(writes);
        if (index >= 0) begin
          b_current = writes[index];
          writes.delete(index);
          b_busy = 1'b1;
          axi_bid = b_current.id;
          axi_bresp = b_current.resp;
          axi_bvalid = 1'b1;
        end else begin
          axi_bvalid = 1'b0;
        end
      end
    end
  end

  // A core reset while the fabric runs: mark what was outstanding
  initial begin
    forever begin
      @(negedge rst_core_n);
      if (rst_fabric_n) begin
        core_reset_mark = 1'b1;
        core_reset_seen = 1'b1;
        core_reset_edge = edge_count;
        core_reset_alone = fabric_high_edges >= 6;
      end
    end
  end

  // Outputs fall with the reset pin
  initial begin
    forever begin
      @(negedge rst_fabric_n);
      #0.001;
      if (!rst_fabric_n && (axi_arvalid !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0
                            || axi_rready !== 1'b0 || axi_bready !== 1'b0))
        fail("AXI: a valid or ready output still high 1 ps after rst_fabric_n fell");
    end
  end

endmodule
