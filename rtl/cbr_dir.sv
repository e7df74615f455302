module cbr_dir (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_enable,
  input  logic [1:0]              hash_sel,

  // lane requests in the cycle before E1
  input  logic [2:0]              request_valid,
  input  logic [2:0]              request_bank [3],
  input  logic [7:0]              request_set [3],
  output logic [2:0]              issued,

  // eviction permission at issue, commands and reservations at E2, cancel at E3
  input  logic [2:0]              lane_evict_ok,
  input  cbr_pkg::dir_cmd_t       lane_cmd [3],
  input  logic [3:0]              lane_reserved [3],
  input  logic [2:0]              lane_cancel,

  // results at E5
  output logic [2:0]              result_valid,
  output cbr_pkg::dir_result_t    result [3],
  output logic [2:0]              victim_valid,
  output cbr_pkg::victim_t        victim [3],

  // sweep and status
  input  logic                    sweep_start,
  output logic                    sweep_busy,
  output logic                    init_done,
  output logic                    dir_empty,
  output logic [13:0]             valid_ways,

  // error injection and events
  input  logic [1:0]              err_inject,
  input  logic [5:0]              err_inject_first,
  input  logic [5:0]              err_inject_second,
  output logic                    err_inject_done,
  output logic                    ev_corrected,
  output logic                    ev_uncorrectable,
  output logic [2:0]              ue_bank,
  output logic [7:0]              ue_set,
  output logic [1:0]              ue_way
);

  import cbr_pkg::*;

  localparam int BANKS = 8;

  // sweep counter
  logic       sweep_active;
  logic       sweep_first;
  logic [7:0] sweep_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_first  <= 1'b1;
      sweep_set    <= '0;
      init_done    <= 1'b0;
    end else begin
      sweep_first <= sweep_start && !sweep_active;
      if (sweep_active) begin
        sweep_set <= sweep_set + 8'd1;
        if (sweep_set == 8'hFF) begin
          sweep_active <= 1'b0;
          init_done    <= 1'b1;
        end
      end else if (sweep_start) begin
        sweep_active <= 1'b1;
        sweep_set    <= '0;
      end
    end
  end

  assign sweep_busy = sweep_active;

  // bank state
  logic [BANKS-1:0] macro_claimed;
  logic [3:0]       stage_valid [BANKS];
  logic [7:0]       stage_set [BANKS][4];

  // lane arbitration, lane A first, then replays, then lane B
  logic [BANKS-1:0] bank_issue;
  logic [1:0]       bank_lane [BANKS];
  logic [7:0]       bank_set [BANKS];
  logic [BANKS-1:0] bank_evict_ok;
  logic [BANKS-1:0] bank_request;

  logic [2:0] lane_stall;
  logic [2:0] lane_open;

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      logic [3:0] busy_valid;
      logic [7:0] busy_set [4];
      busy_valid = stage_valid[request_bank[l]];
      busy_set   = stage_set[request_bank[l]];
      lane_stall[l] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        if (busy_valid[s] && (busy_set[s] == request_set[l]))
          lane_stall[l] = 1'b1;
      end
      lane_open[l] = request_valid[l] && !lane_stall[l] && !macro_claimed[request_bank[l]] && !sweep_active;
    end
  end

  assign issued[LANE_A] = lane_open[LANE_A];
  assign issued[LANE_R] = lane_open[LANE_R] && !(issued[LANE_A] && (request_bank[LANE_A] == request_bank[LANE_R]));
  assign issued[LANE_B] = lane_open[LANE_B] && !(issued[LANE_A] && (request_bank[LANE_A] == request_bank[LANE_B]))
                                            && !(issued[LANE_R] && (request_bank[LANE_R] == request_bank[LANE_B]));

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_request[b] = 1'b0;
      bank_issue[b]   = 1'b0;
      bank_lane[b]    = '0;
      bank_set[b]     = sweep_active ? sweep_set : '0;
      bank_evict_ok[b] = 1'b0;
      for (int l = 0; l < 3; l++) begin
        if (request_valid[l] && (request_bank[l] == 3'(b)))
          bank_request[b] = 1'b1;
        if (issued[l] && (request_bank[l] == 3'(b))) begin
          bank_issue[b] = 1'b1;
          bank_lane[b]  = 2'(l);
          bank_set[b]   = request_set[l];
          bank_evict_ok[b] = lane_evict_ok[l];
        end
      end
    end
  end

  // banks
  logic [BANKS-1:0] bank_result_valid;
  logic [1:0]       bank_result_lane [BANKS];
  dir_result_t      bank_result [BANKS];
  logic [BANKS-1:0] bank_victim_valid;
  logic [45:0]      bank_victim_addr [BANKS];
  logic [BANKS-1:0] line_write;
  logic [BANKS-1:0] inject_enable;
  logic [BANKS-1:0] way_added;
  logic [BANKS-1:0] way_removed;
  logic [BANKS-1:0] corrected;
  logic [BANKS-1:0] uncorrectable;
  logic [7:0]       uncorrectable_set [BANKS];
  logic [1:0]       uncorrectable_way [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    cbr_dir_bank u_bank (
      .clk               (clk),
      .rst               (rst),
      .test_enable       (test_enable),
      .issue_valid       (bank_issue[b]),
      .issue_lane        (bank_lane[b]),
      .issue_set         (bank_set[b]),
      .issue_evict_ok    (bank_evict_ok[b]),
      .lane_request      (bank_request[b]),
      .macro_claimed     (macro_claimed[b]),
      .stage_valid       (stage_valid[b]),
      .stage_set         (stage_set[b]),
      .lane_cmd          (lane_cmd),
      .lane_reserved     (lane_reserved),
      .lane_cancel       (lane_cancel),
      .result_valid      (bank_result_valid[b]),
      .result_lane       (bank_result_lane[b]),
      .result            (bank_result[b]),
      .victim_valid      (bank_victim_valid[b]),
      .victim_addr       (bank_victim_addr[b]),
      .sweep_active      (sweep_active),
      .sweep_first       (sweep_first || rst),
      .bank_index        (3'(b)),
      .hash_sel          (hash_sel),
      .line_write        (line_write[b]),
      .inject_enable     (inject_enable[b]),
      .inject_mode       (err_inject),
      .inject_first      (err_inject_first),
      .inject_second     (err_inject_second),
      .inject_done       (err_inject_done),
      .way_added         (way_added[b]),
      .way_removed       (way_removed[b]),
      .corrected         (corrected[b]),
      .uncorrectable     (uncorrectable[b]),
      .uncorrectable_set (uncorrectable_set[b]),
      .uncorrectable_way (uncorrectable_way[b])
    );

  end

  // results by lane
  // The banks stand at the corners of the core, so their results are registered once more
  // near the tracker before any decision is taken on them. A result and a victim share one
  // copy of the line fields, since no operation both hits and evicts. The fields are taken
  // from a bank only for a hit or a victim, and split again behind the register.
  logic [2:0]  lane_result_valid;
  dir_result_t lane_result [3];
  logic [2:0]  lane_victim_valid;
  logic [45:0] lane_victim_addr [3];

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      lane_result_valid[l] = 1'b0;
      lane_result[l]       = '0;
      lane_victim_valid[l] = 1'b0;
      lane_victim_addr[l]  = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (bank_result_valid[b] && (bank_result_lane[b] == 2'(l))) begin
          lane_result_valid[l]      = 1'b1;
          lane_result[l].hit       |= bank_result[b].hit;
          lane_result[l].poisoned  |= bank_result[b].poisoned;
          lane_result[l].retry     |= bank_result[b].retry;
          lane_result[l].way_valid |= bank_result[b].way_valid;
          lane_result[l].way       |= bank_result[b].way;
          lane_result[l].allocated |= bank_result[b].allocated;
          if (bank_result[b].hit || bank_victim_valid[b]) begin
            lane_result[l].state    |= bank_result[b].state;
            lane_result[l].presence |= bank_result[b].presence;
            lane_result[l].owner    |= bank_result[b].owner;
          end
          if (bank_victim_valid[b]) begin
            lane_victim_valid[l] = 1'b1;
            lane_victim_addr[l] |= bank_victim_addr[b];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || sweep_active) begin
      result_valid <= '0;
      victim_valid <= '0;
    end else begin
      result_valid <= lane_result_valid;
      victim_valid <= lane_victim_valid;
    end
  end

  // The data registers hold the complement, which folds into the merge, because the kit's
  // flops drive an inverted output only. The line fields belong to the victim by a flag
  // that a sweep does not clear.
  dir_result_t lane5_result_n [3];
  logic [45:0] lane5_victim_addr_n [3];
  logic [2:0]  lane5_victim_line;
  dir_result_t lane5_result [3];
  logic [45:0] lane5_victim_addr [3];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 3; l++) begin
      lane5_result_n[l]      <= ~lane_result[l];
      lane5_victim_addr_n[l] <= ~lane_victim_addr[l];
    end
    lane5_victim_line <= lane_victim_valid;
  end

  for (genvar l = 0; l < 3; l++) begin : g_lane5
    assign lane5_result[l]      = ~lane5_result_n[l];
    assign lane5_victim_addr[l] = ~lane5_victim_addr_n[l];
  end

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      result[l]          = lane5_result[l];
      victim[l]          = '0;
      victim[l].addr     = lane5_victim_addr[l];
      if (lane5_victim_line[l]) begin
        result[l].state    = '0;
        result[l].presence = '0;
        result[l].owner    = '0;
        victim[l].state    = lane5_result[l].state;
        victim[l].presence = lane5_result[l].presence;
        victim[l].owner    = lane5_result[l].owner;
      end
    end
  end

  // error injection goes to the lowest bank storing a line
  always_comb begin
    logic found;
    found         = 1'b0;
    inject_enable = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (line_write[b] && !found && (err_inject != 2'd0)) begin
        inject_enable[b] = 1'b1;
        found            = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      err_inject_done <= 1'b0;
    else
      err_inject_done <= inject_enable != '0;
  end

  // valid-way count, from the banks' events two cycles back
  logic [BANKS-1:0] added_q;
  logic [BANKS-1:0] removed_q;
  logic [3:0]       added_count;
  logic [3:0]       removed_count;
  logic [4:0]       way_delta;

  always_ff @(posedge clk) begin
    if (rst || sweep_active) begin
      added_q   <= '0;
      removed_q <= '0;
      way_delta <= '0;
    end else begin
      added_q   <= way_added;
      removed_q <= way_removed;
      way_delta <= 5'(added_count) - 5'(removed_count);
    end
  end

  always_comb begin
    added_count   = '0;
    removed_count = '0;
    for (int b = 0; b < BANKS; b++) begin
      added_count   = added_count + 4'(added_q[b]);
      removed_count = removed_count + 4'(removed_q[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || sweep_active)
      valid_ways <= '0;
    else
      valid_ways <= valid_ways + {{9{way_delta[4]}}, way_delta};
  end

  always_ff @(posedge clk) begin
    if (rst)
      dir_empty <= 1'b0;
    else
      dir_empty <= init_done && !sweep_active && (valid_ways == '0);
  end

  // error events, the lowest bank first
  logic [2:0] ue_first;

  always_comb begin
    ue_first = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (uncorrectable[b])
        ue_first = 3'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_corrected     <= 1'b0;
      ev_uncorrectable <= 1'b0;
    end else begin
      ev_corrected     <= corrected != '0;
      ev_uncorrectable <= uncorrectable != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (uncorrectable != '0) begin
      ue_bank <= ue_first;
      ue_set  <= uncorrectable_set[ue_first];
      ue_way  <= uncorrectable_way[ue_first];
    end
  end

endmodule
