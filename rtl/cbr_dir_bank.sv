module cbr_dir_bank (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_enable,

  // issue, registered beside the bank at E1 and sampled by the macros at E2
  input  logic                    issue_valid,
  input  logic [1:0]              issue_lane,
  input  logic [7:0]              issue_set,
  input  logic                    issue_evict_ok,
  input  logic                    lane_request,

  // bank state for arbitration, the stages other than s2, which macro_claimed covers
  output logic                    macro_claimed,
  output logic [3:0]              stage_valid,
  output logic [7:0]              stage_set [4],

  // per-lane command and reservations, taken at E3
  input  cbr_pkg::dir_cmd_t       lane_cmd [3],
  input  logic [3:0]              lane_reserved [3],
  input  logic [2:0]              lane_cancel,

  // result at E4
  output logic                    result_valid,
  output logic [1:0]              result_lane,
  output cbr_pkg::dir_result_t    result,
  output logic                    victim_valid,
  output logic [45:0]             victim_addr,

  // initialization sweep, whose row arrives on issue_set
  input  logic                    sweep_active,
  input  logic                    sweep_first,
  input  logic [2:0]              bank_index,
  input  logic [1:0]              hash_sel,

  // error injection into the next line stored
  output logic                    line_write,
  input  logic                    inject_enable,
  input  logic [1:0]              inject_mode,
  input  logic [5:0]              inject_first,
  input  logic [5:0]              inject_second,
  input  logic                    inject_done,

  // counts and events
  output logic                    way_added,
  output logic                    way_removed,
  output logic                    corrected,
  output logic                    uncorrectable,
  output logic [7:0]              uncorrectable_set,
  output logic [1:0]              uncorrectable_way
);

  import cbr_pkg::*;

  // bank clock
  logic bank_clk;
  logic bank_busy;

  logic sweep_write;
  logic write_pending;

  assign bank_busy = rst || lane_request || (stage_valid != '0) || macro_claimed || sweep_active || sweep_write || write_pending
                  || corrected;

  cbr_clock_gate u_gate (
    .clk         (clk),
    .enable      (bank_busy),
    .test_enable (test_enable),
    .gclk        (bank_clk)
  );

  // stage registers
  // The kit's flops have an inverted output only. Registers whose input comes from logic
  // hold the complement (suffix _n) where the inverter then folds into that logic.
  logic        s0_valid;
  logic [1:0]  s0_lane;
  logic [7:0]  s0_set;
  logic        s0_evict_ok;

  logic        s1_valid;
  logic [1:0]  s1_lane;
  logic [7:0]  s1_set;
  logic        s1_evict_ok;

  logic        s2_valid;
  logic [1:0]  s2_lane;
  logic [7:0]  s2_set;
  dir_cmd_t    s2_cmd;
  logic [3:0]  s2_reserved;
  logic        s2_evict_ok;
  logic [56:0] s2_data [4];
  logic [5:0]  s2_syndrome_n [4];
  logic [3:0]  s2_parity_n;
  logic [3:0]  s2_table_poisoned;

  logic        s3_valid;
  logic [7:0]  s3_set;
  logic        s3_op_write;
  logic        s3_fix_write;
  logic        s3_clear;
  logic [1:0]  s3_write_way;
  dir_word_t   s3_write_word_n;
  dir_word_t   s3_write_word;

  logic        s4_valid;
  logic [7:0]  s4_set;

  logic [2:0]  victim_bank;

  // write-back passes
  localparam int FIX_SETS = 3;

  logic [3:0]          fixable;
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

  // An operation in s2 can write the macros from s3, in the cycle in which a new issue
  // would read them from s0, so the arbiter holds issues to this bank while s2 is busy.
  // A pending write-back pass holds them too, until the pass has written its way, so that
  // no operation reads a set whose corrected word is still on its way back.
  assign macro_claimed = s2_valid || fix_claim;
  assign stage_valid   = {s4_valid, s3_valid, s1_valid, s0_valid};
  assign stage_set[0]  = s0_set;
  assign stage_set[1]  = s1_set;
  assign stage_set[2]  = s3_set;
  assign stage_set[3]  = s4_set;
  assign write_pending = s3_op_write || s3_fix_write;

  // macros
  // The sweep row reaches s0_set a cycle behind the central counter, since no issue enters
  // during a sweep. A write from s3 cannot overlap the sweep, which resets s3 a cycle ahead.
  logic [63:0] read_data [4];
  logic [3:0]  macro_write;
  logic [63:0] write_data;
  logic [7:0]  macro_addr;
  logic [63:0] flip;

  always_ff @(posedge bank_clk) begin
    if (rst)
      sweep_write <= 1'b0;
    else
      sweep_write <= sweep_active;
  end

  // A pass addresses the macros from its own register, at its read and at its write.
  assign macro_addr = (fix_s0_valid || fix_s3_valid) ? pass_set : (write_pending ? s3_set : s0_set);

  // An injected line is stored clean, and a write-back pass writes it again with its
  // bits flipped, so that the flips come from registers and not from the late choice of
  // the injecting bank.
  always_comb begin
    flip = '0;
    if (inject_s3) begin
      flip[inject_first_q] = 1'b1;
      if (inject_double)
        flip[inject_second_q] = 1'b1;
    end
  end

  // evictions keep the victim in s3_write_word and store the zero word
  assign write_data = (sweep_write || s3_clear) ? 64'd0 : (secded_encode(s3_write_word) ^ flip);

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign macro_write[w] = sweep_write || (write_pending && (s3_write_way == 2'(w)));

    cbr_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (macro_write[w] || ((s0_valid || fix_s0_valid) && !write_pending && !sweep_write)),
      .we    (macro_write[w]),
      .addr  (macro_addr),
      .wdata (write_data),
      .rdata (read_data[w])
    );
  end

  assign line_write = s3_op_write && !s3_clear && (s3_write_word.state != DIR_I) && !sweep_active;

  // issue register
  always_ff @(posedge bank_clk) begin
    if (rst || sweep_active)
      s0_valid <= 1'b0;
    else
      s0_valid <= issue_valid;
  end

  always_ff @(posedge bank_clk) begin
    s0_lane     <= issue_lane;
    s0_set      <= issue_set;
    s0_evict_ok <= issue_evict_ok;
  end

  // macro read
  always_ff @(posedge bank_clk) begin
    if (rst || sweep_active)
      s1_valid <= 1'b0;
    else
      s1_valid <= s0_valid;
  end

  always_ff @(posedge bank_clk) begin
    s1_lane     <= s0_lane;
    s1_set      <= s0_set;
    s1_evict_ok <= s0_evict_ok;
  end

  // read data registered beside the macros
  always_ff @(posedge bank_clk) begin
    if (rst || sweep_active)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  // lane select at E3
  dir_cmd_t   s1_cmd;
  logic [3:0] s1_reserved;

  always_comb begin
    case (s1_lane)
      2'd0: begin
        s1_cmd      = lane_cmd[0];
        s1_reserved = lane_reserved[0];
      end
      2'd1: begin
        s1_cmd      = lane_cmd[1];
        s1_reserved = lane_reserved[1];
      end
      default: begin
        s1_cmd      = lane_cmd[2];
        s1_reserved = lane_reserved[2];
      end
    endcase
  end

  // poison table, looked up a stage early
  // Entries are only added, and a sweep clears them all, so the table fills from entry 0 and
  // a new entry shifts the others up. Its registers then have one source and one clock gate.
  localparam int POISON_ENTRIES = 4;

  logic [POISON_ENTRIES-1:0] poison_valid;
  logic [7:0]                poison_set [POISON_ENTRIES];
  logic [1:0]                poison_way [POISON_ENTRIES];
  logic [3:0]                s1_table_poisoned;

  always_comb begin
    s1_table_poisoned = '0;
    for (int p = 0; p < POISON_ENTRIES; p++) begin
      if (poison_valid[p] && (poison_set[p] == s1_set))
        s1_table_poisoned[poison_way[p]] = 1'b1;
    end
  end

  // syndromes from the macro outputs
  logic [5:0] s1_syndrome [4];
  logic [3:0] s1_parity;

  for (genvar w = 0; w < 4; w++) begin : g_syndrome
    for (genvar j = 0; j < 6; j++) begin : g_check
      assign s1_syndrome[w][j] = read_data[w][57 + j] ^ (^(read_data[w][56:0] & secded_mask(j)));
    end
    assign s1_parity[w] = ^read_data[w];
  end

  // captured every enabled cycle; the stage valid qualifies them
  always_ff @(posedge bank_clk) begin
    s2_lane           <= s1_lane;
    s2_set            <= s1_set;
    s2_cmd            <= s1_cmd;
    if (fix_s1_valid)
      s2_cmd.op       <= DOP_WB;
    s2_reserved       <= s1_reserved;
    s2_evict_ok       <= s1_evict_ok;
    s2_parity_n       <= inject_s1 ? ~(4'(1) << inject_way) : ~s1_parity;
    s2_table_poisoned <= fix_s1_valid ? ~pass_ways : s1_table_poisoned;
    for (int w = 0; w < 4; w++) begin
      s2_data[w]     <= read_data[w][56:0];
      s2_syndrome_n[w] <= ~s1_syndrome[w];
    end
  end

  // sec-ded correction of the four ways
  dir_word_t  word [4];
  logic [3:0] single_error;
  logic [3:0] double_error;

  for (genvar w = 0; w < 4; w++) begin : g_decode
    logic [7:0]  low_match;
    logic [7:0]  high_match;
    logic [56:0] fixed;

    logic [5:0] syndrome;
    logic       parity;

    assign syndrome   = ~s2_syndrome_n[w];
    assign parity     = !s2_parity_n[w];
    assign low_match  = 8'(1) << syndrome[2:0];
    assign high_match = parity ? (8'(1) << syndrome[5:3]) : 8'd0;

    for (genvar k = 0; k < 57; k++) begin : g_fix
      localparam int POSITION = secded_position(k);
      assign fixed[k] = s2_data[w][k] ^ (high_match[POSITION >> 3] && low_match[POSITION & 7]);
    end

    assign word[w]         = dir_word_t'(fixed);
    assign single_error[w] = parity;
    assign double_error[w] = !parity && (syndrome != '0);
  end

  // hit and victim decision
  logic [3:0]  poisoned;
  logic [3:0]  way_live;
  logic [3:0]  tag_equal;
  logic [3:0]  tag_hit;
  logic [3:0]  candidate;
  logic [3:0]  free_way;
  logic [3:0]  used_way;
  logic [1:0]  victim_pointer;
  logic        lookup;
  logic        is_snoop;
  logic        any_hit;
  logic        any_poisoned;
  logic [1:0]  pick;
  logic [1:0]  early_way;
  logic [1:0]  target_way;
  dir_word_t   target;
  logic [34:0] op_tag;
  dir_result_t decide_result;
  logic        decide_victim;
  logic        decide_op_write;
  logic [1:0]  decide_op_way;
  dir_word_t   decide_op_word;
  logic        decide_fix_write;
  logic [1:0]  decide_fix_way;
  logic        decide_added;
  logic        decide_removed;
  logic        new_poison;
  logic [1:0]  new_poison_way;

  function automatic logic [1:0] first_way(input logic [3:0] ways);
    if (ways[0])
      return 2'd0;
    if (ways[1])
      return 2'd1;
    if (ways[2])
      return 2'd2;
    return 2'd3;
  endfunction

  function automatic logic [1:0] rotated_way(input logic [3:0] ways, input logic [1:0] start);
    logic [7:0] doubled;
    logic [1:0] choice;
    doubled = {ways, ways} >> start;
    choice  = first_way(doubled[3:0]);
    return choice + start;
  endfunction

  assign poisoned  = s2_table_poisoned | double_error;
  assign lookup    = (s2_cmd.op == DOP_SNP_SHARED) || (s2_cmd.op == DOP_SNP_INV)
                  || (s2_cmd.op == DOP_REQ) || (s2_cmd.op == DOP_WB);
  assign is_snoop  = (s2_cmd.op == DOP_SNP_SHARED) || (s2_cmd.op == DOP_SNP_INV);

  for (genvar w = 0; w < 4; w++) begin : g_match
    assign way_live[w]  = word[w].state != DIR_I;
    assign tag_equal[w] = word[w].tag == s2_cmd.tag;
    assign tag_hit[w]   = !poisoned[w] && way_live[w] && tag_equal[w];
    assign candidate[w] = !poisoned[w] && !s2_reserved[w];
    assign free_way[w]  = candidate[w] && !way_live[w];
    assign used_way[w]  = candidate[w] && way_live[w];
  end

  // One word is selected for the result, the victim or the completion write. Only a tag hit
  // is late, so every other choice is settled beforehand.
  assign any_hit      = tag_hit != '0;
  assign any_poisoned = poisoned != '0;
  assign pick         = rotated_way(used_way, victim_pointer);
  assign early_way    = !lookup ? s2_cmd.way : (any_poisoned ? first_way(poisoned) : pick);
  assign target_way   = (lookup && any_hit) ? first_way(tag_hit) : early_way;
  assign target       = word[target_way];

  // a written word keeps the command's tag, which a hit has matched, except for a victim
  assign op_tag = (s2_cmd.op == DOP_REQ) ? word[pick].tag : s2_cmd.tag;

  always_comb begin
    dir_word_t changed;

    decide_result   = '0;
    decide_victim   = 1'b0;
    decide_op_write = 1'b0;
    decide_op_way   = target_way;
    decide_added    = 1'b0;
    decide_removed  = 1'b0;
    changed         = target;

    // The line fields carry the hit way, or the victim on an eviction. They are left set
    // otherwise, and cbr_dir clears them.
    decide_result.state    = (any_poisoned && !any_hit) ? DIR_OWNED : target.state;
    decide_result.presence = (any_poisoned && !any_hit) ? 16'hFFFF : target.presence;
    decide_result.owner    = target.owner;

    if (lookup) begin
      if (any_hit || any_poisoned) begin
        decide_result.hit       = 1'b1;
        decide_result.poisoned  = !any_hit;
        decide_result.way       = target_way;
        decide_result.way_valid = any_hit;
      end

      // snoops write their outcome at once
      if (is_snoop && any_hit) begin
        if (s2_cmd.op == DOP_SNP_INV) begin
          changed.state    = DIR_I;
          changed.presence = '0;
          decide_op_write  = 1'b1;
          decide_removed   = 1'b1;
        end else if (target.state == DIR_OWNED) begin
          changed.state   = DIR_S;
          decide_op_write = 1'b1;
        end
      end

      // a request that misses takes a free way or evicts a line
      if ((s2_cmd.op == DOP_REQ) && !any_hit && !any_poisoned) begin
        if (free_way != '0) begin
          decide_result.way_valid = 1'b1;
          decide_result.allocated = 1'b1;
          decide_result.way       = first_way(free_way);
        end else if ((used_way != '0) && s2_evict_ok) begin
          decide_result.way_valid = 1'b1;
          decide_result.allocated = 1'b1;
          decide_result.way       = pick;
          decide_victim           = 1'b1;
          decide_op_write         = 1'b1;
          decide_removed          = 1'b1;
        end else begin
          decide_result.retry = 1'b1;
        end
      end
    end else begin
      // completion writes check the tag unless the way was allocated
      case (s2_cmd.op)
        DOP_UPD_SHARED: begin
          changed.presence = agent_onehot(s2_cmd.agent);
          if (!s2_cmd.set_tag) begin
            changed.presence = changed.presence | (target.presence & ~((target.state == DIR_OWNED) ? agent_onehot(target.owner) : 16'd0));
          end
          changed.state = DIR_S;
          changed.owner = s2_cmd.agent;
        end
        DOP_UPD_OWN: begin
          changed.presence = agent_onehot(s2_cmd.agent);
          changed.state    = DIR_OWNED;
          changed.owner    = s2_cmd.agent;
        end
        default: begin
          changed.presence = target.presence & ~agent_onehot(s2_cmd.agent);
          if (changed.presence == '0)
            changed.state = DIR_I;
          else if ((target.state == DIR_OWNED) && (target.owner == s2_cmd.agent))
            changed.state = DIR_S;
        end
      endcase
      decide_op_write = !poisoned[s2_cmd.way] && (s2_cmd.set_tag || tag_equal[s2_cmd.way]);
      decide_added    = decide_op_write && !way_live[s2_cmd.way] && (changed.state != DIR_I);
      decide_removed  = decide_op_write && way_live[s2_cmd.way] && (changed.state == DIR_I);
      decide_result.way       = s2_cmd.way;
      decide_result.way_valid = decide_op_write;
    end

    decide_op_word     = changed;
    decide_op_word.tag = op_tag;
  end

  // the first corrected word goes back at once, the others by write-back passes
  assign fixable = single_error & ~poisoned;

  always_comb begin
    decide_fix_write = (fixable != '0) && !decide_op_write;
    decide_fix_way   = first_way(fixable);
  end

  always_comb begin
    logic [3:0] fresh;
    fresh = double_error & ~s2_table_poisoned;
    new_poison     = fresh != '0;
    new_poison_way = first_way(fresh);
  end

  // decision registered at E4
  dir_result_t result_n;

  logic s3_next;
  logic s2_cancel;

  always_comb begin
    case (s2_lane)
      2'd0:    s2_cancel = lane_cancel[0];
      2'd1:    s2_cancel = lane_cancel[1];
      default: s2_cancel = lane_cancel[2];
    endcase
  end

  assign s3_next = s2_valid && !s2_cancel && !sweep_active;

  always_ff @(posedge bank_clk) begin
    if (rst || sweep_active) begin
      s3_valid      <= 1'b0;
      s3_op_write   <= 1'b0;
      s3_fix_write  <= 1'b0;
      result_valid  <= 1'b0;
      victim_valid  <= 1'b0;
      way_added     <= 1'b0;
      way_removed   <= 1'b0;
      corrected     <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      s3_valid      <= s3_next;
      s3_op_write   <= s3_next && decide_op_write;
      s3_fix_write  <= (s3_next && decide_fix_write) || (fix_s2_valid && (fixable != '0));
      result_valid  <= s3_next;
      victim_valid  <= s3_next && decide_victim;
      way_added     <= s3_next && decide_added;
      way_removed   <= s3_next && decide_removed;
      corrected     <= (s3_op_write || s3_fix_write) && s3_fixable[s3_write_way] && !inject_s3;
      uncorrectable <= s2_valid && new_poison && !sweep_active;
    end
  end

  // result in flight to the tracker at E5, held against the same set
  always_ff @(posedge bank_clk) begin
    if (rst || sweep_active)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
  end

  always_ff @(posedge bank_clk) begin
    s4_set            <= s3_set;
    s3_set            <= s2_set;
    s3_clear          <= decide_victim;
    result_lane       <= s2_lane;
    result_n          <= ~decide_result;
    victim_bank       <= bank_index ^ bank_hash(word[pick].tag, hash_sel);
    s3_write_way      <= decide_op_write ? decide_op_way : decide_fix_way;
    s3_write_word_n   <= ~(decide_op_write ? decide_op_word : word[decide_fix_way]);
    uncorrectable_way <= new_poison_way;
    s3_fixable        <= fixable;
  end

  assign s3_write_word     = ~s3_write_word_n;
  assign result            = ~result_n;
  assign victim_addr       = {s3_write_word.tag, s3_set, victim_bank};
  assign uncorrectable_set = s3_set;

  // write-back passes
  // An operation at s3 that leaves faulty ways unwritten puts its set on a short stack, once,
  // with those ways. Only the operations already in the bank can add to it once it holds a
  // set, so three places are enough. A pass starts with s2 and s3 empty, which keeps its read
  // clear of every write. It sees only its own ways as correctable, through the poison
  // inputs of s2, so a way that stays faulty after its write, such as a stuck bit, is not
  // taken again, and a set with ways left goes back on the stack.
  assign fix_written = (s3_op_write || s3_fix_write) ? (4'(1) << s3_write_way) : 4'd0;
  assign fix_arm     = (s3_valid || fix_s3_valid) && ((s3_fixable & ~fix_written) != '0);
  assign inject_start = inject_pending && !s2_valid && !s3_valid
                     && !fix_s0_valid && !fix_s1_valid && !fix_s2_valid && !fix_s3_valid;
  assign fix_start    = (fix_pending != '0) && !inject_pending && !s2_valid && !s3_valid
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

  always_ff @(posedge bank_clk) begin
    if (rst || sweep_active)
      fix_pending <= '0;
    else if (fix_arm)
      fix_pending <= {fix_pending[FIX_SETS-2:0], 1'b1};
    else if (fix_start)
      fix_pending <= fix_pending >> 1;
  end

  always_ff @(posedge bank_clk) begin
    if (fix_start || inject_start) begin
      pass_set  <= inject_start ? inject_set : fix_start_set;
      pass_ways <= inject_start ? 4'(1) << inject_way : fix_start_ways;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (fix_arm) begin
      fix_set[0]  <= fix_s3_valid ? pass_set : s3_set;
      fix_ways[0] <= s3_fixable & ~fix_written;
      for (int p = 1; p < FIX_SETS; p++) begin
        fix_set[p]  <= fix_set[p-1];
        fix_ways[p] <= fix_ways[p-1];
      end
    end
  end

  always_ff @(posedge bank_clk) begin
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

  // injection pass
  // The pass reads the injected set and presents only the injected way as correctable,
  // so the bank's correction path writes that word back, through the flips. Only the
  // first line stored after the register is written takes the error: a line stored in the
  // next cycle, before the register has cleared, is stored clean, and so is a line stored
  // while an injection of the bank is still pending or in flight. The injection's fields
  // follow the stored line until an injection is taken, so that they load without the late
  // choice of the injecting bank.
  assign inject_busy = inject_pending || inject_s0 || inject_s1 || inject_s2 || inject_s3;
  assign inject_arm  = inject_enable && s3_op_write && !sweep_write && !inject_done && !inject_busy;

  always_ff @(posedge bank_clk) begin
    if (rst || sweep_active)
      inject_pending <= 1'b0;
    else if (inject_arm)
      inject_pending <= 1'b1;
    else if (inject_start)
      inject_pending <= 1'b0;
  end

  always_ff @(posedge bank_clk) begin
    if (!inject_busy) begin
      inject_set      <= s3_set;
      inject_way      <= s3_write_way;
      inject_double   <= inject_mode == 2'd2;
      inject_first_q  <= inject_first;
      inject_second_q <= inject_second;
    end
  end

  // The hold of passes pending or in flight is registered on its own, so that the arbiter
  // reads it straight from a flop.
  always_ff @(posedge bank_clk) begin
    if (rst || sweep_active)
      fix_claim <= 1'b0;
    else
      fix_claim <= fix_arm || (fix_start ? (fix_pending[FIX_SETS-1:1] != '0) : (fix_pending != '0))
                || inject_arm || (inject_pending && !inject_start)
                || fix_start || inject_start || fix_s0_valid || fix_s1_valid || fix_s2_valid;
  end

  always_ff @(posedge bank_clk) begin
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

  // poison table and victim pointer
  logic poison_clk;
  logic poison_shift;

  assign poison_shift = s2_valid && new_poison && !poison_valid[POISON_ENTRIES-1] && !sweep_active;

  always_ff @(posedge bank_clk) begin
    if (rst || sweep_first) begin
      poison_valid   <= '0;
      victim_pointer <= '0;
    end else begin
      if (poison_shift)
        poison_valid <= {poison_valid[POISON_ENTRIES-2:0], 1'b1};
      if (victim_valid)
        victim_pointer <= result.way + 2'd1;
    end
  end

  cbr_clock_gate u_poison_gate (
    .clk         (clk),
    .enable      (poison_shift),
    .test_enable (test_enable),
    .gclk        (poison_clk)
  );

  always_ff @(posedge poison_clk) begin
    poison_set[0] <= s2_set;
    poison_way[0] <= new_poison_way;
    for (int p = 1; p < POISON_ENTRIES; p++) begin
      poison_set[p] <= poison_set[p-1];
      poison_way[p] <= poison_way[p-1];
    end
  end

endmodule
