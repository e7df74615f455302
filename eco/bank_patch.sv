// Functional ECO of a directory bank, release 1.0 to 1.1. Every input is a net of the
// routed release 1.0 netlist: a register output as its flop drives it (the kit's flops
// drive the complement), or a net that the ECO cuts open. The registers keep the names
// that synthesis gives them in the release 1.1 RTL.
module bank_patch (
  input  logic        clk,

  // register outputs
  input  logic        reset_n,
  input  logic        sweep_idle,
  input  logic        s2_idle,
  input  logic        s3_idle,
  input  logic        op_write_n,
  input  logic        fix_write_n,
  input  logic [1:0]  write_way_n,
  input  logic [7:0]  s3_set_n,
  input  logic [3:0]  parity,
  input  logic [3:0]  table_clean,
  input  logic        sweep_write_n,
  input  logic        clear_n,
  input  logic [1:0]  state,
  input  logic        corrected_n,
  input  logic [1:0]  inject_mode_n,
  input  logic [5:0]  inject_first,
  input  logic [5:0]  inject_second,
  input  logic        inject_done_n,
  input  logic [6:0]  lower_line_write,

  // nets cut open, and what now drives their loads
  input  logic [7:0]  address_old,
  input  logic [3:0]  table_old,
  input  logic [2:0]  issue_op,
  input  logic        fix_write_old,
  input  logic [3:0]  parity_old,
  input  logic [3:0]  read_enable,
  input  logic [63:0] write_data,
  output logic [7:0]  address_eco,
  output logic [3:0]  table_next,
  output logic [3:0]  parity_next,
  output logic [2:0]  s2_op_next,
  output logic        s3_fix_write_next,
  output logic        corrected_next,
  output logic [3:0]  read_enable_eco,
  output logic        busy_extra,
  output logic [63:0] write_data_eco,
  output logic        claimed,
  output logic        claimed_n,
  output logic        line_write,
  output logic        inject_enable
);

  localparam int FIX_SETS = 3;
  localparam logic [2:0] DOP_WB = 3'd3;

  logic       rst;
  logic       sweep_active;
  logic       s2_valid;
  logic       s3_valid;
  logic       s3_op_write;
  logic       s3_fix_write;
  logic [1:0] s3_write_way;
  logic [7:0] s3_set;
  logic [3:0] fixable;
  logic       sweep_write;
  logic       s3_clear;
  logic       corrected;

  assign rst          = !reset_n;
  assign sweep_active = !sweep_idle;
  assign s2_valid     = !s2_idle;
  assign s3_valid     = !s3_idle;
  assign s3_op_write  = !op_write_n;
  assign s3_fix_write = !fix_write_n;
  assign s3_write_way = ~write_way_n;
  assign s3_set       = ~s3_set_n;
  assign fixable      = parity & table_clean;
  assign sweep_write  = !sweep_write_n;
  assign s3_clear     = !clear_n;
  assign corrected    = !corrected_n;

  // write-back passes, as in the release 1.1 bank
  logic [3:0]          s3_fixable;
  logic [FIX_SETS-1:0] fix_pending;
  logic [7:0]          fix_set [FIX_SETS];
  logic [7:0]          fix_start_set;
  logic [3:0]          fix_ways [FIX_SETS];
  logic [3:0]          fix_start_ways;
  logic [3:0]          pass_ways;
  logic [3:0]          fix_written;
  logic                fix_arm;
  logic                fix_start;
  logic                fix_s0_valid;
  logic                fix_s1_valid;
  logic                fix_s2_valid;
  logic                fix_s3_valid;
  logic                write_pending;
  logic                inject_arm;
  logic                inject_busy;
  logic                inject_start;
  logic                inject_pending;
  logic [7:0]          inject_set;
  logic [1:0]          inject_way;
  logic                inject_double;
  logic [5:0]          inject_first_q;
  logic [5:0]          inject_second_q;
  logic                inject_s0;
  logic                inject_s1;
  logic                inject_s2;
  logic                inject_s3;
  logic                fix_claim;
  logic [7:0]          pass_set;

  assign write_pending = s3_op_write || s3_fix_write;
  assign fix_written   = write_pending ? (4'(1) << s3_write_way) : 4'd0;
  assign fix_arm       = (s3_valid || fix_s3_valid) && ((s3_fixable & ~fix_written) != '0);
  assign inject_start  = inject_pending && !s2_valid && !s3_valid
                      && !fix_s0_valid && !fix_s1_valid && !fix_s2_valid && !fix_s3_valid;
  assign fix_start     = (fix_pending != '0) && !inject_pending && !s2_valid && !s3_valid
                      && !fix_s0_valid && !fix_s1_valid && !fix_s2_valid && !fix_s3_valid;

  always_comb begin
    fix_start_set  = fix_set[0];
    fix_start_ways = fix_ways[0];
    for (int p = 1; p < FIX_SETS; p++) begin
      if (fix_pending[p]) begin
        fix_start_set  = fix_set[p];
        fix_start_ways = fix_ways[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    s3_fixable <= fixable;
  end

  always_ff @(posedge clk) begin
    if (rst || sweep_active)
      fix_pending <= '0;
    else if (fix_arm)
      fix_pending <= {fix_pending[FIX_SETS-2:0], 1'b1};
    else if (fix_start)
      fix_pending <= fix_pending >> 1;
  end

  always_ff @(posedge clk) begin
    if (fix_start || inject_start) begin
      pass_set  <= inject_start ? inject_set : fix_start_set;
      pass_ways <= inject_start ? 4'(1) << inject_way : fix_start_ways;
    end
  end

  always_ff @(posedge clk) begin
    if (fix_arm) begin
      fix_set[0]  <= fix_s3_valid ? pass_set : s3_set;
      fix_ways[0] <= s3_fixable & ~fix_written;
      for (int p = 1; p < FIX_SETS; p++) begin
        fix_set[p]  <= fix_set[p-1];
        fix_ways[p] <= fix_ways[p-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || sweep_active) begin
      fix_s0_valid <= 1'b0;
      fix_s1_valid <= 1'b0;
      fix_s2_valid <= 1'b0;
      fix_s3_valid <= 1'b0;
    end else begin
      fix_s0_valid <= fix_start || inject_start;
      fix_s1_valid <= fix_s0_valid;
      fix_s2_valid <= fix_s1_valid;
      fix_s3_valid <= fix_s2_valid;
    end
  end

  // injection pass, as in the release 1.1 bank
  always_ff @(posedge clk) begin
    if (rst || sweep_active)
      inject_pending <= 1'b0;
    else if (inject_arm)
      inject_pending <= 1'b1;
    else if (inject_start)
      inject_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!inject_busy) begin
      inject_set      <= s3_set;
      inject_way      <= s3_write_way;
      inject_double   <= inject_mode == 2'd2;
      inject_first_q  <= inject_first;
      inject_second_q <= inject_second;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || sweep_active)
      fix_claim <= 1'b0;
    else
      fix_claim <= fix_arm || (fix_start ? (fix_pending[FIX_SETS-1:1] != '0) : (fix_pending != '0))
                || inject_arm || (inject_pending && !inject_start)
                || fix_start || inject_start || fix_s0_valid || fix_s1_valid || fix_s2_valid;
  end

  always_ff @(posedge clk) begin
    if (rst || sweep_active) begin
      inject_s0 <= 1'b0;
      inject_s1 <= 1'b0;
      inject_s2 <= 1'b0;
      inject_s3 <= 1'b0;
    end else begin
      inject_s0 <= inject_start;
      inject_s1 <= inject_s0;
      inject_s2 <= inject_s1;
      inject_s3 <= inject_s2;
    end
  end

  // changed inputs of release 1.0 registers, macros and clock gate
  assign address_eco       = (fix_s0_valid || fix_s3_valid) ? pass_set : address_old;
  assign table_next        = fix_s1_valid ? ~pass_ways : table_old;
  assign parity_next       = inject_s1 ? ~(4'(1) << inject_way) : parity_old;
  assign s2_op_next        = fix_s1_valid ? DOP_WB : issue_op;
  assign s3_fix_write_next = fix_write_old || (!rst && !sweep_active && fix_s2_valid && (fixable != '0));
  assign corrected_next    = !rst && !sweep_active && write_pending && s3_fixable[s3_write_way] && !inject_s3;
  assign read_enable_eco   = read_enable | {4{fix_s0_valid && !write_pending && !sweep_write}};
  assign busy_extra        = fix_claim || corrected;
  assign claimed           = s2_valid || fix_claim;
  assign claimed_n         = !claimed;

  // injection at any bit
  // The directory's choice of the lowest bank that stores a line is made again here from
  // the banks' s3 registers, since the old choice has no net of its own. Release 1.0's
  // flips at the store are switched off where the directory reads the mode, and the pass
  // writes the flips from registers.
  logic [1:0]  inject_mode;
  logic        inject_done;
  logic [63:0] flip;

  assign inject_mode   = ~inject_mode_n;
  assign inject_done   = !inject_done_n;
  assign line_write    = s3_op_write && !s3_clear && (state != 2'd0) && !sweep_active;
  assign inject_enable = line_write && (lower_line_write == '0) && (inject_mode != 2'd0);
  assign inject_busy   = inject_pending || inject_s0 || inject_s1 || inject_s2 || inject_s3;
  assign inject_arm    = inject_enable && !sweep_write && !inject_done && !inject_busy;

  always_comb begin
    flip = '0;
    if (inject_s3 && !sweep_write && !s3_clear) begin
      flip[inject_first_q] = 1'b1;
      if (inject_double)
        flip[inject_second_q] = 1'b1;
    end
  end

  assign write_data_eco = write_data ^ flip;

endmodule
