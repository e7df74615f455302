module cbr_slice #(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_csr,
  input  logic         rst_csr_n,

  input  logic         a_rx_valid,
  input  logic [263:0] a_rx_flit,
  output logic [3:0]   a_rx_credit,
  output logic         a_tx_valid,
  output logic [263:0] a_tx_flit,
  input  logic [3:0]   a_tx_credit,

  input  logic         b_rx_valid,
  input  logic [263:0] b_rx_flit,
  output logic [3:0]   b_rx_credit,
  output logic         b_tx_valid,
  output logic [263:0] b_tx_flit,
  input  logic [3:0]   b_tx_credit,

  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [11:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import cbr_pkg::*;

  // chains are stitched after placement
  assign scan_out = '0;

  // core reset: synchronizer, then two register stages out to the units
  localparam int RESET_BRANCHES = 8;

  logic                      reset_synced;
  logic                      reset_stage;
  logic [RESET_BRANCHES-1:0] reset_branch;
  logic [RESET_BRANCHES-1:0] unit_reset;

  cbr_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_out   (reset_synced)
  );

  always_ff @(posedge clk) begin
    reset_stage  <= reset_synced;
    reset_branch <= {RESET_BRANCHES{reset_stage}};
  end

  // In test mode the synchronizer passes the pin, and the two scan stages after it
  // leave the unit resets to the scan pattern. A bypass per unit would let synthesis
  // merge the raw pin into every unit's logic, where case analysis can't cut it.
  assign unit_reset = reset_branch;

  logic rst_link_a;
  logic rst_link_b;
  logic rst_tracker;
  logic rst_dir;
  logic rst_wbbuf;
  logic rst_fanout;
  logic rst_buffers;
  logic rst_registers;

  assign rst_link_a    = unit_reset[0];
  assign rst_link_b    = unit_reset[1];
  assign rst_tracker   = unit_reset[2];
  assign rst_dir       = unit_reset[3];
  assign rst_wbbuf     = unit_reset[4];
  assign rst_fanout    = unit_reset[5];
  assign rst_buffers   = unit_reset[6];
  assign rst_registers = unit_reset[7];

  // registers
  logic        enable;
  logic [15:0] agent_mask;
  logic [1:0]  hash_sel;
  logic [15:0] timeout_limit;
  logic [3:0]  timeout_prescale;
  logic        sweep_start;
  logic [1:0]  err_inject;
  logic [5:0]  err_inject_first;
  logic [5:0]  err_inject_second;
  logic        err_inject_done;
  logic        init_done;
  logic        dir_empty;
  logic        slice_idle;
  logic        sweep_busy;
  logic [13:0] valid_ways;
  logic [6:0]  tracker_used;
  logic [4:0]  wbbuf_used;
  logic [6:0]  slot_used;
  logic        tracker_timeout;
  logic        tracker_late;
  logic        wbbuf_timeout;
  logic        wbbuf_late;
  logic        ev_corrected;
  logic        ev_uncorrectable;
  logic [2:0]  ue_bank;
  logic [7:0]  ue_set;
  logic [1:0]  ue_way;

  cbr_csr #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_csr (
    .clk              (clk),
    .rst              (rst_registers),
    .clk_csr          (clk_csr),
    .rst_n            (rst_n),
    .rst_csr_n        (rst_csr_n),
    .test_mode        (test_mode),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .enable           (enable),
    .agent_mask       (agent_mask),
    .hash_sel         (hash_sel),
    .timeout_limit    (timeout_limit),
    .timeout_prescale (timeout_prescale),
    .sweep_start      (sweep_start),
    .err_inject       (err_inject),
    .err_inject_first  (err_inject_first),
    .err_inject_second (err_inject_second),
    .err_inject_done  (err_inject_done),
    .init_done        (init_done),
    .dir_empty        (dir_empty),
    .slice_idle       (slice_idle),
    .sweep_busy       (sweep_busy),
    .valid_ways       (valid_ways),
    .tracker_used     (tracker_used),
    .wbbuf_used       (wbbuf_used),
    .slot_used        (slot_used),
    .ev_timeout       (tracker_timeout || wbbuf_timeout),
    .ev_late          (tracker_late || wbbuf_late),
    .ev_corrected     (ev_corrected),
    .ev_uncorrectable (ev_uncorrectable),
    .ue_bank          (ue_bank),
    .ue_set           (ue_set),
    .ue_way           (ue_way)
  );

  // Credits are held until the sweep is done, and new work while disabled. B's writebacks
  // come in while disabled, since a snoop in flight can wait for one.
  logic new_work_hold;

  assign new_work_hold = !init_done || !enable || sweep_busy;

  // port A receive
  logic [2:0]   a_q_valid;
  hdr_t [2:0]   a_q_hdr;
  logic [2:0][5:0] a_q_folds;
  logic [2:0]   a_q_pop;
  logic [4:0]   a_snp_held;
  logic         a_dat_valid;
  logic [5:0]   a_dat_tag;
  logic [255:0] a_dat_data;

  cbr_link_rx #(
    .REQ_DEPTH   (0),
    .SNP_DEPTH   (8),
    .RSP_DEPTH   (8),
    .DAT_CREDITS (8)
  ) u_a_rx (
    .clk         (clk),
    .rst         (rst_link_a),
    .rx_valid    (a_rx_valid),
    .rx_flit     (a_rx_flit),
    .rx_credit   (a_rx_credit),
    .credit_hold ({!init_done, !init_done, new_work_hold, 1'b1}),
    .q_valid     (a_q_valid),
    .q_hdr       (a_q_hdr),
    .q_folds     (a_q_folds),
    .q_pop       (a_q_pop),
    .snp_held    (a_snp_held),
    .dat_valid   (a_dat_valid),
    .dat_tag     (a_dat_tag),
    .dat_data    (a_dat_data)
  );

  // port B receive
  logic [2:0]   b_q_valid;
  hdr_t [2:0]   b_q_hdr;
  logic [2:0][5:0] b_q_folds;
  logic [2:0]   b_q_pop;
  logic         b_dat_valid;
  logic [5:0]   b_dat_tag;
  logic [255:0] b_dat_data;

  cbr_link_rx #(
    .REQ_DEPTH   (8),
    .SNP_DEPTH   (4),
    .RSP_DEPTH   (16),
    .DAT_CREDITS (8)
  ) u_b_rx (
    .clk         (clk),
    .rst         (rst_link_b),
    .rx_valid    (b_rx_valid),
    .rx_flit     (b_rx_flit),
    .rx_credit   (b_rx_credit),
    .credit_hold ({!init_done, !init_done, !init_done || sweep_busy, new_work_hold}),
    .q_valid     (b_q_valid),
    .q_hdr       (b_q_hdr),
    .q_folds     (b_q_folds),
    .q_pop       (b_q_pop),
    .snp_held    (),
    .dat_valid   (b_dat_valid),
    .dat_tag     (b_dat_tag),
    .dat_data    (b_dat_data)
  );

  // line buffers
  logic         ab_alloc_ready;
  logic [5:0]   ab_alloc_slot;
  logic         ab_alloc_take;
  logic         ab_free_valid;
  logic [5:0]   ab_free_slot;
  logic         ab_fill_valid;
  logic [5:0]   ab_fill_slot;
  logic         ab_drain_valid;
  logic [5:0]   ab_drain_slot;
  logic [5:0]   ab_drain_tag;
  logic         ab_drain_ready;
  logic         ab_d_valid;
  logic [5:0]   ab_d_tag;
  logic [255:0] ab_d_data;
  logic         ab_d_ready;

  cbr_line_buf u_line_ab (
    .clk           (clk),
    .rst           (rst_buffers),
    .alloc_ready   (ab_alloc_ready),
    .alloc_slot    (ab_alloc_slot),
    .alloc_take    (ab_alloc_take),
    .free0_valid   (ab_free_valid),
    .free0_slot    (ab_free_slot),
    .free1_valid   (1'b0),
    .free1_slot    (6'd0),
    .wr_valid      (a_dat_valid),
    .wr_slot       (a_dat_tag),
    .wr_data       (a_dat_data),
    .fill_valid    (ab_fill_valid),
    .fill_slot     (ab_fill_slot),
    .drain_valid   (ab_drain_valid),
    .drain_slot    (ab_drain_slot),
    .drain_tag     (ab_drain_tag),
    .drain_ready   (ab_drain_ready),
    .d_valid       (ab_d_valid),
    .d_tag         (ab_d_tag),
    .d_data        (ab_d_data),
    .d_ready       (ab_d_ready),
    .discard_valid (1'b0),
    .discard_slot  (6'd0),
    .used_count    ()
  );

  logic         ba_alloc_ready;
  logic [5:0]   ba_alloc_slot;
  logic         ba_fan_take;
  logic         ba_wb_take;
  logic         ba_free0_valid;
  logic [5:0]   ba_free0_slot;
  logic         ba_free1_valid;
  logic [5:0]   ba_free1_slot;
  logic         ba_fill_valid;
  logic [5:0]   ba_fill_slot;
  logic         ba_drain_valid;
  logic [5:0]   ba_drain_slot;
  logic [5:0]   ba_drain_tag;
  logic         ba_drain_ready;
  logic         ba_d_valid;
  logic [5:0]   ba_d_tag;
  logic [255:0] ba_d_data;
  logic         ba_d_ready;
  logic         ba_tracker_discard;
  logic [5:0]   ba_tracker_discard_slot;
  logic         ba_wb_discard;
  logic [5:0]   ba_wb_discard_slot;

  cbr_line_buf u_line_ba (
    .clk           (clk),
    .rst           (rst_buffers),
    .alloc_ready   (ba_alloc_ready),
    .alloc_slot    (ba_alloc_slot),
    .alloc_take    (ba_fan_take || ba_wb_take),
    .free0_valid   (ba_free0_valid),
    .free0_slot    (ba_free0_slot),
    .free1_valid   (ba_free1_valid),
    .free1_slot    (ba_free1_slot),
    .wr_valid      (b_dat_valid),
    .wr_slot       (b_dat_tag),
    .wr_data       (b_dat_data),
    .fill_valid    (ba_fill_valid),
    .fill_slot     (ba_fill_slot),
    .drain_valid   (ba_drain_valid),
    .drain_slot    (ba_drain_slot),
    .drain_tag     (ba_drain_tag),
    .drain_ready   (ba_drain_ready),
    .d_valid       (ba_d_valid),
    .d_tag         (ba_d_tag),
    .d_data        (ba_d_data),
    .d_ready       (ba_d_ready),
    .discard_valid (ba_tracker_discard || ba_wb_discard),
    .discard_slot  (ba_tracker_discard ? ba_tracker_discard_slot : ba_wb_discard_slot),
    .used_count    (slot_used)
  );

  // directory
  logic [2:0]  dir_request_valid;
  logic [2:0]  dir_request_bank [3];
  logic [7:0]  dir_request_set [3];
  logic [2:0]  dir_issued;
  dir_cmd_t    dir_lane_cmd [3];
  logic [3:0]  dir_lane_reserved [3];
  logic [2:0]  dir_lane_cancel;
  logic [1:0]  wb_evict_ok;
  logic [2:0]  dir_result_valid;
  dir_result_t dir_result [3];
  logic [2:0]  dir_victim_valid;
  victim_t     dir_victim [3];

  cbr_dir u_dir (
    .clk              (clk),
    .rst              (rst_dir),
    .test_enable      (scan_en),
    .hash_sel         (hash_sel),
    .request_valid    (dir_request_valid),
    .request_bank     (dir_request_bank),
    .request_set      (dir_request_set),
    .issued           (dir_issued),
    .lane_cmd         (dir_lane_cmd),
    .lane_reserved    (dir_lane_reserved),
    .lane_cancel      (dir_lane_cancel),
    .lane_evict_ok    ({wb_evict_ok[1], wb_evict_ok[0], 1'b0}),
    .result_valid     (dir_result_valid),
    .result           (dir_result),
    .victim_valid     (dir_victim_valid),
    .victim           (dir_victim),
    .sweep_start      (sweep_start),
    .sweep_busy       (sweep_busy),
    .init_done        (init_done),
    .dir_empty        (dir_empty),
    .valid_ways       (valid_ways),
    .err_inject       (err_inject),
    .err_inject_first  (err_inject_first),
    .err_inject_second (err_inject_second),
    .err_inject_done  (err_inject_done),
    .ev_corrected     (ev_corrected),
    .ev_uncorrectable (ev_uncorrectable),
    .ue_bank          (ue_bank),
    .ue_set           (ue_set),
    .ue_way           (ue_way)
  );

  // tracker and writeback buffer
  logic [15:0] now;
  logic [45:0] wb_match_addr [3];
  logic [2:0]  wb_match_bank [3];
  logic [2:0]  wb_evict_hit;
  logic [3:0]  wb_evict_index [3];
  logic [2:0]  wb_write_hit;
  logic [2:0]  wb_write_index [3];
  logic [3:0]  wb_reserved [3];
  logic        wb_alloc_ready;
  logic [2:0]  wb_alloc_index;
  logic        wb_alloc;
  hdr_t        wb_alloc_hdr;
  logic [2:0]  wb_alloc_bank;
  logic        wb_alloc_issued;
  logic [1:0]  wb_lookup_valid;
  logic [2:0]  wb_lookup_index [2];
  logic [1:0]  wb_lookup_way_valid;
  logic [1:0]  wb_lookup_way [2];
  logic        wb_update_done;
  logic [2:0]  wb_update_index;
  logic        wb_replay_valid;
  logic [2:0]  wb_replay_index;
  logic [2:0]  wb_replay_op;
  logic [45:0] wb_replay_addr;
  logic [1:0]  wb_replay_way;
  logic [3:0]  wb_replay_agent;
  logic        wb_replay_take;
  logic        wb_free_valid;
  logic [3:0]  wb_free_index;
  logic        wb_ack_valid;
  hdr_t        wb_ack_hdr;
  logic        wb_go_valid;
  hdr_t        wb_go_hdr;

  logic        fan0_valid;
  logic        fan0_invalidate;
  logic [45:0] fan0_addr;
  logic [7:0]  fan0_trk;
  logic [15:0] fan0_targets;
  logic        fan0_need_slot;
  logic        fan1_valid;
  logic [45:0] fan1_addr;
  logic [7:0]  fan1_trk;
  logic [15:0] fan1_targets;
  logic        fan1_need_slot;
  logic [1:0]  fan_accept;
  logic [5:0]  fan_slot;

  logic        t_a_req_valid;
  hdr_t        t_a_req_hdr;
  logic        t_a_req_ready;
  logic        t_a_snp_valid;
  hdr_t        t_a_snp_hdr;
  logic        t_a_snp_ready;
  logic        t_a_rsp_valid;
  hdr_t        t_a_rsp_hdr;
  logic        t_a_rsp_ready;
  logic        t_b_rsp_valid;
  hdr_t        t_b_rsp_hdr;
  logic        t_b_rsp_ready;
  logic        w_a_snp_valid;
  hdr_t        w_a_snp_hdr;
  logic        w_a_snp_ready;
  logic        w_b_rsp_valid;
  hdr_t        w_b_rsp_hdr;
  logic        w_b_rsp_ready;

  logic        t_drain_valid;
  logic [5:0]  t_drain_slot;
  logic [5:0]  t_drain_tag;
  logic [6:0]  t_drain_owner;
  logic        w_drain_valid;
  logic [5:0]  w_drain_slot;
  logic [5:0]  w_drain_tag;
  logic [3:0]  w_drain_owner;
  logic [1:0]  drain_ready;
  logic [1:0]  drain_done;
  logic [6:0]  drain_done_owner;
  logic        tracker_idle;
  logic        wbbuf_idle;

  cbr_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk                 (clk),
    .rst                 (rst_tracker),
    .test_enable         (scan_en),
    .agent_mask          (agent_mask),
    .hash_sel            (hash_sel),
    .timeout_limit       (timeout_limit),
    .timeout_prescale    (timeout_prescale),
    .init_done           (init_done),
    .sweep_busy          (sweep_busy),
    .now                 (now),
    .a_snp_valid         (a_q_valid[VC_SNP]),
    .a_snp_hdr           (a_q_hdr[VC_SNP]),
    .a_snp_folds         (a_q_folds[VC_SNP]),
    .a_snp_pop           (a_q_pop[VC_SNP]),
    .a_snp_held          (a_snp_held),
    .b_req_valid         (b_q_valid[VC_REQ]),
    .b_req_hdr           (b_q_hdr[VC_REQ]),
    .b_req_folds         (b_q_folds[VC_REQ]),
    .b_req_pop           (b_q_pop[VC_REQ]),
    .b_wb_valid          (b_q_valid[VC_SNP]),
    .b_wb_hdr            (b_q_hdr[VC_SNP]),
    .b_wb_folds          (b_q_folds[VC_SNP]),
    .b_wb_pop            (b_q_pop[VC_SNP]),
    .b_rsp_valid         (b_q_valid[VC_RSP]),
    .b_rsp_hdr           (b_q_hdr[VC_RSP]),
    .b_rsp_pop           (b_q_pop[VC_RSP]),
    .a_rsp_valid         (a_q_valid[VC_RSP]),
    .a_rsp_hdr           (a_q_hdr[VC_RSP]),
    .a_rsp_pop           (a_q_pop[VC_RSP]),
    .dir_request_valid   (dir_request_valid),
    .dir_request_bank    (dir_request_bank),
    .dir_request_set     (dir_request_set),
    .dir_issued          (dir_issued),
    .dir_lane_cmd        (dir_lane_cmd),
    .dir_lane_reserved   (dir_lane_reserved),
    .dir_lane_cancel     (dir_lane_cancel),
    .dir_result_valid    (dir_result_valid),
    .dir_result          (dir_result),
    .wb_match_addr       (wb_match_addr),
    .wb_match_bank       (wb_match_bank),
    .wb_evict_hit        (wb_evict_hit),
    .wb_evict_index      (wb_evict_index),
    .wb_write_hit        (wb_write_hit),
    .wb_write_index      (wb_write_index),
    .wb_reserved         (wb_reserved),
    .wb_alloc_ready      (wb_alloc_ready),
    .wb_alloc_index      (wb_alloc_index),
    .wb_alloc            (wb_alloc),
    .wb_alloc_hdr        (wb_alloc_hdr),
    .wb_alloc_bank       (wb_alloc_bank),
    .wb_alloc_issued     (wb_alloc_issued),
    .wb_lookup_valid     (wb_lookup_valid),
    .wb_lookup_index     (wb_lookup_index),
    .wb_lookup_way_valid (wb_lookup_way_valid),
    .wb_lookup_way       (wb_lookup_way),
    .wb_update_done      (wb_update_done),
    .wb_update_index     (wb_update_index),
    .wb_replay_valid     (wb_replay_valid),
    .wb_replay_index     (wb_replay_index),
    .wb_replay_op        (wb_replay_op),
    .wb_replay_addr      (wb_replay_addr),
    .wb_replay_way       (wb_replay_way),
    .wb_replay_agent     (wb_replay_agent),
    .wb_replay_take      (wb_replay_take),
    .wb_free_valid       (wb_free_valid),
    .wb_free_index       (wb_free_index),
    .wb_ack_valid        (wb_ack_valid),
    .wb_ack_hdr          (wb_ack_hdr),
    .wb_go_valid         (wb_go_valid),
    .wb_go_hdr           (wb_go_hdr),
    .fan_valid           (fan0_valid),
    .fan_invalidate      (fan0_invalidate),
    .fan_addr            (fan0_addr),
    .fan_trk             (fan0_trk),
    .fan_targets         (fan0_targets),
    .fan_need_slot       (fan0_need_slot),
    .fan_accept          (fan_accept[0]),
    .fan_slot            (fan_slot),
    .a_req_valid         (t_a_req_valid),
    .a_req_hdr           (t_a_req_hdr),
    .a_req_ready         (t_a_req_ready),
    .a_snp_out_valid     (t_a_snp_valid),
    .a_snp_out_hdr       (t_a_snp_hdr),
    .a_snp_out_ready     (t_a_snp_ready),
    .a_rsp_out_valid     (t_a_rsp_valid),
    .a_rsp_out_hdr       (t_a_rsp_hdr),
    .a_rsp_out_ready     (t_a_rsp_ready),
    .b_rsp_out_valid     (t_b_rsp_valid),
    .b_rsp_out_hdr       (t_b_rsp_hdr),
    .b_rsp_out_ready     (t_b_rsp_ready),
    .ab_alloc_ready      (ab_alloc_ready),
    .ab_alloc_slot       (ab_alloc_slot),
    .ab_alloc_take       (ab_alloc_take),
    .ab_free_valid       (ab_free_valid),
    .ab_free_slot        (ab_free_slot),
    .ab_fill_valid       (ab_fill_valid),
    .ab_fill_slot        (ab_fill_slot),
    .ab_drain_valid      (ab_drain_valid),
    .ab_drain_slot       (ab_drain_slot),
    .ab_drain_tag        (ab_drain_tag),
    .ab_drain_ready      (ab_drain_ready),
    .ba_fill_valid       (ba_fill_valid),
    .ba_fill_slot        (ba_fill_slot),
    .ba_free_valid       (ba_free0_valid),
    .ba_free_slot        (ba_free0_slot),
    .ba_discard_valid    (ba_tracker_discard),
    .ba_discard_slot     (ba_tracker_discard_slot),
    .ba_drain_valid      (t_drain_valid),
    .ba_drain_slot       (t_drain_slot),
    .ba_drain_tag        (t_drain_tag),
    .ba_drain_owner      (t_drain_owner),
    .ba_drain_ready      (drain_ready[0]),
    .ba_done_valid       (drain_done[0]),
    .ba_done_owner       (drain_done_owner),
    .used_count          (tracker_used),
    .idle                (tracker_idle),
    .ev_timeout          (tracker_timeout),
    .ev_late             (tracker_late)
  );

  cbr_wbbuf u_wbbuf (
    .clk              (clk),
    .rst              (rst_wbbuf),
    .test_enable      (scan_en),
    .agent_mask       (agent_mask),
    .timeout_limit    (timeout_limit),
    .now              (now),
    .match_addr       (wb_match_addr),
    .match_bank       (wb_match_bank),
    .evict_hit        (wb_evict_hit),
    .evict_index      (wb_evict_index),
    .write_hit        (wb_write_hit),
    .write_index      (wb_write_index),
    .reserved         (wb_reserved),
    .alloc_ready      (wb_alloc_ready),
    .alloc_index      (wb_alloc_index),
    .alloc            (wb_alloc),
    .alloc_hdr        (wb_alloc_hdr),
    .alloc_bank       (wb_alloc_bank),
    .alloc_issued     (wb_alloc_issued),
    .lookup_valid     (wb_lookup_valid),
    .lookup_index     (wb_lookup_index),
    .lookup_way_valid (wb_lookup_way_valid),
    .lookup_way       (wb_lookup_way),
    .update_done      (wb_update_done),
    .update_index     (wb_update_index),
    .replay_valid     (wb_replay_valid),
    .replay_index     (wb_replay_index),
    .replay_op        (wb_replay_op),
    .replay_addr      (wb_replay_addr),
    .replay_way       (wb_replay_way),
    .replay_agent     (wb_replay_agent),
    .replay_take      (wb_replay_take),
    .victim_valid     (dir_victim_valid[2:1]),
    .victim           (dir_victim[1:2]),
    .evict_ok         (wb_evict_ok),
    .evict_used       ({dir_issued[cbr_pkg::LANE_R] && wb_evict_ok[1], dir_issued[cbr_pkg::LANE_B] && wb_evict_ok[0]}),
    .ack_valid        (wb_ack_valid),
    .ack_hdr          (wb_ack_hdr),
    .go_valid         (wb_go_valid),
    .go_hdr           (wb_go_hdr),
    .fill_valid       (ba_fill_valid),
    .fill_slot        (ba_fill_slot),
    .done_valid       (drain_done[1]),
    .done_owner       (drain_done_owner[3:0]),
    .fan_valid        (fan1_valid),
    .fan_addr         (fan1_addr),
    .fan_trk          (fan1_trk),
    .fan_targets      (fan1_targets),
    .fan_need_slot    (fan1_need_slot),
    .fan_accept       (fan_accept[1]),
    .fan_slot         (fan_slot),
    .a_snp_valid      (w_a_snp_valid),
    .a_snp_hdr        (w_a_snp_hdr),
    .a_snp_ready      (w_a_snp_ready),
    .b_rsp_valid      (w_b_rsp_valid),
    .b_rsp_hdr        (w_b_rsp_hdr),
    .b_rsp_ready      (w_b_rsp_ready),
    .slot_ready       (ba_alloc_ready && !ba_fan_take),
    .slot_id          (ba_alloc_slot),
    .slot_take        (ba_wb_take),
    .free_valid       (ba_free1_valid),
    .free_slot        (ba_free1_slot),
    .discard_valid    (ba_wb_discard),
    .discard_slot     (ba_wb_discard_slot),
    .drain_valid      (w_drain_valid),
    .drain_slot       (w_drain_slot),
    .drain_tag        (w_drain_tag),
    .drain_owner      (w_drain_owner),
    .drain_ready      (drain_ready[1]),
    .release_valid    (wb_free_valid),
    .release_index    (wb_free_index),
    .used_count       (wbbuf_used),
    .idle             (wbbuf_idle),
    .ev_late          (wbbuf_late),
    .ev_timeout       (wbbuf_timeout)
  );

  // snoop fan-out toward B
  logic fan_snp_valid;
  hdr_t fan_snp_hdr;
  logic fan_snp_ready;

  cbr_fanout u_fanout (
    .clk            (clk),
    .rst            (rst_fanout),
    .test_enable    (scan_en),
    .job_valid      ({fan1_valid, fan0_valid}),
    .job_invalidate ({1'b1, fan0_invalidate}),
    .job_addr       ('{fan0_addr, fan1_addr}),
    .job_trk        ('{fan0_trk, fan1_trk}),
    .job_targets    ('{fan0_targets, fan1_targets}),
    .job_need_slot  ({fan1_need_slot, fan0_need_slot}),
    .job_accept     (fan_accept),
    .job_slot       (fan_slot),
    .slot_ready     (ba_alloc_ready),
    .slot_id        (ba_alloc_slot),
    .slot_take      (ba_fan_take),
    .snp_valid      (fan_snp_valid),
    .snp_hdr        (fan_snp_hdr),
    .snp_ready      (fan_snp_ready)
  );

  // drains toward A, in order, with the owner told when a line has left
  cbr_drain_order u_drain_order (
    .clk           (clk),
    .rst           (rst_buffers),
    .request_valid ({w_drain_valid, t_drain_valid}),
    .request_slot  ('{t_drain_slot, w_drain_slot}),
    .request_tag   ('{t_drain_tag, w_drain_tag}),
    .request_owner ('{t_drain_owner, {3'd0, w_drain_owner}}),
    .request_ready (drain_ready),
    .drain_valid   (ba_drain_valid),
    .drain_slot    (ba_drain_slot),
    .drain_tag     (ba_drain_tag),
    .drain_ready   (ba_drain_ready),
    .flit_sent     (ba_d_valid && ba_d_ready),
    .done_valid    (drain_done),
    .done_owner    (drain_done_owner)
  );

  // port A transmit: the tracker's writeback requests go ahead of the buffer's
  logic [2:0] a_s_valid;
  hdr_t [2:0] a_s_hdr;
  logic [2:0] a_s_ready;

  assign a_s_valid[VC_REQ] = t_a_req_valid;
  assign a_s_hdr[VC_REQ]   = t_a_req_hdr;
  assign t_a_req_ready     = a_s_ready[VC_REQ];
  assign a_s_valid[VC_SNP] = t_a_snp_valid || w_a_snp_valid;
  assign a_s_hdr[VC_SNP]   = t_a_snp_valid ? t_a_snp_hdr : w_a_snp_hdr;
  assign t_a_snp_ready     = a_s_ready[VC_SNP] && t_a_snp_valid;
  assign w_a_snp_ready     = a_s_ready[VC_SNP] && !t_a_snp_valid;
  assign a_s_valid[VC_RSP] = t_a_rsp_valid;
  assign a_s_hdr[VC_RSP]   = t_a_rsp_hdr;
  assign t_a_rsp_ready     = a_s_ready[VC_RSP];

  cbr_link_tx u_a_tx (
    .clk           (clk),
    .rst           (rst_link_a),
    .s_valid       (a_s_valid),
    .s_hdr         (a_s_hdr),
    .s_ready       (a_s_ready),
    .d_valid       (ba_d_valid),
    .d_tag         (ba_d_tag),
    .d_data        (ba_d_data),
    .d_ready       (ba_d_ready),
    .tx_credit     (a_tx_credit),
    .credit_enable (init_done),
    .tx_valid      (a_tx_valid),
    .tx_flit       (a_tx_flit)
  );

  // port B transmit
  logic [2:0] b_s_valid;
  hdr_t [2:0] b_s_hdr;
  logic [2:0] b_s_ready;

  assign b_s_valid[VC_REQ] = 1'b0;
  assign b_s_hdr[VC_REQ]   = '0;
  assign b_s_valid[VC_SNP] = fan_snp_valid;
  assign b_s_hdr[VC_SNP]   = fan_snp_hdr;
  assign fan_snp_ready     = b_s_ready[VC_SNP];
  assign b_s_valid[VC_RSP] = t_b_rsp_valid || w_b_rsp_valid;
  assign b_s_hdr[VC_RSP]   = t_b_rsp_valid ? t_b_rsp_hdr : w_b_rsp_hdr;
  assign t_b_rsp_ready     = b_s_ready[VC_RSP] && t_b_rsp_valid;
  assign w_b_rsp_ready     = b_s_ready[VC_RSP] && !t_b_rsp_valid;

  cbr_link_tx u_b_tx (
    .clk           (clk),
    .rst           (rst_link_b),
    .s_valid       (b_s_valid),
    .s_hdr         (b_s_hdr),
    .s_ready       (b_s_ready),
    .d_valid       (ab_d_valid),
    .d_tag         (ab_d_tag),
    .d_data        (ab_d_data),
    .d_ready       (ab_d_ready),
    .tx_credit     (b_tx_credit),
    .credit_enable (init_done),
    .tx_valid      (b_tx_valid),
    .tx_flit       (b_tx_flit)
  );

  assign a_q_pop[VC_REQ] = 1'b0;

  assign slice_idle = tracker_idle && wbbuf_idle;

endmodule
