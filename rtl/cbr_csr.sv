module cbr_csr #(
  parameter int TRACKER_ENTRIES = 64
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        clk_csr,
  input  logic        rst_n,
  input  logic        rst_csr_n,
  input  logic        test_mode,

  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  output logic        enable,
  output logic [15:0] agent_mask,
  output logic [1:0]  hash_sel,
  output logic [15:0] timeout_limit,
  output logic [3:0]  timeout_prescale,
  output logic        sweep_start,
  output logic [1:0]  err_inject,
  output logic [5:0]  err_inject_first,
  output logic [5:0]  err_inject_second,
  input  logic        err_inject_done,

  input  logic        init_done,
  input  logic        dir_empty,
  input  logic        slice_idle,
  input  logic        sweep_busy,
  input  logic [13:0] valid_ways,
  input  logic [6:0]  tracker_used,
  input  logic [4:0]  wbbuf_used,
  input  logic [6:0]  slot_used,

  input  logic        ev_timeout,
  input  logic        ev_late,
  input  logic        ev_corrected,
  input  logic        ev_uncorrectable,
  input  logic [2:0]  ue_bank,
  input  logic [7:0]  ue_set,
  input  logic [1:0]  ue_way
);

  // resets of the crossing
  // Either reset clears both ends. Each end takes the other domain's reset
  // through its own synchronizer, and the register front end is released last.
  logic csr_reset;
  logic core_reset_csr;
  logic csr_reset_core;
  logic front_reset;
  logic back_reset;

  cbr_reset_sync u_csr_reset (
    .clk       (clk_csr),
    .rst_n_in  (rst_csr_n),
    .test_mode (test_mode),
    .rst_out   (csr_reset)
  );

  cbr_reset_sync u_core_reset_csr (
    .clk       (clk_csr),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_out   (core_reset_csr)
  );

  cbr_reset_sync u_csr_reset_core (
    .clk       (clk),
    .rst_n_in  (rst_csr_n),
    .test_mode (test_mode),
    .rst_out   (csr_reset_core)
  );

  assign front_reset = csr_reset || core_reset_csr;
  assign back_reset  = rst || csr_reset_core;

  // front end on clk_csr
  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    DONE
  } front_state_t;

  front_state_t front_state;
  logic         request_toggle;
  logic         request_write;
  logic [9:0]   request_index;
  logic [19:0]  request_wdata;
  logic         ack_toggle;
  logic         ack_sync;
  logic         ack_seen;
  logic         ack_event;
  logic [31:0]  read_hold;

  cbr_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk_csr),
    .rst (front_reset),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  assign ack_event = ack_sync != ack_seen;

  // An acknowledgment toggle cleared by a reset reaches this end no sooner
  // than the same reset does, and the reset takes priority, so a dropped
  // request is never acknowledged.
  always_ff @(posedge clk_csr) begin
    if (front_reset) begin
      front_state    <= IDLE;
      request_toggle <= 1'b0;
      ack_seen       <= 1'b0;
      csr_ack        <= 1'b0;
      csr_rdata      <= '0;
    end else begin
      ack_seen <= ack_sync;
      csr_ack  <= 1'b0;
      case (front_state)
        IDLE: begin
          if (csr_req) begin
            request_toggle <= !request_toggle;
            front_state    <= BUSY;
          end
        end
        BUSY: begin
          if (ack_event) begin
            csr_ack     <= 1'b1;
            csr_rdata   <= read_hold;
            front_state <= DONE;
          end
        end
        default: begin
          if (!csr_req)
            front_state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_csr) begin
    if ((front_state == IDLE) && csr_req) begin
      request_write <= csr_write;
      request_index <= csr_addr[11:2];
      request_wdata <= csr_wdata[19:0];
    end
  end

  // back end on clk
  logic request_sync;
  logic request_seen;
  logic request_event;

  cbr_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .rst (back_reset),
    .d   (request_toggle),
    .q   (request_sync)
  );

  assign request_event = request_sync != request_seen;

  always_ff @(posedge clk) begin
    if (back_reset) begin
      request_seen <= 1'b0;
      ack_toggle   <= 1'b0;
    end else begin
      request_seen <= request_sync;
      if (request_event)
        ack_toggle <= request_sync;
    end
  end

  // register decode
  localparam logic [9:0] ID            = 10'h000;
  localparam logic [9:0] CTRL          = 10'h001;
  localparam logic [9:0] AGENT_MASK    = 10'h002;
  localparam logic [9:0] HASH_SEL      = 10'h003;
  localparam logic [9:0] TIMEOUT       = 10'h004;
  localparam logic [9:0] SWEEP         = 10'h005;
  localparam logic [9:0] STATUS        = 10'h006;
  localparam logic [9:0] VALID_WAYS    = 10'h007;
  localparam logic [9:0] CE_COUNT      = 10'h008;
  localparam logic [9:0] UE_INFO       = 10'h009;
  localparam logic [9:0] TIMEOUT_COUNT = 10'h00A;
  localparam logic [9:0] LATE_COUNT    = 10'h00B;
  localparam logic [9:0] ERR_INJECT    = 10'h00C;
  localparam logic [9:0] OCCUPANCY     = 10'h00D;
  localparam logic [9:0] CONFIG        = 10'h00E;

  localparam logic [31:0] ID_VALUE = 32'h4342_5201;

  logic write_event;
  logic write_ctrl;
  logic write_agent_mask;
  logic write_hash_sel;
  logic write_timeout;
  logic write_sweep;
  logic write_status;
  logic write_ce_count;
  logic write_ue_info;
  logic write_timeout_count;
  logic write_late_count;
  logic write_err_inject;

  assign write_event         = request_event && request_write;
  assign write_ctrl          = write_event && (request_index == CTRL);
  assign write_agent_mask    = write_event && (request_index == AGENT_MASK);
  assign write_hash_sel      = write_event && (request_index == HASH_SEL);
  assign write_timeout       = write_event && (request_index == TIMEOUT);
  assign write_sweep         = write_event && (request_index == SWEEP) && request_wdata[0];
  assign write_status        = write_event && (request_index == STATUS);
  assign write_ce_count      = write_event && (request_index == CE_COUNT);
  assign write_ue_info       = write_event && (request_index == UE_INFO);
  assign write_timeout_count = write_event && (request_index == TIMEOUT_COUNT);
  assign write_late_count    = write_event && (request_index == LATE_COUNT);
  assign write_err_inject    = write_event && (request_index == ERR_INJECT);

  // rejection rules
  logic hash_allowed;
  logic sweep_allowed;

  assign hash_allowed  = !enable && dir_empty;
  assign sweep_allowed = !enable && slice_idle;

  // control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      enable           <= 1'b1;
      agent_mask       <= 16'hFFFF;
      hash_sel         <= 2'd0;
      timeout_limit    <= 16'h0040;
      timeout_prescale <= 4'd6;
      sweep_start      <= 1'b0;
      err_inject       <= 2'd0;
      err_inject_first  <= 6'd0;
      err_inject_second <= 6'd0;
    end else begin
      if (write_ctrl)
        enable <= request_wdata[0];
      if (write_agent_mask)
        agent_mask <= request_wdata[15:0];
      if (write_hash_sel && hash_allowed)
        hash_sel <= request_wdata[1:0];
      if (write_timeout) begin
        timeout_limit    <= request_wdata[15:0];
        timeout_prescale <= request_wdata[19:16];
      end
      sweep_start <= write_sweep && sweep_allowed;
      if (write_err_inject) begin
        err_inject        <= request_wdata[1:0];
        err_inject_first  <= request_wdata[13:8];
        err_inject_second <= request_wdata[19:14];
      end else if (err_inject_done)
        err_inject <= 2'd0;
    end
  end

  // status flags, write one to clear
  logic [7:2] status_flags;
  logic [7:2] status_set;
  logic [7:2] status_clear;

  assign status_set[2] = ev_timeout;
  assign status_set[3] = ev_late;
  assign status_set[4] = ev_uncorrectable;
  assign status_set[5] = write_hash_sel && !hash_allowed;
  assign status_set[6] = write_sweep && !sweep_allowed;
  assign status_set[7] = ev_corrected;

  assign status_clear = write_status ? request_wdata[7:2] : '0;

  always_ff @(posedge clk) begin
    if (rst)
      status_flags <= '0;
    else
      status_flags <= (status_flags & ~status_clear) | status_set;
  end

  // error counters
  logic [15:0] ce_count;
  logic [15:0] timeout_count;
  logic [15:0] late_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_count      <= '0;
      timeout_count <= '0;
      late_count    <= '0;
    end else begin
      if (write_ce_count)
        ce_count <= 16'(ev_corrected);
      else if (ev_corrected && (ce_count != 16'hFFFF))
        ce_count <= ce_count + 1'b1;
      if (write_timeout_count)
        timeout_count <= 16'(ev_timeout);
      else if (ev_timeout && (timeout_count != 16'hFFFF))
        timeout_count <= timeout_count + 1'b1;
      if (write_late_count)
        late_count <= 16'(ev_late);
      else if (ev_late && (late_count != 16'hFFFF))
        late_count <= late_count + 1'b1;
    end
  end

  // first uncorrectable error
  logic [13:0] ue_info;

  always_ff @(posedge clk) begin
    if (rst)
      ue_info <= '0;
    else if (ev_uncorrectable && (write_ue_info || !ue_info[0]))
      ue_info <= {ue_way, ue_set, ue_bank, 1'b1};
    else if (write_ue_info)
      ue_info <= '0;
  end

  // read data, held until the next request
  logic [31:0] read_data;

  always_comb begin
    case (request_index)
      ID:            read_data = ID_VALUE;
      CTRL:          read_data = {31'd0, enable};
      AGENT_MASK:    read_data = {16'd0, agent_mask};
      HASH_SEL:      read_data = {30'd0, hash_sel};
      TIMEOUT:       read_data = {12'd0, timeout_prescale, timeout_limit};
      SWEEP:         read_data = {31'd0, sweep_busy};
      STATUS:        read_data = {24'd0, status_flags, dir_empty, init_done};
      VALID_WAYS:    read_data = {18'd0, valid_ways};
      CE_COUNT:      read_data = {16'd0, ce_count};
      UE_INFO:       read_data = {18'd0, ue_info};
      TIMEOUT_COUNT: read_data = {16'd0, timeout_count};
      LATE_COUNT:    read_data = {16'd0, late_count};
      ERR_INJECT:    read_data = {12'd0, err_inject_second, err_inject_first, 6'd0, err_inject};
      OCCUPANCY:     read_data = {9'd0, slot_used, 3'd0, wbbuf_used, 1'd0, tracker_used};
      CONFIG:        read_data = 32'(TRACKER_ENTRIES);
      default:       read_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (request_event)
      read_hold <= read_data;
  end

endmodule
