diff --git a/rtl/cbr_csr.sv b/rtl/cbr_csr.sv
index c4dea23..df062b5 100644
--- a/rtl/cbr_csr.sv
+++ b/rtl/cbr_csr.sv
@@ -22,6 +22,8 @@ module cbr_csr #(
   output logic [3:0]  timeout_prescale,
   output logic        sweep_start,
   output logic [1:0]  err_inject,
+  output logic [5:0]  err_inject_first,
+  output logic [5:0]  err_inject_second,
   input  logic        err_inject_done,
 
   input  logic        init_done,
@@ -232,6 +234,8 @@ module cbr_csr #(
       timeout_prescale <= 4'd6;
       sweep_start      <= 1'b0;
       err_inject       <= 2'd0;
+      err_inject_first  <= 6'd0;
+      err_inject_second <= 6'd0;
     end else begin
       if (write_ctrl)
         enable <= request_wdata[0];
@@ -244,9 +248,11 @@ module cbr_csr #(
         timeout_prescale <= request_wdata[19:16];
       end
       sweep_start <= write_sweep && sweep_allowed;
-      if (write_err_inject)
-        err_inject <= request_wdata[1:0];
-      else if (err_inject_done)
+      if (write_err_inject) begin
+        err_inject        <= request_wdata[1:0];
+        err_inject_first  <= request_wdata[13:8];
+        err_inject_second <= request_wdata[19:14];
+      end else if (err_inject_done)
         err_inject <= 2'd0;
     end
   end
@@ -327,7 +333,7 @@ module cbr_csr #(
       UE_INFO:       read_data = {18'd0, ue_info};
       TIMEOUT_COUNT: read_data = {16'd0, timeout_count};
       LATE_COUNT:    read_data = {16'd0, late_count};
-      ERR_INJECT:    read_data = {30'd0, err_inject};
+      ERR_INJECT:    read_data = {12'd0, err_inject_second, err_inject_first, 6'd0, err_inject};
       OCCUPANCY:     read_data = {9'd0, slot_used, 3'd0, wbbuf_used, 1'd0, tracker_used};
       CONFIG:        read_data = 32'(TRACKER_ENTRIES);
       default:       read_data = '0;
diff --git a/rtl/cbr_dir.sv b/rtl/cbr_dir.sv
index efd09b7..2a1c41b 100644
--- a/rtl/cbr_dir.sv
+++ b/rtl/cbr_dir.sv
@@ -31,6 +31,8 @@ module cbr_dir (
 
   // error injection and events
   input  logic [1:0]              err_inject,
+  input  logic [5:0]              err_inject_first,
+  input  logic [5:0]              err_inject_second,
   output logic                    err_inject_done,
   output logic                    ev_corrected,
   output logic                    ev_uncorrectable,
@@ -169,6 +171,9 @@ module cbr_dir (
       .line_write        (line_write[b]),
       .inject_enable     (inject_enable[b]),
       .inject_mode       (err_inject),
+      .inject_first      (err_inject_first),
+      .inject_second     (err_inject_second),
+      .inject_done       (err_inject_done),
       .way_added         (way_added[b]),
       .way_removed       (way_removed[b]),
       .corrected         (corrected[b]),
diff --git a/rtl/cbr_dir_bank.sv b/rtl/cbr_dir_bank.sv
index 5ee4458..1834341 100644
--- a/rtl/cbr_dir_bank.sv
+++ b/rtl/cbr_dir_bank.sv
@@ -37,6 +37,9 @@ module cbr_dir_bank (
   output logic                    line_write,
   input  logic                    inject_enable,
   input  logic [1:0]              inject_mode,
+  input  logic [5:0]              inject_first,
+  input  logic [5:0]              inject_second,
+  input  logic                    inject_done,
 
   // counts and events
   output logic                    way_added,
@@ -56,7 +59,8 @@ module cbr_dir_bank (
   logic sweep_write;
   logic write_pending;
 
-  assign bank_busy = rst || lane_request || (stage_valid != '0) || macro_claimed || sweep_active || sweep_write || write_pending;
+  assign bank_busy = rst || lane_request || (stage_valid != '0) || macro_claimed || sweep_active || sweep_write || write_pending
+                  || corrected;
 
   cbr_clock_gate u_gate (
     .clk         (clk),
@@ -103,9 +107,41 @@ module cbr_dir_bank (
 
   logic [2:0]  victim_bank;
 
+  // write-back passes
+  localparam int FIX_SETS = 3;
+
+  logic [3:0]          fixable;
+  logic [3:0]          s3_fixable;
+  logic [FIX_SETS-1:0] fix_pending;
+  logic [7:0]          fix_set [FIX_SETS];
+  logic [7:0]          fix_start_set;
+  logic [3:0]          fix_written;
+  logic                fix_arm;
+  logic                fix_start;
+  logic                fix_s0_valid;
+  logic                fix_s1_valid;
+  logic                fix_s2_valid;
+  logic                fix_s3_valid;
+  logic                inject_arm;
+  logic                inject_start;
+  logic                inject_pending;
+  logic [7:0]          inject_set;
+  logic [1:0]          inject_way;
+  logic                inject_double;
+  logic [5:0]          inject_first_q;
+  logic [5:0]          inject_second_q;
+  logic                inject_s0;
+  logic                inject_s1;
+  logic                inject_s2;
+  logic                inject_s3;
+  logic                fix_claim;
+  logic [7:0]          pass_set;
+
   // An operation in s2 can write the macros from s3, in the cycle in which a new issue
   // would read them from s0, so the arbiter holds issues to this bank while s2 is busy.
-  assign macro_claimed = s2_valid;
+  // A pending write-back pass holds them too, until the pass has written its way, so that
+  // no operation reads a set whose corrected word is still on its way back.
+  assign macro_claimed = s2_valid || fix_claim;
   assign stage_valid   = {s4_valid, s3_valid, s1_valid, s0_valid};
   assign stage_set[0]  = s0_set;
   assign stage_set[1]  = s1_set;
@@ -129,13 +165,18 @@ module cbr_dir_bank (
       sweep_write <= sweep_active;
   end
 
-  assign macro_addr = write_pending ? s3_set : s0_set;
+  // A pass addresses the macros from its own register, at its read and at its write.
+  assign macro_addr = (fix_s0_valid || fix_s3_valid) ? pass_set : (write_pending ? s3_set : s0_set);
 
+  // An injected line is stored clean, and a write-back pass writes it again with its
+  // bits flipped, so that the flips come from registers and not from the late choice of
+  // the injecting bank.
   always_comb begin
     flip = '0;
-    if (inject_enable && s3_op_write && !sweep_write) begin
-      flip[0] = 1'b1;
-      flip[1] = inject_mode == 2'd2;
+    if (inject_s3) begin
+      flip[inject_first_q] = 1'b1;
+      if (inject_double)
+        flip[inject_second_q] = 1'b1;
     end
   end
 
@@ -147,7 +188,7 @@ module cbr_dir_bank (
 
     cbr_sram_256x64 u_sram (
       .clk   (clk),
-      .ce    (macro_write[w] || (s0_valid && !write_pending && !sweep_write)),
+      .ce    (macro_write[w] || ((s0_valid || fix_s0_valid) && !write_pending && !sweep_write)),
       .we    (macro_write[w]),
       .addr  (macro_addr),
       .wdata (write_data),
@@ -248,10 +289,12 @@ module cbr_dir_bank (
     s2_lane           <= s1_lane;
     s2_set            <= s1_set;
     s2_cmd            <= s1_cmd;
+    if (fix_s1_valid)
+      s2_cmd.op       <= DOP_WB;
     s2_reserved       <= s1_reserved;
     s2_evict_ok       <= s1_evict_ok;
-    s2_parity_n       <= ~s1_parity;
-    s2_table_poisoned <= s1_table_poisoned;
+    s2_parity_n       <= inject_s1 ? ~(4'(1) << inject_way) : ~s1_parity;
+    s2_table_poisoned <= fix_s1_valid ? 4'd0 : s1_table_poisoned;
     for (int w = 0; w < 4; w++) begin
       s2_data[w]     <= read_data[w][56:0];
       s2_syndrome_n[w] <= ~s1_syndrome[w];
@@ -450,10 +493,10 @@ module cbr_dir_bank (
     decide_op_word.tag = op_tag;
   end
 
-  // corrected words go back at once, one way per lookup
+  // the first corrected word goes back at once, the others by write-back passes
+  assign fixable = single_error & ~poisoned;
+
   always_comb begin
-    logic [3:0] fixable;
-    fixable = single_error & ~poisoned;
     decide_fix_write = (fixable != '0) && !decide_op_write;
     decide_fix_way   = first_way(fixable);
   end
@@ -495,12 +538,12 @@ module cbr_dir_bank (
     end else begin
       s3_valid      <= s3_next;
       s3_op_write   <= s3_next && decide_op_write;
-      s3_fix_write  <= s3_next && decide_fix_write;
+      s3_fix_write  <= (s3_next && decide_fix_write) || (fix_s2_valid && (fixable != '0));
       result_valid  <= s3_next;
       victim_valid  <= s3_next && decide_victim;
       way_added     <= s3_next && decide_added;
       way_removed   <= s3_next && decide_removed;
-      corrected     <= s3_next && ((single_error & ~poisoned) != '0);
+      corrected     <= (s3_op_write || s3_fix_write) && s3_fixable[s3_write_way] && !inject_s3;
       uncorrectable <= s2_valid && new_poison && !sweep_active;
     end
   end
@@ -523,6 +566,7 @@ module cbr_dir_bank (
     s3_write_way      <= decide_op_write ? decide_op_way : decide_fix_way;
     s3_write_word_n   <= ~(decide_op_write ? decide_op_word : word[decide_fix_way]);
     uncorrectable_way <= new_poison_way;
+    s3_fixable        <= fixable;
   end
 
   assign s3_write_word     = ~s3_write_word_n;
@@ -530,6 +574,113 @@ module cbr_dir_bank (
   assign victim_addr       = {s3_write_word.tag, s3_set, victim_bank};
   assign uncorrectable_set = s3_set;
 
+  // write-back passes
+  // A way that the operation at s3 leaves uncorrected puts its set on a short stack. Only
+  // the operations already in the bank can add to it once it holds a set, so three places
+  // are enough. A pass starts with s2 and s3 empty, which keeps its read clear of every
+  // write, and a set that still holds a corrected way after the pass goes back on the stack.
+  assign fix_written = (s3_op_write || s3_fix_write) ? (4'(1) << s3_write_way) : 4'd0;
+  assign fix_arm     = (s3_valid || fix_s3_valid) && ((s3_fixable & ~fix_written) != '0);
+  assign inject_start = inject_pending && !s2_valid && !s3_valid
+                     && !fix_s0_valid && !fix_s1_valid && !fix_s2_valid && !fix_s3_valid;
+  assign fix_start    = (fix_pending != '0) && !inject_pending && !s2_valid && !s3_valid
+                     && !fix_s0_valid && !fix_s1_valid && !fix_s2_valid && !fix_s3_valid;
+
+  always_comb begin
+    fix_start_set = fix_set[0];
+    for (int p = 1; p < FIX_SETS; p++) begin
+      if (fix_pending[p])
+        fix_start_set = fix_set[p];
+    end
+  end
+
+  always_ff @(posedge bank_clk) begin
+    if (rst || sweep_active)
+      fix_pending <= '0;
+    else if (fix_arm)
+      fix_pending <= {fix_pending[FIX_SETS-2:0], 1'b1};
+    else if (fix_start)
+      fix_pending <= fix_pending >> 1;
+  end
+
+  always_ff @(posedge bank_clk) begin
+    if (fix_start || inject_start)
+      pass_set <= inject_start ? inject_set : fix_start_set;
+  end
+
+  always_ff @(posedge bank_clk) begin
+    if (fix_arm) begin
+      fix_set[0] <= fix_s3_valid ? pass_set : s3_set;
+      for (int p = 1; p < FIX_SETS; p++)
+        fix_set[p] <= fix_set[p-1];
+    end
+  end
+
+  always_ff @(posedge bank_clk) begin
+    if (rst || sweep_active) begin
+      fix_s0_valid <= 1'b0;
+      fix_s1_valid <= 1'b0;
+      fix_s2_valid <= 1'b0;
+      fix_s3_valid <= 1'b0;
+    end else begin
+      fix_s0_valid <= fix_start || inject_start;
+      fix_s1_valid <= fix_s0_valid;
+      fix_s2_valid <= fix_s1_valid;
+      fix_s3_valid <= fix_s2_valid;
+    end
+  end
+
+  // injection pass
+  // The pass reads the injected set and presents only the injected way as correctable,
+  // so the bank's correction path writes that word back, through the flips. Only the
+  // first line stored after the register is written takes the error: a line stored in the
+  // next cycle, before the register has cleared, is stored clean.
+  assign inject_arm = inject_enable && s3_op_write && !sweep_write && !inject_done;
+
+  always_ff @(posedge bank_clk) begin
+    if (rst || sweep_active)
+      inject_pending <= 1'b0;
+    else if (inject_arm)
+      inject_pending <= 1'b1;
+    else if (inject_start)
+      inject_pending <= 1'b0;
+  end
+
+  always_ff @(posedge bank_clk) begin
+    if (inject_arm) begin
+      inject_set      <= s3_set;
+      inject_way      <= s3_write_way;
+      inject_double   <= inject_mode == 2'd2;
+      inject_first_q  <= inject_first;
+      inject_second_q <= inject_second;
+    end
+  end
+
+  // The hold of passes pending or in flight is registered on its own, so that the arbiter
+  // reads it straight from a flop.
+  always_ff @(posedge bank_clk) begin
+    if (rst || sweep_active)
+      fix_claim <= 1'b0;
+    else
+      fix_claim <= fix_arm || (fix_start ? (fix_pending[FIX_SETS-1:1] != '0) : (fix_pending != '0))
+                || inject_arm || (inject_pending && !inject_start)
+                || fix_start || inject_start || fix_s0_valid || fix_s1_valid || fix_s2_valid;
+  end
+
+  always_ff @(posedge bank_clk) begin
+    if (rst || sweep_active) begin
+      inject_s0 <= 1'b0;
+      inject_s1 <= 1'b0;
+      inject_s2 <= 1'b0;
+      inject_s3 <= 1'b0;
+    end else begin
+      inject_s0 <= inject_start;
+      inject_s1 <= inject_s0;
+      inject_s2 <= inject_s1;
+      inject_s3 <= inject_s2;
+    end
+  end
+
   // poison table and victim pointer
   logic poison_clk;
   logic poison_shift;
diff --git a/rtl/cbr_slice.sv b/rtl/cbr_slice.sv
index e73e880..e17932c 100644
--- a/rtl/cbr_slice.sv
+++ b/rtl/cbr_slice.sv
@@ -89,6 +89,8 @@ module cbr_slice #(
   logic [3:0]  timeout_prescale;
   logic        sweep_start;
   logic [1:0]  err_inject;
+  logic [5:0]  err_inject_first;
+  logic [5:0]  err_inject_second;
   logic        err_inject_done;
   logic        init_done;
   logic        dir_empty;
@@ -130,6 +132,8 @@ module cbr_slice #(
     .timeout_prescale (timeout_prescale),
     .sweep_start      (sweep_start),
     .err_inject       (err_inject),
+    .err_inject_first  (err_inject_first),
+    .err_inject_second (err_inject_second),
     .err_inject_done  (err_inject_done),
     .init_done        (init_done),
     .dir_empty        (dir_empty),
@@ -346,6 +350,8 @@ module cbr_slice #(
     .dir_empty        (dir_empty),
     .valid_ways       (valid_ways),
     .err_inject       (err_inject),
+    .err_inject_first  (err_inject_first),
+    .err_inject_second (err_inject_second),
     .err_inject_done  (err_inject_done),
     .ev_corrected     (ev_corrected),
     .ev_uncorrectable (ev_uncorrectable),
