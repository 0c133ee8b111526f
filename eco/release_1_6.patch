Release 1.6 on release 1.5's sources: the core takes the FIFO's synchronized ADC level one
clk_core cycle late, so that an input loss never falls in the cycle of an accept, and the
testbench's sweep of rst_adc_n across a window's last beat. make metal-source applies it
after release_1_5.patch to a copy of release 1.4's sources. Written with diff -u from the
sources after that patch and this checkout's folded sources.

--- a/rtl/sample_fifo.sv
+++ b/rtl/sample_fifo.sv
@@ -137,6 +137,7 @@
   logic [3:0] write_gray_synced;
   logic       overrun_toggle_synced;
   logic       overrun_toggle_seen;
+  logic       adc_ready_held;
   logic       pop;
 
   // Starts as not ready, so the core sees no input loss when both sides leave reset together
@@ -171,7 +172,10 @@
     .q     (overrun_toggle_synced)
   );
 
-  assign adc_reset_seen = !adc_ready;
+  // The core takes the level one cycle late, beside rd_valid. An accept is the pop of the
+  // cycle before, which needs the level up, so the level is never seen falling in the cycle of
+  // an accept, and the word popped last before it falls is accepted ahead of the input loss.
+  assign adc_reset_seen = !adc_ready_held;
   assign pop = adc_ready && read_gray != write_gray_synced;
   assign read_pointer_next = read_pointer + 4'd1;
 
@@ -184,16 +188,18 @@
     end
   end
 
-  // Pop, overrun edge and flush
+  // Pop, held level, overrun edge and flush
   always_ff @(posedge rd_clk or negedge rd_rst_n) begin
     if (!rd_rst_n) begin
       read_pointer <= '0;
       read_gray <= '0;
       rd_valid <= 1'b0;
+      adc_ready_held <= 1'b0;
       overrun_toggle_seen <= 1'b0;
       overrun <= 1'b0;
     end else begin
       rd_valid <= pop;
+      adc_ready_held <= adc_ready;
       overrun_toggle_seen <= overrun_toggle_synced;
       overrun <= adc_ready && overrun_toggle_synced != overrun_toggle_seen;
       if (!adc_ready) begin
--- a/rtl/acq_seq.sv
+++ b/rtl/acq_seq.sv
@@ -49,7 +49,8 @@
   logic first_symbol;
   logic last_symbol;
 
-  // An accept that meets a STOP or an input loss counts as after it
+  // An accept that meets a STOP counts as after it. The FIFO shows the input loss one cycle
+  // after the last accept, never in the same cycle; the term on input_loss only keeps that order.
   assign input_loss = adc_reset_seen && !adc_reset_prev;
   assign active = phase != PHASE_IDLE;
   assign counted = accept && active && !stop && !input_loss;
--- a/tb/tb_messina_pac.sv
+++ b/tb/tb_messina_pac.sv
@@ -1567,6 +1567,84 @@
                              completions, stopped_first), errors_before);
     endtask
 
+    // rst_adc_n swept across a window's last beat: a window whose every beat ACCEPTED counted
+    // completes with its event, and one that lost its last beat to the flush is abandoned
+    task test_loss_race();
+      int errors_before;
+      int start_sample;
+      int completions;
+      int abandons;
+      int counted;
+      real delay_ns;
+      realtime last_sample;
+      logic [31:0] accepted;
+      logic [31:0] status;
+      pac_model start_state;
+      pac_model completed;
+      errors_before = error_count;
+      completions = 0;
+      abandons = 0;
+      for (int step = 0; step < 24; step++) begin
+        random_setup(2);
+        write_both(ADDR_THR_MIN, 50);
+        write_both(ADDR_STATUS, 32'd1 << STATUS_EVENT_NEW);
+        start_quiet(1'b1);
+        feed_model = 1'b0;
+        start_state = model.copy();
+        mark_events();
+        start_sample = sample_time.size();
+        offer_channel(0, CODE_LENGTH * 3);
+        wait (beat_queue.size() == 0);
+        @(posedge clk_adc);
+        last_sample = $realtime;
+        delay_ns = 6.0 + 2.0 * real'(step) + real'(random_range(0, 99)) * 0.02;
+        #(delay_ns);
+        if (sample_time.size() != start_sample + CODE_LENGTH * 3 || sample_time[sample_time.size() - 1] != last_sample)
+          fail("the window's last beat was not sampled when expected");
+        pulse_resets(1'b0, 1'b1, 1'b0);
+        stop_traffic();
+        settle_events();
+
+        completed = start_state.copy();
+        for (int k = start_sample; k < start_sample + CODE_LENGTH * 3; k++)
+          completed.push_beat(sample_i[k], sample_q[k], k);
+        reg_read(ADDR_ACCEPTED, accepted);
+        counted = int'(accepted - start_state.accepted);
+        reg_read(ADDR_STATUS, status);
+        if (int'(status[31:16]) == (completed.windows & 'hFFFF)) begin
+          if (counted != CODE_LENGTH * 3)
+            fail($sformatf("input loss %0.1f ns after the last beat: the window completed, but ACCEPTED counted %0d of its %0d beats",
+                           delay_ns, counted, CODE_LENGTH * 3));
+          model = completed;
+          model.input_loss();
+          model.noise_valid = status[STATUS_NOISE_VALID];
+          completions++;
+        end
+        else begin
+          if (counted >= CODE_LENGTH * 3)
+            fail($sformatf("input loss %0.1f ns after the last beat: ACCEPTED counted all %0d beats of the window, but it was abandoned",
+                           delay_ns, counted));
+          model = start_state.copy();
+          for (int k = start_sample; k < start_sample + counted && k < start_sample + CODE_LENGTH * 3 - 1; k++)
+            model.push_beat(sample_i[k], sample_q[k], k);
+          model.accepted = start_state.accepted + 32'(counted);
+          model.input_loss();
+          abandons++;
+        end
+        compare_events("input loss at a window's last beat");
+        compare_read(ADDR_STATUS, status, model.status_word(), "input loss at a window's last beat", '1);
+        if (model.running)
+          stop_acquisition("input loss at a window's last beat");
+        check_results("input loss at a window's last beat");
+        expect_model(ADDR_ACCEPTED, "input loss at a window's last beat");
+        clear_flags();
+      end
+      if (completions == 0 || abandons == 0)
+        fail("the sweep did not meet both a completed and an abandoned window");
+      report_check($sformatf("input loss as a window's last beat is accepted (%0d of 24 completed)", completions),
+                   errors_before);
+    endtask
+
     task test_windows();
       check_register_map();
       test_continuous_refusals();
@@ -1575,6 +1653,7 @@
       test_long_window();
       test_full_readback();
       test_stop_race();
+      test_loss_race();
     endtask
 
     // Resets against chain A and the FIFO
