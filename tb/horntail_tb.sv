// ============================================================================
// horntail_tb.sv
// Self-checking top-level testbench of the snoop filter
// ============================================================================

`timescale 1ns/1ps

module horntail_tb;

  import hts_model_pkg::*;
  import hts_scoreboard_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  core_period_ns = 0.952;
  real  ahb_period_ns  = 2.5;
  logic core_clk       = 1'b0;
  logic ahb_clk        = 1'b0;
  logic core_rst_n     = 1'b0;
  logic ahb_rst_n      = 1'b0;

  initial forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  initial forever #(ahb_period_ns / 2.0) ahb_clk = ~ahb_clk;

  longint core_edge = 0;
  always @(posedge core_clk) core_edge++;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [PORTS-1:0]        lookup_valid;
  logic [PORTS-1:0]        lookup_ready;
  logic [PORTS*40-1:0]     lookup_addr;
  logic [PORTS*3-1:0]      lookup_opcode;
  logic [PORTS*3-1:0]      lookup_agent;
  logic [PORTS*8-1:0]      lookup_tag;
  logic [PORTS-1:0]        result_valid;
  logic [PORTS*8-1:0]      result_tag;
  logic [PORTS-1:0]        result_hit;
  logic [PORTS*8-1:0]      result_presence;
  logic [CHANNELS-1:0]     invalidate_valid;
  logic [CHANNELS*40-1:0]  invalidate_addr;
  logic [CHANNELS*8-1:0]   invalidate_targets;
  logic [CHANNELS-1:0]     invalidate_active;
  logic [CHANNELS-1:0]     invalidate_credit;
  logic [CHANNELS-1:0]     invalidate_done;
  logic                    ahb_hsel;
  logic [11:0]             ahb_haddr;
  logic [1:0]              ahb_htrans;
  logic                    ahb_hwrite;
  logic [2:0]              ahb_hsize;
  logic [31:0]             ahb_hwdata;
  logic                    ahb_hready;
  logic                    ahb_hreadyout;
  logic                    ahb_hresp;
  logic [31:0]             ahb_hrdata;
  logic                    test_mode  = 1'b0;
  logic                    scan_en    = 1'b0;
  logic [19:0]             scan_in    = '0;
  logic [19:0]             scan_out;
  logic                    mbist_mode = 1'b0;
  logic                    mbist_done;
  logic                    mbist_fail;

  horntail dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ahb_clk            (ahb_clk),
    .ahb_rst_n          (ahb_rst_n),
    .lookup_valid       (lookup_valid),
    .lookup_ready       (lookup_ready),
    .lookup_addr        (lookup_addr),
    .lookup_opcode      (lookup_opcode),
    .lookup_agent       (lookup_agent),
    .lookup_tag         (lookup_tag),
    .result_valid       (result_valid),
    .result_tag         (result_tag),
    .result_hit         (result_hit),
    .result_presence    (result_presence),
    .invalidate_valid   (invalidate_valid),
    .invalidate_addr    (invalidate_addr),
    .invalidate_targets (invalidate_targets),
    .invalidate_active  (invalidate_active),
    .invalidate_credit  (invalidate_credit),
    .invalidate_done    (invalidate_done),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .mbist_mode         (mbist_mode),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail)
  );

  hts_ahb_master ahb (
    .clk       (ahb_clk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  hts_invalidate_receiver #(.CHANNELS(CHANNELS)) receiver (
    .clk                (core_clk),
    .invalidate_valid   (invalidate_valid),
    .invalidate_addr    (invalidate_addr),
    .invalidate_targets (invalidate_targets),
    .invalidate_active  (invalidate_active),
    .invalidate_credit  (invalidate_credit),
    .invalidate_done    (invalidate_done)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  hts_scoreboard     scoreboard;
  hts_register_model registers;
  string             test_name;
  int                seed;
  longint            watchdog_cycles;

  // Port drivers
  int                port_queue[PORTS][$];
  bit                offering[PORTS];
  int                offered_id[PORTS];
  logic [7:0]        offered_tag[PORTS];
  logic [7:0]        next_tag[PORTS];
  int                gap_percent;

  // Handshakes that must not happen, by edge
  longint            no_handshake_from;
  longint            no_handshake_to;
  string             no_handshake_reason;

  // Set once the design has come out of its first reset
  bit                design_ready;
  bit                reset_acted;
  logic [22:0]       next_fresh_tag;

  // Home nodes and agents, followed only by the tests that enable them
  hts_home_model     home;
  bit                home_enabled;

  // ==========================================================================
  // Per-cycle driving and monitoring
  // ==========================================================================

  // Everything is sampled and driven at the falling edge: the design's
  // outputs are registered, so what is seen here is what the next rising
  // edge samples.
  function automatic void bench_cycle();
    longint sample_edge;
    sample_edge = core_edge + 1;
    scoreboard.now_edge = sample_edge;

    // Unknown control outputs
    if (design_ready && ($isunknown(lookup_ready) || $isunknown(result_valid) || $isunknown(invalidate_valid)
                         || $isunknown(invalidate_active) || $isunknown(mbist_done) || $isunknown(mbist_fail)))
      scoreboard.fail("a control output is unknown");

    // Nothing is judged before the first reset has acted, because a netlist
    // starts from any state
    if (!reset_acted) return;

    // Results
    for (int port = 0; port < PORTS; port++) begin
      if (result_valid[port] === 1'b1) begin
        int id;
        id = scoreboard.owner_of(port, result_tag[8*port +: 8]);
        scoreboard.result(port, result_tag[8*port +: 8], result_hit[port], result_presence[8*port +: 8], sample_edge);
        if (home_enabled && id >= 0 && home.result(scoreboard.requests[id], sample_edge))
          transaction_count(scoreboard.requests[id].line, 1);
      end
    end
    if (home_enabled) home_cycle(sample_edge);

    // Back-invalidations
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (invalidate_valid[channel] === 1'b1)
        scoreboard.invalidate(channel, invalidate_addr[40*channel +: 40], invalidate_targets[8*channel +: 8], sample_edge);
    end

    // Offers, driven for the next edge, which also samples the ready seen now
    for (int port = 0; port < PORTS; port++) begin
      request_t request;
      if (!offering[port] && port_queue[port].size() != 0) begin
        if (gap_percent == 0 || $urandom_range(99, 0) >= gap_percent) begin
          offered_id[port]  = port_queue[port].pop_front();
          offered_tag[port] = free_tag(port);
          offering[port]    = 1'b1;
        end
      end
      lookup_valid[port] = offering[port];
      if (offering[port]) begin
        request = scoreboard.requests[offered_id[port]];
        lookup_addr[40*port +: 40] = address_of(request.line) | 40'(port_offset_bits(port));
        lookup_opcode[3*port +: 3] = request.opcode;
        lookup_agent[3*port +: 3]  = request.agent;
        lookup_tag[8*port +: 8]    = offered_tag[port];
        if (lookup_ready[port] === 1'b1) begin
          if (sample_edge >= no_handshake_from && sample_edge <= no_handshake_to)
            scoreboard.fail($sformatf("port %0d: lookup accepted %s", port, no_handshake_reason));
          scoreboard.accept(offered_id[port], offered_tag[port], sample_edge);
          if (home_enabled) home.accepted(scoreboard.requests[offered_id[port]]);
          offering[port] = 1'b0;
        end
      end
    end
  endfunction

  always @(negedge core_clk) bench_cycle();

  // Bits 5:0 carry noise that the design must ignore
  function automatic logic [5:0] port_offset_bits(int port);
    return 6'(port * 7 + 3);
  endfunction

  function automatic logic [7:0] free_tag(int port);
    for (int attempt = 0; attempt < 256; attempt++) begin
      logic [7:0] tag;
      tag = next_tag[port];
      next_tag[port] = next_tag[port] + 8'd1 + 8'($urandom_range(2, 0));
      if (!scoreboard.tag_in_use(port, tag)) return tag;
    end
    scoreboard.fail($sformatf("port %0d: no free tag", port));
    return 8'h00;
  endfunction

  // ==========================================================================
  // Home nodes
  // ==========================================================================

  // Transactions past their lookup, which the receiver's rule 6 counts
  function automatic void transaction_count(line_t line, int change);
    logic [39:0] address;
    address = address_of(line);
    if (!receiver.transactions.exists(address)) receiver.transactions[address] = 0;
    receiver.transactions[address] += change;
    if (receiver.transactions[address] == 0) receiver.transactions.delete(address);
  endfunction

  // Grants due by this edge go out before the snoops that completed
  function automatic void home_cycle(longint at_edge);
    line_t granted[$];
    home.grant_due(at_edge, granted);
    foreach (granted[index]) transaction_count(granted[index], -1);
    while (receiver.completions.size() != 0) begin
      home.snooped(line_of(receiver.completions[0].address), receiver.completions[0].targets,
                   receiver.completions[0].done_edge);
      void'(receiver.completions.pop_front());
    end
  endfunction

  function automatic void start_home_nodes(int delay_min, int delay_max);
    home.grant_delay_min           = delay_min;
    home.grant_delay_max           = delay_max;
    home_enabled                   = 1'b1;
    receiver.hold_for_transactions = 1'b1;
    receiver.log_completions       = 1'b1;
  endfunction

  // A line is left alone until its last grant has gone out
  function automatic bit home_busy(line_t line);
    return scoreboard.line_busy(line) || home.busy(line);
  endfunction

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic void fail(string message);
    scoreboard.fail(message);
  endfunction

  function automatic logic [39:0] line_address(int lane, int set, logic [22:0] tag);
    return address_of(make_line(tag, set, lane));
  endfunction

  function automatic logic [22:0] fresh_tag();
    next_fresh_tag = next_fresh_tag + 23'd1;
    return next_fresh_tag;
  endfunction

  function automatic int send(int port, logic [39:0] address, logic [2:0] opcode, logic [2:0] agent);
    int id;
    id = scoreboard.create(port, address, opcode, agent);
    port_queue[port].push_back(id);
    return id;
  endfunction

  function automatic int latency(int id);
    return int'(scoreboard.requests[id].result_edge - scoreboard.requests[id].accept_edge);
  endfunction

  function automatic bit ports_idle();
    for (int port = 0; port < PORTS; port++) begin
      if (offering[port] || port_queue[port].size() != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit receiver_idle();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (receiver.outstanding(channel) != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_done(int id, int limit = 600);
    int waited;
    waited = 0;
    while (!scoreboard.requests[id].done) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("port %0d: no result for lookup of %010h opcode %0d within %0d cycles", scoreboard.requests[id].port,
                       address_of(scoreboard.requests[id].line), scoreboard.requests[id].opcode, limit));
        return;
      end
    end
  endtask

  // Wait until nothing is queued, outstanding or waiting for completion
  task automatic wait_quiet(int limit = 3000);
    int waited;
    int calm;
    waited = 0;
    calm   = 0;
    while (calm < 8) begin
      @(negedge core_clk);
      waited++;
      if (ports_idle() && scoreboard.outstanding_count() == 0 && receiver_idle() && invalidate_valid == '0) calm++;
      else calm = 0;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain within %0d cycles (%0d lookups outstanding)", limit,
                       scoreboard.outstanding_count()));
        scoreboard.show_outstanding(6);
        return;
      end
    end
  endtask

  task automatic expect_lookup(int port, logic [39:0] address, logic [2:0] opcode, logic [2:0] agent,
                               bit hit, logic [7:0] presence);
    int id;
    id = send(port, address, opcode, agent);
    wait_done(id);
    if (scoreboard.requests[id].done && (scoreboard.requests[id].hit != hit || scoreboard.requests[id].presence != presence))
      fail($sformatf("port %0d %010h opcode %0d agent %0d: expected hit %0d presence %02h, seen hit %0d presence %02h",
                     port, address, opcode, agent, hit, presence, scoreboard.requests[id].hit, scoreboard.requests[id].presence));
  endtask

  task automatic lookup(int port, logic [39:0] address, logic [2:0] opcode, logic [2:0] agent);
    int id;
    id = send(port, address, opcode, agent);
    wait_done(id);
  endtask

  // Gives a line exactly the agents in the mask
  task automatic build_line(int port, logic [39:0] address, logic [7:0] agents);
    for (int agent = 0; agent < AGENTS; agent++) begin
      if (agents[agent]) lookup(port, address, OP_READ_SHARED, 3'(agent));
    end
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic reg_read(logic [11:0] offset, output logic [31:0] data);
    bit error;
    ahb.read(offset, data, error);
    if (error) fail($sformatf("register %03h: read answered ERROR", offset));
  endtask

  task automatic reg_write(logic [11:0] offset, logic [31:0] data);
    bit error;
    ahb.write(offset, data, error);
    if (error) fail($sformatf("register %03h: write answered ERROR", offset));
    registers.write(offset, data);
  endtask

  task automatic reg_expect(logic [11:0] offset, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(offset, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %03h: read %08h, expected %08h (mask %08h)", offset, data, expected, mask));
  endtask

  task automatic reg_expect_error(bit write, logic [11:0] offset, logic [2:0] size);
    logic [31:0] data;
    bit          error;
    ahb.transfer(write, offset, size, 32'hFFFF_FFFF, data, error);
    if (!error) fail($sformatf("register %03h size %0d %s: expected ERROR, got OKAY", offset, size,
                               write ? "write" : "read"));
  endtask

  function automatic logic [31:0] lane_groups(int lane);
    return 32'hF << (8 * (lane % 4) + 4 * (lane / 4));
  endfunction

  // Polls SLEEP_STATE until every group in the mask sleeps
  task automatic wait_asleep(logic [31:0] mask, int limit = 2000);
    logic [31:0] state;
    longint      start;
    start = core_edge;
    forever begin
      reg_read(REG_SLEEP_STATE, state);
      if ((state & mask) == '0) return;
      if (core_edge - start > limit) begin
        fail($sformatf("groups %08h still awake after %0d cycles (SLEEP_STATE %08h)", mask, limit, state));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Start-up and finish
  // ==========================================================================

  task automatic wait_design_ready(int limit = 3000);
    int waited;
    waited = 0;
    while (lookup_ready !== '1 || invalidate_active !== '1) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("lookup_ready %02h and invalidate_active %01h not all high %0d cycles after reset",
                       lookup_ready, invalidate_active, limit));
        return;
      end
    end
  endtask

  task automatic start_up();
    core_rst_n = 1'b0;
    ahb_rst_n  = 1'b0;
    cycles(12);
    reset_acted      = 1'b1;
    receiver.judging = 1'b1;
    ahb_rst_n = 1'b1;
    cycles(4);
    core_rst_n = 1'b1;
    wait_design_ready();
    design_ready = 1'b1;
  endtask

  task automatic finish();
    int errors;
    cycles(20);
    errors = scoreboard.errors + ahb.errors + receiver.errors;
    $display("lookups %0d, results %0d, back-invalidations %0d, parity messages %0d, ambiguous lines %0d",
             scoreboard.accepted, scoreboard.results, scoreboard.evictions, scoreboard.parity_log.size(),
             scoreboard.ambiguous_lines);
    if (errors != 0) begin
      $display("test %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    else begin
      $display("test %s passed at %0d cycles", test_name, core_edge);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ==========================================================================
  // Traffic generation
  // ==========================================================================

  function automatic logic [2:0] random_opcode();
    int pick;
    pick = $urandom_range(99, 0);
    if (pick < 15) return OP_QUERY;
    if (pick < 50) return OP_READ_SHARED;
    if (pick < 65) return OP_READ_UNIQUE;
    if (pick < 85) return OP_EVICT;
    if (pick < 95) return OP_INVALIDATE;
    return 3'($urandom_range(7, 5));
  endfunction

  // Lines over a few sets of every lane, more tags than ways
  function automatic void make_pool(ref line_t pool[$], input int sets_per_lane, input int tags_per_set);
    pool.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int set_index = 0; set_index < sets_per_lane; set_index++) begin
        int set;
        set = (37 * set_index + 11 * lane + 5) % SETS;
        for (int tag_index = 0; tag_index < tags_per_set; tag_index++) begin
          pool.push_back(make_line(23'h40000 + 23'(tag_index * 613 + set_index * 17), set, lane));
        end
      end
    end
  endfunction

  // ==========================================================================
  // Directed
  // ==========================================================================

  function automatic logic [7:0] random_agents(int count);
    logic [7:0] mask;
    mask = '0;
    while ($countones(mask) < count) mask[$urandom_range(7, 0)] = 1'b1;
    return mask;
  endfunction

  // Fills a set with sixteen lines of the given sharers, allocates one more
  // line and checks the victim against the set as it stood.
  task automatic check_victim_choice(int lane, int set, logic [7:0] masks[16], output line_t filled[16]);
    int           port;
    int           logged;
    int           found;
    logic [31:0]  evictions_before;
    line_t        extra;
    message_t     message;
    hts_set_model snapshot;
    port = lane % PORTS;
    for (int index = 0; index < 16; index++) begin
      filled[index] = make_line(fresh_tag(), set, lane);
      build_line(port, address_of(filled[index]), masks[index]);
    end
    wait_quiet();
    reg_read(REG_EVICTIONS, evictions_before);
    logged = scoreboard.eviction_log.size();
    snapshot = new();
    snapshot.entries = scoreboard.directory.set_for(filled[0]).entries;

    extra = make_line(fresh_tag(), set, lane);
    expect_lookup((port + 1) % PORTS, address_of(extra), OP_READ_SHARED, 3'd6, 1'b0, 8'h00);
    wait_quiet();

    if (scoreboard.eviction_log.size() != logged + 1) begin
      fail($sformatf("lane %0d set %0d: %0d back-invalidations after one allocation into a full set", lane, set,
                     scoreboard.eviction_log.size() - logged));
      return;
    end
    message = scoreboard.eviction_log[logged];
    found   = -1;
    foreach (filled[index]) if (filled[index] == message.line) found = index;
    if (found < 0) fail($sformatf("lane %0d set %0d: victim %010h is not a line of the set", lane, set,
                                  address_of(message.line)));
    else if (message.targets != masks[found])
      fail($sformatf("victim %010h: targets %02h, holders %02h", address_of(message.line), message.targets, masks[found]));
    else if (!snapshot.victim_allowed(tag_of(message.line), message.targets))
      fail($sformatf("victim %010h has %0d sharers, the fewest in the full set is %0d", address_of(message.line),
                     $countones(masks[found]), snapshot.fewest_sharers()));
    reg_expect(REG_EVICTIONS, evictions_before + 1);
    expect_lookup(port, address_of(extra), OP_QUERY, 3'd0, 1'b1, 8'h40);
    expect_lookup(port, address_of(message.line), OP_QUERY, 3'd0, 1'b0, 8'h00);
    if (found >= 0) filled[found] = extra;
  endtask

  function automatic int lowest_agent(logic [7:0] agents);
    for (int agent = 0; agent < AGENTS; agent++) begin
      if (agents[agent]) return agent;
    end
    return -1;
  endfunction

  task automatic test_directed();
    logic [7:0] masks[16];
    line_t      filled[16];
    int         evictions_before;
    watchdog_cycles = 40000;

    // Every opcode on hit and miss, every lane
    for (int lane = 0; lane < LANES; lane++) begin
      int          port;
      logic [39:0] address;
      port    = (lane * 3) % PORTS;
      address = line_address(lane, 3 + 29 * lane, fresh_tag());
      expect_lookup(port, address, OP_QUERY,       3'd0, 1'b0, 8'h00);
      expect_lookup(port, address, OP_EVICT,       3'd1, 1'b0, 8'h00);
      expect_lookup(port, address, OP_INVALIDATE,  3'd2, 1'b0, 8'h00);
      expect_lookup(port, address, 3'd5,           3'd3, 1'b0, 8'h00);
      expect_lookup(port, address, OP_READ_SHARED, 3'd2, 1'b0, 8'h00);
      expect_lookup(port, address, OP_QUERY,       3'd6, 1'b1, 8'h04);
      expect_lookup(port, address, OP_READ_SHARED, 3'd5, 1'b1, 8'h04);
      expect_lookup(port, address, OP_READ_SHARED, 3'd5, 1'b1, 8'h24);
      expect_lookup(port, address, OP_READ_UNIQUE, 3'd1, 1'b1, 8'h24);
      expect_lookup(port, address, OP_EVICT,       3'd3, 1'b1, 8'h02);
      expect_lookup(port, address, 3'd6,           3'd1, 1'b1, 8'h02);
      expect_lookup(port, address, 3'd7,           3'd1, 1'b1, 8'h02);
      expect_lookup(port, address, OP_READ_UNIQUE, 3'd1, 1'b1, 8'h02);
      expect_lookup(port, address, OP_EVICT,       3'd1, 1'b1, 8'h02);
      expect_lookup(port, address, OP_QUERY,       3'd0, 1'b0, 8'h00);
      expect_lookup(port, address, OP_READ_UNIQUE, 3'd7, 1'b0, 8'h00);
      expect_lookup(port, address, OP_INVALIDATE,  3'd4, 1'b1, 8'h80);
      expect_lookup(port, address, OP_QUERY,       3'd7, 1'b0, 8'h00);
    end
    wait_quiet();
    if (scoreboard.eviction_log.size() != 0) fail("back-invalidation without an allocation into a full set");
    reg_expect(REG_LOOKUPS, scoreboard.accepted);
    reg_expect(REG_ERRORS, 32'h10);
    reg_write(REG_ERRORS, 32'h10);
    reg_expect(REG_ERRORS, 32'h00);

    // Unique fewest
    foreach (masks[index]) masks[index] = random_agents(3);
    masks[9] = random_agents(1);
    check_victim_choice(1, 100, masks, filled);

    // Ties among the fewest
    foreach (masks[index]) masks[index] = random_agents(2);
    masks[2]  = random_agents(1);
    masks[7]  = random_agents(1);
    masks[13] = random_agents(1);
    check_victim_choice(3, 101, masks, filled);

    // Every agent but one
    foreach (masks[index]) masks[index] = 8'hFF;
    masks[5] = 8'hDF;
    check_victim_choice(4, 102, masks, filled);

    // All equal
    foreach (masks[index]) masks[index] = random_agents(1);
    check_victim_choice(6, 103, masks, filled);

    // A line freed by EVICT or INVALIDATE takes the next allocation
    foreach (masks[index]) masks[index] = random_agents(2);
    masks[0] = 8'h01;
    check_victim_choice(0, 104, masks, filled);
    evictions_before = scoreboard.eviction_log.size();
    for (int index = 0; index < 16; index++) begin
      logic [7:0] holders;
      holders = scoreboard.state(filled[index]);
      if ($countones(holders) == 2) begin
        int first;
        int second;
        first  = lowest_agent(holders);
        second = lowest_agent(holders & ~(8'h01 << first));
        expect_lookup(2, address_of(filled[index]), OP_EVICT, 3'(first), 1'b1, holders);
        expect_lookup(2, address_of(filled[index]), OP_EVICT, 3'(second), 1'b1, 8'(1 << second));
        expect_lookup(2, address_of(filled[index]), OP_QUERY, 3'd0, 1'b0, 8'h00);
        break;
      end
    end
    expect_lookup(3, line_address(0, 104, fresh_tag()), OP_READ_UNIQUE, 3'd3, 1'b0, 8'h00);
    for (int index = 15; index >= 0; index--) begin
      if (scoreboard.state(filled[index]) != 8'h00) begin
        expect_lookup(4, address_of(filled[index]), OP_INVALIDATE, 3'd0, 1'b1, scoreboard.state(filled[index]));
        break;
      end
    end
    expect_lookup(5, line_address(0, 104, fresh_tag()), OP_READ_SHARED, 3'd5, 1'b0, 8'h00);
    wait_quiet();
    if (scoreboard.eviction_log.size() != evictions_before) fail("allocation evicted a line although a way had been freed");
    expect_lookup(6, line_address(0, 104, fresh_tag()), OP_READ_SHARED, 3'd5, 1'b0, 8'h00);
    wait_quiet();
    if (scoreboard.eviction_log.size() != evictions_before + 1) fail("allocation into the full set did not evict");

    test_victim_sweep();
  endtask

  // ==========================================================================
  // Victims on every lane
  // ==========================================================================

  line_t      lane_lines[LANES][16];
  logic [7:0] lane_masks[LANES][16];
  line_t      lane_extra[LANES];

  function automatic logic [7:0] agents_from(int fewest);
    return random_agents($urandom_range(fewest + 3 > AGENTS ? AGENTS : fewest + 3, fewest));
  endfunction

  // Fills one set of the lane from the lane's own port, the line at the given
  // way alone with the fewest sharers
  function automatic void fill_lane_set(int lane, int set, int position, int fewest);
    for (int index = 0; index < 16; index++) begin
      lane_lines[lane][index] = make_line(fresh_tag(), set, lane);
      lane_masks[lane][index] = index == position ? random_agents(fewest) : agents_from(fewest + 1);
      for (int agent = 0; agent < AGENTS; agent++) begin
        if (lane_masks[lane][index][agent])
          void'(send(lane, address_of(lane_lines[lane][index]), OP_READ_SHARED, 3'(agent)));
      end
    end
  endfunction

  // Back-invalidations of one lane's set since the given log position
  function automatic int lane_messages(int logged, int lane, int set, output message_t last);
    int count;
    count = 0;
    for (int index = logged; index < scoreboard.eviction_log.size(); index++) begin
      message_t message;
      message = scoreboard.eviction_log[index];
      if (lane_of(message.line) == lane && set_of(message.line) == set) begin
        last = message;
        count++;
      end
    end
    return count;
  endfunction

  task automatic test_victim_sweep();
    int       position[LANES];
    int       logged;
    int       set;
    message_t message;

    // Every way of every lane as the only line with the fewest sharers
    for (int round = 0; round < 16; round++) begin
      set = 160 + round;
      for (int lane = 0; lane < LANES; lane++) begin
        position[lane] = (round + 3 * lane) % 16;
        fill_lane_set(lane, set, position[lane], 1 + (round + lane) % 4);
      end
      wait_quiet();
      logged = scoreboard.eviction_log.size();
      for (int lane = 0; lane < LANES; lane++) begin
        lane_extra[lane] = make_line(fresh_tag(), set, lane);
        void'(send(lane, address_of(lane_extra[lane]), OP_READ_SHARED, 3'(lane)));
      end
      wait_quiet();

      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_messages(logged, lane, set, message) != 1)
          fail($sformatf("lane %0d set %0d: %0d back-invalidations after one allocation into a full set", lane, set,
                         lane_messages(logged, lane, set, message)));
        else if (message.line != lane_lines[lane][position[lane]]
                 || message.targets != lane_masks[lane][position[lane]])
          fail($sformatf("lane %0d set %0d: victim %010h targets %02h, but only %010h has as few as %0d sharers",
                         lane, set, address_of(message.line), message.targets,
                         address_of(lane_lines[lane][position[lane]]), $countones(lane_masks[lane][position[lane]])));
        lane_lines[lane][position[lane]] = lane_extra[lane];
        lane_masks[lane][position[lane]] = 8'(1 << lane);
      end
    end

    // Ways freed by EVICT and by INVALIDATE take the next allocations
    logged = scoreboard.eviction_log.size();
    for (int lane = 0; lane < LANES; lane++) begin
      int evicted;
      int invalidated;
      evicted     = (position[lane] + 1) % 16;
      invalidated = (position[lane] + 2) % 16;
      for (int agent = 0; agent < AGENTS; agent++) begin
        if (lane_masks[lane][evicted][agent])
          void'(send(lane, address_of(lane_lines[lane][evicted]), OP_EVICT, 3'(agent)));
      end
      void'(send(lane, line_address(lane, set, fresh_tag()), OP_READ_SHARED, 3'd1));
      void'(send(lane, address_of(lane_lines[lane][invalidated]), OP_INVALIDATE, 3'd2));
      void'(send(lane, line_address(lane, set, fresh_tag()), OP_READ_UNIQUE, 3'd3));
    end
    wait_quiet();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_messages(logged, lane, set, message) != 0)
        fail($sformatf("lane %0d set %0d: allocation evicted %010h although a way had been freed", lane, set,
                       address_of(message.line)));
      void'(send(lane, line_address(lane, set, fresh_tag()), OP_READ_SHARED, 3'd4));
    end
    wait_quiet();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_messages(logged, lane, set, message) != 1)
        fail($sformatf("lane %0d set %0d: %0d back-invalidations after one allocation into a full set", lane, set,
                       lane_messages(logged, lane, set, message)));
      else if ($countones(message.targets) != 1)
        fail($sformatf("lane %0d set %0d: victim %010h has %0d sharers, lines with one were valid", lane, set,
                       address_of(message.line), $countones(message.targets)));
    end
  endtask

  // ==========================================================================
  // Random
  // ==========================================================================

  line_t traffic_pool[$];
  bit    traffic_stop;

  // Random traffic with at most one request per line in flight
  task automatic random_traffic(int count, int rate_percent);
    int issued;
    issued = 0;
    while (issued < count && !traffic_stop) begin
      @(negedge core_clk);
      for (int port = 0; port < PORTS && issued < count; port++) begin
        if (port_queue[port].size() >= 2 || $urandom_range(99, 0) >= rate_percent) continue;
        for (int attempt = 0; attempt < 6; attempt++) begin
          line_t line;
          line = traffic_pool[$urandom_range(traffic_pool.size() - 1, 0)];
          if (scoreboard.line_busy(line)) continue;
          void'(send(port, address_of(line), random_opcode(), 3'($urandom_range(7, 0))));
          issued++;
          break;
        end
      end
    end
  endtask

  task automatic test_random();
    int count;
    bit with_sleep;
    watchdog_cycles = 40000;
    if (!$value$plusargs("lookups=%d", count)) count = 8000;
    with_sleep = $test$plusargs("sleep");
    if (with_sleep) begin
      reg_write(REG_SLEEP_CTRL, 32'h0000_0401);
      reg_write(REG_PREDICT_CTRL, 32'h0004_0511);
    end
    receiver.done_delay_min = 1;
    receiver.done_delay_max = 6;
    gap_percent  = 20;
    traffic_stop = 1'b0;
    make_pool(traffic_pool, 3, 22);

    if (with_sleep) begin
      for (int chunk = 0; chunk < count / 150; chunk++) begin
        random_traffic(150, 50);
        if (chunk % 3 == 2) begin
          wait_quiet();
          cycles($urandom_range(60, 20));
        end
      end
    end
    else begin
      random_traffic(count, 70);
    end
    wait_quiet();
    gap_percent = 0;
    sweep(traffic_pool);
    if (scoreboard.directory.over_capacity_sets() != 0)
      fail($sformatf("%0d sets hold more than 16 valid lines", scoreboard.directory.over_capacity_sets()));
    reg_expect(REG_LOOKUPS, scoreboard.accepted);
    reg_expect(REG_EVICTIONS, scoreboard.evictions);
    $display("random: %0d back-invalidations checked", scoreboard.evictions);
  endtask

  // Queries every line of the pool so that the final state is checked
  task automatic sweep(ref line_t pool[$]);
    foreach (pool[index]) begin
      int port;
      port = index % PORTS;
      while (port_queue[port].size() > 4) @(negedge core_clk);
      void'(send(port, address_of(pool[index]), OP_QUERY, 3'(index % AGENTS)));
    end
    wait_quiet();
  endtask

  // ==========================================================================
  // Races
  // ==========================================================================

  task automatic test_races();
    int groups;
    watchdog_cycles = 40000;
    receiver.done_delay_min = 1;
    receiver.done_delay_max = 4;

    // Two or more ports on one line; sets never fill, so nothing is evicted
    make_pool(traffic_pool, 2, 8);
    groups = 0;
    while (groups < 1200) begin
      line_t line;
      int    members;
      @(negedge core_clk);
      if ($urandom_range(99, 0) < 40) continue;
      line = traffic_pool[$urandom_range(traffic_pool.size() - 1, 0)];
      if (scoreboard.line_busy(line)) continue;
      members = $urandom_range(4, 2);
      for (int member = 0; member < members; member++) begin
        int port;
        port = $urandom_range(PORTS - 1, 0);
        if (port_queue[port].size() > 6) port = (port + 1) % PORTS;
        void'(send(port, address_of(line), random_opcode(), 3'($urandom_range(7, 0))));
      end
      groups++;
    end
    wait_quiet();
    sweep(traffic_pool);
    $display("races: %0d groups, %0d batches without a fixed order, %0d lines left with more than one possible state",
             groups, scoreboard.unordered_batches, scoreboard.ambiguous_lines);

    test_blocked_allocation();
    test_eviction_race();
  endtask

  // A lookup to the victim, queued right behind the allocation that evicts
  // it, is applied only after the completion. Lookups held on lines evicted
  // just before fill the first queue entries, so the two requests meet in
  // every later entry.
  task automatic test_eviction_race();
    int          query[LANES];
    line_t       fewest[LANES];
    line_t       evicted[LANES][$];
    longint      release_edge;
    logic [7:0]  race_set;

    // Full blocker sets, each with one line of a single sharer
    for (int lane = 0; lane < LANES; lane++) begin
      fill_lane_set(lane, 8'h3D, lane % 16, 1);
      fewest[lane] = lane_lines[lane][lane % 16];
    end
    wait_quiet();

    for (int round = 0; round < 14; round++) begin
      int blockers;
      blockers = round / 2;
      for (int lane = 0; lane < LANES; lane++) begin
        race_set = ((lane + round) % 2 == 0 ? 8'hA6 : 8'h59) ^ 8'(round << 4);
        fill_lane_set(lane, race_set, (5 * lane + 7 * round) % 16, 1);
      end
      wait_quiet();

      // Evictions of the blocker set whose lines the blockers then wait for
      for (int channel = 0; channel < CHANNELS; channel++) receiver.done_hold[channel] = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        evicted[lane].delete();
        for (int index = 0; index < blockers; index++) begin
          line_t added;
          added = make_line(fresh_tag(), 8'h3D, lane);
          void'(send(lane, address_of(added), OP_READ_SHARED, 3'(lane)));
          evicted[lane].push_back(fewest[lane]);
          fewest[lane] = added;
        end
      end

      // The blockers enter once the queue is empty, so they take its lowest entries
      cycles(60);
      foreach (evicted[lane]) begin
        foreach (evicted[lane][index])
          void'(send(lane, address_of(evicted[lane][index]), OP_QUERY, 3'(index % AGENTS)));
      end
      cycles(30);

      for (int lane = 0; lane < LANES; lane++) begin
        race_set = ((lane + round) % 2 == 0 ? 8'hA6 : 8'h59) ^ 8'(round << 4);
        void'(send(lane, line_address(lane, race_set, fresh_tag()), OP_READ_SHARED, 3'(lane)));
        query[lane] = send(lane, address_of(lane_lines[lane][(5 * lane + 7 * round) % 16]), OP_QUERY, 3'(lane));
      end
      cycles(80);
      foreach (query[lane]) begin
        if (scoreboard.requests[query[lane]].done)
          fail($sformatf("lane %0d, %0d held lookups queued: victim's lookup finished before its completion",
                         lane, blockers));
      end
      release_edge = core_edge;
      for (int channel = 0; channel < CHANNELS; channel++) receiver.done_hold[channel] = 1'b0;
      wait_quiet();
      foreach (query[lane]) begin
        if (scoreboard.requests[query[lane]].result_edge <= release_edge || scoreboard.requests[query[lane]].hit)
          fail($sformatf("lane %0d, %0d held lookups queued: victim's lookup hit %0d at edge %0d, released at %0d",
                         lane, blockers, scoreboard.requests[query[lane]].hit,
                         scoreboard.requests[query[lane]].result_edge, release_edge));
      end
    end

    // The same with the victim's lookup in the first entry: a held lookup
    // keeps that entry while the allocation enters behind another held
    // lookup of its own set, and leaves before the victim's lookup arrives
    for (int round = 0; round < 2; round++) begin
      line_t held_line[LANES];
      line_t own_set_line[LANES];
      line_t victim_line[LANES];
      for (int lane = 0; lane < LANES; lane++) begin
        race_set = ((lane + round) % 2 == 0 ? 8'h7B : 8'h84);
        fill_lane_set(lane, race_set, (3 * lane + round) % 16, 1);
        own_set_line[lane] = lane_lines[lane][(3 * lane + round) % 16];
      end
      wait_quiet();

      // Two evictions per lane with completions held, the blocker set's first
      for (int channel = 0; channel < CHANNELS; channel++) receiver.done_hold[channel] = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        line_t added;
        added = make_line(fresh_tag(), 8'h3D, lane);
        void'(send(lane, address_of(added), OP_READ_SHARED, 3'(lane)));
        held_line[lane] = fewest[lane];
        fewest[lane]    = added;
      end
      cycles(40);
      for (int lane = 0; lane < LANES; lane++) begin
        race_set = ((lane + round) % 2 == 0 ? 8'h7B : 8'h84);
        victim_line[lane] = make_line(fresh_tag(), race_set, lane);
        void'(send(lane, address_of(victim_line[lane]), OP_READ_SHARED, 3'(lane)));
      end
      cycles(40);

      // Blocker in entry 0, then a held lookup of the race set and the allocation
      for (int lane = 0; lane < LANES; lane++) void'(send(lane, address_of(held_line[lane]), OP_QUERY, 3'(lane)));
      cycles(10);
      for (int lane = 0; lane < LANES; lane++) begin
        race_set = ((lane + round) % 2 == 0 ? 8'h7B : 8'h84);
        void'(send(lane, address_of(own_set_line[lane]), OP_QUERY, 3'(lane)));
        void'(send(lane, line_address(lane, race_set, fresh_tag()), OP_READ_SHARED, 3'(lane)));
      end
      cycles(10);

      // The blocker's completions, then the victim's lookup
      for (int channel = 0; channel < CHANNELS; channel++) receiver.done_allowance[channel] = 2;
      cycles(30);
      for (int lane = 0; lane < LANES; lane++)
        query[lane] = send(lane, address_of(victim_line[lane]), OP_QUERY, 3'(lane));
      cycles(10);
      for (int channel = 0; channel < CHANNELS; channel++) receiver.done_allowance[channel] = 2;
      cycles(80);
      foreach (query[lane]) begin
        if (scoreboard.requests[query[lane]].done)
          fail($sformatf("lane %0d, first entry: victim's lookup finished before its completion", lane));
      end
      release_edge = core_edge;
      for (int channel = 0; channel < CHANNELS; channel++) receiver.done_hold[channel] = 1'b0;
      wait_quiet();
      foreach (query[lane]) begin
        if (scoreboard.requests[query[lane]].result_edge <= release_edge || scoreboard.requests[query[lane]].hit)
          fail($sformatf("lane %0d, first entry: victim's lookup hit %0d at edge %0d, released at %0d", lane,
                         scoreboard.requests[query[lane]].hit, scoreboard.requests[query[lane]].result_edge,
                         release_edge));
      end
    end
  endtask

  // Same-set requests queued behind an allocation that cannot reserve a
  // back-invalidation entry
  task automatic test_blocked_allocation();
    line_t       fill_line;
    logic [39:0] x_line;
    logic [39:0] y_line;
    logic [39:0] z_line;
    int          blocked[4];
    int          other;
    int          issued;

    // Lines that stay valid
    y_line = line_address(0, 201, fresh_tag());
    z_line = line_address(0, 202, fresh_tag());
    x_line = line_address(0, 201, fresh_tag());
    build_line(3, y_line, 8'h20);
    build_line(6, z_line, 8'h08);
    wait_quiet();

    // Use up channel 0: its credits, then the sixteen queue entries
    receiver.credit_enable[0] = 1'b0;
    issued = 0;
    for (int index = 0; index < 16 + receiver.depth[0] + 16; index++) begin
      fill_line = make_line(fresh_tag(), 200, 0);
      void'(send(index % 2, address_of(fill_line), OP_READ_UNIQUE, 3'(index % AGENTS)));
      issued++;
    end
    while (scoreboard.outstanding_count() != 0 || !ports_idle()) @(negedge core_clk);
    cycles(30);
    if (receiver.received[0] != receiver.depth[0])
      fail($sformatf("channel 0 sent %0d messages on %0d credits", receiver.received[0], receiver.depth[0]));

    blocked[0] = send(3, x_line, OP_READ_UNIQUE, 3'd0);
    blocked[1] = send(3, x_line, OP_QUERY,       3'd2);
    blocked[2] = send(3, x_line, OP_READ_SHARED, 3'd1);
    blocked[3] = send(3, y_line, OP_QUERY,       3'd4);
    cycles(2);
    other = send(6, z_line, OP_QUERY, 3'd3);
    cycles(150);
    if (!scoreboard.requests[other].done) fail("lookup to another set waited behind a blocked allocation");
    foreach (blocked[index]) begin
      if (scoreboard.requests[blocked[index]].done)
        fail($sformatf("lookup %0d behind the blocked allocation finished before it", index));
    end

    receiver.credit_enable[0] = 1'b1;
    wait_quiet();
    if (scoreboard.requests[blocked[0]].hit || scoreboard.requests[blocked[0]].presence != 8'h00)
      fail("blocked READ_UNIQUE did not miss");
    if (scoreboard.requests[blocked[1]].presence != 8'h01) fail("QUERY overtook the READ_UNIQUE queued before it (R1)");
    if (scoreboard.requests[blocked[2]].presence != 8'h01) fail("READ_SHARED overtook the READ_UNIQUE queued before it");
    if (scoreboard.requests[blocked[3]].presence != 8'h20) fail("QUERY of the same set saw a wrong vector");
    expect_lookup(2, x_line, OP_QUERY, 3'd0, 1'b1, 8'h03);
  endtask

  // ==========================================================================
  // Sleep and wake
  // ==========================================================================

  int worst_wake_latency;

  task automatic note_wake_latency(int id, int limit, string what);
    int cycles_taken;
    cycles_taken = latency(id);
    if (cycles_taken > worst_wake_latency) worst_wake_latency = cycles_taken;
    if (cycles_taken > limit)
      fail($sformatf("%s: %0d cycles from acceptance to result, limit %0d", what, cycles_taken, limit));
  endtask

  task automatic test_sleep();
    logic [39:0] parked_line;
    logic [39:0] full_set[16];
    logic [39:0] neighbour;
    line_t       allocated[$];
    int          id;
    watchdog_cycles = 80000;
    worst_wake_latency = 0;
    test_predictor_levels();

    // Shortest interval, predictor off
    reg_write(REG_PREDICT_CTRL, 32'h0008_0810);
    reg_write(REG_SLEEP_CTRL, 32'h0000_0001);
    reg_expect(REG_SLEEP_CTRL, 32'h0000_0401);
    wait_asleep(32'hFFFF_FFFF);

    // Allocation into sleeping groups, then a parked lookup
    parked_line = line_address(1, 17, fresh_tag());
    expect_lookup(0, parked_line, OP_READ_SHARED, 3'd3, 1'b0, 8'h00);
    wait_asleep(lane_groups(1));
    id = send(1, parked_line, OP_QUERY, 3'd0);
    wait_done(id);
    if (scoreboard.requests[id].presence != 8'h08) fail("parked lookup returned a wrong vector");
    note_wake_latency(id, 13, "lookup parked on a sleeping group");
    if (latency(id) <= 9) fail("lookup to a sleeping group did not wait for a wake");

    // Reissue while an interval ends (R3)
    foreach (full_set[index]) begin
      full_set[index] = line_address(2, 40, fresh_tag());
      build_line(index % PORTS, full_set[index], 8'(1 << (index % AGENTS)));
    end
    neighbour = line_address(2, 41, fresh_tag());
    build_line(0, neighbour, 8'h10);
    wait_quiet();
    for (int offset = 0; offset < 24; offset++) begin
      wait_asleep(lane_groups(2));
      cycles(offset % 5);
      void'(send(1, neighbour, OP_QUERY, 3'd1));
      cycles(offset / 5);
      id = send(2, full_set[offset % 16], OP_QUERY, 3'd2);
      wait_done(id);
      note_wake_latency(id, 15, $sformatf("lookup parked behind a waking group, offset %0d", offset));
    end

    // Deferred writes racing the interval end (interface case 10)
    for (int offset = 0; offset < 20; offset++) begin
      line_t line;
      wait_asleep(lane_groups(3));
      cycles(offset);
      line = make_line(fresh_tag(), 60 + offset, 3);
      allocated.push_back(line);
      id = send(offset % PORTS, address_of(line), OP_READ_SHARED, 3'(offset % AGENTS));
      wait_done(id);
    end
    wait_quiet();

    // Burst of allocations into sleeping, empty groups (R2, R10)
    wait_asleep(lane_groups(5));
    for (int index = 0; index < 12; index++) begin
      line_t line;
      line = make_line(fresh_tag(), index < 8 ? 90 + index : 98, 5);
      allocated.push_back(line);
      void'(send(index % PORTS, address_of(line), OP_READ_SHARED, 3'($urandom_range(7, 0))));
    end
    wait_quiet();

    // Every allocation must have been written
    wait_asleep(lane_groups(3) | lane_groups(5));
    foreach (allocated[index]) begin
      id = send(index % PORTS, address_of(allocated[index]), OP_QUERY, 3'd0);
      wait_done(id);
      if (!scoreboard.requests[id].hit) fail($sformatf("allocation of %010h into a sleeping group was lost",
                                               address_of(allocated[index])));
    end
    wait_quiet();

    test_sleep_lanes();
    test_predictor();
    $display("sleep: worst lookup latency with a wake %0d cycles", worst_wake_latency);
  endtask

  // ==========================================================================
  // Occupancy and deferred writes on every lane
  // ==========================================================================

  // A set of the lane that holds no valid line
  function automatic line_t empty_set_line(int lane);
    for (int set = SETS - 1; set >= 0; set--) begin
      line_t line;
      line = make_line(fresh_tag(), set, lane);
      if (scoreboard.directory.set_for(line).valid_count() == 0) return line;
    end
    return make_line(fresh_tag(), 0, lane);
  endfunction

  // With no group needed the lookup takes 9 cycles, even with every group of
  // the lane asleep
  task automatic expect_no_wake(int lane, line_t line, string what);
    int id;
    wait_asleep(lane_groups(lane));
    id = send(lane, address_of(line), OP_QUERY, 3'd0);
    wait_done(id);
    if (latency(id) != 9)
      fail($sformatf("lane %0d set %0d, %s: %0d cycles with no group needed and every group asleep, expected 9",
                     lane, set_of(line), what, latency(id)));
  endtask

  function automatic void query_lines(ref line_t lines[$]);
    foreach (lines[index]) void'(send(lane_of(lines[index]), address_of(lines[index]), OP_QUERY, 3'(index % AGENTS)));
  endfunction

  // Lookups to sets that hold nothing wake no group. With an interval of 256
  // cycles a group woken by one of them is still awake when SLEEP_STATE is
  // read.
  task automatic check_no_needless_wakes(string what);
    logic [31:0] state;
    reg_write(REG_SLEEP_CTRL, 32'h0000_0801);
    wait_asleep(32'hFFFF_FFFF, 3000);
    for (int quarter = 0; quarter < 4; quarter++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int set = 64 * quarter; set < 64 * quarter + 64; set++) begin
          line_t line;
          line = make_line(fresh_tag(), set, lane);
          if (scoreboard.directory.set_for(line).valid_count() == 0)
            void'(send(lane, address_of(line), OP_QUERY, 3'(set % AGENTS)));
        end
      end
      wait_quiet();
      reg_read(REG_SLEEP_STATE, state);
      if (state != 32'h0)
        fail($sformatf("%s: SLEEP_STATE %08h after lookups to empty sets %0d to %0d", what, state, 64 * quarter,
                       64 * quarter + 63));
    end
  endtask

  // One line of every set of every lane, looked up four sets at a time with
  // its groups asleep. An empty set is given a line first. Before each batch
  // a lookup to a spare empty set writes an empty occupancy.
  task automatic check_occupied_sets();
    line_t probes[LANES][$];
    line_t spare[LANES];
    int    batches;
    reg_write(REG_SLEEP_CTRL, 32'h0000_0400);
    for (int lane = 0; lane < LANES; lane++) begin
      spare[lane] = empty_set_line(lane);
      for (int set = 0; set < SETS; set++) begin
        line_t        line;
        hts_set_model set_model;
        if (set == set_of(spare[lane])) continue;
        line      = make_line(fresh_tag(), set, lane);
        set_model = scoreboard.directory.set_for(line);
        if (set_model.valid_count() == 0) begin
          void'(send(lane, address_of(line), OP_READ_UNIQUE, 3'(set % AGENTS)));
        end
        else begin
          foreach (set_model.entries[tag]) begin
            line = make_line(tag, set, lane);
            break;
          end
        end
        probes[lane].push_back(line);
      end
    end
    wait_quiet();

    reg_write(REG_SLEEP_CTRL, 32'h0000_0401);
    wait_asleep(32'hFFFF_FFFF);
    batches = (probes[0].size() + 3) / 4;
    for (int batch = 0; batch < batches; batch++) begin
      for (int lane = 0; lane < LANES; lane++) void'(send(lane, address_of(spare[lane]), OP_QUERY, 3'd0));
      cycles(12);
      for (int lane = 0; lane < LANES; lane++) begin
        for (int index = 4 * batch; index < 4 * batch + 4 && index < probes[lane].size(); index++)
          void'(send(lane, address_of(probes[lane][index]), OP_QUERY, 3'(index % AGENTS)));
      end
      wait_quiet();
      cycles(40);
    end
  endtask

  // Allocations into sets whose first groups are full and asleep go to the
  // next group as deferred writes, ten per lane at once so that every entry
  // of the deferred-write store takes one
  task automatic check_deferred_bursts();
    line_t lines[$];
    reg_write(REG_SLEEP_CTRL, 32'h0000_0400);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 12; index++) begin
        for (int group = 1; group < GROUPS; group++) begin
          for (int set = 0; set < 10; set++) begin
            if (index < 4 * group) begin
              line_t line;
              line = make_line(fresh_tag(), 140 + 10 * group + set, lane);
              lines.push_back(line);
              void'(send(lane, address_of(line), OP_READ_UNIQUE, 3'((index + set) % AGENTS)));
            end
          end
        end
      end
    end
    wait_quiet();

    reg_write(REG_SLEEP_CTRL, 32'h0000_0401);
    for (int group = 0; group < GROUPS; group++) begin
      wait_asleep(32'hFFFF_FFFF);

      // A lookup that reads no group goes through the merge first
      for (int lane = 0; lane < LANES; lane++) void'(send(lane, line_address(lane, 139, fresh_tag()), OP_QUERY, 3'd0));
      wait_quiet();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int set = 0; set < 10; set++) begin
          line_t line;
          line = make_line(fresh_tag(), 140 + 10 * group + set, lane);
          lines.push_back(line);
          void'(send(lane, address_of(line), OP_READ_SHARED, 3'((lane + set) % AGENTS)));
        end
      end
      wait_quiet();
    end
    wait_asleep(32'hFFFF_FFFF);
    query_lines(lines);
    wait_quiet();
  endtask

  task automatic test_sleep_lanes();
    line_t       full_lines[$];
    line_t       burst_lines[$];
    line_t       freed_lines[$];
    logic [31:0] state;

    check_no_needless_wakes("sleep run");

    // Built with every group awake, so each set fills its ways in order
    reg_write(REG_SLEEP_CTRL, 32'h0000_0400);
    reg_read(REG_SLEEP_STATE, state);
    reg_expect(REG_SLEEP_STATE, 32'hFFFF_FFFF);
    for (int lane = 0; lane < LANES; lane++) begin
      line_t line;

      // Full set and one kept line
      for (int index = 0; index < 17; index++) begin
        line = make_line(fresh_tag(), index < 16 ? 230 : 236, lane);
        full_lines.push_back(line);
        void'(send(lane, address_of(line), OP_READ_SHARED, 3'(index % AGENTS)));
      end

      // Back-to-back allocations into eight sets
      for (int index = 0; index < 8; index++) begin
        line = make_line(fresh_tag(), 240 + index, lane);
        burst_lines.push_back(line);
        void'(send(lane, address_of(line), OP_READ_UNIQUE, 3'(lane)));
      end

      // Single lines freed by INVALIDATE and by EVICT, written last
      line = make_line(fresh_tag(), 237, lane);
      freed_lines.push_back(line);
      void'(send(lane, address_of(line), OP_READ_SHARED, 3'd2));
      void'(send(lane, address_of(line), OP_INVALIDATE, 3'd0));
      line = make_line(fresh_tag(), 238, lane);
      freed_lines.push_back(line);
      void'(send(lane, address_of(line), OP_READ_SHARED, 3'd3));
      void'(send(lane, address_of(line), OP_EVICT, 3'd3));
    end
    wait_quiet();

    // Empty and freed sets need no wake
    reg_write(REG_SLEEP_CTRL, 32'h0000_0401);
    wait_asleep(32'hFFFF_FFFF);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_no_wake(lane, make_line(fresh_tag(), 239, lane), "empty set");
      expect_no_wake(lane, freed_lines[2 * lane], "line freed by INVALIDATE");
      expect_no_wake(lane, freed_lines[2 * lane + 1], "line freed by EVICT");
    end

    // Every line found with its groups asleep
    query_lines(burst_lines);
    wait_quiet();
    wait_asleep(32'hFFFF_FFFF);
    query_lines(full_lines);
    wait_quiet();

    check_deferred_bursts();
    check_occupied_sets();
  endtask

  // ==========================================================================
  // Predictor levels
  // ==========================================================================

  localparam logic [5:0] TRAINED_REGION = 6'h19;
  localparam logic [5:0] OTHER_REGION   = 6'h26;

  line_t trained_lines[LANES][16];
  int    window_fill[AGENTS];
  int    window_hits[AGENTS][LANES];
  int    miss_count;

  function automatic logic [31:0] predict_setting(int window_exp, int threshold);
    return 32'h0004_0001 | (32'(window_exp) << 8) | (32'(threshold) << 4);
  endfunction

  // Region r is address bits 31:26, which are tag bits 14:9
  function automatic line_t miss_line(logic [5:0] region = TRAINED_REGION);
    miss_count++;
    return make_line({8'hA8, region, 9'(miss_count)}, 211 + (miss_count / LANES) % 4, miss_count % LANES);
  endfunction

  // Lookups of one agent go through the agent's own port
  function automatic int agent_lookup(int agent, line_t line);
    window_fill[agent]++;
    return send(agent, address_of(line), OP_QUERY, 3'(agent));
  endfunction

  // Every window but its last result in parallel, then the last results one
  // at a time. Two window ends of one macro in a cycle would write one row.
  task automatic close_windows(int window);
    for (int agent = 0; agent < AGENTS; agent++) begin
      while (window_fill[agent] < window - 1) void'(agent_lookup(agent, miss_line()));
    end
    wait_quiet();
    for (int agent = 0; agent < AGENTS; agent++) begin
      if (window_fill[agent] != window - 1)
        fail($sformatf("agent %0d: %0d results in a window of %0d", agent, window_fill[agent], window));
      wait_done(agent_lookup(agent, miss_line()));
      cycles(8);
      window_fill[agent] = 0;
    end
  endtask

  function automatic int expected_wakes(int agent, int window_exp, int threshold);
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      int level;
      level = window_hits[agent][lane] >> (window_exp - 5);
      if (level > 3) level = 3;
      if (level >= threshold) count++;
    end
    return count;
  endfunction

  // One lookup of the agent in the region, read WAKES after it
  task automatic count_wakes(int agent, logic [5:0] region, int expected, string what, inout logic [31:0] wakes);
    logic [31:0] now;
    wait_done(agent_lookup(agent, miss_line(region)));
    cycles(8);
    reg_read(REG_WAKES, now);
    if (now - wakes != expected)
      fail($sformatf("agent %0d, %s: %0d predictor wakes, expected %0d", agent, what, now - wakes, expected));
    wakes = now;
  endtask

  // Each agent restarts after an idle interval and reads its trained row
  task automatic check_restarts(int window_exp, int threshold);
    logic [31:0] wakes;
    reg_write(REG_PREDICT_CTRL, predict_setting(window_exp, threshold));
    reg_read(REG_WAKES, wakes);
    for (int agent = 0; agent < AGENTS; agent++) begin
      cycles(20);
      count_wakes(agent, TRAINED_REGION, expected_wakes(agent, window_exp, threshold),
                  $sformatf("window 2^%0d, threshold %0d", window_exp, threshold), wakes);
    end
  endtask

  // Hits of each agent on every lane, in one group per lane. Two agents share
  // each group in every phase, and over the first four phases each agent
  // hits every group of every lane once.
  task automatic train_agents(int phase, int window_exp);
    reg_write(REG_PREDICT_CTRL, predict_setting(window_exp, 1));
    for (int agent = 0; agent < AGENTS; agent++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int hits;
        int way;
        case (phase)
          0:       hits = 1 + (agent + lane) % 5;
          1:       hits = 2 + (agent + 3 * lane) % 7;
          2:       hits = 1 + (agent + 2 * lane) % 5;
          3:       hits = 1 + (agent + 3 * lane) % 5;
          default: hits = 1;
        endcase
        way = 4 * ((agent / 2 + lane + phase) % 4) + 2 * (phase % 2) + agent % 2;
        window_hits[agent][lane] = hits;
        repeat (hits) void'(agent_lookup(agent, trained_lines[lane][way]));
      end
    end
    close_windows(1 << window_exp);
  endtask

  task automatic test_predictor_levels();
    logic [31:0] wakes;
    miss_count = 0;
    foreach (window_fill[agent]) window_fill[agent] = 0;
    reg_write(REG_SLEEP_CTRL, 32'h0000_0400);
    reg_write(REG_PREDICT_CTRL, predict_setting(5, 1));

    // Sixteen lines in one set of each lane, filled in way order from the
    // lane's port, two by each agent
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 16; index++) begin
        trained_lines[lane][index] = make_line({8'hA7, TRAINED_REGION, 9'(16 * lane + index)}, 210, lane);
        void'(send(lane, address_of(trained_lines[lane][index]), OP_READ_SHARED, 3'(index % AGENTS)));
        window_fill[index % AGENTS]++;
      end
    end
    close_windows(32);

    // Levels 1 to 3 over 32 results, then 1 to 3 over 64, then the other groups
    train_agents(0, 5);
    for (int threshold = 1; threshold <= 3; threshold++) check_restarts(5, threshold);
    train_agents(1, 6);
    for (int threshold = 1; threshold <= 3; threshold++) check_restarts(6, threshold);
    train_agents(2, 5);
    check_restarts(5, 1);
    train_agents(3, 5);
    check_restarts(5, 1);

    // Rows are kept per region
    reg_read(REG_WAKES, wakes);
    for (int agent = 0; agent < AGENTS; agent++) begin
      count_wakes(agent, OTHER_REGION, 0, "untrained region", wakes);
      count_wakes(agent, TRAINED_REGION, expected_wakes(agent, 5, 1), "back to the trained region", wakes);
    end

    // One hit per lane over 64 results is level 0
    train_agents(4, 6);
    check_restarts(6, 1);
    wait_quiet();
  endtask

  // A trained agent that restarts makes the predictor wake groups (R12)
  task automatic test_predictor();
    logic [39:0] trained[4];
    logic [39:0] elsewhere;
    logic [31:0] wakes_before;
    logic [31:0] wakes_after;
    int          id;

    reg_write(REG_PREDICT_CTRL, 32'h0004_0511);
    foreach (trained[index]) begin
      trained[index] = line_address(6, 120 + index, {8'h3C, 6'h2A, 9'(index)});
      build_line(4, trained[index], 8'h20);
    end
    for (int index = 0; index < 96; index++) void'(send(4, trained[index % 4], OP_QUERY, 3'd5));
    wait_quiet();

    // Restart after an idle interval
    wait_asleep(lane_groups(6));
    reg_read(REG_WAKES, wakes_before);
    id = send(4, trained[0], OP_QUERY, 3'd5);
    wait_done(id);
    cycles(10);
    reg_read(REG_WAKES, wakes_after);
    if (wakes_after == wakes_before) fail("predictor made no wake request when a trained agent restarted");

    // Restart by a change of region
    wait_asleep(lane_groups(6));
    elsewhere = line_address(7, 130, {8'h3C, 6'h15, 9'd0});
    lookup(4, elsewhere, OP_QUERY, 3'd5);
    reg_read(REG_WAKES, wakes_before);
    id = send(4, trained[1], OP_QUERY, 3'd5);
    wait_done(id);
    cycles(10);
    reg_read(REG_WAKES, wakes_after);
    if (wakes_after == wakes_before) fail("predictor made no wake request when a trained agent changed region");

    // Disabled predictor
    reg_write(REG_PREDICT_CTRL, 32'h0004_0510);
    wait_asleep(lane_groups(6));
    reg_read(REG_WAKES, wakes_before);
    id = send(4, trained[2], OP_QUERY, 3'd5);
    wait_done(id);
    cycles(10);
    reg_read(REG_WAKES, wakes_after);
    if (wakes_after != wakes_before) fail("predictor made wake requests while PREDICT_EN was clear");
    if (latency(id) <= 9) fail("lookup to a sleeping group did not wait for a wake");
    wait_quiet();
  endtask

  // ==========================================================================
  // Parity
  // ==========================================================================

  // The target lands in the given group behind four filler lines per group
  task automatic parity_case(int lane, int set, int flip_bit, logic [2:0] opcode, logic [2:0] agent,
                             bit hold_completions = 1'b0, int group = 0);
    line_t       target;
    line_t       stored;
    line_t       recovery[$];
    line_t       others[3];
    line_t       fillers[$];
    int          flips_before;
    int          id;
    logic [7:0]  after;
    logic [22:0] tag;

    for (int index = 0; index < 4 * group; index++) begin
      fillers.push_back(make_line(fresh_tag(), set, lane));
      void'(send(lane, address_of(fillers[index]), OP_READ_SHARED, 3'(index % AGENTS)));
    end
    wait_quiet();
    tag    = 23'h5A_0000 | 23'(fresh_tag());
    target = make_line(tag, set, lane);
    build_line(lane, address_of(target), 8'h05);
    foreach (others[index]) begin
      others[index] = make_line(fresh_tag(), set, lane);
      build_line(lane, address_of(others[index]), 8'(1 << (index + 4)));
    end
    wait_quiet();

    // Flip one stored bit of the target's entry
    flips_before = hts_fault_pkg::flip_count;
    hts_fault_pkg::flip_path   = "";
    hts_fault_pkg::flip_by_tag = 1'b1;
    hts_fault_pkg::flip_tag    = tag;
    hts_fault_pkg::flip_row    = set;
    hts_fault_pkg::flip_bit    = flip_bit;
    hts_fault_pkg::flip_sequence++;
    cycles(1);
    if (hts_fault_pkg::flip_count != flips_before + 1) begin
      fail($sformatf("parity case lane %0d set %0d: %0d entries flipped, expected 1", lane, set,
                     hts_fault_pkg::flip_count - flips_before));
      return;
    end

    stored = target;
    if (flip_bit < TAG_W) stored[11 + flip_bit] = ~stored[11 + flip_bit];
    parity_recovery_lines(stored, recovery);
    scoreboard.parity_expected = recovery;
    after = opcode_can_allocate(opcode) ? 8'(1 << agent) : 8'h00;

    receiver.done_hold[slice_of(target)] = hold_completions;
    id = send((lane + 1) % PORTS, address_of(target), opcode, agent);
    scoreboard.requests[id].parity_expected = 1'b1;
    scoreboard.requests[id].parity_after    = after;

    // A recovery line stays out of reach until its message completes
    if (hold_completions) begin
      int neighbour_id;
      cycles(2);
      neighbour_id = send((lane + 2) % PORTS, address_of(recovery[5]), OP_QUERY, 3'd0);
      cycles(80);
      if (scoreboard.requests[neighbour_id].done) fail("lookup to a parity recovery line finished before its message completed");
      receiver.done_hold[slice_of(target)] = 1'b0;
      wait_done(neighbour_id);
    end
    wait_done(id);
    if (!scoreboard.requests[id].hit || scoreboard.requests[id].presence != 8'hFF)
      fail($sformatf("parity error in bit %0d: result hit %0d presence %02h, expected FF", flip_bit,
                     scoreboard.requests[id].hit, scoreboard.requests[id].presence));
    wait_quiet();
    if (scoreboard.parity_expected.size() != 0) begin
      fail($sformatf("parity error in bit %0d: %0d of the 24 back-invalidations missing, first %010h", flip_bit,
                     scoreboard.parity_expected.size(), address_of(scoreboard.parity_expected[0])));
      scoreboard.parity_expected.delete();
    end

    // Reading agent kept, other lines untouched
    expect_lookup(lane, address_of(target), OP_QUERY, 3'd0, after != 8'h00, after);
    foreach (others[index])
      expect_lookup(lane, address_of(others[index]), OP_QUERY, 3'd0, 1'b1, 8'(1 << (index + 4)));
    sweep(fillers);
  endtask

  task automatic test_parity();
    logic [2:0] opcodes[6];
    int         cases;
    watchdog_cycles = 60000;
    parity_case(1, 30, 5,  OP_READ_SHARED, 3'd4);
    parity_case(2, 31, 25, OP_READ_SHARED, 3'd4);
    parity_case(5, 32, 31, OP_QUERY,       3'd1, 1'b1);
    parity_case(7, 33, 22, OP_READ_UNIQUE, 3'd6);
    parity_case(0, 34, 27, OP_EVICT,       3'd0);
    cases = 5;

    // Every group of every lane, each lane with opcodes that allocate and
    // opcodes that only free the erroneous way
    opcodes = '{OP_QUERY, OP_READ_SHARED, OP_INVALIDATE, OP_READ_UNIQUE, OP_EVICT, 3'd6};
    for (int lane = 0; lane < LANES; lane++) begin
      for (int group = 0; group < GROUPS; group++) begin
        int set;
        set = 128 + (lane * 29 + group * 67) % 128;
        parity_case(lane, set, (lane * 11 + group * 7) % 32, opcodes[(lane + group) % 6], 3'((lane + group) % AGENTS),
                    group == 1 && lane % 3 == 0, group);
        cases++;
      end
    end
    reg_expect(REG_PARITY_ERRORS, cases);
    reg_expect(REG_ERRORS, 32'h20, 32'h20);
    reg_write(REG_ERRORS, 32'h20);
    reg_expect(REG_ERRORS, 32'h00, 32'h20);
    reg_write(REG_PARITY_ERRORS, 32'h0);
    reg_expect(REG_PARITY_ERRORS, 32'd0);
  endtask

  // ==========================================================================
  // Credits
  // ==========================================================================

  task automatic test_credits();
    line_t       full[16];
    line_t       victim;
    int          id_query;
    int          id_read;
    int          id_other;
    longint      release_edge;
    logic [39:0] other_line;
    int          evictions_before;
    watchdog_cycles = 40000;

    // No credits: allocations stall and nothing is lost
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 16 + 14; index++)
        void'(send((lane + index) % PORTS, line_address(lane, 50 + lane, fresh_tag()), OP_READ_SHARED,
                   3'($urandom_range(7, 0))));
    end
    cycles(600);
    if (scoreboard.eviction_log.size() != 0) fail("back-invalidation sent without a credit");
    if (scoreboard.outstanding_count() == 0 && ports_idle()) fail("allocations did not stall without credits");
    for (int channel = 0; channel < CHANNELS; channel++) receiver.owed[channel] += 8;
    wait_quiet();
    if (scoreboard.evictions != LANES * 14)
      fail($sformatf("%0d back-invalidations, expected %0d", scoreboard.evictions, LANES * 14));

    // Completion held: lookups to the evicted line wait for it (interface case 14)
    foreach (full[index]) begin
      full[index] = make_line(fresh_tag(), 70, 2);
      build_line(index % PORTS, address_of(full[index]), index == 6 ? 8'h10 : 8'h03);
    end
    wait_quiet();
    receiver.done_hold[2] = 1'b1;
    victim = full[6];
    lookup(1, line_address(2, 70, fresh_tag()), OP_READ_SHARED, 3'd0);
    for (int waited = 0; scoreboard.state(victim) != 8'h00; waited++) begin
      @(negedge core_clk);
      if (waited > 200) begin
        fail("line with the fewest sharers was not evicted");
        break;
      end
    end
    other_line = address_of(full[0]) + 40'h200;
    build_line(2, other_line, 8'h02);
    id_query = send(1, address_of(victim), OP_QUERY, 3'd2);
    id_read  = send(5, address_of(victim), OP_READ_SHARED, 3'd3);
    cycles(3);
    id_other = send(2, other_line, OP_QUERY, 3'd1);
    cycles(80);
    if (!scoreboard.requests[id_other].done) fail("lookup to another set waited for a held completion");
    if (scoreboard.requests[id_query].done || scoreboard.requests[id_read].done)
      fail("lookup to an evicted line finished before its back-invalidation completed");
    release_edge = core_edge;
    receiver.done_hold[2] = 1'b0;
    wait_quiet();
    if (scoreboard.requests[id_query].result_edge <= release_edge || scoreboard.requests[id_read].result_edge <= release_edge)
      fail("lookup to an evicted line finished before its back-invalidation completed");

    // Credit overflow on each channel alone
    reg_expect(REG_ERRORS, 32'h0, 32'hF);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic [31:0] own;
      own = 32'h1 << channel;
      receiver.extra_credits[channel] = 16;
      cycles(40);
      reg_expect(REG_ERRORS, own, 32'hF);
      reg_write(REG_ERRORS, ~own & 32'hF);
      reg_expect(REG_ERRORS, own, 32'hF);
      reg_write(REG_ERRORS, own);
      reg_expect(REG_ERRORS, 32'h0, 32'hF);
    end

    // Every channel still works
    evictions_before = scoreboard.evictions;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 17; index++)
        void'(send((lane + index) % PORTS, line_address(lane, 80, fresh_tag()), OP_READ_UNIQUE, 3'(index % AGENTS)));
    end
    wait_quiet();
    if (scoreboard.evictions != evictions_before + LANES)
      fail($sformatf("%0d back-invalidations after the overflow, expected %0d", scoreboard.evictions - evictions_before,
                     LANES));
    sweep_tracked();
  endtask

  // Queries every line that the bench has touched
  task automatic sweep_tracked();
    line_t found[$];
    scoreboard.tracked_lines(found);
    sweep(found);
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  task automatic config_write_check(logic [11:0] offset, logic [31:0] data);
    logic [31:0] expected;
    reg_write(offset, data);
    void'(registers.local_value(offset, expected));
    reg_expect(offset, expected);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] wakes;
    line_t       full[16];
    watchdog_cycles = 30000;

    // Reset values
    reg_expect(REG_ID,            ID_VALUE);
    reg_expect(REG_SLEEP_CTRL,    registers.sleep_ctrl());
    reg_expect(REG_PREDICT_CTRL,  registers.predict_ctrl());
    reg_expect(REG_STATUS,        32'h0000_00F1);
    reg_expect(REG_PARITY_ERRORS, 32'h0);
    reg_expect(REG_EVICTIONS,     32'h0);
    reg_expect(REG_LOOKUPS,       32'h0);
    reg_expect(REG_ERRORS,        32'h0);
    reg_expect(REG_WAKES,         32'h0);
    reg_expect(REG_SLEEP_STATE,   32'hFFFF_FFFF);
    if (ahb.last_data_waits > 16)
      fail($sformatf("core-domain read took %0d wait states, limit 16", ahb.last_data_waits));

    // Configuration fields and their clamps
    config_write_check(REG_SLEEP_CTRL, 32'h0000_0300);
    config_write_check(REG_SLEEP_CTRL, 32'hFFFF_FFFF);
    config_write_check(REG_SLEEP_CTRL, 32'h0000_0C00);
    config_write_check(REG_SLEEP_CTRL, 32'h0000_0A01);
    config_write_check(REG_PREDICT_CTRL, 32'h0000_0000);
    config_write_check(REG_PREDICT_CTRL, 32'hFFFF_FFFF);
    config_write_check(REG_PREDICT_CTRL, 32'h0009_0720);
    config_write_check(REG_PREDICT_CTRL, 32'h0003_0D11);
    config_write_check(REG_PREDICT_CTRL, 32'h0008_0811);
    reg_expect(REG_SLEEP_CTRL,   32'h0000_0A01);
    reg_expect(REG_PREDICT_CTRL, 32'h0008_0811);

    // Word access only, mapped offsets only
    reg_expect_error(1'b0, REG_ID,         3'b000);
    reg_expect_error(1'b0, REG_LOOKUPS,    3'b001);
    reg_expect_error(1'b1, REG_SLEEP_CTRL, 3'b000);
    reg_expect_error(1'b1, REG_SLEEP_CTRL, 3'b001);
    reg_expect_error(1'b0, REG_STATUS,     3'b011);
    reg_expect(REG_SLEEP_CTRL, 32'h0000_0A01);
    reg_expect_error(1'b0, 12'h028, 3'b010);
    reg_expect_error(1'b1, 12'h028, 3'b010);
    reg_expect_error(1'b0, 12'h100, 3'b010);
    reg_expect_error(1'b1, 12'hFFC, 3'b010);
    reg_expect_error(1'b0, 12'h006, 3'b010);
    reg_expect(REG_SLEEP_CTRL, 32'h0000_0A01);

    // Read-only registers refuse writes
    reg_expect_error(1'b1, REG_ID,          3'b010);
    reg_expect_error(1'b1, REG_STATUS,      3'b010);
    reg_expect_error(1'b1, REG_SLEEP_STATE, 3'b010);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'h0000_00F1);

    // LOOKUPS
    for (int index = 0; index < 10; index++)
      void'(send(index % PORTS, line_address(index % LANES, 9, fresh_tag()), index == 4 ? 3'd6 : OP_QUERY, 3'd0));
    wait_quiet();
    reg_expect(REG_LOOKUPS, 32'd10);
    reg_write(REG_LOOKUPS, 32'h0);
    reg_expect(REG_LOOKUPS, 32'h0);

    // EVICTIONS
    foreach (full[index]) void'(send(index % PORTS, line_address(3, 77, fresh_tag()), OP_READ_SHARED, 3'd1));
    for (int index = 0; index < 3; index++)
      void'(send(index % PORTS, line_address(3, 77, fresh_tag()), OP_READ_SHARED, 3'd2));
    wait_quiet();
    reg_expect(REG_EVICTIONS, 32'd3);
    reg_write(REG_EVICTIONS, 32'h1234);
    reg_expect(REG_EVICTIONS, 32'h0);
    reg_expect(REG_LOOKUPS, 32'd19);

    // ERRORS is write-one-to-clear
    reg_expect(REG_ERRORS, 32'h10);
    reg_write(REG_ERRORS, 32'h0);
    reg_expect(REG_ERRORS, 32'h10);
    reg_write(REG_ERRORS, 32'h2F);
    reg_expect(REG_ERRORS, 32'h10);
    reg_write(REG_ERRORS, 32'h10);
    reg_expect(REG_ERRORS, 32'h00);

    // WAKES and PARITY_ERRORS clear on any write
    reg_write(REG_WAKES, 32'hFFFF_FFFF);
    reg_read(REG_WAKES, wakes);
    if (wakes > 32'd8) fail($sformatf("WAKES reads %0d just after a clearing write", wakes));
    reg_write(REG_PARITY_ERRORS, 32'h1);
    reg_expect(REG_PARITY_ERRORS, 32'h0);

    // Configuration reaches the core: a short interval makes groups sleep
    reg_write(REG_PREDICT_CTRL, 32'h0008_0810);
    reg_write(REG_SLEEP_CTRL, 32'h0000_0401);
    wait_asleep(32'hFFFF_FFFF, 400);

    // Clearing SLEEP_EN wakes every group
    reg_write(REG_SLEEP_CTRL, 32'h0000_0400);
    reg_read(REG_SLEEP_STATE, value);
    reg_expect(REG_SLEEP_STATE, 32'hFFFF_FFFF);
    sweep_tracked();
    cycles(100);
    reg_expect(REG_SLEEP_STATE, 32'hFFFF_FFFF);
    reg_expect(REG_LOOKUPS, scoreboard.accepted - 10);
  endtask

  // ==========================================================================
  // MBIST
  // ==========================================================================

  // Entry 2, hold 8, march 1,536 and flush 8 cycles, from the first edge
  // that samples mbist_mode high with nothing outstanding
  localparam int MBIST_CYCLES = 1554;

  // Without traffic the caller has waited for quiet, so the entry takes no
  // drain and mbist_done must rise exactly MBIST_CYCLES after mbist_mode
  task automatic run_mbist(bit expect_fail, string fault = "no fault", bit with_traffic = 1'b1);
    longint rise_edge;
    longint fall_edge;
    longint duration;
    int     waited;
    @(negedge core_clk);
    mbist_mode          = 1'b1;
    rise_edge           = core_edge + 1;
    no_handshake_from   = rise_edge + 3;
    no_handshake_to     = 64'sh7FFF_FFFF_FFFF_FFFF;
    no_handshake_reason = "during MBIST";
    if (with_traffic) keep_ports_busy(1);
    waited = 0;
    while (mbist_done !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (invalidate_active !== '1) fail("invalidate_active fell during MBIST");
      if (waited > 8000) begin
        fail("mbist_done did not rise");
        break;
      end
    end
    duration = core_edge - rise_edge;
    if (waited > 2048) fail($sformatf("mbist_done rose %0d cycles after mbist_mode, limit 2048", waited));
    $display("mbist: done %0d cycles after mbist_mode rose, fail %0d", duration, mbist_fail);
    if (duration < MBIST_CYCLES)
      fail($sformatf("mbist_done rose %0d cycles after mbist_mode, before the %0d of a run", duration, MBIST_CYCLES));
    else if (!with_traffic && duration != MBIST_CYCLES)
      fail($sformatf("mbist_done rose %0d cycles after mbist_mode on a quiet entry, expected %0d", duration,
                     MBIST_CYCLES));
    if (scoreboard.outstanding_count() != 0) fail("lookups accepted before MBIST had no result when it ended");
    if (mbist_fail !== expect_fail) fail($sformatf("%s: mbist_fail %0d, expected %0d", fault, mbist_fail, expect_fail));
    reg_expect(REG_STATUS, {29'b0, expect_fail, 2'b11}, 32'h7);
    cycles(40);
    if (mbist_done !== 1'b1 || mbist_fail !== expect_fail) fail("MBIST result did not hold while mbist_mode stayed high");
    mbist_mode      = 1'b0;
    fall_edge       = core_edge + 1;
    no_handshake_to = fall_edge;
    cycles(4);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) fail("mbist_done or mbist_fail still high after mbist_mode fell");
    scoreboard.clear_all();
    wait_design_ready();
  endtask

  // A march stopped once mbist_fail rises. The arrays are then undefined, so
  // the fault is removed and a core reset follows.
  task automatic mbist_until_fail(string fault);
    int waited;
    @(negedge core_clk);
    mbist_mode          = 1'b1;
    no_handshake_from   = core_edge + 4;
    no_handshake_to     = 64'sh7FFF_FFFF_FFFF_FFFF;
    no_handshake_reason = "during MBIST";
    waited = 0;
    while (mbist_fail !== 1'b1 && mbist_done !== 1'b1 && waited < 2100) begin
      @(negedge core_clk);
      waited++;
    end
    if (mbist_fail !== 1'b1) fail($sformatf("%s: mbist_fail did not rise", fault));
    hts_fault_pkg::stuck_enable = 1'b0;
    mbist_mode = 1'b0;
    core_reset(8, 1'b0);
  endtask

  function automatic string macro_path(int bits, int which);
    int seen;
    seen = 0;
    foreach (hts_fault_pkg::macro_paths[index]) begin
      if (hts_fault_pkg::macro_bits[index] == bits) begin
        if (seen == which) return hts_fault_pkg::macro_paths[index];
        seen++;
      end
    end
    return "";
  endfunction

  task automatic test_mbist();
    line_t filled[$];
    watchdog_cycles = 100000;
    if (hts_fault_pkg::macro_paths.size() != 34)
      fail($sformatf("%0d macros found, expected 34", hts_fault_pkg::macro_paths.size()));

    // Entries to be cleared, then every group asleep (R8)
    reg_write(REG_PREDICT_CTRL, 32'h0008_0810);
    reg_write(REG_SLEEP_CTRL, 32'h0000_0401);
    for (int index = 0; index < 48; index++) begin
      line_t line;
      line = make_line(fresh_tag(), 20 + index, index % LANES);
      filled.push_back(line);
      void'(send(index % PORTS, address_of(line), OP_READ_SHARED, 3'(index % AGENTS)));
    end
    wait_quiet();
    wait_asleep(32'hFFFF_FFFF);

    // Lookups in flight when MBIST is entered
    for (int index = 0; index < 16; index++) void'(send(index % PORTS, address_of(filled[index]), OP_QUERY, 3'd0));
    cycles(2);
    run_mbist(1'b0);
    wait_quiet();

    // Occupancy cleared with the arrays
    check_no_needless_wakes("after MBIST");
    sweep(filled);
    foreach (filled[index]) begin
      if (scoreboard.state(filled[index]) != 8'h00) fail("entry still valid after MBIST");
    end

    // Stuck bits in an entry macro and in a predictor macro
    hts_fault_pkg::stuck_path   = macro_path(128, 5);
    hts_fault_pkg::stuck_bit    = 37;
    hts_fault_pkg::stuck_value  = 1'b0;
    hts_fault_pkg::stuck_enable = 1'b1;
    $display("mbist: bit 37 stuck at 0 in %s", hts_fault_pkg::stuck_path);
    run_mbist(1'b1);
    hts_fault_pkg::stuck_path   = macro_path(64, 1);
    hts_fault_pkg::stuck_bit    = 60;
    hts_fault_pkg::stuck_value  = 1'b1;
    $display("mbist: bit 60 stuck at 1 in %s", hts_fault_pkg::stuck_path);
    run_mbist(1'b1);
    hts_fault_pkg::stuck_enable = 1'b0;
    wait_quiet();

    // A cell of the last row that fails only the falling write of the down
    // element, so that only the final read sees it
    hts_fault_pkg::transition_path   = macro_path(128, 22);
    hts_fault_pkg::transition_row    = SETS - 1;
    hts_fault_pkg::transition_bit    = 93;
    hts_fault_pkg::transition_enable = 1'b1;
    run_mbist(1'b1, $sformatf("transition fault in %s", hts_fault_pkg::transition_path), 1'b0);
    hts_fault_pkg::transition_enable = 1'b0;

    // A stuck bit in each macro alone, every collar's compare
    foreach (hts_fault_pkg::macro_paths[index]) begin
      hts_fault_pkg::stuck_path   = hts_fault_pkg::macro_paths[index];
      hts_fault_pkg::stuck_bit    = (index * 37 + 5) % hts_fault_pkg::macro_bits[index];
      hts_fault_pkg::stuck_value  = index % 2 == 0;
      hts_fault_pkg::stuck_enable = 1'b1;
      mbist_until_fail($sformatf("bit %0d stuck at %0d in %s", hts_fault_pkg::stuck_bit, hts_fault_pkg::stuck_value,
                                 hts_fault_pkg::stuck_path));
    end
    run_mbist(1'b0);

    // Normal operation afterwards
    for (int index = 0; index < 32; index++)
      void'(send(index % PORTS, address_of(filled[index]), OP_READ_UNIQUE, 3'(index % AGENTS)));
    wait_quiet();
    sweep(filled);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Keeps every port offering in every cycle
  task automatic keep_ports_busy(int depth);
    for (int port = 0; port < PORTS; port++) begin
      while (port_queue[port].size() < depth) begin
        line_t line;
        line = make_line(fresh_tag(), $urandom_range(SETS - 1, 0), $urandom_range(LANES - 1, 0));
        void'(send(port, address_of(line), OP_READ_SHARED, 3'(port)));
      end
    end
  endtask

  // Core reset alone, held for the given cycles. E1 is the first edge that
  // samples core_rst_n low. Results and messages up to E3 are still checked,
  // and lookups accepted at E1 and E2 are cancelled with the rest.
  int accepted_at_release;

  task automatic core_reset(int hold_cycles, bit access_during);
    longint first_edge;
    longint release_edge;
    int     waited;
    @(negedge core_clk);
    core_rst_n          = 1'b0;
    first_edge          = core_edge + 1;
    no_handshake_from   = first_edge + 2;
    no_handshake_to     = 64'sh7FFF_FFFF_FFFF_FFFF;
    no_handshake_reason = "while the core is in reset";
    for (int step = 1; step <= 3; step++) begin
      @(negedge core_clk);
      $display("core reset E%0d: lookup_ready %02h result_valid %02h invalidate_valid %01h invalidate_active %01h",
               step + 1, lookup_ready, result_valid, invalidate_valid, invalidate_active);
    end
    scoreboard.cancel_all(first_edge + 2);
    fork
      begin
        for (int held = 3; held < hold_cycles; held++) begin
          if (result_valid !== '0 || invalidate_valid !== '0 || invalidate_active !== '0 || lookup_ready !== '0)
            fail($sformatf("E%0d of core reset: result_valid %02h invalidate_valid %01h invalidate_active %01h lookup_ready %02h",
                           held + 1, result_valid, invalidate_valid, invalidate_active, lookup_ready));
          @(negedge core_clk);
        end
      end
      begin
        if (access_during) begin
          // Outside the four fabric cycles around the reset edge
          cycles(12);
          reg_expect_error(1'b0, REG_STATUS, 3'b010);
          reg_write(REG_PREDICT_CTRL, 32'h0008_0810);
          reg_expect(REG_SLEEP_CTRL, 32'h0000_0401);
        end
      end
    join

    accepted_at_release = scoreboard.accepted;
    core_rst_n      = 1'b1;
    release_edge    = core_edge + 1;
    no_handshake_to = release_edge + 2;
    waited = 0;
    while (lookup_ready !== '1 || invalidate_active !== '1) begin
      @(negedge core_clk);
      waited++;
      if (waited == 300) fail("lookup_ready or invalidate_active not high 300 cycles after core_rst_n rose");
      if (waited > 3000) break;
    end
  endtask

  task automatic test_resets();
    int          accepted_after_reset;
    int          evictions_after_reset;
    int          id;
    logic [31:0] value;
    logic [39:0] probe;
    watchdog_cycles = 40000;

    reg_write(REG_SLEEP_CTRL, 32'h0000_0401);
    receiver.done_delay_min = 4;
    receiver.done_delay_max = 24;
    make_pool(traffic_pool, 2, 20);

    // Core reset alone, in mid-traffic, with credits and completions
    // outstanding; a configuration write lands while the core is in reset
    traffic_stop = 1'b0;
    fork
      random_traffic(1000000, 90);
    join_none
    cycles(400);
    keep_ports_busy(4);
    receiver.pulse_while_inactive = 1'b1;
    core_reset(48, 1'b1);
    receiver.pulse_while_inactive = 1'b0;
    accepted_after_reset  = accepted_at_release;
    evictions_after_reset = scoreboard.evictions;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (receiver.resets[channel] == 0) fail($sformatf("channel %0d saw no fall of invalidate_active", channel));
    end
    reg_expect(REG_STATUS, 32'h0000_00F1);
    cycles(600);
    traffic_stop = 1'b1;
    wait_quiet();
    if (scoreboard.evictions == evictions_after_reset) fail("no back-invalidation after the core reset");
    reg_expect(REG_ERRORS, 32'h0, 32'hF);

    // Configuration still applies after the core reset (R11)
    reg_expect(REG_SLEEP_CTRL, 32'h0000_0401);
    reg_expect(REG_PREDICT_CTRL, 32'h0008_0810);
    probe = line_address(0, 250, fresh_tag());
    lookup(0, probe, OP_READ_SHARED, 3'd1);
    cycles(150);
    id = send(0, probe, OP_QUERY, 3'd0);
    wait_done(id);
    if (latency(id) <= 9)
      fail("lookup after 150 idle cycles found its group awake: the interval set before the core reset was lost");
    reg_expect(REG_LOOKUPS, scoreboard.accepted - accepted_after_reset);

    // AHB reset alone, in mid-traffic
    traffic_stop = 1'b0;
    fork
      random_traffic(1000000, 60);
    join_none
    cycles(100);
    @(negedge ahb_clk);
    ahb_rst_n = 1'b0;
    repeat (3) @(negedge ahb_clk);
    for (int index = 0; index < 3; index++) begin
      if (ahb_hreadyout !== 1'b1) fail("ahb_hreadyout low while the AHB reset is asserted");
      @(negedge ahb_clk);
    end
    ahb_rst_n = 1'b1;
    registers.reset();

    // Access in the first cycle after the AHB reset
    reg_expect(REG_SLEEP_CTRL, 32'h0000_0A01);
    reg_expect(REG_PREDICT_CTRL, 32'h0008_0811);
    reg_read(REG_LOOKUPS, value);
    cycles(200);
    traffic_stop = 1'b1;
    wait_quiet();

    // Defaults reach the core: a group stays awake over 150 idle cycles
    probe = line_address(1, 251, fresh_tag());
    lookup(1, probe, OP_READ_SHARED, 3'd1);
    cycles(150);
    id = send(1, probe, OP_QUERY, 3'd0);
    wait_done(id);
    if (latency(id) > 9)
      fail($sformatf("after the AHB reset a lookup 150 idle cycles after its allocation took %0d cycles", latency(id)));

    // Lookups offered in every cycle around reset entry and from the first
    // cycle after it
    keep_ports_busy(3);
    core_reset(8, 1'b0);
    keep_ports_busy(2);
    reg_expect(REG_STATUS, 32'h0000_00F1);
    wait_quiet();
    sweep(traffic_pool);
  endtask

  // ==========================================================================
  // Latency
  // ==========================================================================

  task automatic test_latency();
    int          worst;
    int          wakes_seen;
    int          id;
    logic [39:0] lines[LANES];
    watchdog_cycles = 30000;

    // Groups awake
    reg_write(REG_PREDICT_CTRL, 32'h0008_0810);
    reg_write(REG_SLEEP_CTRL, 32'h0000_0A00);
    worst = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int port = 0; port < PORTS; port++) begin
        logic [39:0] address;
        address = line_address(lane, 7 + port, fresh_tag());
        if (port == lane) lines[lane] = address;
        id = send(port, address, OP_READ_SHARED, 3'(port));
        wait_done(id);
        if (latency(id) > worst) worst = latency(id);
        id = send(port, address, OP_QUERY, 3'(port));
        wait_done(id);
        if (latency(id) > worst) worst = latency(id);
        cycles(2);
      end
    end
    $display("FIGURE lookup_latency_cycles %0d", worst);
    if (worst > 9) fail($sformatf("uncontended lookup took %0d cycles, limit 9", worst));

    // With a wake
    reg_write(REG_SLEEP_CTRL, 32'h0000_0401);
    worst      = 0;
    wakes_seen = 0;
    for (int trial = 0; trial < 2; trial++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        wait_asleep(lane_groups(lane));
        id = send((lane + trial) % PORTS, lines[lane], OP_QUERY, 3'd0);
        wait_done(id);
        if (latency(id) > worst) worst = latency(id);
        if (latency(id) > 9) wakes_seen++;
      end
    end
    $display("FIGURE wake_latency_cycles %0d", worst);
    if (worst > 13) fail($sformatf("uncontended lookup with a wake took %0d cycles, limit 13", worst));
    if (wakes_seen == 0) fail("no lookup waited for a wake");

    // An empty set needs no group
    for (int lane = 0; lane < LANES; lane++) expect_no_wake(lane, empty_set_line(lane), "empty set");
  endtask

  // ==========================================================================
  // Power virus
  // ==========================================================================

  function automatic int bank_access_count(int lane, longint cycle);
    return scoreboard.bank_access[lane].exists(cycle) ? scoreboard.bank_access[lane][cycle] : 0;
  endfunction

  // Cycles of the window with no access (0), or with two or more (2)
  function automatic int bank_cycles_with(int lane, longint first, longint last, int accesses);
    int cycles_found;
    cycles_found = 0;
    for (longint cycle = first; cycle < last; cycle++) begin
      if (accesses == 0 ? bank_access_count(lane, cycle) == 0 : bank_access_count(lane, cycle) >= accesses)
        cycles_found = cycles_found + 1;
    end
    return cycles_found;
  endfunction

  function automatic int bank_accesses(int lane, longint first, longint last);
    int accesses;
    accesses = 0;
    for (longint cycle = first; cycle < last; cycle++) accesses = accesses + bank_access_count(lane, cycle);
    return accesses;
  endfunction

  // Port p feeds lane p alone, so results return in bank order and each
  // bank's macro accesses can be placed from its results.
  task automatic test_virus();
    int          window;
    int          sent[PORTS];
    int          idle_cycles[LANES];
    int          double_cycles[LANES];
    int          total;
    int          messages[CHANNELS];
    longint      window_start;
    longint      window_end;
    logic [31:0] value;
    if (!$value$plusargs("window=%d", window)) window = 4000;
    watchdog_cycles = 19000;

    reg_write(REG_SLEEP_CTRL, 32'h0000_0A00);
    reg_expect(REG_SLEEP_STATE, 32'hFFFF_FFFF);
    receiver.done_delay_min = 1;
    receiver.done_delay_max = 1;
    scoreboard.track_accesses = 1'b1;
    foreach (sent[port]) sent[port] = 0;

    // Fill every set, then keep every bank busy
    window_start = 0;
    window_end   = 0;
    while (window_end == 0 || core_edge < window_end + 16) begin
      @(negedge core_clk);
      for (int port = 0; port < PORTS; port++) begin
        while (port_queue[port].size() < 3) begin
          logic [22:0] tag;
          tag = 23'h40_0000 | 23'(sent[port] << 9);
          void'(send(port, line_address(port, 16 * port + sent[port] % 8, tag), OP_READ_UNIQUE, 3'(port)));
          sent[port]++;
        end
      end
      if (window_start == 0 && scoreboard.results >= LANES * 8 * 24) begin
        window_start = core_edge + 200;
        window_end   = window_start + window;
      end
    end
    wait_quiet();

    // Bank activity over the window
    total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      idle_cycles[lane]   = bank_cycles_with(lane, window_start, window_end, 0);
      double_cycles[lane] = bank_cycles_with(lane, window_start, window_end, 2);
      total               = total + bank_accesses(lane, window_start, window_end);
      if (idle_cycles[lane] != 0 || double_cycles[lane] != 0)
        fail($sformatf("lane %0d: %0d idle and %0d double-booked bank cycles in the window", lane,
                       idle_cycles[lane], double_cycles[lane]));
    end
    foreach (messages[channel]) messages[channel] = 0;
    foreach (scoreboard.eviction_log[index]) begin
      message_t message;
      message = scoreboard.eviction_log[index];
      if (message.seen_edge >= window_start && message.seen_edge < window_end) messages[message.channel]++;
    end
    reg_read(REG_WAKES, value);
    $display("virus: window %0d..%0d, back-invalidations per cycle %0.2f %0.2f %0.2f %0.2f, predictor wakes %0d",
             window_start, window_end, real'(messages[0]) / window, real'(messages[1]) / window,
             real'(messages[2]) / window, real'(messages[3]) / window, value);
    $display("FIGURE bank_accesses_per_cycle %0.2f", real'(total) / window);
    $display("FIGURE virus_window_start_ns %0.1f", real'(window_start) * core_period_ns);
    $display("FIGURE virus_window_end_ns %0.1f", real'(window_end) * core_period_ns);
  endtask

  // ==========================================================================
  // Result slots
  // ==========================================================================

  // A filled result slot waits for at most the other fifteen slots of its
  // port, so with every group awake and no other port on the banks a result
  // leaves within 9 + 15 cycles of acceptance
  localparam int RESULT_WAIT_LIMIT = 24;

  // Port 0 alone offers a QUERY in every cycle, to 64 sets of each lane with
  // four lines a set
  task automatic test_slots();
    line_t pool[$];
    int    sent;
    watchdog_cycles = core_edge + 20000;
    reg_write(REG_SLEEP_CTRL, 32'h0000_0A00);
    reg_expect(REG_SLEEP_STATE, 32'hFFFF_FFFF);
    make_pool(pool, 64, 4);
    scoreboard.latency_limit = RESULT_WAIT_LIMIT;
    scoreboard.worst_latency = 0;

    sent = 0;
    repeat (3000) begin
      @(negedge core_clk);
      while (port_queue[0].size() < 2) begin
        int index;
        index = $urandom_range(pool.size() - 1, 0);
        void'(send(0, address_of(pool[index]), OP_QUERY, 3'($urandom_range(7, 0))));
        sent++;
      end
    end
    wait_quiet();
    $display("slots: %0d lookups from port 0, worst latency %0d cycles, limit %0d", sent, scoreboard.worst_latency,
             RESULT_WAIT_LIMIT);
  endtask

  // ==========================================================================
  // Back-invalidations against results
  // ==========================================================================

  // Grant delay of the arranged case
  localparam int GRANT_CYCLES = 4;

  // Grants out, snoops completed
  task automatic settle_home_nodes();
    int waited;
    wait_quiet();
    waited = 0;
    while (home.grants.size() != 0 || !receiver_idle()) begin
      @(negedge core_clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%0d grants and %0d snoops still open after %0d cycles", home.grants.size(),
                       receiver.outstanding(0) + receiver.outstanding(1) + receiver.outstanding(2)
                       + receiver.outstanding(3), waited));
        break;
      end
    end
    wait_quiet();
  endtask

  // Every line an agent holds has the agent's presence bit
  task automatic check_inclusion(string what);
    line_t lines[$];
    int    ids[$];
    int    untracked;
    settle_home_nodes();
    home.held_lines(lines);
    foreach (lines[index]) begin
      int port;
      port = index % PORTS;
      while (port_queue[port].size() > 4) @(negedge core_clk);
      ids.push_back(send(port, address_of(lines[index]), OP_QUERY, 3'(index % AGENTS)));
    end
    wait_quiet();

    untracked = 0;
    foreach (lines[index]) begin
      logic [7:0] holders;
      request_t   request;
      holders = home.held(lines[index]);
      request = scoreboard.requests[ids[index]];
      if ((request.presence & holders) != holders) begin
        untracked++;
        fail($sformatf("%s: agents %02h hold line %010h (lane %0d set %0d), but a QUERY at %0d answers hit %0d presence %02h",
                       what, holders, address_of(lines[index]), lane_of(lines[index]), set_of(lines[index]),
                       request.result_edge, request.hit, request.presence));
      end
    end
    $display("%s: %0d lines held by agents, %0d not tracked, %0d grants, %0d snoops held for a grant", what,
             lines.size(), untracked, home.granted, receiver.snoops_held);
  endtask

  // The lookup that allocated the line was applied before the eviction, so
  // its result must have left before the line's message
  function automatic bit message_after_result(int allocation, message_t message, string what);
    request_t request;
    request = scoreboard.requests[allocation];
    if (message.seen_edge > request.result_edge) return 1'b1;
    fail($sformatf("%s: back-invalidation of %010h at %0d, but the lookup that allocated it (port %0d, accepted at %0d) left its result port at %0d",
                   what, address_of(message.line), message.seen_edge, request.port, request.accept_edge,
                   request.result_edge));
    return 1'b0;
  endfunction

  // Sets not used before
  bit fresh_set_used[LANES][SETS];

  function automatic int fresh_set(int lane);
    for (int set = SETS - 1; set >= 0; set--) begin
      if (!fresh_set_used[lane][set]) begin
        fresh_set_used[lane][set] = 1'b1;
        return set;
      end
    end
    fail($sformatf("lane %0d: no fresh set left", lane));
    return 0;
  endfunction

  // Full sets of one agent a line, on both lanes of a channel
  int blocker_sets[LANES][$];

  task automatic fill_blockers(int channel, int sets_per_lane);
    for (int bank = 0; bank < 2; bank++) begin
      int lane;
      lane = channel + 4 * bank;
      repeat (sets_per_lane) begin
        int set;
        set = fresh_set(lane);
        blocker_sets[lane].push_back(set);
        for (int index = 0; index < WAYS; index++)
          void'(send(1 + index % 7, line_address(lane, set, fresh_tag()), OP_READ_SHARED, 3'(index % AGENTS)));
      end
    end
  endtask

  // One eviction in each of count blocker sets
  function automatic int evict_blockers(int channel, int count, int round);
    int logged;
    logged = scoreboard.eviction_log.size();
    for (int index = 0; index < count; index++) begin
      int lane;
      int set;
      lane = channel + 4 * (index % 2);
      set  = blocker_sets[lane][(index / 2 + round) % blocker_sets[lane].size()];
      void'(send(1 + index % 7, line_address(lane, set, fresh_tag()), OP_READ_SHARED, 3'd7));
    end
    return logged;
  endfunction

  function automatic int channel_messages(int logged, int channel);
    int count;
    count = 0;
    for (int index = logged; index < scoreboard.eviction_log.size(); index++) begin
      if (scoreboard.eviction_log[index].channel == channel) count++;
    end
    return count;
  endfunction

  // Port 0 lookups held behind the messages
  task automatic hold_queries(int channel, int logged, int count, ref int held[$]);
    int waited;
    waited = 0;
    while (channel_messages(logged, channel) < count && waited < 400) begin
      @(negedge core_clk);
      waited++;
    end
    if (channel_messages(logged, channel) < count)
      fail($sformatf("channel %0d: %0d of %0d back-invalidations sent", channel, channel_messages(logged, channel),
                     count));
    held.delete();
    for (int index = logged; index < scoreboard.eviction_log.size(); index++) begin
      if (scoreboard.eviction_log[index].channel == channel)
        held.push_back(send(0, address_of(scoreboard.eviction_log[index].line), OP_QUERY, 3'd0));
    end
  endtask

  // Fifteen lines of two agents each
  task automatic fill_pairs(int lane, int set, bit random_pairs);
    int ids[$];
    for (int index = 0; index < 15; index++) begin
      logic [39:0] address;
      logic [7:0]  agents;
      address = line_address(lane, set, fresh_tag());
      agents  = random_pairs ? random_agents(2) : 8'(8'h11 << (index % 4));
      for (int agent = 0; agent < AGENTS; agent++) begin
        if (agents[agent]) ids.push_back(send(1 + index % 7, address, OP_READ_SHARED, 3'(agent)));
      end
    end
    foreach (ids[index]) wait_done(ids[index]);
  endtask

  // The victim is the line of whichever of X and Y was applied first
  function automatic bit placement_order(int logged, int x_id, int y_id, string what);
    message_t message;
    line_t    line;
    line = scoreboard.requests[x_id].line;
    if (lane_messages(logged, lane_of(line), set_of(line), message) != 1) begin
      fail($sformatf("%s: lane %0d set %0d: not one back-invalidation after one allocation into a full set", what,
                     lane_of(line), set_of(line)));
      return 1'b1;
    end
    if (message.line == line) return message_after_result(x_id, message, what);
    if (message.line == scoreboard.requests[y_id].line) return message_after_result(y_id, message, what);
    fail($sformatf("%s: victim %010h of lane %0d set %0d had two agents", what, address_of(message.line), lane_of(line),
                   set_of(line)));
    return 1'b1;
  endfunction

  // Port 0 has fourteen QUERYs held behind messages of channel 1. As their
  // completions are released, port 0's READ_SHARED X of agent 3 allocates L
  // as the sixteenth line of set S in lane 0, and port 1's READ_SHARED Y of
  // agent 1 evicts L five cycles later, while X's result still waits behind
  // the fourteen.
  task automatic test_message_order();
    int    held[$];
    int    logged;
    int    blocked;
    int    x_id;
    int    y_id;
    int    set;
    line_t l_line;
    watchdog_cycles = core_edge + 20000;
    reg_write(REG_SLEEP_CTRL, 32'h0000_0A00);
    reg_expect(REG_SLEEP_STATE, 32'hFFFF_FFFF);
    start_home_nodes(GRANT_CYCLES, GRANT_CYCLES);
    set = fresh_set(0);
    fill_pairs(0, set, 1'b0);
    fill_blockers(1, 7);
    settle_home_nodes();

    // Fourteen messages sent, none completed
    receiver.done_hold[1] = 1'b1;
    logged = evict_blockers(1, 14, 0);
    hold_queries(1, logged, 14, held);
    cycles(40);
    blocked = 0;
    foreach (held[index]) if (!scoreboard.requests[held[index]].done) blocked++;
    if (blocked != 14) fail($sformatf("%0d of 14 lookups held before the completions", blocked));

    // X at the release, Y five cycles later
    l_line = make_line(fresh_tag(), set, 0);
    logged = scoreboard.eviction_log.size();
    receiver.done_hold[1] = 1'b0;
    x_id = send(0, address_of(l_line), OP_READ_SHARED, 3'd3);
    while (!scoreboard.requests[x_id].accepted) @(negedge core_clk);
    cycles(4);
    y_id = send(1, line_address(0, set, fresh_tag()), OP_READ_SHARED, 3'd1);
    settle_home_nodes();

    $display("message order: X accepted at %0d, result at %0d; Y accepted at %0d, result at %0d; L granted at %0d, snooped at %0d",
             scoreboard.requests[x_id].accept_edge, scoreboard.requests[x_id].result_edge,
             scoreboard.requests[y_id].accept_edge, scoreboard.requests[y_id].result_edge, home.grant_edge(l_line),
             home.snoop_edge(l_line));
    void'(placement_order(logged, x_id, y_id, "message order"));
    check_inclusion("message order");
  endtask

  // Random rounds of the same: port 0 offers random traffic in every cycle,
  // a random channel holds 4 to 14 of its QUERYs, and X and Y meet in a fresh
  // set of lane 0 or 4 at random offsets from the release
  int held_channel;
  bit traffic_pause;

  // Port 0 at full rate, off the held channel
  task automatic keep_port_zero_busy();
    while (!traffic_stop) begin
      @(negedge core_clk);
      for (int attempt = 0; attempt < 8 && !traffic_pause && port_queue[0].size() < 2; attempt++) begin
        line_t line;
        line = traffic_pool[$urandom_range(traffic_pool.size() - 1, 0)];
        if (home_busy(line) || slice_of(line) == held_channel) continue;
        void'(send(0, address_of(line), random_opcode(), 3'($urandom_range(7, 0))));
      end
    end
  endtask

  task automatic test_inclusion();
    int rounds;
    int late;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 40;
    watchdog_cycles = core_edge + 40000;
    reg_write(REG_SLEEP_CTRL, 32'h0000_0A00);
    start_home_nodes(2, 12);
    // Port 0's pool, and blockers on channels 1 to 3
    make_pool(traffic_pool, 8, 20);
    foreach (traffic_pool[index]) fresh_set_used[lane_of(traffic_pool[index])][set_of(traffic_pool[index])] = 1'b1;
    for (int channel = 1; channel < CHANNELS; channel++) fill_blockers(channel, 7);
    settle_home_nodes();

    held_channel  = -1;
    traffic_pause = 1'b0;
    traffic_stop  = 1'b0;
    fork
      keep_port_zero_busy();
    join_none

    late = 0;
    for (int round = 0; round < rounds; round++) begin
      int       held[$];
      int       logged;
      int       count;
      int       lane;
      int       set;
      int       x_id;
      int       y_id;
      int       waited;
      message_t message;

      // Set S in lane 0 or 4
      lane = 4 * $urandom_range(1, 0);
      set  = fresh_set(lane);
      fill_pairs(lane, set, 1'b1);

      // Port 0 lookups held on another channel
      held_channel = $urandom_range(CHANNELS - 1, 1);
      count        = $urandom_range(14, 4);
      receiver.done_hold[held_channel] = 1'b1;
      logged = evict_blockers(held_channel, count, round);
      hold_queries(held_channel, logged, count, held);
      cycles(30);

      // X and Y around the release
      logged = scoreboard.eviction_log.size();
      receiver.done_hold[held_channel] = 1'b0;
      cycles($urandom_range(4, 0));
      x_id = send(0, line_address(lane, set, fresh_tag()), OP_READ_SHARED, 3'($urandom_range(7, 0)));
      while (!scoreboard.requests[x_id].accepted) @(negedge core_clk);
      cycles($urandom_range(6, 2));
      y_id = send($urandom_range(PORTS - 1, 1), line_address(lane, set, fresh_tag()), OP_READ_SHARED,
                  3'($urandom_range(7, 0)));

      // Port 0 pauses after Y's message, or a starved result would wait on
      cycles(30);
      traffic_pause = 1'b1;
      wait_done(x_id);
      wait_done(y_id);
      foreach (held[index]) wait_done(held[index]);
      held_channel  = -1;
      traffic_pause = 1'b0;

      // Y's eviction against the allocation's result
      waited = 0;
      while (lane_messages(logged, lane, set, message) == 0 && waited < 400) begin
        @(negedge core_clk);
        waited++;
      end
      if (!placement_order(logged, x_id, y_id, $sformatf("round %0d", round))) late++;
    end
    traffic_stop = 1'b1;
    $display("inclusion: %0d rounds, %0d messages ahead of their allocation's result, worst latency %0d cycles", rounds,
             late, scoreboard.worst_latency);
    check_inclusion("inclusion");
  endtask

  // ==========================================================================
  // Back-invalidation hold
  // ==========================================================================

  // Edges from a lookup's acceptance at edge 1 to the sampling of a message
  // of its set on an idle channel: pushed at the merge (edge 7) and sent 3
  // edges later when nothing matches, or 18 edges after the merge of a
  // matching lookup, and sampled one edge after the top channel register
  localparam int MESSAGE_NO_WAIT = 10;
  localparam int MESSAGE_HELD    = 25;

  // Y's acceptance after X's
  localparam int HOLD_Y_OFFSET = 5;

  // Message of a channel by position since a log entry
  function automatic message_t channel_message(int logged, int channel, int position);
    message_t message;
    int       count;
    count = 0;
    for (int index = logged; index < scoreboard.eviction_log.size(); index++) begin
      if (scoreboard.eviction_log[index].channel != channel) continue;
      if (count == position) return scoreboard.eviction_log[index];
      count++;
    end
    fail($sformatf("channel %0d: no message %0d since log position %0d", channel, position, logged));
    return message;
  endfunction

  // Message of a lane's set since a log entry
  task automatic wait_message(int logged, int lane, int set, output message_t message);
    int waited;
    waited = 0;
    while (lane_messages(logged, lane, set, message) == 0 && waited < 400) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 400) fail($sformatf("lane %0d set %0d: no back-invalidation within 400 cycles", lane, set));
  endtask

  // Port 0's slots 0 to 14 hold QUERYs on lines of messages of channels 1 to
  // 3, a message of each channel per rank, so that the completions release
  // them three a cycle in slot order. X, a READ_SHARED of agent 3 in slot 15,
  // allocates L as the sixteenth line of a set in lane 0 and fills its slot
  // with the first three, so it leaves after 15 launches. Port 1's Y evicts
  // L five cycles after X, and the message must follow X's result by exactly
  // one edge.
  task automatic test_hold_order();
    int       logged[CHANNELS];
    int       held[$];
    int       blocked;
    int       waited;
    int       set;
    int       x_id;
    int       y_id;
    line_t    l_line;
    message_t message;
    request_t x_request;
    watchdog_cycles = core_edge + 20000;
    reg_write(REG_SLEEP_CTRL, 32'h0000_0A00);
    reg_expect(REG_SLEEP_STATE, 32'hFFFF_FFFF);
    set = fresh_set(0);
    fill_pairs(0, set, 1'b0);
    for (int channel = 1; channel < CHANNELS; channel++) fill_blockers(channel, 3);
    settle_home_nodes();

    // Five messages sent on each channel, none completed
    for (int channel = 1; channel < CHANNELS; channel++) begin
      receiver.done_hold[channel] = 1'b1;
      logged[channel] = evict_blockers(channel, 5, blocker_sets[channel].size() - 3);
    end
    waited = 0;
    while ((channel_messages(logged[1], 1) < 5 || channel_messages(logged[2], 2) < 5
            || channel_messages(logged[3], 3) < 5) && waited < 400) begin
      @(negedge core_clk);
      waited++;
    end

    // QUERYs in slot order
    for (int rank = 0; rank < 5; rank++) begin
      for (int channel = 1; channel < CHANNELS; channel++)
        held.push_back(send(0, address_of(channel_message(logged[channel], channel, rank).line), OP_QUERY, 3'd0));
    end
    cycles(40);
    blocked = 0;
    foreach (held[index]) if (!scoreboard.requests[held[index]].done) blocked++;
    if (blocked != 15) fail($sformatf("hold order: %0d of 15 lookups held before the completions", blocked));

    // X, then the first completions one edge after X's acceptance, so that
    // the first three QUERYs merge in the same cycle as X. Each step is
    // placed just after a rising edge, where the falling-edge driver and
    // receiver cannot race it.
    l_line = make_line(fresh_tag(), set, 0);
    logged[0] = scoreboard.eviction_log.size();
    @(posedge core_clk);
    x_id = send(0, address_of(l_line), OP_READ_SHARED, 3'd3);
    @(posedge core_clk);
    for (int channel = 1; channel < CHANNELS; channel++) receiver.done_hold[channel] = 1'b0;
    repeat (HOLD_Y_OFFSET - 1) @(posedge core_clk);
    y_id = send(1, line_address(0, set, fresh_tag()), OP_READ_SHARED, 3'd1);
    wait_done(x_id);
    wait_done(y_id);
    foreach (held[index]) wait_done(held[index]);
    wait_message(logged[0], 0, set, message);

    x_request = scoreboard.requests[x_id];
    $display("hold order: X accepted at %0d, result at %0d; Y accepted at %0d, result at %0d; message of %010h at %0d",
             x_request.accept_edge, x_request.result_edge, scoreboard.requests[y_id].accept_edge,
             scoreboard.requests[y_id].result_edge, address_of(message.line), message.seen_edge);
    if (latency(x_id) != RESULT_WAIT_LIMIT)
      fail($sformatf("hold order: X's result left %0d cycles after its acceptance at %0d, arranged for %0d behind 15 launches",
                     latency(x_id), x_request.accept_edge, RESULT_WAIT_LIMIT));
    if (message.line != l_line)
      fail($sformatf("hold order: Y evicted %010h, not X's line %010h", address_of(message.line), address_of(l_line)));
    else if (message.seen_edge <= x_request.result_edge)
      fail($sformatf("hold order: back-invalidation of %010h sampled at %0d, not after the result of X at %0d (X accepted at %0d, Y %0d cycles later)",
                     address_of(l_line), message.seen_edge, x_request.result_edge, x_request.accept_edge,
                     HOLD_Y_OFFSET));
    else if (message.seen_edge != x_request.accept_edge + MESSAGE_HELD)
      fail($sformatf("hold order: back-invalidation of %010h sampled at %0d, %0d edges after X's acceptance, expected %0d",
                     address_of(l_line), message.seen_edge, message.seen_edge - x_request.accept_edge, MESSAGE_HELD));
    settle_home_nodes();
  endtask

  // Each lane has a fresh set of fifteen lines of two agents and V, a line of
  // one agent. A READ_SHARED Y of a new line evicts V and becomes the next V.
  // The first Y comes with V's last lookup long past, and each later one d
  // cycles after a QUERY X of V, d from 1 to 14 over sixteen cases (every
  // queue entry) and then 15 and 16, where the merge history no longer holds
  // X.
  task automatic test_hold_timing();
    int       set[LANES];
    line_t    victim[LANES];
    int       checked;
    watchdog_cycles = core_edge + 30000;
    reg_write(REG_SLEEP_CTRL, 32'h0000_0A00);
    reg_expect(REG_SLEEP_STATE, 32'hFFFF_FFFF);
    for (int lane = 0; lane < LANES; lane++) begin
      set[lane] = fresh_set(lane);
      fill_pairs(lane, set[lane], 1'b0);
      victim[lane] = make_line(fresh_tag(), set[lane], lane);
      void'(send(lane, address_of(victim[lane]), OP_READ_SHARED, 3'(lane)));
    end
    settle_home_nodes();

    checked = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 19; index++) begin
        int       gap;
        int       x_id;
        int       y_id;
        int       logged;
        longint   expected;
        line_t    y_line;
        message_t message;
        gap    = index == 0 ? 0 : index <= 16 ? 1 + (index - 1) % 14 : index - 2;
        y_line = make_line(fresh_tag(), set[lane], lane);
        logged = scoreboard.eviction_log.size();
        if (gap == 0) cycles(20);
        @(posedge core_clk);
        if (gap != 0) begin
          x_id = send(0, address_of(victim[lane]), OP_QUERY, 3'd0);
          repeat (gap) @(posedge core_clk);
        end
        y_id = send(1, address_of(y_line), OP_READ_SHARED, 3'(index % AGENTS));
        wait_message(logged, lane, set[lane], message);

        expected = scoreboard.requests[y_id].accept_edge + MESSAGE_NO_WAIT;
        if (gap != 0 && scoreboard.requests[x_id].accept_edge + MESSAGE_HELD > expected)
          expected = scoreboard.requests[x_id].accept_edge + MESSAGE_HELD;
        if (message.line != victim[lane])
          fail($sformatf("hold timing: lane %0d set %0d: Y evicted %010h, not the line of one agent %010h", lane,
                         set[lane], address_of(message.line), address_of(victim[lane])));
        else if (gap == 0 && message.seen_edge != expected)
          fail($sformatf("hold timing: lane %0d: back-invalidation of %010h, whose last lookup was long past, sampled %0d edges after the acceptance of Y, expected %0d",
                         lane, address_of(victim[lane]), message.seen_edge - scoreboard.requests[y_id].accept_edge,
                         MESSAGE_NO_WAIT));
        else if (gap != 0 && message.seen_edge != expected)
          fail($sformatf("hold timing: lane %0d: back-invalidation of %010h sampled %0d edges after the acceptance of a QUERY of it, with Y %0d cycles after it, expected %0d",
                         lane, address_of(victim[lane]), message.seen_edge - scoreboard.requests[x_id].accept_edge, gap,
                         expected - scoreboard.requests[x_id].accept_edge));
        else checked++;
        victim[lane] = y_line;
        wait_quiet();
      end
    end
    $display("hold timing: %0d of %0d back-invalidations at their expected edge", checked, LANES * 19);
  endtask

  // ==========================================================================
  // Register bus around an AHB reset
  // ==========================================================================

  // Slaves of the bench's bus
  localparam int BUS_BLOCK     = 0;
  localparam int BUS_RESPONDER = 1;

  // Fabric edges of the last AHB reset: F, the first edge that samples
  // ahb_rst_n low, and R, the first that samples it high
  longint ahb_fall_edge   = 0;
  longint ahb_rise_edge   = 0;
  bit     judge_bus_reset = 1'b0;
  int     low_in_reset    = 0;
  int     bus_cases       = 0;
  int     writes_lost     = 0;

  always @(negedge ahb_rst_n) begin
    ahb_fall_edge = ahb.edge_count + 1;
    ahb_rise_edge = 64'sh7FFF_FFFF_FFFF_FFFF;
    low_in_reset  = 0;
  end

  always @(posedge ahb_rst_n) ahb_rise_edge = ahb.edge_count + 1;

  // The synchronizer holds the slave in reset from edge F+1 to edge R+1. The
  // cycles after edges F+2 to R are judged, which allows the synchronizer one
  // edge more on entry. The slave may hold ahb_hreadyout low in a data phase
  // of its own, so the cycles of the block's data phases are left out.
  always @(negedge ahb_clk) begin
    if (judge_bus_reset && ahb.edge_count >= ahb_fall_edge + 2 && ahb.edge_count <= ahb_rise_edge) begin
      if (ahb_hreadyout !== 1'b1 && !ahb.block_data_phase) low_in_reset++;
      if (ahb.edge_count == ahb_rise_edge && low_in_reset != 0)
        fail($sformatf("ahb_hreadyout low in %0d of the %0d fabric cycles after edges %0d to %0d with no data phase of the block, while the synchronized AHB reset holds the slave",
                       low_in_reset, ahb_rise_edge - ahb_fall_edge - 1, ahb_fall_edge + 2, ahb_rise_edge));
    end
  end

  task automatic fabric_cycles(int count);
    repeat (count) @(negedge ahb_clk);
  endtask

  // Write effect after the reset
  task automatic expect_write_kept(logic [11:0] offset, logic [31:0] data, bit error, string where);
    logic [31:0] expected;
    logic [31:0] value;
    bus_cases++;
    registers.reset();
    if (error) fail($sformatf("write of %08h to %03h %s answered ERROR", data, offset, where));
    else registers.write(offset, data);
    void'(registers.local_value(offset, expected));
    reg_read(offset, value);
    if (value !== expected) begin
      writes_lost++;
      fail($sformatf("write of %08h to %03h %s, %s, but the register reads %08h", data, offset, where,
                     error ? "ERROR" : "OKAY", value));
    end
  endtask

  // Input A: the block alone is reset while the responder owns the bus, and
  // a read of the responder ends its data phase at the edge that takes the
  // write's address phase
  task automatic write_into_block_reset(int waits, logic [11:0] offset, logic [31:0] data, int hold);
    bit     error;
    longint address_edge;
    ahb.idle_target = BUS_RESPONDER;
    fabric_cycles(2);
    ahb_rst_n = 1'b0;
    fabric_cycles(6);
    ahb.responder_waits = waits;
    fork
      ahb.responder_read_then_write(offset, data, error);
      begin
        fabric_cycles(hold - 6);
        ahb_rst_n = 1'b1;
      end
    join
    address_edge    = ahb.address_edge;
    ahb.idle_target = BUS_BLOCK;
    fabric_cycles(4);
    if (address_edge >= ahb_fall_edge + 2 && address_edge <= ahb_rise_edge && ahb.end_edge != address_edge + 1)
      fail($sformatf("write to %03h taken at edge %0d in the AHB reset (F %0d, R %0d) ended at %0d, not at once", offset,
                     address_edge, ahb_fall_edge, ahb_rise_edge, ahb.end_edge));
    expect_write_kept(offset, data, error, $sformatf("taken at edge F+%0d and ended at F+%0d (R is F+%0d)",
                                                     address_edge - ahb_fall_edge, ahb.end_edge - ahb_fall_edge,
                                                     ahb_rise_edge - ahb_fall_edge));
  endtask

  // Input B: the master shares the block's reset and starts a transfer at
  // once after R, with the responder or the block owning the data phase
  task automatic shared_reset(int owner, int rise_step, int delay, output longint rise);
    bit          error;
    logic [31:0] ignored;
    ahb.idle_target = owner;
    if (owner == BUS_RESPONDER) ahb.transfer(1'b0, 12'h000, 3'b010, 32'h0, ignored, error, BUS_RESPONDER);
    @(negedge ahb_clk);
    ahb_rst_n = 1'b0;
    ahb.reset_bus();
    fabric_cycles(8);

    // Release between edges
    @(posedge ahb_clk);
    #(ahb_period_ns * (0.1 + 0.25 * rise_step));
    ahb_rst_n = 1'b1;
    @(posedge ahb_clk);
    rise = ahb_rise_edge;
    repeat (delay) @(posedge ahb_clk);
  endtask

  function automatic string shared_reset_case(int owner, int rise_step, int delay, longint rise);
    if (owner == BUS_RESPONDER && ahb.address_edge != rise + 1 + delay)
      fail($sformatf("transfer taken at edge R+%0d, arranged for R+%0d", ahb.address_edge - rise, 1 + delay));
    ahb.idle_target = BUS_BLOCK;
    return $sformatf("taken at edge R+%0d and ended at R+%0d with the %s owning the data phase, released %0.2f ns after an edge",
                     ahb.address_edge - rise, ahb.end_edge - rise, owner == BUS_RESPONDER ? "responder" : "block",
                     ahb_period_ns * (0.1 + 0.25 * rise_step));
  endfunction

  task automatic write_after_shared_reset(int owner, int rise_step, int delay, logic [31:0] data);
    bit     error;
    longint rise;
    string  where;
    shared_reset(owner, rise_step, delay, rise);
    ahb.write(REG_SLEEP_CTRL, data, error);
    where = shared_reset_case(owner, rise_step, delay, rise);
    fabric_cycles(4);
    expect_write_kept(REG_SLEEP_CTRL, data, error, where);
  endtask

  // Read at R+1
  task automatic read_after_shared_reset(int rise_step, logic [11:0] offset);
    bit          error;
    longint      rise;
    string       where;
    logic [31:0] value;
    logic [31:0] expected;
    shared_reset(BUS_RESPONDER, rise_step, 0, rise);
    ahb.read(offset, value, error);
    where = shared_reset_case(BUS_RESPONDER, rise_step, 0, rise);
    bus_cases++;
    registers.reset();
    void'(registers.local_value(offset, expected));
    if (error || value !== expected)
      fail($sformatf("read of %03h %s, %s with %08h, expected %08h", offset, where, error ? "ERROR" : "OKAY", value,
                     expected));
    fabric_cycles(4);
  endtask

  task automatic test_bus_reset();
    watchdog_cycles = core_edge + 30000;
    judge_bus_reset = 1'b1;

    // Input B: the eight cases at R+1, then R+2 and a bus of one slave
    for (int rise_step = 0; rise_step < 4; rise_step++) begin
      write_after_shared_reset(BUS_RESPONDER, rise_step, 0, 32'h0000_0500);
      write_after_shared_reset(BUS_RESPONDER, rise_step, 0, 32'h0000_0501);
    end
    read_after_shared_reset(0, REG_SLEEP_CTRL);
    read_after_shared_reset(2, REG_ID);
    for (int rise_step = 0; rise_step < 2; rise_step++) begin
      write_after_shared_reset(BUS_RESPONDER, rise_step, 1, 32'h0000_0500);
      write_after_shared_reset(BUS_RESPONDER, rise_step, 1, 32'h0000_0501);
      write_after_shared_reset(BUS_BLOCK, rise_step, 0, 32'h0000_0500);
      write_after_shared_reset(BUS_BLOCK, rise_step, 0, 32'h0000_0501);
    end

    // Input A, the write's address phase from edge F+8 of a 16-cycle reset
    // to edge R+4
    for (int waits = 0; waits <= 12; waits++) begin
      if (waits % 3 == 2) write_into_block_reset(waits, REG_PREDICT_CTRL, 32'h0004_0510, 16);
      else write_into_block_reset(waits, REG_SLEEP_CTRL, waits % 2 == 0 ? 32'h0000_0501 : 32'h0000_0500, 16);
    end
    judge_bus_reset = 1'b0;
    $display("bus reset: %0d transfers around an AHB reset, %0d writes lost, %0d transfers of the responder", bus_cases,
             writes_lost, ahb.responder_transfers);
  endtask

  // ==========================================================================
  // Register bus in the block's own reset
  // ==========================================================================

  // Only the block's ahb_rst_n falls, and the master keeps running. Each
  // transfer is made alone or right behind a responder read of 0 or 2 wait
  // states (variants 0, 1 and 2).
  localparam int OWN_RESET_CYCLES = 16;
  localparam int BUS_VARIANTS     = 3;
  localparam int OWN_INPUTS       = 7;

  int own_transfers[OWN_INPUTS + 1];
  int own_errors[OWN_INPUTS + 1];
  int own_failures[OWN_INPUTS + 1];

  function automatic int variant_waits(int variant);
    return variant == 2 ? 2 : 0;
  endfunction

  function automatic string variant_name(int variant);
    if (variant == 0) return "alone";
    return $sformatf("behind a responder read of %0d wait states", variant_waits(variant));
  endfunction

  function automatic string access_name(bit write, logic [11:0] offset, logic [2:0] size);
    string width;
    case (size)
      3'b000:  width = "byte";
      3'b001:  width = "halfword";
      3'b010:  width = "word";
      default: width = $sformatf("size %0d", size);
    endcase
    return $sformatf("%s %s of %03h", width, write ? "write" : "read", offset);
  endfunction

  function automatic string from_fall(longint at_edge);
    longint offset;
    offset = at_edge - ahb_fall_edge;
    if (offset == 0) return "F1";
    return offset > 0 ? $sformatf("F1+%0d", offset) : $sformatf("F1-%0d", -offset);
  endfunction

  // The last transfer against the last AHB reset
  function automatic string own_where(bit write, logic [11:0] offset, logic [2:0] size, int variant);
    return $sformatf("%s taken at %s %s and ended at %s", access_name(write, offset, size),
                     from_fall(ahb.address_edge), variant_name(variant), from_fall(ahb.end_edge));
  endfunction

  function automatic void own_fail(int number, string message);
    own_failures[number]++;
    fail($sformatf("own reset input %0d: %s", number, message));
  endfunction

  function automatic void own_outcome(int number, bit error, int protocol_errors, string where);
    own_transfers[number]++;
    if (error) own_errors[number]++;
    if (ahb.errors != protocol_errors) own_fail(number, $sformatf("%s broke the AHB protocol", where));
  endfunction

  function automatic void own_summary(int number, string what);
    $display("own reset input %0d, %s: %0d transfers, %0d ERROR, %0d OKAY, %0d failures", number, what,
             own_transfers[number], own_errors[number], own_transfers[number] - own_errors[number],
             own_failures[number]);
  endfunction

  task automatic fabric_until(longint at_edge);
    while (ahb.edge_count < at_edge) @(negedge ahb_clk);
  endtask

  // A block transfer whose address phase the bus takes at the given edge
  task automatic block_transfer_at(longint at_edge, int variant, bit write, logic [11:0] offset, logic [2:0] size,
                                   logic [31:0] data, output logic [31:0] read_data, output bit error);
    if (variant == 0) begin
      fabric_until(at_edge - 2);
      ahb.transfer(write, offset, size, data, read_data, error);
    end
    else begin
      ahb.responder_waits = variant_waits(variant);
      fabric_until(at_edge - 3 - ahb.responder_waits);
      ahb.responder_then_transfer(write, offset, size, data, read_data, error);
    end
  endtask

  // The block alone in reset from F1 to R1 = F1+16, with one transfer taken
  // at F1+at
  task automatic transfer_in_own_reset(int number, int at, int variant, bit write, logic [11:0] offset,
                                       logic [2:0] size, logic [31:0] data, output logic [31:0] read_data,
                                       output bit error, output string where);
    longint fall;
    int     protocol_errors;
    protocol_errors = ahb.errors;
    @(negedge ahb_clk);
    ahb_rst_n = 1'b0;
    fall      = ahb.edge_count + 1;
    block_transfer_at(fall + at, variant, write, offset, size, data, read_data, error);
    where = own_where(write, offset, size, variant);
    if (ahb.address_edge != fall + at) own_fail(number, $sformatf("%s, arranged for F1+%0d", where, at));
    own_outcome(number, error, protocol_errors, where);
    fabric_until(fall + OWN_RESET_CYCLES - 1);
    ahb_rst_n = 1'b1;
    registers.reset();
    fabric_cycles(4);
  endtask

  // LOOKUPS and ERRORS.RESERVED_OPCODE made non-zero, and EVICTIONS too if
  // asked, with nothing left in flight
  task automatic own_counts_setup(bit with_evictions);
    for (int index = 0; index < 4; index++)
      lookup(index, line_address(index, 40 + index, fresh_tag()), OP_QUERY, 3'd0);
    lookup(5, line_address(5, 41, fresh_tag()), 3'd6, 3'd0);
    if (with_evictions) begin
      for (int index = 0; index <= WAYS; index++)
        void'(send(index % PORTS, line_address(6, 203, fresh_tag()), OP_READ_SHARED, 3'd3));
    end
    wait_quiet();
  endtask

  // Input 1: core-domain reads taken at F1+9
  task automatic test_bus_core_read();
    logic [11:0] offsets[$];
    logic [31:0] expected;
    logic [31:0] value;
    bit          error;
    string       where;
    watchdog_cycles = core_edge + 20000;
    judge_bus_reset = 1'b1;
    own_counts_setup(1'b1);

    // A read that ends OKAY returns the value read just before the reset
    offsets.push_back(REG_STATUS);
    offsets.push_back(REG_LOOKUPS);
    offsets.push_back(REG_EVICTIONS);
    foreach (offsets[index]) begin
      for (int variant = 0; variant < BUS_VARIANTS; variant++) begin
        reg_read(offsets[index], expected);
        if (expected == '0)
          own_fail(1, $sformatf("register %03h reads 0 before the reset, which an OKAY with 0 cannot be told from",
                                offsets[index]));
        transfer_in_own_reset(1, 9, variant, 1'b0, offsets[index], 3'b010, 32'h0, value, error, where);
        if (!error && value !== expected)
          own_fail(1, $sformatf("%s answered OKAY with %08h, but the register holds %08h", where, value, expected));
      end
    end

    // Configuration reads stay OKAY with no wait state and the reset value
    offsets.delete();
    offsets.push_back(REG_ID);
    offsets.push_back(REG_SLEEP_CTRL);
    offsets.push_back(REG_PREDICT_CTRL);
    foreach (offsets[index]) begin
      for (int variant = 0; variant < BUS_VARIANTS; variant++) begin
        transfer_in_own_reset(1, 9, variant, 1'b0, offsets[index], 3'b010, 32'h0, value, error, where);
        void'(registers.local_value(offsets[index], expected));
        if (error || value !== expected || ahb.end_edge != ahb.address_edge + 1)
          own_fail(1, $sformatf("%s answered %s with %08h, expected OKAY with %08h and no wait state", where,
                                error ? "ERROR" : "OKAY", value, expected));
      end
    end
    judge_bus_reset = 1'b0;
    own_summary(1, "reads taken in the reset");
  endtask

  // Input 2: core-domain reads in progress when the reset begins
  int own_waiting_at_f2 = 0;

  // The bus takes the read at F1-lead, so that its data phase is still
  // waiting for the core domain when the reset reaches the slave
  task automatic read_into_own_reset(int lead, int variant, logic [11:0] offset, output logic [31:0] value,
                                     output bit error, output string where);
    longint at_edge;
    int     protocol_errors;
    protocol_errors = ahb.errors;
    @(negedge ahb_clk);
    at_edge = ahb.edge_count + 6;
    fork
      block_transfer_at(at_edge, variant, 1'b0, offset, 3'b010, 32'h0, value, error);
      begin
        fabric_until(at_edge + lead - 1);
        ahb_rst_n = 1'b0;
      end
    join
    where = own_where(1'b0, offset, 3'b010, variant);
    if (ahb.address_edge != at_edge || ahb_fall_edge != at_edge + lead)
      own_fail(2, $sformatf("%s, arranged for %s", where, lead == 0 ? "F1" : $sformatf("F1-%0d", lead)));
    if (ahb.end_edge > ahb_fall_edge + 1) own_waiting_at_f2++;
    own_outcome(2, error, protocol_errors, where);
    fabric_until(ahb_fall_edge + 11);
    ahb_rst_n = 1'b1;
    registers.reset();
    fabric_cycles(4);
  endtask

  task automatic test_bus_read_at_reset();
    logic [11:0] offsets[$];
    logic [31:0] expected;
    logic [31:0] value;
    bit          error;
    string       where;
    watchdog_cycles = core_edge + 20000;
    judge_bus_reset = 1'b1;
    own_counts_setup(1'b0);
    own_waiting_at_f2 = 0;

    offsets.push_back(REG_STATUS);
    offsets.push_back(REG_ERRORS);
    foreach (offsets[index]) begin
      for (int lead = 0; lead <= 2; lead++) begin
        for (int variant = 0; variant < BUS_VARIANTS; variant++) begin
          reg_read(offsets[index], expected);
          if (expected == '0)
            own_fail(2, $sformatf("register %03h reads 0 before the reset, which an OKAY with 0 cannot be told from",
                                  offsets[index]));
          read_into_own_reset(lead, variant, offsets[index], value, error, where);
          if (!error && value !== expected)
            own_fail(2, $sformatf("%s answered OKAY with %08h, but the register holds %08h", where, value, expected));
        end
      end
    end
    if (own_waiting_at_f2 == 0) own_fail(2, "no read was still waiting for the core domain at F2");
    judge_bus_reset = 1'b0;
    own_summary(2, $sformatf("reads in progress when the reset begins, %0d still waiting at F2", own_waiting_at_f2));
  endtask

  // Input 3: core-domain writes taken at F1+6
  // A write that ends OKAY must show its effect after the reset: LOOKUPS
  // cleared, or ERRORS.RESERVED_OPCODE cleared by its W1C
  task automatic test_bus_core_write();
    logic [31:0] held;
    logic [31:0] later;
    logic [31:0] ignored;
    bit          error;
    string       where;
    watchdog_cycles = core_edge + 30000;
    judge_bus_reset = 1'b1;
    for (int variant = 0; variant < BUS_VARIANTS; variant++) begin
      own_counts_setup(1'b0);
      reg_read(REG_LOOKUPS, held);
      if (held == '0) own_fail(3, "LOOKUPS reads 0 before the reset, so its clearing cannot be seen");
      transfer_in_own_reset(3, 6, variant, 1'b1, REG_LOOKUPS, 3'b010, 32'h0, ignored, error, where);
      fabric_cycles(80);
      reg_read(REG_LOOKUPS, later);
      if (!error && later != '0)
        own_fail(3, $sformatf("%s answered OKAY, but LOOKUPS reads %0d 80 fabric cycles after the reset (%0d before)",
                              where, later, held));

      reg_read(REG_ERRORS, held);
      if (!held[4]) own_fail(3, $sformatf("ERRORS reads %08h before the reset, RESERVED_OPCODE clear", held));
      transfer_in_own_reset(3, 6, variant, 1'b1, REG_ERRORS, 3'b010, 32'h10, ignored, error, where);
      fabric_cycles(80);
      reg_read(REG_ERRORS, later);
      if (!error && later[4])
        own_fail(3, $sformatf("%s (W1C of 00000010) answered OKAY, but ERRORS reads %08h 80 fabric cycles after the reset",
                              where, later));
    end
    judge_bus_reset = 1'b0;
    own_summary(3, "core-domain writes taken in the reset");
  endtask

  // Input 4: accesses due an ERROR, taken at F1+6
  typedef struct {
    bit          write;
    logic [11:0] offset;
    logic [2:0]  size;
    logic [31:0] data;
  } bad_access_t;

  function automatic bad_access_t bad_access(bit write, logic [11:0] offset, logic [2:0] size, logic [31:0] data);
    bad_access_t access;
    access.write  = write;
    access.offset = offset;
    access.size   = size;
    access.data   = data;
    return access;
  endfunction

  // The five listed accesses and six drawn ones, in a drawn order. Offsets
  // from 0x040 up are unmapped in every release, 0x028 to 0x03C are not.
  task automatic bad_accesses(ref bad_access_t accesses[$]);
    logic [2:0] sizes[3];
    sizes[0] = 3'b000;
    sizes[1] = 3'b001;
    sizes[2] = 3'b011;
    accesses.delete();
    accesses.push_back(bad_access(1'b1, REG_ID, 3'b010, 32'h0000_1234));
    accesses.push_back(bad_access(1'b0, 12'h03C, 3'b010, 32'h0));
    accesses.push_back(bad_access(1'b0, REG_SLEEP_CTRL, 3'b000, 32'h0));
    accesses.push_back(bad_access(1'b1, 12'h006, 3'b010, 32'h0000_0501));
    accesses.push_back(bad_access(1'b1, REG_SLEEP_CTRL, 3'b001, 32'h0000_0501));
    for (int draw = 0; draw < 2; draw++) begin
      accesses.push_back(bad_access(1'($urandom_range(1, 0)), 12'(4 * $urandom_range(1023, 16)), 3'b010,
                                    32'h0000_0501));
      accesses.push_back(bad_access(1'($urandom_range(1, 0)), 12'(4 * $urandom_range(9, 0)),
                                    sizes[$urandom_range(2, 0)], 32'h0008_0501));
    end
    accesses.push_back(bad_access(1'($urandom_range(1, 0)), 12'(4 * $urandom_range(9, 0) + $urandom_range(3, 1)),
                                  3'b010, 32'h0008_0501));
    case ($urandom_range(2, 0))
      0:       accesses.push_back(bad_access(1'b1, REG_ID, 3'b010, 32'hFFFF_FFFF));
      1:       accesses.push_back(bad_access(1'b1, REG_STATUS, 3'b010, 32'hFFFF_FFFF));
      default: accesses.push_back(bad_access(1'b1, REG_SLEEP_STATE, 3'b010, 32'hFFFF_FFFF));
    endcase
    for (int position = accesses.size() - 1; position > 0; position--) begin
      int          other;
      bad_access_t kept;
      other               = $urandom_range(position, 0);
      kept                = accesses[position];
      accesses[position]  = accesses[other];
      accesses[other]     = kept;
    end
  endtask

  task automatic test_bus_error_access();
    bad_access_t accesses[$];
    logic [31:0] ignored;
    bit          error;
    string       where;
    watchdog_cycles = core_edge + 30000;
    judge_bus_reset = 1'b1;
    bad_accesses(accesses);
    foreach (accesses[index]) begin
      for (int variant = 0; variant < BUS_VARIANTS; variant++) begin
        transfer_in_own_reset(4, 6, variant, accesses[index].write, accesses[index].offset, accesses[index].size,
                              accesses[index].data, ignored, error, where);
        if (!error) own_fail(4, $sformatf("%s answered OKAY, expected ERROR", where));
        reg_expect(REG_SLEEP_CTRL, registers.sleep_ctrl());
        reg_expect(REG_PREDICT_CTRL, registers.predict_ctrl());
      end
    end
    judge_bus_reset = 1'b0;
    own_summary(4, "accesses due an ERROR taken in the reset");
  endtask

  // Input 5: configuration write with both resets asserted
  // The core reset is seen in the fabric domain (six fabric cycles) before
  // ahb_rst_n falls, and the bus takes the write at F1+5. Both resets are
  // then released in the given order, and the core runs again after.
  task automatic both_resets_write(bit ahb_first, int variant, output bit error, output string where);
    logic [31:0] ignored;
    longint      fall;
    int          protocol_errors;
    protocol_errors = ahb.errors;
    fork
      core_reset(ahb_first ? 100 : 64, 1'b0);
      begin
        wait (core_rst_n === 1'b0);
        fabric_cycles(6);
        ahb_rst_n = 1'b0;
        fall      = ahb.edge_count + 1;
        block_transfer_at(fall + 5, variant, 1'b1, REG_SLEEP_CTRL, 3'b010, 32'h0000_0501, ignored, error);
        where = $sformatf("%s (%s released first)", own_where(1'b1, REG_SLEEP_CTRL, 3'b010, variant),
                          ahb_first ? "ahb_rst_n" : "core_rst_n");
        if (ahb.address_edge != fall + 5) own_fail(5, $sformatf("%s, arranged for F1+5", where));
        if (core_rst_n !== 1'b0) own_fail(5, $sformatf("%s, but core_rst_n rose before the data phase ended", where));
        if (ahb_first) begin
          fabric_until(fall + 13);
          if (core_rst_n !== 1'b0) own_fail(5, $sformatf("%s, but core_rst_n rose before ahb_rst_n", where));
        end
        else begin
          wait (core_rst_n === 1'b1);
          fabric_cycles(6);
        end
        ahb_rst_n = 1'b1;
        registers.reset();
      end
    join
    own_outcome(5, error, protocol_errors, where);
  endtask

  task automatic test_bus_both_resets();
    logic [31:0] value;
    bit          error;
    string       where;
    watchdog_cycles = core_edge + 30000;
    judge_bus_reset = 1'b1;
    for (int order = 0; order < 2; order++) begin
      for (int variant = 0; variant < BUS_VARIANTS; variant++) begin
        both_resets_write(order == 0, variant, error, where);
        reg_read(REG_SLEEP_CTRL, value);
        if (!error && value !== 32'h0000_0501)
          own_fail(5, $sformatf("%s answered OKAY, but SLEEP_CTRL reads %08h after both resets", where, value));
      end
    end
    judge_bus_reset = 1'b0;
    own_summary(5, "configuration writes with both resets asserted");
  endtask

  // Input 6: whole-bus reset over a core-domain read
  // The master shares ahb_rst_n. With cut_read, the reset falls one cycle
  // into the data phase of a read of STATUS, which the master abandons. The
  // slave must end that phase by F4, and late_lows counts the cycles from F4
  // to R1 in which ahb_hreadyout is low. Returns at R1.
  task automatic whole_bus_reset(bit cut_read, int hold, int rise_step, output int late_lows);
    logic [31:0] ignored;
    bit          error;
    late_lows = 0;
    if (cut_read) begin
      fork
        ahb.read(REG_STATUS, ignored, error);
        begin
          wait (ahb.block_data_phase === 1'b1);
          @(negedge ahb_clk);
          ahb_rst_n = 1'b0;
          ahb.reset_bus();
        end
      join
      if (!ahb.abandoned) own_fail(6, "the read of STATUS ended before the whole-bus reset");
    end
    else begin
      @(negedge ahb_clk);
      ahb_rst_n = 1'b0;
      ahb.reset_bus();
    end
    fabric_until(ahb_fall_edge);
    repeat (hold) begin
      @(negedge ahb_clk);
      if (ahb.edge_count >= ahb_fall_edge + 3 && ahb_hreadyout !== 1'b1) late_lows++;
    end
    @(posedge ahb_clk);
    #(ahb_period_ns * (0.1 + 0.25 * rise_step));
    ahb_rst_n = 1'b1;
    @(posedge ahb_clk);
  endtask

  typedef struct {
    bit          error;
    logic [31:0] value;
    int          waits;
  } first_answer_t;

  // The master's first transfer after the reset, taken at R2: reads of
  // SLEEP_CTRL, ID and STATUS, or a write of SLEEP_CTRL read back after it
  task automatic first_after_whole_reset(int kind, bit cut_read, int hold, int rise_step, output first_answer_t answer,
                                         output int late_lows);
    logic [11:0] offset;
    offset = kind == 1 ? REG_ID : kind == 3 ? REG_STATUS : REG_SLEEP_CTRL;
    whole_bus_reset(cut_read, hold, rise_step, late_lows);
    ahb.transfer(kind == 2, offset, 3'b010, 32'h0000_0501, answer.value, answer.error);
    answer.waits = int'(ahb.end_edge - ahb.address_edge - 1);
    if (ahb.address_edge != ahb_rise_edge + 1)
      own_fail(6, $sformatf("first transfer after the reset taken at R1+%0d, arranged for R2",
                            ahb.address_edge - ahb_rise_edge));
    registers.reset();
    fabric_cycles(4);
    if (kind == 2) reg_read(REG_SLEEP_CTRL, answer.value);
  endtask

  task automatic test_bus_cut_read();
    first_answer_t plain;
    first_answer_t cut;
    logic [31:0]   expected;
    int            late_lows;
    int            ignored;
    string         first;
    watchdog_cycles = core_edge + 30000;
    judge_bus_reset = 1'b1;
    ahb.idle_target = BUS_BLOCK;
    for (int kind = 0; kind < 4; kind++) begin
      for (int shape = 0; shape < 4; shape++) begin
        int hold;
        int rise_step;
        hold      = shape < 2 ? 3 : 8;
        rise_step = 2 * (shape % 2);
        expected  = kind == 1 ? ID_VALUE : kind == 2 ? 32'h0000_0501 : kind == 3 ? 32'h0000_00F1 : 32'h0000_0A01;
        first     = $sformatf("%s at R2 after a whole-bus reset of %0d cycles released %0.2f ns after an edge",
                              kind == 2 ? "write of SLEEP_CTRL" : kind == 1 ? "read of ID" :
                              kind == 3 ? "read of STATUS" : "read of SLEEP_CTRL", hold,
                              ahb_period_ns * (0.1 + 0.25 * rise_step));
        first_after_whole_reset(kind, 1'b0, hold, rise_step, plain, ignored);
        first_after_whole_reset(kind, 1'b1, hold, rise_step, cut, late_lows);
        own_transfers[6]++;
        if (cut.error) own_errors[6]++;
        if (late_lows != 0)
          own_fail(6, $sformatf("ahb_hreadyout low in %0d cycles from F4 to R1 of a whole-bus reset that cut off a read of STATUS",
                                late_lows));

        // A read of STATUS also waits for the handshake that the cut-off read
        // left behind, so only its response and value are compared
        if (cut.error || cut.value !== expected || cut.error != plain.error || cut.value !== plain.value
            || (kind != 3 && cut.waits != plain.waits))
          own_fail(6, $sformatf("%s, after a cut-off read: %s with %08h after %0d wait states, without one: %s with %08h after %0d",
                                first, cut.error ? "ERROR" : "OKAY", cut.value, cut.waits,
                                plain.error ? "ERROR" : "OKAY", plain.value, plain.waits));
      end
    end
    judge_bus_reset = 1'b0;
    own_summary(6, "first transfers after a whole-bus reset that cut off a read");
  endtask

  // All inputs
  // Input 7: configuration write taken at R2 while the core is in reset
  // The slave holds it one cycle, sees the AHB reset ended and stores it, so
  // it ends OKAY after one wait state and holds its value when the core
  // reset ends.
  task automatic last_edge_write(int variant, logic [31:0] data, output bit error, output int waits,
                                 output string where);
    logic [31:0] ignored;
    longint      fall;
    int          protocol_errors;
    protocol_errors = ahb.errors;
    fork
      core_reset(120, 1'b0);
      begin
        wait (core_rst_n === 1'b0);
        fabric_cycles(6);
        ahb_rst_n = 1'b0;
        fall      = ahb.edge_count + 1;
        fork
          begin
            fabric_until(fall + 15);
            ahb_rst_n = 1'b1;
          end
          block_transfer_at(fall + 17, variant, 1'b1, REG_SLEEP_CTRL, 3'b010, data, ignored, error);
        join
        waits = int'(ahb.end_edge - ahb.address_edge - 1);
        where = $sformatf("%s of %08h, R1 at F1+16", own_where(1'b1, REG_SLEEP_CTRL, 3'b010, variant), data);
        if (ahb.address_edge != ahb_rise_edge + 1) own_fail(7, $sformatf("%s, arranged for R2", where));
        if (core_rst_n !== 1'b0) own_fail(7, $sformatf("%s, but core_rst_n rose before the data phase ended", where));
        registers.reset();
      end
    join
    own_outcome(7, error, protocol_errors, where);
  endtask

  task automatic test_bus_last_edge_write();
    logic [31:0] value;
    logic [31:0] data;
    bit          error;
    int          waits;
    string       where;
    watchdog_cycles = core_edge + 30000;
    judge_bus_reset = 1'b1;
    for (int variant = 0; variant < BUS_VARIANTS; variant++) begin
      data = variant % 2 == 0 ? 32'h0000_0501 : 32'h0000_0700;
      last_edge_write(variant, data, error, waits, where);
      if (error) own_fail(7, $sformatf("%s answered ERROR, expected OKAY", where));
      else if (waits != 1) own_fail(7, $sformatf("%s ended after %0d wait states, expected 1", where, waits));
      registers.write(REG_SLEEP_CTRL, data);
      reg_read(REG_SLEEP_CTRL, value);
      if (value !== data)
        own_fail(7, $sformatf("%s, but SLEEP_CTRL reads %08h after both resets", where, value));
    end
    judge_bus_reset = 1'b0;
    own_summary(7, "configuration writes at R2 with the core in reset");
  endtask

  task automatic test_bus_own_reset();
    test_bus_core_read();
    test_bus_read_at_reset();
    test_bus_core_write();
    test_bus_error_access();
    test_bus_both_resets();
    test_bus_cut_read();
    test_bus_last_edge_write();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    real period;
    scoreboard          = new();
    registers           = new();
    home                = new();
    home_enabled        = 1'b0;
    gap_percent         = 0;
    design_ready        = 1'b0;
    next_fresh_tag      = 23'h1000;
    no_handshake_from   = 64'sh7FFF_FFFF_FFFF_FFFF;
    no_handshake_to     = -1;
    no_handshake_reason = "";
    lookup_valid        = '0;
    lookup_addr         = '0;
    lookup_opcode       = '0;
    lookup_agent        = '0;
    lookup_tag          = '0;
    for (int port = 0; port < PORTS; port++) begin
      offering[port]   = 1'b0;
      offered_id[port] = 0;
      next_tag[port]   = 8'(port * 29);
    end

    if ($value$plusargs("period_ns=%f", period)) core_period_ns = period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "directed";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    watchdog_cycles = 60000;
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period_ns);

    // The credit test starts with channels that grant nothing. The delay
    // lets the receiver's own defaults settle first.
    #0.1;
    if (test_name == "credits") begin
      for (int channel = 0; channel < CHANNELS; channel++) receiver.depth[channel] = 0;
    end

    // Fourteen messages are held on one channel at a time
    if (test_name == "message_order" || test_name == "inclusion") begin
      for (int channel = 0; channel < CHANNELS; channel++) receiver.depth[channel] = 15;
    end

    start_up();
    case (test_name)
      "directed":          test_directed();
      "random":            test_random();
      "races":             test_races();
      "sleep":             test_sleep();
      "parity":            test_parity();
      "credits":           test_credits();
      "registers":         test_registers();
      "mbist":             test_mbist();
      "resets":            test_resets();
      "latency":           test_latency();
      "virus":             test_virus();
      "slots":             test_slots();
      "message_order":     test_message_order();
      "inclusion":         test_inclusion();
      "bus_reset":         test_bus_reset();
      "bus_core_read":     test_bus_core_read();
      "bus_read_at_reset": test_bus_read_at_reset();
      "bus_core_write":    test_bus_core_write();
      "bus_error_access":  test_bus_error_access();
      "bus_both_resets":   test_bus_both_resets();
      "bus_cut_read":      test_bus_cut_read();
      "bus_last_edge_write": test_bus_last_edge_write();
      "bus_own_reset":     test_bus_own_reset();
      "hold_order":        test_hold_order();
      "hold_timing":       test_hold_timing();
      default:             fail($sformatf("unknown test %s", test_name));
    endcase

    // The bench may have twelve runs, so three of them go on with the port tests
    case (test_name)
      "races": begin
        wait_quiet();
        for (int channel = 0; channel < CHANNELS; channel++) receiver.depth[channel] = 15;
        core_reset(16, 1'b0);
        test_message_order();
        test_inclusion();
        test_hold_order();
        test_hold_timing();
      end
      "resets": begin
        test_bus_reset();
        test_bus_own_reset();
      end
      "latency": begin
        for (int slots_seed = 1; slots_seed <= 3; slots_seed++) begin
          void'($urandom(slots_seed));
          test_slots();
        end
      end
      default: ;
    endcase
    finish();
  end

  // Watchdog
  initial begin
    forever begin
      @(negedge core_clk);
      if (watchdog_cycles > 0 && core_edge > watchdog_cycles) begin
        $display("ERROR: watchdog after %0d cycles in test %s", core_edge, test_name);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

endmodule
