module cbr_wbbuf (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,
  input  logic [15:0]          agent_mask,
  input  logic [15:0]          timeout_limit,
  input  logic [15:0]          now,

  // matching for the three lanes (combinational)
  input  logic [45:0]          match_addr [3],
  input  logic [2:0]           match_bank [3],
  output logic [2:0]           evict_hit,
  output logic [3:0]           evict_index [3],
  output logic [2:0]           write_hit,
  output logic [2:0]           write_index [3],
  output logic [3:0]           reserved [3],

  // writebacks from B
  output logic                 alloc_ready,
  output logic [2:0]           alloc_index,
  input  logic                 alloc,
  input  cbr_pkg::hdr_t        alloc_hdr,
  input  logic [2:0]           alloc_bank,
  input  logic                 alloc_issued,
  input  logic [1:0]           lookup_valid,
  input  logic [2:0]           lookup_index [2],
  input  logic [1:0]           lookup_way_valid,
  input  logic [1:0]           lookup_way [2],
  input  logic                 update_done,
  input  logic [2:0]           update_index,
  output logic                 replay_valid,
  output logic [2:0]           replay_index,
  output logic [2:0]           replay_op,
  output logic [45:0]          replay_addr,
  output logic [1:0]           replay_way,
  output logic [3:0]           replay_agent,
  input  logic                 replay_take,

  // evictions chosen by the directory on lanes B and R
  input  logic [1:0]           victim_valid,
  input  cbr_pkg::victim_t     victim [2],
  output logic [1:0]           evict_ok,
  input  logic [1:0]           evict_used,

  // answers and replies
  input  logic                 ack_valid,
  input  cbr_pkg::hdr_t        ack_hdr,
  input  logic                 go_valid,
  input  cbr_pkg::hdr_t        go_hdr,
  input  logic                 fill_valid,
  input  logic [5:0]           fill_slot,
  input  logic                 done_valid,
  input  logic [3:0]           done_owner,

  // fan-out port 1
  output logic                 fan_valid,
  output logic [45:0]          fan_addr,
  output logic [7:0]           fan_trk,
  output logic [15:0]          fan_targets,
  output logic                 fan_need_slot,
  input  logic                 fan_accept,
  input  logic [5:0]           fan_slot,

  // message streams
  output logic                 a_snp_valid,
  output cbr_pkg::hdr_t        a_snp_hdr,
  input  logic                 a_snp_ready,
  output logic                 b_rsp_valid,
  output cbr_pkg::hdr_t        b_rsp_hdr,
  input  logic                 b_rsp_ready,

  // B-to-A slots
  input  logic                 slot_ready,
  input  logic [5:0]           slot_id,
  output logic                 slot_take,
  output logic                 free_valid,
  output logic [5:0]           free_slot,
  output logic                 discard_valid,
  output logic [5:0]           discard_slot,
  output logic                 drain_valid,
  output logic [5:0]           drain_slot,
  output logic [5:0]           drain_tag,
  output logic [3:0]           drain_owner,
  input  logic                 drain_ready,

  // leaving the chain
  output logic                 release_valid,
  output logic [3:0]           release_index,

  output logic [4:0]           used_count,
  output logic                 idle,
  output logic                 ev_late,
  output logic                 ev_timeout
);

  import cbr_pkg::*;

  localparam int W = WBBUF_WRITEBACKS;
  localparam int K = WBBUF_ENTRIES;

  // Entries 0 to W-1 hold writebacks and W to K-1 evictions. A field that only one kind uses
  // is declared for that range alone.

  // state of every entry
  logic [K-1:0] allocated;
  logic [K-1:0] live;
  logic [45:0]  addr [K];
  logic [3:0]   agent [K];
  logic [K-1:0] slot_valid;
  logic [5:0]   slot [K];
  logic [K-1:0] areq_sent;
  logic [K-1:0] a_go;
  logic [5:0]   atag [K];
  logic [K-1:0] filled;
  logic [K-1:0] drain_sent;
  logic [K-1:0] drained;

  // writebacks
  logic [7:0]   txn [W];
  logic [2:0]   bank [W];
  logic [W-1:0] way_valid;
  logic [1:0]   way [W];
  logic [W-1:0] lookup_needed;
  logic [W-1:0] lookup_busy;
  logic [W-1:0] update_needed;
  logic [W-1:0] update_busy;
  logic [W-1:0] go_sent;

  // evictions
  logic [K-1:W] gen;
  logic [K-1:W] fan_needed;
  logic [K-1:W] need_slot;
  logic [15:0]  pending [W:K-1];
  logic [K-1:W] data;
  logic [K-1:W] wb_hold;
  logic [2:0]   wb_hold_index [W:K-1];
  logic [K-1:W] wb_seen;
  logic [K-1:W] iwb;
  logic [K-1:W] timed_out;
  logic [K-1:W] timer_on;
  logic [15:0]  deadline [W:K-1];
  logic [K-1:W] expire;

  // unit clock
  logic unit_clk;

  cbr_clock_gate u_gate (
    .clk         (clk),
    .enable      (rst || (allocated != '0) || alloc || (victim_valid != '0)),
    .test_enable (test_enable),
    .gclk        (unit_clk)
  );

  // matching
  logic [K-1:0] same [3];

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      evict_hit[p]   = 1'b0;
      evict_index[p] = '0;
      write_hit[p]   = 1'b0;
      write_index[p] = '0;
      reserved[p]    = '0;
      for (int k = 0; k < K; k++) begin
        same[p][k] = live[k] && (addr[k] == match_addr[p]);
      end
      for (int k = 0; k < W; k++) begin
        if (way_valid[k] && live[k] && (bank[k] == match_bank[p]) && (addr[k][10:3] == match_addr[p][10:3]))
          reserved[p][way[k]] = 1'b1;
      end
      for (int k = W; k < K; k++) begin
        if (same[p][k]) begin
          evict_hit[p]   = 1'b1;
          evict_index[p] = evict_index[p] | 4'(k);
        end
      end
      for (int k = 0; k < W; k++) begin
        if (same[p][k]) begin
          write_hit[p]   = 1'b1;
          write_index[p] = write_index[p] | 3'(k);
        end
      end
    end
  end

  // free entries
  logic [W-1:0] write_free;
  logic [K-1:W] evict_free;
  logic [3:0]   evict_free_count;
  logic [2:0]   evict_first;
  logic [2:0]   evict_second;

  assign write_free = ~allocated[W-1:0];
  assign evict_free = ~allocated[K-1:W];

  always_comb begin
    logic [W-1:0] rest;
    evict_first      = 3'(onehot_index(128'(lowest_one(128'(evict_free)))));
    rest             = evict_free & ~W'(lowest_one(128'(evict_free)));
    evict_second     = 3'(onehot_index(128'(lowest_one(128'(rest)))));
    evict_free_count = '0;
    for (int k = W; k < K; k++) begin
      evict_free_count = evict_free_count + 4'(evict_free[k]);
    end
  end

  // The writeback entry is chosen a cycle ahead from the entries free at the last edge and not
  // taken at it, so a writeback entry is reused one cycle after it is freed.
  logic [W-1:0] write_open;

  assign write_open = write_free & ~(alloc ? W'(1 << alloc_index) : W'(0));

  always_ff @(posedge clk) begin
    if (rst)
      alloc_ready <= 1'b0;
    else
      alloc_ready <= write_open != '0;
    alloc_index <= 3'(onehot_index(128'(lowest_one(128'(write_open)))));
  end

  // eviction permission
  // A lookup samples evict_ok when it issues and its victim arrives here several cycles
  // later, so every lookup that issued with it in the last EVICT_WINDOW cycles is counted
  // as a victim still to come. A margin of free entries alone let victims decided in
  // consecutive cycles take more entries than there were.
  localparam int EVICT_WINDOW = 8;

  logic [1:0] granted [EVICT_WINDOW];
  logic [4:0] window_count;
  logic [4:0] window_base;
  logic [1:0] used_now;
  logic [1:0] ok_after [3];

  // window_count holds the grants in granted[1] and up, kept as a running sum of registered
  // values. The room is worked out for each number of grants in this cycle, which arrive late
  // from the issue arbiter.
  always_comb begin
    window_base = window_count + 5'(granted[0][0]) + 5'(granted[0][1]);
    for (int used = 0; used < 3; used++) begin
      logic [4:0] count;
      logic [4:0] room;
      count          = window_base + 5'(used);
      room           = (5'(evict_free_count) > count) ? (5'(evict_free_count) - count) : 5'd0;
      ok_after[used] = {room >= 5'd2, room >= 5'd1};
    end
    used_now = 2'(evict_used[0]) + 2'(evict_used[1]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      evict_ok     <= '0;
      window_count <= '0;
      for (int c = 0; c < EVICT_WINDOW; c++) begin
        granted[c] <= '0;
      end
    end else begin
      evict_ok     <= ok_after[used_now];
      window_count <= window_base - 5'(granted[EVICT_WINDOW-1][0]) - 5'(granted[EVICT_WINDOW-1][1]);
      granted[0]   <= evict_used;
      for (int c = 1; c < EVICT_WINDOW; c++) begin
        granted[c] <= granted[c - 1];
      end
    end
  end

  // evict_ok keeps room for both lanes, so every victim finds an entry
  logic [3:0]   victim_entry [2];
  logic [K-1:W] victim_write;
  logic [K-1:W] victim_second;

  assign victim_entry[0] = 4'(W) + 4'(evict_first);
  assign victim_entry[1] = victim_valid[0] ? (4'(W) + 4'(evict_second)) : (4'(W) + 4'(evict_first));

  // the second victim wins where both name one entry
  always_comb begin
    for (int k = W; k < K; k++) begin
      victim_second[k] = victim_valid[1] && (victim_entry[1] == 4'(k));
      victim_write[k]  = victim_second[k] || (victim_valid[0] && (victim_entry[0] == 4'(k)));
    end
  end

  // a new victim waits for a live writeback of its line
  // A writeback that leaves the chain in this cycle is not waited for. The victim's hold is
  // registered at the edge, after that release has gone by, and would never clear.
  logic [1:0]   victim_hold;
  logic [2:0]   victim_hold_index [2];
  logic [W-1:0] write_leaving;

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      victim_hold[v]       = 1'b0;
      victim_hold_index[v] = '0;
      for (int k = 0; k < W; k++) begin
        if (live[k] && !write_leaving[k] && (addr[k] == victim[v].addr)) begin
          victim_hold[v]       = 1'b1;
          victim_hold_index[v] = 3'(k);
        end
      end
      if (alloc && (alloc_hdr.addr == victim[v].addr)) begin
        victim_hold[v]       = 1'b1;
        victim_hold_index[v] = alloc_index;
      end
    end
  end

  // A new writeback is matched against live evictions by lane B, which carries the address of
  // every allocation in its cycle. This saves a second set of comparators on the same address.
  logic [K-1:W] alloc_match;

  assign alloc_match = same[LANE_B][K-1:W];

  always_ff @(posedge clk) begin
    if (!rst && alloc)
      assert (alloc_hdr.addr == match_addr[LANE_B])
        else $error("writeback allocated without its address on lane B");
  end

  // answers for evictions
  logic [3:0]  ack_entry;
  logic [15:0] ack_agent;
  logic        ack_snoop;
  logic        ack_data;
  logic        ack_evict;
  logic        ack_ok;
  logic        ack_late;

  assign ack_entry = 4'(ack_hdr.trk[6:0] - WBBUF_TRK_BASE);
  assign ack_agent = agent_onehot(ack_hdr.agent);
  assign ack_snoop = (ack_hdr.op == OP_RSP_I) || (ack_hdr.op == OP_RSP_S) || (ack_hdr.op == OP_RSP_I_WB)
                  || (ack_hdr.op == OP_RSP_I_DATA) || (ack_hdr.op == OP_RSP_S_DATA);
  assign ack_data  = (ack_hdr.op == OP_RSP_I_DATA) || (ack_hdr.op == OP_RSP_S_DATA);
  assign ack_evict = ack_entry >= 4'(W);

  // an index below W reads an eviction entry, whose fields ack_evict then masks
  logic [3:0] ack_evict_entry;

  assign ack_evict_entry = {1'b1, ack_entry[2:0]};
  assign ack_ok          = ack_valid && ack_snoop && ack_evict && allocated[ack_entry]
                        && (gen[ack_evict_entry] == ack_hdr.trk[7])
                        && ((pending[ack_evict_entry] & ack_agent) != '0);
  assign ack_late        = ack_valid && (!ack_ok || timed_out[ack_evict_entry]);

  assign discard_valid = ack_ok && timed_out[ack_evict_entry] && ack_data;
  assign discard_slot  = ack_hdr.tag;

  // output registers, filled from the first entry that needs each
  logic [K-1:0] want_areq;
  logic [K-1:0] want_drain;
  logic [K-1:0] want_release;
  logic [K-1:0] pick_areq;
  logic [K-1:0] pick_drain;
  logic [K-1:0] pick_release;
  logic [W-1:0] want_go;
  logic [W-1:0] want_slot;
  logic [W-1:0] want_replay;
  logic [W-1:0] want_release_write;
  logic [W-1:0] pick_go;
  logic [W-1:0] pick_slot;
  logic [W-1:0] pick_replay;
  logic [K-1:W] want_fan;
  logic [K-1:W] want_free;
  logic [K-1:W] want_release_evict;
  logic [K-1:W] pick_fan;
  logic [K-1:W] pick_free;
  logic [K-1:W] hold;
  logic [K-1:W] hold_free;
  logic [K-1:W] answered;
  logic         write_release_valid;
  logic [2:0]   write_release_index;
  logic         go_load;
  logic         areq_load;
  logic         drain_load;
  logic         fan_load;
  logic         replay_load;

  always_comb begin
    for (int k = 0; k < W; k++) begin
      want_release_write[k] = allocated[k] && drained[k] && !lookup_needed[k] && !lookup_busy[k]
                           && !update_needed[k] && !update_busy[k];
    end
  end

  // writebacks sit below evictions, so the lowest release is a writeback whenever one is ready
  assign write_release_valid = want_release_write != '0;
  assign write_release_index = 3'(onehot_index(128'(lowest_one(128'(want_release_write)))));
  assign write_leaving       = write_release_valid ? W'(1 << write_release_index) : '0;
  assign want_release        = {want_release_evict, want_release_write};

  always_comb begin
    for (int k = W; k < K; k++) begin
      hold_free[k] = wb_hold[k] && write_release_valid && (write_release_index == wb_hold_index[k]);
      hold[k]      = (wb_hold[k] && !hold_free[k]) || iwb[k];
      answered[k]  = (pending[k] == '0) || timed_out[k];
    end
    for (int k = 0; k < W; k++) begin
      want_go[k]     = allocated[k] && slot_valid[k] && !go_sent[k];
      want_slot[k]   = allocated[k] && !slot_valid[k] && !drained[k];
      want_areq[k]   = allocated[k] && !areq_sent[k];
      want_drain[k]  = allocated[k] && slot_valid[k] && filled[k] && a_go[k] && !drain_sent[k];
      want_replay[k] = allocated[k] && ((lookup_needed[k] && !lookup_busy[k])
                                        || (drained[k] && update_needed[k] && !update_busy[k] && !lookup_needed[k] && !lookup_busy[k]));
    end
    for (int k = W; k < K; k++) begin
      want_fan[k]   = allocated[k] && fan_needed[k];
      want_areq[k]  = allocated[k] && !fan_needed[k] && answered[k] && data[k] && !areq_sent[k];
      want_drain[k] = allocated[k] && data[k] && filled[k] && a_go[k] && !drain_sent[k];
      want_free[k]  = allocated[k] && !fan_needed[k] && (pending[k] == '0) && !data[k] && slot_valid[k];
      want_release_evict[k] = live[k] && !fan_needed[k] && answered[k] && !hold[k]
                           && (!data[k] || drained[k]) && !(slot_valid[k] && !data[k] && (pending[k] == '0));
    end
  end

  assign pick_go      = W'(lowest_one(128'(want_go)));
  assign pick_areq    = K'(lowest_one(128'(want_areq)));
  assign pick_drain   = K'(lowest_one(128'(want_drain)));
  assign pick_fan     = W'(lowest_one(128'(want_fan)));
  assign pick_replay  = W'(lowest_one(128'(want_replay)));
  assign pick_slot    = W'(lowest_one(128'(want_slot)));
  assign pick_free    = W'(lowest_one(128'(want_free)));
  assign pick_release = K'(lowest_one(128'(want_release)));

  logic [2:0] go_pick_index;
  logic [3:0] areq_pick_index;
  logic [3:0] drain_pick_index;
  logic [3:0] fan_pick_index;
  logic [2:0] replay_pick_index;
  logic [3:0] free_pick_index;

  assign go_pick_index     = 3'(onehot_index(128'(pick_go)));
  assign areq_pick_index   = 4'(onehot_index(128'(pick_areq)));
  assign drain_pick_index  = 4'(onehot_index(128'(pick_drain)));
  assign fan_pick_index    = {1'b1, 3'(onehot_index(128'(pick_fan)))};
  assign replay_pick_index = 3'(onehot_index(128'(pick_replay)));
  assign free_pick_index   = {1'b1, 3'(onehot_index(128'(pick_free)))};

  assign go_load     = (want_go != '0) && (!b_rsp_valid || b_rsp_ready);
  assign areq_load   = (want_areq != '0) && (!a_snp_valid || a_snp_ready);
  assign drain_load  = (want_drain != '0) && (!drain_valid || drain_ready);
  assign fan_load    = (want_fan != '0) && (!fan_valid || fan_accept);
  assign replay_load = (want_replay != '0) && (!replay_valid || replay_take);
  assign slot_take   = (want_slot != '0) && slot_ready;

  assign free_valid    = want_free != '0;
  assign free_slot     = slot[free_pick_index];
  // A release is announced to the tracker in the cycle after the entry leaves the chain. A
  // lookup that matched the entry in that cycle then still sees its release at E1.
  logic release_now;

  assign release_now = want_release != '0;

  always_ff @(posedge clk) begin
    if (rst)
      release_valid <= 1'b0;
    else
      release_valid <= release_now;
    release_index <= 4'(onehot_index(128'(pick_release)));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b_rsp_valid  <= 1'b0;
      a_snp_valid  <= 1'b0;
      drain_valid  <= 1'b0;
      fan_valid    <= 1'b0;
      replay_valid <= 1'b0;
    end else begin
      if (!b_rsp_valid || b_rsp_ready)
        b_rsp_valid <= want_go != '0;
      if (!a_snp_valid || a_snp_ready)
        a_snp_valid <= want_areq != '0;
      if (!drain_valid || drain_ready)
        drain_valid <= want_drain != '0;
      if (!fan_valid || fan_accept)
        fan_valid <= want_fan != '0;
      if (!replay_valid || replay_take)
        replay_valid <= want_replay != '0;
    end
  end

  // The output registers stay on the free clock with an enable, because they launch paths into
  // other units and the synthesis estimate counts a gate's delay against those paths.
  // WbGo toward B
  logic [45:0] go_addr;
  logic [7:0]  go_txn;
  logic [3:0]  go_agent;
  logic [5:0]  go_tag;

  always_ff @(posedge clk) begin
    if (go_load) begin
      go_addr  <= addr[4'(go_pick_index)];
      go_txn   <= txn[go_pick_index];
      go_agent <= agent[4'(go_pick_index)];
      go_tag   <= slot[4'(go_pick_index)];
    end
  end

  always_comb begin
    b_rsp_hdr       = '0;
    b_rsp_hdr.op    = OP_WB_GO;
    b_rsp_hdr.addr  = go_addr;
    b_rsp_hdr.txn   = go_txn;
    b_rsp_hdr.agent = go_agent;
    b_rsp_hdr.tag   = go_tag;
  end

  // WbReq toward A
  logic [45:0] areq_addr;
  logic [3:0]  areq_entry;
  logic [3:0]  areq_agent;

  always_ff @(posedge clk) begin
    if (areq_load) begin
      areq_addr  <= addr[areq_pick_index];
      areq_entry <= areq_pick_index;
      areq_agent <= agent[areq_pick_index];
    end
  end

  always_comb begin
    a_snp_hdr       = '0;
    a_snp_hdr.op    = OP_WB_REQ;
    a_snp_hdr.addr  = areq_addr;
    a_snp_hdr.txn   = WBBUF_TXN_BASE + 8'(areq_entry);
    a_snp_hdr.agent = areq_agent;
  end

  // drain
  always_ff @(posedge clk) begin
    if (drain_load) begin
      drain_slot  <= slot[drain_pick_index];
      drain_tag   <= atag[drain_pick_index];
      drain_owner <= drain_pick_index;
    end
  end

  // eviction snoops
  logic [3:0] fan_owner;
  logic       fan_gen;

  always_ff @(posedge clk) begin
    if (fan_load) begin
      fan_addr      <= addr[fan_pick_index];
      fan_gen       <= gen[fan_pick_index];
      fan_targets   <= pending[fan_pick_index];
      fan_need_slot <= need_slot[fan_pick_index];
      fan_owner     <= fan_pick_index;
    end
  end

  assign fan_trk = {fan_gen, WBBUF_TRK_BASE + 7'(fan_owner)};

  // directory lookups and updates
  logic replay_lookup;

  always_ff @(posedge clk) begin
    if (replay_load) begin
      replay_index  <= replay_pick_index;
      replay_lookup <= lookup_needed[replay_pick_index];
      replay_addr   <= addr[4'(replay_pick_index)];
      replay_way    <= way[replay_pick_index];
      replay_agent  <= agent[4'(replay_pick_index)];
    end
  end

  assign replay_op = replay_lookup ? DOP_WB : DOP_UPD_WB;

  // Fields written only when an entry is allocated, or when its snoops are accepted, load
  // under a clock gate for each entry instead of a hold multiplexer on every bit.
  logic [5:0] write_slot [W];

  for (genvar k = 0; k < W; k++) begin : g_write
    logic        entry_clk;
    logic [45:0] entry_addr;
    logic [7:0]  entry_txn;
    logic [3:0]  entry_agent;
    logic [2:0]  entry_bank;

    cbr_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc && (alloc_index == 3'(k))),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_addr  <= alloc_hdr.addr;
      entry_txn   <= alloc_hdr.txn;
      entry_agent <= alloc_hdr.agent;
      entry_bank  <= alloc_bank;
    end

    assign addr[k]  = entry_addr;
    assign txn[k]   = entry_txn;
    assign agent[k] = entry_agent;
    assign bank[k]  = entry_bank;
    assign slot[k]  = write_slot[k];
  end

  for (genvar k = W; k < K; k++) begin : g_evict
    logic        entry_clk;
    logic        accept_clk;
    logic        entry_gen;
    logic [45:0] entry_addr;
    logic [3:0]  entry_agent;
    logic        entry_need_slot;
    logic [5:0]  entry_slot;
    logic [15:0] entry_deadline;

    cbr_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || victim_write[k]),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst)
        entry_gen <= 1'b0;
      else
        entry_gen <= !entry_gen;
    end

    // these load during a reset too, which is harmless because the entry is not live after it
    always_ff @(posedge entry_clk) begin
      entry_addr      <= victim[victim_second[k]].addr;
      entry_agent     <= victim[victim_second[k]].owner;
      entry_need_slot <= (victim[victim_second[k]].state == DIR_OWNED)
                      && ((agent_onehot(victim[victim_second[k]].owner) & agent_mask) != '0);
    end

    cbr_clock_gate u_accept_gate (
      .clk         (clk),
      .enable      (allocated[k] && fan_valid && fan_accept && (fan_owner == 4'(k))),
      .test_enable (test_enable),
      .gclk        (accept_clk)
    );

    always_ff @(posedge accept_clk) begin
      entry_slot     <= fan_slot;
      entry_deadline <= now + timeout_limit;
    end

    // answers and the allocation are the only writes of the pending agents
    logic        pending_clk;
    logic        answer;
    logic [15:0] entry_pending;

    assign answer = allocated[k] && ack_ok && (ack_entry == 4'(k));

    cbr_clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (victim_write[k] || answer),
      .test_enable (test_enable),
      .gclk        (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      if (answer)
        entry_pending <= entry_pending & ~ack_agent;
      else
        entry_pending <= victim[victim_second[k]].presence & agent_mask;
    end

    assign gen[k]       = entry_gen;
    assign pending[k]   = entry_pending;
    assign addr[k]      = entry_addr;
    assign agent[k]     = entry_agent;
    assign need_slot[k] = entry_need_slot;
    assign slot[k]      = entry_slot;
    assign deadline[k]  = entry_deadline;
  end

  // entry state
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      allocated <= '0;
      live      <= '0;
      timer_on  <= '0;
    end else begin
      // writebacks from B
      for (int k = 0; k < W; k++) begin
        if (alloc && (3'(k) == alloc_index)) begin
          allocated[k]     <= 1'b1;
          live[k]          <= 1'b1;
          way_valid[k]     <= 1'b0;
          lookup_needed[k] <= !alloc_issued;
          lookup_busy[k]   <= alloc_issued;
          update_needed[k] <= 1'b0;
          update_busy[k]   <= 1'b0;
          slot_valid[k]    <= 1'b0;
          go_sent[k]       <= 1'b0;
          areq_sent[k]     <= 1'b0;
          a_go[k]          <= 1'b0;
          filled[k]        <= 1'b0;
          drain_sent[k]    <= 1'b0;
          drained[k]       <= 1'b0;
        end

        if (allocated[k]) begin
          // progress
          if (slot_take && pick_slot[k]) begin
            slot_valid[k] <= 1'b1;
            write_slot[k] <= slot_id;
          end
          if (go_load && pick_go[k])
            go_sent[k] <= 1'b1;
          if (areq_load && pick_areq[k])
            areq_sent[k] <= 1'b1;
          if (drain_load && pick_drain[k])
            drain_sent[k] <= 1'b1;
          if (go_valid && (go_hdr.txn[3:0] == 4'(k))) begin
            a_go[k] <= 1'b1;
            atag[k] <= go_hdr.tag;
          end
          if (fill_valid && slot_valid[k] && (fill_slot == slot[k]))
            filled[k] <= 1'b1;
          if (done_valid && (done_owner == 4'(k))) begin
            drained[k]       <= 1'b1;
            slot_valid[k]    <= 1'b0;
            update_needed[k] <= way_valid[k];
          end

          // directory lookups and updates
          if (replay_load && pick_replay[k]) begin
            if (lookup_needed[k]) begin
              lookup_needed[k] <= 1'b0;
              lookup_busy[k]   <= 1'b1;
            end else begin
              update_busy[k] <= 1'b1;
            end
          end
          for (int p = 0; p < 2; p++) begin
            if (lookup_valid[p] && (lookup_index[p] == 3'(k))) begin
              lookup_busy[k] <= 1'b0;
              way_valid[k]   <= lookup_way_valid[p];
              if (drained[k])
                update_needed[k] <= lookup_way_valid[p];
            end
          end
          if (update_done && (update_index == 3'(k))) begin
            update_busy[k]   <= 1'b0;
            update_needed[k] <= 1'b0;
          end

          // A writeback is released only once drained, and its slot went back with the drain,
          // so the entry is freed as it leaves the chain.
          if (release_now && pick_release[k]) begin
            live[k]      <= 1'b0;
            allocated[k] <= 1'b0;
          end
        end
      end

      // evictions chosen by the directory
      for (int k = W; k < K; k++) begin
        if (victim_write[k]) begin
          allocated[k]     <= 1'b1;
          live[k]          <= 1'b1;
          slot_valid[k]    <= 1'b0;
          areq_sent[k]     <= 1'b0;
          a_go[k]          <= 1'b0;
          filled[k]        <= 1'b0;
          drain_sent[k]    <= 1'b0;
          drained[k]       <= 1'b0;
          fan_needed[k]    <= (victim[victim_second[k]].presence & agent_mask) != '0;
          data[k]          <= 1'b0;
          wb_hold[k]       <= victim_hold[victim_second[k]];
          wb_hold_index[k] <= victim_hold_index[victim_second[k]];
          wb_seen[k]       <= victim_hold[victim_second[k]];
          iwb[k]           <= 1'b0;
          timed_out[k]     <= 1'b0;
          timer_on[k]      <= 1'b0;
        end

        if (allocated[k]) begin
          // a new writeback of a line in eviction
          if (alloc && alloc_match[k]) begin
            wb_hold[k]       <= 1'b1;
            wb_hold_index[k] <= alloc_index;
            wb_seen[k]       <= 1'b1;
            iwb[k]           <= 1'b0;
          end else if (hold_free[k]) begin
            wb_hold[k] <= 1'b0;
          end

          // progress
          if (areq_load && pick_areq[k])
            areq_sent[k] <= 1'b1;
          if (drain_load && pick_drain[k])
            drain_sent[k] <= 1'b1;
          if (go_valid && (go_hdr.txn[3:0] == 4'(k))) begin
            a_go[k] <= 1'b1;
            atag[k] <= go_hdr.tag;
          end
          if (fill_valid && slot_valid[k] && (fill_slot == slot[k]))
            filled[k] <= 1'b1;
          if (done_valid && (done_owner == 4'(k))) begin
            drained[k]    <= 1'b1;
            slot_valid[k] <= 1'b0;
          end

          // eviction snoops and answers
          if (fan_load && pick_fan[k])
            fan_needed[k] <= 1'b0;
          if (fan_valid && fan_accept && (fan_owner == 4'(k))) begin
            slot_valid[k] <= fan_need_slot;
            timer_on[k]   <= timeout_limit != '0;
          end
          if (ack_ok && (ack_entry == 4'(k))) begin
            if (ack_data && !timed_out[k])
              data[k] <= 1'b1;
            if (ack_data && timed_out[k])
              slot_valid[k] <= 1'b0;
            if ((ack_hdr.op == OP_RSP_I_WB) && !wb_seen[k] && !(alloc && alloc_match[k]))
              iwb[k] <= 1'b1;
            if ((pending[k] & ~ack_agent) == '0)
              timer_on[k] <= 1'b0;
          end
          if (expire[k]) begin
            timer_on[k]  <= 1'b0;
            timed_out[k] <= 1'b1;
          end
          if (free_valid && pick_free[k])
            slot_valid[k] <= 1'b0;

          // leaving the chain, and the entry once nothing is owed to it
          if (release_now && pick_release[k]) begin
            live[k] <= 1'b0;
            if ((pending[k] == '0) && !(slot_valid[k] && !data[k]))
              allocated[k] <= 1'b0;
          end
          if (!live[k] && (pending[k] == '0) && !slot_valid[k])
            allocated[k] <= 1'b0;
        end
      end
    end
  end

  // ways found by the lookups of writebacks
  always_ff @(posedge unit_clk) begin
    for (int k = 0; k < W; k++) begin
      for (int p = 0; p < 2; p++) begin
        if (lookup_valid[p] && (lookup_index[p] == 3'(k)))
          way[k] <= lookup_way[p];
      end
    end
  end

  // status
  always_comb begin
    for (int k = W; k < K; k++) begin
      expire[k] = timer_on[k] && (now == deadline[k]);
    end
  end

  always_comb begin
    used_count = '0;
    for (int k = 0; k < K; k++) begin
      used_count = used_count + 5'(allocated[k]);
    end
  end

  assign idle = allocated == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_late    <= 1'b0;
      ev_timeout <= 1'b0;
    end else begin
      ev_late    <= ack_late;
      ev_timeout <= expire != '0;
    end
  end

endmodule
