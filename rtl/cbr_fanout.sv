module cbr_fanout (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_enable,

  // jobs: port 0 from the tracker, port 1 from the writeback buffer
  input  logic [1:0]          job_valid,
  input  logic [1:0]          job_invalidate,
  input  logic [45:0]         job_addr [2],
  input  logic [7:0]          job_trk [2],
  input  logic [15:0]         job_targets [2],
  input  logic [1:0]          job_need_slot,
  output logic [1:0]          job_accept,
  output logic [5:0]          job_slot,

  // B-to-A slots
  input  logic                slot_ready,
  input  logic [5:0]          slot_id,
  output logic                slot_take,

  // snoops toward B
  output logic                snp_valid,
  output cbr_pkg::hdr_t       snp_hdr,
  input  logic                snp_ready
);

  import cbr_pkg::*;

  // unit clock
  logic unit_clk;
  logic current_valid;

  cbr_clock_gate u_gate (
    .clk         (clk),
    .enable      (rst || current_valid || (job_valid != '0)),
    .test_enable (test_enable),
    .gclk        (unit_clk)
  );

  // current job
  logic        current_invalidate;
  logic [45:0] current_addr;
  logic [7:0]  current_trk;
  logic [15:0] current_remaining;
  logic [5:0]  current_tag;

  // job selection, port 0 first
  logic        pick_port;
  logic        start;
  logic        start_invalidate;
  logic [45:0] start_addr;
  logic [7:0]  start_trk;
  logic [15:0] start_targets;
  logic [5:0]  start_tag;

  assign pick_port = !job_valid[0];
  assign start     = !current_valid && job_valid[pick_port] && (!job_need_slot[pick_port] || slot_ready);
  assign slot_take = start && job_need_slot[pick_port];
  assign job_slot  = slot_id;

  always_comb begin
    job_accept            = '0;
    job_accept[pick_port] = start;
  end

  assign start_invalidate = job_invalidate[pick_port];
  assign start_addr       = job_addr[pick_port];
  assign start_trk        = job_trk[pick_port];
  assign start_targets    = job_targets[pick_port];
  assign start_tag        = job_need_slot[pick_port] ? slot_id : 6'd0;

  // the first flit of a new job goes out in the cycle it is taken
  logic        send_invalidate;
  logic [45:0] send_addr;
  logic [7:0]  send_trk;
  logic [15:0] send_mask;
  logic [5:0]  send_tag;
  logic [15:0] send_first;
  logic [3:0]  send_agent;

  assign send_invalidate = current_valid ? current_invalidate : start_invalidate;
  assign send_addr       = current_valid ? current_addr : start_addr;
  assign send_trk        = current_valid ? current_trk : start_trk;
  assign send_mask       = current_valid ? current_remaining : start_targets;
  assign send_tag        = current_valid ? current_tag : start_tag;
  assign send_first      = send_mask & ~(send_mask - 16'd1);

  always_comb begin
    send_agent = '0;
    for (int a = 0; a < 16; a++) begin
      send_agent = send_agent | (4'(a) & {4{send_first[a]}});
    end
  end

  assign snp_valid = current_valid || start;

  always_comb begin
    snp_hdr       = '0;
    snp_hdr.op    = send_invalidate ? OP_SNP_INV : OP_SNP_SHARED;
    snp_hdr.addr  = send_addr;
    snp_hdr.trk   = send_trk;
    snp_hdr.agent = send_agent;
    snp_hdr.tag   = send_tag;
  end

  logic [15:0] left_after;

  assign left_after = send_mask & ~(snp_ready ? send_first : 16'd0);

  always_ff @(posedge unit_clk) begin
    if (rst)
      current_valid <= 1'b0;
    else if (current_valid || start)
      current_valid <= left_after != '0;
  end

  // The remaining targets are read only while a job is current, so they load every cycle.
  always_ff @(posedge unit_clk) begin
    current_remaining <= left_after;
  end

  // job fields, clocked only when a job starts
  logic job_clk;

  cbr_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gclk        (job_clk)
  );

  always_ff @(posedge job_clk) begin
    current_invalidate <= start_invalidate;
    current_addr       <= start_addr;
    current_trk        <= start_trk;
    current_tag        <= start_tag;
  end

endmodule
