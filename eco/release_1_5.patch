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
diff -ru a/model/pac_model_pkg.sv b/model/pac_model_pkg.sv
--- a/model/pac_model_pkg.sv
+++ b/model/pac_model_pkg.sv
@@ -5,7 +5,7 @@
   localparam int LAG_COUNT = 508;
   localparam int LANE_COUNT = 4;
   localparam int SUM_LIMIT = 32767;
-  localparam bit [7:0] REVISION = 8'h02;
+  localparam bit [7:0] REVISION = 8'h03;
 
   // Register map
   localparam bit [11:0] ADDR_ID = 12'h000;
@@ -33,6 +33,7 @@
   localparam int STATUS_INPUT_LOST = 2;
   localparam int STATUS_REJECTED = 3;
   localparam int STATUS_NOISE_VALID = 4;
+  localparam int STATUS_EVENT_NEW = 5;
 
   // Rounding half up, then symmetric saturation
   function automatic int requantize(int value, int sample_width);
@@ -108,6 +109,7 @@
     bit overrun;
     bit input_lost;
     bit rejected;
+    bit event_new;
     int noise;
     bit noise_valid;
     int windows;
@@ -176,6 +178,7 @@
       twin.overrun = overrun;
       twin.input_lost = input_lost;
       twin.rejected = rejected;
+      twin.event_new = event_new;
       twin.noise = noise;
       twin.noise_valid = noise_valid;
       twin.windows = windows;
@@ -223,6 +226,7 @@
       overrun = 0;
       input_lost = 0;
       rejected = 0;
+      event_new = 0;
       noise = 0;
       noise_valid = 0;
       windows = 0;
@@ -277,6 +281,8 @@
           input_lost = 0;
         if (data[STATUS_REJECTED])
           rejected = 0;
+        if (data[STATUS_EVENT_NEW])
+          event_new = 0;
       end
       else if (address == ADDR_WIN_LEN) begin
         if (running || data[5:0] < 2 || data[5:0] > 32)
@@ -333,6 +339,7 @@
       word[STATUS_INPUT_LOST] = input_lost;
       word[STATUS_REJECTED] = rejected;
       word[STATUS_NOISE_VALID] = noise_valid;
+      word[STATUS_EVENT_NEW] = event_new;
       word[31:16] = 16'(windows);
       return word;
     endfunction
@@ -509,6 +516,7 @@
           end
         end
         event_word = event_word_of(first_path, peak, peak_magnitude);
+        event_new = 1;
         events.push_back(event_word);
         event_tags.push_back(beat_tag);
         event_times.push_back(accepted);
diff -ru a/tb/tb_messina_pac.sv b/tb/tb_messina_pac.sv
--- a/tb/tb_messina_pac.sv
+++ b/tb/tb_messina_pac.sv
@@ -10,6 +10,7 @@
   localparam int EVENT_DEADLINE_CYCLES = 200;
   localparam int ACCEPT_LATENCY_CYCLES = 16;
   localparam longint SAMPLE_MASK = (64'd1 << 34) - 1;
+  localparam int RACE_WINDOWS = 48;
 
   // Ports
   logic clk_core = 1'b0;
@@ -165,6 +166,7 @@
 
   realtime last_core_rise = 0.0;
   realtime last_adc_rise = 0.0;
+  realtime last_reg_rise = 0.0;
 
   always @(posedge clk_core)
     last_core_rise = $realtime;
@@ -172,6 +174,9 @@
   always @(posedge clk_adc)
     last_adc_rise = $realtime;
 
+  always @(posedge clk_reg)
+    last_reg_rise = $realtime;
+
   // Chain A driver and the log of every beat that the block sampled
 
   typedef struct packed {
@@ -271,6 +276,22 @@
     end
   end
 
+  // Latest clear of STATUS.EVENT_NEW as seen from the ports: the request and acknowledge
+  // of a write of 1 to bit 5, or the assertion and release of rst_core_n
+  realtime flag_clear_raise = 0.0;
+  realtime flag_clear_ack = 0.0;
+  bit flag_clear_known = 1'b1;
+  realtime core_reset_time = 0.0;
+
+  always @(negedge rst_core_n)
+    core_reset_time = $realtime;
+
+  always @(posedge rst_core_n) begin
+    flag_clear_raise = core_reset_time;
+    flag_clear_ack = $realtime;
+    flag_clear_known = 1'b1;
+  end
+
   // Register port master and acknowledge monitor
 
   bit reg_busy = 1'b0;
@@ -403,6 +424,10 @@
   // Test procedures. They sit in a class, whose methods the simulator compiles once each.
   class pac_tests;
 
+    // Request and acknowledge times of the latest transfer
+    realtime request_raised = 0.0;
+    realtime request_acknowledged = 0.0;
+
     task reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output bit done, input bit immediate = 1'b0);
       wait (!reg_busy);
@@ -415,9 +440,66 @@
       wait (port_completions == port_requests);
       read_data = port_reply;
       done = port_done;
+      request_raised = request_raise_time;
+      request_acknowledged = last_ack_time;
+      if (write && address == ADDR_STATUS && data[STATUS_EVENT_NEW])
+        note_flag_clear(done);
       reg_busy = 1'b0;
     endtask
 
+    // A clear that rst_reg_n dropped may still execute in the core, so until the next
+    // acknowledged clear the flag may read 0 after any event
+    function void note_flag_clear(bit done);
+      if (done) begin
+        flag_clear_raise = request_raised > core_reset_time ? request_raised : core_reset_time;
+        flag_clear_ack = request_acknowledged;
+        flag_clear_known = 1'b1;
+      end
+      else
+        flag_clear_known = 1'b0;
+    endfunction
+
+    // EVENT_NEW of every acknowledged STATUS read against evt_valid. An event between the
+    // latest clear's acknowledge and the read's request must show. With no event between the
+    // clear's request and the read's acknowledge, the flag must read 0. Anything else is a race
+    // whose outcome is free.
+    int flag_reads_set = 0;
+    int flag_reads_clear = 0;
+    int flag_reads_free = 0;
+
+    function void check_event_flag(logic [31:0] status);
+      bit must_set;
+      bit may_set;
+      must_set = 1'b0;
+      may_set = 1'b0;
+      if (core_reset_time > request_raised && core_reset_time < request_acknowledged) begin
+        flag_reads_free++;
+        return;
+      end
+      // The monitor sees evt_valid one edge after the edge that raised it and set the flag
+      for (int k = dut_events.size() - 1; k >= 0 && dut_event_times[k] > flag_clear_raise; k--) begin
+        realtime set_time;
+        set_time = dut_event_times[k] - core_period_ns;
+        if (set_time < request_acknowledged)
+          may_set = 1'b1;
+        if (set_time > flag_clear_ack && set_time < request_raised)
+          must_set = 1'b1;
+      end
+      if (must_set) begin
+        flag_reads_set++;
+        if (status[STATUS_EVENT_NEW] !== 1'b1)
+          fail($sformatf("STATUS reads 0x%08h: EVENT_NEW is 0 after an event that came after its last clear",
+                         status));
+      end
+      else if (!may_set && flag_clear_known) begin
+        flag_reads_clear++;
+        if (status[STATUS_EVENT_NEW] !== 1'b0)
+          fail($sformatf("STATUS reads 0x%08h: EVENT_NEW is 1 with no event since its last clear", status));
+      end
+      else
+        flag_reads_free++;
+    endfunction
+
     function void check_reply(bit write, logic [11:0] address, logic [31:0] reply, bit done);
       if (!done)
         fail($sformatf("%s of 0x%03h not acknowledged", transfer_name(write), address));
@@ -440,6 +522,8 @@
       check_reply(1'b0, address, data, done);
       if (address == ADDR_EVENT && done && model != null)
         model.read_event(data);
+      if (address == ADDR_STATUS && done)
+        check_event_flag(data);
     endtask
 
     // Write the block and the model alike
@@ -735,12 +819,21 @@
 
     bit time_checks = 1'b1;
 
+    // The read that returned RUNNING = 0, and whether an earlier read after the call had
+    // found RUNNING high and EVENT_NEW low
+    logic [31:0] stopped_status = '0;
+    bit stopping_seen_clear = 1'b0;
+
     task wait_stopped(string label);
       logic [31:0] status;
+      stopping_seen_clear = 1'b0;
       for (int attempt = 0; attempt < 200; attempt++) begin
         reg_read(ADDR_STATUS, status);
+        stopped_status = status;
         if (!status[STATUS_RUNNING])
           return;
+        if (!status[STATUS_EVENT_NEW])
+          stopping_seen_clear = 1'b1;
       end
       fail($sformatf("%s: RUNNING stays high", label));
     endtask
@@ -763,6 +856,8 @@
       wait_traffic_done();
       wait_stopped(label);
       compare_events(label);
+      compare_read(ADDR_STATUS, stopped_status, model.status_word(), $sformatf("%s, read that found RUNNING = 0", label),
+                   '1);
     endtask
 
     task stop_acquisition(string label);
@@ -1415,13 +1510,18 @@
       int start_sample;
       int completions;
       logic [31:0] status;
+      int stopped_first;
+      int events_before;
+      realtime stop_acknowledged;
       pac_model start_state;
       pac_model completed;
       errors_before = error_count;
       completions = 0;
+      stopped_first = 0;
       for (int step = 0; step < 12; step++) begin
         random_setup(2);
         write_both(ADDR_THR_MIN, 50);
+        write_both(ADDR_STATUS, 32'd1 << STATUS_EVENT_NEW);
         start_quiet(1'b0);
         feed_model = 1'b0;
         start_state = model.copy();
@@ -1429,7 +1529,9 @@
         start_sample = sample_time.size();
         offer_channel(0, CODE_LENGTH * 3 + 60);
         wait (beat_queue.size() <= 68 - step);
+        events_before = dut_events.size();
         reg_write(ADDR_CTRL, 32'd1 << CTRL_STOP);
+        stop_acknowledged = request_acknowledged;
         wait_stopped("STOP as a window completes");
         stop_traffic();
         settle_events();
@@ -1447,10 +1549,22 @@
         void'(model.host_write(ADDR_CTRL, 32'd1 << CTRL_STOP));
         model.accepted = start_state.accepted + 32'(sample_time.size() - start_sample);
         compare_events("STOP as a window completes");
+
+        // RUNNING falls after the last window's event has set EVENT_NEW. The STOP executed
+        // before the event if its acknowledge came first, or if a later read still found
+        // the flag clear.
+        compare_read(ADDR_STATUS, stopped_status, model.status_word(), "STOP as a window completes, read that found RUNNING = 0",
+                     '1);
+        if (dut_events.size() > events_before
+            && (dut_event_times[events_before] > stop_acknowledged || stopping_seen_clear))
+          stopped_first++;
         check_results("STOP as a window completes");
         expect_model(ADDR_ACCEPTED, "STOP as a window completes");
       end
-      report_check($sformatf("STOP as a window completes (%0d of 12 completed)", completions), errors_before);
+      if (stopped_first == 0)
+        fail("no STOP executed between a window's last beat and its event");
+      report_check($sformatf("STOP as a window completes (%0d of 12 completed, %0d of them with the STOP before the event)",
+                             completions, stopped_first), errors_before);
     endtask
 
     task test_windows();
@@ -2093,10 +2207,13 @@
               delay_ns = real'(step) * reg_period_ns / 2.0 + real'(random_range(0, 99)) * 0.05;
             port_reset_case(request_kind_t'(kind), reset_kind, delay_ns);
           end
+          // The model does not follow the background's events, so EVENT_NEW is cleared in both
           if (kind == int'(REQUEST_CIR) && model.running) begin
             stop_acquisition("background");
             stop_traffic();
+            settle_events();
             clear_flags();
+            write_both(ADDR_STATUS, 32'd1 << STATUS_EVENT_NEW);
           end
         end
 
@@ -2183,6 +2300,41 @@
       clear_flags();
     endtask
 
+    // In scan mode the reset synchronizers are bypassed, so chain B leaves rst_adc_n at the
+    // first clk_adc edge after the release, where it is otherwise the third. One simulator
+    // applies a bypassed release that no clock edge follows only at the next edge, so the
+    // output is judged after edge 3, where the synchronizer would still hold it at 0.
+    // scan_mode changes only while the synchronizer's output and its bypass agree.
+    task release_adc_scan_mode(real fraction);
+      logic [48:0] expected;
+      stop_traffic();
+      @(posedge clk_adc);
+      #2;
+      scan_mode = 1'b1;
+      rst_adc_n = 1'b0;
+      repeat (5)
+        @(posedge clk_adc);
+      #(fraction * adc_period_ns);
+      rst_adc_n = 1'b1;
+      model.input_loss();
+      expected = '0;
+      for (int edge_number = 1; edge_number <= 3; edge_number++) begin
+        @(posedge clk_adc);
+        #1;
+        if (edge_number == 1 && rxb_out !== '0)
+          fail($sformatf("rst_adc_n released in scan mode: rxb_out is 0x%013h after edge 1, expected 0", rxb_out));
+        if (edge_number == 2)
+          expected = rxb_sampled_1;
+        if (edge_number == 3 && rxb_out !== expected)
+          fail($sformatf("rst_adc_n released in scan mode: rxb_out is 0x%013h after edge 3, expected rxb_in of edge 2, 0x%013h",
+                         rxb_out, expected));
+      end
+      repeat (4)
+        @(posedge clk_adc);
+      scan_mode = 1'b0;
+      clear_flags();
+    endtask
+
     // The core leaves reset at clk_core edge 3, and chain A beats sampled after that edge
     // are all taken. The release is placed so that this edge is at least 1 ns from every
     // clk_adc edge, which puts a clk_adc edge between it and each of its neighbours.
@@ -2284,6 +2436,11 @@
       report_check("rst_adc_n release: chain A from clk_adc edge 3, chain B from edge 4", errors_before);
 
       errors_before = error_count;
+      release_adc_scan_mode(0.4);
+      expect_model(ADDR_STATUS, "flags after the rst_adc_n release in scan mode", 32'h0000_FFFF);
+      report_check("rst_adc_n release in scan mode: chain B passes before clk_adc edge 3", errors_before);
+
+      errors_before = error_count;
       foreach (release_fractions[k])
         release_core(release_fractions[k]);
       report_check("rst_core_n release: core from clk_core edge 3", errors_before);
@@ -2852,6 +3009,348 @@
       test_start_in_traffic();
     endtask
 
+    // EVENT_NEW
+
+    task flag_window(string label, int first_lag, int peak_lag);
+      set_two_paths(first_lag, peak_lag);
+      run_single_window(label);
+      if (!model.last_had_event)
+        fail($sformatf("%s: the model raised no event", label));
+    endtask
+
+    task test_flag_basics();
+      int errors_before;
+      logic [31:0] data;
+      logic [11:0] others [$];
+
+      errors_before = error_count;
+      expect_model(ADDR_ID, "ID of release 1.5");
+      report_check($sformatf("ID revision 0x%02h", REVISION), errors_before);
+
+      // Set by an event, kept by reads
+      errors_before = error_count;
+      write_both(ADDR_STATUS, 32'd1 << STATUS_EVENT_NEW);
+      expect_model(ADDR_STATUS, "EVENT_NEW cleared before the first event");
+      set_event_setup(2);
+      flag_window("first event", 120, 131);
+      expect_model(ADDR_STATUS, "EVENT_NEW after an event");
+      expect_model(ADDR_STATUS, "EVENT_NEW read twice");
+      expect_model(ADDR_EVENT, "EVENT with EVENT_NEW set");
+      expect_model(ADDR_STATUS, "EVENT_NEW after a read of EVENT");
+      report_check("EVENT_NEW set by an event, by the read that finds RUNNING = 0, and kept by reads", errors_before);
+
+      // Writes that must leave it set: 0 in bit 5, and bit 5 at every other register and at
+      // every address one bit away from STATUS
+      errors_before = error_count;
+      write_both(ADDR_STATUS, 32'hFFFF_FFDF);
+      expect_model(ADDR_STATUS, "write of 0 to bit 5 and 1 to every other bit");
+      write_both(ADDR_STATUS, 0);
+      expect_model(ADDR_STATUS, "write of 0 to STATUS");
+      for (int address = 0; address <= ADDR_CODE + 7; address++)
+        if (address != ADDR_STATUS)
+          others.push_back(12'(address));
+      for (int bit_number = 5; bit_number < 12; bit_number++)
+        others.push_back(ADDR_STATUS ^ (12'd1 << bit_number));
+      foreach (others[n]) begin
+        if (others[n] == ADDR_CTRL || (others[n] >= ADDR_WIN_LEN && others[n] <= ADDR_FP_SPAN)
+            || (others[n] >= ADDR_CODE && others[n] < ADDR_CODE + 8))
+          data = 32'd1 << STATUS_EVENT_NEW;
+        else
+          data = 32'hFFFF_FFFF;
+        write_both(others[n], data);
+        expect_model(ADDR_STATUS, $sformatf("EVENT_NEW after a write of 0x%08h to 0x%03h", data, others[n]));
+      end
+      report_check("EVENT_NEW kept through writes of 0 to bit 5 and writes of other addresses", errors_before);
+
+      // Write one to clear, and set again by the next event
+      errors_before = error_count;
+      write_both(ADDR_STATUS, 32'd1 << STATUS_EVENT_NEW);
+      expect_model(ADDR_STATUS, "EVENT_NEW cleared");
+      expect_model(ADDR_EVENT, "EVENT after EVENT_NEW is cleared");
+      write_both(ADDR_STATUS, 32'd1 << STATUS_EVENT_NEW);
+      expect_model(ADDR_STATUS, "EVENT_NEW cleared twice");
+      set_event_setup(2);
+      flag_window("event after a clear", 300, 306);
+      expect_model(ADDR_STATUS, "EVENT_NEW set again");
+      write_both(ADDR_STATUS, 32'hFFFF_FFFF);
+      expect_model(ADDR_STATUS, "write of all ones to STATUS");
+      report_check("EVENT_NEW cleared by a write of 1 to bit 5", errors_before);
+
+      errors_before = error_count;
+      paths.delete();
+      run_single_window("window without an event");
+      if (model.last_had_event)
+        fail("the model raised an event in a window of zeros");
+      expect_model(ADDR_STATUS, "EVENT_NEW after a window without an event");
+      expect_model(ADDR_MISSED, "window without an event");
+      report_check("a window without an event leaves EVENT_NEW clear", errors_before);
+
+      // Continuous windows, cleared after each event
+      errors_before = error_count;
+      mark_events();
+      start_quiet(1'b0);
+      offer_moving_path(5);
+      for (int window = 0; window < 5; window++) begin
+        wait_new_events(window + 1, "continuous windows");
+        expect_model(ADDR_STATUS, $sformatf("EVENT_NEW after event %0d of continuous windows", window), 32'h0000_FFFF);
+        write_both(ADDR_STATUS, 32'd1 << STATUS_EVENT_NEW);
+        expect_model(ADDR_STATUS, $sformatf("EVENT_NEW cleared after event %0d", window), 32'h0000_FFFF);
+      end
+      wait (beat_queue.size() == 0);
+      stop_acquisition("continuous windows");
+      settle_events();
+      compare_events("continuous windows");
+      check_results("continuous windows");
+      report_check("EVENT_NEW set by every event of continuous windows", errors_before);
+    endtask
+
+    // The first request after each reset reads the flag
+    task expect_status_after_reset(string label, input logic [31:0] mask = '1);
+      logic [31:0] value;
+      reg_read(ADDR_STATUS, value, 1'b1);
+      compare_read(ADDR_STATUS, value, model.status_word(), label, mask);
+    endtask
+
+    task test_flag_resets();
+      int errors_before;
+      logic [31:0] value;
+
+      // Stopped, with the flag set
+      errors_before = error_count;
+      set_event_setup(2);
+      flag_window("event before the resets", 60, 64);
+      pulse_resets(1'b0, 1'b0, 1'b1);
+      expect_status_after_reset("EVENT_NEW after rst_reg_n");
+      pulse_resets(1'b0, 1'b1, 1'b0);
+      model.input_loss();
+      expect_status_after_reset("EVENT_NEW after rst_adc_n");
+      clear_flags();
+      expect_model(ADDR_STATUS, "EVENT_NEW after the other flags are cleared");
+
+      // In traffic, inside the window after an event
+      mark_events();
+      start_quiet(1'b0);
+      offer_moving_path(2);
+      wait_new_events(1, "event before the resets in traffic");
+      wait_samples(sample_time.size() + 60);
+      pulse_resets(1'b0, 1'b0, 1'b1);
+      expect_status_after_reset("EVENT_NEW after rst_reg_n in traffic", 32'h0000_FFFF);
+      feed_model = 1'b0;
+      pulse_resets(1'b0, 1'b1, 1'b0);
+      model.input_loss();
+      expect_status_after_reset("EVENT_NEW after rst_adc_n in traffic", 32'h0000_FFFF);
+      stop_traffic();
+      stop_acquisition("resets in traffic");
+      settle_events();
+      compare_events("resets in traffic");
+      reg_read(ADDR_ACCEPTED, value);
+      model.recount(value, model.events.size());
+      feed_model = 1'b1;
+      check_results("resets in traffic");
+      clear_flags();
+      report_check("rst_reg_n and rst_adc_n leave EVENT_NEW set", errors_before);
+
+      // rst_core_n in traffic, with the flag set by the window before
+      errors_before = error_count;
+      mark_events();
+      start_quiet(1'b0);
+      offer_moving_path(2);
+      wait_new_events(1, "event before rst_core_n in traffic");
+      wait_samples(sample_time.size() + 60);
+      feed_model = 1'b0;
+      model.core_reset();
+      pulse_resets(1'b1, 1'b0, 1'b0);
+      expect_status_after_reset("EVENT_NEW after rst_core_n in traffic");
+      expect_model(ADDR_EVENT, "EVENT after rst_core_n");
+      stop_traffic();
+      settle_events();
+      compare_events("rst_core_n in traffic");
+      reg_read(ADDR_ACCEPTED, value);
+      model.accepted = value;
+      feed_model = 1'b1;
+      set_event_setup(2);
+      flag_window("first event after rst_core_n", 200, 207);
+      expect_model(ADDR_STATUS, "EVENT_NEW set by the first event after rst_core_n");
+      report_check("rst_core_n in traffic clears EVENT_NEW and the next event sets it", errors_before);
+
+      errors_before = error_count;
+      write_both(ADDR_STATUS, 32'd1 << STATUS_EVENT_NEW);
+      pulse_resets(1'b0, 1'b1, 1'b1);
+      model.input_loss();
+      expect_status_after_reset("EVENT_NEW clear after rst_adc_n and rst_reg_n");
+      clear_flags();
+      report_check("rst_reg_n and rst_adc_n leave EVENT_NEW clear", errors_before);
+    endtask
+
+    // Requests raised in every clk_core cycle around an event. clk_reg is locked to three
+    // clk_core periods, so the number of clk_core cycles from a request to the event decides
+    // its outcome, which changes once, from the event first to the request first.
+    int race_first [3];
+    int race_late [3];
+    string race_name [3] = '{"STATUS read", "EVENT read", "write of 1 to EVENT_NEW"};
+
+    function bit race_closed(int kind);
+      return race_late[kind] == race_first[kind] + 1;
+    endfunction
+
+    // A first guess of 8 cycles, steps of 6 until both outcomes are seen, then halving
+    function int race_target(int kind);
+      if (race_first[kind] < -900 && race_late[kind] > 900)
+        return 8;
+      if (race_first[kind] < -900)
+        return race_late[kind] - 6;
+      if (race_late[kind] > 900)
+        return race_first[kind] + 6;
+      return (race_first[kind] + race_late[kind] + 1) / 2;
+    endfunction
+
+    function void race_record(int kind, int cycles, bit event_first);
+      if (event_first && cycles >= race_late[kind])
+        fail($sformatf("%s raised %0d cycles before an event found the event first, one raised %0d cycles before did not",
+                       race_name[kind], cycles, race_late[kind]));
+      else if (!event_first && cycles <= race_first[kind])
+        fail($sformatf("%s raised %0d cycles before an event came first, one raised %0d cycles before found the event",
+                       race_name[kind], cycles, race_first[kind]));
+      else if (event_first && cycles > race_first[kind])
+        race_first[kind] = cycles;
+      else if (!event_first && cycles < race_late[kind])
+        race_late[kind] = cycles;
+    endfunction
+
+    task test_flag_race();
+      int errors_before;
+      int bubbles [RACE_WINDOWS];
+      int kind;
+      int cycles;
+      int seen;
+      realtime previous_event;
+      realtime predicted;
+      realtime raise_edge;
+      logic [31:0] old_word;
+      logic [31:0] new_word;
+      logic [31:0] value;
+      bit event_first;
+      beat_t idle;
+
+      errors_before = error_count;
+
+      // No bound found yet
+      foreach (race_first[k]) begin
+        race_first[k] = -1000;
+        race_late[k] = 1000;
+      end
+      set_event_setup(2);
+      lock_reg_clock();
+      mark_events();
+      start_quiet(1'b0);
+
+      // Windows of two symbols whose path moves, each after up to three idle beats, so that
+      // the event falls in any clk_core cycle of a clk_reg cycle
+      idle.valid = 1'b0;
+      idle.i = '0;
+      idle.q = '0;
+      offer_channel(0, CODE_LENGTH);
+      for (int window = 0; window < RACE_WINDOWS; window++) begin
+        bubbles[window] = random_range(0, 3);
+        repeat (bubbles[window])
+          beat_queue.push_back(idle);
+        paths.delete();
+        add_path((window * 83 + 17) % LAG_COUNT, gain(7), gain(-5));
+        offer_channel(CODE_LENGTH + 2 * CODE_LENGTH * window, 2 * CODE_LENGTH);
+      end
+
+      wait_new_events(1, "first window of the race");
+      previous_event = dut_event_times[dut_events.size() - 1];
+      for (int window = 1; window < RACE_WINDOWS; window++) begin
+        if (race_closed(0) && race_closed(1) && race_closed(2))
+          break;
+        kind = window % 3;
+        while (race_closed(kind))
+          kind = (kind + 1) % 3;
+        seen = dut_events.size();
+        old_word = dut_events[seen - 1];
+        if (kind == 0)
+          write_both(ADDR_STATUS, 32'd1 << STATUS_EVENT_NEW);
+
+        // The event follows the previous one by the window's beats and idle beats. The
+        // request rises 1 ns after the last clk_reg edge at least the target's cycles before.
+        predicted = previous_event + real'(2 * CODE_LENGTH + bubbles[window]) * adc_period_ns;
+        raise_edge = last_reg_rise + $floor((predicted - real'(race_target(kind)) * core_period_ns - 1.0 - last_reg_rise)
+                                            / reg_period_ns) * reg_period_ns;
+        if (raise_edge - reg_period_ns / 2.0 <= $realtime) begin
+          fail($sformatf("race window %0d: no time left to place the request", window));
+          break;
+        end
+        #(raise_edge - reg_period_ns / 2.0 - $realtime);
+        if (kind == 2)
+          reg_write(ADDR_STATUS, 32'd1 << STATUS_EVENT_NEW);
+        else
+          reg_read(kind == 0 ? ADDR_STATUS : ADDR_EVENT, value);
+        wait_new_events(seen - dut_event_mark + 1, "race");
+        if (dut_events.size() <= seen)
+          break;
+        new_word = dut_events[seen];
+        previous_event = dut_event_times[seen];
+        cycles = int'($floor((previous_event - request_raised) / core_period_ns));
+
+        case (kind)
+          0: begin
+            event_first = value[STATUS_EVENT_NEW];
+            reg_read(ADDR_STATUS, value);
+            if (value[STATUS_EVENT_NEW] !== 1'b1)
+              fail("EVENT_NEW reads 0 in the read after one that met an event");
+          end
+          1: begin
+            if (value !== old_word && value !== new_word)
+              fail($sformatf("EVENT read as an event is raised returns %s, neither %s nor %s", event_text(value),
+                             event_text(old_word), event_text(new_word)));
+            event_first = value === new_word;
+          end
+          default: begin
+            reg_read(ADDR_STATUS, value);
+            event_first = !value[STATUS_EVENT_NEW];
+            model.event_new = value[STATUS_EVENT_NEW];
+          end
+        endcase
+        if (verbose)
+          $display("%0.1f ns: race window %0d, %s %0d cycles before the event, event first %0d", $realtime, window,
+                   race_name[kind], cycles, event_first);
+        race_record(kind, cycles, event_first);
+      end
+
+      stop_traffic();
+      stop_acquisition("race");
+      settle_events();
+      compare_events("race");
+      free_reg_clock();
+
+      for (int k = 0; k < 3; k++)
+        if (!race_closed(k))
+          fail($sformatf("%s: the cycle where the event stops coming first was not found (%0d and %0d)", race_name[k],
+                         race_first[k], race_late[k]));
+        else
+          $display("%s raised up to %0d clk_core cycles before an event finds the event first", race_name[k],
+                   race_first[k]);
+      if (race_first[0] != race_first[1])
+        fail($sformatf("a STATUS read finds EVENT_NEW set up to %0d cycles before the event, an EVENT read finds the new word up to %0d",
+                       race_first[0], race_first[1]));
+
+      // A write executes in the command's first cycle, in which a read takes its select, and
+      // the read returns the registers as that cycle's edge leaves them. A clear raised as
+      // many cycles before the event as the last read that finds the event therefore meets
+      // the event in one cycle, and the flag must stay set.
+      if (race_first[2] != race_first[1] - 1)
+        fail($sformatf("clears raised up to %0d cycles before an event come after it, expected up to %0d, one cycle less than reads",
+                       race_first[2], race_first[1] - 1));
+      report_check("STATUS read, EVENT read and EVENT_NEW clear in each clk_core cycle of an event", errors_before);
+    endtask
+
+    task test_event_new();
+      test_flag_basics();
+      test_flag_resets();
+      test_flag_race();
+    endtask
+
   endclass
 
   pac_tests tests;
@@ -2892,9 +3391,14 @@
         tests.test_release_edges();
       end
       "chain_b_overrun": tests.test_chain_b_overrun();
-      "event_time": tests.test_event_time();
+      "event_time": begin
+        tests.test_event_time();
+        tests.test_event_new();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    $display("STATUS reads checked against evt_valid: %0d with EVENT_NEW set, %0d clear, %0d free",
+             tests.flag_reads_set, tests.flag_reads_clear, tests.flag_reads_free);
     finish_bench();
   end
 
diff -ru a/tests/event_time/event_time_wrap_tb.sv b/tests/event_time/event_time_wrap_tb.sv
--- a/tests/event_time/event_time_wrap_tb.sv
+++ b/tests/event_time/event_time_wrap_tb.sv
@@ -293,7 +293,7 @@
     reg_read(ADDR_ID, id);
     sample_width = int'(id[3:0]);
     level_limit = (1 << (sample_width - 1)) - 1;
-    if (id[31:8] !== 24'h50AC02 || sample_width < 3 || sample_width > 5)
+    if (id[31:8] !== {16'h50AC, REVISION} || sample_width < 3 || sample_width > 5)
       fail($sformatf("ID is 0x%08h", id));
 
     // Two continuous windows of 2 symbols: the first ends as ACCEPTED wraps to 0
@@ -327,7 +327,7 @@
     check_window("window across the wrap", start, 4, 0, 0, 1'b0, '0, sample[0]);
     wait_quiet();
     reg_read(ADDR_STATUS, value);
-    if (value[0] !== 1'b0 || value[31:16] !== 16'd1)
+    if (value[0] !== 1'b0 || value[STATUS_EVENT_NEW] !== 1'b1 || value[31:16] !== 16'd1)
       fail($sformatf("STATUS is 0x%08h after the single window", value));
 
     if (error_count != 0) begin
diff -ru a/tests/xcheck/xcheck_tb.sv b/tests/xcheck/xcheck_tb.sv
--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -188,8 +188,8 @@
     end else if ($isunknown(id_word)) begin
       $display("ID read returned %h", id_word);
       errors++;
-    end else if (id_word[31:8] !== 24'h50AC02 || id_word[7:4] !== 4'h0 || id_word[3:0] < 3 || id_word[3:0] > 5) begin
-      $display("ID read returned %h, expected 50ac020w with w from 3 to 5", id_word);
+    end else if (id_word[31:8] !== 24'h50AC03 || id_word[7:4] !== 4'h0 || id_word[3:0] < 3 || id_word[3:0] > 5) begin
+      $display("ID read returned %h, expected 50ac030w with w from 3 to 5", id_word);
       errors++;
     end
     repeat (TAIL_CYCLES) @(posedge clk_reg);
