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

  // entry state
  logic [K-1:0] allocated;
  logic [K-1:0] live;
  logic [K-1:0] gen;
  logic [45:0]  addr [K];
  logic [7:0]   txn [K];
  logic [3:0]   agent [K];
  logic [2:0]   bank [K];
  logic [K-1:0] way_valid;
  logic [1:0]   way [W];
  logic [K-1:0] lookup_needed;
  logic [K-1:0] lookup_busy;
  logic [K-1:0] update_needed;
  logic [K-1:0] update_busy;
  logic [K-1:0] slot_valid;
  logic [5:0]   slot [K];
  logic [K-1:0] go_sent;
  logic [K-1:0] areq_sent;
  logic [K-1:0] a_go;
  logic [5:0]   atag [K];
  logic [K-1:0] filled;
  logic [K-1:0] drain_sent;
  logic [K-1:0] drained;
  logic [K-1:0] fan_needed;
  logic [K-1:0] need_slot;
  logic [15:0]  pending [K];
  logic [K-1:0] data;
  logic [K-1:0] wb_hold;
  logic [2:0]   wb_hold_index [K];
  logic [K-1:0] wb_seen;
  logic [K-1:0] iwb;
  logic [K-1:0] timed_out;
  logic [K-1:0] timer_on;
  logic [15:0]  deadline [K];
  logic [K-1:0] expire;

  // unit clock
  logic unit_clk;

  cbr_clock_gate u_gate (
    .clk         (clk),
    .enable      (rst || (allocated != '0) || alloc || (victim_valid != '0)),
    .test_enable (test_enable),
    .gclk        (unit_clk)
  );

  // matching
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      logic [K-1:0] same;
      same = '0;
      evict_hit[p]   = 1'b0;
      evict_index[p] = '0;
      write_hit[p]   = 1'b0;
      write_index[p] = '0;
      reserved[p]    = '0;
      for (int k = 0; k < K; k++) begin
        same[k] = live[k] && (addr[k] == match_addr[p]);
      end
      for (int k = 0; k < W; k++) begin
        if (way_valid[k] && live[k] && (bank[k] == match_bank[p]) && (addr[k][10:3] == match_addr[p][10:3]))
          reserved[p][way[k]] = 1'b1;
      end
      for (int k = W; k < K; k++) begin
        if (same[k]) begin
          evict_hit[p]   = 1'b1;
          evict_index[p] = evict_index[p] | 4'(k);
        end
      end
      for (int k = 0; k < W; k++) begin
        if (same[k]) begin
          write_hit[p]   = 1'b1;
          write_index[p] = write_index[p] | 3'(k);
        end
      end
    end
  end

  // free entries
  logic [K-1:0] free_map;
  logic [W-1:0] write_free;
  logic [W-1:0] evict_free;
  logic [3:0]   evict_free_count;
  logic [2:0]   evict_first;
  logic [2:0]   evict_second;

  assign free_map   = ~allocated;
  assign write_free = free_map[W-1:0];
  assign evict_free = free_map[K-1:W];

  always_comb begin
    logic [W-1:0] rest;
    evict_first      = 3'(onehot_index(128'(lowest_one(128'(evict_free)))));
    rest             = evict_free & ~W'(lowest_one(128'(evict_free)));
    evict_second     = 3'(onehot_index(128'(lowest_one(128'(rest)))));
    evict_free_count = '0;
    for (int k = 0; k < W; k++) begin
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
  logic [3:0] victim_entry [2];

  assign victim_entry[0] = 4'(W) + 4'(evict_first);
  assign victim_entry[1] = victim_valid[0] ? (4'(W) + 4'(evict_second)) : (4'(W) + 4'(evict_first));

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

  // a new writeback is matched against live evictions
  logic [K-1:0] alloc_match;

  always_comb begin
    for (int k = 0; k < K; k++) begin
      alloc_match[k] = live[k] && (addr[k] == alloc_hdr.addr) && (k >= W);
    end
  end

  // answers for evictions
  logic [3:0]  ack_entry;
  logic [15:0] ack_agent;
  logic        ack_snoop;
  logic        ack_data;
  logic        ack_shared_unused;
  logic        ack_ok;
  logic        ack_late;

  assign ack_entry = 4'(ack_hdr.trk[6:0] - WBBUF_TRK_BASE);
  assign ack_agent = agent_onehot(ack_hdr.agent);
  assign ack_snoop = (ack_hdr.op == OP_RSP_I) || (ack_hdr.op == OP_RSP_S) || (ack_hdr.op == OP_RSP_I_WB)
                  || (ack_hdr.op == OP_RSP_I_DATA) || (ack_hdr.op == OP_RSP_S_DATA);
  assign ack_data  = (ack_hdr.op == OP_RSP_I_DATA) || (ack_hdr.op == OP_RSP_S_DATA);
  assign ack_ok    = ack_valid && ack_snoop && (ack_entry >= 4'(W)) && allocated[ack_entry]
                  && (gen[ack_entry] == ack_hdr.trk[7]) && ((pending[ack_entry] & ack_agent) != '0);
  assign ack_late  = ack_valid && (!ack_ok || timed_out[ack_entry]);

  assign discard_valid = ack_ok && timed_out[ack_entry] && ack_data;
  assign discard_slot  = ack_hdr.tag;

  // output registers, filled from the first entry that needs each
  logic [K-1:0] want_go;
  logic [K-1:0] want_areq;
  logic [K-1:0] want_drain;
  logic [K-1:0] want_fan;
  logic [K-1:0] want_replay;
  logic [K-1:0] want_slot;
  logic [K-1:0] want_free;
  logic [W-1:0] want_release_write;
  logic [W-1:0] want_release_evict;
  logic [K-1:0] want_release;
  logic [K-1:0] pick_go;
  logic [K-1:0] pick_areq;
  logic [K-1:0] pick_drain;
  logic [K-1:0] pick_fan;
  logic [K-1:0] pick_replay;
  logic [K-1:0] pick_slot;
  logic [K-1:0] pick_free;
  logic [K-1:0] pick_release;
  logic [K-1:0] hold;
  logic [K-1:0] hold_free;
  logic [K-1:0] answered;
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
    for (int k = 0; k < K; k++) begin
      hold_free[k] = wb_hold[k] && write_release_valid && (write_release_index == wb_hold_index[k]);
      hold[k]      = (wb_hold[k] && !hold_free[k]) || iwb[k];
      answered[k]  = (pending[k] == '0) || timed_out[k];
    end
    for (int k = 0; k < W; k++) begin
      want_go[k]     = allocated[k] && slot_valid[k] && !go_sent[k];
      want_slot[k]   = allocated[k] && !slot_valid[k] && !drained[k];
      want_areq[k]   = allocated[k] && !areq_sent[k];
      want_drain[k]  = allocated[k] && slot_valid[k] && filled[k] && a_go[k] && !drain_sent[k];
      want_fan[k]    = 1'b0;
      want_replay[k] = allocated[k] && ((lookup_needed[k] && !lookup_busy[k])
                                        || (drained[k] && update_needed[k] && !update_busy[k] && !lookup_needed[k] && !lookup_busy[k]));
      want_free[k]   = 1'b0;
    end
    for (int k = W; k < K; k++) begin
      want_go[k]     = 1'b0;
      want_slot[k]   = 1'b0;
      want_fan[k]    = allocated[k] && fan_needed[k];
      want_areq[k]   = allocated[k] && !fan_needed[k] && answered[k] && data[k] && !areq_sent[k];
      want_drain[k]  = allocated[k] && data[k] && filled[k] && a_go[k] && !drain_sent[k];
      want_replay[k] = 1'b0;
      want_free[k]   = allocated[k] && !fan_needed[k] && (pending[k] == '0) && !data[k] && slot_valid[k];
      want_release_evict[k - W] = live[k] && !fan_needed[k] && answered[k] && !hold[k]
                               && (!data[k] || drained[k]) && !(slot_valid[k] && !data[k] && (pending[k] == '0));
    end
  end

  assign pick_go      = K'(lowest_one(128'(want_go)));
  assign pick_areq    = K'(lowest_one(128'(want_areq)));
  assign pick_drain   = K'(lowest_one(128'(want_drain)));
  assign pick_fan     = K'(lowest_one(128'(want_fan)));
  assign pick_replay  = K'(lowest_one(128'(want_replay)));
  assign pick_slot    = K'(lowest_one(128'(want_slot)));
  assign pick_free    = K'(lowest_one(128'(want_free)));
  assign pick_release = K'(lowest_one(128'(want_release)));

  logic [3:0] go_pick_index;
  logic [3:0] areq_pick_index;
  logic [3:0] drain_pick_index;
  logic [3:0] fan_pick_index;
  logic [3:0] replay_pick_index;
  logic [3:0] free_pick_index;

  assign go_pick_index     = 4'(onehot_index(128'(pick_go)));
  assign areq_pick_index   = 4'(onehot_index(128'(pick_areq)));
  assign drain_pick_index  = 4'(onehot_index(128'(pick_drain)));
  assign fan_pick_index    = 4'(onehot_index(128'(pick_fan)));
  assign replay_pick_index = 4'(onehot_index(128'(pick_replay)));
  assign free_pick_index   = 4'(onehot_index(128'(pick_free)));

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

  logic [3:0] fan_owner;

  always_ff @(posedge clk) begin
    if (go_load) begin
      b_rsp_hdr       <= '0;
      b_rsp_hdr.op    <= OP_WB_GO;
      b_rsp_hdr.addr  <= addr[go_pick_index];
      b_rsp_hdr.txn   <= txn[go_pick_index];
      b_rsp_hdr.agent <= agent[go_pick_index];
      b_rsp_hdr.tag   <= slot[go_pick_index];
    end
    if (areq_load) begin
      a_snp_hdr       <= '0;
      a_snp_hdr.op    <= OP_WB_REQ;
      a_snp_hdr.addr  <= addr[areq_pick_index];
      a_snp_hdr.txn   <= WBBUF_TXN_BASE + 8'(areq_pick_index);
      a_snp_hdr.agent <= agent[areq_pick_index];
    end
    if (drain_load) begin
      drain_slot  <= slot[drain_pick_index];
      drain_tag   <= atag[drain_pick_index];
      drain_owner <= drain_pick_index;
    end
    if (fan_load) begin
      fan_addr      <= addr[fan_pick_index];
      fan_trk       <= {gen[fan_pick_index], WBBUF_TRK_BASE + 7'(fan_pick_index)};
      fan_targets   <= pending[fan_pick_index];
      fan_need_slot <= need_slot[fan_pick_index];
      fan_owner     <= fan_pick_index;
    end
    if (replay_load) begin
      replay_index <= replay_pick_index[2:0];
      replay_op    <= lookup_needed[replay_pick_index] ? DOP_WB : DOP_UPD_WB;
      replay_addr  <= addr[replay_pick_index];
      replay_way   <= way[replay_pick_index[2:0]];
      replay_agent <= agent[replay_pick_index];
    end
  end

  // entries
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      allocated <= '0;
      live      <= '0;
      gen       <= '0;
      timer_on  <= '0;
    end else begin
      for (int k = 0; k < K; k++) begin
        // writeback from B
        if (alloc && (k < W) && (3'(k) == alloc_index)) begin
          allocated[k]     <= 1'b1;
          live[k]          <= 1'b1;
          gen[k]           <= !gen[k];
          addr[k]          <= alloc_hdr.addr;
          txn[k]           <= alloc_hdr.txn;
          agent[k]         <= alloc_hdr.agent;
          bank[k]          <= alloc_bank;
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
          fan_needed[k]    <= 1'b0;
          need_slot[k]     <= 1'b0;
          pending[k]       <= '0;
          data[k]          <= 1'b0;
          wb_hold[k]       <= 1'b0;
          wb_seen[k]       <= 1'b0;
          iwb[k]           <= 1'b0;
          timed_out[k]     <= 1'b0;
          timer_on[k]      <= 1'b0;
        end

        // eviction chosen by the directory
        for (int v = 0; v < 2; v++) begin
          if (victim_valid[v] && (4'(k) == victim_entry[v])) begin
            allocated[k]     <= 1'b1;
            live[k]          <= 1'b1;
            gen[k]           <= !gen[k];
            addr[k]          <= victim[v].addr;
            txn[k]           <= '0;
            agent[k]         <= victim[v].owner;
            bank[k]          <= '0;
            way_valid[k]     <= 1'b0;
            lookup_needed[k] <= 1'b0;
            lookup_busy[k]   <= 1'b0;
            update_needed[k] <= 1'b0;
            update_busy[k]   <= 1'b0;
            slot_valid[k]    <= 1'b0;
            go_sent[k]       <= 1'b0;
              areq_sent[k]     <= 1'b0;
            a_go[k]          <= 1'b0;
            filled[k]        <= 1'b0;
            drain_sent[k]    <= 1'b0;
            drained[k]       <= 1'b0;
            pending[k]       <= victim[v].presence & agent_mask;
            fan_needed[k]    <= (victim[v].presence & agent_mask) != '0;
            need_slot[k]     <= (victim[v].state == DIR_OWNED) && ((agent_onehot(victim[v].owner) & agent_mask) != '0);
            data[k]          <= 1'b0;
            wb_hold[k]       <= victim_hold[v];
            wb_hold_index[k] <= victim_hold_index[v];
            wb_seen[k]       <= victim_hold[v];
            iwb[k]           <= 1'b0;
            timed_out[k]     <= 1'b0;
            timer_on[k]      <= 1'b0;
          end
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

          // writeback progress
          if (slot_take && pick_slot[k]) begin
            slot_valid[k] <= 1'b1;
            slot[k]       <= slot_id;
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
            update_needed[k] <= way_valid[k] && (k < W);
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
            if (lookup_valid[p] && (k < W) && (lookup_index[p] == 3'(k))) begin
              lookup_busy[k] <= 1'b0;
              way_valid[k]   <= lookup_way_valid[p];
              if (drained[k])
                update_needed[k] <= lookup_way_valid[p];
            end
          end
          if (update_done && (k < W) && (update_index == 3'(k))) begin
            update_busy[k]   <= 1'b0;
            update_needed[k] <= 1'b0;
          end

          // eviction snoops and answers
          if (fan_load && pick_fan[k])
            fan_needed[k] <= 1'b0;
          if (fan_valid && fan_accept && (fan_owner == 4'(k))) begin
            slot_valid[k] <= fan_need_slot;
            slot[k]       <= fan_slot;
            timer_on[k]   <= timeout_limit != '0;
            deadline[k]   <= now + timeout_limit;
          end
          if (ack_ok && (ack_entry == 4'(k))) begin
            pending[k] <= pending[k] & ~ack_agent;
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
    for (int k = 0; k < K; k++) begin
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
