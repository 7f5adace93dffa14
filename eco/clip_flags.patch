--- a/model/dpd_model_pkg.sv
+++ b/model/dpd_model_pkg.sv
@@ -56,6 +56,7 @@
     // register map
     localparam logic [15:0] ADDR_ID = 16'h0000;
     localparam logic [15:0] ADDR_PARAMS = 16'h0001;
+    localparam logic [15:0] ADDR_STICKY = 16'h0003;
     localparam logic [15:0] ADDR_BP_GS = 16'h0010;
     localparam logic [15:0] ADDR_BP_IDX = 16'h0020;
     localparam logic [15:0] ADDR_CAP_LEN = 16'h0030;
@@ -95,6 +96,11 @@
     logic signed [23:0] divisor[NCOEF];
     bit last_range;
 
+    // clip of each branch in the last forward step, valid samples only, and the STICKY bits that
+    // collect them (CLIP_PEAK, CLIP_MAIN)
+    bit clip[2];
+    logic [1:0] clipped;
+
     // forward history, index 0 is the newest sample
     int drive_i_history[2][2];
     int drive_q_history[2][2];
@@ -153,6 +159,7 @@
       rls_delta = '0;
       mu_shift = '0;
       last_range = 1'b0;
+      clipped = '0;
       burst_start();
     endfunction
 
@@ -176,6 +183,8 @@
         rls_delta = data[23:0];
       else if (addr == ADDR_MU_SHIFT)
         mu_shift = data[2:0];
+      else if (addr == ADDR_STICKY)
+        clipped &= ~data[6:5];
       else if (addr >= ADDR_TABLE && int'(addr) < int'(ADDR_TABLE) + 64 * TABLES)
         table_entry[(addr - ADDR_TABLE) / 64][addr[5:0]] = data[27:0];
       else if (addr >= ADDR_COEF && int'(addr) < int'(ADDR_COEF) + 2 * NCOEF) begin
@@ -210,6 +219,8 @@
         return {8'h0, rls_delta};
       if (addr == ADDR_MU_SHIFT)
         return {29'h0, mu_shift};
+      if (addr == ADDR_STICKY)
+        return {25'h0, clipped, 5'h0};
       if (addr >= ADDR_TABLE && int'(addr) < int'(ADDR_TABLE) + 64 * TABLES)
         return {4'h0, table_entry[(addr - ADDR_TABLE) / 64][addr[5:0]]};
       if (addr >= ADDR_COEF && int'(addr) < int'(ADDR_COEF) + 2 * NCOEF) begin
@@ -256,6 +267,15 @@
         end
       for (int k = 0; k < 3; k++)
         index_history[k] = 0;
+      clip[0] = 0;
+      clip[1] = 0;
+    endfunction
+
+    // A rounded sum that sat_16 would change. Exactly 32767 or -32768 passes unchanged.
+    static function bit clips(input longint sum);
+      longint rounded;
+      rounded = round_half_up(sum, 12);
+      return rounded != saturate(rounded, 16);
     endfunction
 
     function void fwd_step(input bit valid, input logic signed [15:0] xi, xq,
@@ -305,6 +325,8 @@
         end
         out_i[b] = 16'(saturate(round_half_up(sum_re, 12), 16));
         out_q[b] = 16'(saturate(round_half_up(sum_im, 12), 16));
+        clip[b] = valid && (clips(sum_re) || clips(sum_im));
+        clipped[b] |= clip[b];
       end
 
       out_valid = valid;
--- a/rtl/dpd.sv
+++ b/rtl/dpd.sv
@@ -147,6 +147,7 @@
   logic [2*TW-1:0]     fill_data;
   logic                fill_running;
   logic                cap_rd_active;
+  logic [1:0]          branch_clip;
 
   dpd_control u_control (
     .clk            (clk),
@@ -193,6 +194,7 @@
     .adp_done       (adp_done),
     .adp_done_cmd   (adp_done_cmd),
     .adp_range      (adp_range),
+    .branch_clip    (branch_clip),
     .coef_req       (coef_req),
     .coef_we        (coef_we),
     .coef_addr      (coef_addr),
@@ -284,7 +286,8 @@
       .product_im (product_im),
       .out_valid  (out_valid[b]),
       .out_i      (out_i[b]),
-      .out_q      (out_q[b])
+      .out_q      (out_q[b]),
+      .clip       (branch_clip[b])
     );
   end
 
--- a/rtl/dpd_branch.sv
+++ b/rtl/dpd_branch.sv
@@ -9,7 +9,8 @@
   input  logic [30:0]   product_im [TERMS],
   output logic          out_valid,
   output logic [SW-1:0] out_i,
-  output logic [SW-1:0] out_q
+  output logic [SW-1:0] out_q,
+  output logic          clip
 );
 
   // Three terms of at most 2^29 each stay inside this width, and so does the rounding.
@@ -65,19 +66,33 @@
     end
   endfunction
 
+  // A result that rounds to exactly full scale is not a clip.
+  function automatic logic clips(input logic signed [SUM_WIDTH-1:11] sum);
+    logic signed [SUM_WIDTH-13:0] rounded;
+    rounded = (SUM_WIDTH-12)'((sum + (SUM_WIDTH-11)'(1)) >>> 1);
+    return rounded > (SUM_WIDTH-12)'(32767) || rounded < -(SUM_WIDTH-12)'(32768);
+  endfunction
+
   logic [SW-1:0] result_i;
   logic [SW-1:0] result_q;
+  logic          result_clip;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       result_i <= '0;
       result_q <= '0;
+      result_clip <= 1'b0;
     end else begin
       result_i <= round_output(sum_re);
       result_q <= round_output(sum_im);
+      result_clip <= valid_pipe[3] && (clips(sum_re) || clips(sum_im));
     end
   end
 
+  // Clip of a valid sample, in the cycle before the sample reaches the output
+  // registers. It comes straight from a register, because it crosses the die.
+  assign clip = result_clip;
+
   // F15 output registers
   always_ff @(posedge clk) begin
     if (rst) begin
--- a/rtl/dpd_control.sv
+++ b/rtl/dpd_control.sv
@@ -54,6 +54,7 @@
   input  logic                      adp_done,
   input  logic [1:0]                adp_done_cmd,
   input  logic                      adp_range,
+  input  logic [1:0]                branch_clip,
   output logic                      coef_req,
   output logic                      coef_we,
   output logic [5:0]                coef_addr,
@@ -536,7 +537,7 @@
 
   // READ engine
   logic [6:0]          state_flags;
-  logic [4:0]          sticky;
+  logic [6:0]          sticky;
   logic                reader_table_read;
   logic [SEL_BITS-1:0] reader_table_sel;
   logic [5:0]          reader_table_addr;
@@ -602,13 +603,15 @@
   );
 
   // registers
-  logic [4:0] sticky_set;
+  logic [6:0] sticky_set;
 
   assign sticky_set[0] = dropped;
   assign sticky_set[1] = state == PARSE_DRAIN && word_valid;
   assign sticky_set[2] = (header_reply && header_bad && !read_good) || skip_reply || length_reply;
   assign sticky_set[3] = adp_range;
   assign sticky_set[4] = write_word && write_refused;
+  assign sticky_set[5] = branch_clip[0];
+  assign sticky_set[6] = branch_clip[1];
   assign state_flags = {tx_en, adapter_busy, capture_armed, capture_valid, c_valid, rz_valid, tables_valid};
 
   dpd_registers u_registers (
--- a/rtl/dpd_reader.sv
+++ b/rtl/dpd_reader.sv
@@ -19,7 +19,7 @@
   input  logic                      start_table_busy,
   input  logic                      start_coef_busy,
   input  logic [6:0]                start_state,
-  input  logic [4:0]                start_sticky,
+  input  logic [6:0]                start_sticky,
   input  logic                      table_held,
   input  logic                      coef_held,
   output logic [15:0]               reg_addr,
@@ -70,7 +70,7 @@
   logic        job_coef_busy [JOBS];
   logic [1:0]  job_class [JOBS];
   logic [6:0]  job_state [JOBS];
-  logic [4:0]  job_sticky [JOBS];
+  logic [6:0]  job_sticky [JOBS];
   logic [1:0]  job_count;
 
   // head of the queue
@@ -101,7 +101,7 @@
   logic        next_coef_busy [JOBS];
   logic [1:0]  next_class [JOBS];
   logic [6:0]  next_state [JOBS];
-  logic [4:0]  next_sticky [JOBS];
+  logic [6:0]  next_sticky [JOBS];
   logic [1:0]  next_count;
   logic [15:0] step_addr;
   logic        pop;
@@ -196,7 +196,7 @@
   always_comb begin
     case (job_addr[0])
       ADDR_STATE: reg_value = {25'h0, job_state[0]};
-      ADDR_STICKY: reg_value = {27'h0, job_sticky[0]};
+      ADDR_STICKY: reg_value = {25'h0, job_sticky[0]};
       default: reg_value = reg_data;
     endcase
   end
--- a/rtl/dpd_registers.sv
+++ b/rtl/dpd_registers.sv
@@ -8,8 +8,8 @@
   input  logic          write_en,
   input  logic [15:0]   write_addr,
   input  logic [31:0]   write_data,
-  input  logic [4:0]    sticky_set,
-  output logic [4:0]    sticky,
+  input  logic [6:0]    sticky_set,
+  output logic [6:0]    sticky,
   input  logic [15:0]   read_addr,
   output logic [31:0]   read_data,
   output logic [15:0]   bp_gain [2][8],
@@ -86,9 +86,9 @@
 
   // sticky bits
   // An event in the same cycle as a clear wins, so no event is lost.
-  logic [4:0] sticky_clear;
+  logic [6:0] sticky_clear;
 
-  assign sticky_clear = write_sticky ? write_data[4:0] : 5'b0;
+  assign sticky_clear = write_sticky ? write_data[6:0] : 7'b0;
 
   always_ff @(posedge clk) begin
     if (rst) begin
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -48,7 +48,7 @@
 # Unit testbenches and the model's self-check, each built on its own in Verilator. A run passes
 # when its last line of its own is BENCH PASS.
 UNIT_DIR = $(BUILD)/unit
-UNIT_TOPS = givens_tb adapter_tb capture_tb model_check_tb
+UNIT_TOPS = givens_tb adapter_tb capture_tb registers_tb model_check_tb
 UNIT_SOURCES = $(call design_list,d["files"]) $(wildcard sim/*.v) model/dpd_model_pkg.sv
 
 $(UNIT_DIR)/%/run: $(UNIT_SOURCES) tests/unit/%.sv tb/bench.mk
--- a/tb/dpd_tb_pkg.sv
+++ b/tb/dpd_tb_pkg.sv
@@ -51,6 +51,9 @@
   localparam int STICKY_BADPKT = 2;
   localparam int STICKY_RANGE = 3;
   localparam int STICKY_WREFUSED = 4;
+  localparam int STICKY_CLIP_MAIN = 5;
+  localparam int STICKY_CLIP_PEAK = 6;
+  localparam int STICKY_BITS = 7;
 
   // addresses
   localparam int A_ID = 'h0000;
@@ -212,6 +215,8 @@
     // forward path
     branch_word_t expect_out[int];
     branch_word_t out_history[64];
+    bit [1:0] expect_clip[int];
+    int clipped_samples[2];
     int tx_from;
     int tx_to;
     int bursts_accepted;
@@ -252,8 +257,8 @@
     bit rz_valid;
     bit c_valid;
     bit cap_valid;
-    logic [4:0] sticky;
-    logic [4:0] sticky_unknown;
+    logic [STICKY_BITS-1:0] sticky;
+    logic [STICKY_BITS-1:0] sticky_unknown;
 
     // adapter
     bit adp_busy;
@@ -317,6 +322,7 @@
       status_words = 0;
       foreach (out_history[k])
         out_history[k] = '0;
+      clipped_samples = '{0, 0};
       foreach (fwd_history[k]) begin
         fwd_history[k] = '0;
         obs_history[k] = '0;
@@ -548,9 +554,14 @@
       endcase
     endfunction
 
+    // The READ sees STICKY as it stands in cycle h + 1, with the clip of the output shown then.
     function void sticky_word(int h, output logic [31:0] value, output logic [31:0] mask);
-      value = {27'd0, sticky};
-      mask = {27'd0, ~sticky_unknown};
+      value = {25'd0, sticky};
+      mask = {25'd0, ~sticky_unknown};
+      if (expect_clip.exists(h + 1))
+        value[STICKY_CLIP_PEAK:STICKY_CLIP_MAIN] |= expect_clip[h + 1];
+      if (value[STICKY_CLIP_PEAK:STICKY_CLIP_MAIN] != model.clipped)
+        fail($sformatf("clip bits %b at a READ, the model's %b", value[STICKY_CLIP_PEAK:STICKY_CLIP_MAIN], model.clipped));
       if (h <= badpkt_from + FEW)
         mask[STICKY_BADPKT] = 0;
       if (adp_busy && adp_cmd == OP_SOLVE)
@@ -618,8 +629,9 @@
       if (addr == A_STATE)
         return;
       if (addr == A_STICKY) begin
-        sticky &= ~data[4:0];
-        sticky_unknown &= ~data[4:0];
+        sticky &= ~data[STICKY_BITS-1:0];
+        sticky_unknown &= ~data[STICKY_BITS-1:0];
+        model.reg_write(16'(addr), data);
         if (data[STICKY_BADPKT] && c <= badpkt_from + FEW)
           sticky_unknown[STICKY_BADPKT] = 1;
         if (data[STICKY_RANGE] && adp_busy && adp_cmd == OP_SOLVE && c + FEW > adp_least)
@@ -848,6 +860,8 @@
         end else
           out = '0;
         expect_out[c + LATENCY] = out;
+        if (model.clip[0] || model.clip[1])
+          expect_clip[c + LATENCY] = {model.clip[1], model.clip[0]};
         if (cap_state == CAP_ARMED && burst_n == cap_offset) begin
           cap_state = CAP_WINDOW;
           cap_x0 = c;
@@ -897,6 +911,12 @@
           later.push_back(k);
       foreach (later[k])
         expect_out.delete(later[k]);
+      later.delete();
+      foreach (expect_clip[k])
+        if (k > c)
+          later.push_back(k);
+      foreach (later[k])
+        expect_clip.delete(later[k]);
       if (tx_to > c)
         tx_to = c;
       if (adp_busy && (adp_cmd == OP_CLEAR || adp_cmd == OP_SOLVE))
@@ -986,6 +1006,17 @@
         expect_out.delete(cycle);
       end
       out_history[cycle % 64] = want;
+
+      // A clipped sample sets its branch's bit in the cycle it is shown.
+      if (expect_clip.exists(cycle)) begin
+        for (int b = 0; b < 2; b++)
+          if (expect_clip[cycle][b]) begin
+            sticky[STICKY_CLIP_MAIN + b] = 1;
+            clipped_samples[b]++;
+          end
+        expect_clip.delete(cycle);
+      end
+
       if (cycle < judge_from)
         return;
       if ($isunknown({main_valid, main_i, main_q, peak_valid, peak_i, peak_q, tx_en})) begin
--- a/tb/dpd_tests_pkg.sv
+++ b/tb/dpd_tests_pkg.sv
@@ -15,10 +15,18 @@
   localparam int RAMP = 4;
   localparam int NOTHING = 5;
   localparam int TINY = 6;
+  localparam int EXTREME = 7;
+
+  // term tables of each branch's aligned term
+  localparam int MAIN_TABLE = 0;
+  localparam int PEAK_TABLE = TERMS;
 
   // SOLVEs in a row with nothing captured
   localparam int SOLVE_REPEATS = 20;
 
+  // samples in each burst of the clipping run
+  localparam int CLIP_RUN_LENGTH = 2000;
+
   // ready behaviour
   localparam int READY_LOW = 0;
   localparam int READY_HIGH = 1;
@@ -239,6 +247,10 @@
           word_i = 16'(below(2) != 0 ? amplitude : -amplitude);
           word_q = 16'(below(2) != 0 ? amplitude : -amplitude);
         end
+        EXTREME: begin
+          word_i = (below(4) == 0) ? 16'h7fff : (below(3) == 0) ? 16'h8000 : 16'(rand32());
+          word_q = (below(4) == 0) ? 16'h7fff : (below(3) == 0) ? 16'h8000 : 16'(rand32());
+        end
         default: begin
           word_i = 16'(rand32());
           word_q = 16'(rand32());
@@ -436,6 +448,167 @@
       measure_out = 0;
     endtask
 
+    // clipping
+
+    // split gain 1.0 at every index in the branches that are on, zero in the others
+    task clip_gains(bit main_on, bit peak_on);
+      logic [31:0] gs[$];
+      for (int k = 0; k < 8; k++)
+        gs.push_back(main_on ? 32'h8000_0000 : 32'h0);
+      for (int k = 0; k < 8; k++)
+        gs.push_back(peak_on ? 32'h8000_0000 : 32'h0);
+      write_regs(A_BP_GS, gs);
+    endtask
+
+    task table_entry(int table_number, int index, int entry_re, int entry_im);
+      write_reg(A_TABLE + 64 * table_number + index, {4'h0, 14'(entry_re), 14'(entry_im)});
+    endtask
+
+    // An aligned table of real entries 4096 + boost from index first on and 1.0 below it, and a
+    // lagging table of zeros behind it.
+    task boost_table(int table_number, int first, int boost);
+      logic [31:0] entries[$];
+      for (int i = 0; i < 64; i++)
+        entries.push_back({4'h0, 14'(4096 + (i >= first ? boost : 0)), 14'd0});
+      for (int i = 0; i < 64; i++)
+        entries.push_back(32'h0);
+      write_regs(A_TABLE + 64 * table_number, entries);
+    endtask
+
+    // Low-level samples around the given words, then STICKY read after the drain. The bits that
+    // the model predicts must be those of the case, and the bench compares the reply with them.
+    task clip_burst(logic [31:0] words[$], logic [1:0] flags, string what);
+      tx_on(words.size() + 6, 8'h00);
+      samples(3, LOW_LEVEL);
+      foreach (words[k])
+        step(1, words[k][31:16], words[k][15:0]);
+      samples(3, LOW_LEVEL);
+      idle(DRAIN);
+      read_regs(A_STICKY, 1);
+      require(sb.sticky[STICKY_CLIP_PEAK:STICKY_CLIP_MAIN] == flags, what);
+    endtask
+
+    // the same, then the bits of the case cleared and read again
+    task clip_case(logic [31:0] words[$], logic [1:0] flags, string what);
+      clip_burst(words, flags, what);
+      write_reg(A_STICKY, {25'd0, flags, 5'd0});
+      read_regs(A_STICKY, 1);
+      require(sb.sticky[STICKY_CLIP_PEAK:STICKY_CLIP_MAIN] == 2'b00, {what, ", cleared"});
+    endtask
+
+    // With a gain of 1.0 the drive is the sample. An entry of 4096 + d at index 63 then gives
+    // x + rnd_12(x d), so x = 32759 and -32760 reach exactly 32767 and -32768 at d = 1, and
+    // one LSB beyond them at x = 32760 and -32761.
+    task clip_cases();
+      string name[2] = '{"main", "peak"};
+      int own;
+      int other;
+      logic [1:0] flag;
+
+      clear_and_fill();
+      clip_gains(1, 1);
+      write_reg(A_STICKY, 32'h7f);
+
+      // exactly full scale in both branches is no clip
+      table_entry(MAIN_TABLE, 63, 4097, 0);
+      table_entry(PEAK_TABLE, 63, 4097, 0);
+      clip_case({{16'sd32759, 16'sd0}}, 2'b00, "32767 on I");
+      clip_case({{-16'sd32760, 16'sd0}}, 2'b00, "-32768 on I");
+      clip_case({{16'sd0, 16'sd32759}}, 2'b00, "32767 on Q");
+      clip_case({{16'sd0, -16'sd32760}}, 2'b00, "-32768 on Q");
+      clip_case({{16'sd32759, -16'sd32760}, {-16'sd32760, 16'sd32759}}, 2'b00,
+                "full scale on both parts");
+
+      for (int b = 0; b < 2; b++) begin
+        own = b == 0 ? MAIN_TABLE : PEAK_TABLE;
+        other = b == 0 ? PEAK_TABLE : MAIN_TABLE;
+        flag = 2'b01 << b;
+
+        // one LSB beyond full scale, the other branch at 1.0
+        table_entry(own, 63, 4097, 0);
+        table_entry(other, 63, 4096, 0);
+        clip_case({{16'sd32760, 16'sd0}}, flag, {name[b], " at 32768 on I"});
+        clip_case({{-16'sd32761, 16'sd0}}, flag, {name[b], " at -32769 on I"});
+        clip_case({{16'sd0, 16'sd32760}}, flag, {name[b], " at 32768 on Q"});
+        clip_case({{16'sd0, -16'sd32761}}, flag, {name[b], " at -32769 on Q"});
+
+        // further beyond, with the other branch exactly at full scale in the same sample
+        table_entry(own, 63, 4098, 0);
+        table_entry(other, 63, 4097, 0);
+        clip_case({{16'sd32759, 16'sd0}}, flag, {name[b], " at 32775 on I"});
+        clip_case({{-16'sd32760, 16'sd0}}, flag, {name[b], " at -32776 on I"});
+        clip_case({{16'sd0, 16'sd32759}}, flag, {name[b], " at 32775 on Q"});
+        clip_case({{16'sd0, -16'sd32760}}, flag, {name[b], " at -32776 on Q"});
+      end
+
+      // Write 1 to clear: a 0, or the other bits, leave them set.
+      table_entry(MAIN_TABLE, 63, 4098, 0);
+      table_entry(PEAK_TABLE, 63, 4098, 0);
+      for (int first = 0; first < 2; first++) begin
+        clip_burst({{16'sd32759, 16'sd0}}, 2'b11, "both branches clipped");
+        write_reg(A_STICKY, 32'h0);
+        read_regs(A_STICKY, 1);
+        write_reg(A_STICKY, 32'hffff_ff9f);
+        read_regs(A_STICKY, 1);
+        require(sb.sticky[STICKY_CLIP_PEAK:STICKY_CLIP_MAIN] == 2'b11, "clip bits kept by other writes");
+        write_reg(A_STICKY, 32'h1 << (STICKY_CLIP_MAIN + first));
+        read_regs(A_STICKY, 1);
+        require(sb.sticky[STICKY_CLIP_PEAK:STICKY_CLIP_MAIN] == 2'b10 >> first, "one clip bit cleared");
+        write_reg(A_STICKY, 32'h1 << (STICKY_CLIP_PEAK - first));
+        read_regs(A_STICKY, 1);
+      end
+
+      // A READ reports STICKY as at its header, so a clear right behind it is not seen.
+      clip_burst({{-16'sd32760, 16'sd0}}, 2'b11, "both branches clipped before a READ");
+      read_then_write(A_STICKY, 1, 0, A_STICKY, {32'h60});
+      require(sb.sticky[STICKY_CLIP_PEAK:STICKY_CLIP_MAIN] == 2'b00, "clip bits cleared behind a READ");
+
+      // STICKY as the last of seven addresses, wrapping from the top of the map, is read after the
+      // clear has taken effect.
+      clip_burst({{16'sd0, 16'sd32759}}, 2'b11, "both branches clipped before a long READ");
+      read_then_write(16'hfffd, 7, 0, A_STICKY, {32'h60});
+
+      // The lagging term clips in a cycle without a sample, where nothing counts. The same drive
+      // followed by a valid zero sample clips.
+      table_entry(MAIN_TABLE, 63, 4096, 0);
+      table_entry(PEAK_TABLE, 63, 4096, 0);
+      table_entry(MAIN_TABLE + 1, 0, 8191, 0);
+      table_entry(PEAK_TABLE + 1, 0, 0, -8192);
+      tx_on(16, 8'h00);
+      for (int k = 0; k < 4; k++) begin
+        idle(1);
+        step(1, k % 2 == 0 ? 16'sd30000 : 16'sd0, k % 2 == 0 ? 16'sd0 : -16'sd30000);
+        idle(2);
+      end
+      idle(DRAIN);
+      read_regs(A_STICKY, 1);
+      require(sb.sticky[STICKY_CLIP_PEAK:STICKY_CLIP_MAIN] == 2'b00, "lagging term beyond full scale without a sample");
+      clip_case({{16'sd0, 16'sd0}, {16'sd30000, 16'sd0}, {16'sd0, 16'sd0}}, 2'b11,
+                "lagging term beyond full scale with a sample");
+      table_entry(MAIN_TABLE + 1, 0, 0, 0);
+      table_entry(PEAK_TABLE + 1, 0, 0, 0);
+    endtask
+
+    // Long bursts at full scale on tables that lift the upper indices, read, cleared and read again
+    // after each burst. Every sample's clip comes from the model.
+    task clip_run(int main_boost, int peak_boost, int kind, logic [1:0] flags);
+      int counted[2];
+      boost_table(MAIN_TABLE, 40, main_boost);
+      boost_table(PEAK_TABLE, 20, peak_boost);
+      counted = sb.clipped_samples;
+      burst(CLIP_RUN_LENGTH, kind);
+      read_regs(A_STICKY, 1);
+      $display("burst of %0d with boosts %0d and %0d: main clipped %0d samples, peak %0d", CLIP_RUN_LENGTH,
+               main_boost, peak_boost, sb.clipped_samples[0] - counted[0], sb.clipped_samples[1] - counted[1]);
+      require(sb.sticky[STICKY_CLIP_PEAK:STICKY_CLIP_MAIN] == flags, "clip bits of a long burst");
+      for (int b = 0; b < 2; b++)
+        if (flags[b])
+          require(sb.clipped_samples[b] - counted[b] > CLIP_RUN_LENGTH / 10 &&
+                  sb.clipped_samples[b] - counted[b] < CLIP_RUN_LENGTH * 9 / 10, "clipped and unclipped samples");
+      write_reg(A_STICKY, 32'h60);
+      read_regs(A_STICKY, 1);
+    endtask
+
     // tests
     task test_sustained();
       int length;
@@ -493,6 +666,15 @@
       run_command(OP_FILL, 5000);
       check_tables();
       burst(300, FULL_SCALE);
+
+      // clipping in one branch, the other, both and neither
+      write_reg(A_STICKY, 32'h7f);
+      clip_gains(1, 1);
+      clip_run(1000, 0, FULL_SCALE, 2'b01);
+      clip_run(0, 1000, FULL_SCALE, 2'b10);
+      clip_run(600, 1500, FULL_SCALE, 2'b11);
+      clip_run(0, 0, EXTREME, 2'b00);
+      clip_run(1, 0, EXTREME, 2'b01);
       finish();
     endtask
 
@@ -689,6 +871,36 @@
       run_command(OP_FILL, 5000);
       check_tables();
       burst(40, FULL_SCALE);
+
+      // Reset in mid-burst while both branches clip, with bits already set by the burst before.
+      // The source stops at reset, so a READ can follow in the first cycle that takes a word.
+      clip_gains(1, 1);
+      boost_table(MAIN_TABLE, 40, 1000);
+      boost_table(PEAK_TABLE, 20, 1000);
+      burst(100, FULL_SCALE);
+      read_regs(A_STICKY, 1);
+      require(sb.sticky[STICKY_CLIP_PEAK:STICKY_CLIP_MAIN] == 2'b11, "clip bits before reset");
+      tx_on(300, 8'h00);
+      samples(100, FULL_SCALE);
+      pulse_reset(GAP_LIMIT - 4, NOTHING);
+      idle(5);
+      read_regs(A_STICKY, 1);
+      require(sb.framed && sb.sticky == 0, "STICKY read right after reset");
+      wait_idle(300);
+
+      // the same with the source going on through reset and after it
+      configure();
+      clear_and_fill();
+      clip_gains(1, 1);
+      boost_table(MAIN_TABLE, 40, 1000);
+      boost_table(PEAK_TABLE, 20, 1000);
+      tx_on(300, 8'h00);
+      samples(100, FULL_SCALE);
+      pulse_reset(8, FULL_SCALE);
+      samples(40, FULL_SCALE);
+      idle(GAP_LIMIT + 1);
+      read_regs(A_STICKY, 1);
+      require(sb.framed && sb.sticky == 0, "STICKY read after reset in a clipping burst");
       finish();
     endtask
 
@@ -1523,6 +1735,7 @@
       require(high > 0 && low > 0, "FILL at both table limits");
       check_tables();
       burst(80, FULL_SCALE);
+      clip_cases();
       finish();
     endtask
 
@@ -1615,6 +1828,7 @@
         noise = rand32();
         step(below(4) == 0, noise[31:16], noise[15:0]);
       end
+      read_regs(A_STICKY, 1);
     endtask
 
     task capture_random();
--- a/tests/model_check_tb.sv
+++ b/tests/model_check_tb.sv
@@ -255,6 +255,51 @@
     end
   endtask
 
+  // clip flags at full scale and one LSB beyond it, with T0[63] = 4097 / 4096 in the clipping branch
+  task automatic test_clip();
+    bit out_valid;
+    logic signed [15:0] out[4];
+    int sample_i[8] = '{32759, 32760, -32760, -32761, 0, 0, 0, 0};
+    int sample_q[8] = '{0, 0, 0, 0, 32759, 32760, -32760, -32761};
+    int result[8] = '{32767, 32768, -32768, -32769, 32767, 32768, -32768, -32769};
+
+    for (int b = 0; b < 2; b++) begin
+      model.reset();
+      model.reg_write(16'h0017 + 16'(8 * b), 32'h8000_0000);
+      for (int tb = 0; tb < TABLES; tb++)
+        for (int i = 0; i < 64; i++)
+          model.reg_write(16'h1000 + 16'(64 * tb + i), (tb % TERMS == 0) ? {4'h0, 14'd4096, 14'd0} : 32'h0);
+      model.reg_write(16'h1000 + 16'(64 * b * TERMS + 63), {4'h0, 14'd4097, 14'd0});
+      model.burst_start();
+      for (int n = 0; n < 8; n++) begin
+        model.fwd_step(1'b1, 16'(sample_i[n]), 16'(sample_q[n]), out_valid, out[0], out[1], out[2], out[3]);
+        check(model.clip[b] == (result[n] > 32767 || result[n] < -32768) && !model.clip[1 - b],
+              $sformatf("clip of branch %0d for rounded result %0d", b, result[n]));
+        check(out[2 * b + (n / 4)] == 16'(result[n] > 32767 ? 32767 : result[n] < -32768 ? -32768 : result[n]),
+              $sformatf("saturated output of branch %0d for rounded result %0d", b, result[n]));
+        model.fwd_step(1'b0, 16'sd0, 16'sd0, out_valid, out[0], out[1], out[2], out[3]);
+      end
+      check(model.reg_read(16'h0003) == 32'h20 << b, "STICKY holds the clip of its own branch");
+      model.reg_write(16'h0003, 32'hffff_ff9f);
+      check(model.reg_read(16'h0003) == 32'h20 << b, "STICKY clip bit kept by a write of 0");
+      model.reg_write(16'h0003, 32'h20 << b);
+      check(model.reg_read(16'h0003) == 0, "STICKY clip bit cleared by a write of 1");
+
+      // A lagging term can clip in a cycle without a sample, which never counts.
+      model.reg_write(16'h1000 + 16'(64 * (b * TERMS + 1)), {4'h0, 14'd8191, 14'd0});
+      model.burst_start();
+      model.fwd_step(1'b1, 16'sd30000, 16'sd0, out_valid, out[0], out[1], out[2], out[3]);
+      check(!model.clip[b], "no clip below full scale");
+      model.fwd_step(1'b0, 16'sd0, 16'sd0, out_valid, out[0], out[1], out[2], out[3]);
+      check(!model.clip[b], "no clip without a sample");
+      model.fwd_step(1'b1, 16'sd0, 16'sd0, out_valid, out[0], out[1], out[2], out[3]);
+      model.burst_start();
+      model.fwd_step(1'b1, 16'sd30000, 16'sd0, out_valid, out[0], out[1], out[2], out[3]);
+      model.fwd_step(1'b1, 16'sd0, 16'sd0, out_valid, out[0], out[1], out[2], out[3]);
+      check(model.clip[b] && out[2 * b] == 16'sd32767, "clip of the lagging term with a sample");
+    end
+  endtask
+
   // rotation unit against real arithmetic
   task automatic test_rotation();
     logic signed [23:0] x;
@@ -956,6 +1001,7 @@
 
     test_registers();
     test_forward();
+    test_clip();
     test_rotation();
     test_rows();
     test_qr();
--- a/tests/unit/registers_tb.sv
+++ b/tests/unit/registers_tb.sv
@@ -0,0 +1,128 @@
+// Unit testbench of the sticky bits in the register file, with events and clears in one cycle
+`timescale 1ps / 1ps
+
+module registers_tb;
+  import dpd_pkg::*;
+
+  localparam int BITS = 7;
+  localparam int RANDOM_CYCLES = 20000;
+
+  logic             clk = 1'b0;
+  logic             rst = 1'b1;
+  logic             write_en = 1'b0;
+  logic [15:0]      write_addr = '0;
+  logic [31:0]      write_data = '0;
+  logic [BITS-1:0]  sticky_set = '0;
+  logic [BITS-1:0]  sticky;
+  logic [15:0]      read_addr = '0;
+  logic [31:0]      read_data;
+  logic [15:0]      bp_gain [2][8];
+  logic [15:0]      bp_slope [2][8];
+  logic [5:0]       bp_index [2][8];
+  logic [8:0]       cap_len;
+  logic [9:0]       cap_delay;
+  logic [15:0]      cap_offset;
+  logic [15:0]      obs_gain;
+  logic [CW-1:0]    rls_scale;
+  logic [AW-1:0]    rls_delta;
+  logic [2:0]       mu_shift;
+
+  logic [BITS-1:0]  expected = '0;
+  int               failures = 0;
+  int               checks = 0;
+  int               both = 0;
+
+  always #407 clk = ~clk;
+
+  dpd_registers u_registers (
+    .clk        (clk),
+    .rst        (rst),
+    .write_en   (write_en),
+    .write_addr (write_addr),
+    .write_data (write_data),
+    .sticky_set (sticky_set),
+    .sticky     (sticky),
+    .read_addr  (read_addr),
+    .read_data  (read_data),
+    .bp_gain    (bp_gain),
+    .bp_slope   (bp_slope),
+    .bp_index   (bp_index),
+    .cap_len    (cap_len),
+    .cap_delay  (cap_delay),
+    .cap_offset (cap_offset),
+    .obs_gain   (obs_gain),
+    .rls_scale  (rls_scale),
+    .rls_delta  (rls_delta),
+    .mu_shift   (mu_shift)
+  );
+
+  function automatic void check(input bit ok, input string what);
+    checks++;
+    if (!ok) begin
+      failures++;
+      if (failures <= 40)
+        $display("FAIL %s", what);
+    end
+  endfunction
+
+  // One cycle: inputs driven after the falling edge, the result checked after the next one.
+  task automatic cycle(input bit reset, input bit write, input logic [15:0] addr, input logic [31:0] data,
+                       input logic [BITS-1:0] set, input string what);
+    logic [BITS-1:0] clear;
+    rst = reset;
+    write_en = write;
+    write_addr = addr;
+    write_data = data;
+    sticky_set = set;
+    clear = (write && addr == ADDR_STICKY) ? data[BITS-1:0] : '0;
+    if (reset)
+      expected = '0;
+    else
+      expected = (expected & ~clear) | set;
+    if (!reset && |(clear & set))
+      both++;
+    @(negedge clk);
+    check(sticky === expected, $sformatf("%s: STICKY %b, expected %b", what, sticky, expected));
+  endtask
+
+  initial begin
+    @(negedge clk);
+    cycle(1'b1, 1'b0, '0, '0, '0, "reset");
+
+    // each bit: set, cleared with an event in the same cycle, cleared alone
+    for (int b = 0; b < BITS; b++) begin
+      cycle(1'b0, 1'b0, '0, '0, BITS'(1) << b, $sformatf("bit %0d set", b));
+      cycle(1'b0, 1'b1, ADDR_STICKY, 32'h0, '0, $sformatf("bit %0d after writing 0", b));
+      cycle(1'b0, 1'b1, ADDR_STICKY, ~(32'h1 << b), '0, $sformatf("bit %0d after clearing the others", b));
+      cycle(1'b0, 1'b1, ADDR_STATE, 32'hffff_ffff, '0, $sformatf("bit %0d after a write to STATE", b));
+      cycle(1'b0, 1'b1, ADDR_STICKY, 32'h1 << b, BITS'(1) << b, $sformatf("bit %0d cleared and set together", b));
+      check(sticky[b] === 1'b1, $sformatf("bit %0d: the event wins over the clear", b));
+      cycle(1'b0, 1'b1, ADDR_STICKY, 32'h1 << b, '0, $sformatf("bit %0d cleared", b));
+      check(sticky[b] === 1'b0, $sformatf("bit %0d: cleared by a write of 1", b));
+      cycle(1'b0, 1'b1, ADDR_STICKY, 32'h1 << b, BITS'(1) << b, $sformatf("bit %0d set while clear", b));
+      cycle(1'b0, 1'b0, '0, '0, '0, $sformatf("bit %0d held", b));
+    end
+
+    // every bit set, then reset with events and a clear in its cycle
+    cycle(1'b0, 1'b0, '0, '0, '1, "all set");
+    cycle(1'b1, 1'b1, ADDR_STICKY, 32'h0, '1, "reset with events");
+    check(sticky === '0, "reset clears every bit");
+    cycle(1'b0, 1'b0, '0, '0, '0, "after reset");
+
+    // random events, clears, other writes and resets
+    for (int n = 0; n < RANDOM_CYCLES; n++)
+      cycle(($urandom % 64) == 0, ($urandom % 3) == 0, ($urandom % 4) == 0 ? 16'($urandom % 64) : ADDR_STICKY,
+            $urandom, BITS'($urandom & $urandom), "random");
+    check(both > RANDOM_CYCLES / 20, "clears and events met in the random cycles");
+
+    $display("%0d checks, %0d failed, %0d cycles with an event and its clear", checks, failures, both);
+    if (failures == 0)
+      $display("BENCH PASS");
+    else begin
+      $display("BENCH FAIL");
+      $error("%0d register checks failed", failures);
+    end
+    $finish;
+  end
+
+endmodule
