`timescale 1ns/1ps

module cbr_tb;

  import cbr_ref_pkg::*;
  import cbr_home_pkg::*;
  import cbr_board_pkg::*;

  localparam int     RESET_GRACE  = 6;
  localparam int     CSR_GRACE    = 3;
  localparam real    RESET_NS     = 40.0;
  localparam int     INIT_MIN     = 256;
  localparam int     INIT_MAX     = 400;
  localparam int     CSR_ACK_MAX  = 64;
  localparam longint STALL_CYCLES = 20000;
  localparam int     TIMEOUT_SLACK = 8;
  localparam real    POWER_UP_GAP_NS = 200.0;

  logic         clk;
  logic         clk_csr;
  logic         rst_n;
  logic         rst_csr_n;
  logic         a_rx_valid;
  logic [263:0] a_rx_flit;
  logic [3:0]   a_rx_credit;
  logic         a_tx_valid;
  logic [263:0] a_tx_flit;
  logic [3:0]   a_tx_credit;
  logic         b_rx_valid;
  logic [263:0] b_rx_flit;
  logic [3:0]   b_rx_credit;
  logic         b_tx_valid;
  logic [263:0] b_tx_flit;
  logic [3:0]   b_tx_credit;
  logic         csr_req;
  logic         csr_write;
  logic [11:0]  csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  cbr_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .clk_csr     (clk_csr),
    .rst_csr_n   (rst_csr_n),
    .a_rx_valid  (a_rx_valid),
    .a_rx_flit   (a_rx_flit),
    .a_rx_credit (a_rx_credit),
    .a_tx_valid  (a_tx_valid),
    .a_tx_flit   (a_tx_flit),
    .a_tx_credit (a_tx_credit),
    .b_rx_valid  (b_rx_valid),
    .b_rx_flit   (b_rx_flit),
    .b_rx_credit (b_rx_credit),
    .b_tx_valid  (b_tx_valid),
    .b_tx_flit   (b_tx_flit),
    .b_tx_credit (b_tx_credit),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  cbr_ref    model;
  cbr_home   home;
  cbr_board  board;
  cbr_random idle_random;

  string    test_name;
  string    power_up;
  int       seed;
  real      period_ns;
  real      csr_period_ns;
  longint   cycle;
  longint   limit_cycles;
  longint   phase_start = 0;
  bit       failed;
  bit       running;
  bit       keep_going;

  // reset and initialization tracking
  int       reset_cycles;
  bit       init_wait;
  int       since_release;
  int       core_resets;
  bit       hold_credit_check;
  longint   quiet_since;

  // expected counter values
  int       expect_timeouts;
  int       expect_late;

  // diagnostic credit pulse before the slice's first credit
  bit       early_credit_on;
  int       early_credit;

  // flits recently sent to each port
  bit [263:0] sent_a[$];
  bit [263:0] sent_b[$];

  // register shadow
  bit [31:0] shadow_ctrl;
  bit [31:0] shadow_mask;
  bit [31:0] shadow_hash;
  bit [31:0] shadow_timeout;
  bit [31:0] shadow_inject;

  // lines that the workload leaves shared, one agent each
  bit [45:0] workload_shared[$];

  // register host
  bit        csr_busy;
  longint    csr_cycle;
  int        csr_reset_edges;
  int        csr_wait;
  realtime   csr_acked_at;

  // clocks
  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // clk_csr runs slightly off 100 MHz so that its phase against clk walks through every position
  initial begin
    int start_seed;
    clk_csr = 0;
    if (!$value$plusargs("csr_period_ns=%f", csr_period_ns))
      csr_period_ns = 9.987;
    if (!$value$plusargs("seed=%d", start_seed))
      start_seed = 1;
    #(1.3 + 0.1 * (start_seed % 37));
    forever #(csr_period_ns / 2.0) clk_csr = ~clk_csr;
  end

  // failure and end of run
  task automatic bench_fail(string reason);
    if (failed)
      return;
    failed = 1;
    $display("[cycle %0d] %s", cycle, home.status());
    $display("[cycle %0d] %s", cycle, board.status());
    if (model.verbose) begin
      home.dump();
      board.dump();
    end
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  // +keep_going lists every error of a run for diagnosis; the verdict stays the same
  always @(posedge clk)
    if (running && model.errors > 0 && !failed && !keep_going)
      bench_fail(model.first_error);

  // pin process of both partners
  always @(posedge clk) begin
    cycle++;
    model.cycle = cycle;
    home.now    = cycle;
    board.now   = cycle;
    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles > RESET_GRACE && running) begin
        if (a_tx_valid !== 1'b0 || b_tx_valid !== 1'b0)
          model.fail("a flit left the slice while rst_n is low");
        if (a_rx_credit !== 4'b0 || b_rx_credit !== 4'b0)
          model.fail("the slice returned a credit while rst_n is low");
      end
      drive_idle();
      if (early_credit_on && early_credit < 0 && reset_cycles == -early_credit)
        a_tx_credit <= 4'b0100;
    end else begin
      if (init_wait) begin
        since_release++;
        if (a_rx_credit !== 4'b0 || b_rx_credit !== 4'b0) begin
          init_wait    = 0;
          if (since_release < INIT_MIN && running)
            model.fail($sformatf("first credit %0d cycles after rst_n rose, before the directory sweep can end",
                                 since_release));
          if (since_release > INIT_MAX && running)
            model.fail($sformatf("first credit %0d cycles after rst_n rose", since_release));
        end else begin
          if ((a_tx_valid !== 1'b0 || b_tx_valid !== 1'b0) && running && since_release > RESET_GRACE)
            model.fail("a flit left the slice before initialization ended");
          if (since_release > INIT_MAX && running)
            model.fail("no credit from the slice after reset");
        end
      end
      if (!init_wait) begin
        if ($isunknown({a_tx_valid, b_tx_valid, a_rx_credit, b_rx_credit}))
          model.fail("unknown value on a valid or credit output");
        if (a_tx_valid === 1'b1 && $isunknown(a_tx_flit))
          model.fail("unknown bits in a flit on a_tx");
        if (b_tx_valid === 1'b1 && $isunknown(b_tx_flit))
          model.fail("unknown bits in a flit on b_tx");
        // B's SNP carries writebacks, whose credits come back while disabled
        if (hold_credit_check && (a_rx_credit[VC_SNP] === 1'b1 || b_rx_credit[VC_REQ] === 1'b1))
          model.fail("credit returned on A SNP or B REQ while enable is 0");
        home.sample(a_tx_valid === 1'b1, a_tx_flit, a_rx_credit);
        board.sample(b_tx_valid === 1'b1, b_tx_flit, b_rx_credit);
        home.step();
        board.step();
        remember(sent_a, home.out_valid, home.out_flit);
        remember(sent_b, board.out_valid, board.out_flit);
        a_rx_valid  <= home.out_valid;
        a_rx_flit   <= home.out_valid ? home.out_flit : idle_flit(sent_a);
        a_tx_credit <= home.out_credit;
        b_rx_valid  <= board.out_valid;
        b_rx_flit   <= board.out_valid ? board.out_flit : idle_flit(sent_b);
        b_tx_credit <= board.out_credit;
      end else begin
        drive_idle();
        if (early_credit_on && early_credit >= 0 && since_release == early_credit)
          a_tx_credit <= 4'b0100;
      end
    end
    if (running && home.quiet() && board.quiet())
      quiet_since = cycle;
    if (running && cycle - quiet_since > STALL_CYCLES && cycle - home.progress_at > STALL_CYCLES &&
        cycle - board.progress_at > STALL_CYCLES) begin
      model.fail("no progress while transactions are open");
      bench_fail(model.first_error);
    end
    // each phase of a run has the cycle limit that its task sets
    if (running && cycle - phase_start > limit_cycles) begin
      model.fail($sformatf("watchdog: run exceeded %0d cycles", limit_cycles));
      bench_fail(model.first_error);
    end
  end

  // flit pins while valid is low
  function automatic bit [263:0] idle_flit(ref bit [263:0] sent[$]);
    bit [263:0] flit;
    if (sent.size() == 0 || idle_random.chance(50))
      return {idle_random.next(), idle_random.next(), idle_random.next(), idle_random.next(), idle_random.next()};
    flit         = sent[idle_random.below(sent.size())];
    flit[67:64]  = 4'(idle_random.below(AGENTS));
    return flit;
  endfunction

  function automatic void remember(ref bit [263:0] sent[$], input bit valid, input bit [263:0] flit);
    if (!valid)
      return;
    sent.push_back(flit);
    if (sent.size() > 128)
      void'(sent.pop_front());
  endfunction

  task automatic drive_idle();
    a_rx_valid  <= 1'b0;
    a_rx_flit   <= '0;
    a_tx_credit <= 4'b0;
    b_rx_valid  <= 1'b0;
    b_rx_flit   <= '0;
    b_tx_credit <= 4'b0;
  endtask

  // a core reset loses every transaction and every line that B holds
  always @(negedge rst_n) begin
    reset_cycles  = 0;
    init_wait     = 1;
    since_release = 0;
    core_resets++;
    home.reset();
    board.reset();
    model.core_reset();
    shadow_ctrl    = 32'h1;
    shadow_mask    = 32'hFFFF;
    shadow_hash    = 32'h0;
    shadow_timeout = TIMEOUT_RESET;
    shadow_inject  = 32'h0;
    board.mask     = 16'hFFFF;
    home.mask      = 16'hFFFF;
    expect_timeouts = 0;
    expect_late     = 0;
  end

  always @(posedge rst_n) begin
    since_release = 0;
  end

  // register port monitor
  always @(posedge clk_csr) begin
    csr_cycle++;
    if (!rst_csr_n || !rst_n)
      csr_reset_edges++;
    else
      csr_reset_edges = 0;
    if (running) begin
      if (csr_reset_edges > CSR_GRACE && csr_ack !== 1'b0)
        model.fail("csr_ack high while a reset is in progress");
      if (csr_reset_edges == 0) begin
        if ($isunknown(csr_ack))
          model.fail("unknown value on csr_ack");
        else if (csr_ack === 1'b1 && csr_req !== 1'b1)
          model.fail("csr_ack without a request, or longer than one cycle");
      end
      if (csr_req === 1'b1 && csr_reset_edges == 0) begin
        csr_wait++;
        if (csr_wait > CSR_ACK_MAX)
          model.fail($sformatf("register request to %h not acknowledged in %0d cycles", csr_addr, CSR_ACK_MAX));
      end else
        csr_wait = 0;
    end
  end

  // the host drives and samples 1 ns after the clk_csr edge, so that it never races the slice's flip-flops
  task automatic csr_access(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    while (csr_busy)
      @(posedge clk_csr);
    csr_busy = 1;
    @(posedge clk_csr);
    #1;
    csr_req   = 1'b1;
    csr_write = write;
    csr_addr  = addr;
    csr_wdata = wdata;
    do begin
      @(posedge clk_csr);
      csr_acked_at = $realtime;
      #1;
    end while (csr_ack !== 1'b1);
    rdata = csr_rdata;
    @(posedge clk_csr);
    #1;
    csr_req   = 1'b0;
    csr_write = 1'b0;
    csr_busy  = 0;
  endtask

  task automatic csr_read(bit [11:0] addr, output bit [31:0] data);
    csr_access(0, addr, 32'h0, data);
  endtask

  task automatic csr_write_reg(bit [11:0] addr, bit [31:0] data);
    bit [31:0] unused;
    csr_access(1, addr, data, unused);
    case (addr)
      REG_CTRL:       shadow_ctrl    = data & 32'h1;
      REG_AGENT_MASK: shadow_mask    = data & 32'hFFFF;
      REG_TIMEOUT:    shadow_timeout = data & 32'hF_FFFF;
      REG_ERR_INJECT: shadow_inject  = data & INJECT_FIELDS;
      default: ;
    endcase
  endtask

  task automatic expect_reg(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] data;
    csr_read(addr, data);
    if ((data & mask) != (expected & mask))
      model.fail($sformatf("register %h (%s) reads %h, expected %h under mask %h", addr, what, data, expected,
                           mask));
  endtask

  // ERR_INJECT positions stay after the injection, MODE clears itself
  function automatic bit [31:0] inject_value(int mode, int first, int second);
    return {12'h0, 6'(second), 6'(first), 6'h0, 2'(mode)};
  endfunction

  task automatic inject(int mode, int first, int second);
    csr_write_reg(REG_ERR_INJECT, inject_value(mode, first, second));
  endtask

  task automatic expect_injected(string what);
    expect_reg(REG_ERR_INJECT, shadow_inject, 32'hFFFF_FFFF, what);
  endtask

  task automatic set_mask(bit [15:0] value);
    if ((value & ~board.mask) != 0) begin
      board.mask = board.mask | value;
      home.mask  = home.mask | value;
    end
    csr_write_reg(REG_AGENT_MASK, {16'h0, value});
    board.mask = value;
    home.mask  = value;
  endtask

  // waits
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_link(int limit);
    int waited;
    waited = 0;
    while (!(home.link_up && board.link_up)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        model.fail("the slice did not come out of reset");
        return;
      end
    end
  endtask

  task automatic wait_quiet(int limit, string what, bit past_silent = 0);
    int waited;
    int calm;
    waited = 0;
    calm   = 0;
    while (calm < 4) begin
      @(posedge clk);
      waited++;
      calm = (home.quiet() && (past_silent ? board.quiet_past_silent() : board.quiet())) ? calm + 1 : 0;
      if (waited > limit) begin
        home.dump();
        board.dump();
        model.fail($sformatf("%s did not complete in %0d cycles", what, limit));
        return;
      end
    end
  endtask

  // everything has drained: every credit is back and the slice holds no entry or slot
  task automatic check_idle(string what);
    bit [31:0] occupancy;
    int        waited;
    waited = 0;
    while (waited < 64 && !credits_full()) begin
      @(posedge clk);
      waited++;
    end
    for (int vc = 1; vc < 4; vc++)
      if (home.credit[vc] != a_rx_credits(vc))
        model.fail($sformatf("%s: port A VC %0d holds %0d credits when idle, expected %0d", what, vc,
                             home.credit[vc], a_rx_credits(vc)));
    for (int vc = 0; vc < 4; vc++)
      if (board.credit[vc] != b_rx_credits(vc))
        model.fail($sformatf("%s: port B VC %0d holds %0d credits when idle, expected %0d", what, vc,
                             board.credit[vc], b_rx_credits(vc)));
    // the directory updates that close writebacks can still run after the last message
    csr_read(REG_OCCUPANCY, occupancy);
    for (int attempt = 0; attempt < 8 && occupancy != 0; attempt++)
      csr_read(REG_OCCUPANCY, occupancy);
    if (occupancy != 0)
      model.fail($sformatf("%s: OCCUPANCY reads %h when idle", what, occupancy));
    expect_reg(REG_TIMEOUT_COUNT, 32'(expect_timeouts), 32'hFFFF, {what, ": TIMEOUT_COUNT when idle"});
    expect_reg(REG_LATE_COUNT, 32'(expect_late), 32'hFFFF, {what, ": LATE_COUNT when idle"});
  endtask

  function automatic bit credits_full();
    for (int vc = 1; vc < 4; vc++)
      if (home.credit[vc] != a_rx_credits(vc))
        return 0;
    for (int vc = 0; vc < 4; vc++)
      if (board.credit[vc] != b_rx_credits(vc))
        return 0;
    return 1;
  endfunction

  task automatic pulse_reset(bit core, bit csr, real length);
    if (core)
      rst_n = 1'b0;
    if (csr)
      rst_csr_n = 1'b0;
    #(length);
    if (core)
      rst_n = 1'b1;
    if (csr)
      rst_csr_n = 1'b1;
  endtask

  function automatic bit [45:0] line_in(int bank, int set, int tag);
    return line_at(3'(bank), 8'(set), 35'(tag), shadow_hash[1:0]);
  endfunction

  task automatic acquire(bit [45:0] line, int agent, int intent);
    board.request(agent, line, intent);
  endtask

  task automatic wait_at_home(bit [45:0] line, string what);
    for (int waited = 0; waited < 3000 && !home.line_request.exists(line); waited++)
      @(posedge clk);
    if (!home.line_request.exists(line))
      model.fail($sformatf("%s: no request for line %h reached A", what, line));
  endtask

  // the read has completed and its CompAck has left board B
  task automatic wait_read(bit [45:0] line, int agent, string what);
    int waited;
    for (waited = 0; waited < 3000; waited++) begin
      if (model.cache_state(line, agent) != CACHE_I && !board.pending.exists(board.key(agent, line)))
        break;
      @(posedge clk);
    end
    if (waited == 3000)
      model.fail($sformatf("%s: request of agent %0d for line %h did not complete", what, agent, line));
  endtask

  // A must see one Upgrade, answered by Grant, and one RdOwn for the agent that lost the race, which gets GrantData
  function automatic void check_upgrade_race(bit [45:0] line, string what);
    int upgrades;
    int reads;
    int winner;
    int loser;
    upgrades = 0;
    reads    = 0;
    winner   = -1;
    loser    = -1;
    foreach (home.answered[i])
      if (home.answered[i].line == line) begin
        if (home.answered[i].op == OP_UPGRADE) begin
          upgrades++;
          winner = int'(home.answered[i].agent);
          if (home.answered[i].with_data)
            model.fail($sformatf("%s: A answered the first Upgrade for line %h with the line", what, line));
        end else if (home.answered[i].op == OP_RD_OWN) begin
          reads++;
          loser = int'(home.answered[i].agent);
        end
      end
    if (upgrades != 1 || reads != 1) begin
      model.fail($sformatf("%s: A saw %0d Upgrade and %0d RdOwn for line %h, expected one of each", what, upgrades,
                           reads, line));
      return;
    end
    foreach (board.grants[i])
      if (board.grants[i].line == line) begin
        if (int'(board.grants[i].agent) == winner && board.grants[i].op != OP_GRANT)
          model.fail($sformatf("%s: agent %0d, whose Upgrade went to A, got %s", what, winner,
                               op_name(VC_RSP, board.grants[i].op)));
        if (int'(board.grants[i].agent) == loser && board.grants[i].op != OP_GRANT_DATA)
          model.fail($sformatf("%s: agent %0d lost the race and got %s", what, loser,
                               op_name(VC_RSP, board.grants[i].op)));
        if (int'(board.grants[i].agent) == loser && board.grants[i].request_op != OP_UPGRADE)
          model.fail($sformatf("%s: agent %0d sent %s, so the race was not reached", what, loser,
                               op_name(VC_REQ, board.grants[i].request_op)));
      end
  endfunction

  task automatic settle(string what);
    wait_quiet(40000, what);
  endtask

  task automatic check_kept_values(string what);
    expect_reg(REG_CTRL, shadow_ctrl, 32'hFFFF_FFFF, {what, " CTRL"});
    expect_reg(REG_AGENT_MASK, shadow_mask, 32'hFFFF_FFFF, {what, " AGENT_MASK"});
    expect_reg(REG_TIMEOUT, shadow_timeout, 32'hFFFF_FFFF, {what, " TIMEOUT"});
  endtask

  // the window ends at a later launch by the same tracker entry, so it spans whole cycles of the entries and never
  // cuts a burst of launches short
  function automatic bit launch_window(int skip, int periods, output int count, output longint span);
    int seen;
    count = 0;
    span  = 0;
    seen  = 0;
    for (int i = skip + 1; i < board.launches.size(); i++)
      if (board.launch_entries[i] == board.launch_entries[skip]) begin
        seen++;
        if (seen == periods) begin
          count = i - skip;
          span  = board.launches[i] - board.launches[skip];
          return 1;
        end
      end
    return 0;
  endfunction

  task automatic wait_window(int skip, int periods, int limit, output bit closed, output int count,
                             output longint span);
    closed = 0;
    for (int waited = 0; waited < limit && !closed; waited += 16) begin
      cycles(16);
      if (board.launches.size() > skip)
        closed = launch_window(skip, periods, count, span);
    end
  endtask

  task automatic measure_launches(string figure, int skip, int periods, int limit);
    int     count;
    longint span;
    bit     closed;
    wait_window(skip, periods, limit, closed, count, span);
    if (!closed) begin
      model.fail($sformatf("workload: no window of %0d entry cycles after %0d launches for %s", periods, skip,
                           figure));
      return;
    end
    if (home.plan.size() == 0)
      model.fail($sformatf("workload: the snoops for %s ran out before the window closed", figure));
    $display("workload: %0d bridged snoops in %0d cycles for %s, entry %0d from launch %0d", count, span, figure,
             board.launch_entries[skip], skip);
    $display("FIGURE %s %0.2f", figure, real'(span) / real'(count));
  endtask

  // sustained workload
  task automatic test_workload();
    localparam int SNOOPS  = 1700;
    localparam int SHARED  = 200;
    localparam int OWNED   = SNOOPS / 2 + SNOOPS;
    localparam int SKIP    = 1000;
    localparam int PERIODS = 8;
    bit [45:0] owned[$];
    bit [45:0] shared[$];
    int        next_owned;
    limit_cycles = 80000;
    wait_link(INIT_MAX);
    home.latency_min    = 8;
    home.latency_max    = 16;
    board.set_delay(20, 40);
    board.ack_delay_min = 4;
    board.ack_delay_max = 8;
    board.store_percent = 100;
    for (int i = 0; i < OWNED + SHARED; i++) begin
      bit [45:0] line;
      line = 46'h40_0000 + 46'(i);
      acquire(line, i % AGENTS, i < OWNED ? INTENT_OWN : INTENT_SHARE);
      if (i < OWNED)
        owned.push_back(line);
      else
        shared.push_back(line);
    end
    settle("workload preload");

    // mixed snoops
    board.set_delay(250, 250);
    board.keep_percent       = 100;
    home.writeback_tags      = 0;
    home.a_write_percent     = 30;
    next_owned = 0;
    for (int i = 0; i < SNOOPS; i++)
      if (i % 2 == 0)
        home.add_snoop(shared[(i / 2) % SHARED], 0);
      else begin
        home.add_snoop(owned[next_owned], (i / 2) % 2);
        next_owned++;
      end
    board.launches.delete();
    board.launch_entries.delete();
    board.log_launches = 1;
    measure_launches("snoop_interval", SKIP, PERIODS, 20000);
    settle("mixed snoops");

    // snoops that all return data
    for (int i = 0; i < SNOOPS; i++) begin
      home.add_snoop(owned[next_owned], i % 2);
      next_owned++;
    end
    board.launches.delete();
    board.launch_entries.delete();
    measure_launches("snoop_interval_data", SKIP, PERIODS, 20000);
    $display("workload: %0d replies with data", home.replies_with_data);
    settle("data snoops");
    check_idle("workload");
    workload_shared = shared;
  endtask

  // sustained SnpShared of shared lines, every entry reused within its lifetime
  task automatic test_entry_lifetime();
    // single-agent snoop, allocation to reuse (specification, Tracker lifetime and throughput)
    localparam int  LIFETIME = 257;
    localparam int  LINES    = 200;
    localparam int  WARM     = 2;
    localparam int  PERIODS  = 4;
    localparam real MARGIN   = 0.005;
    bit [31:0] data;
    int        entries;
    int        skip;
    int        count;
    longint    span;
    bit        closed;
    longint    last[int];
    longint    longest[int];
    longint    shortest;
    longint    worst;
    int        worst_entry;
    real       interval;
    real       bound;
    limit_cycles = 30000;
    wait_link(INIT_MAX);
    csr_read(REG_CONFIG, data);
    entries = data[6:0] != 0 ? int'(data[6:0]) : 64;
    if (entries < 16 || entries > 80) begin
      model.fail($sformatf("entry_lifetime: CONFIG reads %h, no tracker size from 16 to 80", data));
      return;
    end

    // own preload when the workload has not run first
    if (workload_shared.size() == 0) begin
      home.latency_min = 8;
      home.latency_max = 16;
      board.set_delay(20, 40);
      for (int i = 0; i < LINES; i++) begin
        workload_shared.push_back(46'h50_0000 + 46'(i));
        acquire(workload_shared[i], i % AGENTS, INTENT_SHARE);
      end
      settle("entry_lifetime preload");
    end

    // snoops for the warm-up, the window and two rounds beyond it
    board.set_delay(250, 250);
    board.keep_percent  = 100;
    home.writeback_tags = 0;
    for (int i = 0; i < (WARM + PERIODS + 2) * entries; i++)
      home.add_snoop(workload_shared[i % workload_shared.size()], 0);
    board.launches.delete();
    board.launch_entries.delete();
    board.log_launches = 1;
    skip = WARM * entries;
    wait_window(skip, PERIODS, 20000, closed, count, span);
    if (!closed) begin
      model.fail($sformatf("entry_lifetime: no window of %0d entry cycles after %0d launches", PERIODS, skip));
      return;
    end
    if (home.plan.size() == 0) begin
      model.fail("entry_lifetime: the snoops ran out before the window closed");
      return;
    end

    // launch to launch of each entry inside the window
    for (int i = skip; i <= skip + count; i++) begin
      int entry;
      entry = int'(board.launch_entries[i]);
      if (last.exists(entry) && (!longest.exists(entry) || board.launches[i] - last[entry] > longest[entry]))
        longest[entry] = board.launches[i] - last[entry];
      last[entry] = board.launches[i];
    end
    for (int entry = 0; entry < entries; entry++)
      if (!longest.exists(entry)) begin
        model.fail($sformatf("entry_lifetime: tracker entry %0d was not reused within %0d entry cycles", entry,
                             PERIODS));
        return;
      end
    shortest    = longest[0];
    worst       = longest[0];
    worst_entry = 0;
    foreach (longest[entry]) begin
      if (longest[entry] < shortest)
        shortest = longest[entry];
      if (longest[entry] > worst) begin
        worst       = longest[entry];
        worst_entry = entry;
      end
    end
    interval = real'(span) / real'(count);
    bound    = real'(LIFETIME) / real'(entries);
    $display("entry_lifetime: %0d bridged snoops in %0d cycles at %0d entries, %0.3f cycles per snoop", count, span,
             entries, interval);
    $display("entry_lifetime: every entry reused after %0d to %0d cycles", shortest, worst);
    $display("FIGURE entry_lifetime %0d", worst);
    if (worst > LIFETIME)
      model.fail({$sformatf("entry_lifetime: tracker entry %0d reused after %0d cycles, above the lifetime of %0d, ",
                            worst_entry, worst, LIFETIME),
                  $sformatf("snoop interval %0.3f cycles against %0d / %0d = %0.3f", interval, LIFETIME, entries,
                            bound)});
    else if (interval > bound + MARGIN)
      model.fail($sformatf("entry_lifetime: snoop interval %0.3f cycles, above %0d / %0d = %0.3f", interval,
                           LIFETIME, entries, bound));
    settle("entry_lifetime snoops");
    check_idle("entry_lifetime");
  endtask

  // snoop that finds no copy on B, and the first accesses after reset
  task automatic test_latency();
    bit [31:0] data;
    bit [45:0] line;
    longint    worst;
    longint    latency;
    longint    bridged;
    limit_cycles = 30000;
    home.keep_replies = 1;
    board.keep_seen   = 1;
    home.add_snoop(line_in(1, 5, 77), 0);
    board.request(3, line_in(2, 9, 78), INTENT_SHARE);
    csr_read(REG_ID, data);
    if (data != ID_VALUE)
      model.fail($sformatf("ID read during initialization returns %h", data));
    wait_link(INIT_MAX);
    settle("first accesses after reset");
    if (home.replies.size() != 1 || home.replies[0].sent != home.snoop_credit_at)
      model.fail($sformatf("first snoop after reset went out in cycle %0d, its credit came in cycle %0d",
                           home.replies.size() != 0 ? home.replies[0].sent : 0, home.snoop_credit_at));
    if (board.first_request_at != board.request_credit_at)
      model.fail($sformatf("first request after reset went out in cycle %0d, its credit came in cycle %0d",
                           board.first_request_at, board.request_credit_at));
    check_idle("after the first accesses");

    // register values after reset
    board.drop(3, line_in(2, 9, 78));
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_reg(12'h001, ID_VALUE, 32'hFFFF_FFFF, "ID at byte address 1");
    expect_reg(12'h003, ID_VALUE, 32'hFFFF_FFFF, "ID at byte address 3");
    expect_reg(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL");
    expect_reg(REG_AGENT_MASK, 32'hFFFF, 32'hFFFF_FFFF, "AGENT_MASK");
    expect_reg(REG_HASH_SEL, 32'h0, 32'hFFFF_FFFF, "HASH_SEL");
    expect_reg(REG_TIMEOUT, TIMEOUT_RESET, 32'hFFFF_FFFF, "TIMEOUT");
    expect_reg(REG_SWEEP, 32'h0, 32'hFFFF_FFFF, "SWEEP");
    expect_reg(REG_STATUS, STATUS_INIT_DONE, 32'hFFFF_FFFD, "STATUS");
    expect_reg(REG_CE_COUNT, 32'h0, 32'hFFFF_FFFF, "CE_COUNT");
    expect_reg(REG_UE_INFO, 32'h0, 32'hFFFF_FFFF, "UE_INFO");
    expect_reg(REG_TIMEOUT_COUNT, 32'h0, 32'hFFFF_FFFF, "TIMEOUT_COUNT");
    expect_reg(REG_LATE_COUNT, 32'h0, 32'hFFFF_FFFF, "LATE_COUNT");
    expect_reg(REG_ERR_INJECT, 32'h0, 32'hFFFF_FFFF, "ERR_INJECT");
    expect_reg(REG_OCCUPANCY, 32'h0, 32'hFFFF_FFFF, "OCCUPANCY");
    expect_reg(12'h03C, 32'h0, 32'hFFFF_FFFF, "unused address 03C");
    expect_reg(12'h800, 32'h0, 32'hFFFF_FFFF, "unused address 800");
    expect_reg(12'hFFC, 32'h0, 32'hFFFF_FFFF, "unused address FFC");
    csr_read(REG_VALID_WAYS, data);
    csr_write_reg(12'h040, 32'hFFFF_FFFF);
    csr_write_reg(REG_ID, 32'h0);
    csr_write_reg(REG_VALID_WAYS, 32'h3FFF);
    csr_write_reg(REG_STATUS, STATUS_INIT_DONE | STATUS_DIR_EMPTY);
    expect_reg(12'h040, 32'h0, 32'hFFFF_FFFF, "unused address 040 after a write");
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    expect_reg(REG_VALID_WAYS, data, 32'hFFFF_FFFF, "VALID_WAYS after a write");
    expect_reg(REG_STATUS, STATUS_INIT_DONE, STATUS_INIT_DONE, "init_done after writing 1 to it");
    csr_write_reg(REG_AGENT_MASK, 32'hFFFF_A5A5);
    expect_reg(REG_AGENT_MASK, 32'hA5A5, 32'hFFFF_FFFF, "AGENT_MASK");
    csr_write_reg(REG_AGENT_MASK, 32'hFFFF);
    csr_write_reg(REG_TIMEOUT, 32'hFFF5_4321);
    expect_reg(REG_TIMEOUT, 32'h5_4321, 32'hFFFF_FFFF, "TIMEOUT");
    csr_write_reg(REG_TIMEOUT, TIMEOUT_RESET);
    csr_write_reg(REG_CTRL, 32'hFFFF_FFFF);
    expect_reg(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL");
    csr_write_reg(REG_ERR_INJECT, 32'hFFFF_FFFC);
    expect_reg(REG_ERR_INJECT, INJECT_FIELDS, 32'hFFFF_FFFF, "ERR_INJECT positions written with mode 0");
    csr_write_reg(REG_ERR_INJECT, 32'h0);

    // snoops that find no copy on B
    worst = 0;
    for (int i = 0; i < 16; i++) begin
      line = line_in(i % 8, 20 + i, 300 + i);
      home.add_snoop(line, i % 2);
      settle("snoop miss");
      latency = home.replies[home.replies.size() - 1].replied_at - home.replies[home.replies.size() - 1].sent;
      if (latency > worst)
        worst = latency;
      if (latency > 8)
        model.fail($sformatf("snoop miss for line %h answered %0d cycles after it was on the a_rx pins", line,
                             latency));
    end
    $display("FIGURE snoop_miss_latency %0d", worst);

    // bridged snoop from the a_rx pins to the b_tx pins
    board.set_delay(2, 2);
    line = line_in(3, 90, 400);
    acquire(line, 6, INTENT_SHARE);
    settle("bridged snoop set-up");
    board.seen.delete();
    home.add_snoop(line, 1);
    settle("bridged snoop");
    bridged = board.seen.size() != 0 ? board.seen[0].launched - home.replies[home.replies.size() - 1].sent : -1;
    $display("FIGURE snoop_issue_latency %0d", bridged);
    check_idle("latency");
  endtask

  // fan-out to many sharers and merging of their answers, and requests settled among B agents
  task automatic test_fanout();
    int        sizes[5];
    bit [45:0] line;
    limit_cycles = 120000;
    sizes = '{2, 3, 5, 8, 16};
    wait_link(INIT_MAX);
    board.set_delay(10, 120);
    foreach (sizes[k])
      for (int round = 0; round < 3; round++) begin
        line = line_in(k, 40 + round, 500 + k);
        for (int a = 0; a < sizes[k]; a++)
          acquire(line, (a * 3 + k + round) % AGENTS, INTENT_SHARE);
        settle("sharing");
        board.keep_percent = round == 0 ? 100 : (round == 1 ? 0 : 50);
        home.precise = 2;
        home.add_snoop(line, 0);
        settle("SnpShared to sharers");
        home.precise = 1;
        home.add_snoop(line, 1);
        settle("SnpInv to sharers");
        home.precise = 0;
        if (model.holders(line) != 0)
          model.fail($sformatf("fan-out: line %h still held by %b after SnpInv", line, model.holders(line)));
      end

    // an owner answers with data
    board.keep_percent = 50;
    for (int k = 0; k < 8; k++) begin
      line = line_in(k, 60, 600 + k);
      acquire(line, k + 2, INTENT_OWN);
      settle("owner set-up");
      board.store(k + 2, line);
      home.precise = 2;
      home.add_snoop(line, k % 2);
      settle("snoop to an owner");
      home.precise = 1;
    end

    // upgrade with sharers
    line = line_in(3, 70, 700);
    acquire(line, 1, INTENT_SHARE);
    acquire(line, 2, INTENT_SHARE);
    acquire(line, 3, INTENT_SHARE);
    settle("sharers");
    acquire(line, 1, INTENT_OWN);
    settle("upgrade with sharers");
    if (model.cache_state(line, 1) < CACHE_E || model.holders(line) != 16'h0002)
      model.fail($sformatf("upgrade with sharers: holders %b", model.holders(line)));

    // read after a silent E-to-M store
    line = line_in(4, 71, 701);
    acquire(line, 4, INTENT_OWN);
    settle("owner");
    board.store(4, line);
    acquire(line, 5, INTENT_SHARE);
    settle("read after a silent store");
    if (model.holders(line) != 16'h0020)
      model.fail($sformatf("read after a silent store: holders %b", model.holders(line)));
    model.check_memory(line, "read after a silent store");

    // ownership passes between agents through A
    line = line_in(5, 72, 702);
    acquire(line, 6, INTENT_OWN);
    settle("owner");
    board.store(6, line);
    acquire(line, 7, INTENT_OWN);
    settle("RdOwn from another agent");
    if (model.owners(line) != 16'h0080)
      model.fail($sformatf("RdOwn after another owner: owners %b", model.owners(line)));

    // two sharers upgrade in the same cycle
    line = line_in(6, 73, 703);
    acquire(line, 8, INTENT_SHARE);
    acquire(line, 9, INTENT_SHARE);
    settle("two sharers");
    acquire(line, 8, INTENT_OWN);
    acquire(line, 9, INTENT_OWN);
    settle("two upgrades");

    // two upgrades 0 to 4 cycles apart
    home.keep_answers = 1;
    board.keep_grants = 1;
    for (int gap = 0; gap < 5; gap++) begin
      line = line_in(gap, 78, 705 + gap);
      acquire(line, 1 + gap, INTENT_SHARE);
      acquire(line, 9 + gap, INTENT_SHARE);
      settle("two sharers");
      home.answered.delete();
      board.grants.delete();
      acquire(line, 1 + gap, INTENT_OWN);
      cycles(gap);
      acquire(line, 9 + gap, INTENT_OWN);
      settle("upgrade race");
      check_upgrade_race(line, $sformatf("upgrades %0d cycles apart", gap));
    end

    // A's SnpInv takes the last copy while the slice's Upgrade waits at A, which then answers with the line
    for (int k = 0; k < 4; k++) begin
      line = line_in(k + 4, 79, 712 + k);
      acquire(line, 3 + k, INTENT_SHARE);
      settle("sharer");
      home.answered.delete();
      board.grants.delete();
      home.hold_line[line] = 1;
      acquire(line, 3 + k, INTENT_OWN);
      wait_at_home(line, "Upgrade held at A");
      cycles(k * 4);
      home.add_snoop(line, 1);
      for (int waited = 0; waited < 2000 && (home.plan.size() != 0 || home.snoops.size() != 0); waited++)
        @(posedge clk);
      home.hold_line.delete(line);
      settle("Upgrade answered with the line");
      if (home.answered.size() != 1 || home.answered[0].op != OP_UPGRADE || !home.answered[0].with_data)
        model.fail($sformatf("Upgrade past A's SnpInv: A did not answer one Upgrade for line %h with the line", line));
      if (board.grants.size() != 1 || board.grants[0].op != OP_GRANT_DATA)
        model.fail($sformatf("Upgrade past A's SnpInv: agent %0d did not get GrantData for line %h", 3 + k, line));
    end
    home.keep_answers = 0;
    board.keep_grants = 0;

    // three agents request one line in the same cycle
    line = line_in(7, 74, 704);
    acquire(line, 10, INTENT_OWN);
    acquire(line, 11, INTENT_SHARE);
    acquire(line, 12, INTENT_SHARE);
    settle("three requests");
    acquire(line, 13, INTENT_SHARE);
    acquire(line, 14, INTENT_SHARE);
    settle("reads beside sharers");

    // a snoop while the request waits for A
    home.latency_min = 150;
    home.latency_max = 150;
    for (int k = 0; k < 4; k++) begin
      line = line_in(k, 76, 706 + k);
      acquire(line, 1 + k, INTENT_SHARE);
      settle("sharer");
      acquire(line, 1 + k, k < 2 ? INTENT_OWN : INTENT_SHARE);
      if (k >= 2)
        acquire(line, 8 + k, INTENT_SHARE);
      while (!home.line_request.exists(line))
        @(posedge clk);
      cycles(k * 3);
      home.add_snoop(line, k % 2 == 0);
      settle("snoop while a request waits for A");
    end
    home.latency_min = 6;
    home.latency_max = 30;

    // upgrade races on 40 lines
    home.latency_min = 60;
    home.latency_max = 100;
    for (int i = 0; i < 40; i++) begin
      line = line_in(i % 8, 90 + i / 8, 720);
      acquire(line, i % AGENTS, INTENT_SHARE);
      acquire(line, (i + 3) % AGENTS, INTENT_SHARE);
    end
    settle("pairs of sharers");
    for (int i = 0; i < 40; i++) begin
      line = line_in(i % 8, 90 + i / 8, 720);
      acquire(line, i % AGENTS, INTENT_OWN);
      acquire(line, (i + 3) % AGENTS, INTENT_OWN);
    end
    settle("upgrade races");
    home.latency_min = 6;
    home.latency_max = 30;
    check_idle("fan-out");
  endtask

  // writeback from B crossing a snoop from A, in both orders, with DAT starved on either side
  task automatic test_crossing();
    bit [45:0]  line;
    int         agent;
    int         crossings;
    bit [31:0]  config_value;
    int         entries;
    int         owner;
    int         requester;
    int         answers;
    bit [127:0] covered;
    limit_cycles = 200000;
    home.grant = '{16, 16, 16, 2};
    wait_link(INIT_MAX);
    board.set_delay(30, 60);
    for (int variant = 0; variant < 3; variant++)
      for (int order = 0; order < 3; order++)
        for (int offset = 0; offset < 6; offset++) begin
          line  = line_in((offset + variant) % 8, 80 + order * 8 + offset, 800 + variant);
          agent = (offset + order * 5 + variant) % AGENTS;
          acquire(line, agent, INTENT_OWN);
          settle("owner");
          board.store(agent, line);
          board.wb_data_delay = variant == 1 ? 300 : 0;
          if (order == 0) begin
            board.request(agent, line, INTENT_WRITEBACK);
            while (!board.pending.exists(board.key(agent, line)))
              @(posedge clk);
            cycles(offset);
            home.add_snoop(line, offset % 2);
          end else if (order == 1) begin
            home.add_snoop(line, offset % 2);
            while (board.snoops.size() == 0)
              @(posedge clk);
            cycles(offset);
            board.request(agent, line, INTENT_WRITEBACK);
          end else begin
            home.add_snoop(line, offset % 2);
            cycles(offset);
            board.request(agent, line, INTENT_WRITEBACK);
          end
          if (variant == 2) begin
            home.hold[VC_DAT] = 1;
            cycles(300);
            home.hold[VC_DAT] = 0;
          end
          settle("crossing writeback and snoop");
        end
    // requests and snoops behind every writeback entry
    board.wb_data_delay = 0;
    home.latency_min    = 200;
    home.latency_max    = 200;
    for (int i = 0; i < 8; i++)
      acquire(line_in(i, 150, 820), i, INTENT_OWN);
    settle("owners");
    for (int i = 0; i < 8; i++) begin
      board.store(i, line_in(i, 150, 820));
      board.request(i, line_in(i, 150, 820), INTENT_WRITEBACK);
    end
    for (int waited = 0; waited < 1000 && home.writebacks.size() < 8; waited++)
      @(posedge clk);
    if (home.writebacks.size() < 8)
      model.fail($sformatf("crossing: %0d writebacks open at A, expected 8", home.writebacks.size()));
    for (int i = 0; i < 8; i++)
      acquire(line_in(i, 150, 820), 8 + i, i % 2 ? INTENT_OWN : INTENT_SHARE);
    for (int i = 0; i < 8; i += 2)
      home.add_snoop(line_in(i, 150, 820), i % 4 == 0);
    settle("requests and snoops behind every writeback entry");
    home.latency_min = 6;
    home.latency_max = 30;

    // Each owner writes back as A's snoop reaches it, so every snoop gives its slot back without data. The 96
    // crossings use the 64 slots one and a half times over.
    board.set_delay(30, 60);
    board.wb_data_delay      = 300;
    board.writeback_on_snoop = 1;
    crossings = board.answers_wb;
    for (int round = 0; round < 12; round++) begin
      for (int k = 0; k < 8; k++)
        acquire(line_in(k, 160 + round, 830), (k * 2 + round) % AGENTS, INTENT_OWN);
      settle("owners");
      for (int k = 0; k < 8; k++) begin
        board.store((k * 2 + round) % AGENTS, line_in(k, 160 + round, 830));
        home.add_snoop(line_in(k, 160 + round, 830), k % 2);
      end
      settle("writebacks crossing snoops");
    end
    board.writeback_on_snoop = 0;
    board.wb_data_delay      = 0;
    if (board.answers_wb - crossings != 96)
      model.fail($sformatf("crossing: %0d of 96 snoops answered SnpRspIWb", board.answers_wb - crossings));
    check_idle("after 96 snoops answered SnpRspIWb");

    // A recall meets the owner's WbReq while board B holds it, so the owner answers SnpRspIWb before the slice has
    // seen its writeback. Snoops of a slow sharer fill the entries below, so that the request takes each tracker
    // entry in turn, and it must reach A only after the writeback.
    csr_read(REG_CONFIG, config_value);
    entries = config_value[6:0] != 0 ? int'(config_value[6:0]) : 64;
    board.set_delay(10, 20);
    board.keep_percent = 100;
    for (int i = 0; i < entries - 1; i++)
      acquire(46'h30_0000 + 46'(i), 14, INTENT_SHARE);
    settle("sharers that fill the tracker");
    board.delay_min[14] = 400;
    board.delay_max[14] = 400;
    board.keep_seen     = 1;
    covered = '0;
    for (int k = 0; k < entries; k++) begin
      line      = 46'h31_0000 + 46'(k);
      owner     = k % 6;
      requester = 6 + k % 6;
      acquire(line, owner, INTENT_OWN);
      settle("owner");
      board.store(owner, line);
      for (int i = 0; i < k; i++)
        home.add_snoop(46'h30_0000 + 46'(i), 0);
      for (int waited = 0; waited < 1000 && board.snoops.size() < k; waited++)
        @(posedge clk);
      answers = board.answers_wb;
      board.hold_writebacks = 1;
      board.request(owner, line, INTENT_WRITEBACK);
      for (int waited = 0; waited < 1000 && board.held.size() == 0; waited++)
        @(posedge clk);
      board.seen.delete();
      board.request(requester, line, k % 2 ? INTENT_OWN : INTENT_SHARE);
      for (int waited = 0; waited < 1000 && board.answers_wb == answers; waited++)
        @(posedge clk);
      foreach (board.seen[i])
        if (board.seen[i].line == line && int'(board.seen[i].agent) == owner)
          covered[board.seen[i].trk[6:0]] = 1;
      cycles(100);
      board.hold_writebacks = 0;
      settle("request behind a WbReq held on board B");
    end
    board.keep_seen = 0;
    board.set_delay(30, 60);
    if (covered != (128'(1) << entries) - 1)
      model.fail($sformatf("crossing: recalls answered SnpRspIWb from tracker entries %h, expected all %0d", covered,
                           entries));

    $display("crossing: %0d answers SnpRspIWb", board.answers_wb);
    if (board.answers_wb == 0)
      model.fail("crossing: no agent was snooped with its writeback in flight");
    board.wb_data_delay = 0;
    check_idle("crossing");
  endtask

  // victims of full sets, snoops to a victim in the cycles around its choice, and bank conflicts
  task automatic test_eviction();
    bit [45:0] lines[6];
    int        evictions;
    int        bank;
    int        set;
    int        victims;
    bit [4:0]  covered;
    bit [45:0] parked[$];
    bit [45:0] victim;
    bit [45:0] incoming;
    int        writebacks;
    int        met;
    int        met_total;
    longint    sent_at;
    bit [45:0] probe[8][4];
    bit [45:0] resident[8][4];
    int        next_way[8];
    bit [31:0] config_value;
    int        entries;
    bit [127:0] covered_entries;
    bit [31:0] occupancy;
    int        absorbed;
    limit_cycles = 200000;
    wait_link(INIT_MAX);
    board.set_delay(20, 80);
    board.keep_percent = 100;
    for (int offset = -3; offset <= 8; offset++) begin
      bank = (offset + 3) % 8;
      set  = 100 + offset + 3;
      for (int w = 0; w < 5; w++)
        lines[w] = line_in(bank, set, 900 + w);
      acquire(lines[0], 1, INTENT_OWN);
      for (int w = 1; w < 4; w++)
        for (int a = 0; a < w; a++)
          acquire(lines[w], (w * 4 + a) % AGENTS, INTENT_SHARE);
      settle("full set");
      board.store(1, lines[0]);
      evictions            = board.evictions;
      board.follow_victims = 1;
      if (offset < 0) begin
        for (int w = 0; w < 4; w++)
          home.add_snoop(lines[w], 0);
        cycles(-offset);
        board.request(9, lines[4], INTENT_OWN);
      end else begin
        board.request(9, lines[4], INTENT_OWN);
        while (!board.pending.exists(board.key(9, lines[4])))
          @(posedge clk);
        cycles(offset);
        for (int w = 0; w < 4; w++)
          home.add_snoop(lines[w], 0);
      end
      if (offset == 2)
        board.dat_hold_until = cycle + 200;
      settle("victim snooped around its eviction");
      if (board.evictions == evictions)
        model.fail($sformatf("no eviction when a fifth line entered full set %0d of bank %0d", set, bank));
    end

    // a victim whose owner writes it back in the same cycle
    for (int round = 0; round < 4; round++) begin
      bank = round;
      set  = 120 + round;
      for (int w = 0; w < 5; w++)
        lines[w] = line_in(bank, set, 950 + w);
      for (int w = 0; w < 4; w++)
        acquire(lines[w], w + round, INTENT_OWN);
      settle("owned set");
      board.follow_victims = 1;
      for (int w = 0; w < 4; w++)
        board.store(w + round, lines[w]);
      board.wb_data_delay = round * 60;
      board.request(round, lines[0], INTENT_WRITEBACK);
      board.request(round + 1, lines[1], INTENT_WRITEBACK);
      board.request(12, lines[4], INTENT_SHARE);
      home.add_snoop(lines[2], round % 2);
      settle("victim with a writeback in flight");
    end
    board.wb_data_delay  = 0;
    board.follow_victims = 0;

    // bank conflicts: lookups for one set back to back, beside other sets of the same bank
    for (int round = 0; round < 4; round++) begin
      bank = round * 2;
      set  = 140 + round;
      for (int w = 0; w < 6; w++)
        acquire(line_in(bank, set, 1000 + w), (w + round) % AGENTS, w % 2 ? INTENT_SHARE : INTENT_OWN);
      for (int w = 0; w < 6; w++)
        home.add_snoop(line_in(bank, set, 1000 + w), w % 3 == 0);
      for (int w = 0; w < 4; w++)
        home.add_snoop(line_in(bank, set + 16, 1100 + w), 0);
      acquire(line_in(bank, set + 32, 1200), 3, INTENT_SHARE);
      acquire(line_in(bank, set, 1000), 15, INTENT_SHARE);
      settle("bank conflicts");
    end
    // requests for one empty set, back to back
    board.set_delay(20, 80);
    for (int gap = 0; gap < 4; gap++)
      for (bank = 0; bank < 8; bank++) begin
        set = 180 + gap;
        for (int w = 0; w < 4; w++) begin
          acquire(line_in(bank, set, 1300 + w), (bank + w * 3) % AGENTS, w % 2 ? INTENT_OWN : INTENT_SHARE);
          cycles(gap);
        end
      end
    settle("requests for one set back to back");
    evictions = board.evictions;
    home.precise = 2;
    for (int gap = 0; gap < 4; gap++)
      for (bank = 0; bank < 8; bank++)
        for (int w = 0; w < 4; w++)
          home.add_snoop(line_in(bank, 180 + gap, 1300 + w), 0);
    settle("snoops of the sets filled back to back");
    home.precise = 0;
    if (board.evictions != evictions)
      model.fail("eviction among four lines of one set");

    // dirty victims of slow owners at once
    if (!$value$plusargs("victims=%d", victims))
      victims = 8;
    board.set_delay(5, 20);
    for (int k = 0; k < victims; k++)
      for (int w = 0; w < 4; w++)
        acquire(line_in(k % 8, 200 + k, 1400 + w), (k + w * 4) % AGENTS, INTENT_OWN);
    settle("full sets of owned lines");
    for (int k = 0; k < victims; k++)
      for (int w = 0; w < 4; w++)
        board.store((k + w * 4) % AGENTS, line_in(k % 8, 200 + k, 1400 + w));
    board.set_delay(300, 300);
    evictions = board.evictions;
    for (int k = 0; k < victims; k++)
      acquire(line_in(k % 8, 200 + k, 1404), 15 - k % 4, INTENT_SHARE);
    settle("evictions at once");
    if (board.evictions - evictions != victims)
      model.fail($sformatf("%0d eviction snoops for %0d victims with one owner each", board.evictions - evictions,
                           victims));
    board.set_delay(5, 20);
    home.precise = 2;
    for (int k = 0; k < victims; k++)
      for (int w = 0; w < 5; w++)
        home.add_snoop(line_in(k % 8, 200 + k, 1400 + w), 0);
    settle("snoops after the evictions");
    home.precise = 0;

    // A's SnpInv of a dirty line stalls behind the lookup that evicts it. Requests held at A keep the other three
    // ways out of the victim choice.
    home.keep_replies = 1;
    board.keep_seen   = 1;
    board.set_delay(20, 40);
    covered = '0;
    for (int round = 0; round < 9; round++) begin
      bit [45:0] victim;
      bit [45:0] incoming;
      bit        evicted;
      int        offset;
      bank     = round % 8;
      set      = 240 + round;
      victim   = line_in(bank, set, 3000);
      incoming = line_in(bank, set, 3004);
      acquire(victim, 3, INTENT_OWN);
      settle("owner in way 0");
      for (int w = 1; w < 4; w++)
        acquire(line_in(bank, set, 3000 + w), 3 + w, INTENT_SHARE);
      settle("full set");
      board.store(3, victim);
      for (int w = 1; w < 4; w++) begin
        home.hold_line[line_in(bank, set, 3000 + w)] = 1;
        acquire(line_in(bank, set, 3000 + w), 7 + w, INTENT_SHARE);
      end
      for (int w = 1; w < 4; w++)
        wait_at_home(line_in(bank, set, 3000 + w), "request held at A");
      board.seen.delete();
      home.replies.delete();
      if (round < 2) begin
        home.add_snoop(victim, 1);
        cycles(2 - round);
        board.request(5, incoming, INTENT_OWN);
      end else begin
        board.request(5, incoming, INTENT_OWN);
        cycles(round - 2);
        home.add_snoop(victim, 1);
      end
      for (int waited = 0; waited < 3000 && !(home.replies.size() != 0 && model.cache_state(incoming, 5) >= CACHE_E);
           waited++)
        @(posedge clk);
      for (int w = 1; w < 4; w++)
        home.hold_line.delete(line_in(bank, set, 3000 + w));
      if (home.replies.size() == 0) begin
        model.fail($sformatf("no reply to the snoop of line %h while it was evicted", victim));
        break;
      end
      offset  = int'(home.replies[0].sent - board.last_request_at);
      evicted = 0;
      foreach (board.seen[i])
        if (board.seen[i].line == victim && board.seen[i].trk[6:0] >= 112)
          evicted = 1;
      $display("eviction: SnpInv %0d cycles after the request, %s, reply %s %0d cycles after the SnpInv", offset,
               evicted ? "its line evicted" : "no eviction", op_name(VC_RSP, home.replies[0].op),
               home.replies[0].replied_at - home.replies[0].sent);
      if (offset > 0 && !evicted)
        model.fail($sformatf("snoop %0d cycles after the request: line %h was not the victim", offset, victim));
      if (evicted && home.replies[0].op != OP_RSP_I)
        model.fail($sformatf("snoop of evicted line %h answered %s", victim, op_name(VC_RSP, home.replies[0].op)));
      if (evicted && offset >= 0 && offset < 5)
        covered[offset] = 1;
      settle("snoop of a line during its eviction");
    end
    if (covered[4:1] != 4'hF)
      model.fail($sformatf("stalled snoop of a victim: offsets 1 to 4 covered as %b", covered[4:1]));
    home.keep_replies = 0;
    board.keep_seen   = 0;

    // The owner's WbReq for the victim reaches the slice while the lookup that chooses the victim is in flight, and
    // takes each writeback entry in turn, because A withholds WbGo from writebacks of other lines in the entries
    // below. Held requests pin the other three ways. In the second half a snoop of the same set goes just ahead of
    // the request and delays its lookup. A snoop of the victim afterwards must not wait for the withheld writebacks.
    home.keep_replies = 1;
    board.keep_seen   = 1;
    board.set_delay(20, 40);
    met_total = 0;
    for (int block = 0; block < 16; block++) begin
      bit delayed;
      int entry;
      entry   = block % 8;
      delayed = block >= 8;
      bank    = block % 8;
      set     = 20 + block;
      for (int w = 1; w < 4; w++)
        acquire(line_in(bank, set, 4000 + w), 1 + w, INTENT_SHARE);
      parked.delete();
      for (int j = 0; j < entry; j++) begin
        parked.push_back(line_in(j, 40 + block, 4100 + j));
        acquire(parked[j], 8 + j % 4, INTENT_OWN);
      end
      settle("set and parked owners");
      for (int w = 1; w < 4; w++) begin
        home.hold_line[line_in(bank, set, 4000 + w)] = 1;
        acquire(line_in(bank, set, 4000 + w), 4 + w, INTENT_SHARE);
      end
      for (int w = 1; w < 4; w++)
        wait_at_home(line_in(bank, set, 4000 + w), "request held at A");
      foreach (parked[j]) begin
        home.hold_writeback[parked[j]] = 1;
        board.request(8 + j % 4, parked[j], INTENT_WRITEBACK);
      end
      for (int waited = 0; waited < 1000 && home.writebacks.size() < entry; waited++)
        @(posedge clk);
      if (home.writebacks.size() != entry)
        model.fail($sformatf("eviction: %0d writebacks wait for WbGo at A, expected %0d", home.writebacks.size(),
                             entry));
      met = 0;
      for (int offset = 0; offset < (delayed ? 12 : 6); offset++) begin
        victim   = line_in(bank, set, 4200 + offset);
        incoming = line_in(bank, set, 4300 + offset);
        acquire(victim, 1, INTENT_OWN);
        wait_read(victim, 1, "owner of the victim");
        for (int waited = 0; waited < 1000 && home.line_request.exists(victim); waited++)
          @(posedge clk);
        cycles(8);
        board.store(1, victim);
        writebacks = board.writebacks_done;
        board.seen.delete();
        if (delayed) begin
          home.add_snoop(line_in(bank, set, 4400 + offset), 0);
          cycles(1);
        end
        board.request(12, incoming, INTENT_SHARE);
        for (int waited = 0; waited < 1000 && !board.pending.exists(board.key(12, incoming)); waited++)
          @(posedge clk);
        cycles(offset);
        board.request(1, victim, INTENT_WRITEBACK);
        for (int waited = 0; waited < 1000 && !board.writeback_open(1, victim); waited++)
          @(posedge clk);
        sent_at = cycle;
        wait_read(incoming, 12, "request that evicts a line under writeback");
        for (int waited = 0; waited < 3000 && board.writebacks_done == writebacks; waited++)
          @(posedge clk);
        foreach (board.seen[i])
          if (board.seen[i].line == victim && board.seen[i].trk[6:0] >= 112 && board.seen[i].launched >= sent_at)
            met++;
        home.replies.delete();
        home.add_snoop(victim, offset % 2);
        for (int waited = 0; waited < 1000 && home.replies.size() == 0; waited++)
          @(posedge clk);
        if (home.replies.size() == 0)
          model.fail($sformatf("snoop of line %h, evicted while its owner wrote it back through writeback entry %0d, unanswered while A withholds WbGo from the entries below",
                               victim, entry));
      end
      if (met == 0)
        model.fail($sformatf("eviction: no victim met its owner's writeback in set %0d of bank %0d", set, bank));
      met_total += met;
      for (int w = 1; w < 4; w++)
        home.hold_line.delete(line_in(bank, set, 4000 + w));
      home.hold_writeback.delete();
      settle("held requests and writebacks released");
    end
    home.keep_replies = 0;
    board.keep_seen   = 0;
    $display("eviction: %0d victims evicted while their owners wrote them back, over 16 sets", met_total);

    // victim order in every bank
    board.keep_seen = 1;
    board.set_delay(10, 30);
    for (int b = 0; b < 8; b++) begin
      next_way[b] = -1;
      for (int w = 0; w < 4; w++) begin
        probe[b][w]    = line_in(b, 61, 5000 + w);
        resident[b][w] = line_in(b, 60, 5100 + w);
      end
    end
    for (int w = 0; w < 4; w++) begin
      for (int b = 0; b < 8; b++) begin
        acquire(probe[b][w], w, INTENT_SHARE);
        acquire(resident[b][w], 4 + w, INTENT_SHARE);
      end
      settle("sets filled one way at a time");
    end
    for (int round = 0; round < 6; round++)
      for (int b = 0; b < 8; b++) begin
        int victim_way;
        int victims_seen;
        incoming = line_in(b, 60, 5200 + round);
        board.seen.delete();
        acquire(incoming, 8 + round % 8, INTENT_SHARE);
        settle("eviction from a full set");
        victim_way   = -1;
        victims_seen = 0;
        foreach (board.seen[i])
          if (board.seen[i].trk[6:0] >= 112) begin
            victims_seen++;
            for (int w = 0; w < 4; w++)
              if (board.seen[i].line == resident[b][w])
                victim_way = w;
          end
        if (victims_seen != 1 || victim_way < 0) begin
          model.fail($sformatf("victim order: %0d eviction snoops in bank %0d round %0d, expected one for a line of the set",
                               victims_seen, b, round));
          break;
        end
        if (next_way[b] >= 0 && victim_way != next_way[b])
          model.fail($sformatf("victim order: bank %0d evicted way %0d in round %0d, its pointer names way %0d", b,
                               victim_way, round, next_way[b]));
        resident[b][victim_way] = incoming;
        next_way[b]             = (victim_way + 1) % 4;

        // A lookup of another set of the bank returns a different way, which must not move the pointer.
        home.add_snoop(probe[b][(next_way[b] + 1) % 4], 0);
        settle("lookup of another set between evictions");
      end
    board.keep_seen = 0;
    $display("eviction: victims followed each bank's pointer over 48 evictions");

    // A snoop of a full set holds its entry while B's answer waits behind a full RSP queue, which missed snoops
    // fill after they use up the RSP credits. A request for a fifth line of the set must then evict one of the
    // other three lines. Snoops of lines that a slow agent shares hold the entries below, with no action pending,
    // so that the snoop takes each tracker entry in turn. The last entry is left out, because the request needs a
    // free one.
    csr_read(REG_CONFIG, config_value);
    entries = config_value[6:0] != 0 ? int'(config_value[6:0]) : 64;
    board.keep_percent = 0;
    board.keep_seen    = 1;
    board.set_delay(10, 20);
    board.delay_min[14] = 1500;
    board.delay_max[14] = 1500;
    home.hold[VC_RSP] = 1;
    absorbed  = 0;
    occupancy = 0;
    while (occupancy[6:0] == 0 && absorbed < 64) begin
      home.add_snoop(line_in(absorbed % 8, 79, 6100 + absorbed), 0);
      absorbed++;
      cycles(30);
      csr_read(REG_OCCUPANCY, occupancy);
    end
    absorbed--;
    home.hold[VC_RSP] = 0;
    settle("replies released after the queue was measured");
    $display("eviction: the slice takes %0d replies into its RSP credits and queue", absorbed);
    covered_entries = '0;
    for (int e = 0; e < entries - 1; e++) begin
      bit [45:0] target;
      int        previous;
      bank   = e % 8;
      set    = 80 + e / 8;
      target = line_in(bank, set, 6000);
      for (int w = 0; w < 4; w++)
        acquire(line_in(bank, set, 6000 + w), 1 + w, INTENT_SHARE);
      for (int k = 0; k < e; k++)
        acquire(line_in(k % 8, 224 + k / 8, 7000 + e), 14, INTENT_SHARE);
      settle("set of four sharers and the lines of a slow agent");

      home.hold[VC_RSP] = 1;
      for (int k = 0; k < absorbed; k++)
        home.add_snoop(line_in(bank, set + 16, 6100 + k), 0);
      for (int waited = 0; waited < 1000 && !(home.given[VC_RSP] == 0 && home.plan.size() == 0); waited++)
        @(posedge clk);
      cycles(30);
      for (int k = 0; k < e; k++)
        home.add_snoop(line_in(k % 8, 224 + k / 8, 7000 + e), 0);
      for (int waited = 0; waited < 1000 && home.plan.size() != 0; waited++)
        @(posedge clk);
      cycles(20);
      board.seen.delete();
      previous = board.snoops_answered;
      home.add_snoop(target, 0);
      for (int waited = 0; waited < 1000 && board.snoops_answered == previous; waited++)
        @(posedge clk);
      cycles(40);
      foreach (board.seen[i])
        if (board.seen[i].line == target)
          covered_entries[board.seen[i].trk[6:0]] = 1;

      previous = board.evictions;
      incoming = line_in(bank, set, 6004);
      acquire(incoming, 9, INTENT_SHARE);
      for (int waited = 0; waited < 1000 && board.evictions == previous && model.cache_state(incoming, 9) == CACHE_I;
           waited++)
        @(posedge clk);
      cycles(20);
      foreach (board.seen[i])
        if (board.seen[i].line == target && board.seen[i].trk[6:0] >= 112)
          model.fail($sformatf("set %0d of bank %0d: line %h evicted while the snoop in entry %0d names its way", set,
                               bank, target, e));
      if (board.evictions - previous != 1)
        model.fail($sformatf("set %0d of bank %0d: %0d evictions for a fifth line while a snoop entry names a way",
                             set, bank, board.evictions - previous));
      home.hold[VC_RSP] = 0;
      settle("replies released after the dropped way");
    end
    board.keep_seen    = 0;
    board.keep_percent = 100;
    board.set_delay(10, 30);
    if (covered_entries != (128'(1) << (entries - 1)) - 1)
      model.fail($sformatf("eviction: snoops of full sets came from tracker entries %h, expected all but the last of %0d",
                           covered_entries, entries));

    $display("eviction: %0d eviction snoops seen at port B", board.evictions);
    check_idle("eviction");
  endtask

  // credit starvation on every channel, a full tracker, and owned-line snoops holding every slot
  task automatic test_credits();
    bit [45:0] pool[$];
    bit [45:0] lines[$];
    bit [31:0] occupancy;
    bit [31:0] config_value;
    int        entries;
    int        peak;
    int        answers;
    int        reads;
    int        writebacks;
    bit [45:0] line;
    limit_cycles = 250000;
    home.grant  = '{2, 1, 2, 2};
    board.grant = '{0, 1, 1, 2};
    wait_link(INIT_MAX);
    for (int i = 0; i < 48; i++)
      pool.push_back(line_in(i % 8, 160 + i / 8, 1300 + i % 3));
    board.pool              = pool;
    home.pool               = pool;
    board.traffic_percent   = 30;
    home.snoop_percent      = 15;
    board.set_delay(5, 100);
    for (int vc = 0; vc < 4; vc++) begin
      home.hold[vc] = 1;
      cycles(600);
      home.hold[vc] = 0;
      cycles(200);
    end
    for (int vc = 1; vc < 4; vc++) begin
      board.hold[vc] = 1;
      cycles(600);
      board.hold[vc] = 0;
      cycles(200);
    end
    board.traffic_percent = 0;
    home.snoop_percent    = 0;
    settle("credit starvation");
    check_idle("credit starvation");

    // a writeback to A while A holds the slice's reads, and their REQ credits, behind its own snoop of the line
    line = 46'h17_0000;
    acquire(line, 2, INTENT_OWN);
    settle("owner");
    board.store(2, line);
    answers = board.answers_wb;
    board.hold_writebacks = 1;
    board.request(2, line, INTENT_WRITEBACK);
    for (int waited = 0; waited < 1000 && board.held.size() == 0; waited++)
      @(posedge clk);
    home.requests_wait_snoops = 1;
    home.hold[VC_REQ]         = 1;
    home.add_snoop(line, 1);
    for (int i = 0; i < 4; i++)
      acquire(46'h17_0100 + 46'(i), 3 + i, INTENT_SHARE);
    acquire(line, 8, INTENT_SHARE);
    for (int waited = 0; waited < 3000 && !(home.requests.size() >= 2 && board.answers_wb > answers); waited++)
      @(posedge clk);
    cycles(200);
    $display("credits: A holds %0d reads with %0d REQ credits left to the slice, its snoop open, the WbReq held on board B",
             home.requests.size(), home.given[VC_REQ]);
    if (home.requests.size() != 2 || home.given[VC_REQ] != 0 || home.snoops.size() != 1 ||
        board.answers_wb - answers != 1)
      model.fail("writeback to A behind held reads: the reads, the snoop and SnpRspIWb were not all in place");
    board.hold_writebacks = 0;
    for (int waited = 0; waited < 3000 && home.snoops.size() != 0; waited++)
      @(posedge clk);
    if (home.snoops.size() != 0)
      model.fail("writeback to A behind held reads: A's snoop was not answered while A held the slice's reads");
    home.hold[VC_REQ]         = 0;
    home.requests_wait_snoops = 0;
    settle("writeback to A behind held reads");
    check_idle("writeback to A behind held reads");

    // full credit counts from here on
    home.grant  = '{16, 16, 16, 16};
    board.grant = '{0, 16, 16, 16};
    pulse_reset(1, 1, RESET_NS);
    wait_link(INIT_MAX);

    // a full tracker holds back A's SNP credits
    csr_read(REG_CONFIG, config_value);
    entries = config_value[6:0] != 0 ? int'(config_value[6:0]) : 64;
    board.set_delay(5, 20);
    for (int i = 0; i < 120; i++) begin
      lines.push_back(46'h10_0000 + 46'(i));
      acquire(lines[i], i % AGENTS, INTENT_SHARE);
    end
    settle("sharers for a full tracker");
    board.set_delay(600, 600);
    board.keep_percent = 100;
    foreach (lines[i])
      home.add_snoop(lines[i], 0);
    cycles(300);
    if (home.credit[VC_SNP] != 0 || home.snoops.size() < entries)
      model.fail($sformatf("full tracker: A holds %0d SNP credits with %0d snoops open", home.credit[VC_SNP],
                           home.snoops.size()));
    csr_read(REG_OCCUPANCY, occupancy);
    $display("credits: %0d tracker entries in use with %0d snoops open", occupancy[6:0], home.snoops.size());
    settle("full tracker");

    // requests from B cannot take the entries that snoops need
    home.latency_min = 1500;
    home.latency_max = 1500;
    board.set_delay(5, 20);
    home.keep_replies = 1;
    home.replies.delete();
    for (int i = 0; i < 70; i++)
      acquire(46'h12_0000 + 46'(i), i % AGENTS, INTENT_SHARE);
    cycles(400);
    csr_read(REG_OCCUPANCY, occupancy);
    $display("credits: %0d tracker entries in use by %0d requests at A", occupancy[6:0], home.requests.size());
    for (int i = 0; i < 10; i++)
      home.add_snoop(46'h13_0000 + 46'(i), i % 2);
    cycles(200);
    if (home.replies.size() != 10)
      model.fail($sformatf("full tracker of requests: %0d of 10 snoops answered", home.replies.size()));
    foreach (home.replies[i])
      if (home.replies[i].replied_at - home.replies[i].sent > 40)
        model.fail($sformatf("snoop miss took %0d cycles while requests filled the tracker",
                             home.replies[i].replied_at - home.replies[i].sent));
    home.keep_replies = 0;
    settle("requests at their limit");
    home.latency_min = 6;
    home.latency_max = 30;

    // owned-line snoops hold entries and slots while B writes lines back
    lines.delete();
    board.set_delay(5, 20);
    board.store_percent = 100;
    for (int i = 0; i < 140; i++) begin
      lines.push_back(46'h14_0000 + 46'(i));
      acquire(lines[i], i % AGENTS, INTENT_OWN);
    end
    settle("owners");
    board.set_delay(500, 500);
    board.wb_data_delay = 150;
    for (int i = 0; i < 100; i++)
      home.add_snoop(lines[i], 1);
    cycles(200);
    for (int i = 90; i < 140; i++)
      board.request(i % AGENTS, lines[i], INTENT_WRITEBACK);
    peak = 0;
    for (int i = 0; i < 10; i++) begin
      csr_read(REG_OCCUPANCY, occupancy);
      if (occupancy[22:16] > peak)
        peak = occupancy[22:16];
    end
    $display("credits: peak of %0d B-to-A slots in use", peak);
    settle("owned-line snoops beside writebacks");
    board.wb_data_delay = 0;

    // writeback requests beyond the writeback buffer, with B's data 100 to 10 cycles after WbGo
    for (int round = 0; round < 10; round++) begin
      lines.delete();
      board.set_delay(5, 20);
      for (int i = 0; i < 30; i++) begin
        lines.push_back(46'h15_0000 + 46'(round * 64 + i));
        acquire(lines[i], i % AGENTS, INTENT_OWN);
      end
      settle("owners");
      board.wb_data_delay = 100 - round * 10;
      home.hold[VC_SNP] = 1;
      foreach (lines[i])
        board.request(i % AGENTS, lines[i], INTENT_WRITEBACK);
      cycles(400);
      home.hold[VC_SNP] = 0;
      settle("writeback flood");
      board.wb_data_delay = 0;
      check_idle("writeback flood");
    end

    // Agent 0 writes back four lines, or more with more entries, its WbReqs held on board B until the other 15
    // agents' requests for them fill the request entries and B's REQ queue. Above 56 entries B's 64 data tags
    // run out first, and the queue keeps a credit.
    lines.delete();
    board.set_delay(5, 20);
    for (int i = 0; i < ((entries + 14) / 15 + 1 > 4 ? (entries + 14) / 15 + 1 : 4); i++) begin
      lines.push_back(46'h16_0000 + 46'(i * 9));
      acquire(lines[i], 0, INTENT_OWN);
    end
    settle("lines of agent 0");
    answers    = board.answers_wb;
    reads      = board.reads_done;
    writebacks = board.writebacks_done;
    board.hold_writebacks = 1;
    foreach (lines[i]) begin
      board.store(0, lines[i]);
      board.request(0, lines[i], INTENT_WRITEBACK);
    end
    for (int a = 1; a < AGENTS; a++)
      foreach (lines[i])
        acquire(lines[i], a, (a + i) % 3 == 0 ? INTENT_OWN : INTENT_SHARE);
    for (int waited = 0; waited < 3000 && !(board.held.size() == lines.size() &&
                                            board.answers_wb - answers == lines.size() &&
                                            (board.credit[VC_REQ] == 0 || board.reads.size() >= board.max_reads));
         waited++)
      @(posedge clk);
    cycles(500);
    csr_read(REG_OCCUPANCY, occupancy);
    $display("credits: %0d WbReqs held on board B, %0d recalls answered SnpRspIWb, %0d tracker entries in use, %0d B REQ credits, %0d requests waiting on board B",
             board.held.size(), board.answers_wb - answers, occupancy[6:0], board.credit[VC_REQ],
             board.intents.size());
    if (board.held.size() != lines.size() || board.answers_wb - answers != lines.size() ||
        (board.credit[VC_REQ] != 0 && board.reads.size() < board.max_reads) || occupancy[6:0] < 7'(entries - 8))
      model.fail("held writebacks: the requests did not fill the request entries and B's REQ queue");
    board.hold_writebacks = 0;
    settle("writebacks released behind the requests");
    if (board.reads_done - reads != 15 * lines.size() || board.writebacks_done - writebacks != lines.size())
      model.fail($sformatf("held writebacks: %0d of %0d requests and %0d of %0d writebacks completed",
                           board.reads_done - reads, 15 * lines.size(), board.writebacks_done - writebacks,
                           lines.size()));
    check_idle("credits");
  endtask

  // Requests from B fill their share, one of each line held at A with the others behind it. A snoop of each line
  // passes the held request, and a SnpInv that follows must still find a tracker entry.
  task automatic test_snoop_room();
    bit [45:0] lines[$];
    bit [31:0] data;
    bit [31:0] occupancy;
    int        entries;
    int        requests;
    int        done;
    int        waited;
    limit_cycles = 30000;
    wait_link(INIT_MAX);
    board.set_delay(10, 20);
    csr_read(REG_CONFIG, data);
    entries  = data[6:0] != 0 ? int'(data[6:0]) : 64;
    requests = entries - 8 < TAGS ? entries - 8 : TAGS;

    // one line for each entry left over by the requests
    for (int i = 0; i < entries - requests; i++) begin
      lines.push_back(line_in(i % 8, 60 + i / 8, 2200));
      home.hold_line[lines[i]] = 1;
    end
    for (int r = 0; r < requests; r++)
      board.request(1 + r / lines.size(), lines[r % lines.size()], INTENT_SHARE);
    for (waited = 0; waited < 2000 && !(home.requests.size() == lines.size() && board.intents.size() == 0);
         waited++)
      @(posedge clk);
    cycles(100);
    csr_read(REG_OCCUPANCY, occupancy);
    $display("snoop room: %0d requests for %0d lines, %0d held at A, %0d tracker entries in use", requests,
             lines.size(), home.requests.size(), occupancy[6:0]);
    if (home.requests.size() != lines.size() || occupancy[6:0] != 7'(requests))
      model.fail("snoop room: the requests did not fill their share of the tracker");

    // snoops that pass the held requests
    done = home.snoops_done;
    foreach (lines[i])
      home.add_snoop(lines[i], 0);
    for (waited = 0; waited < 2000 && home.snoops_done - done < lines.size(); waited++)
      @(posedge clk);
    if (home.snoops_done - done != lines.size())
      model.fail($sformatf("snoop room: %0d of %0d snoops passing a request held at A answered",
                           home.snoops_done - done, lines.size()));
    csr_read(REG_OCCUPANCY, occupancy);
    $display("snoop room: %0d tracker entries in use after the replies", occupancy[6:0]);

    done = home.snoops_done;
    home.add_snoop(lines[0], 1);
    for (waited = 0; waited < 400 && home.snoops_done == done; waited++)
      @(posedge clk);
    if (home.snoops_done == done)
      model.fail($sformatf("snoop room: SnpInv of line %h found no tracker entry in %0d cycles, with requests at their limit",
                           lines[0], waited));

    home.hold_line.delete();
    settle("requests released behind the passing snoops");
    check_idle("snoop room");
  endtask

  // A completes an Upgrade held at A a few cycles after its own SnpInv of the line, which the slice passes on to
  // the requester. The requester must answer that snoop before its grant.
  task automatic test_grant_order();
    bit [45:0] line;
    int        waited;
    limit_cycles = 30000;
    wait_link(INIT_MAX);
    board.set_delay(10, 20);
    board.grant_after_snoop    = 1;
    home.complete_during_snoop = 1;
    home.latency_min           = 1;
    home.latency_max           = 1;
    for (int offset = 0; offset < 12; offset++) begin
      line = line_in(offset % 8, 70 + offset, 2300);
      acquire(line, 8, INTENT_SHARE);
      settle("sharer");
      board.delay_min[8] = 40;
      board.delay_max[8] = 40;
      home.hold_line[line] = 1;
      board.request(8, line, INTENT_OWN);
      wait_at_home(line, "grant order: Upgrade held at A");
      home.add_snoop(line, 1);
      for (waited = 0; waited < 1000 && !home.line_snoop.exists(line); waited++)
        @(posedge clk);
      cycles(offset);
      home.hold_line.delete(line);
      settle("completion behind a snoop of the requester");
      board.delay_min[8] = 10;
      board.delay_max[8] = 20;
    end
    board.grant_after_snoop    = 0;
    home.complete_during_snoop = 0;
    home.latency_min           = 6;
    home.latency_max           = 30;
    check_idle("grant order");
  endtask

  // A's SnpInv of a line reaches the slice while a RdOwn or Upgrade from one of three sharers still invalidates the
  // other two, and A completes the request as soon as it arrives. The completion must wait for the snoop's reply, so
  // the requester answers the snoop without data and only then becomes the owner.
  task automatic test_settling_snoop();
    bit [45:0] line;
    int        waited;
    int        grants;
    int        replies;
    longint    granted_at;
    longint    replied_at;
    bit [5:0]  reply_op;
    limit_cycles = 40000;
    wait_link(INIT_MAX);
    board.set_delay(10, 20);
    board.keep_seen            = 1;
    board.keep_grants          = 1;
    board.grant_after_snoop    = 1;
    board.grant_after_reply    = 1;
    home.keep_replies          = 1;
    home.complete_during_snoop = 1;
    home.latency_min           = 1;
    home.latency_max           = 1;
    for (int offset = 0; offset < 16; offset++) begin
      line = line_in(offset % 8, 130 + offset, 2500);
      acquire(line, 5, INTENT_SHARE);
      acquire(line, 13, INTENT_SHARE);
      acquire(line, 15, INTENT_SHARE);
      settle("three sharers");

      // the requester sends RdOwn in odd rounds, having dropped its copy silently, and Upgrade in even ones
      if (offset % 2)
        board.drop(15, line);
      board.delay_min[5]  = 30;
      board.delay_max[5]  = 30;
      board.delay_min[13] = 30;
      board.delay_max[13] = 30;
      board.seen.delete();
      board.grants.delete();
      home.replies.delete();
      board.request(15, line, INTENT_OWN);
      for (waited = 0; waited < 1000 && (seen_agents(line) & 16'h2020) != 16'h2020; waited++)
        @(posedge clk);
      if ((seen_agents(line) & 16'h2020) != 16'h2020) begin
        model.fail($sformatf("settling snoop: the request for line %h did not invalidate agents 5 and 13", line));
        break;
      end

      // A's snoop while the two sharers still owe their answers
      cycles(offset);
      home.add_snoop(line, 1);
      for (waited = 0; waited < 1000 && !home.line_snoop.exists(line); waited++)
        @(posedge clk);
      if (!home.line_snoop.exists(line) || home.line_request.exists(line) || board.snoops.size() < 2)
        model.fail($sformatf("settling snoop: A's snoop of line %h did not meet the request while it settled (offset %0d)",
                             line, offset));
      settle("completion of a request that a snoop met while it settled");

      grants  = 0;
      replies = 0;
      foreach (board.grants[i])
        if (board.grants[i].line == line && board.grants[i].agent == 4'd15) begin
          grants++;
          granted_at = board.grants[i].at;
        end
      foreach (home.replies[i])
        if (home.replies[i].line == line) begin
          replies++;
          replied_at = home.replies[i].replied_at;
          reply_op   = home.replies[i].op;
        end
      if (grants != 1 || replies != 1)
        model.fail($sformatf("settling snoop: %0d grants to agent 15 and %0d replies to A for line %h, expected one each",
                             grants, replies, line));
      else begin
        if (reply_op != OP_RSP_I)
          model.fail($sformatf("settling snoop: A's SnpInv of line %h got %s, expected SnpRspI", line,
                               op_name(VC_RSP, reply_op)));
        if (granted_at <= replied_at)
          model.fail($sformatf("settling snoop: grant for line %h at cycle %0d, the reply left port A at cycle %0d",
                               line, granted_at, replied_at));
      end
      if (model.cache_state(line, 15) < CACHE_E)
        model.fail($sformatf("settling snoop: agent 15 does not own line %h after its completion", line));
      board.set_delay(10, 20);
    end
    board.keep_seen            = 0;
    board.keep_grants          = 0;
    board.grant_after_snoop    = 0;
    board.grant_after_reply    = 0;
    home.keep_replies          = 0;
    home.complete_during_snoop = 0;
    home.latency_min           = 6;
    home.latency_max           = 30;
    check_idle("settling snoop");
  endtask

  // Snoops from A of one line arrive while agent 2's Upgrade still invalidates agent 9, and A completes the
  // Upgrade only after their replies. Requests for other lines, held at A and released between the snoops, steer
  // the tracker entries, so that the Upgrade has the lowest entry, one between the snoops or the highest.
  task automatic test_snoop_pair();
    bit [45:0] line;
    bit [45:0] fillers[$];
    string     kinds;
    int        releases[3];
    int        expected[$];
    int        entries[$];
    int        request_entry;
    int        next_high;
    int        visible;
    int        replies;
    int        waited;
    bit        holds;
    bit        give;
    int        keep;
    string     shape;
    limit_cycles = 30000;
    wait_link(INIT_MAX);
    board.set_delay(10, 20);
    keep                 = board.keep_percent;
    board.keep_percent   = 100;
    board.keep_seen      = 1;
    home.keep_replies    = 1;
    home.ordered_replies = 1;
    home.latency_min     = 1;
    home.latency_max     = 6;
    for (int round = 0; round < 15; round++) begin
      // kinds of the snoops (I for SnpInv, S for SnpShared) and the filler that each releases first (-1 for none)
      if (round < 12) begin
        case (round % 3)
          0: kinds = "II";
          1: kinds = "SS";
          default: kinds = "SI";
        endcase
        case (round / 3)
          0: releases = '{-1, -1, -1};
          1: releases = '{0, -1, -1};
          2: releases = '{0, 1, -1};
          default: releases = '{1, 0, -1};
        endcase
      end else begin
        case (round)
          12: begin kinds = "SSI"; releases = '{-1, -1, -1}; end
          13: begin kinds = "SIS"; releases = '{1, -1, 0}; end
          default: begin kinds = "SSS"; releases = '{2, 0, 1}; end
        endcase
      end
      give = round == 4;

      // entries expected when each arrival takes the lowest free one
      fillers.delete();
      for (int i = 0; i < kinds.len(); i++)
        while (releases[i] >= fillers.size())
          fillers.push_back(line_in((round + fillers.size()) % 8, 40 + round, 2610 + fillers.size()));
      expected.delete();
      next_high = fillers.size() + 1;
      for (int i = 0; i < kinds.len(); i++)
        if (releases[i] >= 0)
          expected.push_back(releases[i]);
        else begin
          expected.push_back(next_high);
          next_high++;
        end
      visible = 0;
      holds   = 1;
      for (int i = 0; i < kinds.len(); i++) begin
        if (holds)
          visible++;
        if (kinds[i] == "I" || give)
          holds = 0;
      end
      shape = "";
      for (int i = 0; i < kinds.len(); i++)
        shape = {shape, kinds[i] == "I" ? " SnpInv" : " SnpShared"};
      shape = $sformatf("%s, Upgrade in entry %0d, snoops in", shape, fillers.size());
      foreach (expected[i])
        shape = $sformatf("%s %0d", shape, expected[i]);

      line = line_in(round % 8, 20 + round, 2600);
      acquire(line, 2, INTENT_SHARE);
      acquire(line, 9, INTENT_SHARE);
      settle("sharers of the line");
      foreach (fillers[i]) begin
        home.hold_line[fillers[i]] = 1;
        board.request(4 + i, fillers[i], INTENT_SHARE);
        wait_at_home(fillers[i], "snoop pair: filler request");
      end

      // the Upgrade settles until agent 9 answers
      board.give_up[2]     = give;
      board.dead[9]        = 1;
      home.hold_line[line] = 1;
      board.seen.delete();
      home.replies.delete();
      board.request(2, line, INTENT_OWN);
      for (waited = 0; waited < 1000 && (seen_agents(line) & 16'h0200) == 0; waited++)
        @(posedge clk);
      for (int i = 0; i < kinds.len(); i++) begin
        if (releases[i] >= 0) begin
          home.hold_line.delete(fillers[releases[i]]);
          for (waited = 0; waited < 1000 && home.line_request.exists(fillers[releases[i]]); waited++)
            @(posedge clk);
          cycles(8);
        end
        home.add_snoop(line, kinds[i] == "I", i > 0);
        for (waited = 0; waited < 1000 && home.plan.size() != 0; waited++)
          @(posedge clk);
        cycles(3);
      end
      if (home.line_request.exists(line) || !home.line_snoop.exists(line))
        model.fail($sformatf("snoop pair: the snoops of line %h did not meet the Upgrade while it settled (%s)",
                             line, shape));

      // Agent 2 answers the first snoop that reaches it after 60 cycles and later ones after 10, so that
      // snoops sent to it side by side would have their answers, and replies, in the wrong order.
      board.delay_min[2] = 60;
      board.delay_max[2] = 60;
      board.dead[9]      = 0;
      for (waited = 0; waited < 2000 && !(home.line_request.exists(line) && !home.line_snoop.exists(line));
           waited++) begin
        @(posedge clk);
        if ((seen_agents(line) & 16'h0004) != 0) begin
          board.delay_min[2] = 10;
          board.delay_max[2] = 10;
        end
      end
      home.hold_line.delete();
      settle("Upgrade completed behind the snoops of its line");
      board.give_up[2] = 0;
      board.set_delay(10, 20);

      replies = 0;
      foreach (home.replies[i])
        if (home.replies[i].line == line)
          replies++;
      if (replies != kinds.len())
        model.fail($sformatf("snoop pair: %0d replies for line %h, expected %0d (%s)", replies, line, kinds.len(),
                             shape));
      if (model.cache_state(line, 2) < CACHE_E)
        model.fail($sformatf("snoop pair: agent 2 does not own line %h after its Upgrade (%s)", line, shape));

      // the entries that the snoops to B show
      request_entry = -1;
      entries.delete();
      foreach (board.seen[i])
        if (board.seen[i].line == line) begin
          if (board.seen[i].agent == 4'd9 && request_entry < 0)
            request_entry = int'(board.seen[i].trk[6:0]);
          else if (board.seen[i].agent == 4'd2)
            entries.push_back(int'(board.seen[i].trk[6:0]));
        end
      if (request_entry != fillers.size() || entries.size() != visible)
        model.fail($sformatf("snoop pair: Upgrade in entry %0d and %0d snoops to agent 2, expected%s", request_entry,
                             entries.size(), shape));
      else
        foreach (entries[i])
          if (entries[i] != expected[i])
            model.fail($sformatf("snoop pair: snoop %0d of line %h in entry %0d, expected%s", i, line, entries[i],
                                 shape));
      $display("snoop pair:%s", shape);
    end
    board.keep_percent   = keep;
    board.keep_seen      = 0;
    home.keep_replies    = 0;
    home.ordered_replies = 0;
    home.latency_min     = 6;
    home.latency_max     = 30;
    check_idle("snoop pair");
  endtask

  // Two or three snoops from A of one line meet agent 14's RdOwn or Upgrade while it still invalidates agents 8
  // and 13, or while A holds it and releases it right after the snoops. A completes the request as soon as it
  // arrives, and the completion must reach agent 14 only after the reply of every snoop that A sent before it.
  // In the first rounds two requests of other lines, held at A, keep entries 0 and 1 until the request has
  // taken entry 2 and are then released, so that the snoops take entries below the request.
  task automatic test_settling_pair();
    bit [45:0] line;
    bit [45:0] fillers[2];
    string     kinds;
    bit        below;
    bit        early;
    bit        held;
    bit        upgrade;
    int        grants;
    int        replies;
    int        entry;
    int        waited;
    longint    granted_at;
    longint    replied_at;
    limit_cycles = 30000;
    wait_link(INIT_MAX);
    board.set_delay(10, 20);
    board.keep_grants          = 1;
    board.keep_seen            = 1;
    board.grant_after_snoop    = 1;
    board.grant_after_reply    = 1;
    home.keep_replies          = 1;
    home.ordered_replies       = 1;
    home.complete_during_snoop = 1;
    home.latency_min           = 1;
    home.latency_max           = 1;
    for (int round = 0; round < 9; round++) begin
      below   = round < 3;
      early   = round >= 3 && round < 6;
      held    = round >= 6;
      upgrade = round % 2 == 0;
      case (round % 3)
        0: kinds = "SI";
        1: kinds = "SSI";
        default: kinds = "II";
      endcase
      line = line_in(round % 8, 120 + round, 2700);
      acquire(line, 14, INTENT_SHARE);
      acquire(line, 8, INTENT_SHARE);
      acquire(line, 13, INTENT_SHARE);
      settle("three sharers");
      if (!upgrade)
        board.drop(14, line);
      if (below)
        foreach (fillers[i]) begin
          fillers[i] = line_in((round + i) % 8, 130 + round, 2710 + i);
          home.hold_line[fillers[i]] = 1;
          board.request(4 + i, fillers[i], INTENT_SHARE);
          wait_at_home(fillers[i], "settling pair: filler request");
        end
      board.seen.delete();
      board.grants.delete();
      home.replies.delete();

      // the request settles among the sharers, or waits at A
      if (held) begin
        home.hold_line[line] = 1;
        board.delay_min[14]  = 40;
        board.delay_max[14]  = 40;
        board.request(14, line, INTENT_OWN);
        wait_at_home(line, "settling pair: request held at A");
      end else begin
        board.delay_min[8]  = 30;
        board.delay_max[8]  = 30;
        board.delay_min[13] = 30;
        board.delay_max[13] = 30;
        board.dead[8]       = below;
        board.dead[13]      = below;
        board.request(14, line, INTENT_OWN);
        for (waited = 0; waited < 1000 && !board.pending.exists(board.key(14, line)); waited++)
          @(posedge clk);
        if (early)
          cycles(3);
        else
          for (waited = 0; waited < 1000 && (seen_agents(line) & 16'h2100) != 16'h2100; waited++)
            @(posedge clk);
      end
      if (below) begin
        entry = -1;
        foreach (board.seen[i])
          if (board.seen[i].line == line && entry < 0)
            entry = int'(board.seen[i].trk[6:0]);
        if (entry != 2)
          model.fail($sformatf("settling pair: request for line %h in entry %0d, expected 2", line, entry));
        foreach (fillers[i]) begin
          home.hold_line.delete(fillers[i]);
          for (waited = 0; waited < 1000 && home.line_request.exists(fillers[i]); waited++)
            @(posedge clk);
        end
        cycles(8);
      end

      // the snoops 3 cycles apart
      for (int i = 0; i < kinds.len(); i++) begin
        home.add_snoop(line, kinds[i] == "I", i > 0);
        for (waited = 0; waited < 1000 && home.plan.size() != 0; waited++)
          @(posedge clk);
        cycles(3);
      end
      if (held)
        home.hold_line.delete(line);
      else if (home.line_request.exists(line))
        model.fail($sformatf("settling pair: the snoops of line %h did not meet the request while it settled", line));
      board.dead[8]  = 0;
      board.dead[13] = 0;
      settle("completion behind the snoops of its line");

      grants     = 0;
      replies    = 0;
      granted_at = 0;
      replied_at = 0;
      foreach (board.grants[i])
        if (board.grants[i].line == line && board.grants[i].agent == 4'd14) begin
          grants++;
          granted_at = board.grants[i].at;
        end
      foreach (home.replies[i])
        if (home.replies[i].line == line) begin
          replies++;
          if (home.replies[i].replied_at > replied_at)
            replied_at = home.replies[i].replied_at;
        end
      if (grants != 1 || replies != kinds.len())
        model.fail($sformatf("settling pair: %0d grants to agent 14 and %0d replies to A for line %h, expected 1 and %0d",
                             grants, replies, line, kinds.len()));
      else if (granted_at <= replied_at)
        model.fail($sformatf("settling pair: grant for line %h at cycle %0d, the last reply left port A at cycle %0d",
                             line, granted_at, replied_at));
      if (model.cache_state(line, 14) < CACHE_E)
        model.fail($sformatf("settling pair: agent 14 does not own line %h after its completion", line));
      board.set_delay(10, 20);
    end
    board.keep_grants          = 0;
    board.keep_seen            = 0;
    board.grant_after_snoop    = 0;
    board.grant_after_reply    = 0;
    home.keep_replies          = 0;
    home.ordered_replies       = 0;
    home.complete_during_snoop = 0;
    home.latency_min           = 6;
    home.latency_max           = 30;
    check_idle("settling pair");
  endtask

  // Requests hold their share of the tracker at A and snoops of agent 12's eight lines, which it answers after
  // 250 cycles, hold the rest. A's SnpInv of agent 11's line then waits in the slice's receive queue while A
  // completes agent 11's RdOwn. The reply must be SnpRspI and leave port A before the GrantData reaches agent 11.
  task automatic test_queued_snoop();
    bit [45:0] line;
    bit [45:0] shared[$];
    bit [45:0] requests[$];
    bit [31:0] data;
    bit [31:0] occupancy;
    int        entries;
    int        agent;
    int        found;
    int        waited;
    int        delays[3] = '{40, 1, 160};
    limit_cycles = 20000;
    wait_link(INIT_MAX);
    board.set_delay(10, 20);
    csr_read(REG_CONFIG, data);
    entries = data[6:0] != 0 ? int'(data[6:0]) : 64;
    board.keep_grants          = 1;
    board.grant_after_snoop    = 1;
    board.grant_after_reply    = 1;
    home.keep_replies          = 1;
    home.ordered_replies       = 1;
    home.complete_during_snoop = 1;
    foreach (delays[round]) begin
      shared.delete();
      requests.delete();
      for (int i = 0; i < 8; i++) begin
        shared.push_back(line_in(i, 140 + round, 2800));
        acquire(shared[i], 12, INTENT_SHARE);
      end
      settle("lines of agent 12");
      board.grants.delete();
      home.replies.delete();

      // agent 11's RdOwn first, then requests of other agents up to their limit, all held at A
      line = line_in(round, 150 + round, 2810);
      requests.push_back(line);
      for (int i = 1; i < entries - 8; i++)
        requests.push_back(line_in(i % 8, 160 + i / 8, 2820 + round));
      agent = 0;
      foreach (requests[i]) begin
        home.hold_line[requests[i]] = 1;
        if (i == 0)
          board.request(11, requests[i], INTENT_OWN);
        else begin
          board.request(agent, requests[i], INTENT_OWN);
          agent = agent == 10 ? 13 : (agent + 1) % AGENTS;
        end
      end
      for (waited = 0; waited < 2000 && home.requests.size() != requests.size(); waited++)
        @(posedge clk);

      // snoops of agent 12 take the remaining entries
      board.delay_min[12] = 250;
      board.delay_max[12] = 250;
      foreach (shared[i])
        home.add_snoop(shared[i], 1);
      for (waited = 0; waited < 1000 && board.snoops.size() != shared.size(); waited++)
        @(posedge clk);
      csr_read(REG_OCCUPANCY, occupancy);
      if (home.requests.size() != requests.size() || occupancy[6:0] != 7'(entries))
        model.fail($sformatf("queued snoop: %0d requests at A and %0d entries in use, expected %0d and %0d",
                             home.requests.size(), occupancy[6:0], requests.size(), entries));

      // A's SnpInv of agent 11's line finds no entry, and A completes the RdOwn behind it
      home.add_snoop(line, 1);
      for (waited = 0; waited < 1000 && home.plan.size() != 0; waited++)
        @(posedge clk);
      cycles(delays[round]);
      if (home.credit[VC_SNP] != a_rx_credits(VC_SNP) - 1 || !home.line_snoop.exists(line))
        model.fail($sformatf("queued snoop: SnpInv of line %h did not wait in the receive queue", line));
      home.hold_line.delete(line);
      wait_read(line, 11, "queued snoop");

      found = 0;
      foreach (home.replies[i])
        if (home.replies[i].line == line) begin
          found++;
          if (home.replies[i].op != OP_RSP_I)
            model.fail($sformatf("queued snoop: SnpInv of line %h got %s, expected SnpRspI", line,
                                 op_name(VC_RSP, home.replies[i].op)));
        end
      if (found != 1)
        model.fail($sformatf("queued snoop: %0d replies for line %h, expected 1", found, line));
      if (model.cache_state(line, 11) < CACHE_E)
        model.fail($sformatf("queued snoop: agent 11 does not own line %h after its RdOwn", line));
      home.hold_line.delete();
      board.set_delay(10, 20);
      settle("requests released after the queued snoop");
    end
    board.keep_grants          = 0;
    board.grant_after_snoop    = 0;
    board.grant_after_reply    = 0;
    home.keep_replies          = 0;
    home.ordered_replies       = 0;
    home.complete_during_snoop = 0;
    check_idle("queued snoop");
  endtask

  // In each of the high entries, a request waits behind another agent's request of its line, which A holds, and
  // A's SnpInv of the line passes both. The waiting request must start once the snoop has released it and the
  // request ahead has completed.
  task automatic test_passed_request();
    bit [45:0] lines[$];
    bit [45:0] shared[$];
    bit [45:0] fillers[$];
    bit [45:0] line;
    bit [31:0] data;
    bit [31:0] occupancy;
    int        entries;
    int        requests;
    int        first;
    int        last;
    int        snoops;
    int        agent;
    int        ahead_entry;
    int        snoop_entry;
    int        passed_entry;
    int        waited;
    int        keep;
    limit_cycles = 30000;
    wait_link(INIT_MAX);
    board.set_delay(10, 20);
    csr_read(REG_CONFIG, data);
    entries  = data[6:0] != 0 ? int'(data[6:0]) : 64;
    requests = entries - 8;
    first    = requests;
    last     = entries - 2;
    keep               = board.keep_percent;
    board.keep_percent = 100;
    board.keep_seen    = 1;
    home.keep_replies  = 1;

    // lines of agent 15, and lines of agent 12 for the snoops that fill the entries above the held requests
    for (int target = first; target <= last; target++) begin
      lines.push_back(line_in(target % 8, 170 + target / 8, 2900));
      acquire(lines[$], 15, INTENT_SHARE);
      shared.push_back(line_in(target % 8, 180 + target / 8, 2910));
      acquire(shared[$], 12, INTENT_SHARE);
    end
    settle("lines of agents 12 and 15");

    // requests held at A below the two of each round
    agent = 0;
    for (int i = 0; i < requests - 2; i++) begin
      fillers.push_back(line_in(i % 8, 190 + i / 8, 2920));
      home.hold_line[fillers[i]] = 1;
      board.request(agent, fillers[i], INTENT_SHARE);
      agent = (agent + 1) % 11;
    end
    for (waited = 0; waited < 2000 && home.requests.size() != fillers.size(); waited++)
      @(posedge clk);
    if (home.requests.size() != fillers.size())
      model.fail($sformatf("passed request: %0d of %0d filler requests reached A", home.requests.size(),
                           fillers.size()));

    for (int target = first; target <= last; target++) begin
      line = lines[target - first];

      // snoops of agent 12 up to the entry below the target
      snoops = target - 1 - fillers.size();
      board.delay_min[12] = 600;
      board.delay_max[12] = 600;
      for (int i = 0; i < snoops; i++)
        home.add_snoop(shared[i], 0);
      for (waited = 0; waited < 1000 && board.snoops.size() != snoops; waited++)
        @(posedge clk);

      // agent 13's RdOwn waits at A, agent 14's behind it
      board.seen.delete();
      home.replies.delete();
      home.hold_line[line] = 1;
      board.request(13, line, INTENT_OWN);
      wait_at_home(line, "passed request");
      board.request(14, line, INTENT_OWN);
      for (waited = 0; waited < 200 && board.intents.size() != 0; waited++)
        @(posedge clk);
      cycles(20);
      csr_read(REG_OCCUPANCY, occupancy);
      if (occupancy[6:0] != 7'(target + 1) || board.snoops.size() != snoops)
        model.fail($sformatf("passed request: %0d entries in use and %0d snoops at agent 12, expected %0d and %0d",
                             occupancy[6:0], board.snoops.size(), target + 1, snoops));

      // the SnpInv passes both requests
      home.add_snoop(line, 1);
      for (waited = 0; waited < 400 && (home.plan.size() != 0 || home.line_snoop.exists(line)); waited++)
        @(posedge clk);
      if (home.line_snoop.exists(line))
        model.fail($sformatf("passed request: SnpInv of line %h not answered in %0d cycles", line, waited));
      foreach (home.replies[i])
        if (home.replies[i].line == line && home.replies[i].op != OP_RSP_I)
          model.fail($sformatf("passed request: SnpInv of line %h got %s, expected SnpRspI", line,
                               op_name(VC_RSP, home.replies[i].op)));

      // agent 13 completes, then agent 14 must recall it
      home.hold_line.delete(line);
      wait_read(line, 13, "passed request");
      for (waited = 0; waited < 1500 && model.cache_state(line, 14) < CACHE_E; waited++)
        @(posedge clk);
      if (model.cache_state(line, 14) < CACHE_E) begin
        model.fail($sformatf("passed request: RdOwn of agent 14 in entry %0d, passed by SnpInv of line %h, did not complete in %0d cycles after the request ahead of it",
                             target, line, waited));
        return;
      end

      // the entries that the snoops to B show, where the SnpInv from A still finds agent 15 in the directory
      ahead_entry  = -1;
      snoop_entry  = -1;
      passed_entry = -1;
      foreach (board.seen[i])
        if (board.seen[i].line == line) begin
          if (board.seen[i].agent == 4'd15 && ahead_entry < 0)
            ahead_entry = int'(board.seen[i].trk[6:0]);
          else if (board.seen[i].agent == 4'd15)
            snoop_entry = int'(board.seen[i].trk[6:0]);
          else if (board.seen[i].agent == 4'd13)
            passed_entry = int'(board.seen[i].trk[6:0]);
        end
      if (ahead_entry != target - 1 || passed_entry != target || snoop_entry != target + 1)
        model.fail($sformatf("passed request: requests of line %h in entries %0d and %0d and its snoop in %0d, expected %0d, %0d and %0d",
                             line, ahead_entry, passed_entry, snoop_entry, target - 1, target, target + 1));
      else
        $display("passed request: RdOwn in entry %0d completed after SnpInv of line %h passed it", target, line);

      for (waited = 0; waited < 1000 && board.snoops.size() != 0; waited++)
        @(posedge clk);
    end

    home.hold_line.delete();
    board.set_delay(10, 20);
    settle("requests released after the passed requests");
    board.keep_percent = keep;
    board.keep_seen    = 0;
    home.keep_replies  = 0;
    check_idle("passed request");
  endtask

  // An owner writes its line back 1 to 8 cycles after the CompAck of the request that brought it, while the
  // slice may still owe A that CompAck.
  task automatic test_writeback_order();
    bit [45:0] line;
    int        agent;
    int        done;
    int        waited;
    bit        going;
    limit_cycles = 30000;
    wait_link(INIT_MAX);
    board.set_delay(10, 20);
    board.ack_delay_min = 2;
    board.ack_delay_max = 2;
    for (int offset = 0; offset < 8; offset++) begin
      line  = line_in(offset % 8, 90 + offset, 2400);
      agent = 2 + offset % 4;
      done  = board.writebacks_done;
      board.request(agent, line, INTENT_OWN);
      for (waited = 0; waited < 3000 && model.cache_state(line, agent) < CACHE_E; waited++)
        @(posedge clk);

      // the WbReq leaves right after the CompAck, or later
      if (offset > 0) begin
        while (board.pending.exists(board.key(agent, line)))
          @(posedge clk);
        cycles(offset - 1);
      end
      board.request(agent, line, INTENT_WRITEBACK);
      for (waited = 0; waited < 1000 && board.writebacks_done == done; waited++) begin
        @(posedge clk);
        going = 0;
        foreach (board.writebacks[txn])
          if (board.writebacks[txn].line == line && board.writebacks[txn].go)
            going = 1;
        if (home.line_request.exists(line) && home.line_writeback.exists(line))
          model.fail($sformatf("writeback order: WbReq for line %h reached A before the CompAck of agent %0d's request",
                               line, agent));
        if (home.line_request.exists(line) && going)
          model.fail($sformatf("writeback order: WbGo for line %h to agent %0d before the CompAck of its request reached A",
                               line, agent));
      end
      settle("writeback behind the CompAck of its own request");
    end
    board.ack_delay_min = 4;
    board.ack_delay_max = 20;
    check_idle("writeback order");
  endtask

  // single- and double-bit errors in the directory, recovery by sweep, and the bank hash
  task automatic test_errors();
    bit [45:0] line;
    bit [45:0] other;
    bit [45:0] far;
    bit [45:0] lower;
    bit [45:0] poisoned;
    bit [45:0] lines[5];
    bit [31:0] data;
    int        count;
    int        evictions;
    int        position;
    limit_cycles = 150000;
    wait_link(INIT_MAX);
    board.set_delay(10, 40);
    board.keep_percent = 100;
    home.keep_replies  = 1;
    board.keep_seen    = 1;

    // VALID_WAYS through stores and removals
    expect_reg(REG_VALID_WAYS, 32'h0, 32'h3FFF, "VALID_WAYS after initialization");
    board.store_percent = 100;
    for (int b = 0; b < 8; b++)
      for (int s = 0; s < 3; s++)
        acquire(line_in(b, 10 + s, 1250), (b + s) % AGENTS, s == 0 ? INTENT_OWN : INTENT_SHARE);
    settle("lines in every bank");
    expect_reg(REG_VALID_WAYS, 32'd24, 32'h3FFF, "VALID_WAYS after 24 lines were stored");
    for (int b = 0; b < 8; b++)
      acquire(line_in(b, 12, 1250), (b + 7) % AGENTS, INTENT_SHARE);
    settle("second sharers");
    expect_reg(REG_VALID_WAYS, 32'd24, 32'h3FFF, "VALID_WAYS after second sharers");
    for (int b = 0; b < 8; b++)
      board.request(b % AGENTS, line_in(b, 10, 1250), INTENT_WRITEBACK);
    settle("writebacks");
    expect_reg(REG_VALID_WAYS, 32'd16, 32'h3FFF, "VALID_WAYS after eight writebacks");
    for (int b = 0; b < 8; b++)
      home.add_snoop(line_in(b, 11, 1250), 1);
    settle("invalidations");
    expect_reg(REG_VALID_WAYS, 32'd8, 32'h3FFF, "VALID_WAYS after eight invalidations");
    for (int w = 0; w < 5; w++)
      acquire(line_in(3, 13, 1260 + w), w, INTENT_SHARE);
    settle("a fifth line in a full set");
    expect_reg(REG_VALID_WAYS, 32'd12, 32'h3FFF, "VALID_WAYS after an eviction");
    board.store_percent = 40;

    // Single-bit error in every way, at bit positions 0 to 31 of the stored word, with SECOND set and ignored. The
    // Upgrade that makes agent 6 the owner stores it, so the next request must find agent 6 in the corrected word
    // and recall it.
    for (int bank = 0; bank < 8; bank++)
      for (int w = 0; w < 4; w++) begin
        position = bank * 4 + w;
        line = line_in(bank, 34 + w, 1274);
        fork
          if (position > 4)
            expect_reg(REG_CE_COUNT, 32'(position), 32'hFFFF,
                       $sformatf("CE_COUNT after a single-bit error in way %0d of bank %0d", (position - 1) % 4,
                                 (position - 1) / 4));
          begin
            for (int k = 0; k < w; k++)
              acquire(line_in(bank, 34 + w, 1270 + k), 5, INTENT_SHARE);
            acquire(line, 6, INTENT_SHARE);
            settle("clean ways");
          end
        join
        inject(w % 2 ? 3 : 1, position, 63 - position);
        acquire(line, 6, INTENT_OWN);
        settle("owner stored with one flipped bit");
        fork
          expect_injected($sformatf("ERR_INJECT after a single-bit error at bit %0d", position));
          begin
            board.store(6, line);
            acquire(line, 8, INTENT_SHARE);
            settle("recall reads the flipped bit");
          end
        join
        if (bank == 0) begin
          expect_reg(REG_CE_COUNT, 32'(position + 1), 32'hFFFF,
                     $sformatf("CE_COUNT after a single-bit error in way %0d of bank 0", w));
          expect_reg(REG_STATUS, STATUS_CORRECTED, STATUS_CORRECTED | STATUS_UNCORRECTABLE, "STATUS corrected");
          csr_write_reg(REG_STATUS, STATUS_CORRECTED);
          home.add_snoop(line, 0);
          settle("snoop reads the corrected word");
          expect_reg(REG_CE_COUNT, 32'(w + 1), 32'hFFFF, "CE_COUNT after the corrected word was read again");
          expect_reg(REG_STATUS, 32'h0, STATUS_CORRECTED, "corrected after the corrected word was read again");
        end
      end
    expect_reg(REG_CE_COUNT, 32'd32, 32'hFFFF, "CE_COUNT after a single-bit error in way 3 of bank 7");
    csr_write_reg(REG_CE_COUNT, 32'h0);

    // a double-bit error whose two positions are equal flips one bit
    inject(2, 47, 47);
    expect_reg(REG_ERR_INJECT, inject_value(2, 47, 47), 32'hFFFF_FFFF, "ERR_INJECT armed");
    line = line_in(2, 33, 1300);
    acquire(line, 3, INTENT_SHARE);
    settle("line stored with one flipped bit");
    expect_injected("ERR_INJECT after the write");
    home.add_snoop(line, 0);
    settle("snoop reads the flipped bit");
    expect_reg(REG_CE_COUNT, 32'h1, 32'hFFFF, "CE_COUNT after one single-bit error");
    expect_reg(REG_STATUS, STATUS_CORRECTED, STATUS_CORRECTED | STATUS_UNCORRECTABLE, "STATUS corrected");
    home.add_snoop(line, 0);
    settle("snoop reads the corrected word");
    expect_reg(REG_CE_COUNT, 32'h1, 32'hFFFF, "CE_COUNT after the corrected word was read again");
    csr_write_reg(REG_STATUS, STATUS_CORRECTED);
    expect_reg(REG_STATUS, 32'h0, STATUS_CORRECTED, "corrected after writing 1");
    csr_write_reg(REG_CE_COUNT, 32'h0);
    expect_reg(REG_CE_COUNT, 32'h0, 32'hFFFF, "CE_COUNT after a write");

    // A lookup that corrects a way must not write an older word over the completion write of that way. Way 0 also
    // holds an error, so both ways are faulty when the completion of way 0 reads the set, and each error must be
    // counted once. The rounds place the single-bit errors at bit positions 32 to 63.
    board.ack_delay_min = 4;
    board.ack_delay_max = 4;
    home.latency_min    = 6;
    home.latency_max    = 6;
    for (int offset = 0; offset < 28; offset++) begin
      lower = line_in(offset % 8, 100 + offset, 3100);
      line  = line_in(offset % 8, 100 + offset, 3101);
      other = line_in(offset % 8, 100 + offset, 3102);
      fork
        if (offset > 0)
          expect_reg(REG_CE_COUNT, 32'(2 * offset), 32'hFFFF,
                     $sformatf("CE_COUNT after two single-bit errors in one set, round %0d", offset - 1));
        begin
          acquire(lower, 5, INTENT_SHARE);
          settle("line in way 0");
          acquire(line, 1, INTENT_SHARE);
          settle("line in way 1");
        end
      join

      // way 1 takes a flipped bit from a completion whose lookup found the set clean
      home.hold_line[lower] = 1;
      acquire(lower, 6, INTENT_SHARE);
      wait_at_home(lower, "request held at A");
      position = 32 + (2 * offset) % 32;
      inject(1, position, offset);
      acquire(line, 2, INTENT_SHARE);
      wait_read(line, 2, "completion that stores a flipped bit");
      cycles(20);
      expect_injected("ERR_INJECT after the completion write of way 1");

      // way 0 takes one from the completion that was held at A
      inject(3, position + 1, offset);
      home.hold_line.delete(lower);
      settle("completion write of way 0");

      // A completes agent 3's request while a snoop of another line of the set looks it up
      fork
        expect_injected("ERR_INJECT after the completion write of way 0");
        begin
          home.hold_line[line] = 1;
          acquire(line, 3, INTENT_SHARE);
          wait_at_home(line, "request held at A");
          cycles(20);
        end
      join
      home.hold_line.delete(line);
      cycles(offset);
      home.add_snoop(other, offset % 2);
      settle("snoop of another line beside a completion write");
      home.precise = 1;
      home.add_snoop(line, 1);
      settle("SnpInv after the completion write");
      home.precise = 0;
      if (model.holders(line) != 0)
        model.fail($sformatf("completion write beside a lookup: agents %b keep line %h after SnpInv",
                             model.holders(line), line));
    end
    expect_reg(REG_CE_COUNT, 32'd56, 32'hFFFF, "CE_COUNT after two single-bit errors in one set, round 27");
    board.ack_delay_min = 4;
    board.ack_delay_max = 20;
    home.latency_min    = 6;
    home.latency_max    = 30;
    csr_write_reg(REG_CE_COUNT, 32'h0);
    csr_write_reg(REG_STATUS, STATUS_CORRECTED);

    // double-bit error: the way is poisoned and counts as a hit for every line of its set
    line  = line_in(5, 44, 1400);
    other = line_in(5, 44, 1401);
    far   = line_in(5, 45, 1402);
    inject(2, 32, 33);
    acquire(line, 4, INTENT_SHARE);
    settle("line stored with two flipped bits");
    expect_injected("ERR_INJECT after a double-bit error at bits 32 and 33");
    home.allow_poison = 1;
    home.replies.delete();
    board.seen.delete();
    home.add_snoop(line, 0);
    settle("snoop of the poisoned way");
    home.add_snoop(other, 0);
    settle("snoop of another line of the poisoned set");
    home.add_snoop(far, 0);
    settle("snoop of a line in the next set");
    if (home.replies.size() != 3 || !home.replies[0].poison || !home.replies[1].poison || home.replies[2].poison)
      model.fail("double-bit error: poison flags on the replies are wrong");
    count = 0;
    foreach (board.seen[i])
      if (board.seen[i].line == other)
        count++;
    if (count != AGENTS)
      model.fail($sformatf("double-bit error: snoop of the poisoned set reached %0d agents", count));
    foreach (board.seen[i])
      if (board.seen[i].line == far)
        model.fail("double-bit error: snoop of a clean set went to port B");
    expect_reg(REG_STATUS, STATUS_UNCORRECTABLE, STATUS_UNCORRECTABLE, "STATUS uncorrectable");
    expect_reg(REG_UE_INFO, {20'h0, 8'd44, 3'd5, 1'b1}, 32'hFFFF_CFFF, "UE_INFO");
    set_mask(16'h00FF);
    board.seen.delete();
    home.add_snoop(other, 1);
    settle("snoop of the poisoned set under a mask");
    count = 0;
    foreach (board.seen[i])
      if (board.seen[i].line == other)
        count++;
    if (count != 8)
      model.fail($sformatf("double-bit error: snoop under mask 00FF reached %0d agents", count));
    set_mask(16'hFFFF);

    // double-bit errors from bit 33 on, in way 0 of sets of their own, until every poison table is full
    csr_write_reg(REG_UE_INFO, 32'h0);
    position = 33;
    for (int bank = 0; bank < 8; bank++)
      for (int k = 0; k < (bank == 5 ? 3 : 4); k++) begin
        poisoned = line_in(bank, 60 + k, 1410);
        inject(2, position, (position + 1) % 64);
        fork
          if (position > 33)
            csr_write_reg(REG_UE_INFO, 32'h0);
          begin
            acquire(poisoned, 2 + k, INTENT_SHARE);
            settle("line stored with two flipped bits");
          end
        join
        home.replies.delete();
        board.seen.delete();
        fork
          expect_injected($sformatf("ERR_INJECT after a double-bit error at bits %0d and %0d", position,
                                    (position + 1) % 64));
          begin
            home.add_snoop(poisoned, k % 2);
            settle("snoop of the poisoned line");
          end
        join
        count = 0;
        foreach (board.seen[i])
          if (board.seen[i].line == poisoned)
            count++;
        if (home.replies.size() != 1 || !home.replies[0].poison || count != AGENTS)
          model.fail($sformatf("double-bit error at bits %0d and %0d: reply poison %0d, snoops to %0d agents",
                               position, (position + 1) % 64, home.replies.size() != 0 ? home.replies[0].poison : 0,
                               count));
        expect_reg(REG_UE_INFO, {18'h0, 2'd0, 8'(60 + k), 3'(bank), 1'b1}, 32'hFFFF_FFFF,
                   $sformatf("UE_INFO after a double-bit error at bits %0d and %0d", position, (position + 1) % 64));
        position++;
      end
    csr_write_reg(REG_UE_INFO, 32'h0);

    // a faulty way beside a line that B then drops
    lines[0] = line_in(6, 146, 3260);
    lines[1] = line_in(6, 146, 3261);
    acquire(lines[0], 6, INTENT_SHARE);
    settle("line in way 0");
    inject(1, 30, 0);
    acquire(lines[1], 7, INTENT_SHARE);
    settle("line in way 1 with one flipped bit");

    // recovery: flush B, disable, sweep
    foreach (model.lines[address])
      for (int a = 0; a < AGENTS; a++)
        if (model.cache_state(address, a) >= CACHE_E)
          board.request(a, address, INTENT_WRITEBACK);
        else if (model.cache_state(address, a) == CACHE_S)
          board.drop(a, address);
    settle("flush of B");
    csr_write_reg(REG_SWEEP, 32'h1);
    expect_reg(REG_STATUS, STATUS_SWEEP_REJECTED, STATUS_SWEEP_REJECTED, "sweep_rejected while enabled");
    expect_reg(REG_SWEEP, 32'h0, 32'h1, "SWEEP after a rejected start");
    csr_write_reg(REG_HASH_SEL, 32'h2);
    expect_reg(REG_STATUS, STATUS_HASH_REJECTED, STATUS_HASH_REJECTED, "hash_rejected while enabled");
    expect_reg(REG_HASH_SEL, 32'h0, 32'h3, "HASH_SEL after a rejected write");
    csr_write_reg(REG_STATUS, STATUS_SWEEP_REJECTED | STATUS_HASH_REJECTED);
    expect_reg(REG_STATUS, 32'h0, STATUS_SWEEP_REJECTED | STATUS_HASH_REJECTED, "rejected flags after writing 1");
    csr_write_reg(REG_CTRL, 32'h0);
    hold_credit_check = 1;
    csr_read(REG_VALID_WAYS, data);
    if (data[13:0] == 0)
      model.fail("VALID_WAYS reads 0 while the directory still holds lines that B dropped silently");
    csr_write_reg(REG_HASH_SEL, 32'h3);
    expect_reg(REG_HASH_SEL, 32'h0, 32'h3, "HASH_SEL written while the directory holds lines");
    expect_reg(REG_STATUS, STATUS_HASH_REJECTED, STATUS_HASH_REJECTED | STATUS_DIR_EMPTY,
               "hash_rejected while not empty");

    // The SnpInv, on a credit that A kept, corrects way 1 just ahead of the sweep, which starts only once the slice
    // is idle. The sweep must leave neither line behind.
    home.add_snoop(lines[0], 1);
    settle("SnpInv beside a faulty way ahead of the sweep");
    expect_reg(REG_CE_COUNT, 32'h1, 32'hFFFF, "CE_COUNT after a correction ahead of the sweep");
    csr_write_reg(REG_CE_COUNT, 32'h0);
    csr_write_reg(REG_SWEEP, 32'h1);
    count = 0;
    do begin
      csr_read(REG_SWEEP, data);
      count++;
    end while (data[0] && count < 100);
    if (data[0])
      model.fail("sweep did not end");
    expect_reg(REG_STATUS, STATUS_DIR_EMPTY | STATUS_INIT_DONE, STATUS_DIR_EMPTY | STATUS_INIT_DONE |
               STATUS_SWEEP_REJECTED, "STATUS after the sweep");
    expect_reg(REG_VALID_WAYS, 32'h0, 32'h3FFF, "VALID_WAYS after the sweep");
    csr_write_reg(REG_UE_INFO, 32'h0);
    expect_reg(REG_UE_INFO, 32'h0, 32'hFFFF_FFFF, "UE_INFO after a write");
    csr_write_reg(REG_HASH_SEL, 32'h3);
    expect_reg(REG_HASH_SEL, 32'h3, 32'h3, "HASH_SEL written while disabled and empty");
    shadow_hash = 32'h3;
    csr_write_reg(REG_STATUS, 32'hFC);
    expect_reg(REG_STATUS, 32'h0, 32'hFC, "STATUS flags after writing 1");
    hold_credit_check = 0;
    csr_write_reg(REG_CTRL, 32'h1);

    // first accesses after the sweep; the poison is gone
    home.allow_poison = 0;
    board.seen.delete();
    home.add_snoop(other, 0);
    home.add_snoop(line, 1);
    home.add_snoop(lines[0], 0);
    home.add_snoop(lines[1], 1);
    board.request(6, far, INTENT_SHARE);
    settle("first accesses after the sweep");
    foreach (board.seen[i])
      if (board.seen[i].line != far)
        model.fail($sformatf("snoop of line %h went to port B after the sweep", board.seen[i].line));

    // five lines of one bank and set under hash 3 evict, five that share only bits 8:6 do not
    board.follow_victims = 0;
    evictions = board.evictions;
    for (int w = 0; w < 5; w++)
      acquire(line_in(3, 200, 2000 + w * 8), w, INTENT_SHARE);
    settle("five lines of one set under hash 3");
    if (board.evictions == evictions)
      model.fail("hash 3: no eviction for five lines of one bank and set");
    evictions = board.evictions;
    for (int w = 0; w < 5; w++)
      acquire(line_at(3'd3, 8'd210, 35'(w), 2'd0), w, INTENT_SHARE);
    settle("five lines that differ in their hashed bank");
    if (board.evictions != evictions)
      model.fail("hash 3: eviction among lines that the hash places in different banks");

    // double-bit error in every way, at bit positions 0 to 31
    home.allow_poison = 1;
    csr_write_reg(REG_UE_INFO, 32'h0);
    for (int bank = 0; bank < 8; bank++)
      for (int w = 0; w < 4; w++) begin
        position = bank * 4 + w;
        fork
          if (position > 0)
            csr_write_reg(REG_UE_INFO, 32'h0);
          begin
            for (int k = 0; k < w; k++)
              acquire(line_in(bank, 50 + w, 1280 + k), 5, INTENT_SHARE);
            settle("clean ways");
          end
        join
        inject(2, position, position + 1);
        line = line_in(bank, 50 + w, 1284);
        acquire(line, 6 + w, INTENT_SHARE);
        settle("line stored with two flipped bits");
        if (w == 1) begin
          expect_injected($sformatf("ERR_INJECT after a double-bit error at bits %0d and %0d", position, position + 1));
          set_mask(16'h5A5A | (16'h1 << (6 + w)));
        end
        home.replies.delete();
        board.seen.delete();
        fork
          if (w != 1)
            expect_injected($sformatf("ERR_INJECT after a double-bit error at bits %0d and %0d", position,
                                      position + 1));
          begin
            home.add_snoop(line, w % 2);
            settle("snoop of the poisoned line");
          end
        join
        count = 0;
        foreach (board.seen[i])
          if (board.seen[i].line == line)
            count++;
        if (home.replies.size() != 1 || !home.replies[0].poison || count != $countones(board.mask))
          model.fail($sformatf("double-bit error in way %0d of bank %0d: reply poison %0d, snoops to %0d agents under mask %h",
                               w, bank, home.replies.size() != 0 ? home.replies[0].poison : 0, count, board.mask));
        expect_reg(REG_UE_INFO, {18'h0, 2'(w), 8'(50 + w), 3'(bank), 1'b1}, 32'hFFFF_FFFF,
                   $sformatf("UE_INFO after a double-bit error in way %0d of bank %0d", w, bank));
        if (w == 1)
          set_mask(16'hFFFF);

        // a request for another line of the poisoned set
        if (w == 0) begin
          acquire(line_in(bank, 50, 1290), 11, bank % 2 ? INTENT_OWN : INTENT_SHARE);
          settle("request into a poisoned set");
          if (model.cache_state(line_in(bank, 50, 1290), 11) == CACHE_I)
            model.fail("request into a poisoned set did not complete");
        end
      end
    csr_write_reg(REG_UE_INFO, 32'h0);
    expect_reg(REG_STATUS, STATUS_UNCORRECTABLE, STATUS_UNCORRECTABLE | STATUS_CORRECTED, "STATUS uncorrectable");
    expect_reg(REG_CE_COUNT, 32'h0, 32'hFFFF, "CE_COUNT after double-bit errors");
    home.allow_poison = 0;
    check_idle("errors");
  endtask

  // the agents that a snoop of the line reached at port B, from the snoops kept since the last clear
  function automatic bit [15:0] seen_agents(bit [45:0] line);
    bit [15:0] agents;
    agents = '0;
    foreach (board.seen[i])
      if (board.seen[i].line == line)
        agents[board.seen[i].agent] = 1;
    return agents;
  endfunction

  // Write-back of corrected directory words: an operation that writes one way of a set also writes back every
  // other way whose word it corrected, so a single-bit error is counted once, however often the set is read.
  task automatic test_write_back();
    bit [45:0] lines[5];
    int        corrected;
    int        count;
    limit_cycles = 40000;
    wait_link(INIT_MAX);
    board.set_delay(10, 40);
    board.keep_percent   = 100;
    board.store_percent  = 0;
    board.follow_victims = 0;
    board.keep_seen      = 1;
    home.keep_replies    = 1;
    csr_write_reg(REG_CE_COUNT, 32'h0);
    corrected = 0;
    home.precise = 2;

    // SnpInv of way 0 beside a faulty way 1
    lines[0] = line_in(1, 140, 3200);
    lines[1] = line_in(1, 140, 3201);
    acquire(lines[0], 4, INTENT_SHARE);
    settle("line in way 0");
    inject(1, 9, 0);
    acquire(lines[1], 5, INTENT_OWN);
    settle("line in way 1 with one flipped bit");
    board.store(5, lines[1]);
    home.add_snoop(lines[0], 1);
    settle("SnpInv of way 0 beside a faulty way 1");
    corrected++;
    expect_reg(REG_CE_COUNT, 32'(corrected), 32'hFFFF, "CE_COUNT after a SnpInv of another way of a faulty set");
    home.add_snoop(lines[1], 0);
    settle("snoop of the written-back way");
    expect_reg(REG_CE_COUNT, 32'(corrected), 32'hFFFF, "CE_COUNT after a snoop of the written-back way");

    // SnpShared that takes way 0 from owned to S beside a faulty way 1
    lines[0] = line_in(2, 141, 3210);
    lines[1] = line_in(2, 141, 3211);
    acquire(lines[0], 6, INTENT_OWN);
    settle("owned line in way 0");
    board.store(6, lines[0]);
    inject(3, 21, 0);
    acquire(lines[1], 7, INTENT_SHARE);
    settle("line in way 1 with one flipped bit");
    home.add_snoop(lines[0], 0);
    settle("SnpShared of the owner of way 0");
    corrected++;
    expect_reg(REG_CE_COUNT, 32'(corrected), 32'hFFFF, "CE_COUNT after a SnpShared of another way of a faulty set");
    home.add_snoop(lines[1], 1);
    settle("SnpInv of the written-back way");
    expect_reg(REG_CE_COUNT, 32'(corrected), 32'hFFFF, "CE_COUNT after a SnpInv of the written-back way");

    // A request evicts way 0 while way 3 is faulty, and then completes into way 0. The victim pointer of bank 4 is
    // still at way 0.
    for (int k = 0; k < 4; k++)
      lines[k] = line_in(4, 142, 3220 + k);
    lines[4] = line_in(4, 142, 3224);
    for (int k = 0; k < 3; k++)
      acquire(lines[k], 8 + k, INTENT_SHARE);
    settle("three lines of one set");
    inject(1, 40, 0);
    acquire(lines[3], 11, INTENT_SHARE);
    settle("fourth line with one flipped bit");
    board.seen.delete();
    acquire(lines[4], 12, INTENT_SHARE);
    settle("fifth line evicts way 0");
    corrected++;
    expect_reg(REG_CE_COUNT, 32'(corrected), 32'hFFFF,
               "CE_COUNT after an eviction and a completion beside a faulty way");
    count = 0;
    for (int k = 0; k < 3; k++)
      if (seen_agents(lines[k]) == 16'(1) << (8 + k))
        count++;
    if (count != 1 || board.seen.size() != 1)
      model.fail($sformatf("write-back: %0d snoops for the eviction in bank 4, expected one to a clean line's holder",
                           board.seen.size()));
    home.add_snoop(lines[3], 1);
    settle("SnpInv of the written-back way");
    expect_reg(REG_CE_COUNT, 32'(corrected), 32'hFFFF, "CE_COUNT after a SnpInv of the written-back way of bank 4");

    // Way 1 is still faulty when a SnpShared stores way 0 with another flipped bit. Way 1 is written back and
    // counted, and the injected error of way 0 stays as stored until the next lookup of the set writes it back.
    lines[0] = line_in(6, 143, 3230);
    lines[1] = line_in(6, 143, 3231);
    acquire(lines[0], 13, INTENT_OWN);
    settle("owned line in way 0");
    board.store(13, lines[0]);
    inject(1, 2, 0);
    acquire(lines[1], 14, INTENT_SHARE);
    settle("line in way 1 with one flipped bit");
    inject(3, 58, 5);
    home.add_snoop(lines[0], 0);
    settle("SnpShared that stores way 0 with one flipped bit");
    corrected++;
    expect_reg(REG_CE_COUNT, 32'(corrected), 32'hFFFF, "CE_COUNT after the faulty way beside an injected store");
    home.add_snoop(lines[1], 1);
    home.add_snoop(lines[0], 1);
    settle("SnpInv of both ways");
    corrected++;
    expect_reg(REG_CE_COUNT, 32'(corrected), 32'hFFFF, "CE_COUNT after SnpInv of both ways");

    // The faulty way is the victim, and its clear counts the correction. The flipped bit is agent 1's presence, so
    // the eviction snoop reaches agent 1 only through the corrected word.
    lines[0] = line_in(7, 144, 3240);
    acquire(lines[0], 1, INTENT_OWN);
    settle("owned line in way 0");
    for (int k = 1; k < 4; k++) begin
      lines[k] = line_in(7, 144, 3240 + k);
      acquire(lines[k], 1 + k, INTENT_SHARE);
    end
    lines[4] = line_in(7, 144, 3244);
    settle("three more lines of the set");
    board.store(1, lines[0]);
    inject(1, 5, 0);
    home.add_snoop(lines[0], 0);
    settle("SnpShared that stores way 0 with one flipped bit");
    expect_reg(REG_CE_COUNT, 32'(corrected), 32'hFFFF, "CE_COUNT after a faulty way was stored");
    board.seen.delete();
    acquire(lines[4], 5, INTENT_SHARE);
    settle("fifth line evicts the faulty way");
    corrected++;
    expect_reg(REG_CE_COUNT, 32'(corrected), 32'hFFFF, "CE_COUNT after the faulty way was evicted");
    if (seen_agents(lines[0]) != 16'h0002 || board.seen.size() != 1)
      model.fail($sformatf("write-back: the eviction in bank 7 snooped agents %b of line %h and %0d snoops in all",
                           seen_agents(lines[0]), lines[0], board.seen.size()));

    // a register reset while a write-back is due leaves the banks alone
    lines[0] = line_in(0, 145, 3250);
    lines[1] = line_in(0, 145, 3251);
    acquire(lines[0], 2, INTENT_SHARE);
    settle("line in way 0");
    inject(1, 0, 17);
    acquire(lines[1], 3, INTENT_SHARE);
    settle("line in way 1 with one flipped bit");
    home.add_snoop(lines[0], 1);
    while (home.plan.size() != 0)
      @(posedge clk);
    cycles(2);
    pulse_reset(0, 1, RESET_NS);
    settle("SnpInv of way 0 across a register reset");
    corrected++;
    expect_reg(REG_CE_COUNT, 32'(corrected), 32'hFFFF, "CE_COUNT after a write-back across a register reset");
    expect_injected("ERR_INJECT after a register reset");
    home.add_snoop(lines[1], 1);
    settle("SnpInv of the written-back way");
    expect_reg(REG_CE_COUNT, 32'(corrected), 32'hFFFF,
               "CE_COUNT after a SnpInv of the way written back across a register reset");
    // Two sets of bank 5, each with a faulty way 1, whose SnpInvs of way 0 reach the bank back to back: both sets
    // wait for a write-back pass at once. The second pass may start only once the first has written, since its
    // read shares the macro's one port with that write; each faulty way is then counted once and keeps its holder.
    lines[0] = line_in(5, 146, 3260);
    lines[1] = line_in(5, 146, 3261);
    lines[2] = line_in(5, 147, 3262);
    lines[3] = line_in(5, 147, 3263);
    acquire(lines[0], 4, INTENT_SHARE);
    acquire(lines[2], 6, INTENT_SHARE);
    settle("lines in way 0 of two sets");
    inject(1, 11, 0);
    acquire(lines[1], 5, INTENT_SHARE);
    settle("line in way 1 of the first set with one flipped bit");
    inject(1, 50, 0);
    acquire(lines[3], 7, INTENT_SHARE);
    settle("line in way 1 of the second set with one flipped bit");
    home.add_snoop(lines[0], 1);
    home.add_snoop(lines[2], 1);
    settle("SnpInvs of way 0 of two faulty sets, back to back");
    corrected += 2;
    expect_reg(REG_CE_COUNT, 32'(corrected), 32'hFFFF, "CE_COUNT after two write-back passes in one bank");
    board.seen.delete();
    home.add_snoop(lines[1], 1);
    home.add_snoop(lines[3], 1);
    settle("SnpInv of both written-back ways");
    expect_reg(REG_CE_COUNT, 32'(corrected), 32'hFFFF, "CE_COUNT after SnpInvs of two written-back ways");
    if (seen_agents(lines[1]) != 16'(1) << 5 || seen_agents(lines[3]) != 16'(1) << 7)
      model.fail($sformatf("write-back: SnpInvs of the written-back ways of bank 5 reached agents %b and %b",
                           seen_agents(lines[1]), seen_agents(lines[3])));
    check_idle("write_back");
  endtask

  // A request that waited behind a live writeback of its line, and behind another request for it, recalls that
  // requester, which answers SnpRspIWb because it writes the line back again. The request must wait for the second
  // writeback before it goes to A. Snoops of a slow sharer hold the entries below, so that the request takes each
  // tracker entry from 1 up in turn.
  task automatic test_second_writeback();
    bit [45:0]  fillers[$];
    bit [45:0]  line;
    bit [31:0]  data;
    bit [127:0] reached;
    int         entries;
    int         answers;
    limit_cycles = 80000;
    wait_link(INIT_MAX);
    board.set_delay(10, 20);
    board.keep_percent  = 100;
    board.store_percent = 0;
    board.keep_seen     = 1;
    board.keep_grants   = 1;
    csr_read(REG_CONFIG, data);
    entries = data[6:0] != 0 ? int'(data[6:0]) : 64;
    for (int i = 0; i < entries - 2; i++) begin
      fillers.push_back(line_in(i % 8, 96 + i / 8, 5100 + i));
      acquire(fillers[i], 15, INTENT_SHARE);
    end
    settle("lines of the slow sharer");
    board.delay_min[15] = 600;
    board.delay_max[15] = 600;

    reached = '0;
    for (int entry = 1; entry < entries; entry++) begin
      line = line_in(entry % 8, 40 + entry, 5000);
      acquire(line, 1, INTENT_OWN);
      settle("owner of the line");
      board.store(1, line);

      // snoops that wait for the slow sharer hold the entries below
      board.seen.delete();
      for (int i = 0; i < entry - 1; i++)
        home.add_snoop(fillers[i], 0);
      for (int waited = 0; waited < 1000 && board.seen.size() < entry - 1; waited++)
        @(posedge clk);

      // the first writeback waits at A while two requests for the line arrive behind it
      home.hold_writeback[line] = 1;
      board.request(1, line, INTENT_WRITEBACK);
      for (int waited = 0; waited < 1000 && !home.line_writeback.exists(line); waited++)
        @(posedge clk);
      board.grants.delete();
      board.request(2, line, INTENT_OWN);
      cycles(20);
      board.request(3, line, INTENT_OWN);
      cycles(20);

      // agent 2 gets the line, stores it and writes it back as agent 3's recall reaches it
      answers = board.answers_wb;
      board.writeback_on_snoop = 1;
      board.hold_writebacks    = 1;
      home.hold_writeback.delete(line);
      for (int waited = 0; waited < 1000 && model.cache_state(line, 2) < CACHE_E; waited++)
        @(posedge clk);
      board.store(2, line);
      for (int waited = 0; waited < 1000 && board.answers_wb == answers; waited++)
        @(posedge clk);
      if (board.answers_wb == answers)
        model.fail($sformatf("second writeback: agent 2 did not answer SnpRspIWb in round %0d", entry));
      cycles(40);
      board.hold_writebacks    = 0;
      board.writeback_on_snoop = 0;
      settle("request behind a second writeback");
      foreach (board.grants[i])
        if (board.grants[i].line == line && board.grants[i].agent == 4'd3)
          reached[board.grants[i].trk[6:0]] = 1;
    end
    if (reached != (128'(1) << entries) - 2)
      model.fail($sformatf("second writeback: requests granted from entries %h, expected 1 to %0d", reached,
                           entries - 1));
    check_idle("second_writeback");
  endtask

  // A RdOwn waits behind another agent's RdOwn of the line, and that agent writes the line back 0 to 10 cycles after
  // its CompAck. The slice takes the WbReq only once its own CompAck has left for A, which is also when the waiting
  // request looks the line up, so some offset puts both in one cycle. The waiting request must go to A after the
  // writeback and be granted in every round.
  task automatic test_writeback_lookup();
    bit [45:0] line;
    int        written;
    int        waited;
    limit_cycles = 60000;
    home.latency_min = 10;
    home.latency_max = 10;
    wait_link(INIT_MAX);
    board.set_delay(10, 20);
    board.ack_delay_min = 3;
    board.ack_delay_max = 3;
    for (int offset = 0; offset <= 10; offset++) begin
      line    = line_in(offset % 8, 140 + offset, 5200);
      written = home.writebacks_done;
      board.wb_data_delay = 15 + offset * 5 / 2;
      board.request(11, line, INTENT_OWN);
      cycles(2);
      board.request(7, line, INTENT_OWN);
      for (waited = 0; waited < 3000 && model.cache_state(line, 11) < CACHE_E; waited++)
        @(posedge clk);
      if (model.cache_state(line, 11) < CACHE_E) begin
        model.fail($sformatf("writeback lookup: RdOwn of agent 11 for line %h was not granted", line));
        break;
      end
      board.store(11, line);

      // WbReq after the agent's CompAck has left board B
      for (waited = 0; waited < 1000 && board.pending.exists(board.key(11, line)); waited++)
        @(posedge clk);
      cycles(offset);
      board.request(11, line, INTENT_WRITEBACK);

      wait_read(line, 7, $sformatf("writeback lookup, WbReq %0d cycles after the CompAck", offset));
      if (model.errors > 0)
        break;
      settle("request behind a writeback of the line");
      if (home.writebacks_done != written + 1)
        model.fail($sformatf("writeback lookup: %0d writebacks of line %h reached A, expected one",
                             home.writebacks_done - written, line));
      check_idle($sformatf("writeback lookup, WbReq %0d cycles after the CompAck", offset));
    end
    board.ack_delay_min = 4;
    board.ack_delay_max = 20;
    board.wb_data_delay = 0;
    home.latency_min    = 6;
    home.latency_max    = 30;
  endtask

  // a silent agent, its timeout, late and stray answers, and the mask
  // snoop to one silent sharer, timed from its launch at port B
  task automatic silent_reply(bit [45:0] line, int agent, bit invalidate, output int found, output longint launched,
                              output longint replied);
    acquire(line, agent, INTENT_SHARE);
    settle("sharer");
    board.drop(agent, line);
    board.dead[agent] = 1;
    board.seen.delete();
    home.replies.delete();
    home.add_snoop(line, invalidate);
    for (int waited = 0; waited < 3000 && home.replies.size() == 0; waited++)
      @(posedge clk);
    found    = home.replies.size() != 0 && home.replies[0].timeout ? 0 : -1;
    launched = board.seen.size() != 0 ? board.seen[0].launched : 0;
    replied  = found == 0 ? home.replies[0].replied_at : 0;
    $display("timeout: reply %0d cycles after the snoop left for the silent agent", replied - launched);
    board.dead[agent] = 0;
    settle("late answer");
  endtask

  task automatic test_timeout();
    bit [45:0] line;
    bit [31:0] data;
    longint    launched;
    longint    replied;
    int        found;
    int        count;
    bit [7:0]  trk;
    bit [45:0] lines[$];
    longint    first_launch[bit [45:0]];
    int        entries;
    int        held;
    int        last;
    int        uses;
    limit_cycles = 150000;
    wait_link(INIT_MAX);
    board.set_delay(10, 40);
    board.keep_percent = 100;
    home.keep_replies  = 1;
    board.keep_seen    = 1;
    csr_write_reg(REG_TIMEOUT, (32'd2 << 16) | 32'd150);
    home.allow_timeout = 1;

    // tracker size from CONFIG, 64 while CONFIG still reads 0
    csr_read(REG_CONFIG, data);
    entries = data[6:0] != 0 ? int'(data[6:0]) : 64;
    if (entries < 16 || entries > 80)
      model.fail($sformatf("CONFIG reads %h, no tracker size from 16 to 80", data));
    $display("timeout: %0d tracker entries", entries);

    // the directory still names an agent that dropped the line and then went silent
    line = line_in(1, 55, 1500);
    acquire(line, 9, INTENT_SHARE);
    acquire(line, 10, INTENT_SHARE);
    settle("sharers");
    board.drop(9, line);
    board.dead[9] = 1;
    board.seen.delete();
    home.replies.delete();
    home.add_snoop(line, 0);
    for (int i = 0; i < 6; i++)
      home.add_snoop(line_in(i, 56, 1510 + i), i % 2);
    found = -1;
    for (int waited = 0; waited < 3000 && found < 0; waited++) begin
      @(posedge clk);
      foreach (home.replies[i])
        if (home.replies[i].line == line)
          found = i;
    end
    if (found < 0)
      model.fail("no reply for the snoop that reached a silent agent");
    else begin
      launched = -1;
      foreach (board.seen[i])
        if (board.seen[i].line == line && board.seen[i].agent == 9)
          launched = board.seen[i].launched;
      replied = home.replies[found].replied_at;
      $display("timeout: reply %0d cycles after the snoop left for the silent agent", replied - launched);
      if (!home.replies[found].timeout || home.replies[found].op != OP_RSP_S)
        model.fail($sformatf("silent agent: reply %s timeout %0d", op_name(VC_RSP, home.replies[found].op),
                             home.replies[found].timeout));
      if (launched < 0 || replied - launched < 600 - 4 || replied - launched > 600 + TIMEOUT_SLACK)
        model.fail($sformatf("silent agent: reply %0d cycles after the snoop, the limit is 600", replied - launched));
    end
    foreach (home.replies[i])
      if (home.replies[i].line != line && home.replies[i].timeout)
        model.fail($sformatf("timeout flag on the reply for line %h", home.replies[i].line));
    expect_reg(REG_STATUS, STATUS_TIMEOUT, STATUS_TIMEOUT | STATUS_LATE, "STATUS timeout");
    expect_timeouts = 1;
    expect_reg(REG_TIMEOUT_COUNT, 32'h1, 32'hFFFF, "TIMEOUT_COUNT");
    expect_reg(REG_OCCUPANCY, 32'h1, 32'h7F, "tracker entry held by the timed-out snoop");

    // the late answer is dropped and frees the entry
    board.dead[9] = 0;
    settle("late answer");
    expect_late = 1;
    expect_reg(REG_LATE_COUNT, 32'h1, 32'hFFFF, "LATE_COUNT after the late answer");
    expect_reg(REG_STATUS, STATUS_LATE, STATUS_LATE, "STATUS late");
    check_idle("after the late answer");

    // an answer naming a reused entry with the wrong generation
    line = line_in(2, 57, 1520);
    acquire(line, 2, INTENT_SHARE);
    settle("sharer");
    for (int round = 0; round < 3; round++) begin
      board.delay_min[2] = 300;
      board.delay_max[2] = 300;
      home.add_snoop(line, 0);
      while (board.snoops.size() == 0)
        @(posedge clk);
      trk = board.snoops[0].trk;
      board.stray(2, line, trk ^ 8'h80);
      settle("answer with the wrong generation");
    end
    board.delay_min[2] = 10;
    board.delay_max[2] = 40;
    expect_late = 4;
    expect_reg(REG_LATE_COUNT, 32'h4, 32'hFFFF, "LATE_COUNT after answers of the wrong generation");

    // an answer naming an idle entry
    board.stray(5, line, 8'h05);
    board.stray(6, line, 8'h83);
    settle("answers to idle entries");
    expect_late = 6;
    expect_reg(REG_LATE_COUNT, 32'h6, 32'hFFFF, "LATE_COUNT after answers to idle entries");

    // timeout while a request settles among B agents
    line = line_in(3, 58, 1530);
    acquire(line, 11, INTENT_SHARE);
    settle("sharer");
    board.drop(11, line);
    board.dead[11] = 1;
    acquire(line, 12, INTENT_OWN);
    for (int waited = 0; waited < 3000 && model.cache_state(line, 12) < CACHE_E; waited++)
      @(posedge clk);
    if (model.cache_state(line, 12) < CACHE_E)
      model.fail("request past a silent agent did not complete");
    cycles(100);
    expect_timeouts = 2;
    expect_reg(REG_TIMEOUT_COUNT, 32'h2, 32'hFFFF, "TIMEOUT_COUNT after the request");
    board.dead[11] = 0;
    settle("late answer to the request");
    expect_late = 7;
    expect_reg(REG_LATE_COUNT, 32'h7, 32'hFFFF, "LATE_COUNT after the late answer to the request");

    // the mask keeps snoops away from a silent agent
    line = line_in(4, 59, 1540);
    acquire(line, 13, INTENT_SHARE);
    settle("sharer");
    board.drop(13, line);
    board.dead[13] = 1;
    set_mask(16'hDFFF);
    home.replies.delete();
    home.add_snoop(line, 1);
    settle("snoop with the silent agent masked");
    if (home.replies.size() != 1 || home.replies[0].timeout || home.replies[0].replied_at - home.replies[0].sent > 100)
      model.fail("masked silent agent: snoop reply late or with timeout");
    board.dead[13] = 0;
    set_mask(16'hFFFF);

    // expiry within one tick of the limit
    for (int k = 0; k < 3; k++) begin
      int prescale;
      int ticks;
      prescale = k == 0 ? 0 : (k == 1 ? 3 : 5);
      ticks    = k == 0 ? 120 : (k == 1 ? 40 : 9);
      csr_write_reg(REG_TIMEOUT, (32'(prescale) << 16) | 32'(ticks));
      line = line_in(6, 60 + k, 1550 + k);
      silent_reply(line, 14, k % 2, found, launched, replied);
      if (found < 0 || replied - launched < (ticks - 1) << prescale ||
          replied - launched > (ticks << prescale) + TIMEOUT_SLACK)
        model.fail($sformatf("silent agent: reply %0d cycles after the snoop, the limit is %0d ticks of %0d cycles",
                             replied - launched, ticks, 1 << prescale));
      expect_timeouts++;
      expect_late++;
    end
    expect_reg(REG_TIMEOUT_COUNT, 32'(expect_timeouts), 32'hFFFF, "TIMEOUT_COUNT after timed expiries");
    expect_reg(REG_LATE_COUNT, 32'(expect_late), 32'hFFFF, "LATE_COUNT after timed expiries");

    // every tracker entry timed out at once
    csr_write_reg(REG_TIMEOUT, 32'd300);
    home.writeback_tags = 0;
    board.store_percent = 0;
    for (int round = 0; round < 2; round++) begin
      // owned snoops also hold a slot each
      held = round == 0 && entries > TAGS ? TAGS : entries;
      lines.delete();
      for (int i = 0; i < held; i++) begin
        lines.push_back(46'h20_0000 + 46'(round * 128 + i));
        acquire(lines[i], 9, round == 0 ? INTENT_OWN : INTENT_SHARE);
        if (round == 1)
          acquire(lines[i], 10, INTENT_SHARE);
      end
      settle("lines of an agent that falls silent");
      foreach (lines[i])
        if (round == 0)
          board.lose(9, lines[i], i % 2);
        else
          board.drop(9, lines[i]);
      board.dead[9] = 1;
      home.replies.delete();
      board.seen.delete();
      foreach (lines[i]) begin
        home.add_snoop(lines[i], round == 0 && i % 2);
        cycles(round == 0 ? 2 : 0);
      end
      for (int waited = 0; waited < 3000 && home.replies.size() < held; waited++)
        @(posedge clk);
      first_launch.delete();
      foreach (board.seen[i])
        if (!first_launch.exists(board.seen[i].line) || board.seen[i].launched < first_launch[board.seen[i].line])
          first_launch[board.seen[i].line] = board.seen[i].launched;
      count = 0;
      foreach (home.replies[i])
        if (home.replies[i].timeout && home.replies[i].op == (round == 0 ? OP_RSP_I : OP_RSP_S) &&
            first_launch.exists(home.replies[i].line) &&
            home.replies[i].replied_at - first_launch[home.replies[i].line] >= 300 &&
            home.replies[i].replied_at - first_launch[home.replies[i].line] <= 300 + TIMEOUT_SLACK)
          count++;
      if (count != held)
        model.fail($sformatf("full tracker of silent snoops: %0d of %0d replies carry timeout 300 cycles after their first snoop",
                             count, held));
      expect_timeouts += held;
      expect_reg(REG_TIMEOUT_COUNT, 32'(expect_timeouts), 32'hFFFF, "TIMEOUT_COUNT after a full tracker timed out");
      expect_reg(REG_OCCUPANCY, {9'h0, 7'(round == 0 ? held : 0), 8'h0, 8'(held)}, 32'hFFFF_FFFF,
                 "entries and slots held by timed-out snoops");
      board.dead[9] = 0;
      settle("late answers of every entry");
      expect_late += held;
      check_idle("after the late answers of every entry");
    end
    home.writeback_tags = 8;
    board.store_percent = 40;

    // a request in an entry whose snoop left a timer deadline behind must not time out while it waits for A
    csr_write_reg(REG_TIMEOUT, 32'd300);
    board.set_delay(100, 100);
    lines.delete();
    for (int i = 0; i < entries - 8; i++) begin
      lines.push_back(46'h22_0000 + 46'(i));
      acquire(lines[i], i % AGENTS, INTENT_SHARE);
    end
    settle("sharers");
    home.latency_min = 400;
    home.latency_max = 400;
    count = home.snoops_done;
    foreach (lines[i])
      home.add_snoop(lines[i], 0);
    for (int waited = 0; waited < 1000 && home.snoops_done < count + entries - 8; waited++)
      @(posedge clk);
    for (int i = 0; i < entries - 8; i++)
      acquire(46'h23_0000 + 46'(i), i % AGENTS, INTENT_SHARE);
    settle("requests waiting for A in reused entries");
    home.latency_min = 6;
    home.latency_max = 30;
    board.set_delay(10, 40);
    expect_reg(REG_TIMEOUT_COUNT, 32'(expect_timeouts), 32'hFFFF, "TIMEOUT_COUNT after requests in reused entries");

    // eviction past a silent agent
    csr_write_reg(REG_TIMEOUT, 32'd150);
    board.store_percent = 0;
    for (int round = 0; round < 2; round++) begin
      for (int w = 0; w < 4; w++)
        acquire(line_in(5, 70 + round, 1560 + w), 9, round == 0 ? INTENT_SHARE : INTENT_OWN);
      settle("set held by an agent that falls silent");
      for (int w = 0; w < 4; w++)
        if (round == 0)
          board.drop(9, line_in(5, 70 + round, 1560 + w));
        else
          board.lose(9, line_in(5, 70 + round, 1560 + w));
      board.dead[9] = 1;
      line = line_in(5, 70 + round, 1564);
      board.seen.delete();
      acquire(line, 2, INTENT_SHARE);
      found = -1;
      for (int waited = 0; waited < 1000 && found < 0; waited++) begin
        @(posedge clk);
        foreach (board.seen[i])
          if (board.seen[i].trk[6:0] >= 112)
            found = i;
      end
      if (found < 0)
        model.fail("no eviction when a fifth line entered a set held by a silent agent");
      else begin
        // snoop of the victim waits for the eviction
        launched = board.seen[found].launched;
        home.replies.delete();
        home.add_snoop(board.seen[found].line, 0);
        while (home.replies.size() == 0 && cycle - launched < 2000)
          @(posedge clk);
        replied = home.replies.size() != 0 ? home.replies[0].replied_at : cycle;
        if (replied - launched < 150 || replied - launched > 150 + 60)
          model.fail($sformatf("eviction past a silent agent: snoop of the victim answered %0d cycles after the eviction snoop, the limit is 150",
                               replied - launched));
      end
      while (model.cache_state(line, 2) == CACHE_I && cycle - launched < 2000)
        @(posedge clk);
      cycles(40);
      expect_timeouts++;
      expect_reg(REG_TIMEOUT_COUNT, 32'(expect_timeouts), 32'hFFFF, "TIMEOUT_COUNT after an eviction timed out");
      expect_reg(REG_OCCUPANCY, {9'h0, 7'(round), 3'h0, 5'h1, 8'h0}, 32'hFFFF_FFFF,
                 "writeback buffer entry held by the timed-out eviction");
      board.dead[9] = 0;
      settle("late answer to the eviction");
      expect_late++;
      check_idle("after the late answer to the eviction");
    end
    board.store_percent = 40;

    // late data of a timed-out snoop arrives while snoops of 80 owned lines cycle through the slots
    // Above 16 entries the live snoops queue their data on both links for up to about three cycles a snoop, so the
    // limit grows with the entries to keep their answers in time.
    csr_write_reg(REG_TIMEOUT, entries > 16 ? 32'(200 + 4 * entries) : 32'd200);
    board.store_percent = 0;
    line = 46'h24_0000;
    acquire(line, 9, INTENT_OWN);
    lines.delete();
    for (int i = 0; i < 80; i++) begin
      lines.push_back(46'h24_0100 + 46'(i));
      acquire(lines[i], 1 + i % 8, INTENT_OWN);
    end
    settle("owners");
    foreach (lines[i])
      board.store(1 + i % 8, lines[i]);
    board.lose(9, line);
    board.dead[9] = 1;
    home.replies.delete();
    home.add_snoop(line, 1);
    for (int waited = 0; waited < 2000 && home.replies.size() == 0; waited++)
      @(posedge clk);
    if (home.replies.size() == 0 || !home.replies[0].timeout)
      model.fail("silent owner: no reply with timeout");
    expect_timeouts++;
    expect_reg(REG_OCCUPANCY, {9'h0, 7'd1, 8'h0, 8'd1}, 32'hFFFF_FFFF,
               "entry and slot held by the timed-out snoop of an owned line");
    board.set_delay(100, 140);
    count = home.snoops_done;
    foreach (lines[i])
      home.add_snoop(lines[i], i % 2);
    for (int waited = 0; waited < 5000 && home.snoops_done < count + 40; waited++)
      @(posedge clk);
    board.dead[9] = 0;
    settle("late data among snoops that reuse the slots");
    expect_late++;
    expect_reg(REG_LATE_COUNT, 32'(expect_late), 32'hFFFF, "LATE_COUNT after late data among reused slots");
    check_idle("after late data among reused slots");
    board.set_delay(10, 40);
    board.store_percent = 40;

    // Late answers of 60 timed-out snoops of owned lines come without their data, so their slots wait for it. Snoops
    // of live owners then run through the last free slots.
    csr_write_reg(REG_TIMEOUT, 32'd200);
    board.store_percent = 0;
    home.writeback_tags = 0;
    lines.delete();
    for (int i = 0; i < 60; i++) begin
      lines.push_back(46'h26_0000 + 46'(i));
      acquire(lines[i], 9, INTENT_OWN);
    end
    for (int i = 0; i < 8; i++)
      acquire(46'h26_0100 + 46'(i), 3 + i % 2, INTENT_OWN);
    settle("owners");
    foreach (lines[i])
      board.lose(9, lines[i]);
    board.withhold_lost = 1;
    for (int first = 0; first < 60; first += entries) begin
      last = first + entries < 60 ? first + entries : 60;
      board.dead[9] = 1;
      home.replies.delete();
      for (int i = first; i < last; i++)
        home.add_snoop(lines[i], i % 2);
      for (int waited = 0; waited < 3000 && home.replies.size() < last - first; waited++)
        @(posedge clk);
      board.dead[9] = 0;
      settle("late answers without their data");
      expect_timeouts += last - first;
      expect_late += last - first;
    end
    expect_reg(REG_OCCUPANCY, {9'h0, 7'd60, 16'h0}, 32'h007F_0000, "B-to-A slots that wait for late data");
    uses = 0;
    for (int i = 0; i < 8; i++) begin
      board.store(3 + i % 2, 46'h26_0100 + 46'(i));
      board.seen.delete();
      home.add_snoop(46'h26_0100 + 46'(i), i % 2);
      settle("snoop of a live owner beside slots that wait for late data");
      foreach (board.seen[j])
        if (board.seen[j].tag == 6'd60)
          uses++;
    end
    if (uses < 2)
      model.fail($sformatf("slot 60 named by %0d snoops of live owners, expected at least 2", uses));
    board.withhold_lost = 0;
    board.release_withheld();
    settle("late data into the slots that wait for it");
    check_idle("after late data into the slots that wait for it");
    home.writeback_tags = 8;
    board.store_percent = 40;

    // one entry reused across timeouts, with an answer of the other generation each time
    csr_write_reg(REG_TIMEOUT, 32'd120);
    found = -1;
    count = 0;
    for (int round = 0; round < 4; round++) begin
      line = line_in(7, 80 + round, 1600);
      acquire(line, 11, INTENT_SHARE);
      settle("sharer");
      board.drop(11, line);
      board.dead[11] = 1;
      board.seen.delete();
      home.replies.delete();
      home.add_snoop(line, round % 2);
      for (int waited = 0; waited < 1000 && board.seen.size() == 0; waited++)
        @(posedge clk);
      trk = board.seen.size() != 0 ? board.seen[0].trk : 8'h7F;
      board.stray(11, line, trk ^ 8'h80);
      expect_late++;
      if (found >= 0 && trk[6:0] == 7'(found))
        count++;
      for (int waited = 0; waited < 2000 && home.replies.size() == 0; waited++)
        @(posedge clk);
      if (home.replies.size() == 0 || !home.replies[0].timeout)
        model.fail($sformatf("reused entry %0d: the snoop was completed without a timeout", trk[6:0]));
      expect_timeouts++;
      board.dead[11] = 0;
      settle("late answer to the reused entry");
      expect_late++;
      expect_reg(REG_LATE_COUNT, 32'(expect_late), 32'hFFFF, "LATE_COUNT after a timeout of a reused entry");
      found = int'(trk[6:0]);
    end
    $display("timeout: entry reused %0d times after a timeout", count);
    if (count < 3)
      model.fail($sformatf("timed-out entries: the same index was reused %0d times, expected 3", count));
    expect_reg(REG_TIMEOUT_COUNT, 32'(expect_timeouts), 32'hFFFF, "TIMEOUT_COUNT after reused entries");

    // counters clear by a write, flags by writing 1
    csr_write_reg(REG_TIMEOUT_COUNT, 32'h0);
    csr_write_reg(REG_LATE_COUNT, 32'h0);
    csr_write_reg(REG_STATUS, STATUS_TIMEOUT | STATUS_LATE);
    expect_reg(REG_TIMEOUT_COUNT, 32'h0, 32'hFFFF, "TIMEOUT_COUNT after a write");
    expect_reg(REG_LATE_COUNT, 32'h0, 32'hFFFF, "LATE_COUNT after a write");
    expect_reg(REG_STATUS, 32'h0, STATUS_TIMEOUT | STATUS_LATE, "STATUS after writing 1");
    expect_timeouts = 0;
    expect_late     = 0;
    check_idle("timeout");
  endtask

  task automatic pause_traffic();
    board.traffic_percent = 0;
    home.snoop_percent    = 0;
    while (board.intents.size() != 0 || home.plan.size() != 0)
      @(posedge clk);
  endtask

  task automatic start_traffic(int b_percent, int a_percent);
    board.traffic_percent = b_percent;
    home.snoop_percent    = a_percent;
  endtask

  // register accesses in the middle of traffic
  task automatic test_registers();
    bit [45:0] pool[$];
    bit [31:0] data;
    bit [31:0] value;
    limit_cycles = 200000;
    wait_link(INIT_MAX);
    for (int i = 0; i < 40; i++)
      pool.push_back(line_in(i % 8, 30 + i % 5, 1600 + i / 8));
    board.pool   = pool;
    home.pool    = pool;
    board.active = 16'h7FFF;
    board.set_delay(10, 150);
    start_traffic(25, 10);
    for (int round = 0; round < 60; round++) begin
      case (model.random.below(9))
        0: expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during traffic");
        1: check_kept_values("during traffic");
        2: begin
          value = {12'h0, 4'(model.random.range(5, 9)), 16'(model.random.range(256, 65535))};
          csr_write_reg(REG_TIMEOUT, value);
          expect_reg(REG_TIMEOUT, value, 32'hF_FFFF, "TIMEOUT during traffic");
        end
        3: set_mask(shadow_mask[15] ? 16'h7FFF : 16'hFFFF);
        4: begin
          csr_read(REG_OCCUPANCY, data);
          if (data[6:0] > 80 || data[12:8] > 16 || data[22:16] > 64 || data[31:23] != 0 || data[15:13] != 0 ||
              data[7] != 0)
            model.fail($sformatf("OCCUPANCY reads %h during traffic", data));
        end
        5: begin
          csr_read(REG_STATUS, data);
          if (!data[0] || (data & (STATUS_TIMEOUT | STATUS_LATE | STATUS_UNCORRECTABLE | STATUS_CORRECTED)) != 0)
            model.fail($sformatf("STATUS reads %h during traffic", data));
        end
        6: begin
          csr_write_reg(REG_HASH_SEL, 32'h1);
          expect_reg(REG_HASH_SEL, 32'h0, 32'h3, "HASH_SEL written while enabled");
          expect_reg(REG_STATUS, STATUS_HASH_REJECTED, STATUS_HASH_REJECTED, "hash_rejected");
          csr_write_reg(REG_SWEEP, 32'h1);
          expect_reg(REG_STATUS, STATUS_SWEEP_REJECTED, STATUS_SWEEP_REJECTED, "sweep_rejected");
          csr_write_reg(REG_STATUS, STATUS_HASH_REJECTED | STATUS_SWEEP_REJECTED);
        end
        7: begin
          expect_reg(12'h03C + 12'(4 * model.random.below(900)), 32'h0, 32'hFFFF_FFFF, "unused address");
          // mode 0, so that nothing is injected into the traffic, and random bits in the unused fields
          value = (32'(model.random.next()) & ~(INJECT_FIELDS | 32'h3))
                | inject_value(0, model.random.range(1, 63), model.random.range(1, 63));
          csr_write_reg(REG_ERR_INJECT, value);
          expect_reg(REG_ERR_INJECT, value & INJECT_FIELDS, 32'hFFFF_FFFF, "ERR_INJECT positions without a mode");
        end
        default: begin
          // disable: no new transaction, and those in flight finish
          pause_traffic();
          csr_write_reg(REG_CTRL, 32'h0);
          hold_credit_check = 1;
          expect_reg(REG_CTRL, 32'h0, 32'h1, "CTRL disabled");
          settle("transactions in flight while disabled");
          cycles(100);
          hold_credit_check = 0;
          csr_write_reg(REG_CTRL, 32'h1);
          check_idle("after enable returns");
          start_traffic(25, 10);
        end
      endcase
      cycles(model.random.range(20, 300));
    end
    pause_traffic();
    settle("register traffic");
    check_idle("registers");
  endtask

  // each reset alone and both together in the middle of traffic
  task automatic test_resets();
    bit [45:0] pool[$];
    bit [31:0] data;
    int        kind;
    bit        core;
    bit        front;
    bit        done;
    bit        first;
    bit [31:0] value;
    longint    released_at;
    bit [45:0] line;
    limit_cycles = 250000;
    wait_link(INIT_MAX);
    for (int i = 0; i < 48; i++)
      pool.push_back(line_in(i % 8, 70 + i % 6, 1700 + i / 8));
    board.pool = pool;
    home.pool  = pool;
    board.set_delay(10, 200);
    for (int round = 0; round < 12; round++) begin
      kind  = round % 3;
      core  = kind != 1;
      front = kind != 0;
      first = round >= 9;
      csr_write_reg(REG_TIMEOUT, 32'h0007_1234 + 32'(round));
      csr_write_reg(REG_AGENT_MASK, 32'hFFFF);
      start_traffic(25, 10);
      fork
        if (kind == 1)
          inject(0, 4 * round + 3, 60 - round);
        cycles(model.random.range(300, 2500));
      join

      // An injection armed before a core reset may meet a write-back pass in flight, and the reset clears the
      // positions with it. A register reset alone keeps them.
      if (kind == 0)
        inject(round % 2 ? 3 : 1, 5 * round + 7, 63 - round);

      // a register read in flight when the reset comes, except in the last rounds
      done = 0;
      if (!first) fork
        begin
          bit [31:0] id;
          csr_read(REG_ID, id);
          if (id != ID_VALUE)
            model.fail($sformatf("ID read across a reset returns %h", id));
          done = 1;
        end
      join_none
      cycles(model.random.range(0, 60));
      #(0.05 + 0.01 * model.random.below(70));
      if (core) begin
        home.snoop_percent    = 0;
        board.traffic_percent = 0;
      end
      pulse_reset(core, front, RESET_NS);
      released_at = csr_cycle;

      // Raise the request at the first clk_csr edge after the pin rises, while the synchronizers still hold the
      // reset, so that the slice must keep it until both ends are released.
      if (first) begin
        value = 32'h0007_2345 + 32'(round);
        fork
          begin
            csr_write_reg(REG_TIMEOUT, value);
            expect_reg(REG_TIMEOUT, value, 32'hFFFF_FFFF, "TIMEOUT written in the first cycle after a reset");
            done = 1;
          end
        join_none
        while (csr_req !== 1'b1)
          @(posedge clk);
        if (csr_cycle != released_at + 1)
          model.fail("register access after a reset did not start in the first clk_csr cycle");
      end
      if (core) begin
        // first accesses after the core reset
        line = line_in(round % 8, 90, 1800 + round);
        home.add_snoop(line, round % 2);
        board.request(round, line_in(round % 8, 91, 1800 + round), INTENT_SHARE);
        home.keep_replies = 1;
        home.replies.delete();
        wait_link(INIT_MAX);
        cycles(40);
        if (home.replies.size() == 0 || home.replies[0].sent != home.snoop_credit_at)
          model.fail("first snoop after the core reset did not go out in the cycle after its credit");
        if (board.first_request_at != board.request_credit_at)
          model.fail("first request after the core reset did not go out in the cycle after its credit");
        home.keep_replies = 0;
      end else if (!first) begin
        // a register access right after the register reset, once the read in flight is served
        expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID right after the register reset");
      end
      while (!done)
        @(posedge clk);
      if (core) begin
        if (!first)
          expect_reg(REG_TIMEOUT, TIMEOUT_RESET, 32'hFFFF_FFFF, "TIMEOUT after a core reset");
        expect_reg(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after a core reset");
        expect_reg(REG_CE_COUNT, 32'h0, 32'hFFFF, "CE_COUNT after a core reset");
        expect_reg(REG_STATUS, STATUS_INIT_DONE, STATUS_INIT_DONE | STATUS_TIMEOUT | STATUS_LATE |
                   STATUS_UNCORRECTABLE | STATUS_CORRECTED, "STATUS after a core reset");
        expect_reg(REG_AGENT_MASK, 32'hFFFF, 32'hFFFF_FFFF, "AGENT_MASK after a core reset");
        expect_reg(REG_HASH_SEL, 32'h0, 32'hFFFF_FFFF, "HASH_SEL after a core reset");
        expect_reg(REG_SWEEP, 32'h0, 32'hFFFF_FFFF, "SWEEP after a core reset");
        expect_reg(REG_UE_INFO, 32'h0, 32'hFFFF_FFFF, "UE_INFO after a core reset");
        expect_reg(REG_TIMEOUT_COUNT, 32'h0, 32'hFFFF_FFFF, "TIMEOUT_COUNT after a core reset");
        expect_reg(REG_LATE_COUNT, 32'h0, 32'hFFFF_FFFF, "LATE_COUNT after a core reset");
        expect_reg(REG_ERR_INJECT, 32'h0, 32'hFFFF_FFFF, "ERR_INJECT after a core reset");
      end else
        check_kept_values("after the register reset");
      fork
        if (kind == 1)
          expect_reg(REG_ERR_INJECT, shadow_inject, 32'hFFFF_FFFF, "ERR_INJECT positions after the register reset");
        cycles(model.random.range(100, 800));
      join
    end
    pause_traffic();
    settle("traffic after the resets");
    check_idle("resets");

    // One RSP credit from A before the slice's first credit, N cycles after rst_n rises or -N cycles after it
    // falls. With a grant of two, a third reply before A returns another credit fails the run.
    if ($value$plusargs("early_credit=%d", early_credit)) begin
      home.grant = '{16, 16, 2, 16};
      early_credit_on = 1;
      pulse_reset(1, 0, RESET_NS);
      wait_link(INIT_MAX);
      early_credit_on = 0;
      cycles(8);
      home.hold[VC_RSP] = 1;
      home.keep_replies = 1;
      home.replies.delete();
      for (int i = 0; i < 3; i++)
        home.add_snoop(line_in(i, 95, 1900 + i), 0);
      cycles(300);
      $display("resets: credit pulse %0d cycles from the reset edge, %0d of 3 replies sent on 2 RSP credits",
               early_credit, home.replies.size());
      home.hold[VC_RSP] = 0;
      home.keep_replies = 0;
      settle("replies after the early credit");
      home.grant = '{16, 16, 16, 16};
    end
  endtask

  // resets in every cycle of a register transfer between the clocks
  task automatic test_reset_sweep();
    bit [31:0] data;
    longint    started;
    int        length;
    int        step;
    bit        core;
    bit        front;
    bit        done;
    realtime   released;
    realtime   acked;
    bit [31:0] value;
    bit [31:0] expected;
    limit_cycles = 400000;
    wait_link(INIT_MAX);
    if (!$value$plusargs("step=%d", step))
      step = 1;

    // length of one transfer in clk cycles
    fork
      csr_write_reg(REG_TIMEOUT, 32'h5_0000);
    join_none
    while (csr_req !== 1'b1)
      @(posedge clk);
    started = cycle;
    while (csr_req === 1'b1)
      @(posedge clk);
    length = int'(cycle - started);
    $display("reset sweep: a register write takes %0d clk cycles", length);

    for (int kind = 0; kind < 3; kind++) begin
      core  = kind != 0;
      front = kind != 1;
      for (int offset = 0; offset <= length + 6; offset += step) begin
        value = 32'h5_0000 + 32'(offset * 4 + kind);
        done  = 0;
        fork
          begin
            bit [31:0] unused;
            csr_access(1, REG_TIMEOUT, value, unused);
            acked = csr_acked_at;
            done  = 1;
          end
        join_none
        while (csr_req !== 1'b1)
          @(posedge clk);
        cycles(offset);
        #(0.11 + 0.05 * model.random.below(11));
        pulse_reset(core, front, RESET_NS);
        released = $realtime;
        while (!done)
          @(posedge clk);
        if (core)
          wait_link(INIT_MAX);
        // a write acknowledged before the reset may be lost with the core registers; one still held is served after
        expected = (core && acked < released) ? TIMEOUT_RESET : value;
        shadow_timeout = expected;
        expect_reg(REG_TIMEOUT, expected, 32'hF_FFFF, $sformatf("TIMEOUT after reset %0d at offset %0d", kind,
                                                                offset));
        if (offset % 4 == 0) begin
          done = 0;
          fork
            begin
              bit [31:0] id;
              csr_read(REG_ID, id);
              if (id != ID_VALUE)
                model.fail($sformatf("ID read across reset %0d returns %h", kind, id));
              done = 1;
            end
          join_none
          while (csr_req !== 1'b1)
            @(posedge clk);
          cycles(offset / 2);
          pulse_reset(core, front, RESET_NS);
          while (!done)
            @(posedge clk);
          if (core)
            wait_link(INIT_MAX);
        end
      end
    end
    check_idle("reset sweep");
  endtask

  // random traffic with contention on few sets
  // events that meet a writeback in one cycle: the owner's answer to A's snoop, and requests for the line
  task automatic test_races();
    bit [45:0] line;
    bit [45:0] incoming;
    int        owner;
    int        bank;
    int        set;
    int        gap;
    longint    due;
    longint    wb_at;
    longint    answer_at;
    int        evictions;
    bit [15:0] covered;
    limit_cycles     = 400000;
    home.latency_min = 10;
    home.latency_max = 10;
    wait_link(INIT_MAX);

    // The owner's WbReq is held on board B and released from 8 cycles before its SnpRspIWb to 7 after it. A
    // WbReq one cycle ahead of the answer links at E1 in the cycle the answer arrives, and the reply to A must
    // still wait for the writeback data.
    covered = '0;
    for (int round = 0; round < 32; round++) begin
      line  = line_in(round % 8, 60 + round, 5000);
      owner = round % AGENTS;
      board.delay_min[owner] = 40;
      board.delay_max[owner] = 40;
      acquire(line, owner, INTENT_OWN);
      settle("owner");
      board.store(owner, line);
      board.hold_writebacks = 1;
      board.request(owner, line, INTENT_WRITEBACK);
      for (int waited = 0; waited < 1000 && board.held.size() == 0; waited++)
        @(posedge clk);
      home.add_snoop(line, round >= 16);
      for (int waited = 0; waited < 1000 && board.snoops.size() == 0; waited++)
        @(posedge clk);
      if (board.snoops.size() == 0) begin
        model.fail($sformatf("races: snoop of line %h did not reach its owner", line));
        break;
      end
      due       = board.snoops[0].due;
      wb_at     = -1;
      answer_at = -1;
      for (int waited = 0; waited < 400 && (wb_at < 0 || answer_at < 0); waited++) begin
        if (board.now >= due - 8 + round % 16)
          board.hold_writebacks = 0;
        @(posedge clk);
        if (wb_at < 0 && board.held.size() == 0)
          wb_at = board.now;
        if (answer_at < 0 && board.snoops.size() == 0)
          answer_at = board.now;
      end
      board.hold_writebacks = 0;
      gap = int'(answer_at - wb_at);
      if (gap >= -4 && gap < 12)
        covered[gap + 4] = 1;
      settle("writeback around the owner's answer");
    end
    if (board.answers_wb < 32)
      model.fail($sformatf("races: %0d of 32 snoops answered SnpRspIWb", board.answers_wb));
    // one flit leaves board B in a cycle, so the two never leave together
    if ((covered & 16'h00EC) != 16'h00EC)
      model.fail($sformatf("races: SnpRspIWb 4 cycles before to 11 after its WbReq covered as %b", covered));
    $display("races: SnpRspIWb 4 cycles before to 11 after its WbReq at port B covered as %b", covered);
    board.set_delay(20, 20);

    // A request for a line whose owner writes it back arrives in every cycle from the WbReq to well after the
    // writeback entry is released, and must wait for the writeback or see its line settled.
    for (int offset = 0; offset < 96; offset++) begin
      line  = line_in(offset % 8, 110 + offset / 8, 5100 + offset);
      owner = offset % 8;
      acquire(line, owner, INTENT_OWN);
      settle("owner");
      board.store(owner, line);
      board.request(owner, line, INTENT_WRITEBACK);
      for (int waited = 0; waited < 1000 && !board.writeback_open(owner, line); waited++)
        @(posedge clk);
      cycles(offset);
      board.request(8 + offset % 8, line, offset % 2 ? INTENT_OWN : INTENT_SHARE);
      settle("request around the release of a writeback");
    end

    // A request for a victim arrives in every cycle from the lookup that evicts it to well after the eviction
    // is released. Requests held at A pin the other three ways of the set.
    for (int offset = 0; offset < 64; offset++) begin
      bank     = offset % 8;
      set      = 130 + offset / 8;
      line     = line_in(bank, set, 5300);
      incoming = line_in(bank, set, 5304);
      acquire(line, 1, INTENT_SHARE);
      for (int w = 1; w < 4; w++)
        acquire(line_in(bank, set, 5300 + w), 1 + w, INTENT_SHARE);
      settle("full set");
      for (int w = 1; w < 4; w++) begin
        home.hold_line[line_in(bank, set, 5300 + w)] = 1;
        acquire(line_in(bank, set, 5300 + w), 5 + w, INTENT_SHARE);
      end
      for (int w = 1; w < 4; w++)
        wait_at_home(line_in(bank, set, 5300 + w), "request held at A");
      evictions = board.evictions;
      board.request(9, incoming, INTENT_SHARE);
      for (int waited = 0; waited < 1000 && !board.pending.exists(board.key(9, incoming)); waited++)
        @(posedge clk);
      cycles(offset);
      board.request(12 + offset % 4, line, offset % 2 ? INTENT_OWN : INTENT_SHARE);
      wait_read(incoming, 9, "request that evicts a line");
      for (int w = 1; w < 4; w++)
        home.hold_line.delete(line_in(bank, set, 5300 + w));
      settle("request around the release of an eviction");
      if (board.evictions == evictions)
        model.fail($sformatf("races: line %h was not evicted from full set %0d of bank %0d", line, set, bank));
    end

    $display("races: %0d answers SnpRspIWb, %0d eviction snoops", board.answers_wb, board.evictions);
    check_idle("races");
  endtask

  // The slice has no RSP credit toward A while a snoop from A is answered, so its reply waits at port A. A request
  // from B for the line arrives just behind the snoop, and must reach A only after the reply has left.
  task automatic test_reply_first();
    bit [45:0] line;
    int        owner;
    int        requester;
    int        spare;
    int        waited;
    limit_cycles = 20000;
    home.latency_min = 10;
    home.latency_max = 10;
    wait_link(INIT_MAX);
    board.set_delay(10, 20);
    for (int round = 0; round < 3; round++) begin
      line      = line_in(round + 3, 236 + round, 7000);
      owner     = 4 + round;
      requester = 14 - round;
      acquire(line, owner, round == 2 ? INTENT_SHARE : INTENT_OWN);
      if (round == 2)
        acquire(line, owner + 4, INTENT_SHARE);
      settle("holders of the line");
      board.store(owner, line);

      // misses spend every RSP credit, and A returns none
      home.hold[VC_RSP] = 1;
      cycles(4);
      spare = home.given[VC_RSP];
      for (int k = 0; k < spare; k++)
        home.add_snoop(line_in(k % 8, 244 + round, 7010 + k), 0);
      for (waited = 0; waited < 2000 && (home.given[VC_RSP] != 0 || home.plan.size() != 0 || home.snoops.size() != 0);
           waited++)
        @(posedge clk);
      if (home.given[VC_RSP] != 0)
        model.fail($sformatf("reply first: the slice still holds %0d RSP credits toward A", home.given[VC_RSP]));

      // snoop, then the request two cycles behind it
      home.replies_before_requests = 1;
      home.add_snoop(line, round != 1);
      for (waited = 0; waited < 1000 && !home.line_snoop.exists(line); waited++)
        @(posedge clk);
      cycles(2);
      board.request(requester, line, round == 1 ? INTENT_SHARE : INTENT_OWN);
      cycles(200);
      // The snoop leaves A's table once replied. A missing key is not read, since reading adds it and
      // the simulator may evaluate both operands of a logical operator.
      if (!home.line_snoop.exists(line))
        model.fail($sformatf("reply first: reply for line %h did not wait for an RSP credit", line));
      else if (home.snoops[home.line_snoop[line]].replied)
        model.fail($sformatf("reply first: reply for line %h did not wait for an RSP credit", line));
      home.hold[VC_RSP] = 0;
      settle("request behind a reply that waited for a credit");
      wait_read(line, requester, "reply first");
      home.replies_before_requests = 0;
    end
    check_idle("reply first");
  endtask

  // Requests from B fill their share of the tracker, held at A, and a request for the line waits in B's REQ queue
  // when A's snoop of the line passes it. The slice has no RSP credit toward A, and a CompAck waits in front of the
  // snoop's reply. A then returns one credit, so that the CompAck frees an entry for the waiting request, after the
  // snoop's reply was queued (round 0) or while the snoop still waits for its owner (round 1). The request must
  // reach A only after the reply has left port A.
  task automatic test_reply_first_queued();
    bit [45:0] fillers[$];
    bit [45:0] line;
    bit [31:0] data;
    bit [31:0] occupancy;
    int        entries;
    int        owner;
    int        requester;
    int        spare;
    int        waited;
    limit_cycles = 20000;
    home.latency_min = 10;
    home.latency_max = 10;
    wait_link(INIT_MAX);
    board.set_delay(10, 20);
    csr_read(REG_CONFIG, data);
    entries = data[6:0] != 0 ? int'(data[6:0]) : 64;
    for (int round = 0; round < 2; round++) begin
      line      = line_in(round + 2, 210 + round, 7300);
      owner     = 4 + round;
      requester = 14 - round;
      acquire(line, owner, INTENT_OWN);
      settle("owner of the line");
      board.store(owner, line);
      board.delay_min[owner] = round == 0 ? 20 : 150;
      board.delay_max[owner] = board.delay_min[owner];

      // requests held at A fill their share
      fillers.delete();
      for (int k = 0; k < entries - 8; k++) begin
        fillers.push_back(line_in(k % 8, 200 + k / 8, 7310 + round));
        home.hold_line[fillers[k]] = 1;
        board.request(k % AGENTS, fillers[k], INTENT_SHARE);
      end
      for (waited = 0; waited < 2000 && home.requests.size() != fillers.size(); waited++)
        @(posedge clk);
      csr_read(REG_OCCUPANCY, occupancy);
      if (home.requests.size() != fillers.size() || occupancy[6:0] != 7'(fillers.size()))
        model.fail($sformatf("reply first queued: %0d requests at A and %0d entries in use, expected %0d",
                             home.requests.size(), occupancy[6:0], fillers.size()));

      // the request for the line waits in B's REQ queue
      board.request(requester, line, INTENT_OWN);
      for (waited = 0; waited < 1000 && board.intents.size() != 0; waited++)
        @(posedge clk);
      cycles(40);
      if (board.credit[VC_REQ] != b_rx_credits(VC_REQ) - 1 || home.line_request.exists(line))
        model.fail($sformatf("reply first queued: request for line %h did not wait in B's REQ queue", line));

      // misses spend every RSP credit, and A returns none
      home.hold[VC_RSP] = 1;
      cycles(4);
      spare = home.given[VC_RSP];
      for (int k = 0; k < spare; k++)
        home.add_snoop(line_in(k % 8, 220 + round, 7320 + k), 0);
      for (waited = 0; waited < 2000 && (home.given[VC_RSP] != 0 || home.plan.size() != 0 || home.snoops.size() != 0);
           waited++)
        @(posedge clk);
      if (home.given[VC_RSP] != 0)
        model.fail($sformatf("reply first queued: the slice still holds %0d RSP credits toward A",
                             home.given[VC_RSP]));

      // one completion, whose CompAck then waits for a credit
      home.hold_line.delete(fillers[0]);
      for (waited = 0; waited < 1000 && board.pending.exists(board.key(0, fillers[0])); waited++)
        @(posedge clk);
      cycles(20);
      if (board.pending.exists(board.key(0, fillers[0])) || !home.line_request.exists(fillers[0]))
        model.fail($sformatf("reply first queued: CompAck for line %h did not wait for an RSP credit", fillers[0]));

      // the snoop passes the waiting request
      home.replies_before_requests = 1;
      home.add_snoop(line, 1);
      for (waited = 0; waited < 1000 && board.snoops.size() == 0; waited++)
        @(posedge clk);
      if (board.snoops.size() == 0)
        model.fail($sformatf("reply first queued: SnpInv of line %h did not reach its owner", line));
      if (round == 0) begin
        for (waited = 0; waited < 1000 && board.snoops.size() != 0; waited++)
          @(posedge clk);
        cycles(40);
      end

      // one credit takes the CompAck out, and its entry goes to the waiting request
      home.pass_credits[VC_RSP] = 1;
      for (waited = 0; waited < 200 && board.credit[VC_REQ] != b_rx_credits(VC_REQ); waited++)
        @(posedge clk);
      if (board.credit[VC_REQ] != b_rx_credits(VC_REQ))
        model.fail($sformatf("reply first queued: request for line %h was not taken after the CompAck left", line));
      cycles(200);
      // the simulator may evaluate both operands, and a read of a missing key adds it
      if (!home.line_snoop.exists(line))
        model.fail($sformatf("reply first queued: reply for line %h did not wait for an RSP credit", line));
      else if (home.snoops[home.line_snoop[line]].replied)
        model.fail($sformatf("reply first queued: reply for line %h did not wait for an RSP credit", line));

      home.hold[VC_RSP] = 0;
      home.hold_line.delete();
      settle("queued request behind a reply that waited for a credit");
      wait_read(line, requester, "reply first queued");
      home.replies_before_requests = 0;
      board.set_delay(10, 20);
    end
    check_idle("reply first queued");
  endtask

  // A snoop leaves its entry on its last answer, while its reply waits at port A for an RSP credit. A request for
  // the line then arrives from B and must wait for the queued reply, and a request for the line that differs from it
  // only in address bit 33 must not. The reply goes to each of the four slots of A's reply queue in turn, once for
  // lines with bit 33 clear and once for lines with it set. The write pointer of that queue is read inside the slice
  // to steer the reply into its slot, because the slice's direct miss replies bypass the queue and leave no trace
  // of the pointer at the pins.
  task automatic test_queued_reply();
    bit [45:0] line;
    bit [45:0] partner;
    bit [34:0] tag;
    bit [31:0] occupancy;
    int        owner;
    int        requester;
    int        other;
    int        spare;
    int        waited;
    bit        invalidate;
    limit_cycles = 60000;
    home.latency_min = 10;
    home.latency_max = 10;
    wait_link(INIT_MAX);
    board.set_delay(10, 20);
    for (int round = 0; round < 8; round++) begin
      tag        = 35'(7500 + round) | (35'(round / 4) << 22) | (35'(round % 3) << 29);
      line       = line_at(3'(round), 8'(170 + round), tag, shadow_hash[1:0]);
      partner    = line_at(3'(round), 8'(170 + round), tag ^ (35'(1) << 22), shadow_hash[1:0]);
      owner      = round % 8;
      requester  = 8 + (round + 3) % 8;
      other      = 8 + (round + 5) % 8;
      invalidate = round % 4 != 1;
      acquire(line, owner, INTENT_OWN);
      settle("owner of the line");
      board.store(owner, line);

      // A round queues four messages to A (the owner's CompAck, the reply and two CompAcks), and
      // this read's CompAck a fifth, so the reply takes the next slot of the queue in each round.
      acquire(line_in(round % 8, 180 + round, 7520), (round + 4) % 8, INTENT_SHARE);
      settle("read that moves the reply queue");

      // misses spend every RSP credit, and A returns none
      home.hold[VC_RSP] = 1;
      cycles(4);
      spare = home.given[VC_RSP];
      for (int k = 0; k < spare; k++)
        home.add_snoop(line_in(k % 8, 190 + round, 7540 + k), 0);
      for (waited = 0; waited < 2000 && (home.given[VC_RSP] != 0 || home.plan.size() != 0 || home.snoops.size() != 0);
           waited++)
        @(posedge clk);
      if (home.given[VC_RSP] != 0)
        model.fail($sformatf("queued reply: the slice still holds %0d RSP credits toward A", home.given[VC_RSP]));

      // the owner answers, and the entry is freed with the reply queued
      home.replies_before_requests = 1;
      home.add_snoop(line, invalidate);
      for (waited = 0; waited < 1000 && board.snoops.size() == 0; waited++)
        @(posedge clk);
      for (waited = 0; waited < 1000 && board.snoops.size() != 0; waited++)
        @(posedge clk);
      cycles(20);
      csr_read(REG_OCCUPANCY, occupancy);
      if (occupancy[6:0] != 0)
        model.fail($sformatf("queued reply: %0d entries in use after the answer for line %h", occupancy[6:0], line));

      // requests for the line and for its partner
      board.request(requester, line, invalidate ? INTENT_OWN : INTENT_SHARE);
      board.request(other, partner, INTENT_OWN);
      wait_at_home(partner, "queued reply: request for the partner line");
      cycles(100);
      if (!home.line_snoop.exists(line))
        model.fail($sformatf("queued reply: reply for line %h did not wait for an RSP credit", line));
      else if (home.snoops[home.line_snoop[line]].replied)
        model.fail($sformatf("queued reply: reply for line %h did not wait for an RSP credit", line));

      home.hold[VC_RSP] = 0;
      settle("request behind a queued reply");
      wait_read(line, requester, "queued reply");
      wait_read(partner, other, "queued reply: partner line");
      home.replies_before_requests = 0;
      check_idle($sformatf("queued reply round %0d", round));
    end
  endtask

  // Agent 8's RdOwn times out on a slow sharer while four more requests wait behind it and a SnpInv from A passes
  // them. The snoop then times out on the same sharer, a fifth request links behind it, and the sharer's late
  // answer arrives while agent 8's request is still held at A. The requests must reach A in their order of arrival.
  task automatic test_chain_order();
    bit [45:0] line;
    int        agents[$];
    int        launches;
    int        replies;
    int        waited;
    limit_cycles = 20000;
    home.latency_min = 10;
    home.latency_max = 10;
    wait_link(INIT_MAX);
    board.set_delay(10, 20);
    board.keep_seen    = 1;
    home.allow_timeout = 1;
    csr_write_reg(REG_TIMEOUT, (32'd1 << 16) | 32'd49);
    line   = line_in(5, 98, 7200);
    agents = '{8, 9, 14, 13, 3, 15};
    acquire(line, 11, INTENT_SHARE);
    settle("slow sharer");
    board.delay_min[11] = 130;
    board.delay_max[11] = 130;
    board.seen.delete();
    home.request_order[line] = agents;

    // agent 8 settles on the slow sharer, four requests queue behind it
    board.request(agents[0], line, INTENT_OWN);
    for (waited = 0; waited < 1000 && board.seen.size() == 0; waited++)
      @(posedge clk);
    for (int i = 1; i < 5; i++) begin
      cycles(10);
      board.request(agents[i], line, i % 2 ? INTENT_OWN : INTENT_SHARE);
    end

    // A's SnpInv passes them, and A holds agent 8's request once it arrives
    home.hold_line[line] = 1;
    cycles(10);
    home.add_snoop(line, 1);
    wait_at_home(line, "chain order: request of agent 8");

    // the snoop reaches the slow sharer, and agent 15 links behind it
    launches = 0;
    for (waited = 0; waited < 1000 && launches < 2; waited++) begin
      @(posedge clk);
      launches = 0;
      foreach (board.seen[i])
        if (board.seen[i].line == line && board.seen[i].agent == 4'd11)
          launches++;
    end
    if (launches < 2)
      model.fail("chain order: A's snoop did not reach the slow sharer");
    replies = home.replies_timeout;
    cycles(40);
    board.request(agents[5], line, INTENT_SHARE);

    // the reply with timeout, then the late answer while agent 8's request is held
    for (waited = 0; waited < 1000 && home.replies_timeout == replies; waited++)
      @(posedge clk);
    if (home.replies_timeout == replies)
      model.fail("chain order: A's snoop was not answered with timeout");
    for (waited = 0; waited < 1000 && board.snoops.size() != 0; waited++)
      @(posedge clk);
    cycles(60);
    home.hold_line.delete(line);
    settle("requests behind a timed-out snoop");
    if (home.request_order[line].size() != 0)
      model.fail($sformatf("chain order: %0d requests for line %h did not reach A", home.request_order[line].size(),
                           line));
    home.request_order.delete(line);
    expect_timeouts += 2;
    expect_late     += 2;
    check_idle("chain order");
    csr_write_reg(REG_TIMEOUT, TIMEOUT_RESET);
    home.allow_timeout = 0;
    board.keep_seen    = 0;
  endtask

  // A sharer that has dropped its line answers from 8 cycles before its entry's expiry to 8 cycles after it, so
  // that a reply counting it as I is right either way. A reply flagged timeout must leave a late answer behind it,
  // and TIMEOUT_COUNT must count exactly the flagged replies.
  task automatic test_expiry();
    bit [45:0] line;
    bit [31:0] timeouts;
    bit [31:0] late;
    int        flagged;
    int        counted;
    int        dropped;
    int        seen_timeout;
    int        seen_in_time;
    limit_cycles = 60000;
    wait_link(INIT_MAX);
    home.keep_replies  = 1;
    home.allow_timeout = 1;
    csr_write_reg(REG_TIMEOUT, 32'd100);
    seen_timeout = 0;
    seen_in_time = 0;
    for (int offset = -8; offset <= 8; offset++) begin
      line = line_in((offset + 8) % 8, 70 + offset + 8, 1600);
      acquire(line, 3, INTENT_SHARE);
      settle("sharer");
      board.drop(3, line);
      board.delay_min[3] = 100 + offset;
      board.delay_max[3] = 100 + offset;
      home.replies.delete();
      home.add_snoop(line, offset % 2 != 0);
      settle("answer around the expiry");
      csr_read(REG_TIMEOUT_COUNT, timeouts);
      csr_read(REG_LATE_COUNT, late);
      counted = int'(timeouts[15:0]) - expect_timeouts;
      dropped = int'(late[15:0]) - expect_late;
      flagged = home.replies.size() == 1 && home.replies[0].timeout;
      $display("expiry: answer %0d cycles from the limit, reply timeout %0d, TIMEOUT_COUNT +%0d, LATE_COUNT +%0d",
               offset, flagged, counted, dropped);
      if (home.replies.size() != 1)
        model.fail($sformatf("expiry: %0d replies for the snoop answered at offset %0d", home.replies.size(), offset));
      if (flagged != counted || counted != dropped)
        model.fail($sformatf("expiry: answer at offset %0d gave timeout %0d, TIMEOUT_COUNT +%0d and LATE_COUNT +%0d",
                             offset, flagged, counted, dropped));
      if (flagged)
        seen_timeout++;
      else
        seen_in_time++;
      expect_timeouts += counted;
      expect_late     += dropped;
    end
    if (seen_timeout == 0 || seen_in_time == 0)
      model.fail($sformatf("expiry: %0d answers in time and %0d timed out, so the expiry was not crossed",
                           seen_in_time, seen_timeout));
    check_idle("expiry");
  endtask

  // Timed-out snoops of a silent agent hold the lowest entries, one more after each step, so that every scenario
  // below runs in each tracker entry in turn: a request whose CompAck comes after its timer, then a snoop of its
  // line; a snoop from A behind a request that still settles the line among B's agents, while a miss passes
  // through lane A; a request linked behind an Upgrade held at A, whose recall meets the owner's held WbReq.
  task automatic test_entries();
    bit [45:0]  fillers[$];
    bit [45:0]  line;
    bit [31:0]  data;
    bit [127:0] granted;
    bit [127:0] blocked;
    bit [127:0] linked;
    longint     reached;
    int         entries;
    int         answers;
    int         replies;
    int         owner;
    int         requester;
    bit         replied;
    limit_cycles = 60000;
    wait_link(INIT_MAX);
    board.set_delay(10, 20);
    board.keep_percent  = 100;
    board.store_percent = 0;
    board.keep_seen     = 1;
    board.keep_grants   = 1;
    home.keep_replies   = 1;
    home.allow_timeout  = 1;
    csr_write_reg(REG_TIMEOUT, 32'd50);
    csr_read(REG_CONFIG, data);
    entries = data[6:0] != 0 ? int'(data[6:0]) : 64;

    // lines of the silent agent, and the sharers of every step
    for (int i = 0; i < entries - 1; i++) begin
      fillers.push_back(46'h2C_0000 + 46'(i));
      acquire(fillers[i], 9, INTENT_SHARE);
      acquire(line_in(i % 8, 192 + i, 1960), 2, INTENT_SHARE);
      acquire(line_in(i % 8, 224 + i, 1970), 4 + i % 4, INTENT_SHARE);
    end
    settle("lines of the agent that falls silent and sharers");
    foreach (fillers[i])
      board.drop(9, fillers[i]);
    board.dead[9] = 1;

    granted = '0;
    blocked = '0;
    linked  = '0;
    for (int held = 0; held < entries; held++) begin
      // CompAck after the timer, then a snoop that needs the directory update
      line = line_in(held % 8, 160 + held, 1950);
      owner = 1 + held % 8;
      board.ack_delay_min = 90;
      board.ack_delay_max = 90;
      board.grants.delete();
      acquire(line, owner, INTENT_OWN);
      wait_quiet(40000, "request whose CompAck comes after the timer", 1);
      board.ack_delay_min = 4;
      board.ack_delay_max = 8;
      foreach (board.grants[i])
        if (board.grants[i].line == line)
          granted[board.grants[i].trk[6:0]] = 1;
      expect_timeouts++;
      expect_late++;
      expect_reg(REG_TIMEOUT_COUNT, 32'(expect_timeouts), 32'hFFFF,
                 $sformatf("TIMEOUT_COUNT after a CompAck later than the timer in entry %0d", held));
      board.store(owner, line);
      home.add_snoop(line, held % 2);
      wait_quiet(40000, "snoop of a line granted after an expired CompAck wait", 1);

      if (held + 1 < entries) begin
        // snoop behind a request that settles the line
        line = line_in(held % 8, 192 + held, 1960);
        board.delay_min[2] = 36;
        board.delay_max[2] = 36;
        board.seen.delete();
        board.request(3, line, INTENT_OWN);
        for (int waited = 0; waited < 1000 && board.seen.size() == 0; waited++)
          @(posedge clk);
        home.replies.delete();
        home.add_snoop(line, held % 2);
        cycles(8);
        home.add_snoop(line_in((held + 4) % 8, 192 + held, 1961), 0);
        reached = 0;
        replied = 0;
        for (int waited = 0; waited < 1000 && !replied; waited++) begin
          @(posedge clk);
          if (reached == 0 && home.line_request.exists(line))
            reached = cycle;
          foreach (home.replies[i])
            if (home.replies[i].line == line)
              replied = 1;
        end
        if (!replied)
          model.fail($sformatf("entries: no reply to the snoop waiting in entry %0d behind a settling request",
                               held + 1));
        else if (reached == 0)
          model.fail($sformatf("entries: snoop in entry %0d answered before the request ahead of it reached A",
                               held + 1));
        wait_quiet(40000, "snoop behind a settling request", 1);
        foreach (board.seen[i])
          if (board.seen[i].line == line && board.seen[i].trk[6:0] != 7'(held))
            blocked[board.seen[i].trk[6:0]] = 1;
        board.delay_min[2] = 10;
        board.delay_max[2] = 20;

        // request linked behind an Upgrade held at A, recalling an owner whose WbReq board B holds
        line      = line_in(held % 8, 224 + held, 1970);
        owner     = 4 + held % 4;
        requester = 10 + held % 4;
        home.hold_line[line] = 1;
        board.request(owner, line, INTENT_OWN);
        wait_at_home(line, "entries: Upgrade held at A");
        board.request(requester, line, INTENT_OWN);
        cycles(20);
        answers = board.answers_wb;
        board.seen.delete();
        board.writeback_on_snoop = 1;
        board.hold_writebacks    = 1;
        home.hold_line.delete(line);
        for (int waited = 0; waited < 1000 && model.cache_state(line, owner) < CACHE_E; waited++)
          @(posedge clk);
        board.store(owner, line);
        for (int waited = 0; waited < 1000 && board.answers_wb == answers; waited++)
          @(posedge clk);
        if (board.answers_wb == answers)
          model.fail($sformatf("entries: the owner recalled from entry %0d did not answer SnpRspIWb", held + 1));
        foreach (board.seen[i])
          if (board.seen[i].line == line && int'(board.seen[i].agent) == owner)
            linked[board.seen[i].trk[6:0]] = 1;
        cycles(40);
        board.hold_writebacks    = 0;
        board.writeback_on_snoop = 0;
        wait_quiet(40000, "request linked behind an Upgrade, recalling an owner that writes back", 1);
      end

      // one more entry held
      if (held + 1 < entries) begin
        replies = home.replies_timeout;
        home.add_snoop(fillers[held], 0);
        for (int waited = 0; waited < 500 && home.replies_timeout == replies; waited++)
          @(posedge clk);
        if (home.replies_timeout == replies)
          model.fail($sformatf("entries: no reply with timeout for the snoop that is to hold entry %0d", held));
        expect_timeouts++;
      end
    end
    if (granted != (128'(1) << entries) - 1)
      model.fail($sformatf("entries: requests granted from entries %h, expected all %0d", granted, entries));
    if (blocked != (128'(1) << entries) - 2)
      model.fail($sformatf("entries: blocked snoops seen at B from entries %h, expected 1 to %0d", blocked,
                           entries - 1));
    if (linked != (128'(1) << entries) - 2)
      model.fail($sformatf("entries: linked recalls from entries %h, expected 1 to %0d", linked, entries - 1));

    board.dead[9] = 0;
    settle("late answers of the silent agent");
    expect_late += entries - 1;
    check_idle("entries");
  endtask

  // A SnpInv taken while enable is 0 reaches a slow owner, four other agents' WbReqs use B's SNP credits, and then
  // the owner writes the line back. Its WbReq waits on board B for a credit, and the snoop must still finish.
  task automatic test_disabled_writeback();
    bit [45:0] line;
    bit [45:0] others[4];
    bit [31:0] occupancy;
    longint    disabled_at;
    bit        queued;
    limit_cycles = 20000;
    wait_link(INIT_MAX);
    board.set_delay(10, 20);
    board.store_percent = 0;
    home.allow_timeout  = 0;
    csr_write_reg(REG_TIMEOUT, TIMEOUT_RESET);

    // owners
    line = line_in(0, 130, 2130);
    acquire(line, 0, INTENT_OWN);
    for (int i = 0; i < 4; i++) begin
      others[i] = line_in(i + 1, 130, 2130);
      acquire(others[i], i + 1, INTENT_OWN);
    end
    settle("owners");
    board.store(0, line);

    // snoop on a credit returned before enable fell
    csr_write_reg(REG_CTRL, 32'h0);
    disabled_at = cycle;
    board.delay_min[0] = 400;
    board.delay_max[0] = 400;
    home.add_snoop(line, 1);
    for (int waited = 0; waited < 500 && (model.snooped_agents(line) & 16'h1) == 0; waited++)
      @(posedge clk);

    // four writebacks take the SNP credits, then the owner writes back
    board.queue_writebacks = 1;
    for (int i = 0; i < 4; i++)
      board.request(i + 1, others[i], INTENT_WRITEBACK);
    for (int waited = 0; waited < 500 && board.intents.size() != 0; waited++)
      @(posedge clk);
    board.request(0, line, INTENT_WRITEBACK);
    queued = 0;
    while (!(home.quiet() && board.quiet()) && cycle - disabled_at < 3000) begin
      @(posedge clk);
      if (board.held.size() != 0)
        queued = 1;
    end
    csr_read(REG_OCCUPANCY, occupancy);
    for (int attempt = 0; attempt < 8 && occupancy != 0; attempt++)
      csr_read(REG_OCCUPANCY, occupancy);
    $display("disabled_writeback: WbReq waited on board B %0d, OCCUPANCY %h %0d cycles after enable fell", queued,
             occupancy, cycle - disabled_at);
    if (!(home.quiet() && board.quiet()) || occupancy != 0)
      model.fail($sformatf("disabled_writeback: SnpInv of line %h open and OCCUPANCY %h %0d cycles after enable fell, work in flight must finish while enable is 0",
                           line, occupancy, cycle - disabled_at));

    csr_write_reg(REG_CTRL, 32'h1);
    board.queue_writebacks = 0;
    board.set_delay(10, 20);
    settle("writebacks after enable rose");
    check_idle("disabled_writeback");
  endtask

  // An owner loses its clean line and answers SnpShared with SnpRspSData from 6 cycles before the expiry of its
  // entry's timer to 6 after it. A reply with timeout has dropped that answer, so it must say I.
  task automatic test_late_shared();
    bit [45:0] line;
    bit [31:0] timeouts;
    bit [31:0] late;
    int        flagged;
    int        counted;
    int        dropped;
    int        seen_timeout;
    int        seen_in_time;
    limit_cycles = 20000;
    wait_link(INIT_MAX);
    board.set_delay(10, 20);
    board.keep_percent     = 100;
    board.store_percent    = 0;
    home.keep_replies      = 1;
    home.allow_timeout     = 1;
    home.allow_late_shared = 1;
    csr_write_reg(REG_TIMEOUT, TIMEOUT_RESET);
    for (int delay = 18; delay <= 30; delay++)
      acquire(line_in(delay % 8, 100 + delay, 2110), 6, INTENT_OWN);
    settle("owner");

    // the short limit comes after the CompAcks, which it would also time
    csr_write_reg(REG_TIMEOUT, 32'd24);
    seen_timeout = 0;
    seen_in_time = 0;
    for (int delay = 18; delay <= 30; delay++) begin
      line = line_in(delay % 8, 100 + delay, 2110);
      board.lose(6, line, 0, 1);
      board.delay_min[6] = delay;
      board.delay_max[6] = delay;
      home.replies.delete();
      home.add_snoop(line, 0);
      settle("SnpRspSData around the expiry");
      csr_read(REG_TIMEOUT_COUNT, timeouts);
      csr_read(REG_LATE_COUNT, late);
      counted = int'(timeouts[15:0]) - expect_timeouts;
      dropped = int'(late[15:0]) - expect_late;
      flagged = home.replies.size() == 1 && home.replies[0].timeout;
      $display("late_shared: SnpRspSData %0d cycles after the snoop, reply %s timeout %0d, TIMEOUT_COUNT +%0d, LATE_COUNT +%0d",
               delay, home.replies.size() == 1 ? op_name(VC_RSP, home.replies[0].op) : "none", flagged, counted,
               dropped);
      if (home.replies.size() != 1)
        model.fail($sformatf("late_shared: %0d replies for the snoop answered after %0d cycles", home.replies.size(),
                             delay));
      else if (flagged && home.replies[0].op != OP_RSP_I)
        model.fail($sformatf("late_shared: reply %s with timeout for line %h, whose only agent answered late, a late answer is dropped and its agent counts as I",
                             op_name(VC_RSP, home.replies[0].op), line));
      if (flagged != counted || counted != dropped)
        model.fail($sformatf("late_shared: answer after %0d cycles gave timeout %0d, TIMEOUT_COUNT +%0d and LATE_COUNT +%0d",
                             delay, flagged, counted, dropped));
      if (flagged)
        seen_timeout++;
      else
        seen_in_time++;
      expect_timeouts += counted;
      expect_late     += dropped;
    end
    if (seen_timeout == 0 || seen_in_time == 0)
      model.fail($sformatf("late_shared: %0d answers in time and %0d timed out, so the expiry was not crossed",
                           seen_in_time, seen_timeout));
    home.allow_late_shared = 0;
    board.set_delay(10, 20);
    check_idle("late_shared");
  endtask

  // Agents 5 and 13 share a line. Agent 5 sends Upgrade while A's SnpShared is open and gives its copy up in an
  // answer after the expiry, well before the Upgrade can leave, so the Upgrade must reach A as RdOwn.
  task automatic test_late_upgrade();
    bit [45:0] line;
    int        reads;
    int        upgrades;
    limit_cycles = 20000;
    wait_link(INIT_MAX);
    board.set_delay(10, 20);
    board.keep_percent  = 100;
    board.store_percent = 0;
    board.keep_grants   = 1;
    home.keep_replies   = 1;
    home.keep_answers   = 1;
    home.allow_timeout  = 1;
    csr_write_reg(REG_TIMEOUT, TIMEOUT_RESET);
    for (int round = 0; round < 3; round++) begin
      acquire(line_in(round + 2, 140 + round, 2140), 5, INTENT_SHARE);
      acquire(line_in(round + 2, 140 + round, 2140), 13, INTENT_SHARE);
    end
    settle("sharers");

    // the Upgrade's CompAck must come well inside the short limit
    board.ack_delay_min = 4;
    board.ack_delay_max = 8;
    csr_write_reg(REG_TIMEOUT, 32'd30);
    for (int round = 0; round < 3; round++) begin
      line = line_in(round + 2, 140 + round, 2140);

      // agent 13 answers in time, agent 5 late and with I
      board.delay_min[13] = 24;
      board.delay_max[13] = 24;
      board.delay_min[5]  = 36 + 4 * round;
      board.delay_max[5]  = 36 + 4 * round;
      board.give_up[5]    = 1'b1;
      board.grants.delete();
      home.replies.delete();
      home.answered.delete();
      home.add_snoop(line, 0);
      for (int waited = 0; waited < 500 && (model.snooped_agents(line) & 16'h0020) == 0; waited++)
        @(posedge clk);
      board.request(5, line, INTENT_OWN);
      settle("Upgrade behind a snoop that times out");
      board.give_up[5] = 1'b0;

      if (home.replies.size() != 1 || !home.replies[0].timeout || home.replies[0].op != OP_RSP_S)
        model.fail($sformatf("late_upgrade: the snoop of line %h did not end in SnpRspS with timeout", line));
      reads    = 0;
      upgrades = 0;
      foreach (home.answered[i])
        if (home.answered[i].line == line) begin
          if (home.answered[i].op == OP_RD_OWN)
            reads++;
          else if (home.answered[i].op == OP_UPGRADE)
            upgrades++;
        end
      if (upgrades != 0)
        model.fail($sformatf("late_upgrade: agent 5 gave line %h up in a late SnpRspI and its Upgrade reached A as Upgrade, not RdOwn",
                             line));
      else if (reads != 1)
        model.fail($sformatf("late_upgrade: %0d RdOwn for line %h reached A, expected one", reads, line));
      foreach (board.grants[i])
        if (board.grants[i].line == line && int'(board.grants[i].agent) == 5 && board.grants[i].op != OP_GRANT_DATA)
          model.fail($sformatf("late_upgrade: agent 5 got %s for line %h after it gave the line up",
                               op_name(VC_RSP, board.grants[i].op), line));
      expect_timeouts++;
      expect_late++;
    end
    home.keep_answers = 0;
    board.set_delay(10, 20);
    check_idle("late_upgrade");
  endtask

  // Two agents that have dropped a line are still named by the directory when A's SnpInv reaches them. One
  // answers from before the expiry to well after the reply, so that in some round its answer meets the entry's
  // choice between ST_QUARANTINE and ST_DONE, and the other answers only after OCCUPANCY has been read, which must
  // still count the entry. Timed-out snoops of a silent agent hold the entries below, so every round runs in
  // entry 22.
  task automatic test_late_pair();
    bit [45:0] fillers[$];
    bit [45:0] line;
    bit [31:0] data;
    bit [31:0] timeouts;
    bit [31:0] late;
    longint    launched;
    longint    offset;
    longint    first_offset;
    longint    last_offset;
    int        entries;
    int        entry;
    int        delay;
    int        replies;
    int        counted;
    int        dropped;
    limit_cycles = 40000;
    wait_link(INIT_MAX);
    board.set_delay(10, 20);
    board.keep_percent  = 100;
    board.store_percent = 0;
    board.keep_seen     = 1;
    board.ack_delay_min = 4;
    board.ack_delay_max = 8;
    home.keep_replies   = 1;
    home.allow_timeout  = 1;
    csr_write_reg(REG_TIMEOUT, 32'd60);
    csr_read(REG_CONFIG, data);
    entries = data[6:0] != 0 ? int'(data[6:0]) : 64;
    entry   = entries > 22 ? 22 : entries / 2;

    // sharers of every round, and lines of the agent that falls silent
    for (int round = 0; round < 28; round++) begin
      acquire(line_in(round % 8, 40 + round, 2200), 3, INTENT_SHARE);
      acquire(line_in(round % 8, 40 + round, 2200), 4, INTENT_SHARE);
    end
    for (int i = 0; i < entry; i++) begin
      fillers.push_back(46'h2E_0000 + 46'(i));
      acquire(fillers[i], 9, INTENT_SHARE);
    end
    settle("sharers and lines of the agent that falls silent");
    foreach (fillers[i])
      board.drop(9, fillers[i]);
    board.dead[9] = 1;

    // entries below held
    foreach (fillers[i]) begin
      replies = home.replies_timeout;
      home.add_snoop(fillers[i], 0);
      for (int waited = 0; waited < 500 && home.replies_timeout == replies; waited++)
        @(posedge clk);
      if (home.replies_timeout == replies)
        model.fail($sformatf("late_pair: no reply with timeout for the snoop that is to hold entry %0d", i));
      expect_timeouts++;
    end
    expect_reg(REG_OCCUPANCY, 32'(entry), 32'h7F, "late_pair: entries held by the silent agent");

    first_offset = 0;
    last_offset  = 0;
    for (int round = 0; round < 28; round++) begin
      line  = line_in(round % 8, 40 + round, 2200);
      delay = 56 + round;
      board.drop(3, line);
      board.drop(4, line);
      board.delay_min[3] = delay;
      board.delay_max[3] = delay;
      board.dead[4] = 1;
      board.seen.delete();
      home.replies.delete();
      home.add_snoop(line, 1);
      for (int waited = 0; waited < 500 && home.replies.size() == 0; waited++)
        @(posedge clk);

      launched = -1;
      foreach (board.seen[i])
        if (board.seen[i].line == line && board.seen[i].agent == 4'd3) begin
          launched = board.seen[i].launched;
          if (int'(board.seen[i].trk[6:0]) != entry)
            model.fail($sformatf("late_pair: the snoop of line %h took entry %0d, not %0d", line,
                                 board.seen[i].trk[6:0], entry));
        end
      if (home.replies.size() != 1 || !home.replies[0].timeout || launched < 0) begin
        model.fail($sformatf("late_pair: the SnpInv of line %h did not end in one reply with timeout", line));
        offset = 0;
      end else begin
        // the first answer is in and the second still owed
        offset = launched + delay - home.replies[0].replied_at;
        while (cycle < launched + delay + 20)
          @(posedge clk);
        expect_reg(REG_OCCUPANCY, 32'(entry + 1), 32'h7F,
                   $sformatf("late_pair: OCCUPANCY with an answer still owed, the first answer %0d cycles from the reply",
                             offset));
      end
      board.dead[4] = 0;
      wait_quiet(5000, "late answer of the second agent", 1);

      csr_read(REG_TIMEOUT_COUNT, timeouts);
      csr_read(REG_LATE_COUNT, late);
      counted = int'(timeouts[15:0]) - expect_timeouts;
      dropped = int'(late[15:0]) - expect_late;
      $display("late_pair: first answer %0d cycles after the snoop, %0d from the reply, TIMEOUT_COUNT +%0d, LATE_COUNT +%0d",
               delay, offset, counted, dropped);
      if (counted != 1 || dropped < 1 || dropped > 2 || (offset > 0 && dropped != 2))
        model.fail($sformatf("late_pair: answer %0d cycles from the reply gave TIMEOUT_COUNT +%0d and LATE_COUNT +%0d",
                             offset, counted, dropped));
      expect_timeouts += counted;
      expect_late     += dropped;
      if (round == 0)
        first_offset = offset;
      last_offset = offset;
    end
    if (first_offset > -2 || last_offset < 8)
      model.fail($sformatf("late_pair: first answers from %0d to %0d cycles around the reply, so the reply was not crossed",
                           first_offset, last_offset));

    board.dead[9] = 0;
    wait_quiet(5000, "late answers of the silent agent", 1);
    expect_late += entry;
    board.set_delay(10, 20);
    check_idle("late_pair");
  endtask

  // The agent of a RdOwn sends its CompAck from before the expiry of the entry's timer to well after the slice's
  // own CompAck to A, first in entry 0 and then in entry 29 behind timed-out snoops of a silent agent. Every round
  // must leave its entry free for the next request.
  task automatic test_late_compack();
    bit [45:0] fillers[$];
    bit [45:0] line;
    bit [31:0] data;
    bit [31:0] timeouts;
    bit [31:0] late;
    int        entries;
    int        entry;
    int        replies;
    int        counted;
    int        dropped;
    int        seen_timeout;
    int        seen_in_time;
    int        trk;
    limit_cycles = 60000;
    wait_link(INIT_MAX);
    board.set_delay(10, 20);
    board.keep_percent  = 100;
    board.store_percent = 0;
    board.keep_grants   = 1;
    home.keep_replies   = 1;
    home.allow_timeout  = 1;
    csr_write_reg(REG_TIMEOUT, 32'd40);
    csr_read(REG_CONFIG, data);
    entries = data[6:0] != 0 ? int'(data[6:0]) : 64;

    for (int pass = 0; pass < 2; pass++) begin
      entry = pass == 0 ? 0 : (entries > 29 ? 29 : entries / 2);

      // entries below held
      if (entry > 0) begin
        board.ack_delay_min = 4;
        board.ack_delay_max = 8;
        for (int i = 0; i < entry; i++) begin
          fillers.push_back(46'h2F_0000 + 46'(i));
          acquire(fillers[i], 9, INTENT_SHARE);
        end
        settle("lines of the agent that falls silent");
        foreach (fillers[i])
          board.drop(9, fillers[i]);
        board.dead[9] = 1;
        foreach (fillers[i]) begin
          replies = home.replies_timeout;
          home.add_snoop(fillers[i], 0);
          for (int waited = 0; waited < 500 && home.replies_timeout == replies; waited++)
            @(posedge clk);
          if (home.replies_timeout == replies)
            model.fail($sformatf("late_compack: no reply with timeout for the snoop that is to hold entry %0d", i));
          expect_timeouts++;
        end
      end

      seen_timeout = 0;
      seen_in_time = 0;
      for (int delay = 28; delay <= 64; delay++) begin
        line = line_in(delay % 8, 80 + delay, 2300 + pass);
        board.ack_delay_min = delay;
        board.ack_delay_max = delay;
        board.grants.delete();
        acquire(line, 1 + delay % 8, INTENT_OWN);
        wait_quiet(5000, "request whose CompAck comes around the slice's own", 1);
        trk = -1;
        foreach (board.grants[i])
          if (board.grants[i].line == line)
            trk = int'(board.grants[i].trk[6:0]);
        if (trk != entry)
          model.fail($sformatf("late_compack: the request for line %h was granted from entry %0d, not %0d", line, trk,
                               entry));

        csr_read(REG_TIMEOUT_COUNT, timeouts);
        csr_read(REG_LATE_COUNT, late);
        counted = int'(timeouts[15:0]) - expect_timeouts;
        dropped = int'(late[15:0]) - expect_late;
        $display("late_compack: entry %0d, CompAck %0d cycles after the line, TIMEOUT_COUNT +%0d, LATE_COUNT +%0d",
                 entry, delay, counted, dropped);
        if (counted > 1 || dropped != counted)
          model.fail($sformatf("late_compack: CompAck %0d cycles after the line gave TIMEOUT_COUNT +%0d and LATE_COUNT +%0d",
                               delay, counted, dropped));
        if (counted == 1)
          seen_timeout++;
        else
          seen_in_time++;
        expect_timeouts += counted;
        expect_late     += dropped;
        expect_reg(REG_OCCUPANCY, 32'(entry), 32'h7F,
                   $sformatf("late_compack: OCCUPANCY after a CompAck %0d cycles after the line", delay));
      end
      if (seen_timeout == 0 || seen_in_time == 0)
        model.fail($sformatf("late_compack: %0d CompAcks in time and %0d after the expiry in entry %0d", seen_in_time,
                             seen_timeout, entry));
    end

    board.dead[9] = 0;
    wait_quiet(5000, "late answers of the silent agent", 1);
    expect_late += fillers.size();
    board.ack_delay_min = 4;
    board.ack_delay_max = 20;
    check_idle("late_compack");
  endtask

  // A request for a line reaches the match from 12 cycles before to 11 after the last answer of the SnpInv
  // that holds the line, so that it links to an entry that its answer frees. A SnpInv leaves no directory
  // update behind, so its answer frees the entry. Then a snoop from A passes a request
  // that waits at A, and a second request for the line arrives around that snoop.
  task automatic test_links();
    bit [45:0] line;
    longint    due;
    limit_cycles = 120000;
    home.latency_min = 10;
    home.latency_max = 10;
    wait_link(INIT_MAX);
    board.set_delay(40, 40);

    // request behind a snoop's last answer
    for (int offset = 0; offset < 24; offset++) begin
      line = line_in(offset % 8, 90 + offset, 1700);
      acquire(line, 2, INTENT_SHARE);
      settle("sharer");
      home.add_snoop(line, 1);
      for (int waited = 0; waited < 1000 && board.snoops.size() == 0; waited++)
        @(posedge clk);
      if (board.snoops.size() == 0) begin
        model.fail($sformatf("links: snoop of line %h did not reach its sharer", line));
        break;
      end
      due = board.snoops[0].due;
      while (board.now < due - 12 + offset)
        @(posedge clk);
      board.request(5 + offset % 4, line, offset % 2 ? INTENT_OWN : INTENT_SHARE);
      settle("request around the last answer of a snoop");
    end

    // snoop passing a request held at A, with a second request around it
    for (int offset = 0; offset < 12; offset++) begin
      line = line_in(offset % 8, 120 + offset, 1800);
      acquire(line, 1, INTENT_SHARE);
      settle("sharer");
      home.hold_line[line] = 1;
      board.request(3, line, INTENT_SHARE);
      wait_at_home(line, "links: request held at A");
      home.add_snoop(line, 1);
      cycles(offset);
      board.request(4 + offset % 4, line, offset % 3 ? INTENT_OWN : INTENT_SHARE);
      cycles(60);
      home.hold_line.delete(line);
      settle("request behind a snoop that passed a request held at A");
    end
    check_idle("links");
  endtask

  task automatic test_victim_iwb();
    bit [45:0] lines[5];
    int        bank;
    int        set;
    int        evictions;
    int        answers;
    int        waited;
    limit_cycles = 100000;
    wait_link(INIT_MAX);
    board.set_delay(10, 10);

    // Every line of a full set is dirty and its owner's WbReq is held on board B, so the victim's owner answers
    // the eviction's SnpInv with SnpRspIWb before the slice has seen that WbReq. Other agents then ask for all
    // four lines, and must read the written-back values once the WbReqs are released. The line of the new
    // request can itself be evicted by these reads, so its own read is not awaited.
    for (int round = 0; round < 8; round++) begin
      bank = round;
      set  = 150 + round;
      for (int w = 0; w < 5; w++)
        lines[w] = line_in(bank, set, 6000 + w);
      for (int w = 0; w < 4; w++)
        acquire(lines[w], 1 + w, INTENT_OWN);
      settle("owners of a full set");
      for (int w = 0; w < 4; w++)
        board.store(1 + w, lines[w]);

      board.hold_writebacks = 1;
      for (int w = 0; w < 4; w++)
        board.request(1 + w, lines[w], INTENT_WRITEBACK);
      for (waited = 0; waited < 1000 && board.held.size() < 4; waited++)
        @(posedge clk);
      evictions = board.evictions;
      answers   = board.answers_wb;
      board.request(9, lines[4], INTENT_SHARE);
      for (waited = 0; waited < 2000 && board.answers_wb == answers; waited++)
        @(posedge clk);
      if (board.evictions != evictions + 1 || board.answers_wb != answers + 1) begin
        model.fail($sformatf("victim iwb: set %0d of bank %0d gave %0d evictions and %0d SnpRspIWb, expected one each",
                             set, bank, board.evictions - evictions, board.answers_wb - answers));
        board.hold_writebacks = 0;
        break;
      end

      for (int w = 0; w < 4; w++)
        board.request(10 + w, lines[w], INTENT_SHARE);
      cycles(30 + round);
      board.hold_writebacks = 0;
      for (int w = 0; w < 4; w++)
        wait_read(lines[w], 10 + w, "read of a line written back after SnpRspIWb");
      settle("victim answered SnpRspIWb");
    end

    $display("victim iwb: %0d evictions, %0d answers SnpRspIWb", board.evictions, board.answers_wb);
    check_idle("victim iwb");
  endtask

  task automatic test_hash_victims();
    bit [45:0] lines[5];
    bit [34:0] tag;
    int        evictions;
    int        evicted;
    int        victim;
    limit_cycles = 100000;
    wait_link(INIT_MAX);
    board.set_delay(10, 20);

    // the folded bank hash, selected while the slice is disabled and its directory empty after reset
    for (int waited = 0; waited < 200 && !credits_full(); waited++)
      @(posedge clk);
    hold_credit_check = 1;
    csr_write_reg(REG_CTRL, 32'h0);
    csr_write_reg(REG_HASH_SEL, 32'h3);
    expect_reg(REG_HASH_SEL, 32'h3, 32'h3, "HASH_SEL written while disabled and empty");
    shadow_hash = 32'h3;
    csr_write_reg(REG_CTRL, 32'h1);
    hold_credit_check = 0;

    // Tags use all 35 bits, the top three among them, so that every tag bit enters the fold that names a
    // victim's bank. Each owned victim must be snooped at its own address and read back afterwards.
    for (int round = 0; round < 16; round++) begin
      for (int w = 0; w < 5; w++) begin
        tag = {3'(model.random.below(8)), 32'(model.random.below(32'h4000_0000)) << 2, 2'(w)};
        tag[32 + round % 3] = w[0];
        lines[w] = line_at(3'(round % 8), 8'(200 + round), tag, shadow_hash[1:0]);
      end
      for (int w = 0; w < 4; w++)
        acquire(lines[w], 1 + w, INTENT_OWN);
      settle("owners of a full set under the folded hash");
      for (int w = 0; w < 4; w++)
        board.store(1 + w, lines[w]);
      evictions = board.evictions;
      board.request(9, lines[4], INTENT_OWN);
      wait_read(lines[4], 9, "request that evicts under the folded hash");
      settle("eviction under the folded hash");
      evicted = 0;
      victim  = -1;
      for (int w = 0; w < 4; w++)
        if (model.cache_state(lines[w], 1 + w) == CACHE_I) begin
          evicted++;
          victim = w;
        end
      if (board.evictions != evictions + 1 || evicted != 1) begin
        model.fail($sformatf("hash victims: set %0d of bank %0d gave %0d eviction snoops and %0d lines lost",
                             200 + round, round % 8, board.evictions - evictions, evicted));
        break;
      end
      board.request(10, lines[victim], INTENT_SHARE);
      wait_read(lines[victim], 10, "read of a victim under the folded hash");
      settle("victim read back");
    end

    $display("hash victims: %0d evictions under HASH_SEL 3", board.evictions);
    check_idle("hash victims");
  endtask

  task automatic test_random();
    bit [45:0] pool[$];
    int        duration;
    limit_cycles = 200000;
    if (!$value$plusargs("cycles=%d", duration))
      duration = 20000;
    home.grant  = '{4 + model.random.below(12), 2 + model.random.below(14), 1 + model.random.below(16),
                    2 + model.random.below(14)};
    board.grant = '{0, 1 + model.random.below(15), 1 + model.random.below(16), 2 + model.random.below(14)};
    wait_link(INIT_MAX);
    for (int i = 0; i < 24; i++)
      pool.push_back(line_in(i % 3, 10 + i % 3, 2100 + i));
    for (int i = 0; i < 24; i++)
      pool.push_back(line_in(i % 8, 20 + i, 2200));
    board.pool = pool;
    home.pool  = pool;
    for (int a = 0; a < AGENTS; a++) begin
      board.delay_min[a] = model.random.range(1, 30);
      board.delay_max[a] = board.delay_min[a] + model.random.range(0, 250);
    end
    board.wb_data_delay = model.random.range(0, 40);
    home.latency_min    = model.random.range(2, 10);
    home.latency_max    = home.latency_min + model.random.range(0, 80);
    start_traffic(30, 15);
    for (int elapsed = 0; elapsed < duration; elapsed += 500) begin
      cycles(400);
      case (model.random.below(6))
        0: home.hold[model.random.below(4)] = 1;
        1: board.hold[1 + model.random.below(3)] = 1;
        2: board.dat_hold_until = cycle + model.random.range(50, 300);
        default: ;
      endcase
      cycles(100);
      home.hold  = '0;
      board.hold = '0;
    end
    pause_traffic();
    settle("random traffic");
    $display("random: %0d stores by B, %0d by A, %0d evictions", model.writes_by_b, model.writes_by_a,
             board.evictions);
    check_idle("random");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("power_up=%s", power_up))
      power_up = "";
    model = new(64'(seed) * 64'h1_0001 + 64'h5A5A);
    home  = new(model, 64'(seed) * 64'h3_0007 + 64'h1234);
    board = new(model, 64'(seed) * 64'h7_000B + 64'h4321);
    idle_random = new(64'(seed) * 64'h5_0003 + 64'h7777);
    if ($test$plusargs("verbose"))
      model.verbose = 1;
    keep_going = $test$plusargs("keep_going");
    failed            = 0;
    running           = 0;
    cycle             = 0;
    limit_cycles      = 400000;
    init_wait         = 1;
    quiet_since       = 0;
    hold_credit_check = 0;
    early_credit_on   = 0;
    expect_timeouts   = 0;
    expect_late       = 0;
    csr_busy          = 0;
    csr_cycle         = 0;
    csr_wait          = 0;
    csr_reset_edges   = 0;
    reset_cycles      = 0;
    since_release     = 0;
    core_resets       = 0;
    shadow_ctrl       = 32'h1;
    shadow_mask       = 32'hFFFF;
    shadow_hash       = 32'h0;
    shadow_timeout    = TIMEOUT_RESET;
    shadow_inject     = 32'h0;
    rst_n             = 1'b0;
    rst_csr_n         = 1'b0;
    csr_req           = 1'b0;
    csr_write         = 1'b0;
    csr_addr          = '0;
    csr_wdata         = '0;
    scan_en           = 1'b0;
    test_mode         = 1'b0;
    scan_in           = '0;
    a_rx_valid        = 1'b0;
    a_rx_flit         = '0;
    a_tx_credit       = '0;
    b_rx_valid        = 1'b0;
    b_rx_flit         = '0;
    b_tx_credit       = '0;

    // power-up from a random start: both pins at exactly their minimum, or one of them released later
    case (power_up)
      "": begin
        #(RESET_NS + 7.3);
        running   = 1;
        rst_n     = 1'b1;
        rst_csr_n = 1'b1;
      end
      "together": begin
        #(RESET_NS);
        running   = 1;
        rst_n     = 1'b1;
        rst_csr_n = 1'b1;
      end
      "core_first": begin
        #(RESET_NS);
        running = 1;
        rst_n   = 1'b1;
        #(POWER_UP_GAP_NS);
        rst_csr_n = 1'b1;
      end
      "csr_first": begin
        #(RESET_NS);
        running   = 1;
        rst_csr_n = 1'b1;
        #(POWER_UP_GAP_NS);
        rst_n = 1'b1;
      end
      default: model.fail($sformatf("unknown power-up order %s", power_up));
    endcase
    case (test_name)
      "workload": begin
        test_workload();
        phase_start = cycle;
        test_entry_lifetime();
      end
      "latency":     test_latency();
      // the hash is chosen while the directory is empty, so hash_victims goes first
      "fanout": begin
        test_hash_victims();
        phase_start = cycle;
        test_fanout();
        phase_start = cycle;
        test_links();
        phase_start = cycle;
        test_second_writeback();
        phase_start = cycle;
        test_writeback_lookup();
      end
      "crossing": begin
        test_crossing();
        phase_start = cycle;
        test_races();
        phase_start = cycle;
        test_reply_first();
        phase_start = cycle;
        test_reply_first_queued();
        phase_start = cycle;
        test_queued_reply();
        phase_start = cycle;
        test_chain_order();
      end
      "eviction": begin
        test_eviction();
        phase_start = cycle;
        test_victim_iwb();
      end
      "credits": begin
        test_credits();
        phase_start = cycle;
        test_snoop_room();
        phase_start = cycle;
        test_grant_order();
        phase_start = cycle;
        test_settling_snoop();
        phase_start = cycle;
        test_snoop_pair();
        phase_start = cycle;
        test_settling_pair();
        phase_start = cycle;
        test_queued_snoop();
        phase_start = cycle;
        test_passed_request();
        phase_start = cycle;
        test_writeback_order();
      end
      "errors": begin
        test_errors();
        phase_start = cycle;
        test_write_back();
      end
      "timeout": begin
        test_timeout();
        phase_start = cycle;
        test_expiry();
        phase_start = cycle;
        test_entries();
        phase_start = cycle;
        test_disabled_writeback();
        phase_start = cycle;
        test_late_shared();
        phase_start = cycle;
        test_late_upgrade();
        phase_start = cycle;
        test_late_pair();
        phase_start = cycle;
        test_late_compack();
      end
      "registers":   test_registers();
      "resets":      test_resets();
      "reset_sweep": test_reset_sweep();
      "races":       test_races();
      "expiry":      test_expiry();
      "entries":     test_entries();
      "links":       test_links();
      "random":      test_random();
      "victim_iwb":  test_victim_iwb();
      "hash_victims": test_hash_victims();
      "write_back":  test_write_back();
      "second_writeback": test_second_writeback();
      "writeback_lookup": test_writeback_lookup();
      "reply_first": test_reply_first();
      "reply_first_queued": test_reply_first_queued();
      "queued_reply": test_queued_reply();
      "chain_order": test_chain_order();
      "snoop_room":  test_snoop_room();
      "grant_order": test_grant_order();
      "settling_snoop": test_settling_snoop();
      "snoop_pair":  test_snoop_pair();
      "settling_pair": test_settling_pair();
      "queued_snoop": test_queued_snoop();
      "passed_request": test_passed_request();
      "writeback_order": test_writeback_order();
      "disabled_writeback": test_disabled_writeback();
      "late_shared": test_late_shared();
      "late_upgrade": test_late_upgrade();
      "late_pair":   test_late_pair();
      "late_compack": test_late_compack();
      "entry_lifetime": test_entry_lifetime();
      default:       model.fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(2);
    if (model.errors > 0)
      bench_fail(model.first_error);
    $display("run %s seed %0d: %0d cycles, %0d snoops from A, %0d requests and %0d writebacks at A, %0d snoops at B",
             test_name, seed, cycle, home.snoops_done, home.requests_done, home.writebacks_done,
             board.snoops_answered);
    $display("BENCH PASS");
    $finish;
  end

endmodule
