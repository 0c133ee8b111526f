diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -43,7 +43,8 @@
       "+test=search",
       "+test=resets",
       "+test=resets +seed=2",
-      "+test=chain_b_overrun"
+      "+test=chain_b_overrun",
+      "+test=event_time"
     ]
   },
   "spec": "doc/spec.rst",
diff -ruN a/model/pac_model_pkg.sv b/model/pac_model_pkg.sv
--- a/model/pac_model_pkg.sv
+++ b/model/pac_model_pkg.sv
@@ -5,6 +5,7 @@
   localparam int LAG_COUNT = 508;
   localparam int LANE_COUNT = 4;
   localparam int SUM_LIMIT = 32767;
+  localparam bit [7:0] REVISION = 8'h02;
 
   // Register map
   localparam bit [11:0] ADDR_ID = 12'h000;
@@ -19,6 +20,7 @@
   localparam bit [11:0] ADDR_THRESHOLD = 12'h009;
   localparam bit [11:0] ADDR_ACCEPTED = 12'h00A;
   localparam bit [11:0] ADDR_MISSED = 12'h00B;
+  localparam bit [11:0] ADDR_EVENT_TIME = 12'h00C;
   localparam bit [11:0] ADDR_CODE = 12'h010;
   localparam bit [11:0] ADDR_CIR = 12'h200;
 
@@ -135,11 +137,19 @@
     int last_noise;
     bit last_had_event;
 
-    // Events in order, each with the tag of the beat that completed its window
+    // Events in order, each with the tag of the beat that completed its window and its time
     bit [31:0] events [$];
     int event_tags [$];
+    bit [31:0] event_times [$];
     int beat_tag;
 
+    // Event time: the event that EVENT holds and the one kept by the latest read of EVENT,
+    // as indices into events, -1 for none
+    int current_event;
+    int kept_event;
+    bit time_kept;
+    int first_since_reset;
+
     function new(int width);
       sample_width = width;
       beat_tag = -1;
@@ -188,7 +198,12 @@
       twin.last_had_event = last_had_event;
       twin.events = events;
       twin.event_tags = event_tags;
+      twin.event_times = event_times;
       twin.beat_tag = beat_tag;
+      twin.current_event = current_event;
+      twin.kept_event = kept_event;
+      twin.time_kept = time_kept;
+      twin.first_since_reset = first_since_reset;
       return twin;
     endfunction
 
@@ -217,6 +232,10 @@
       fill_count = 0;
       window_beat = 0;
       cir_valid = 0;
+      current_event = -1;
+      kept_event = -1;
+      time_kept = 0;
+      first_since_reset = events.size();
     endfunction
 
     function void input_loss();
@@ -322,10 +341,53 @@
       return {16'(cir_q[lag]), 16'(cir_i[lag])};
     endfunction
 
+    // Event time
+
+    function bit [31:0] time_of(int index);
+      if (index < 0)
+        return '0;
+      return event_times[index];
+    endfunction
+
+    function bit [31:0] event_time();
+      if (time_kept)
+        return time_of(kept_event);
+      return time_of(current_event);
+    endfunction
+
+    // A read of EVENT keeps the time of the word that it returned. The read can meet an
+    // event being raised and return the word before it, so the latest event with that word
+    // since the previous read or the core reset is taken. A word of 0 with no such event
+    // is the block's state before its first event.
+    function void read_event(bit [31:0] word);
+      int oldest;
+      bit found;
+      oldest = kept_event > first_since_reset ? kept_event : first_since_reset;
+      found = 0;
+      for (int k = current_event; k >= oldest && !found; k--)
+        if (events[k] == word) begin
+          kept_event = k;
+          found = 1;
+        end
+      if (!found)
+        kept_event = word == '0 ? -1 : current_event;
+      time_kept = 1;
+    endfunction
+
+    // ACCEPTED as read from the block, where the model counted beats that the block dropped.
+    // The dropped beats all came before the events from first_event on, so their times move too.
+    function void recount(bit [31:0] actual, int first_event);
+      bit [31:0] excess;
+      excess = accepted - actual;
+      for (int k = first_event; k < event_times.size(); k++)
+        event_times[k] -= excess;
+      accepted = actual;
+    endfunction
+
     // Expected read data of every address
     function bit [31:0] host_read(bit [11:0] address);
       case (address)
-        ADDR_ID: return {16'h50AC, 8'h01, 4'h0, 4'(sample_width)};
+        ADDR_ID: return {16'h50AC, REVISION, 4'h0, 4'(sample_width)};
         ADDR_CTRL: return {29'b0, single, 2'b00};
         ADDR_STATUS: return status_word();
         ADDR_WIN_LEN: return 32'(win_len);
@@ -337,6 +399,7 @@
         ADDR_THRESHOLD: return 32'(threshold());
         ADDR_ACCEPTED: return accepted;
         ADDR_MISSED: return 32'(missed & 'hFFFF);
+        ADDR_EVENT_TIME: return event_time();
         default: begin
           if (address >= ADDR_CODE && address < ADDR_CODE + 8)
             return code_word[address - ADDR_CODE];
@@ -448,6 +511,8 @@
         event_word = event_word_of(first_path, peak, peak_magnitude);
         events.push_back(event_word);
         event_tags.push_back(beat_tag);
+        event_times.push_back(accepted);
+        current_event = events.size() - 1;
       end
       else
         missed++;
diff -ruN a/rtl/acq_seq.sv b/rtl/acq_seq.sv
--- a/rtl/acq_seq.sv
+++ b/rtl/acq_seq.sv
@@ -21,6 +21,7 @@
   output logic                  lane_valid,
   output logic [8*SAMPLE_W-1:0] lane_beat,
   output logic [10:0]           lane_tag,
+  output logic                  window_end,
   output logic                  running,
   output logic                  input_lost
 );
@@ -74,6 +75,9 @@
     end
   end
 
+  // The tag register loads in every cycle, so a window's last beat shows in exactly one
+  assign window_end = lane_valid && lane_tag[7] && lane_tag[6:0] == 7'd126;
+
   // Fill, lag and symbol counters
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/messina_pac.sv b/rtl/messina_pac.sv
--- a/rtl/messina_pac.sv
+++ b/rtl/messina_pac.sv
@@ -56,6 +56,8 @@
   logic                       lane_valid;
   logic [BEAT_W-1:0]          lane_beat;
   logic [10:0]                lane_tag;
+  logic                       window_end;
+  logic                       event_raise;
   logic                       running;
   logic                       input_lost;
   logic                       cmd_valid;
@@ -181,6 +183,7 @@
     .lane_valid     (lane_valid),
     .lane_beat      (lane_beat),
     .lane_tag       (lane_tag),
+    .window_end     (window_end),
     .running        (running),
     .input_lost     (input_lost)
   );
@@ -405,6 +408,7 @@
     .noise_valid     (noise_valid),
     .evt_valid       (evt_valid),
     .event_word      (evt_data),
+    .event_raise     (event_raise),
     .window_done     (window_done),
     .window_missed   (window_missed),
     .search_busy     (search_busy)
@@ -458,6 +462,8 @@
     .fp_span        (fp_span),
     .noise_clear    (noise_clear),
     .event_word     (evt_data),
+    .window_end     (window_end),
+    .event_raise    (event_raise),
     .noise          (noise),
     .threshold      (threshold),
     .noise_valid    (noise_valid),
diff -ruN a/rtl/peak_search.sv b/rtl/peak_search.sv
--- a/rtl/peak_search.sv
+++ b/rtl/peak_search.sv
@@ -27,6 +27,7 @@
   output logic        noise_valid,
   output logic        evt_valid,
   output logic [31:0] event_word,
+  output logic        event_raise,
   output logic        window_done,
   output logic        window_missed,
   output logic        search_busy
@@ -323,6 +324,9 @@
     end
   end
 
+  // The condition that loads the event word, for the event's time stamp
+  assign event_raise = searching && scan_done && !(storing && !any_pass);
+
   assign search_busy = magnitude_valid || in_valid || pair_valid || group_valid || collecting || finishing || storing
                        || searching || window_done;
 
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -30,6 +30,8 @@
   output logic [8:0]   fp_span,
   output logic         noise_clear,
   input  logic [31:0]  event_word,
+  input  logic         window_end,
+  input  logic         event_raise,
   input  logic [15:0]  noise,
   input  logic [15:0]  threshold,
   input  logic         noise_valid,
@@ -53,10 +55,11 @@
   localparam logic [11:0] ADDR_THRESHOLD = 12'h009;
   localparam logic [11:0] ADDR_ACCEPTED = 12'h00A;
   localparam logic [11:0] ADDR_MISSED = 12'h00B;
+  localparam logic [11:0] ADDR_EVENT_TIME = 12'h00C;
   localparam logic [8:0]  CODE_BASE = 9'h002;
   localparam logic [8:0]  CIR_LAST = 9'd507;
 
-  localparam logic [31:0] ID_WORD = {16'h50AC, 8'h01, 4'h0, 4'(SAMPLE_W)};
+  localparam logic [31:0] ID_WORD = {16'h50AC, 8'h02, 4'h0, 4'(SAMPLE_W)};
 
   // Address decode
   logic is_ctrl;
@@ -218,6 +221,7 @@
   logic [255:0] code_words;
   logic [19:0]  read_decode;
   logic [19:0]  read_select;
+  logic         time_select;
   logic         select_clk;
 
   assign code_words = {2'b00, code};
@@ -240,7 +244,8 @@
   // Read select
   // The reply word is taken in the command's second cycle, and cmd_addr holds still from
   // the first, so the select is decoded and registered in the first cycle. Registers 0x000
-  // to 0x00B take one select each, the eight code words the rest.
+  // to 0x00B take one select each, the eight code words the rest. EVENT_TIME has a select
+  // flop of its own, so that the others keep their names through the engineering change.
   for (genvar a = 0; a < CODE_SELECT; a++) begin : g_register_select
     assign read_decode[a] = cmd_addr == 12'(a);
   end
@@ -258,6 +263,75 @@
 
   always_ff @(posedge select_clk) begin
     read_select <= read_decode;
+    time_select <= cmd_addr == ADDR_EVENT_TIME;
+  end
+
+  // Event time
+  // ACCEPTED already holds the window's last beat in the cycle of window_end, and
+  // event_time loads at the edge that loads the event word. A read of EVENT keeps the
+  // time of the word that the bridge takes in the same cycle.
+  logic        event_read;
+  logic        window_time_clk;
+  logic        event_time_clk;
+  logic        kept_time_clk;
+  logic [31:0] window_time;
+  logic [31:0] event_time;
+  logic [31:0] kept_time;
+  logic        time_kept;
+
+  assign event_read = done_q && !cmd_we && read_select[ADDR_EVENT];
+
+  clock_gate u_window_time_gate (
+    .clk     (clk),
+    .enable  (window_end),
+    .scan_en (scan_en),
+    .gclk    (window_time_clk)
+  );
+
+  clock_gate u_event_time_gate (
+    .clk     (clk),
+    .enable  (event_raise),
+    .scan_en (scan_en),
+    .gclk    (event_time_clk)
+  );
+
+  clock_gate u_kept_time_gate (
+    .clk     (clk),
+    .enable  (event_read),
+    .scan_en (scan_en),
+    .gclk    (kept_time_clk)
+  );
+
+  always_ff @(posedge window_time_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      window_time <= '0;
+    end else begin
+      window_time <= accepted_count;
+    end
+  end
+
+  always_ff @(posedge event_time_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      event_time <= '0;
+    end else begin
+      event_time <= window_time;
+    end
+  end
+
+  always_ff @(posedge kept_time_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      kept_time <= '0;
+    end else begin
+      kept_time <= event_time;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      time_kept <= 1'b0;
+    end else if (event_read) begin
+      time_kept <= 1'b1;
+    end
   end
 
   // Read multiplexer
@@ -275,6 +349,7 @@
     read_word |= {32{read_select[ADDR_THRESHOLD]}} & {16'd0, threshold};
     read_word |= {32{read_select[ADDR_ACCEPTED]}} & accepted_count;
     read_word |= {32{read_select[ADDR_MISSED]}} & {16'd0, missed_count};
+    read_word |= {32{time_select}} & (time_kept ? kept_time : event_time);
     for (int w = 0; w < 8; w++) begin
       read_word |= {32{read_select[CODE_SELECT+w]}} & code_words[32*w +: 32];
     end
diff -ruN a/tb/tb_messina_pac.sv b/tb/tb_messina_pac.sv
--- a/tb/tb_messina_pac.sv
+++ b/tb/tb_messina_pac.sv
@@ -9,6 +9,7 @@
   localparam real REG_RESET_NS = 62.5;
   localparam int EVENT_DEADLINE_CYCLES = 200;
   localparam int ACCEPT_LATENCY_CYCLES = 16;
+  localparam longint SAMPLE_MASK = (64'd1 << 34) - 1;
 
   // Ports
   logic clk_core = 1'b0;
@@ -437,6 +438,8 @@
       bit done;
       reg_access(1'b0, address, '0, data, done, immediate);
       check_reply(1'b0, address, data, done);
+      if (address == ADDR_EVENT && done && model != null)
+        model.read_event(data);
     endtask
 
     // Write the block and the model alike
@@ -570,6 +573,11 @@
       return level;
     endfunction
 
+    // Code chip of a path at lag in the beat numbered index of the channel
+    function int chip_of(int index, int lag);
+      return ((index - lag / 4 - 1) % CODE_LENGTH + CODE_LENGTH) % CODE_LENGTH;
+    endfunction
+
     // Beat number index after START (0 is the first fill beat) carrying the paths at their lags
     function beat_t channel_beat(int index);
       int level_i [LANE_COUNT];
@@ -583,7 +591,7 @@
         int lane;
         int chip;
         lane = paths[n].lag % 4;
-        chip = ((index - paths[n].lag / 4 - 1) % CODE_LENGTH + CODE_LENGTH) % CODE_LENGTH;
+        chip = chip_of(index, paths[n].lag);
         level_i[lane] += paths[n].gain_i * model.code[chip];
         level_q[lane] += paths[n].gain_q * model.code[chip];
       end
@@ -725,6 +733,8 @@
 
     // Acquisition tasks
 
+    bit time_checks = 1'b1;
+
     task wait_stopped(string label);
       logic [31:0] status;
       for (int attempt = 0; attempt < 200; attempt++) begin
@@ -770,6 +780,8 @@
       if (evt_data !== model.event_word)
         fail($sformatf("%s: evt_data is 0x%08h, EVENT should read the same word 0x%08h", label, evt_data,
                        model.event_word));
+      if (time_checks)
+        expect_model(ADDR_EVENT_TIME, label);
       expect_model(ADDR_NOISE, label);
       expect_model(ADDR_THRESHOLD, label);
       expect_model(ADDR_MISSED, label);
@@ -875,6 +887,10 @@
       logic [31:0] value;
       real figure;
 
+      // The register traffic stays that of release 1.2, without EVENT_TIME reads, so that
+      // the power figures of both releases compare.
+      time_checks = 1'b0;
+
       errors_before = error_count;
       random_code(30);
       load_code();
@@ -1033,13 +1049,13 @@
       int errors_before;
       logic [11:0] unlisted [7];
       errors_before = error_count;
-      for (int address = 0; address <= 'h00B; address++)
+      for (int address = 0; address <= ADDR_EVENT_TIME; address++)
         expect_model(12'(address), "reset value");
       for (int w = 0; w < 8; w++)
         expect_model(ADDR_CODE + 12'(w), "code reset value");
       expect_model(ADDR_CTRL, "CTRL reset value");
 
-      unlisted = '{12'h00C, 12'h00F, 12'h018, 12'h1FF, 12'h3FC, 12'h400, 12'hFFF};
+      unlisted = '{12'h00D, 12'h00F, 12'h018, 12'h1FF, 12'h3FC, 12'h400, 12'hFFF};
       foreach (unlisted[n]) begin
         reg_write(unlisted[n], 32'hFFFF_FFFF);
         expect_read(unlisted[n], 0, "unlisted address");
@@ -1050,7 +1066,8 @@
       reg_write(ADDR_THRESHOLD, 32'h1234);
       reg_write(ADDR_ACCEPTED, 32'h1234);
       reg_write(ADDR_MISSED, 32'h1234);
-      for (int address = 0; address <= 'h00B; address++)
+      reg_write(ADDR_EVENT_TIME, 32'h8765_4321);
+      for (int address = 0; address <= ADDR_EVENT_TIME; address++)
         expect_model(12'(address), "read-only write ignored");
 
       random_code(40);
@@ -1500,12 +1517,13 @@
     // The block's state after a core reset, checked register by register
     task check_core_reset_state(string label, bit adc_too);
       logic [31:0] status;
+      expect_read(ADDR_EVENT_TIME, 0, $sformatf("%s EVENT_TIME before EVENT is read", label));
       reg_read(ADDR_STATUS, status);
       if (adc_too)
         model.input_lost = status[STATUS_INPUT_LOST];
       if (status !== model.status_word())
         fail($sformatf("%s: STATUS is 0x%08h, expected 0x%08h", label, status, model.status_word()));
-      for (int address = ADDR_CTRL; address <= ADDR_MISSED; address++)
+      for (int address = ADDR_CTRL; address <= ADDR_EVENT_TIME; address++)
         if (address != ADDR_STATUS && address != ADDR_ACCEPTED)
           expect_model(12'(address), label);
       expect_model(ADDR_CODE, label);
@@ -1620,16 +1638,18 @@
             stop_acquisition(label);
           else
             wait_stopped(label);
-          check_results(label);
         end
         // Beats still in the input stage or the FIFO when rst_adc_n came are flushed, up to a full FIFO
-        // and two input registers.
+        // and two input registers. The model counted them, so its event times after the loss move back
+        // by as many.
         stop_traffic();
         reg_read(ADDR_ACCEPTED, value);
         if (found >= 0 && (value > model.accepted || value + 32'(hold_cycles + 10) < model.accepted))
           fail($sformatf("%s: ACCEPTED is %0d, expected %0d less up to %0d beats in flight",
                          label, value, model.accepted, hold_cycles + 10));
-        model.accepted = value;
+        model.recount(value, snapshot.events.size());
+        if (found >= 0)
+          check_results(label);
       end
       else if (core) begin
         int offered_after;
@@ -2392,6 +2412,446 @@
       report_check("FIFO overrun with the core clock held", errors_before);
     endtask
 
+    // Event time
+    // Beats are numbered as ACCEPTED counts them. fill_start is the number of the first fill
+    // beat of the acquisition under test, and channel_origin the number of channel beat 0.
+
+    longint fill_start = 0;
+    longint channel_origin = 0;
+
+    task wait_new_events(int count, string label);
+      for (int cycle = 0; dut_events.size() < dut_event_mark + count; cycle++) begin
+        if (cycle > 50000) begin
+          fail($sformatf("%s: %0d of %0d events seen", label, dut_events.size() - dut_event_mark, count));
+          return;
+        end
+        @(posedge clk_core);
+      end
+    endtask
+
+    task wait_next_event(string label);
+      int seen;
+      seen = dut_events.size();
+      for (int cycle = 0; dut_events.size() == seen; cycle++) begin
+        if (cycle > 50000) begin
+          fail($sformatf("%s: no event", label));
+          return;
+        end
+        @(posedge clk_core);
+      end
+    endtask
+
+    // STOP well inside a window, away from a race with its last beat
+    task stop_mid_window(string label);
+      while (model.fill_count < CODE_LENGTH || model.window_beat < 40 || model.window_beat > 120)
+        @(posedge clk_adc);
+      stop_acquisition(label);
+    endtask
+
+    // Sample number of the newest sample of the path's code period that ends in the first
+    // symbol of the given window, taken from the placement of the channel
+    function longint placed_sample(int lag, int window);
+      longint first;
+      first = fill_start + CODE_LENGTH + longint'(CODE_LENGTH) * model.win_len * window;
+      for (longint beat = first; beat < first + CODE_LENGTH; beat++)
+        if (chip_of(int'(beat - channel_origin), lag) == CODE_LENGTH - 1)
+          return (4 * beat + lag % 4) & SAMPLE_MASK;
+      return -1;
+    endfunction
+
+    function longint first_path_sample(logic [31:0] time_word, logic [31:0] event_word, int length);
+      return (4 * (longint'(time_word) - longint'(CODE_LENGTH) * length) + longint'(event_word[31:23])) & SAMPLE_MASK;
+    endfunction
+
+    // EVENT_TIME against the model, and the first-path sample that it gives with the event
+    // word against the sample on which the path was placed
+    task check_first_path(string label, logic [31:0] word, int lag, int window, output logic [31:0] time_word);
+      longint seen;
+      longint expected;
+      reg_read(ADDR_EVENT_TIME, time_word);
+      compare_read(ADDR_EVENT_TIME, time_word, model.event_time(), label, '1);
+      seen = first_path_sample(time_word, word, model.win_len);
+      expected = placed_sample(lag, window);
+      if (verbose)
+        $display("%0.1f ns: %s: EVENT_TIME %0d, event %s, first-path sample %0d", $realtime, label, time_word,
+                 event_text(word), seen);
+      if (seen != expected)
+        fail($sformatf("%s: EVENT_TIME %0d and first path %0d give sample %0d, the path at lag %0d was placed to end on %0d",
+                       label, time_word, word[31:23], seen, lag, expected));
+    endtask
+
+    function void check_spacing(string label, logic [31:0] earlier, logic [31:0] later, int windows);
+      logic [31:0] expected;
+      expected = 32'(windows * CODE_LENGTH * model.win_len);
+      if (later - earlier != expected)
+        fail($sformatf("%s: event times %0d and %0d are %0d beats apart, expected %0d", label, earlier, later,
+                       later - earlier, expected));
+    endfunction
+
+    // A first path with a stronger peak behind it in another lane
+    function void set_two_paths(int first_lag, int peak_lag);
+      paths.delete();
+      add_path(first_lag, gain(5), -gain(5));
+      add_path(peak_lag, gain(7), gain(7));
+    endfunction
+
+    // The threshold lies at half the first path's magnitude. It is above what a window
+    // keeps of the previous window's paths in its first symbol, so that a window of
+    // zeros after them misses.
+    task set_event_setup(int length);
+      msequence_code();
+      load_code();
+      write_both(ADDR_WIN_LEN, length);
+      write_both(ADDR_THR_MIN, CODE_LENGTH * length * gain(5));
+      write_both(ADDR_THR_SCALE, 0);
+      write_both(ADDR_FP_SPAN, 32);
+      noise_level = 0;
+    endtask
+
+    task start_placed(bit single);
+      start_quiet(single);
+      fill_start = longint'(model.accepted);
+      channel_origin = fill_start;
+    endtask
+
+    // Continuous windows before any read of EVENT: an event, two misses, two events and a STOP
+    task test_times_continuous();
+      int errors_before;
+      int window_beats;
+      int first_sample;
+      int missed_before;
+      logic [31:0] times [5];
+      logic [31:0] value;
+
+      errors_before = error_count;
+      mark_events();
+      set_event_setup(2);
+      window_beats = 2 * CODE_LENGTH;
+      missed_before = model.missed;
+      start_placed(1'b0);
+      first_sample = sample_time.size();
+      set_two_paths(301, 310);
+      offer_channel(0, CODE_LENGTH + window_beats);
+      paths.delete();
+      offer_channel(CODE_LENGTH + window_beats, 2 * window_beats);
+      set_two_paths(499, 2);
+      offer_channel(CODE_LENGTH + 3 * window_beats, 2 * window_beats + 100);
+
+      wait_new_events(1, "first window");
+      check_first_path("first window, lanes 1 and 2", evt_data, 301, 0, times[0]);
+
+      // Window 1 has missed and window 3 has not ended yet
+      wait_samples(first_sample + CODE_LENGTH + 2 * window_beats + 2);
+      settle_events();
+      expect_model(ADDR_MISSED, "missed window");
+      if (model.missed != missed_before + 1 || model.events.size() != model_event_mark + 1)
+        fail("the model does not miss the window of zeros");
+      expect_read(ADDR_EVENT_TIME, times[0], "EVENT_TIME after a missed window");
+
+      wait_new_events(2, "window after two misses");
+      check_first_path("window after two misses", evt_data, 499, 3, times[3]);
+      check_spacing("events around two misses", times[0], times[3], 3);
+      wait_new_events(3, "next window");
+      check_first_path("next window, first path wrapped behind lag 0", evt_data, 499, 4, times[4]);
+      check_spacing("consecutive events", times[3], times[4], 1);
+
+      // STOP in the middle of window 5
+      wait (beat_queue.size() == 0);
+      stop_acquisition("STOP in mid-window");
+      wait_traffic_done();
+      settle_events();
+      compare_events("continuous windows with misses");
+      expect_read(ADDR_EVENT_TIME, times[4], "EVENT_TIME after a STOP in mid-window");
+      reg_read(ADDR_STATUS, value);
+      if (int'(value[31:16]) != 5)
+        fail($sformatf("STATUS.WINDOWS is %0d after five windows and a STOP", value[31:16]));
+      report_check("event times of continuous windows, misses and a STOP", errors_before);
+    endtask
+
+    // An input loss in mid-window, then a refill from the first beat after it
+    task test_times_input_loss();
+      int errors_before;
+      logic [31:0] before_loss;
+      logic [31:0] after_refill;
+
+      errors_before = error_count;
+      mark_events();
+      start_placed(1'b0);
+      set_two_paths(164, 171);
+      offer_channel(0, CODE_LENGTH + 2 * CODE_LENGTH + 120);
+      wait_new_events(1, "window before the loss");
+      check_first_path("window before the loss, lanes 0 and 3", evt_data, 164, 0, before_loss);
+      wait_traffic_done();
+
+      feed_model = 1'b0;
+      pulse_resets(1'b0, 1'b1, 1'b0);
+      model.input_loss();
+      settle_events();
+      compare_events("input loss in mid-window");
+      expect_read(ADDR_EVENT_TIME, before_loss, "EVENT_TIME after an input loss in mid-window");
+
+      repeat (8)
+        @(posedge clk_adc);
+      feed_model = 1'b1;
+      fill_start = longint'(model.accepted);
+      channel_origin = fill_start;
+      set_two_paths(246, 251);
+      offer_channel(0, CODE_LENGTH + 2 * CODE_LENGTH + 100);
+      wait_new_events(1, "window after the refill");
+      check_first_path("window after the refill, lanes 2 and 3", evt_data, 246, 0, after_refill);
+      wait (beat_queue.size() == 0);
+      stop_acquisition("after the refill");
+      wait_traffic_done();
+      settle_events();
+      compare_events("after the refill");
+      clear_flags();
+      report_check("event times across an input loss in mid-window", errors_before);
+    endtask
+
+    // Single windows of 5 and 32 symbols. EVENT_TIME is read while the event is raised and
+    // gives the old time up to some read and the new one from then on.
+    task test_times_single(int length, int first_lag, int peak_lag);
+      int errors_before;
+      bit switched;
+      logic [31:0] old_time;
+      logic [31:0] new_time;
+      logic [31:0] value;
+
+      errors_before = error_count;
+      mark_events();
+      set_event_setup(length);
+      start_placed(1'b1);
+      set_two_paths(first_lag, peak_lag);
+      offer_channel(0, CODE_LENGTH * (length + 1));
+      old_time = model.event_time();
+      wait (beat_queue.size() == 0);
+      repeat (2)
+        @(posedge clk_adc);
+      new_time = model.event_time();
+      switched = 1'b0;
+      for (int read = 0; read < 40 && !switched; read++) begin
+        reg_read(ADDR_EVENT_TIME, value);
+        if (value === new_time)
+          switched = 1'b1;
+        else if (value !== old_time)
+          fail($sformatf("EVENT_TIME reads %0d as the event is raised, expected %0d or %0d", value, old_time, new_time));
+      end
+      wait_stopped("single window");
+      compare_events($sformatf("single window of %0d symbols", length));
+      check_first_path($sformatf("single window of %0d symbols", length), evt_data, first_lag, 0, value);
+      expect_read(ADDR_EVENT_TIME, new_time, "repeated EVENT_TIME read");
+      report_check($sformatf("event time of a single window of %0d symbols, first path in lane %0d", length,
+                             first_lag % 4), errors_before);
+    endtask
+
+    // EVENT and then EVENT_TIME, checked against the event of the word returned
+    task read_event_pair(string label, output logic [31:0] word, output logic [31:0] time_word);
+      reg_read(ADDR_EVENT, word);
+      if (model.kept_event < 0 || model.events[model.kept_event] !== word)
+        fail($sformatf("%s: EVENT reads %s, which no window gave", label, event_text(word)));
+      reg_read(ADDR_EVENT_TIME, time_word);
+      compare_read(ADDR_EVENT_TIME, time_word, model.event_time(), label, '1);
+    endtask
+
+    // A path that moves in every window, so that consecutive events differ
+    function void offer_moving_path(int count);
+      offer_channel(0, CODE_LENGTH);
+      for (int window = 0; window < count; window++) begin
+        paths.delete();
+        add_path((window * 83 + 17) % LAG_COUNT, gain(7), gain(-5));
+        offer_channel(CODE_LENGTH + 2 * CODE_LENGTH * window, 2 * CODE_LENGTH);
+      end
+    endfunction
+
+    task test_times_kept();
+      int errors_before;
+      logic [31:0] word;
+      logic [31:0] kept;
+      logic [31:0] value;
+      logic [31:0] reply;
+      bit done;
+
+      // Reads that meet new events
+      errors_before = error_count;
+      mark_events();
+      set_event_setup(2);
+      start_placed(1'b0);
+      offer_moving_path(24);
+      wait_new_events(1, "first moving window");
+      read_event_pair("first EVENT and EVENT_TIME", word, kept);
+      wait_new_events(2, "event after the EVENT read");
+      if (model.events[model.current_event] == word)
+        fail("consecutive windows gave the same event word");
+      expect_read(ADDR_EVENT_TIME, kept, "EVENT_TIME after a new event");
+      expect_read(ADDR_EVENT_TIME, kept, "EVENT_TIME read twice");
+      reg_read(ADDR_ACCEPTED, value);
+      reg_read(ADDR_CIR + 12'(word[22:14]), value);
+      write_both(ADDR_THR_MIN, 77);
+      clear_flags();
+      reg_write(ADDR_EVENT_TIME, 32'h0000_0001);
+      expect_read(ADDR_EVENT_TIME, kept, "EVENT_TIME after other reads and writes");
+      read_event_pair("EVENT read after the new event", word, value);
+      if (value == kept)
+        fail("the second EVENT read kept the old time");
+      report_check("EVENT_TIME gives the time of the word that EVENT returned", errors_before);
+
+      // rst_reg_n between the reads, and during an EVENT_TIME read
+      errors_before = error_count;
+      read_event_pair("EVENT before rst_reg_n", word, kept);
+      wait_next_event("event before rst_reg_n");
+      pulse_resets(1'b0, 1'b0, 1'b1);
+      reg_read(ADDR_EVENT_TIME, value, 1'b1);
+      compare_read(ADDR_EVENT_TIME, value, kept, "EVENT_TIME after rst_reg_n", '1);
+      for (int step = 0; step < 12; step++) begin
+        fork
+          reg_access(1'b0, ADDR_EVENT_TIME, '0, reply, done);
+          begin
+            wait (reg_req === 1'b1);
+            #(real'(step) * reg_period_ns * 0.75 + real'(random_range(0, 99)) * 0.05);
+            pulse_resets(1'b0, 1'b0, 1'b1);
+          end
+        join
+        if (done)
+          compare_read(ADDR_EVENT_TIME, reply, kept, "EVENT_TIME read acknowledged before rst_reg_n", '1);
+        reg_read(ADDR_EVENT_TIME, value, 1'b1);
+        compare_read(ADDR_EVENT_TIME, value, kept, $sformatf("EVENT_TIME after rst_reg_n in a read, step %0d", step), '1);
+      end
+      report_check("rst_reg_n between EVENT and EVENT_TIME", errors_before);
+
+      // Pairs at random moments, some of them as an event is raised
+      errors_before = error_count;
+      for (int pair = 0; pair < 24; pair++) begin
+        #(real'(random_range(0, 1200)));
+        read_event_pair($sformatf("pair %0d", pair), word, value);
+      end
+      stop_mid_window("moving path");
+      stop_traffic();
+      settle_events();
+      compare_events("moving path");
+      read_event_pair("pair after the STOP", word, value);
+      report_check("EVENT and EVENT_TIME pairs as events are raised", errors_before);
+    endtask
+
+    // Core reset in mid-window with a kept time, then EVENT_TIME from 0
+    task test_times_core_reset();
+      int errors_before;
+      logic [31:0] word;
+      logic [31:0] kept;
+      logic [31:0] value;
+
+      errors_before = error_count;
+      mark_events();
+      set_event_setup(2);
+      start_placed(1'b0);
+      offer_moving_path(3);
+      wait_new_events(1, "window before the core reset");
+      read_event_pair("EVENT before the core reset", word, kept);
+      wait_new_events(2, "second window before the core reset");
+      expect_read(ADDR_EVENT_TIME, kept, "kept time before the core reset");
+      wait_samples(sample_time.size() + CODE_LENGTH);
+      stop_traffic();
+      model.core_reset();
+      pulse_resets(1'b1, 1'b0, 1'b0);
+      settle_events();
+      compare_events("core reset in mid-window");
+      expect_read(ADDR_EVENT_TIME, 0, "EVENT_TIME after a core reset");
+
+      set_event_setup(2);
+      start_placed(1'b1);
+      if (fill_start != 0)
+        fail($sformatf("ACCEPTED is %0d after a core reset with chain A quiet", fill_start));
+      set_two_paths(389, 396);
+      offer_channel(0, 3 * CODE_LENGTH);
+      wait_samples(sample_time.size() + 2 * CODE_LENGTH);
+      expect_read(ADDR_EVENT_TIME, 0, "EVENT_TIME before the first event after a core reset");
+      wait_new_events(1, "first window after a core reset");
+      check_first_path("first window after a core reset, before an EVENT read", evt_data, 389, 0, value);
+      if (value != 3 * CODE_LENGTH)
+        fail($sformatf("the first window after a core reset ends at EVENT_TIME %0d", value));
+      wait_stopped("first window after a core reset");
+      check_results("first window after a core reset");
+      report_check("core reset clears the event time and the kept time", errors_before);
+    endtask
+
+    // START as chain A beats arrive: the first fill beat lies between the ACCEPTED reads
+    // around the START, and the event places it exactly
+    task test_start_in_traffic();
+      int errors_before;
+      int first_sample;
+      int fill_beat;
+      logic [31:0] accepted_before;
+      logic [31:0] accepted_after;
+      logic [31:0] word;
+      logic [31:0] time_word;
+      longint seen;
+      longint expected;
+      pac_model snapshot;
+      pac_model candidate;
+
+      errors_before = error_count;
+      mark_events();
+      set_event_setup(2);
+      write_both(ADDR_CTRL, 32'd1 << CTRL_SINGLE);
+      stop_traffic();
+      reg_read(ADDR_ACCEPTED, accepted_before);
+      if (accepted_before !== model.accepted)
+        fail($sformatf("ACCEPTED is %0d, expected %0d", accepted_before, model.accepted));
+      feed_model = 1'b0;
+      snapshot = model.copy();
+      channel_origin = longint'(accepted_before);
+      first_sample = sample_time.size();
+      paths.delete();
+      add_path(201, gain(7), gain(5));
+      offer_channel(0, 1000);
+
+      wait_samples(first_sample + 40 + random_range(0, 30));
+      reg_read(ADDR_ACCEPTED, accepted_before);
+      reg_write(ADDR_CTRL, (32'd1 << CTRL_SINGLE) | (32'd1 << CTRL_START));
+      reg_read(ADDR_ACCEPTED, accepted_after);
+      wait_stopped("START as beats arrive");
+      stop_traffic();
+      settle_events();
+      reg_read(ADDR_EVENT, word);
+      reg_read(ADDR_EVENT_TIME, time_word);
+
+      fill_beat = int'(time_word) - 3 * CODE_LENGTH;
+      if (fill_beat < int'(accepted_before) || fill_beat > int'(accepted_after))
+        fail($sformatf("EVENT_TIME %0d puts the first fill beat at %0d, outside the ACCEPTED reads %0d and %0d",
+                       time_word, fill_beat, accepted_before, accepted_after));
+      else begin
+        candidate = snapshot;
+        for (int k = first_sample; k < sample_time.size(); k++) begin
+          if (channel_origin + longint'(k - first_sample) == longint'(fill_beat))
+            void'(candidate.host_write(ADDR_CTRL, (32'd1 << CTRL_SINGLE) | (32'd1 << CTRL_START)));
+          candidate.push_beat(sample_i[k], sample_q[k], k);
+        end
+        model = candidate;
+        model.read_event(word);
+        compare_read(ADDR_EVENT_TIME, time_word, model.event_time(), "START as beats arrive", '1);
+        compare_events("START as beats arrive");
+        check_results("START as beats arrive");
+      end
+      fill_start = longint'(fill_beat);
+      seen = first_path_sample(time_word, word, 2);
+      expected = placed_sample(201, 0);
+      if (seen != expected)
+        fail($sformatf("START as beats arrive: EVENT_TIME %0d and first path %0d give sample %0d, the path was placed to end on %0d",
+                       time_word, word[31:23], seen, expected));
+      $display("START as beats arrive: ACCEPTED %0d before and %0d after, first fill beat %0d", accepted_before, accepted_after,
+               fill_beat);
+      report_check("START as chain A beats arrive", errors_before);
+    endtask
+
+    task test_event_time();
+      test_times_continuous();
+      test_times_input_loss();
+      test_times_single(5, 42, 45);
+      test_times_single(32, 255, 262);
+      test_times_kept();
+      test_times_core_reset();
+      test_start_in_traffic();
+    endtask
+
   endclass
 
   pac_tests tests;
@@ -2432,6 +2892,7 @@
         tests.test_release_edges();
       end
       "chain_b_overrun": tests.test_chain_b_overrun();
+      "event_time": tests.test_event_time();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
diff -ruN a/tests/event_time/event_time_wrap_tb.sv b/tests/event_time/event_time_wrap_tb.sv
--- a/tests/event_time/event_time_wrap_tb.sv
+++ b/tests/event_time/event_time_wrap_tb.sv
@@ -0,0 +1,341 @@
+// EVENT_TIME and the first-path sample across the wrap of ACCEPTED after 2**32 beats
+`timescale 1ns/1ps
+module event_time_wrap_tb;
+
+  import pac_model_pkg::*;
+
+  localparam longint COUNT_MODULUS = 64'd1 << 32;
+  localparam longint SAMPLE_MASK = (64'd1 << 34) - 1;
+  localparam real WATCHDOG_NS = 200000.0;
+
+  // Ports
+  logic clk_core = 1'b0;
+  logic clk_adc = 1'b0;
+  logic clk_reg = 1'b0;
+  logic rst_core_n = 1'b0;
+  logic rst_adc_n = 1'b0;
+  logic rst_reg_n = 1'b0;
+  logic rxa_valid = 1'b0;
+  logic [23:0] rxa_i = '0;
+  logic [23:0] rxa_q = '0;
+  logic [48:0] rxb_in = '0;
+  logic [48:0] rxb_out;
+  logic evt_valid;
+  logic [31:0] evt_data;
+  logic reg_req = 1'b0;
+  logic reg_we = 1'b0;
+  logic [11:0] reg_addr = '0;
+  logic [31:0] reg_wdata = '0;
+  logic reg_ack;
+  logic [31:0] reg_rdata;
+  logic [7:0] scan_out;
+
+  messina_pac dut (
+    .clk_core(clk_core),
+    .clk_adc(clk_adc),
+    .clk_reg(clk_reg),
+    .rst_core_n(rst_core_n),
+    .rst_adc_n(rst_adc_n),
+    .rst_reg_n(rst_reg_n),
+    .rxa_valid(rxa_valid),
+    .rxa_i(rxa_i),
+    .rxa_q(rxa_q),
+    .rxb_in(rxb_in),
+    .rxb_out(rxb_out),
+    .evt_valid(evt_valid),
+    .evt_data(evt_data),
+    .reg_req(reg_req),
+    .reg_we(reg_we),
+    .reg_addr(reg_addr),
+    .reg_wdata(reg_wdata),
+    .reg_ack(reg_ack),
+    .reg_rdata(reg_rdata),
+    .scan_en(1'b0),
+    .scan_mode(1'b0),
+    .scan_in(8'h00),
+    .scan_out(scan_out)
+  );
+
+  // Clocks
+  always #(7.142 / 2.0) clk_core = ~clk_core;
+
+  initial begin
+    #2.3;
+    forever #(8.012 / 2.0) clk_adc = ~clk_adc;
+  end
+
+  initial begin
+    #1.1;
+    forever #(15.625 / 2.0) clk_reg = ~clk_reg;
+  end
+
+  int error_count = 0;
+
+  function automatic void fail(string message);
+    error_count++;
+    $display("WRAP FAIL at %0.3f ns: %s", $realtime, message);
+  endfunction
+
+  // Chain A
+  logic [47:0] beat_queue [$];
+  int beats_taken = 0;
+
+  always @(posedge clk_adc) begin
+    if (rxa_valid)
+      beats_taken++;
+    if (beat_queue.size() > 0) begin
+      {rxa_i, rxa_q} <= beat_queue.pop_front();
+      rxa_valid <= 1'b1;
+    end
+    else
+      rxa_valid <= 1'b0;
+  end
+
+  // Events
+  logic [31:0] events [$];
+
+  always @(posedge clk_core)
+    if (evt_valid === 1'b1)
+      events.push_back(evt_data);
+
+  // Register port
+  task automatic reg_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] reply);
+    int edges;
+    @(posedge clk_reg);
+    #1;
+    reg_req = 1'b1;
+    reg_we = write;
+    reg_addr = address;
+    reg_wdata = data;
+    edges = 0;
+    do begin
+      @(posedge clk_reg);
+      edges++;
+      if (edges > 200) begin
+        fail($sformatf("no acknowledge for address 0x%03h", address));
+        $fatal(1, "register port hangs");
+      end
+    end while (reg_ack !== 1'b1);
+    reply = reg_rdata;
+    #1;
+    reg_req = 1'b0;
+  endtask
+
+  task automatic reg_write(logic [11:0] address, logic [31:0] data);
+    logic [31:0] reply;
+    reg_access(1'b1, address, data, reply);
+  endtask
+
+  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
+    reg_access(1'b0, address, '0, data);
+  endtask
+
+  task automatic expect_read(logic [11:0] address, logic [31:0] expected, string label);
+    logic [31:0] value;
+    reg_read(address, value);
+    if (value !== expected)
+      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", label, address, value, expected));
+  endtask
+
+  // Code and channel
+  int code [CODE_LENGTH];
+  int sample_width;
+  int level_limit;
+
+  task automatic load_code();
+    logic [6:0] state;
+    logic [31:0] word;
+    state = 7'h01;
+    for (int k = 0; k < CODE_LENGTH; k++) begin
+      code[k] = state[6] ? 1 : -1;
+      state = {state[5:0], state[6] ^ state[5]};
+    end
+    for (int w = 0; w < 8; w++) begin
+      word = '0;
+      for (int k = 0; k < 16; k++)
+        if (16 * w + k < CODE_LENGTH)
+          word[2 * k +: 2] = encode_coefficient(code[16 * w + k]);
+      reg_write(ADDR_CODE + 12'(w), word);
+    end
+  endtask
+
+  function automatic int chip_of(longint index, int lag);
+    return int'(((index - lag / 4 - 1) % CODE_LENGTH + CODE_LENGTH) % CODE_LENGTH);
+  endfunction
+
+  // A raw component that requantizes to level
+  function automatic logic [5:0] raw_of(int level);
+    return 6'(level * (1 << (6 - sample_width)));
+  endfunction
+
+  // A first path and a stronger peak in other lanes, from channel beat 0 on
+  int first_lag;
+  int peak_lag;
+  int first_level;
+
+  function automatic void offer_channel(int count);
+    for (int index = 0; index < count; index++) begin
+      int level [4];
+      logic [23:0] beat_i;
+      logic [23:0] beat_q;
+      level = '{0, 0, 0, 0};
+      level[first_lag % 4] += first_level * code[chip_of(index, first_lag)];
+      level[peak_lag % 4] += level_limit * code[chip_of(index, peak_lag)];
+      for (int lane = 0; lane < 4; lane++) begin
+        beat_i[6 * lane +: 6] = raw_of(level[lane]);
+        beat_q[6 * lane +: 6] = raw_of(-level[lane]);
+      end
+      beat_queue.push_back({beat_i, beat_q});
+    end
+  endfunction
+
+  task automatic wait_quiet();
+    wait (beat_queue.size() == 0);
+    repeat (40)
+      @(posedge clk_core);
+  endtask
+
+  task automatic wait_events(int count);
+    for (int cycle = 0; events.size() < count; cycle++) begin
+      if (cycle > 20000) begin
+        fail($sformatf("%0d of %0d events seen", events.size(), count));
+        return;
+      end
+      @(posedge clk_core);
+    end
+  endtask
+
+  // ACCEPTED forced with chain A quiet, so that the next beat accepted is number start
+  logic [31:0] preset_value;
+
+  task automatic preset_count(longint start);
+    wait_quiet();
+    preset_value = 32'(start);
+    @(posedge clk_core);
+    force dut.u_regfile.accepted_count = preset_value;
+    repeat (2)
+      @(posedge clk_core);
+    release dut.u_regfile.accepted_count;
+    expect_read(ADDR_ACCEPTED, 32'(start), "ACCEPTED after the preset");
+  endtask
+
+  task automatic configure(int length, int first, int peak);
+    load_code();
+    reg_write(ADDR_WIN_LEN, length);
+    first_lag = first;
+    peak_lag = peak;
+    first_level = (2 * level_limit + 2) / 3;
+    reg_write(ADDR_THR_MIN, CODE_LENGTH * length * first_level);
+    reg_write(ADDR_THR_SCALE, 0);
+    reg_write(ADDR_FP_SPAN, 32);
+  endtask
+
+  // The event of a window after the fill begun at beat fill_start. EVENT_TIME is read
+  // first as it stands, which is the time kept by an earlier EVENT read if there was one,
+  // and then after a read of EVENT.
+  task automatic check_window(string label, longint fill_start, int length, int window, int event_number,
+                              bit event_read, logic [31:0] kept_time, output longint sample);
+    longint last_beat;
+    longint first_beat;
+    longint expected_sample;
+    logic [31:0] expected_time;
+    logic [31:0] time_word;
+    logic [31:0] word;
+
+    last_beat = fill_start + CODE_LENGTH + longint'(CODE_LENGTH) * length * (window + 1) - 1;
+    expected_time = 32'((last_beat + 1) % COUNT_MODULUS);
+    first_beat = fill_start + CODE_LENGTH + longint'(CODE_LENGTH) * length * window;
+    expected_sample = -1;
+    for (longint beat = first_beat; beat < first_beat + CODE_LENGTH; beat++)
+      if (chip_of(beat - fill_start, first_lag) == CODE_LENGTH - 1)
+        expected_sample = (4 * beat + first_lag % 4) & SAMPLE_MASK;
+
+    wait_events(event_number + 1);
+    expect_read(ADDR_EVENT_TIME, event_read ? kept_time : expected_time, $sformatf("%s, EVENT_TIME before EVENT is read", label));
+    reg_read(ADDR_EVENT, word);
+    if (word !== events[event_number])
+      fail($sformatf("%s: EVENT reads 0x%08h, the event port gave 0x%08h", label, word, events[event_number]));
+    if (int'(word[31:23]) != first_lag)
+      fail($sformatf("%s: first path %0d, placed at lag %0d", label, word[31:23], first_lag));
+    reg_read(ADDR_EVENT_TIME, time_word);
+    if (time_word !== expected_time)
+      fail($sformatf("%s: EVENT_TIME reads %0d, the window's last beat brought ACCEPTED to %0d", label,
+                     time_word, expected_time));
+    sample = (4 * (longint'(time_word) - longint'(CODE_LENGTH) * length) + longint'(word[31:23])) & SAMPLE_MASK;
+    if (sample != expected_sample)
+      fail($sformatf("%s: EVENT_TIME %0d and first path %0d give sample %0d, the path was placed to end on %0d",
+                     label, time_word, word[31:23], sample, expected_sample));
+    $display("%s: EVENT_TIME %0d, first path %0d, first-path sample %0d", label, time_word, word[31:23], sample);
+  endtask
+
+  initial begin
+    logic [31:0] id;
+    longint start;
+    longint sample [2];
+    logic [31:0] value;
+
+    fork
+      begin
+        #(WATCHDOG_NS);
+        fail("watchdog");
+        $fatal(1, "the run passed %0.0f ns", WATCHDOG_NS);
+      end
+    join_none
+
+    // Resets
+    #200;
+    rst_adc_n = 1'b1;
+    rst_reg_n = 1'b1;
+    #100;
+    rst_core_n = 1'b1;
+    repeat (8)
+      @(posedge clk_core);
+    reg_read(ADDR_ID, id);
+    sample_width = int'(id[3:0]);
+    level_limit = (1 << (sample_width - 1)) - 1;
+    if (id[31:8] !== 24'h50AC02 || sample_width < 3 || sample_width > 5)
+      fail($sformatf("ID is 0x%08h", id));
+
+    // Two continuous windows of 2 symbols: the first ends as ACCEPTED wraps to 0
+    configure(2, 421, 426);
+    start = COUNT_MODULUS - CODE_LENGTH - 2 * CODE_LENGTH;
+    preset_count(start);
+    reg_write(ADDR_CTRL, 32'd1 << CTRL_START);
+    offer_channel(CODE_LENGTH + 2 * 2 * CODE_LENGTH + 60);
+    check_window("window ending at the wrap", start, 2, 0, 0, 1'b0, '0, sample[0]);
+    check_window("window after the wrap", start, 2, 1, 1, 1'b1, '0, sample[1]);
+    if (((sample[1] - sample[0]) & SAMPLE_MASK) != 4 * 2 * CODE_LENGTH)
+      fail($sformatf("first-path samples %0d and %0d of consecutive windows differ by %0d", sample[0], sample[1],
+                     (sample[1] - sample[0]) & SAMPLE_MASK));
+    wait_quiet();
+    reg_write(ADDR_CTRL, 32'd1 << CTRL_STOP);
+    expect_read(ADDR_ACCEPTED, 32'(start + CODE_LENGTH + 4 * CODE_LENGTH + 60), "ACCEPTED after the wrap");
+
+    // After a core reset, a window of 4 symbols whose last 5 beats follow the wrap
+    rst_core_n = 1'b0;
+    #40;
+    rst_core_n = 1'b1;
+    repeat (8)
+      @(posedge clk_core);
+    events.delete();
+    expect_read(ADDR_EVENT_TIME, 0, "EVENT_TIME after the core reset");
+    configure(4, 3, 9);
+    start = COUNT_MODULUS - CODE_LENGTH - 4 * CODE_LENGTH + 5;
+    preset_count(start);
+    reg_write(ADDR_CTRL, (32'd1 << CTRL_SINGLE) | (32'd1 << CTRL_START));
+    offer_channel(CODE_LENGTH + 4 * CODE_LENGTH);
+    check_window("window across the wrap", start, 4, 0, 0, 1'b0, '0, sample[0]);
+    wait_quiet();
+    reg_read(ADDR_STATUS, value);
+    if (value[0] !== 1'b0 || value[31:16] !== 16'd1)
+      fail($sformatf("STATUS is 0x%08h after the single window", value));
+
+    if (error_count != 0) begin
+      $display("WRAP FAIL: %0d errors", error_count);
+      $fatal(1, "event time wrap test failed");
+    end
+    $display("WRAP PASS");
+    $finish;
+  end
+
+endmodule
diff -ruN a/tests/xcheck/xcheck_tb.sv b/tests/xcheck/xcheck_tb.sv
--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -188,8 +188,8 @@
     end else if ($isunknown(id_word)) begin
       $display("ID read returned %h", id_word);
       errors++;
-    end else if (id_word[31:8] !== 24'h50AC01 || id_word[7:4] !== 4'h0 || id_word[3:0] < 3 || id_word[3:0] > 5) begin
-      $display("ID read returned %h, expected 50ac010w with w from 3 to 5", id_word);
+    end else if (id_word[31:8] !== 24'h50AC02 || id_word[7:4] !== 4'h0 || id_word[3:0] < 3 || id_word[3:0] > 5) begin
+      $display("ID read returned %h, expected 50ac020w with w from 3 to 5", id_word);
       errors++;
     end
     repeat (TAIL_CYCLES) @(posedge clk_reg);
