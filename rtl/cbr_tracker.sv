module cbr_tracker #(
  parameter int TRACKER_ENTRIES = 64
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  // settings and state
  input  logic [15:0]           agent_mask,
  input  logic [1:0]            hash_sel,
  input  logic [15:0]           timeout_limit,
  input  logic [3:0]            timeout_prescale,
  input  logic                  init_done,
  input  logic                  sweep_busy,
  output logic [15:0]           now,

  // arrivals
  input  logic                  a_snp_valid,
  input  cbr_pkg::hdr_t         a_snp_hdr,
  input  logic [5:0]            a_snp_folds,
  output logic                  a_snp_pop,
  input  logic [4:0]            a_snp_held,
  input  logic                  b_req_valid,
  input  cbr_pkg::hdr_t         b_req_hdr,
  input  logic [5:0]            b_req_folds,
  output logic                  b_req_pop,
  input  logic                  b_wb_valid,
  input  cbr_pkg::hdr_t         b_wb_hdr,
  input  logic [5:0]            b_wb_folds,
  output logic                  b_wb_pop,

  // replies
  input  logic                  b_rsp_valid,
  input  cbr_pkg::hdr_t         b_rsp_hdr,
  output logic                  b_rsp_pop,
  input  logic                  a_rsp_valid,
  input  cbr_pkg::hdr_t         a_rsp_hdr,
  output logic                  a_rsp_pop,

  // directory lanes
  output logic [2:0]            dir_request_valid,
  output logic [2:0]            dir_request_bank [3],
  output logic [7:0]            dir_request_set [3],
  input  logic [2:0]            dir_issued,
  output cbr_pkg::dir_cmd_t     dir_lane_cmd [3],
  output logic [3:0]            dir_lane_reserved [3],
  output logic [2:0]            dir_lane_cancel,
  input  logic [2:0]            dir_result_valid,
  input  cbr_pkg::dir_result_t  dir_result [3],

  // writeback buffer matching, per lane
  output logic [45:0]           wb_match_addr [3],
  output logic [2:0]            wb_match_bank [3],
  input  logic [2:0]            wb_evict_hit,
  input  logic [3:0]            wb_evict_index [3],
  input  logic [2:0]            wb_write_hit,
  input  logic [2:0]            wb_write_index [3],
  input  logic [3:0]            wb_reserved [3],

  // writeback buffer allocation and lookups
  input  logic                  wb_alloc_ready,
  input  logic [2:0]            wb_alloc_index,
  output logic                  wb_alloc,
  output cbr_pkg::hdr_t         wb_alloc_hdr,
  output logic [2:0]            wb_alloc_bank,
  output logic                  wb_alloc_issued,
  output logic [1:0]            wb_lookup_valid,
  output logic [2:0]            wb_lookup_index [2],
  output logic [1:0]            wb_lookup_way_valid,
  output logic [1:0]            wb_lookup_way [2],
  output logic                  wb_update_done,
  output logic [2:0]            wb_update_index,
  input  logic                  wb_replay_valid,
  input  logic [2:0]            wb_replay_index,
  input  logic [2:0]            wb_replay_op,
  input  logic [45:0]           wb_replay_addr,
  input  logic [1:0]            wb_replay_way,
  input  logic [3:0]            wb_replay_agent,
  output logic                  wb_replay_take,
  input  logic                  wb_free_valid,
  input  logic [3:0]            wb_free_index,

  // answers for writeback buffer entries
  output logic                  wb_ack_valid,
  output cbr_pkg::hdr_t         wb_ack_hdr,
  output logic                  wb_go_valid,
  output cbr_pkg::hdr_t         wb_go_hdr,

  // fan-out port 0
  output logic                  fan_valid,
  output logic                  fan_invalidate,
  output logic [45:0]           fan_addr,
  output logic [7:0]            fan_trk,
  output logic [15:0]           fan_targets,
  output logic                  fan_need_slot,
  input  logic                  fan_accept,
  input  logic [5:0]            fan_slot,

  // message streams
  output logic                  a_req_valid,
  output cbr_pkg::hdr_t         a_req_hdr,
  input  logic                  a_req_ready,
  output logic                  a_snp_out_valid,
  output cbr_pkg::hdr_t         a_snp_out_hdr,
  input  logic                  a_snp_out_ready,
  output logic                  a_rsp_out_valid,
  output cbr_pkg::hdr_t         a_rsp_out_hdr,
  input  logic                  a_rsp_out_ready,
  output logic                  b_rsp_out_valid,
  output cbr_pkg::hdr_t         b_rsp_out_hdr,
  input  logic                  b_rsp_out_ready,

  // A-to-B line buffer
  input  logic                  ab_alloc_ready,
  input  logic [5:0]            ab_alloc_slot,
  output logic                  ab_alloc_take,
  output logic                  ab_free_valid,
  output logic [5:0]            ab_free_slot,
  input  logic                  ab_fill_valid,
  input  logic [5:0]            ab_fill_slot,
  output logic                  ab_drain_valid,
  output logic [5:0]            ab_drain_slot,
  output logic [5:0]            ab_drain_tag,
  input  logic                  ab_drain_ready,

  // B-to-A line buffer
  input  logic                  ba_fill_valid,
  input  logic [5:0]            ba_fill_slot,
  output logic                  ba_free_valid,
  output logic [5:0]            ba_free_slot,
  output logic                  ba_discard_valid,
  output logic [5:0]            ba_discard_slot,
  output logic                  ba_drain_valid,
  output logic [5:0]            ba_drain_slot,
  output logic [5:0]            ba_drain_tag,
  output logic [6:0]            ba_drain_owner,
  input  logic                  ba_drain_ready,
  input  logic                  ba_done_valid,
  input  logic [6:0]            ba_done_owner,

  // status
  output logic [6:0]            used_count,
  output logic                  idle,
  output logic                  ev_timeout,
  output logic                  ev_late
);

  import cbr_pkg::*;

  localparam int N      = TRACKER_ENTRIES;
  localparam int GROUPS = (N + 7) / 8;
  localparam int REQUEST_LIMIT = N - 8;
  localparam int INDEX_BITS = $clog2(N);

  // entry states
  typedef enum logic [4:0] {
    ST_IDLE,
    ST_ARRIVE,
    ST_WAIT,
    ST_LOOKUP,
    ST_INFLIGHT,
    ST_FANOUT,
    ST_FANQ,
    ST_ANSWERS,
    ST_REPLY,
    ST_REPLY_OUT,
    ST_RECALL,
    ST_RECALL_GO,
    ST_RECALL_DRAIN,
    ST_TO_A,
    ST_WAIT_A,
    ST_GRANT_HOLD,
    ST_GRANT,
    ST_WAIT_ACK,
    ST_UPDATE,
    ST_UPD_INFLIGHT,
    ST_COMPACK,
    ST_DONE,
    ST_QUARANTINE,
    ST_DROP,
    ST_ACK_OUT
  } state_t;

  // actions through the shared read port
  typedef enum logic [3:0] {
    ACT_LOOKUP,
    ACT_UPDATE,
    ACT_FANOUT,
    ACT_REPLY,
    ACT_WBREQ,
    ACT_DRAIN,
    ACT_AREQ,
    ACT_GRANT,
    ACT_COMPACK,
    ACT_RELEASE
  } action_t;

  // timer base
  logic [15:0] prescale_count;
  logic        tick;

  assign tick = (prescale_count & ((16'd1 << timeout_prescale) - 16'd1)) == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      prescale_count <= '0;
      now            <= '0;
    end else begin
      prescale_count <= prescale_count + 16'd1;
      if (tick)
        now <= now + 16'd1;
    end
  end

  logic [15:0] deadline_next;

  assign deadline_next = now + timeout_limit;

  // entry arrays
  logic [N-1:0]  e_allocated;
  logic [N-1:0]  e_live;
  logic [N-1:0]  e_tail;
  logic [N-1:0]  e_is_req;
  logic [N-1:0]  e_way_valid;
  logic [N-1:0]  e_gen;
  logic [1:0]    e_way [N];
  logic [2:0]    e_bank [N];
  logic [45:0]   e_addr [N];
  logic [1:0]    e_op [N];
  logic [7:0]    e_txn [N];
  logic [3:0]    e_agent [N];
  logic [5:0]    e_tag [N];
  logic [15:0]   e_pending [N];
  logic [5:0]    e_slot_ba [N];
  logic [5:0]    e_slot_ab [N];
  logic [15:0]   e_dropped [N];
  logic [N-1:0]  e_slot_ba_valid;
  logic [N-1:0]  e_need_slot;
  logic [N-1:0]  e_any_shared;
  logic [N-1:0]  e_data;
  logic [N-1:0]  e_timed_out;
  logic [N-1:0]  e_poisoned;
  logic [N-1:0]  e_grant_data;
  logic [N-1:0]  e_allocated_way;
  logic [N-1:0]  e_copy_lost;
  logic [N-1:0]  e_action_valid;
  action_t       e_action [N];
  logic [N-1:0]  e_free_ready;
  logic [N-1:0]  e_expire;
  logic [N-1:0] e_late_open;
  logic [N-1:0] e_pred_live;
  logic [N-1:0] e_pred_held;
  logic [N-1:0] e_keep;
  logic [N-1:0] e_at_a;
  logic [N-1:0] e_ack_open;
  logic [INDEX_BITS-1:0] e_pred [N];

  // arrivals
  logic        a_take;
  logic        b_take;
  logic        b_is_wb;
  hdr_t        b_head;
  logic        b_head_valid;
  logic [2:0]  a_bank;
  logic [2:0]  b_bank;
  logic [N-1:0] first_vec;
  logic [N-1:0] second_vec;
  logic [6:0]  a_index;
  logic [6:0]  b_index;
  logic        first_gen;
  logic        any_free;
  logic        two_free;
  logic [6:0]  request_count;
  logic [N-1:0] alloc_a;
  logic [N-1:0] alloc_b;

  // A writeback waits while the agent's own request for the line has CompAck still to send to
  // A. The check is registered, so the head of the queue is held for a cycle before it can be
  // taken; a request is granted several cycles before its agent can send a writeback. Only
  // part of the address is compared, since a false match only delays the writeback until
  // that CompAck has left.
  logic         wb_checked;
  logic         wb_conflict;
  logic [N-1:0] wb_own_open;

  for (genvar e = 0; e < N; e++) begin : g_wb_own
    assign wb_own_open[e] = e_ack_open[e] && (e_agent[e] == b_wb_hdr.agent) && (e_addr[e][15:0] == b_wb_hdr.addr[15:0]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_checked  <= 1'b0;
      wb_conflict <= 1'b0;
    end else begin
      wb_checked  <= b_wb_valid && !b_wb_pop;
      wb_conflict <= wb_own_open != '0;
    end
  end

  assign b_is_wb      = b_wb_valid && wb_alloc_ready && wb_checked && !wb_conflict;
  assign b_head       = b_is_wb ? b_wb_hdr : b_req_hdr;
  assign b_head_valid = b_is_wb || b_req_valid;
  // A copy of the hash setting sits beside the match logic. The setting is written only while
  // the slice is disabled with an empty directory, and reaches the core through the register
  // crossing, so one more cycle of delay cannot be seen at the pins.
  logic [1:0] hash_local;

  always_ff @(posedge clk) begin
    if (rst)
      hash_local <= '0;
    else
      hash_local <= hash_sel;
  end

  assign a_bank       = folded_bank(a_snp_hdr.addr, a_snp_folds, hash_local);
  assign b_bank       = folded_bank(b_head.addr, b_is_wb ? b_wb_folds : b_req_folds, hash_local);

  // Free entries are chosen a cycle ahead: the lowest and highest entry free at the last
  // edge, and the entries that left at it, which the chosen pair could not yet include.
  // The entry an answer frees is therefore still reused two edges after the answer.
  typedef struct packed {
    logic         valid;
    logic [N-1:0] onehot;
    logic [6:0]   index;
    logic         gen;
  } candidate_t;

  candidate_t   low_q;
  candidate_t   high_q;
  candidate_t   left0_q;
  candidate_t   left1_q;
  candidate_t   first;
  candidate_t   second;
  logic [N-1:0] leaving0;
  logic [N-1:0] leaving1;
  logic [N-1:0] e_quarantine;

  always_comb begin
    first  = '0;
    second = '0;
    if (low_q.valid) begin
      first = low_q;
      if (high_q.valid)
        second = high_q;
      else if (left0_q.valid)
        second = left0_q;
      else
        second = left1_q;
    end else if (left0_q.valid) begin
      first  = left0_q;
      second = left1_q;
    end else begin
      first = left1_q;
    end
  end

  assign first_vec  = first.onehot;
  assign second_vec = second.onehot;
  assign a_index    = first.index;
  assign b_index    = second.index;
  assign first_gen  = first.gen;
  assign any_free   = first.valid;
  assign two_free   = second.valid;


  logic arrivals_open;

  assign arrivals_open = init_done && !sweep_busy;
  assign a_take    = arrivals_open && a_snp_valid && any_free;
  logic request_room;

  assign b_take    = arrivals_open && b_head_valid
                  && (b_is_wb || (any_free && request_room && (two_free || !a_take)));
  assign a_snp_pop = a_take;
  assign b_req_pop = b_take && !b_is_wb;
  assign b_wb_pop  = b_take && b_is_wb;
  assign alloc_a   = a_take ? first_vec : '0;
  assign alloc_b   = (b_take && !b_is_wb) ? (a_take ? second_vec : first_vec) : '0;

  assign wb_alloc        = arrivals_open && b_is_wb;
  assign wb_alloc_hdr    = b_head;
  assign wb_alloc_bank   = b_bank;
  assign wb_alloc_issued = dir_issued[LANE_B];

  // lane R head
  logic        r_valid;
  logic        r_owner_wb;
  logic [6:0]  r_index;
  logic [2:0]  r_op;
  logic [1:0]  r_req_op;
  logic [45:0] r_addr;
  logic [45:0] r_match_addr;
  logic [2:0]  r_bank;
  logic [1:0]  r_way;
  logic [3:0]  r_agent;
  logic        r_set_tag;
  logic        r_lookup;
  logic        r_relink;

  assign r_lookup = (r_op == DOP_SNP_SHARED) || (r_op == DOP_SNP_INV) || (r_op == DOP_REQ);
  assign r_relink = r_valid && !r_owner_wb && r_lookup && wb_evict_hit[LANE_R];

  // directory requests
  assign dir_request_valid[LANE_A] = a_take;
  assign dir_request_bank[LANE_A]  = a_bank;
  assign dir_request_set[LANE_A]   = line_set(a_snp_hdr.addr);
  assign dir_request_valid[LANE_B] = b_take;
  assign dir_request_bank[LANE_B]  = b_bank;
  assign dir_request_set[LANE_B]   = line_set(b_head.addr);
  assign dir_request_valid[LANE_R] = r_valid && !r_relink;
  assign dir_request_bank[LANE_R]  = r_bank;
  assign dir_request_set[LANE_R]   = line_set(r_addr);

  assign wb_match_addr[LANE_A] = a_snp_hdr.addr;
  assign wb_match_addr[LANE_B] = b_head.addr;
  assign wb_match_addr[LANE_R] = r_match_addr;
  assign wb_match_bank[LANE_A] = a_bank;
  assign wb_match_bank[LANE_B] = b_bank;
  assign wb_match_bank[LANE_R] = r_bank;

  // free ports: 0 from answers, 1 from the free arbiter
  logic [N-1:0] free0_vec;
  logic [N-1:0] free1_vec;
  logic         free0_valid;
  logic [6:0]   free0_index;
  logic         free1_valid;
  logic [6:0]   free1_index;

  // An entry freed by its answer is announced to the links in the next cycle, so that the
  // answer path ends at the entry itself. Until then the entry can still be linked to.
  logic         free0_seen;
  logic [6:0]   free0_seen_index;

  always_ff @(posedge clk) begin
    if (rst)
      free0_seen <= 1'b0;
    else
      free0_seen <= free0_valid;
    free0_seen_index <= free0_index;
  end

  // match against every entry (E0 to E1)
  logic [N-1:0] match_a;
  logic [N-1:0] match_b;
  logic [N-1:0] reserve_b;
  logic [N-1:0] reserve_r;
  logic         match_ab;

  for (genvar e = 0; e < N; e++) begin : g_match
    logic [45:0] diff_a;
    logic [45:0] diff_b;
    logic        same_bank_b;
    logic        same_place_r;

    assign diff_a       = e_addr[e] ^ a_snp_hdr.addr;
    assign diff_b       = e_addr[e] ^ b_head.addr;
    assign same_bank_b  = e_bank[e] == b_bank;
    assign same_place_r = (e_bank[e] == r_bank) && (e_addr[e][10:3] == r_addr[10:3]);
    assign match_a[e]   = e_live[e] && !free1_vec[e] && (diff_a == '0);
    assign match_b[e]   = e_live[e] && !free1_vec[e] && (diff_b == '0);
    assign reserve_b[e] = e_live[e] && e_way_valid[e] && same_bank_b && (diff_b[10:3] == '0);
    assign reserve_r[e] = e_live[e] && e_way_valid[e] && same_place_r;
  end

  assign match_ab = a_snp_hdr.addr == b_head.addr;

  // lane pipelines
  typedef struct packed {
    logic        valid;
    logic        owner_wb;
    logic [6:0]  index;
    logic        is_req;
    logic [2:0]  op;
    logic [1:0]  req_op;
    logic        gen;
    logic [7:0]  txn;
    logic [45:0] addr;
    logic [3:0]  agent;
    logic [1:0]  way;
    logic        set_tag;
    logic        issued;
    logic        cancel;
  } lane_t;

  lane_t lane1 [3];
  lane_t lane2 [3];
  lane_t lane3 [3];
  lane_t lane4 [3];
  lane_t lane5 [3];

  logic [N-1:0] match_a_q;
  logic [N-1:0] match_b_q;
  logic [N-1:0] reserve_b_q;
  logic [N-1:0] reserve_r_q;
  logic         match_ab_q;
  logic [2:0]   evict_hit_q;
  logic [3:0]   evict_index_q [3];
  logic [2:0]   write_hit_q;
  logic [2:0]   write_index_q [3];
  logic [3:0]   wb_reserved_q [3];

  logic lane_clk;

  cbr_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (rst || a_snp_valid || b_head_valid || r_valid
                  || lane1[0].valid || lane1[1].valid || lane1[2].valid
                  || lane2[0].valid || lane2[1].valid || lane2[2].valid
                  || lane3[0].valid || lane3[1].valid || lane3[2].valid
                  || lane4[0].valid || lane4[1].valid || lane4[2].valid
                  || lane5[0].valid || lane5[1].valid || lane5[2].valid),
    .test_enable (test_enable),
    .gclk        (lane_clk)
  );

  lane_t lane_in [3];
  logic [2:0] lane_cancel_now;

  always_comb begin
    lane_in[LANE_A]         = '0;
    lane_in[LANE_A].valid   = a_take;
    lane_in[LANE_A].index   = a_index;
    lane_in[LANE_A].op      = (a_snp_hdr.op == OP_SNP_INV) ? DOP_SNP_INV : DOP_SNP_SHARED;
    lane_in[LANE_A].addr    = a_snp_hdr.addr;
    lane_in[LANE_A].txn     = a_snp_hdr.txn;
    lane_in[LANE_A].gen     = !first_gen;
    lane_in[LANE_A].issued  = dir_issued[LANE_A];

    lane_in[LANE_B]          = '0;
    lane_in[LANE_B].valid    = b_take;
    lane_in[LANE_B].owner_wb = b_is_wb;
    lane_in[LANE_B].index    = b_is_wb ? {4'd0, wb_alloc_index} : (a_take ? b_index : a_index);
    lane_in[LANE_B].is_req   = !b_is_wb;
    lane_in[LANE_B].op       = b_is_wb ? DOP_WB : DOP_REQ;
    lane_in[LANE_B].req_op   = b_head.op[1:0];
    lane_in[LANE_B].addr     = b_head.addr;
    lane_in[LANE_B].agent    = b_head.agent;
    lane_in[LANE_B].issued   = dir_issued[LANE_B];

    lane_in[LANE_R]          = '0;
    lane_in[LANE_R].valid    = r_valid && dir_issued[LANE_R];
    lane_in[LANE_R].owner_wb = r_owner_wb;
    lane_in[LANE_R].index    = r_index;
    lane_in[LANE_R].op       = r_op;
    lane_in[LANE_R].req_op   = r_req_op;
    lane_in[LANE_R].is_req   = r_op == DOP_REQ;
    lane_in[LANE_R].addr     = r_addr;
    lane_in[LANE_R].agent    = r_agent;
    lane_in[LANE_R].way      = r_way;
    lane_in[LANE_R].set_tag  = r_set_tag;
    lane_in[LANE_R].issued   = 1'b1;
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      for (int l = 0; l < 3; l++) begin
        lane1[l].valid <= 1'b0;
        lane2[l].valid <= 1'b0;
        lane3[l].valid <= 1'b0;
        lane4[l].valid <= 1'b0;
        lane5[l].valid <= 1'b0;
      end
    end else begin
      for (int l = 0; l < 3; l++) begin
        lane1[l] <= lane_in[l];
        lane2[l] <= lane1[l];
        lane2[l].cancel <= lane_cancel_now[l];
        lane3[l] <= lane2[l];
        lane4[l] <= lane3[l];
        lane5[l] <= lane4[l];
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    match_a_q   <= match_a;
    match_b_q   <= match_b;
    reserve_b_q <= reserve_b;
    reserve_r_q <= reserve_r;
    match_ab_q  <= match_ab && a_take;
    evict_hit_q <= wb_evict_hit;
    write_hit_q <= wb_write_hit;
    for (int l = 0; l < 3; l++) begin
      evict_index_q[l] <= wb_evict_index[l];
      write_index_q[l] <= wb_write_index[l];
      wb_reserved_q[l] <= wb_reserved[l];
    end
  end

  // directory commands from stage 2
  always_comb begin
    for (int l = 0; l < 3; l++) begin
      dir_lane_cmd[l].op      = lane2[l].op;
      dir_lane_cmd[l].tag     = line_tag(lane2[l].addr);
      dir_lane_cmd[l].way     = lane2[l].way;
      dir_lane_cmd[l].agent   = lane2[l].agent;
      dir_lane_cmd[l].set_tag = lane2[l].set_tag;
    end
  end

  // reservations for victim choice
  logic [3:0] reserved_b;
  logic [3:0] reserved_r;

  always_comb begin
    reserved_b = wb_reserved_q[LANE_B];
    reserved_r = wb_reserved_q[LANE_R];
    for (int e = 0; e < N; e++) begin
      if (reserve_b_q[e])
        reserved_b[e_way[e]] = 1'b1;
      if (reserve_r_q[e])
        reserved_r[e_way[e]] = 1'b1;
    end
  end

  // no operation on the set can complete before these are taken, so a copy a stage later is exact
  logic [3:0] reserved_b_q;
  logic [3:0] reserved_r_q;

  always_ff @(posedge lane_clk) begin
    reserved_b_q <= reserved_b;
    reserved_r_q <= reserved_r;
  end

  assign dir_lane_reserved[LANE_A] = '0;
  assign dir_lane_reserved[LANE_B] = reserved_b_q;
  assign dir_lane_reserved[LANE_R] = reserved_r_q;
  assign dir_lane_cancel           = {lane3[LANE_R].cancel, lane3[LANE_B].cancel, lane3[LANE_A].cancel};

  // action grant register
  logic         grant_valid;
  logic [6:0]   grant_index;
  action_t      grant_action;
  logic [N-1:0] grant_vec;

  // release events seen by waiting entries
  logic         reply_event_valid;
  logic [6:0]   reply_event_index;
  logic         direct_event_valid;
  logic [6:0]   direct_event_index;
  logic [N-1:0] released_now;
  logic         replies_queued;
  logic         guard_b_q;
  logic         guard_a_q;

  // ordering links (E1 to E2)
  logic [N-1:0] tail_a;
  logic [N-1:0] tail_b;
  logic [N-1:0] blocking_a;
  logic [N-1:0] overtaken_a;
  logic         link_a_tail;
  logic         link_b_tail;
  logic [6:0]   tail_a_index;
  logic [6:0]   tail_b_index;
  logic         block_a_valid;
  logic         evict_a;
  logic         evict_b;
  logic         hold_a;
  logic         hold_b;
  logic         wait_a;
  logic         wait_b;
  logic         pred_b_valid;
  logic [6:0]   pred_b_index;
  logic [N-1:0] tail_clear;
  logic [N-1:0] wb_hold_set;
  logic [N-1:0] overtake_set;
  logic [N-1:0] e_blocking;
  logic [N-1:0] e_unstarted;

  function automatic logic [N-1:0] decode(input logic valid, input logic [6:0] index);
    logic [N-1:0] onehot;
    for (int e = 0; e < N; e++) begin
      onehot[e] = valid && (index == 7'(e));
    end
    return onehot;
  endfunction

  function automatic logic wb_freed(input logic valid, input logic [3:0] index, input logic [3:0] target);
    return valid && (index == target);
  endfunction

  // A snoop waits for every blocker of its line. An entry released in this cycle is left out,
  // since no later event would clear it.
  logic [N-1:0] release_vec;

  assign released_now = free0_vec | free1_vec | decode(reply_event_valid, reply_event_index)
                      | decode(direct_event_valid, direct_event_index);
  assign release_vec  = decode(free0_seen, free0_seen_index) | free1_vec
                      | decode(reply_event_valid, reply_event_index)
                      | decode(direct_event_valid, direct_event_index);

  // snoops taken from the receive queue, for the completions that wait for those queued before them
  logic [3:0] snoops_taken;

  always_ff @(posedge clk) begin
    if (rst)
      snoops_taken <= '0;
    else if (a_take)
      snoops_taken <= snoops_taken + 4'd1;
  end

  // A snoop that leaves ahead of its predecessor hands its place in the chain to it, so that
  // requests behind the snoop still wait for the ones before it.
  logic                  free1_relink;
  logic [INDEX_BITS-1:0] free1_pred;
  logic                  free1_tail;
  logic [N-1:0]          tail_handover;

  always_comb begin
    free1_relink = 1'b0;
    free1_pred   = '0;
    free1_tail   = 1'b0;
    for (int e = 0; e < N; e++) begin
      if (free1_vec[e]) begin
        free1_relink = free1_relink | e_pred_held[e];
        free1_pred   = free1_pred | e_pred[e];
        free1_tail   = free1_tail | e_tail[e];
      end
    end
  end

  assign tail_handover = decode(free1_valid && free1_relink && free1_tail, 7'(free1_pred));

  // a snoop passes requests that have not started and requests waiting for A
  always_comb begin
    tail_a        = match_a_q & ((e_tail & e_live & ~free1_vec) | tail_handover);
    tail_b        = match_b_q & ((e_tail & e_live & ~free1_vec) | tail_handover);
    blocking_a    = match_a_q & e_blocking & ~released_now;
    overtaken_a   = match_a_q & (e_unstarted | e_at_a) & ~free1_vec;
    tail_a_index  = onehot_index(128'(tail_a));
    tail_b_index  = onehot_index(128'(tail_b));
    link_a_tail   = tail_a != '0;
    link_b_tail   = tail_b != '0;
    block_a_valid = blocking_a != '0;
  end

  assign evict_a = evict_hit_q[LANE_A] && !wb_freed(wb_free_valid, wb_free_index, evict_index_q[LANE_A]);
  assign evict_b = evict_hit_q[LANE_B] && !wb_freed(wb_free_valid, wb_free_index, evict_index_q[LANE_B]);
  assign hold_a  = write_hit_q[LANE_A] && !wb_freed(wb_free_valid, wb_free_index, {1'b0, write_index_q[LANE_A]});
  assign hold_b  = write_hit_q[LANE_B] && !wb_freed(wb_free_valid, wb_free_index, {1'b0, write_index_q[LANE_B]});

  // A snoop never waits for work that needs A: it waits only for an earlier
  // snoop's reply, a request still settling its line among B's agents or
  // completing it, and an eviction. Requests that have not started are
  // overtaken and wait for its reply instead.
  assign wait_a = lane1[LANE_A].valid && (block_a_valid || evict_a);

  // a request waits behind its line, and behind a live writeback or eviction
  assign pred_b_valid = match_ab_q || link_b_tail;
  assign pred_b_index = match_ab_q ? lane1[LANE_A].index : tail_b_index;
  assign wait_b       = lane1[LANE_B].valid && !lane1[LANE_B].owner_wb && (pred_b_valid || evict_b || hold_b || guard_b_q);

  assign lane_cancel_now[LANE_A] = wait_a;
  assign lane_cancel_now[LANE_B] = wait_b;
  assign lane_cancel_now[LANE_R] = 1'b0;

  always_comb begin
    tail_clear   = '0;
    overtake_set = '0;
    if (lane1[LANE_A].valid) begin
      tail_clear   = tail_clear | tail_a;
      overtake_set = overtaken_a;
    end
    if (lane1[LANE_B].valid && !lane1[LANE_B].owner_wb) begin
      if (match_ab_q)
        tail_clear = tail_clear | decode(1'b1, lane1[LANE_A].index);
      else
        tail_clear = tail_clear | tail_b;
    end
  end

  // a writeback arriving holds every entry of its line
  always_comb begin
    wb_hold_set = '0;
    if (lane1[LANE_B].valid && lane1[LANE_B].owner_wb) begin
      wb_hold_set = match_b_q;
      if (match_ab_q)
        wb_hold_set = wb_hold_set | decode(1'b1, lane1[LANE_A].index);
    end
  end

  // a copy of the agent mask beside the result logic
  logic [15:0] mask_local;

  always_ff @(posedge clk) begin
    if (rst)
      mask_local <= 16'hFFFF;
    else
      mask_local <= agent_mask;
  end

  // lane results (E5 to E6)
  logic [N-1:0] result_hit [3];
  logic [2:0]   result_use;
  logic [15:0]  result_targets [3];
  logic [2:0]   result_owned;
  logic [2:0]   result_copy_lost;
  logic [15:0]  lane_agent [3];

  for (genvar l = 0; l < 3; l++) begin : g_result
    dir_result_t res;
    lane_t       ctx;

    assign res = dir_result[l];
    assign ctx = lane5[l];
    assign result_use[l] = ctx.valid && ctx.issued && !ctx.cancel && dir_result_valid[l] && !ctx.owner_wb;

    assign result_hit[l] = decode(result_use[l], ctx.index);

    // snoops reach every present agent; requests recall another owner, and
    // exclusive requests invalidate every other holder
    always_comb begin
      logic [15:0] others;
      logic        recall;
      others = res.presence & ~agent_onehot(ctx.agent) & mask_local;
      recall = (res.state == DIR_OWNED) && (res.owner != ctx.agent);
      if (!res.hit)
        result_targets[l] = '0;
      else if (!ctx.is_req)
        result_targets[l] = res.presence & mask_local;
      else if (res.poisoned)
        result_targets[l] = mask_local & ~agent_onehot(ctx.agent);
      else if (recall)
        result_targets[l] = agent_onehot(res.owner) & mask_local;
      else if (ctx.req_op != 2'd1)
        result_targets[l] = others;
      else
        result_targets[l] = '0;
      result_owned[l] = res.hit && ((res.state == DIR_OWNED) || res.poisoned);
      result_copy_lost[l] = !res.hit || res.poisoned || !res.presence[ctx.agent];
      lane_agent[l]       = agent_onehot(ctx.agent);
    end
  end

  // what each lane result writes, decoded once for the entry it names
  logic [2:0] res_lookup;
  logic [2:0] res_request;
  logic [2:0] res_update_snoop;
  logic [2:0] res_fan;
  logic [2:0] res_need_slot;
  state_t     res_state [3];

  for (genvar l = 0; l < 3; l++) begin : g_result_write
    lane_t ctx;
    logic  update;
    logic  any_target;

    assign ctx        = lane5[l];
    assign update     = (ctx.op == DOP_UPD_SHARED) || (ctx.op == DOP_UPD_OWN) || (ctx.op == DOP_UPD_WB);
    assign any_target = result_targets[l] != '0;

    assign res_lookup[l]       = !update && !(ctx.is_req && dir_result[l].retry);
    assign res_request[l]      = ctx.is_req;
    assign res_update_snoop[l] = ctx.op == DOP_UPD_WB;
    assign res_fan[l]          = (l == LANE_A) && !ctx.is_req && any_target && a_fan_taken;
    assign res_need_slot[l]    = result_owned[l] && (any_target || !ctx.is_req);

    always_comb begin
      if (update)
        res_state[l] = (ctx.op == DOP_UPD_WB) ? ST_REPLY : ST_COMPACK;
      else if (ctx.is_req)
        res_state[l] = dir_result[l].retry ? ST_LOOKUP : (any_target ? ST_FANOUT : ST_TO_A);
      else if (!any_target)
        res_state[l] = ((l == LANE_A) && a_reply_taken) ? ST_DONE : ST_REPLY;
      else if ((l == LANE_A) && a_fan_taken)
        res_state[l] = ST_ANSWERS;
      else
        res_state[l] = ST_FANOUT;
    end
  end

  // writeback buffer lookups and updates
  // Lanes B and R can finish writeback lookups in the same cycle, so each has a port of its own.
  always_comb begin
    wb_lookup_valid     = '0;
    wb_lookup_way_valid = '0;
    wb_update_done      = 1'b0;
    wb_update_index     = '0;
    for (int p = 0; p < 2; p++) begin
      wb_lookup_index[p] = '0;
      wb_lookup_way[p]   = '0;
    end
    for (int l = 1; l < 3; l++) begin
      if (lane5[l].valid && lane5[l].owner_wb && lane5[l].issued && dir_result_valid[l]) begin
        if (lane5[l].op == DOP_WB) begin
          wb_lookup_valid[l - 1]     = 1'b1;
          wb_lookup_index[l - 1]     = lane5[l].index[2:0];
          wb_lookup_way_valid[l - 1] = dir_result[l].way_valid;
          wb_lookup_way[l - 1]       = dir_result[l].way;
        end else begin
          wb_update_done  = 1'b1;
          wb_update_index = lane5[l].index[2:0];
        end
      end
    end
  end

  // direct paths from lane A: the miss reply and the first snoop
  logic a_direct;
  logic a_direct_reply;
  logic a_direct_fan;
  logic a_reply_taken;
  logic a_fan_taken;
  hdr_t a_reply_hdr;
  logic [N-1:0] a_direct_hold;

  assign a_direct       = result_use[LANE_A];
  assign a_direct_reply = a_direct && (result_targets[LANE_A] == '0) && ((a_direct_hold & result_hit[LANE_A]) == '0)
                       && !guard_a_q;
  assign a_direct_fan   = a_direct && (result_targets[LANE_A] != '0);

  always_comb begin
    a_reply_hdr        = '0;
    a_reply_hdr.op     = OP_RSP_I;
    a_reply_hdr.poison = dir_result[LANE_A].poisoned;
    a_reply_hdr.addr   = lane5[LANE_A].addr;
    a_reply_hdr.txn    = lane5[LANE_A].txn;
  end

  // fan-out job queue from the read port
  localparam int JOB_DEPTH = 2;

  typedef struct packed {
    logic        invalidate;
    logic [45:0] addr;
    logic [7:0]  trk;
    logic [15:0] targets;
    logic        need_slot;
  } job_t;

  job_t       job_head;
  logic [2:0] job_count;
  logic       job_push;
  job_t       job_in;
  logic       job_pop;
  logic       job_valid;

  cbr_tracker_queue #(.WIDTH($bits(job_t)), .DEPTH(JOB_DEPTH)) u_job_queue (
    .clk (clk), .rst (rst),
    .push (job_push), .push_data (job_in),
    .pop (job_pop), .head_valid (job_valid), .head_data (job_head),
    .count (job_count),
    .slot_valid (), .slot_data ()
  );

  assign fan_valid      = a_direct_fan || job_valid;
  assign fan_invalidate = a_direct_fan ? (lane5[LANE_A].op == DOP_SNP_INV) : job_head.invalidate;
  assign fan_addr       = a_direct_fan ? lane5[LANE_A].addr : job_head.addr;
  assign fan_trk        = a_direct_fan ? {lane5[LANE_A].gen, lane5[LANE_A].index} : job_head.trk;
  assign fan_targets    = a_direct_fan ? result_targets[LANE_A] : job_head.targets;
  assign fan_need_slot  = a_direct_fan ? result_owned[LANE_A] : job_head.need_slot;
  assign a_fan_taken    = a_direct_fan && fan_accept;
  assign job_pop        = !a_direct_fan && job_valid && fan_accept;

  logic [N-1:0] fan_accept_hit;

  assign fan_accept_hit = decode(job_pop, job_head.trk[6:0]);

  // output queues
  localparam int OUT_DEPTH = 4;

  logic       a_rsp_push;
  hdr_t       a_rsp_in;
  logic       a_req_push;
  hdr_t       a_req_in;
  logic       a_snp_push;
  hdr_t       a_snp_in;
  logic       b_rsp_push;
  hdr_t       b_rsp_in;
  logic       ba_drain_push;
  logic [6:0] ba_drain_owner_in;
  logic [5:0] ba_drain_slot_in;
  logic [5:0] ba_drain_tag_in;
  logic       ab_drain_push;
  logic [5:0] ab_drain_slot_in;
  logic [5:0] ab_drain_tag_in;

  logic [2:0] a_rsp_count;
  logic [2:0] a_req_count;
  logic [2:0] a_snp_count;
  logic [2:0] b_rsp_count;
  logic [2:0] ba_drain_count;
  logic [2:0] ab_drain_count;
  hdr_t       a_rsp_head;
  logic       a_rsp_queue_valid;
  logic       a_rsp_queue_pop;
  logic       a_rsp_in_reply;
  logic       a_rsp_head_reply;
  logic [OUT_DEPTH-1:0] a_rsp_slot_valid;
  logic [$bits(hdr_t):0] a_rsp_slot [OUT_DEPTH];

  cbr_tracker_queue #(.WIDTH($bits(hdr_t) + 1), .DEPTH(OUT_DEPTH)) u_a_rsp_queue (
    .clk (clk), .rst (rst),
    .push (a_rsp_push), .push_data ({a_rsp_in_reply, a_rsp_in}),
    .pop (a_rsp_queue_pop), .head_valid (a_rsp_queue_valid),
    .head_data ({a_rsp_head_reply, a_rsp_head}),
    .count (a_rsp_count),
    .slot_valid (a_rsp_slot_valid), .slot_data (a_rsp_slot)
  );

  cbr_tracker_queue #(.WIDTH($bits(hdr_t)), .DEPTH(OUT_DEPTH)) u_a_req_queue (
    .clk (clk), .rst (rst),
    .push (a_req_push), .push_data (a_req_in),
    .pop (a_req_valid && a_req_ready), .head_valid (a_req_valid), .head_data (a_req_hdr),
    .count (a_req_count),
    .slot_valid (), .slot_data ()
  );

  cbr_tracker_queue #(.WIDTH($bits(hdr_t)), .DEPTH(OUT_DEPTH)) u_a_snp_queue (
    .clk (clk), .rst (rst),
    .push (a_snp_push), .push_data (a_snp_in),
    .pop (a_snp_out_valid && a_snp_out_ready), .head_valid (a_snp_out_valid), .head_data (a_snp_out_hdr),
    .count (a_snp_count),
    .slot_valid (), .slot_data ()
  );

  cbr_tracker_queue #(.WIDTH($bits(hdr_t)), .DEPTH(OUT_DEPTH)) u_b_rsp_queue (
    .clk (clk), .rst (rst),
    .push (b_rsp_push), .push_data (b_rsp_in),
    .pop (b_rsp_out_valid && b_rsp_out_ready), .head_valid (b_rsp_out_valid), .head_data (b_rsp_out_hdr),
    .count (b_rsp_count),
    .slot_valid (), .slot_data ()
  );

  cbr_tracker_queue #(.WIDTH(19), .DEPTH(OUT_DEPTH)) u_ba_drain_queue (
    .clk (clk), .rst (rst),
    .push (ba_drain_push), .push_data ({ba_drain_owner_in, ba_drain_slot_in, ba_drain_tag_in}),
    .pop (ba_drain_valid && ba_drain_ready), .head_valid (ba_drain_valid),
    .head_data ({ba_drain_owner, ba_drain_slot, ba_drain_tag}),
    .count (ba_drain_count),
    .slot_valid (), .slot_data ()
  );

  cbr_tracker_queue #(.WIDTH(12), .DEPTH(OUT_DEPTH)) u_ab_drain_queue (
    .clk (clk), .rst (rst),
    .push (ab_drain_push), .push_data ({ab_drain_slot_in, ab_drain_tag_in}),
    .pop (ab_drain_valid && ab_drain_ready), .head_valid (ab_drain_valid),
    .head_data ({ab_drain_slot, ab_drain_tag}),
    .count (ab_drain_count),
    .slot_valid (), .slot_data ()
  );

  // the miss reply from lane A goes ahead of queued replies
  assign a_rsp_out_valid = a_direct_reply || a_rsp_queue_valid;
  assign a_rsp_queue_pop = !a_direct_reply && a_rsp_queue_valid && a_rsp_out_ready;
  assign a_reply_taken   = a_direct_reply && a_rsp_out_ready;

  assign a_rsp_out_hdr = a_direct_reply ? a_reply_hdr : a_rsp_head;

  logic [N-1:0] compack_sent_hit;

  assign compack_sent_hit = decode(a_rsp_queue_pop && (a_rsp_head.op == OP_COMP_ACK), a_rsp_head.txn[6:0]);

  // A snoop leaves its entry once its reply is queued, so what follows it on the line waits for
  // the queued reply instead. While a snoop reply is queued, a request does not start and a
  // request that a snoop passed is not granted, and a later snoop of the same line gives no
  // miss reply around it.
  logic [OUT_DEPTH-1:0] reply_slot;
  hdr_t                 reply_slot_hdr [OUT_DEPTH];
  logic                 guard_b;
  logic                 guard_a;

  logic read_reply;

  assign read_reply = read_valid && (read_action == ACT_REPLY);

  always_comb begin
    guard_b = read_reply && (rd_addr == b_head.addr);
    guard_a = read_reply && (rd_addr == lane4[LANE_A].addr);
    for (int slot = 0; slot < OUT_DEPTH; slot++) begin
      reply_slot[slot]     = a_rsp_slot_valid[slot] && a_rsp_slot[slot][$bits(hdr_t)];
      reply_slot_hdr[slot] = hdr_t'(a_rsp_slot[slot][$bits(hdr_t)-1:0]);
      guard_b = guard_b | (reply_slot[slot] && (reply_slot_hdr[slot].addr == b_head.addr));
      guard_a = guard_a | (reply_slot[slot] && (reply_slot_hdr[slot].addr == lane4[LANE_A].addr));
    end
  end

  assign replies_queued = read_reply || (reply_slot != '0);

  // taken with the lane stage, since a reply of the line queued after this match would come
  // from an entry that the message already waits for
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      guard_b_q <= 1'b0;
      guard_a_q <= 1'b0;
    end else begin
      guard_b_q <= guard_b;
      guard_a_q <= guard_a;
    end
  end

  // answers from B (captured at T, entry updated at T+1)
  logic         comp_valid;
  logic [6:0]   comp_index;
  logic         comp_release;
  logic         room_for_answer;
  logic         answer_to_wb;
  logic         answer_valid;
  logic [6:0]   answer_index;
  logic [15:0]  answer_agent;
  logic         answer_snoop;
  logic         answer_shared;
  logic         answer_data;
  logic         answer_iwb;
  logic         answer_compack;
  logic [N-1:0] answer_hit;
  logic [N-1:0] answer_free;

  // The receive queue pops only a valid head, so the pop request needs no valid of its own
  // and stays a short path at the port.
  logic b_rsp_take;

  assign room_for_answer = (a_rsp_count < 3'd2) && (ba_drain_count < 3'd2);
  assign b_rsp_pop       = room_for_answer;
  assign b_rsp_take      = b_rsp_valid && room_for_answer;
  assign answer_to_wb    = b_rsp_hdr.trk[6:0] >= WBBUF_TRK_BASE;
  assign answer_valid    = b_rsp_take && !answer_to_wb;
  assign answer_index    = b_rsp_hdr.trk[6:0];
  assign answer_agent    = agent_onehot(b_rsp_hdr.agent);
  assign answer_snoop    = (b_rsp_hdr.op == OP_RSP_I) || (b_rsp_hdr.op == OP_RSP_S) || (b_rsp_hdr.op == OP_RSP_I_WB)
                        || (b_rsp_hdr.op == OP_RSP_I_DATA) || (b_rsp_hdr.op == OP_RSP_S_DATA);
  assign answer_shared   = (b_rsp_hdr.op == OP_RSP_S) || (b_rsp_hdr.op == OP_RSP_S_DATA);
  assign answer_data     = (b_rsp_hdr.op == OP_RSP_I_DATA) || (b_rsp_hdr.op == OP_RSP_S_DATA);
  assign answer_iwb      = b_rsp_hdr.op == OP_RSP_I_WB;
  assign answer_compack  = b_rsp_hdr.op == OP_COMP_ACK;

  assign wb_ack_valid = b_rsp_take && answer_to_wb;
  assign wb_ack_hdr   = b_rsp_hdr;

  assign answer_hit = decode(answer_valid, answer_index);

  // answer port: the row of the answer's entry, read in the cycle of the answer
  logic [N-1:0] answer_row;
  logic [N-1:0] e_ack_expired;
  logic [N-1:0] e_wb_seen;
  logic [N-1:0] e_merging;
  logic [N-1:0] e_ack_wait;
  logic [N-1:0] e_agent_pending;
  logic [N-1:0] e_rest_none;
  logic [N-1:0] e_compack_ok;
  logic [N-1:0] e_accept;
  logic [N-1:0] e_ready_base;

  logic [15:0]  ans_pending;
  logic [15:0]  ans_dropped;
  logic         ans_ack_expired;
  logic         ans_ready_base;
  logic         ans_quarantined;
  logic         ans_in_quarantine;
  logic         ans_is_req;
  logic [1:0]   ans_op;
  logic         ans_timed_out;
  logic         ans_wb_seen;
  logic         ans_wb_hold_set;
  logic         ans_way_valid;
  logic         ans_poisoned;
  logic         ans_pred_live;

  assign answer_row = decode(1'b1, answer_index);

  always_comb begin
    ans_pending     = '0;
    ans_dropped     = '0;
    ans_ack_expired = 1'b0;
    ans_ready_base  = 1'b0;
    ans_quarantined = 1'b0;
    ans_in_quarantine = 1'b0;
    ans_is_req      = 1'b0;
    ans_op          = '0;
    ans_timed_out   = 1'b0;
    ans_wb_seen     = 1'b0;
    ans_wb_hold_set = 1'b0;
    ans_way_valid   = 1'b0;
    ans_poisoned    = 1'b0;
    ans_pred_live   = 1'b0;
    for (int e = 0; e < N; e++) begin
      if (answer_row[e]) begin
        ans_pending     = ans_pending | e_pending[e];
        ans_dropped     = ans_dropped | e_dropped[e];
        ans_ack_expired = ans_ack_expired | e_ack_expired[e];
        ans_ready_base  = ans_ready_base | e_ready_base[e];
        ans_quarantined = ans_quarantined | e_late_open[e];
        ans_in_quarantine = ans_in_quarantine | e_quarantine[e];
        ans_is_req      = ans_is_req | e_is_req[e];
        ans_op          = ans_op | e_op[e];
        ans_timed_out   = ans_timed_out | e_timed_out[e];
        ans_wb_seen     = ans_wb_seen | e_wb_seen[e];
        ans_wb_hold_set = ans_wb_hold_set | wb_hold_set[e];
        ans_way_valid   = ans_way_valid | e_way_valid[e];
        ans_poisoned    = ans_poisoned | e_poisoned[e];
        ans_pred_live   = ans_pred_live | e_pred_live[e];
      end
    end
  end

  // merge of the answer into that row
  logic         ans_snoop;
  logic         ans_compack;
  logic         ans_ok;
  logic [15:0]  ans_pending_after;
  logic         ans_pending_none;
  logic         ans_pending_single;
  logic         ans_dropped_none;
  logic         ans_last;
  logic         ans_quarantine_end;
  logic         ans_iwb_set;
  logic         ans_drop_now;
  logic [15:0]  ans_dropped_after;
  logic         ans_ready;
  logic         ans_late;
  logic         ans_drop;
  logic         ans_free;

  // the acceptance bits are worked out in every entry, so that the answer port only selects one of them
  assign ans_snoop          = answer_snoop && ((e_agent_pending & answer_row) != '0);
  assign ans_compack        = answer_compack && ((e_compack_ok & answer_row) != '0);
  assign ans_ok             = (e_accept & answer_hit) != '0;
  assign ans_pending_after  = ans_pending & ~(ans_snoop ? answer_agent : 16'd0);
  // the answer's agent is pending, so it is the last one when no other agent is left
  assign ans_pending_none   = ans_pending == '0;
  assign ans_pending_single = (e_rest_none & answer_row) != '0;
  assign ans_dropped_none   = ans_dropped == '0;
  assign ans_last           = ans_ok && ans_snoop && ans_pending_single;
  assign ans_quarantine_end = ans_ok && ans_quarantined && (ans_snoop ? ans_pending_single : ans_pending_none)
                           && ((e_ack_wait & answer_row) == '0 || ans_compack);
  assign ans_iwb_set        = ans_ok && answer_iwb && !ans_wb_seen && !ans_wb_hold_set;
  assign ans_drop_now       = ans_ok && ans_snoop && !ans_is_req && (ans_op == 2'd1) && !answer_shared && !ans_timed_out;
  assign ans_dropped_after  = ans_dropped | (ans_drop_now ? answer_agent : 16'd0);

  // a snoop completes on its last answer when nothing holds its reply
  // the line buffer holds a drain until its line is full, so data need not be in yet
  assign ans_ready = ans_ready_base && ans_last && !ans_iwb_set
                  && ((ans_dropped_none && !ans_drop_now) || !ans_way_valid || ans_poisoned);
  assign ans_late  = ans_ok && (ans_snoop ? ans_timed_out : ans_ack_expired);
  assign ans_drop  = ans_ok && ans_timed_out && ans_snoop && answer_data;
  // a ready snoop leaves on its last answer, and a quarantined one on its last late answer, but never
  // ahead of its predecessor
  assign ans_free  = (ans_ready || (ans_quarantine_end && ans_in_quarantine)) && !ans_pred_live;



  // replies from A
  logic         a_grant;
  logic         a_wbgo;
  logic [N-1:0] arsp_hit;

  assign a_rsp_pop   = a_rsp_valid;
  assign a_grant     = a_rsp_valid && (a_rsp_hdr.op == OP_GRANT) && !a_rsp_hdr.txn[7];
  assign a_wbgo      = a_rsp_valid && (a_rsp_hdr.op == OP_WB_GO) && !a_rsp_hdr.txn[7];
  assign wb_go_valid = a_rsp_valid && (a_rsp_hdr.op == OP_WB_GO) && a_rsp_hdr.txn[7];
  assign wb_go_hdr   = a_rsp_hdr;

  assign arsp_hit = decode(a_grant || a_wbgo, a_rsp_hdr.txn[6:0]);

  // drains to A that have left
  logic [N-1:0] drain_done_hit;

  assign drain_done_hit = decode(ba_done_valid, ba_done_owner);

  // read stage: a completion from the answer path goes first
  logic         read_valid;
  logic [6:0]   read_index;
  action_t      read_action;
  logic [N-1:0] read_vec;

  assign read_valid  = comp_valid || grant_valid;
  assign read_index  = comp_valid ? comp_index : grant_index;
  assign read_action = comp_valid ? (comp_release ? ACT_RELEASE : ACT_REPLY) : grant_action;

  assign read_vec = decode(read_valid, read_index);

  // a request that goes to A releases the snoops behind it when its read is done
  assign reply_event_valid  = read_valid && (read_action == ACT_AREQ);
  assign reply_event_index  = read_index;
  assign direct_event_valid = a_reply_taken;
  assign direct_event_index = lane5[LANE_A].index;

  // lane R load from the read port or the writeback buffer
  logic r_load_tracker;
  logic r_load_wb;
  logic r_done;
  logic r_reserved;

  assign r_reserved     = grant_valid && ((grant_action == ACT_LOOKUP) || (grant_action == ACT_UPDATE));
  assign r_done         = r_valid && (dir_issued[LANE_R] || r_relink);
  assign r_load_tracker = !comp_valid && r_reserved;
  assign r_load_wb      = wb_replay_valid && !r_reserved && !r_valid;
  assign wb_replay_take = r_load_wb;

  // relinks and links
  logic [N-1:0] relink_hit;
  logic [3:0]   relink_pred;
  logic [N-1:0] link_a_hit;
  logic [N-1:0] link_b_hit;

  assign relink_pred = wb_evict_index[LANE_R];

  assign relink_hit = decode(r_relink, r_index);
  assign link_a_hit = decode(lane1[LANE_A].valid, lane1[LANE_A].index);
  assign link_b_hit = decode(lane1[LANE_B].valid && !lane1[LANE_B].owner_wb, lane1[LANE_B].index);

  // resources an action needs
  logic [9:0] action_ready;

  // the writeback buffer has the replay head first, so the two never load it together
  assign action_ready[ACT_LOOKUP]  = !r_valid && !r_reserved && !wb_replay_valid;
  assign action_ready[ACT_UPDATE]  = !r_valid && !r_reserved && !wb_replay_valid;
  assign action_ready[ACT_FANOUT]  = (job_count == '0) && !(grant_valid && (grant_action == ACT_FANOUT));
  assign action_ready[ACT_REPLY]   = (a_rsp_count < 3'd2) && (ba_drain_count < 3'd2);
  assign action_ready[ACT_WBREQ]   = a_snp_count < 3'd2;
  assign action_ready[ACT_DRAIN]   = ba_drain_count < 3'd2;
  assign action_ready[ACT_AREQ]    = (a_req_count < 3'd2) && ab_alloc_ready && !(grant_valid && (grant_action == ACT_AREQ));
  assign action_ready[ACT_GRANT]   = (b_rsp_count < 3'd2) && (ab_drain_count < 3'd2);
  assign action_ready[ACT_COMPACK] = a_rsp_count < 3'd2;
  assign action_ready[ACT_RELEASE] = 1'b1;

  logic [N-1:0] action_request;
  logic [N-1:0] action_upper;
  logic [N-1:0] action_pick;
  logic         action_any;
  logic [6:0]   action_index;
  logic [6:0]   last_index;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      action_request[e] = e_action_valid[e] && action_ready[e_action[e]] && !grant_vec[e];
      action_upper[e]   = 7'(e) > last_index;
    end
  end

  // round-robin over entries, starting after the last grant
  always_comb begin
    logic [N-1:0] masked;
    masked = action_request & action_upper;
    if (masked != '0)
      action_pick = N'(lowest_one(128'(masked)));
    else
      action_pick = N'(lowest_one(128'(action_request)));
  end

  assign action_any   = action_request != '0;
  assign action_index = onehot_index(128'(action_pick));

  logic         grant_take;
  logic [N-1:0] grant_now;
  action_t      action_pick_code;

  always_comb begin
    logic [3:0] code;
    code = '0;
    for (int e = 0; e < N; e++) begin
      code = code | (e_action[e] & {4{action_pick[e]}});
    end
    action_pick_code = action_t'(code);
  end

  assign grant_take = action_any && (!grant_valid || !comp_valid);
  assign grant_now  = grant_take ? action_pick : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= 1'b0;
      last_index  <= '0;
    end else if (!grant_valid || !comp_valid) begin
      grant_valid <= action_any;
      if (action_any)
        last_index <= action_index;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_take) begin
      grant_index  <= action_index;
      grant_action <= action_pick_code;
    end
  end

  assign grant_vec = decode(grant_valid, grant_index);

  // fields at the read port
  logic [45:0] rd_addr;
  logic [2:0]  rd_bank;
  logic [1:0]  rd_op;
  logic [7:0]  rd_txn;
  logic [3:0]  rd_agent;
  logic [5:0]  rd_tag;
  logic [15:0] rd_pending;
  logic [5:0]  rd_slot_ba;
  logic [5:0]  rd_slot_ab;
  logic [15:0] rd_dropped;
  logic [3:0]  rd_drop_agent;
  logic [1:0]  rd_way;
  logic        rd_is_req;
  logic        rd_gen;
  logic        rd_slot_ba_valid;
  logic        rd_need_slot;
  logic        rd_any_shared;
  logic        rd_data;
  logic        rd_timed_out;
  logic        rd_poisoned;
  logic        rd_grant_data;
  logic        rd_allocated_way;
  logic        rd_copy_lost;

  always_comb begin
    rd_addr          = '0;
    rd_bank          = '0;
    rd_op            = '0;
    rd_txn           = '0;
    rd_agent         = '0;
    rd_tag           = '0;
    rd_pending       = '0;
    rd_slot_ba       = '0;
    rd_slot_ab       = '0;
    rd_dropped       = '0;
    rd_way           = '0;
    rd_is_req        = 1'b0;
    rd_gen           = 1'b0;
    rd_slot_ba_valid = 1'b0;
    rd_need_slot     = 1'b0;
    rd_any_shared    = 1'b0;
    rd_data          = 1'b0;
    rd_timed_out     = 1'b0;
    rd_poisoned      = 1'b0;
    rd_grant_data    = 1'b0;
    rd_allocated_way = 1'b0;
    rd_copy_lost     = 1'b0;
    for (int e = 0; e < N; e++) begin
      if (read_vec[e]) begin
        rd_addr          = rd_addr | e_addr[e];
        rd_bank          = rd_bank | e_bank[e];
        rd_op            = rd_op | e_op[e];
        rd_txn           = rd_txn | e_txn[e];
        rd_agent         = rd_agent | e_agent[e];
        rd_tag           = rd_tag | e_tag[e];
        rd_pending       = rd_pending | e_pending[e];
        rd_slot_ba       = rd_slot_ba | e_slot_ba[e];
        rd_slot_ab       = rd_slot_ab | e_slot_ab[e];
        rd_dropped       = rd_dropped | e_dropped[e];
        rd_way           = rd_way | e_way[e];
        rd_is_req        = rd_is_req | e_is_req[e];
        rd_gen           = rd_gen | e_gen[e];
        rd_slot_ba_valid = rd_slot_ba_valid | e_slot_ba_valid[e];
        rd_need_slot     = rd_need_slot | e_need_slot[e];
        rd_any_shared    = rd_any_shared | e_any_shared[e];
        rd_data          = rd_data | e_data[e];
        rd_timed_out     = rd_timed_out | e_timed_out[e];
        rd_poisoned      = rd_poisoned | e_poisoned[e];
        rd_grant_data    = rd_grant_data | e_grant_data[e];
        rd_allocated_way = rd_allocated_way | e_allocated_way[e];
        rd_copy_lost     = rd_copy_lost | e_copy_lost[e];
      end
    end
  end

  // a snoop's directory updates remove its dropped agents one at a time, lowest first
  assign rd_drop_agent = 4'(onehot_index(lowest_one(128'(rd_dropped))));

  logic [15:0] rd_dropped_rest;

  assign rd_dropped_rest = rd_dropped & (rd_dropped - 16'd1);

  // read stage outputs
  always_comb begin
    a_rsp_push        = 1'b0;
    a_rsp_in          = '0;
    a_rsp_in_reply    = 1'b0;
    a_req_push        = 1'b0;
    a_req_in          = '0;
    a_snp_push        = 1'b0;
    a_snp_in          = '0;
    b_rsp_push        = 1'b0;
    b_rsp_in          = '0;
    ba_drain_push     = 1'b0;
    ba_drain_owner_in = read_index;
    ba_drain_slot_in  = rd_slot_ba;
    ba_drain_tag_in   = rd_slot_ab;
    ab_drain_push     = 1'b0;
    ab_drain_slot_in  = rd_slot_ab;
    ab_drain_tag_in   = rd_tag;
    ab_alloc_take     = 1'b0;
    ab_free_valid     = 1'b0;
    ab_free_slot      = rd_slot_ab;
    ba_free_valid     = 1'b0;
    ba_free_slot      = rd_slot_ba;
    job_push          = 1'b0;
    job_in            = '0;

    if (read_valid) begin
      case (read_action)
        ACT_REPLY: begin
          a_rsp_push       = 1'b1;
          a_rsp_in_reply   = 1'b1;
          a_rsp_in.addr    = rd_addr;
          a_rsp_in.txn     = rd_txn;
          a_rsp_in.timeout = rd_timed_out;
          a_rsp_in.poison  = rd_poisoned;
          if (rd_data) begin
            a_rsp_in.op       = rd_any_shared ? OP_RSP_S_DATA : OP_RSP_I_DATA;
            a_rsp_in.tag      = rd_tag;
            ba_drain_push     = 1'b1;
            ba_drain_owner_in = 7'h7F;
            ba_drain_tag_in   = rd_tag;
          end else begin
            a_rsp_in.op   = rd_any_shared ? OP_RSP_S : OP_RSP_I;
            ba_free_valid = rd_slot_ba_valid && (rd_pending == '0);
          end
        end
        ACT_RELEASE: begin
          ba_free_valid = rd_slot_ba_valid && !rd_data;
        end
        ACT_FANOUT: begin
          job_push          = 1'b1;
          job_in.invalidate = rd_is_req || (rd_op == 2'd2);
          job_in.addr       = rd_addr;
          job_in.trk        = {rd_gen, read_index};
          job_in.targets    = rd_pending;
          job_in.need_slot  = rd_need_slot;
        end
        ACT_WBREQ: begin
          a_snp_push     = 1'b1;
          a_snp_in.op    = OP_WB_REQ;
          a_snp_in.addr  = rd_addr;
          a_snp_in.txn   = {1'b0, read_index};
          a_snp_in.agent = rd_agent;
        end
        ACT_DRAIN: begin
          ba_drain_push = 1'b1;
        end
        ACT_AREQ: begin
          a_req_push     = 1'b1;
          ab_alloc_take  = 1'b1;
          // an upgrade whose requester lost its copy needs the line, so A gets RdOwn
          a_req_in.op    = ((rd_op == 2'd3) && rd_copy_lost) ? OP_RD_OWN : {4'd0, rd_op};
          a_req_in.addr  = rd_addr;
          a_req_in.txn   = {1'b0, read_index};
          a_req_in.agent = rd_agent;
          a_req_in.tag   = ab_alloc_slot;
          ba_free_valid  = rd_slot_ba_valid && !rd_data && (rd_pending == '0);
        end
        ACT_GRANT: begin
          b_rsp_push     = 1'b1;
          b_rsp_in.op    = rd_grant_data ? OP_GRANT_DATA : OP_GRANT;
          b_rsp_in.addr  = rd_addr;
          b_rsp_in.txn   = rd_txn;
          b_rsp_in.trk   = {rd_gen, read_index};
          b_rsp_in.agent = rd_agent;
          b_rsp_in.tag   = rd_grant_data ? rd_tag : 6'd0;
          ab_drain_push  = rd_grant_data;
          ab_free_valid  = !rd_grant_data;
        end
        ACT_COMPACK: begin
          a_rsp_push     = 1'b1;
          a_rsp_in.op    = OP_COMP_ACK;
          a_rsp_in.addr  = rd_addr;
          a_rsp_in.txn   = {1'b0, read_index};
          a_rsp_in.agent = rd_agent;
          ba_free_valid  = rd_slot_ba_valid && !rd_data && (rd_pending == '0);
        end
        default: begin
        end
      endcase
    end
  end

  // lane R head
  always_ff @(posedge clk) begin
    if (rst)
      r_valid <= 1'b0;
    else if (r_load_tracker || r_load_wb)
      r_valid <= 1'b1;
    else if (r_done)
      r_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (r_load_tracker) begin
      r_owner_wb <= 1'b0;
      r_index    <= read_index;
      r_addr     <= rd_addr;
      r_match_addr <= rd_addr;
      r_bank     <= rd_bank;
      r_way      <= rd_way;
      r_agent    <= rd_is_req ? rd_agent : rd_drop_agent;
      r_req_op   <= rd_op;
      r_set_tag  <= rd_allocated_way;
      if ((grant_action == ACT_UPDATE) && !rd_is_req)
        r_op <= DOP_UPD_WB;
      else if (grant_action == ACT_UPDATE)
        r_op <= (rd_op == 2'd1) ? DOP_UPD_SHARED : DOP_UPD_OWN;
      else if (rd_is_req)
        r_op <= DOP_REQ;
      else
        r_op <= (rd_op == 2'd2) ? DOP_SNP_INV : DOP_SNP_SHARED;
    end else if (r_load_wb) begin
      r_owner_wb <= 1'b1;
      r_index    <= {4'd0, wb_replay_index};
      r_addr     <= wb_replay_addr;
      r_match_addr <= wb_replay_addr;
      r_bank     <= line_bank(wb_replay_addr, hash_local);
      r_way      <= wb_replay_way;
      r_agent    <= wb_replay_agent;
      r_req_op   <= '0;
      r_set_tag  <= 1'b0;
      r_op       <= wb_replay_op;
    end
  end

  // free arbiter, registered: an entry ready to leave changes only by leaving
  logic [N-1:0] free_candidates;
  logic [N-1:0] free_pick;

  assign free_candidates = e_free_ready & ~(grant_vec | read_vec | free1_vec);
  assign free_pick       = N'(lowest_one(128'(free_candidates)));

  always_ff @(posedge clk) begin
    if (rst) begin
      free1_vec   <= '0;
      free1_valid <= 1'b0;
    end else begin
      free1_vec   <= free_pick;
      free1_valid <= free_pick != '0;
    end
  end

  always_ff @(posedge clk) begin
    free1_index <= onehot_index(128'(free_pick));
  end

  // completion register of the answer path
  assign free0_vec   = answer_free;
  assign free0_valid = ans_free;
  assign free0_index = answer_index;

  always_ff @(posedge clk) begin
    if (rst)
      comp_valid <= 1'b0;
    else
      comp_valid <= ans_ready || ans_quarantine_end;
  end

  always_ff @(posedge clk) begin
    comp_index   <= answer_index;
    comp_release <= ans_quarantine_end;
  end

  // free choice for the next cycle
  always_ff @(posedge clk) begin
    logic [127:0] open_set;
    logic [N-1:0] low_pick;
    logic [N-1:0] high_pick;
    open_set  = {{(128 - N){1'b0}}, ~(e_allocated | alloc_a | alloc_b)};
    low_pick  = N'(lowest_one(open_set));
    high_pick = N'(highest_one(open_set));
    if (rst) begin
      low_q.valid   <= 1'b0;
      high_q.valid  <= 1'b0;
      left0_q.valid <= 1'b0;
      left1_q.valid <= 1'b0;
    end else begin
      low_q.valid   <= low_pick != '0;
      high_q.valid  <= (low_pick != '0) && ((low_pick & high_pick) == '0);
      left0_q.valid <= leaving0 != '0;
      left1_q.valid <= leaving1 != '0;
    end
    low_q.onehot   <= low_pick;
    low_q.index    <= onehot_index(128'(low_pick));
    low_q.gen      <= (e_gen & low_pick) != '0;
    high_q.onehot  <= high_pick;
    high_q.index   <= onehot_index(128'(high_pick));
    high_q.gen     <= (e_gen & high_pick) != '0;
    left0_q.onehot <= leaving0;
    left0_q.index  <= answer_index;
    left0_q.gen    <= (e_gen & leaving0) != '0;
    left1_q.onehot <= leaving1;
    left1_q.index  <= free1_index;
    left1_q.gen    <= (e_gen & leaving1) != '0;
  end

  assign leaving0 = answer_free;
  assign leaving1 = free1_vec & ~e_keep & ~answer_free;

  // late answers; late data is dropped from its slot
  // The discard is registered to keep the answer path inside the tracker. The slot stays out of the free map until
  // the line buffer releases it, so a cycle later changes nothing but the cycle of that release.
  always_ff @(posedge clk) begin
    if (rst)
      ba_discard_valid <= 1'b0;
    else
      ba_discard_valid <= ans_drop;
    ba_discard_slot <= b_rsp_hdr.tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_late    <= 1'b0;
      ev_timeout <= 1'b0;
    end else begin
      ev_late    <= ans_late || (answer_valid && !ans_ok);
      ev_timeout <= e_expire != '0;
    end
  end

  // entry clocks, one gate for each group of eight
  logic [GROUPS-1:0] group_clk;
  logic              arrival_waiting;

  assign arrival_waiting = a_snp_valid || b_head_valid;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = g * 8;
    localparam int LAST  = (g * 8 + 7 < N) ? g * 8 + 7 : N - 1;

    cbr_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || arrival_waiting || (e_allocated[LAST:FIRST] != '0)),
      .test_enable (test_enable),
      .gclk        (group_clk[g])
    );
  end

  // entries
  for (genvar e = 0; e < N; e++) begin : g_entry
    logic entry_clk;

    assign entry_clk = group_clk[e / 8];

    logic        allocated;
    logic        live;
    logic        tail;
    logic        gen;
    logic        is_req;
    logic [1:0]  op;
    logic [45:0] addr;
    logic [7:0]  txn;
    logic [3:0]  agent;
    logic [5:0]  tag;
    logic [2:0]  bank;
    state_t      state;
    logic        pred_valid;
    logic [INDEX_BITS-1:0] pred;
    logic        block_valid;
    logic        snoop_seen;
    logic [INDEX_BITS-1:0] block;
    logic [N-1:0] wait_vec;
    logic        hold_valid;
    logic [INDEX_BITS-1:0] hold_snoop;
    logic        queue_wait;
    logic [3:0]  queue_mark;
    logic        evict_hold;
    logic [2:0]  evict_hold_index;
    logic        wb_hold;
    logic [2:0]  wb_hold_index;
    logic        wb_seen;
    logic        iwb;
    logic [15:0] pending;
    logic [15:0] dropped;
    logic        ack_wait;
    logic        any_shared;
    logic        data;
    logic        filled;
    logic        need_slot;
    logic        slot_ba_valid;
    logic [5:0]  slot_ba;
    logic [5:0]  slot_ab;
    logic        slot_ab_valid;
    logic        got_wbgo;
    logic        way_valid;
    logic [1:0]  way;
    logic        allocated_way;
    logic        poisoned;
    logic        timed_out;
    logic        grant_data;
    logic        copy_lost;
    logic        ack_expired;
    logic        timer_on;
    logic [15:0] deadline;

    // events for this entry
    logic        rel_free;
    logic        relink_now;
    logic        block_free;
    logic        evict_free;
    logic        pred_live;
    logic        hold_free;
    logic        hold;
    logic        ack_ok;
    logic        fill_ab;
    logic        fill_ba;
    logic        expire;
    logic        dropped_none;
    logic        snoop_open;
    logic        snoop_waits;
    logic        before_grant;
    logic        hold_link;
    logic        hold_end;
    logic        queue_open;
    logic        completion;

    assign rel_free   = pred_valid && ((free0_seen && (free0_seen_index[INDEX_BITS-1:0] == pred))
                                       || (free1_valid && (free1_index[INDEX_BITS-1:0] == pred)));
    assign relink_now = pred_valid && free1_valid && (free1_index[INDEX_BITS-1:0] == pred) && free1_relink
                     && !(free0_seen && (free0_seen_index[INDEX_BITS-1:0] == pred));
    // a predecessor leaving now, or freed by its answer last cycle, ends the wait here, unless it hands its place on
    assign pred_live  = pred_valid && (!rel_free || relink_now);
    assign block_free = block_valid && ((free0_seen && (free0_seen_index[INDEX_BITS-1:0] == block))
                                        || (free1_valid && (free1_index[INDEX_BITS-1:0] == block))
                                        || (reply_event_valid && (reply_event_index[INDEX_BITS-1:0] == block))
                                        || (direct_event_valid && (direct_event_index[INDEX_BITS-1:0] == block)));
    assign evict_free = evict_hold && wb_freed(wb_free_valid, wb_free_index, {1'b1, evict_hold_index});
    assign hold_free = wb_hold && wb_freed(wb_free_valid, wb_free_index, {1'b0, wb_hold_index});
    assign hold      = (wb_hold && !hold_free) || iwb;
    assign snoop_waits = (wait_vec & ~release_vec) != '0;

    // A request holds A's completion for the last snoop of its line that arrived before it. Snoops of a
    // line reply in order, so that one's reply leaving means every earlier one has left too.
    assign before_grant = is_req && ((state == ST_ARRIVE) || (state == ST_WAIT) || (state == ST_LOOKUP)
                                     || (state == ST_INFLIGHT) || (state == ST_FANOUT) || (state == ST_FANQ)
                                     || (state == ST_ANSWERS) || (state == ST_RECALL) || (state == ST_RECALL_GO)
                                     || (state == ST_RECALL_DRAIN) || (state == ST_TO_A) || (state == ST_WAIT_A)
                                     || (state == ST_GRANT_HOLD));
    assign hold_link  = lane1[LANE_A].valid && match_a_q[e] && !free1_vec[e] && before_grant;
    assign hold_end   = hold_valid && release_vec[hold_snoop];
    // A's home sends no snoop of the line after its completion, so a snoop of the line still in the receive
    // queue was sent before it. The completion waits until those queued then have been taken and linked.
    assign queue_open = queue_wait && (snoops_taken != queue_mark);
    assign snoop_open = (hold_valid && !hold_end) || hold_link || (snoop_seen && replies_queued) || queue_open;
    assign completion = (arsp_hit[e] && (a_rsp_hdr.op != OP_WB_GO) && (state == ST_WAIT_A)) || fill_ab;

    assign ack_ok       = answer_hit[e] && e_accept[e];

    assign e_agent_pending[e] = (pending & answer_agent) != '0;
    assign e_rest_none[e]     = (pending & ~answer_agent) == '0;
    assign e_compack_ok[e]    = ack_wait && (agent == b_rsp_hdr.agent);
    assign e_accept[e]        = allocated && (b_rsp_hdr.trk[7] == gen)
                             && ((answer_snoop && e_agent_pending[e]) || (answer_compack && e_compack_ok[e]));

    // The control decisions of an answer are made in the entry, and only the merged vectors come through the
    // answer port, because the free vector feeds the choice of a snoop's blocker in the same cycle.
    logic answer_snoop_here;
    logic answer_drop_here;
    logic answer_ready_here;
    logic answer_last_here;
    logic answer_compack_here;
    logic answer_iwb_here;
    state_t merge_state;

    assign answer_snoop_here = answer_snoop && e_agent_pending[e];
    assign answer_drop_here  = answer_snoop_here && !is_req && (op == 2'd1) && !answer_shared && !timed_out;
    assign answer_last_here    = answer_snoop_here && e_rest_none[e];
    assign answer_compack_here = answer_compack && e_compack_ok[e];
    assign answer_iwb_here     = answer_iwb && !wb_seen && !wb_hold_set[e];
    assign answer_ready_here = e_ready_base[e] && answer_last_here && !answer_iwb_here
                            && ((dropped_none && !answer_drop_here) || !way_valid || poisoned);
    assign answer_free[e]    = ack_ok && !pred_live
                            && (answer_ready_here
                                || ((state == ST_QUARANTINE)
                                    && (answer_snoop_here ? e_rest_none[e] : (pending == '0))
                                    && (!ack_wait || answer_compack_here)));

    always_comb begin
      if (is_req)
        merge_state = (data || (answer_snoop_here && answer_data)) ? ST_RECALL : ST_TO_A;
      else if (!(dropped_none && !answer_drop_here) && way_valid && !poisoned)
        merge_state = ST_DROP;
      else if (!answer_ready_here)
        merge_state = ST_REPLY;
      else
        merge_state = ST_REPLY_OUT;
    end


    // An answer merged in the cycle that the entry decides on quarantine is counted, so that the last late
    // answer and the reply or CompAck in one cycle leave the entry done instead of waiting for an answer that
    // has already come.
    logic answers_left;
    logic ack_left;

    assign answers_left = (pending != '0) && !(ack_ok && answer_last_here);
    assign ack_left     = ack_wait && !(ack_ok && answer_compack_here);
    assign dropped_none = dropped == '0;
    assign fill_ab        = ab_fill_valid && slot_ab_valid && (ab_fill_slot == slot_ab) && (state == ST_WAIT_A);
    assign fill_ba        = ba_fill_valid && slot_ba_valid && (ba_fill_slot == slot_ba);
    // The last answer or the CompAck in the cycle of the expiry wins, so the entry is not
    // timed out after all that it waited for has come.
    assign expire         = timer_on && (now == deadline)
                         && !(ack_ok && ((answer_last_here && e_merging[e]) || answer_compack_here));

    assign e_expire[e] = expire;

    // on expiry a snoop counts its missing agents as I, in the directory as in its reply
    logic expire_drop;

    assign expire_drop = expire && (state == ST_ANSWERS) && !is_req && (op == 2'd1);

    // lane result for this entry
    logic [2:0]  result_sel;
    logic        result_any;
    logic        result_lookup;
    logic        result_request;
    logic        result_update_snoop;
    state_t      result_state;
    logic        result_way_valid;
    logic [1:0]  result_way;
    logic        result_poisoned;
    logic [15:0] result_pending;
    logic        result_need_slot;
    logic        result_allocated_way;
    logic        result_copy_lost_here;

    assign result_sel = {result_hit[2][e], result_hit[1][e], result_hit[0][e]};
    assign result_any = result_sel != '0;

    always_comb begin
      result_lookup         = 1'b0;
      result_request        = 1'b0;
      result_update_snoop   = 1'b0;
      result_state          = ST_IDLE;
      result_way_valid      = 1'b0;
      result_way            = '0;
      result_poisoned       = 1'b0;
      result_pending        = '0;
      result_need_slot      = 1'b0;
      result_allocated_way  = 1'b0;
      result_copy_lost_here = 1'b0;
      for (int l = 0; l < 3; l++) begin
        if (result_sel[l]) begin
          result_lookup         = result_lookup | res_lookup[l];
          result_request        = result_request | res_request[l];
          result_update_snoop   = result_update_snoop | res_update_snoop[l];
          result_state          = state_t'(result_state | res_state[l]);
          result_way_valid      = result_way_valid | dir_result[l].way_valid;
          result_way            = result_way | dir_result[l].way;
          result_poisoned       = result_poisoned | dir_result[l].poisoned;
          result_pending        = result_pending | result_targets[l];
          result_need_slot      = result_need_slot | res_need_slot[l];
          result_allocated_way  = result_allocated_way | dir_result[l].allocated;
          result_copy_lost_here = result_copy_lost_here | result_copy_lost[l];
        end
      end
    end

    // record row, written at allocation only
    logic record_clk;

    cbr_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (alloc_a[e] || alloc_b[e]),
      .test_enable (test_enable),
      .gclk        (record_clk)
    );

    always_ff @(posedge record_clk) begin
      if (alloc_a[e]) begin
        is_req <= 1'b0;
        op     <= (a_snp_hdr.op == OP_SNP_INV) ? 2'd2 : 2'd1;
        addr   <= a_snp_hdr.addr;
        txn    <= a_snp_hdr.txn;
        agent  <= 4'd0;
        tag    <= a_snp_hdr.tag;
        bank   <= a_bank;
      end else begin
        is_req <= 1'b1;
        op     <= b_head.op[1:0];
        addr   <= b_head.addr;
        txn    <= b_head.txn;
        agent  <= b_head.agent;
        tag    <= b_head.tag;
        bank   <= b_bank;
      end
    end

    // timer row, written with the deadline when the timer starts
    logic timer_clk;
    logic timer_start;

    assign timer_start = !rst && allocated && !(alloc_a[e] || alloc_b[e])
                      && ((res_fan[LANE_A] && result_hit[LANE_A][e]) || fan_accept_hit[e]
                          || (grant_now[e] && (e_action[e] == ACT_GRANT)));

    cbr_clock_gate u_timer_gate (
      .clk         (clk),
      .enable      (timer_start),
      .test_enable (test_enable),
      .gclk        (timer_clk)
    );

    always_ff @(posedge timer_clk)
      deadline <= deadline_next;

    // rows with one write port each; a row is written only while its entry is held
    logic row_write;
    logic read_here;
    logic merge_write;
    logic drop_write;
    logic slot_ba_write;
    logic slot_ab_write;
    logic link_write;
    logic block_write;
    logic evict_write;
    logic hold_write;

    assign row_write     = !rst && allocated && !(alloc_a[e] || alloc_b[e]);
    assign read_here     = read_vec[e] && !comp_valid;
    assign merge_write   = !rst && ((alloc_a[e] || alloc_b[e]) || (allocated && ((result_any && result_lookup) || ack_ok)));
    assign drop_write    = !rst && ((alloc_a[e] || alloc_b[e])
                                    || (allocated && ((ack_ok && answer_drop_here) || expire_drop
                                                      || (read_here && (grant_action == ACT_UPDATE) && !is_req))));
    assign slot_ba_write = row_write && ((res_fan[LANE_A] && result_hit[LANE_A][e]) || fan_accept_hit[e]);
    assign slot_ab_write = row_write && ((arsp_hit[e] && (a_rsp_hdr.op == OP_WB_GO)) || (read_here && (grant_action == ACT_AREQ)));
    assign link_write    = row_write && (link_a_hit[e] || link_b_hit[e] || relink_now);
    assign block_write   = row_write && overtake_set[e];
    assign evict_write   = row_write && (link_a_hit[e] || link_b_hit[e] || relink_hit[e]);
    assign hold_write    = row_write && (wb_hold_set[e] || (link_a_hit[e] && hold_a) || (link_b_hit[e] && hold_b));

    logic merge_clk;
    logic drop_clk;
    logic slot_ba_clk;
    logic slot_ab_clk;
    logic link_clk;
    logic block_clk;
    logic evict_clk;
    logic hold_clk;

    cbr_clock_gate u_merge_gate   (.clk (clk), .enable (merge_write),   .test_enable (test_enable), .gclk (merge_clk));
    cbr_clock_gate u_drop_gate    (.clk (clk), .enable (drop_write),    .test_enable (test_enable), .gclk (drop_clk));
    cbr_clock_gate u_slot_ba_gate (.clk (clk), .enable (slot_ba_write), .test_enable (test_enable), .gclk (slot_ba_clk));
    cbr_clock_gate u_slot_ab_gate (.clk (clk), .enable (slot_ab_write), .test_enable (test_enable), .gclk (slot_ab_clk));
    cbr_clock_gate u_link_gate    (.clk (clk), .enable (link_write),    .test_enable (test_enable), .gclk (link_clk));
    cbr_clock_gate u_block_gate   (.clk (clk), .enable (block_write),   .test_enable (test_enable), .gclk (block_clk));
    cbr_clock_gate u_evict_gate   (.clk (clk), .enable (evict_write),   .test_enable (test_enable), .gclk (evict_clk));
    cbr_clock_gate u_hold_gate    (.clk (clk), .enable (hold_write),    .test_enable (test_enable), .gclk (hold_clk));

    // a later write port of the same edge wins, as in the entry's own order of events
    always_ff @(posedge merge_clk) begin
      if (alloc_a[e] || alloc_b[e])
        pending <= '0;
      else if (ack_ok)
        pending <= ans_pending_after;
      else
        pending <= result_pending;
    end

    always_ff @(posedge drop_clk) begin
      if (alloc_a[e] || alloc_b[e])
        dropped <= '0;
      else if (read_here && (grant_action == ACT_UPDATE) && !is_req)
        dropped <= rd_dropped_rest;
      else if (expire_drop)
        dropped <= (ack_ok ? (ans_dropped_after | ans_pending_after) : (dropped | pending));
      else
        dropped <= ans_dropped_after;
    end

    always_ff @(posedge slot_ba_clk)
      slot_ba <= fan_slot;

    always_ff @(posedge slot_ab_clk)
      slot_ab <= (read_here && (grant_action == ACT_AREQ)) ? ab_alloc_slot : a_rsp_hdr.tag;

    always_ff @(posedge link_clk) begin
      if (link_b_hit[e])
        pred <= pred_b_index[INDEX_BITS-1:0];
      else if (link_a_hit[e])
        pred <= tail_a_index[INDEX_BITS-1:0];
      else
        pred <= free1_pred;
    end

    always_ff @(posedge block_clk)
      block <= lane1[LANE_A].index[INDEX_BITS-1:0];

    // every blocker that a snoop found at its link
    always_ff @(posedge entry_clk) begin
      if (alloc_a[e] || alloc_b[e])
        wait_vec <= '0;
      else if (link_a_hit[e])
        wait_vec <= blocking_a;
      else
        wait_vec <= wait_vec & ~release_vec;
    end

    always_ff @(posedge evict_clk) begin
      if (relink_hit[e])
        evict_hold_index <= relink_pred[2:0];
      else if (link_b_hit[e])
        evict_hold_index <= evict_index_q[LANE_B][2:0];
      else
        evict_hold_index <= evict_index_q[LANE_A][2:0];
    end

    always_ff @(posedge hold_clk) begin
      if (link_b_hit[e] && hold_b)
        wb_hold_index <= write_index_q[LANE_B];
      else if (link_a_hit[e] && hold_a)
        wb_hold_index <= write_index_q[LANE_A];
      else
        wb_hold_index <= lane1[LANE_B].index[2:0];
    end

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        allocated <= 1'b0;
        live      <= 1'b0;
        gen       <= 1'b0;
        state     <= ST_IDLE;
        tail      <= 1'b0;
        timer_on  <= 1'b0;
      end else if (alloc_a[e] || alloc_b[e]) begin
        allocated     <= 1'b1;
        live          <= 1'b1;
        tail          <= 1'b1;
        gen           <= !gen;
        state         <= ST_ARRIVE;
        pred_valid    <= 1'b0;
        block_valid   <= 1'b0;
        snoop_seen    <= 1'b0;
        hold_valid    <= 1'b0;
        queue_wait    <= 1'b0;
        evict_hold    <= 1'b0;
        wb_hold       <= 1'b0;
        wb_seen       <= 1'b0;
        iwb           <= 1'b0;
        ack_wait      <= 1'b0;
        any_shared    <= 1'b0;
        data          <= 1'b0;
        filled        <= 1'b0;
        need_slot     <= 1'b0;
        slot_ba_valid <= 1'b0;
        slot_ab_valid <= 1'b0;
        got_wbgo      <= 1'b0;
        way_valid     <= 1'b0;
        allocated_way <= 1'b0;
        poisoned      <= 1'b0;
        timed_out     <= 1'b0;
        grant_data    <= 1'b0;
        copy_lost     <= 1'b0;
        ack_expired   <= 1'b0;
        timer_on      <= 1'b0;
      end else if (allocated) begin
        // chain and writeback holds
        if (tail_handover[e])
          tail <= 1'b1;
        if (tail_clear[e])
          tail <= 1'b0;
        if (rel_free && !relink_now)
          pred_valid <= 1'b0;
        if (wb_hold_set[e]) begin
          wb_hold       <= 1'b1;
          wb_seen       <= 1'b1;
          iwb           <= 1'b0;
        end else if (hold_free) begin
          wb_hold <= 1'b0;
        end

        if (block_free)
          block_valid <= 1'b0;
        if (evict_free)
          evict_hold <= 1'b0;

        // link decision at E2
        if (link_a_hit[e]) begin
          pred_valid       <= link_a_tail;
          evict_hold       <= evict_a;
          if (hold_a) begin
            wb_hold       <= 1'b1;
            wb_seen       <= 1'b1;
          end
          if (wait_a)
            state <= ST_WAIT;
          else if (lane1[LANE_A].issued)
            state <= ST_INFLIGHT;
          else
            state <= ST_LOOKUP;
        end
        if (link_b_hit[e]) begin
          pred_valid       <= pred_b_valid;
          evict_hold       <= evict_b;
          if (hold_b) begin
            wb_hold       <= 1'b1;
            wb_seen       <= 1'b1;
          end
          if (wait_b)
            state <= ST_WAIT;
          else if (lane1[LANE_B].issued)
            state <= ST_INFLIGHT;
          else
            state <= ST_LOOKUP;
        end

        // a snoop overtook this request, which now waits for its reply
        if (overtake_set[e]) begin
          block_valid <= 1'b1;
          snoop_seen  <= 1'b1;
        end

        // waiting to start: a snoop for what blocks it, a request also for its line and live writebacks
        if ((state == ST_WAIT) && !overtake_set[e]
            && !(block_valid && !block_free) && !snoop_waits && !(evict_hold && !evict_free)
            && !(is_req && (pred_live || (wb_hold && !hold_free) || replies_queued)))
          state <= ST_LOOKUP;

        // a delayed lookup met an eviction of its line
        if (relink_hit[e]) begin
          evict_hold       <= 1'b1;
          state            <= ST_WAIT;
        end

        // directory results
        if (result_any) begin
          if (result_update_snoop && !dropped_none)
            state <= ST_DROP;
          else if (result_update_snoop && timed_out)
            state <= answers_left ? ST_QUARANTINE : ST_DONE;
          else
            state <= result_state;
          if (result_lookup) begin
            way_valid <= result_way_valid;
            way       <= result_way;
            poisoned  <= result_poisoned;
            need_slot <= result_need_slot;
          end
          if (result_lookup && result_request) begin
            allocated_way <= result_allocated_way;
            copy_lost     <= result_copy_lost_here;
          end
          if (res_fan[LANE_A] && result_hit[LANE_A][e]) begin
            slot_ba_valid <= result_owned[LANE_A];
            timer_on      <= timeout_limit != '0;
          end
        end

        // fan-out job taken from the queue
        if (fan_accept_hit[e]) begin
          state         <= ST_ANSWERS;
          slot_ba_valid <= need_slot;
          timer_on      <= timeout_limit != '0;
        end

        // answers
        if (ack_ok) begin
          if (answer_shared && !timed_out)
            any_shared <= 1'b1;
          if (answer_data && !timed_out)
            data <= 1'b1;
          if (timed_out && answer_snoop_here && answer_data)
            slot_ba_valid <= 1'b0;
          if (answer_iwb_here)
            iwb <= 1'b1;
          if (answer_compack_here) begin
            ack_wait <= 1'b0;
            timer_on <= 1'b0;
            if (state == ST_WAIT_ACK)
              state <= ST_UPDATE;
          end
          if (answer_last_here && e_merging[e]) begin
            timer_on <= 1'b0;
            state    <= merge_state;
          end
        end
        if (fill_ba)
          filled <= 1'b1;

        // timeout: what has been merged goes on, missing agents count as I
        if (expire) begin
          timer_on <= 1'b0;
          if (state == ST_ANSWERS) begin
            timed_out <= 1'b1;
            if (is_req)
              state <= data ? ST_RECALL : ST_TO_A;
            else
              state <= ST_REPLY;
          end else if (state == ST_WAIT_ACK) begin
            ack_expired <= 1'b1;
            state       <= ST_UPDATE;
          end
        end

        // snoops of the line that the completion must follow
        if (hold_link) begin
          hold_valid <= 1'b1;
          hold_snoop <= lane1[LANE_A].index[INDEX_BITS-1:0];
          snoop_seen <= 1'b1;
        end else if (hold_end) begin
          hold_valid <= 1'b0;
        end
        if (queue_wait && (snoops_taken == queue_mark))
          queue_wait <= 1'b0;

        // replies from A; earlier snoops of the line are answered before the agent is granted
        if (arsp_hit[e] && (a_rsp_hdr.op == OP_WB_GO))
          got_wbgo <= 1'b1;
        if (arsp_hit[e] && (a_rsp_hdr.op != OP_WB_GO) && (state == ST_WAIT_A))
          grant_data <= 1'b0;
        if (fill_ab)
          grant_data <= 1'b1;
        if (completion) begin
          state      <= (snoop_open || a_snp_valid) ? ST_GRANT_HOLD : ST_GRANT;
          queue_wait <= a_snp_valid;
          queue_mark <= snoops_taken + a_snp_held[3:0];
        end
        if ((state == ST_GRANT_HOLD) && !snoop_open)
          state <= ST_GRANT;

        // the entry is done once its reply is queued for port A
        // after a timeout the agents counted as I leave the directory after the reply
        if (read_vec[e] && (read_action == ACT_REPLY) && (state == ST_REPLY_OUT)) begin
          if (timed_out && !dropped_none && way_valid && !poisoned)
            state <= ST_DROP;
          else
            state <= answers_left ? ST_QUARANTINE : ST_DONE;
        end

        // the index is reused only once A has its CompAck
        if (compack_sent_hit[e] && (state == ST_ACK_OUT))
          state <= (answers_left || ack_left) ? ST_QUARANTINE : ST_DONE;

        // recalled data has left port A
        if (drain_done_hit[e] && (state == ST_RECALL_DRAIN)) begin
          slot_ba_valid <= 1'b0;
          data          <= 1'b0;
          state         <= ST_TO_A;
        end

        // actions taken
        if (grant_now[e]) begin
          case (e_action[e])
            ACT_LOOKUP: begin
              state   <= ST_INFLIGHT;
              wb_seen <= (wb_hold && !hold_free) || wb_hold_set[e];
            end
            ACT_UPDATE:  state <= ST_UPD_INFLIGHT;
            ACT_FANOUT:  state <= ST_FANQ;
            ACT_REPLY:   state <= ST_REPLY_OUT;
            ACT_WBREQ:   state <= ST_RECALL_GO;
            ACT_DRAIN:   state <= ST_RECALL_DRAIN;
            ACT_AREQ:    state <= ST_WAIT_A;
            ACT_GRANT: begin
              state     <= ST_WAIT_ACK;
              ack_wait  <= 1'b1;
              timer_on  <= timeout_limit != '0;
            end
            ACT_COMPACK: state <= ST_ACK_OUT;
            default: begin
            end
          endcase
        end
        if (read_vec[e] && !comp_valid) begin
          if (grant_action == ACT_AREQ) begin
            slot_ab_valid <= 1'b1;
            if (pending == '0)
              slot_ba_valid <= 1'b0;
          end
          if (((grant_action == ACT_REPLY) || (grant_action == ACT_COMPACK)) && (pending == '0) && !data)
            slot_ba_valid <= 1'b0;
        end
        if (read_vec[e] && comp_valid && comp_release && !data)
          slot_ba_valid <= 1'b0;

        // leaving the chain; a quarantined entry keeps its place until its late answers
        if (free1_vec[e]) begin
          live       <= 1'b0;
          pred_valid <= 1'b0;
          if (!e_keep[e]) begin
            allocated <= 1'b0;
            state     <= ST_IDLE;
          end
        end
        if (answer_free[e]) begin
          allocated <= 1'b0;
          live      <= 1'b0;
          state     <= ST_IDLE;
        end
      end
    end

    // next action
    always_comb begin
      e_action_valid[e] = 1'b0;
      e_action[e]       = ACT_LOOKUP;
      case (state)
        ST_LOOKUP: begin
          e_action_valid[e] = 1'b1;
          e_action[e]       = ACT_LOOKUP;
        end
        ST_FANOUT: begin
          e_action_valid[e] = 1'b1;
          e_action[e]       = ACT_FANOUT;
        end
        ST_REPLY: begin
          e_action_valid[e] = !hold;
          e_action[e]       = ACT_REPLY;
        end
        ST_RECALL: begin
          e_action_valid[e] = 1'b1;
          e_action[e]       = ACT_WBREQ;
        end
        ST_RECALL_GO: begin
          e_action_valid[e] = got_wbgo && filled;
          e_action[e]       = ACT_DRAIN;
        end
        ST_TO_A: begin
          e_action_valid[e] = !hold;
          e_action[e]       = ACT_AREQ;
        end
        ST_GRANT: begin
          e_action_valid[e] = 1'b1;
          e_action[e]       = ACT_GRANT;
        end
        ST_UPDATE: begin
          e_action_valid[e] = 1'b1;
          e_action[e]       = (way_valid && !poisoned) ? ACT_UPDATE : ACT_COMPACK;
        end
        ST_COMPACK: begin
          e_action_valid[e] = 1'b1;
          e_action[e]       = ACT_COMPACK;
        end
        ST_DROP: begin
          e_action_valid[e] = 1'b1;
          e_action[e]       = ACT_UPDATE;
        end
        default: begin
        end
      endcase
    end

    assign e_quarantine[e] = state == ST_QUARANTINE;
    assign e_late_open[e]  = (state == ST_QUARANTINE) || (state == ST_REPLY_OUT) || ((state == ST_DROP) && timed_out);
    assign e_keep[e]       = (state == ST_QUARANTINE) && (answers_left || ack_left);

    // a snoop that has replied leaves at once and hands its place on; a request leaves as the head
    assign e_free_ready[e] = allocated && live && (!pred_valid || !is_req)
                          && ((state == ST_DONE) || (state == ST_QUARANTINE));

    // registered state only: a hold that ends this cycle sends the reply through the queue
    assign a_direct_hold[e] = wb_hold || iwb;

    assign e_allocated[e]     = allocated;
    assign e_ack_expired[e]   = ack_expired;
    assign e_wb_seen[e]       = wb_seen;
    assign e_pred_live[e]     = pred_live;
    // states of the row that the answer port reads, decoded in the entry to keep the answer path short
    assign e_ack_wait[e]      = ack_wait;
    assign e_merging[e]       = (state == ST_ANSWERS) && !timed_out;
    // A writeback of the line that links in this cycle holds the reply as well. Its hold is registered only at
    // the edge, and the SnpRspIWb that arrives with it no longer sets iwb.
    assign e_ready_base[e]    = !is_req && (state == ST_ANSWERS) && !timed_out && !(wb_hold && !hold_free) && !iwb
                             && !wb_hold_set[e];
    assign e_live[e]          = live;
    assign e_tail[e]          = tail;
    assign e_is_req[e]        = is_req;
    assign e_blocking[e]      = live && (is_req ? !((state == ST_ARRIVE) || (state == ST_WAIT) || (state == ST_WAIT_A)
                                                      || (state == ST_GRANT_HOLD))
                                            : !((state == ST_DONE) || (state == ST_QUARANTINE)));
    assign e_unstarted[e]     = live && is_req && ((state == ST_ARRIVE) || (state == ST_WAIT));
    assign e_at_a[e]          = live && is_req && (state == ST_WAIT_A);
    // granted, with CompAck to A still to leave
    assign e_ack_open[e]      = is_req && ((state == ST_WAIT_ACK) || (state == ST_UPDATE) || (state == ST_UPD_INFLIGHT)
                                           || (state == ST_COMPACK) || (state == ST_ACK_OUT));
    assign e_pred[e]          = pred;
    // the leaving entry's own predecessor is never the one leaving, so its free event is left out here
    assign e_pred_held[e]     = pred_valid && !(free0_seen && (free0_seen_index[INDEX_BITS-1:0] == pred));
    assign e_way_valid[e]     = way_valid;
    assign e_gen[e]           = gen;
    assign e_way[e]           = way;
    assign e_bank[e]          = bank;
    assign e_addr[e]          = addr;
    assign e_op[e]            = op;
    assign e_txn[e]           = txn;
    assign e_agent[e]         = agent;
    assign e_tag[e]           = tag;
    assign e_pending[e]       = pending;
    assign e_slot_ba[e]       = slot_ba;
    assign e_slot_ab[e]       = slot_ab;
    assign e_dropped[e]       = dropped;
    assign e_slot_ba_valid[e] = slot_ba_valid;
    assign e_need_slot[e]     = need_slot;
    assign e_any_shared[e]    = any_shared;
    assign e_data[e]          = data;
    assign e_timed_out[e]     = timed_out;
    assign e_poisoned[e]      = poisoned;
    assign e_grant_data[e]    = grant_data;
    assign e_allocated_way[e] = allocated_way;
    assign e_copy_lost[e]     = copy_lost;
  end

  // occupancy, registered; the request limit allows for last cycle's allocation
  logic [6:0] allocated_count;
  logic [6:0] request_count_now;
  logic       request_alloc_q;

  always_comb begin
    allocated_count   = '0;
    request_count_now = '0;
    for (int e = 0; e < N; e++) begin
      allocated_count   = allocated_count + 7'(e_allocated[e]);
      request_count_now = request_count_now + 7'(e_allocated[e] && e_is_req[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      used_count      <= '0;
      request_count   <= '0;
      request_alloc_q <= 1'b0;
    end else begin
      used_count      <= allocated_count;
      request_count   <= request_count_now;
      request_alloc_q <= alloc_b != '0;
    end
  end

  assign request_room = (request_count + 7'(request_alloc_q)) < 7'(REQUEST_LIMIT);

  assign idle = (e_allocated == '0) && !a_snp_valid && !b_req_valid && !b_wb_valid;

endmodule
