diff -ru a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -59,7 +59,7 @@
   localparam logic [8:0]  CODE_BASE = 9'h002;
   localparam logic [8:0]  CIR_LAST = 9'd507;
 
-  localparam logic [31:0] ID_WORD = {16'h50AC, 8'h02, 4'h0, 4'(SAMPLE_W)};
+  localparam logic [31:0] ID_WORD = {16'h50AC, 8'h03, 4'h0, 4'(SAMPLE_W)};
 
   // Address decode
   logic is_ctrl;
@@ -149,6 +149,21 @@
     end
   end
 
+  // EVENT_NEW sets at the edge that loads the event word and raises evt_valid, so that a
+  // read that finds it set finds the new word in EVENT. A write of 1 to bit 5 clears it.
+  logic event_new_flag;
+  logic clear_event_new;
+
+  assign clear_event_new = write && is_status && cmd_wdata[5];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      event_new_flag <= 1'b0;
+    end else begin
+      event_new_flag <= event_raise || (event_new_flag && !clear_event_new);
+    end
+  end
+
   // Counters
   logic [31:0] accepted_count;
   logic [15:0] window_count;
@@ -338,8 +353,8 @@
   always_comb begin
     read_word = {32{read_select[ADDR_ID]}} & ID_WORD;
     read_word |= {32{read_select[ADDR_CTRL]}} & {29'd0, single, 2'b00};
-    read_word |= {32{read_select[ADDR_STATUS]}} & {window_count, 11'd0, noise_valid, rejected_flag,
-                                                   input_lost_flag, overrun_flag, running};
+    read_word |= {32{read_select[ADDR_STATUS]}} & {window_count, 10'd0, event_new_flag, noise_valid,
+                                                   rejected_flag, input_lost_flag, overrun_flag, running};
     read_word |= {32{read_select[ADDR_WIN_LEN]}} & {26'd0, win_len};
     read_word |= {32{read_select[ADDR_THR_MIN]}} & {16'd0, thr_min};
     read_word |= {32{read_select[ADDR_THR_SCALE]}} & {24'd0, thr_scale};
