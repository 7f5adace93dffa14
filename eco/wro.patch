diff -ruN a/model/dpd_model_pkg.sv b/model/dpd_model_pkg.sv
--- a/model/dpd_model_pkg.sv
+++ b/model/dpd_model_pkg.sv
@@ -56,6 +56,7 @@
     // register map
     localparam logic [15:0] ADDR_ID = 16'h0000;
     localparam logic [15:0] ADDR_PARAMS = 16'h0001;
+    localparam logic [15:0] ADDR_STATE = 16'h0002;
     localparam logic [15:0] ADDR_STICKY = 16'h0003;
     localparam logic [15:0] ADDR_BP_GS = 16'h0010;
     localparam logic [15:0] ADDR_BP_IDX = 16'h0020;
@@ -69,6 +70,7 @@
     localparam logic [15:0] ADDR_TABLE = 16'h1000;
     localparam logic [15:0] ADDR_COEF = 16'h2000;
     localparam logic [15:0] ID_VALUE = 16'h4450;
+    localparam logic [15:0] ID_REVISION = 16'h0001;
 
     // registers
     logic [31:0] bp_gs[2][8];
@@ -101,6 +103,9 @@
     bit clip[2];
     logic [1:0] clipped;
 
+    // WRO, STICKY bit 7: a word written to ID, PARAMS or STATE
+    bit read_only_written;
+
     // forward history, index 0 is the newest sample
     int drive_i_history[2][2];
     int drive_q_history[2][2];
@@ -160,6 +165,7 @@
       mu_shift = '0;
       last_range = 1'b0;
       clipped = '0;
+      read_only_written = 1'b0;
       burst_start();
     endfunction
 
@@ -183,9 +189,12 @@
         rls_delta = data[23:0];
       else if (addr == ADDR_MU_SHIFT)
         mu_shift = data[2:0];
-      else if (addr == ADDR_STICKY)
+      else if (addr <= ADDR_STATE)
+        read_only_written = 1'b1;
+      else if (addr == ADDR_STICKY) begin
         clipped &= ~data[6:5];
-      else if (addr >= ADDR_TABLE && int'(addr) < int'(ADDR_TABLE) + 64 * TABLES)
+        read_only_written &= !data[7];
+      end else if (addr >= ADDR_TABLE && int'(addr) < int'(ADDR_TABLE) + 64 * TABLES)
         table_entry[(addr - ADDR_TABLE) / 64][addr[5:0]] = data[27:0];
       else if (addr >= ADDR_COEF && int'(addr) < int'(ADDR_COEF) + 2 * NCOEF) begin
         if (addr[0])
@@ -198,7 +207,7 @@
     function logic [31:0] reg_read(input logic [15:0] addr);
       logic signed [23:0] part;
       if (addr == ADDR_ID)
-        return {16'h0, ID_VALUE};
+        return {ID_REVISION, ID_VALUE};
       if (addr == ADDR_PARAMS)
         return {16'h0, 8'(FWD_LATENCY), 8'(TERMS)};
       if (addr >= ADDR_BP_GS && addr < ADDR_BP_GS + 16)
@@ -220,7 +229,7 @@
       if (addr == ADDR_MU_SHIFT)
         return {29'h0, mu_shift};
       if (addr == ADDR_STICKY)
-        return {25'h0, clipped, 5'h0};
+        return {24'h0, read_only_written, clipped, 5'h0};
       if (addr >= ADDR_TABLE && int'(addr) < int'(ADDR_TABLE) + 64 * TABLES)
         return {4'h0, table_entry[(addr - ADDR_TABLE) / 64][addr[5:0]]};
       if (addr >= ADDR_COEF && int'(addr) < int'(ADDR_COEF) + 2 * NCOEF) begin
diff -ruN a/rtl/dpd_control.sv b/rtl/dpd_control.sv
--- a/rtl/dpd_control.sv
+++ b/rtl/dpd_control.sv
@@ -545,7 +545,7 @@
 
   // READ engine
   logic [6:0]          state_flags;
-  logic [6:0]          sticky;
+  logic [7:0]          sticky;
   logic                reader_table_read;
   logic [SEL_BITS-1:0] reader_table_sel;
   logic [5:0]          reader_table_addr;
diff -ruN a/rtl/dpd_pkg.sv b/rtl/dpd_pkg.sv
--- a/rtl/dpd_pkg.sv
+++ b/rtl/dpd_pkg.sv
@@ -65,6 +65,7 @@
   localparam logic [15:0] ADDR_TABLE = 16'h1000;
   localparam logic [15:0] ADDR_COEF = 16'h2000;
   localparam logic [15:0] ID_VALUE = 16'h4450;
+  localparam logic [15:0] ID_REVISION = 16'h0001;
 
   localparam int STATUS_DEPTH = 16;
 
diff -ruN a/rtl/dpd_reader.sv b/rtl/dpd_reader.sv
--- a/rtl/dpd_reader.sv
+++ b/rtl/dpd_reader.sv
@@ -20,7 +20,7 @@
   input  logic                      start_table_busy,
   input  logic                      start_coef_busy,
   input  logic [6:0]                start_state,
-  input  logic [6:0]                start_sticky,
+  input  logic [7:0]                start_sticky,
   input  logic                      table_held,
   input  logic                      coef_held,
   output logic [15:0]               reg_addr,
@@ -71,7 +71,7 @@
   logic        job_coef_busy [JOBS];
   logic [1:0]  job_class [JOBS];
   logic [6:0]  job_state [JOBS];
-  logic [6:0]  job_sticky [JOBS];
+  logic [7:0]  job_sticky [JOBS];
   logic [1:0]  job_count;
 
   // head of the queue
@@ -102,7 +102,7 @@
   logic        next_coef_busy [JOBS];
   logic [1:0]  next_class [JOBS];
   logic [6:0]  next_state [JOBS];
-  logic [6:0]  next_sticky [JOBS];
+  logic [7:0]  next_sticky [JOBS];
   logic [1:0]  next_count;
   logic [15:0] step_addr;
   logic        pop;
@@ -197,7 +197,7 @@
   always_comb begin
     case (job_addr[0])
       ADDR_STATE: reg_value = {25'h0, job_state[0]};
-      ADDR_STICKY: reg_value = {25'h0, job_sticky[0]};
+      ADDR_STICKY: reg_value = {24'h0, job_sticky[0]};
       default: reg_value = reg_data;
     endcase
   end
diff -ruN a/rtl/dpd_registers.sv b/rtl/dpd_registers.sv
--- a/rtl/dpd_registers.sv
+++ b/rtl/dpd_registers.sv
@@ -9,7 +9,7 @@
   input  logic [15:0]   write_addr,
   input  logic [31:0]   write_data,
   input  logic [6:0]    sticky_set,
-  output logic [6:0]    sticky,
+  output logic [7:0]    sticky,
   input  logic [15:0]   read_addr,
   output logic [31:0]   read_data,
   output logic [15:0]   bp_gain [2][8],
@@ -30,10 +30,12 @@
   logic write_gs;
   logic write_idx;
   logic write_sticky;
+  logic write_read_only;
 
   assign write_gs = write_en && write_addr[15:4] == ADDR_BP_GS[15:4];
   assign write_idx = write_en && write_addr[15:4] == ADDR_BP_IDX[15:4];
   assign write_sticky = write_en && write_addr == ADDR_STICKY;
+  assign write_read_only = write_en && write_addr[15:2] == 14'd0 && write_addr[1:0] != 2'd3;
 
   // breakpoints
   always_ff @(posedge clk) begin
@@ -86,15 +88,15 @@
 
   // sticky bits
   // An event in the same cycle as a clear wins, so no event is lost.
-  logic [6:0] sticky_clear;
+  logic [7:0] sticky_clear;
 
-  assign sticky_clear = write_sticky ? write_data[6:0] : 7'b0;
+  assign sticky_clear = write_sticky ? write_data[7:0] : 8'b0;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       sticky <= '0;
     end else begin
-      sticky <= (sticky & ~sticky_clear) | sticky_set;
+      sticky <= (sticky & ~sticky_clear) | {write_read_only, sticky_set};
     end
   end
 
@@ -106,7 +108,7 @@
   always_comb begin
     read_data = '0;
     case (read_addr)
-      ADDR_ID: read_data = {16'h0, ID_VALUE};
+      ADDR_ID: read_data = {ID_REVISION, ID_VALUE};
       ADDR_PARAMS: read_data = {16'h0, PARAMS_VALUE};
       ADDR_CAP_LEN: read_data = {23'h0, cap_len};
       ADDR_CAP_DELAY: read_data = {22'h0, cap_delay};
diff -ruN a/tb/dpd_tb_pkg.sv b/tb/dpd_tb_pkg.sv
--- a/tb/dpd_tb_pkg.sv
+++ b/tb/dpd_tb_pkg.sv
@@ -53,7 +53,8 @@
   localparam int STICKY_WREFUSED = 4;
   localparam int STICKY_CLIP_MAIN = 5;
   localparam int STICKY_CLIP_PEAK = 6;
-  localparam int STICKY_BITS = 7;
+  localparam int STICKY_WRO = 7;
+  localparam int STICKY_BITS = 8;
 
   // addresses
   localparam int A_ID = 'h0000;
@@ -559,12 +560,14 @@
 
     // The READ sees STICKY as it stands in cycle h + 1, with the clip of the output shown then.
     function void sticky_word(int h, output logic [31:0] value, output logic [31:0] mask);
-      value = {25'd0, sticky};
-      mask = {25'd0, ~sticky_unknown};
+      value = {24'd0, sticky};
+      mask = {24'd0, ~sticky_unknown};
       if (expect_clip.exists(h + 1))
         value[STICKY_CLIP_PEAK:STICKY_CLIP_MAIN] |= expect_clip[h + 1];
       if (value[STICKY_CLIP_PEAK:STICKY_CLIP_MAIN] != model.clipped)
         fail($sformatf("clip bits %b at a READ, the model's %b", value[STICKY_CLIP_PEAK:STICKY_CLIP_MAIN], model.clipped));
+      if (value[STICKY_WRO] != model.read_only_written)
+        fail($sformatf("WRO %b at a READ, the model's %b", value[STICKY_WRO], model.read_only_written));
       if (h <= badpkt_from + FEW)
         mask[STICKY_BADPKT] = 0;
       if (adp_busy && adp_cmd == OP_SOLVE)
@@ -629,8 +632,14 @@
       bit refused;
       what = $sformatf("WRITE of %04h", addr);
       refused = 0;
-      if (addr == A_STATE)
+
+      // Words to ID, PARAMS and STATE are ignored, and each of them sets WRO.
+      if (addr <= A_STATE) begin
+        note($sformatf("%s sets WRO", what));
+        sticky[STICKY_WRO] = 1;
+        model.reg_write(16'(addr), data);
         return;
+      end
       if (addr == A_STICKY) begin
         sticky &= ~data[STICKY_BITS-1:0];
         sticky_unknown &= ~data[STICKY_BITS-1:0];
diff -ruN a/tb/dpd_tests_pkg.sv b/tb/dpd_tests_pkg.sv
--- a/tb/dpd_tests_pkg.sv
+++ b/tb/dpd_tests_pkg.sv
@@ -406,8 +406,19 @@
       idle(GAP_LIMIT + 1);
       rst_level = 1;
       idle(5);
-      read_regs(A_ID, 4);
-      wait_idle(200);
+      check_id(4, "READ after the first reset");
+    endtask
+
+    // A READ from ID. ID must show the metal revision in its first word, whatever the model says.
+    task check_id(int count, string what);
+      int header;
+      read_regs(A_ID, count);
+      header = sb.cycle - 1;
+      wait_idle(300);
+      if (!sb.read_first.exists(header))
+        sb.fail($sformatf("%s: no reply to the READ of ID in cycle %0d", what, header));
+      else if (sb.read_first[header] !== 32'h0001_4450)
+        sb.fail($sformatf("%s: ID read %h, expected 00014450", what, sb.read_first[header]));
     endtask
 
     // configuration
@@ -729,6 +740,7 @@
 
     task test_reset_burst();
       logic [31:0] coef[$];
+      int ignored;
       start();
       configure();
       clear_and_fill();
@@ -940,6 +952,35 @@
       idle(GAP_LIMIT + 1);
       read_regs(A_STICKY, 1);
       require(sb.framed && sb.sticky == 0, "STICKY read after reset in a clipping burst");
+      wait_idle(300);
+
+      // Reset of one cycle inside a long WRITE from PARAMS that has set WRO, and the READ of ID to
+      // STICKY in the first cycle that can take a header.
+      send_header(OP_WRITE, 40, A_PARAMS);
+      repeat (3)
+        send_data(32'h0);
+      require(sb.sticky[STICKY_WRO] && sb.pstate == P_PACKET, "WRITE from PARAMS in flight");
+      idle(GAP_LIMIT - 5);
+      pulse_reset(1, NOTHING);
+      idle(5);
+      check_id(4, "READ right after a reset inside a WRITE from PARAMS");
+      require(sb.framed && sb.sticky == 0, "STICKY read right after a reset inside a WRITE");
+
+      // The same with the source sending WRITEs to PARAMS through the reset and after it. The
+      // reset falls on a data word, and the words before it up to the reset's fifth cycle are taken.
+      ignored = sb.ignored_words;
+      for (int k = 0; k < 8; k++) begin
+        send_header(OP_WRITE, 1, A_PARAMS);
+        rst_level = k != 3;
+        send_data(32'(k));
+        rst_level = 1;
+      end
+      require(!sb.framed && sb.ignored_words > ignored, "WRITEs to PARAMS ignored after reset");
+      idle(GAP_LIMIT + 1);
+      check_id(4, "READ after a reset among WRITEs to PARAMS");
+      require(sb.framed && sb.sticky == 0, "STICKY read after a reset among WRITEs to PARAMS");
+      write_reg(A_STATE, 32'h0);
+      read_wro(1, "WRO set by the first write to STATE after reset");
       finish();
     endtask
 
@@ -1079,6 +1120,18 @@
       require(sb.cap_valid, "capture of 128 pairs");
       command(OP_ADAPT);
       require(sb.adp_busy && sb.adapt_rows == 126, "long ADAPT");
+
+      // With no capture armed the capture settings are still taken, while a breakpoint index is not.
+      write_reg(A_STICKY, 32'h10);
+      write_reg(A_CAP_DELAY, sb.model.reg_read(16'(A_CAP_DELAY)) + 1);
+      read_regs(A_CAP_LEN, 3);
+      read_regs(A_STICKY, 1);
+      require(!sb.sticky[STICKY_WREFUSED], "capture setting written while ADAPT runs");
+      write_reg(A_CAP_DELAY, sb.model.reg_read(16'(A_CAP_DELAY)) - 1);
+      write_reg(A_BP_IDX + 3, ~sb.model.reg_read(16'(A_BP_IDX + 3)) & 32'h3f);
+      read_regs(A_BP_IDX, 4);
+      read_regs(A_STICKY, 1);
+      require(sb.sticky[STICKY_WREFUSED], "breakpoint index refused while ADAPT runs");
       command(OP_SOLVE);
       command(OP_FILL);
       command(OP_CAPTURE);
@@ -1607,10 +1660,111 @@
       wait_idle(300);
     endtask
 
+    // STICKY alone, and WRO as the case leaves it
+    task read_wro(bit wro, string what);
+      read_regs(A_STICKY, 1);
+      require(sb.sticky[STICKY_WRO] == wro, what);
+    endtask
+
+    // A READ of STICKY with a WRITE right behind it, which must not reach the reply
+    task read_wro_ahead(int target, logic [31:0] data, bit wro, string what);
+      int header;
+      read_regs(A_STICKY, 1);
+      header = sb.cycle - 1;
+      idle(1);
+      write_reg(target, data);
+      read_regs(A_STICKY, 1);
+      wait_idle(300);
+      if (!sb.read_first.exists(header) || sb.read_first[header][STICKY_WRO] !== wro)
+        sb.fail($sformatf("%s: the READ in cycle %0d did not report WRO %b", what, header, wro));
+    endtask
+
+    // WRO cases, each from a known STICKY. Every READ here follows the data word before it after
+    // one idle cycle, the earliest header that the framing allows.
+    task read_only_cases();
+      int unlisted[6] = '{'h0004, 'h000f, 'h0037, 'h0fff, 'h3000, 'hffff};
+      int writable[9] = '{A_BP_GS + 5, A_BP_IDX + 9, A_CAP_LEN, A_CAP_DELAY, A_OBS_GAIN, A_RLS_DELTA, A_MU_SHIFT,
+                          A_TABLE + 77, A_COEF + 3};
+      wait_idle(300);
+      check_id(1, "READ of ID alone");
+      write_reg(A_STICKY, 32'hff);
+      read_wro(0, "WRO clear before the read-only cases");
+
+      // Each of ID, PARAMS and STATE alone. The READ right behind the word sees WRO, and ID,
+      // PARAMS and STATE read as before.
+      for (int a = A_ID; a <= A_STATE; a++) begin
+        write_reg(a, a == A_ID ? 32'h0 : rand32());
+        read_wro(1, $sformatf("WRO set by a write to %04h", a));
+        check_id(4, $sformatf("READ after a write to %04h", a));
+        write_reg(A_STICKY, 32'h80);
+        read_wro(0, $sformatf("WRO cleared after a write to %04h", a));
+      end
+
+      // nothing else sets it: STICKY itself with bit 7 low, unlisted and writable addresses
+      write_reg(A_STICKY, 32'h7f);
+      write_reg(A_STICKY, 32'hffff_ff7f);
+      read_wro(0, "WRO kept clear by writes to STICKY");
+      foreach (unlisted[k]) begin
+        write_reg(unlisted[k], rand32());
+        read_wro(0, $sformatf("WRO kept clear by a write to %04h", unlisted[k]));
+      end
+      foreach (writable[k]) begin
+        write_reg(writable[k], sb.model.reg_read(16'(writable[k])));
+        read_wro(0, $sformatf("WRO kept clear by a write to %04h", writable[k]));
+      end
+      read_range(A_BP_GS, 16);
+      read_range(A_CAP_LEN, 7);
+      wait_idle(300);
+
+      // one WRITE over ID to STICKY: the fourth word clears what the first three set
+      write_regs(A_ID, {32'h0, 32'h0, 32'h0, 32'h80});
+      read_wro(0, "WRO after a WRITE from ID ending in a clear");
+      write_regs(A_ID, {32'h0, 32'h0, 32'h0, 32'h0});
+      read_wro(1, "WRO after a WRITE from ID ending in 0");
+
+      // write 1 to clear, alone and with the other bits
+      write_reg(A_STICKY, 32'h0);
+      write_reg(A_STICKY, 32'h7f);
+      write_reg(A_STICKY, 32'hffff_ff7f);
+      read_wro(1, "WRO kept by writes of 0 to bit 7");
+      wait_room(1);
+      send_header(9, 0, 0);
+      wait_idle(300);
+      write_reg(A_PARAMS, 32'h0);
+      write_reg(A_STICKY, 32'h80);
+      read_regs(A_STICKY, 1);
+      require(!sb.sticky[STICKY_WRO] && sb.sticky[STICKY_BADPKT], "WRO cleared alone");
+      write_reg(A_STATE, 32'h0);
+      write_reg(A_STICKY, 32'h84);
+      read_regs(A_STICKY, 1);
+      require(sb.sticky == 0, "WRO cleared with BADPKT");
+      write_reg(A_ID, 32'h0);
+      write_reg(A_STICKY, 32'hffff_ffff);
+      read_wro(0, "WRO cleared by a write of all ones");
+
+      // A WRITE from 0xFFFF wraps to ID with its second word.
+      write_regs('hffff, {32'h0, 32'h0});
+      read_wro(1, "WRO set by a WRITE wrapping from FFFF to ID");
+      write_regs('hfffe, {32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h80});
+      read_wro(0, "WRO cleared by a WRITE wrapping from FFFE to STICKY");
+
+      // A READ reports WRO as at its header, whatever a WRITE right behind it does.
+      write_reg(A_PARAMS, 32'h0);
+      read_wro_ahead(A_STICKY, 32'h80, 1, "clear behind a READ");
+      require(!sb.sticky[STICKY_WRO], "WRO cleared behind a READ");
+      read_wro_ahead(A_STATE, 32'h0, 0, "write to STATE behind a READ");
+      require(sb.sticky[STICKY_WRO], "WRO set behind a READ");
+      read_then_write('hfffd, 7, 0, A_STICKY, {32'h80});
+      read_then_write(A_ID, 4, 0, A_ID, {32'h0});
+      write_reg(A_STICKY, 32'h80);
+      read_wro(0, "WRO clear after the read-only cases");
+    endtask
+
     task test_status();
       start();
       configure();
       clear_and_fill();
+      read_only_cases();
 
       // back to back with ready high, then toggling
       for (int k = 0; k < 6; k++)
@@ -1985,7 +2139,7 @@
         3: addr = A_TABLE + below(TABLE_WORDS);
         4: addr = A_COEF + below(COEF_WORDS);
         5: addr = A_STICKY;
-        6: addr = below(64);
+        6: addr = below(2) != 0 ? below(4) : below(64);
         default: addr = below(65536);
       endcase
       count = (below(8) == 0) ? 30 + below(40) : 1 + below(4);
diff -ruN a/tests/model_check_tb.sv b/tests/model_check_tb.sv
--- a/tests/model_check_tb.sv
+++ b/tests/model_check_tb.sv
@@ -86,13 +86,31 @@
   // register file
   task automatic test_registers();
     logic [31:0] value;
+    logic [15:0] unlisted[6] = '{16'h0003, 16'h0004, 16'h000f, 16'h0037, 16'h0fff, 16'hffff};
     model.reset();
-    check(model.reg_read(16'h0000) == 32'h4450, "ID");
+    check(model.reg_read(16'h0000) == 32'h0001_4450, "ID with metal revision 1");
     check(model.reg_read(16'h0001) == {16'h0, 8'(FWD_LATENCY), 8'(TERMS)}, "PARAMS");
-    model.reg_write(16'h0000, 32'hffff_ffff);
-    check(model.reg_read(16'h0000) == 32'h4450, "ID is read only");
     check(model.reg_read(16'h0002) == 0 && model.reg_read(16'h0003) == 0, "STATE and STICKY read zero");
 
+    // WRO: every word to ID, PARAMS or STATE sets STICKY bit 7, and nothing else does
+    for (int a = 0; a < 3; a++) begin
+      model.reg_write(16'(a), 32'hffff_ffff);
+      check(model.reg_read(16'h0000) == 32'h0001_4450 && model.reg_read(16'h0001) == {16'h0, 8'(FWD_LATENCY), 8'(TERMS)},
+            $sformatf("ID and PARAMS kept by a write to %04h", a));
+      check(model.reg_read(16'h0003) == 32'h80, $sformatf("WRO set by a write to %04h", a));
+      model.reg_write(16'h0003, 32'hffff_ff7f);
+      check(model.reg_read(16'h0003) == 32'h80, "WRO kept by a write of 0 to bit 7");
+      model.reg_write(16'h0003, 32'h80);
+      check(model.reg_read(16'h0003) == 0, "WRO cleared by a write of 1");
+    end
+    foreach (unlisted[k]) begin
+      model.reg_write(unlisted[k], 32'hffff_ffff);
+      check(model.reg_read(16'h0003) == 0, $sformatf("WRO not set by a write to %04h", unlisted[k]));
+    end
+    model.reg_write(16'h0000, 32'h0);
+    model.reset();
+    check(model.reg_read(16'h0003) == 0, "WRO cleared by reset");
+
     model.reg_write(16'h0017, 32'hdead_beef);
     check(model.reg_read(16'h0017) == 32'hdead_beef, "BP_GS");
     model.reg_write(16'h002f, 32'hffff_ffff);
diff -ruN a/tests/unit/registers_tb.sv b/tests/unit/registers_tb.sv
--- a/tests/unit/registers_tb.sv
+++ b/tests/unit/registers_tb.sv
@@ -4,7 +4,9 @@
 module registers_tb;
   import dpd_pkg::*;
 
-  localparam int BITS = 7;
+  localparam int BITS = 8;
+  localparam int EVENTS = 7;
+  localparam int WRO = 7;
   localparam int RANDOM_CYCLES = 20000;
 
   logic             clk = 1'b0;
@@ -12,7 +14,7 @@
   logic             write_en = 1'b0;
   logic [15:0]      write_addr = '0;
   logic [31:0]      write_data = '0;
-  logic [BITS-1:0]  sticky_set = '0;
+  logic [EVENTS-1:0] sticky_set = '0;
   logic [BITS-1:0]  sticky;
   logic [15:0]      read_addr = '0;
   logic [31:0]      read_data;
@@ -31,6 +33,7 @@
   int               failures = 0;
   int               checks = 0;
   int               both = 0;
+  logic [15:0]      unlisted[7] = '{16'h0003, 16'h0004, 16'h000f, 16'h0037, 16'h0fff, 16'h3000, 16'hffff};
 
   always #407 clk = ~clk;
 
@@ -66,20 +69,23 @@
   endfunction
 
   // One cycle: inputs driven after the falling edge, the result checked after the next one.
+  // A write to ID, PARAMS or STATE is the event of WRO, so WRO never meets its own clear.
   task automatic cycle(input bit reset, input bit write, input logic [15:0] addr, input logic [31:0] data,
-                       input logic [BITS-1:0] set, input string what);
+                       input logic [EVENTS-1:0] set, input string what);
     logic [BITS-1:0] clear;
+    logic [BITS-1:0] events;
     rst = reset;
     write_en = write;
     write_addr = addr;
     write_data = data;
     sticky_set = set;
     clear = (write && addr == ADDR_STICKY) ? data[BITS-1:0] : '0;
+    events = {write && addr <= ADDR_STATE, set};
     if (reset)
       expected = '0;
     else
-      expected = (expected & ~clear) | set;
-    if (!reset && |(clear & set))
+      expected = (expected & ~clear) | events;
+    if (!reset && |(clear & events))
       both++;
     @(negedge clk);
     check(sticky === expected, $sformatf("%s: STICKY %b, expected %b", what, sticky, expected));
@@ -90,29 +96,60 @@
     cycle(1'b1, 1'b0, '0, '0, '0, "reset");
 
     // each bit: set, cleared with an event in the same cycle, cleared alone
-    for (int b = 0; b < BITS; b++) begin
-      cycle(1'b0, 1'b0, '0, '0, BITS'(1) << b, $sformatf("bit %0d set", b));
+    for (int b = 0; b < EVENTS; b++) begin
+      cycle(1'b0, 1'b0, '0, '0, EVENTS'(1) << b, $sformatf("bit %0d set", b));
       cycle(1'b0, 1'b1, ADDR_STICKY, 32'h0, '0, $sformatf("bit %0d after writing 0", b));
       cycle(1'b0, 1'b1, ADDR_STICKY, ~(32'h1 << b), '0, $sformatf("bit %0d after clearing the others", b));
       cycle(1'b0, 1'b1, ADDR_STATE, 32'hffff_ffff, '0, $sformatf("bit %0d after a write to STATE", b));
-      cycle(1'b0, 1'b1, ADDR_STICKY, 32'h1 << b, BITS'(1) << b, $sformatf("bit %0d cleared and set together", b));
+      cycle(1'b0, 1'b1, ADDR_STICKY, 32'h1 << b, EVENTS'(1) << b, $sformatf("bit %0d cleared and set together", b));
       check(sticky[b] === 1'b1, $sformatf("bit %0d: the event wins over the clear", b));
       cycle(1'b0, 1'b1, ADDR_STICKY, 32'h1 << b, '0, $sformatf("bit %0d cleared", b));
       check(sticky[b] === 1'b0, $sformatf("bit %0d: cleared by a write of 1", b));
-      cycle(1'b0, 1'b1, ADDR_STICKY, 32'h1 << b, BITS'(1) << b, $sformatf("bit %0d set while clear", b));
+      cycle(1'b0, 1'b1, ADDR_STICKY, 32'h1 << b, EVENTS'(1) << b, $sformatf("bit %0d set while clear", b));
       cycle(1'b0, 1'b0, '0, '0, '0, $sformatf("bit %0d held", b));
     end
 
+    // WRO: set by each read-only address, by nothing else, and cleared only by a 1 in bit 7
+    for (int a = 0; a < 3; a++) begin
+      cycle(1'b0, 1'b1, 16'(a), $urandom, '0, $sformatf("write to %04h", a));
+      check(sticky[WRO] === 1'b1, $sformatf("WRO set by a write to %04h", a));
+      cycle(1'b0, 1'b1, ADDR_STICKY, 32'hffff_ff7f, '1, "WRO with the others cleared and set");
+      cycle(1'b0, 1'b1, ADDR_STICKY, 32'h0, '0, "WRO after writing 0");
+      check(sticky[WRO] === 1'b1, "WRO kept by writes of 0 to bit 7");
+      cycle(1'b0, 1'b1, ADDR_STICKY, 32'h80, '1, "WRO cleared with events on the others");
+      check(sticky === 8'h7f, "WRO cleared and the others set in one cycle");
+      cycle(1'b0, 1'b1, ADDR_STICKY, 32'h7f, '0, "the others cleared");
+      cycle(1'b0, 1'b1, 16'(a), 32'h0, '0, $sformatf("write to %04h again", a));
+      cycle(1'b0, 1'b1, ADDR_STICKY, 32'h80, '0, "WRO cleared alone");
+      check(sticky === '0, "WRO cleared by a write of 1");
+    end
+    foreach (unlisted[k]) begin
+      cycle(1'b0, 1'b1, unlisted[k], 32'hffff_ff7f, '0, $sformatf("write to %04h", unlisted[k]));
+      check(sticky[WRO] === 1'b0, $sformatf("WRO kept clear by a write to %04h", unlisted[k]));
+    end
+    cycle(1'b0, 1'b0, ADDR_ID, 32'hffff_ffff, '0, "ID with no write enable");
+    check(sticky[WRO] === 1'b0, "WRO needs the write enable");
+
+    // read port
+    read_addr = ADDR_ID;
+    #1;
+    check(read_data === 32'h0001_4450, $sformatf("ID read %h, expected 00014450", read_data));
+    read_addr = ADDR_PARAMS;
+    #1;
+    check(read_data === {16'h0, 8'(FWD_LATENCY), 8'(TERMS)}, $sformatf("PARAMS read %h", read_data));
+
     // every bit set, then reset with events and a clear in its cycle
-    cycle(1'b0, 1'b0, '0, '0, '1, "all set");
-    cycle(1'b1, 1'b1, ADDR_STICKY, 32'h0, '1, "reset with events");
+    cycle(1'b0, 1'b1, ADDR_PARAMS, 32'h0, '1, "all set");
+    check(sticky === '1, "every bit set");
+    cycle(1'b1, 1'b1, ADDR_STATE, 32'h0, '1, "reset with events");
     check(sticky === '0, "reset clears every bit");
     cycle(1'b0, 1'b0, '0, '0, '0, "after reset");
 
     // random events, clears, other writes and resets
     for (int n = 0; n < RANDOM_CYCLES; n++)
-      cycle(($urandom % 64) == 0, ($urandom % 3) == 0, ($urandom % 4) == 0 ? 16'($urandom % 64) : ADDR_STICKY,
-            $urandom, BITS'($urandom & $urandom), "random");
+      cycle(($urandom % 64) == 0, ($urandom % 3) == 0,
+            ($urandom % 4) == 0 ? 16'($urandom % 64) : ($urandom % 3) == 0 ? 16'($urandom % 4) : ADDR_STICKY,
+            $urandom, EVENTS'($urandom & $urandom), "random");
     check(both > RANDOM_CYCLES / 20, "clears and events met in the random cycles");
 
     $display("%0d checks, %0d failed, %0d cycles with an event and its clear", checks, failures, both);
