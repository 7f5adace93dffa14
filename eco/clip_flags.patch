diff -ruN a/rtl/dpd.sv b/rtl/dpd.sv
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
 
diff -ruN a/rtl/dpd_branch.sv b/rtl/dpd_branch.sv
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
@@ -65,19 +66,32 @@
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
+      result_clip <= clips(sum_re) || clips(sum_im);
     end
   end
 
+  // clip of a valid sample, in the cycle before it reaches the output registers
+  assign clip = valid_pipe[4] && result_clip;
+
   // F15 output registers
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ruN a/rtl/dpd_control.sv b/rtl/dpd_control.sv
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
diff -ruN a/rtl/dpd_reader.sv b/rtl/dpd_reader.sv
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
diff -ruN a/rtl/dpd_registers.sv b/rtl/dpd_registers.sv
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
