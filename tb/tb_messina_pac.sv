// Self-checking top-level testbench of messina_pac
`timescale 1ns/1ps
module tb_messina_pac;

  import pac_model_pkg::*;

  localparam real ADC_RESET_NS = 32.1;
  localparam real CORE_RESET_NS = 32.1;
  localparam real REG_RESET_NS = 62.5;
  localparam int EVENT_DEADLINE_CYCLES = 200;
  localparam int ACCEPT_LATENCY_CYCLES = 16;
  localparam longint SAMPLE_MASK = (64'd1 << 34) - 1;
  localparam int RACE_WINDOWS = 48;

  // Ports
  logic clk_core = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_adc_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic rxa_valid = 1'b0;
  logic [23:0] rxa_i = '0;
  logic [23:0] rxa_q = '0;
  logic [48:0] rxb_in = '0;
  logic [48:0] rxb_out;
  logic evt_valid;
  logic [31:0] evt_data;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  messina_pac dut (
    .clk_core(clk_core),
    .clk_adc(clk_adc),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_adc_n(rst_adc_n),
    .rst_reg_n(rst_reg_n),
    .rxa_valid(rxa_valid),
    .rxa_i(rxa_i),
    .rxa_q(rxa_q),
    .rxb_in(rxb_in),
    .rxb_out(rxb_out),
    .evt_valid(evt_valid),
    .evt_data(evt_data),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real core_period_ns = 7.142;
  real adc_period_ns = 8.012;
  real reg_period_ns = 15.625;
  real watchdog_us = 2000.0;
  bit core_hold = 1'b0;
  bit monitors_on = 1'b0;
  bit verbose = 1'b0;

  int sample_width = 4;
  int sample_limit = 7;
  pac_model model;
  int error_count = 0;

  // Random numbers, one stream for the tests and one for idle data
  int unsigned random_state = 32'h2545_F491;
  int unsigned filler_state = 32'h9E37_79B9;

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned random_word();
    return next_random(random_state);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic int unsigned filler_word();
    return next_random(filler_state);
  endfunction

  // Failures and named checks

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count >= 25) begin
      $display("BENCH FAIL: stopping after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void report_check(string name, int errors_before);
    if (error_count == errors_before)
      $display("CHECK %s passed", name);
    else
      $display("CHECK %s failed", name);
  endfunction

  function automatic string transfer_name(bit write);
    string name;
    if (write)
      name = "write";
    else
      name = "read";
    return name;
  endfunction

  task automatic finish_bench();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // Clocks

  task automatic drive_core_clock(real phase_ns);
    #(phase_ns);
    forever begin
      #(core_period_ns / 2.0);
      if (clk_core || !core_hold)
        clk_core = ~clk_core;
    end
  endtask

  task automatic drive_adc_clock(real phase_ns);
    #(phase_ns);
    forever begin
      #(adc_period_ns / 2.0);
      clk_adc = ~clk_adc;
    end
  endtask

  task automatic drive_reg_clock(real phase_ns);
    #(phase_ns);
    forever begin
      #(reg_period_ns / 2.0);
      clk_reg = ~clk_reg;
    end
  endtask

  realtime last_core_rise = 0.0;
  realtime last_adc_rise = 0.0;
  realtime last_reg_rise = 0.0;

  always @(posedge clk_core)
    last_core_rise = $realtime;

  always @(posedge clk_adc)
    last_adc_rise = $realtime;

  always @(posedge clk_reg)
    last_reg_rise = $realtime;

  // Chain A driver and the log of every beat that the block sampled

  typedef struct packed {
    logic valid;
    logic [23:0] i;
    logic [23:0] q;
  } beat_t;

  beat_t beat_queue [$];
  beat_t next_beat;
  realtime sample_time [$];
  logic [23:0] sample_i [$];
  logic [23:0] sample_q [$];
  bit feed_model = 1'b0;

  always @(posedge clk_adc) begin
    if (rxa_valid === 1'b1) begin
      sample_time.push_back($realtime);
      sample_i.push_back(rxa_i);
      sample_q.push_back(rxa_q);
      if (feed_model)
        model.push_beat(rxa_i, rxa_q, sample_time.size() - 1);
    end
    if (beat_queue.size() > 0) begin
      next_beat = beat_queue.pop_front();
      rxa_valid <= next_beat.valid;
      rxa_i <= next_beat.i;
      rxa_q <= next_beat.q;
    end
    else begin
      rxa_valid <= 1'b0;
      rxa_i <= 24'(filler_word());
      rxa_q <= 24'(filler_word());
    end
  end

  // Chain B: random data, two cycles of latency, cleared by rst_adc_n

  logic [48:0] rxb_sampled_1 = '0;
  logic [48:0] rxb_sampled_2 = '0;
  int rxb_edges_since_release = 0;
  int rxb_compared = 0;

  always @(posedge clk_adc) begin
    if (monitors_on) begin
      if (rst_adc_n !== 1'b1) begin
        if (rxb_out !== '0)
          fail($sformatf("rxb_out is 0x%013h during rst_adc_n", rxb_out));
        rxb_edges_since_release = 0;
      end
      else begin
        rxb_edges_since_release++;
        if (rxb_out !== rxb_sampled_2) begin
          if (rxb_edges_since_release > 6 || rxb_out !== '0)
            fail($sformatf("rxb_out is 0x%013h, expected 0x%013h from two clk_adc cycles before",
                           rxb_out, rxb_sampled_2));
        end
        else if (rxb_edges_since_release > 6)
          rxb_compared++;
      end
    end
    rxb_sampled_2 = rxb_sampled_1;
    rxb_sampled_1 = rxb_in;
    rxb_in <= {17'(filler_word()), 32'(filler_word())};
  end

  // Event port

  logic [31:0] dut_events [$];
  realtime dut_event_times [$];
  bit event_previous = 1'b0;
  logic [31:0] event_held = '0;

  always @(posedge clk_core) begin
    if (monitors_on) begin
      if (rst_core_n !== 1'b1) begin
        if (evt_valid !== 1'b0)
          fail("evt_valid is not 0 during rst_core_n");
        event_previous = 1'b0;
        event_held = evt_data;
      end
      else if (evt_valid === 1'b1) begin
        if (event_previous)
          fail("evt_valid high for more than one clk_core cycle");
        dut_events.push_back(evt_data);
        dut_event_times.push_back($realtime);
        event_held = evt_data;
        event_previous = 1'b1;
      end
      else begin
        if (evt_valid !== 1'b0)
          fail("evt_valid unknown");
        else if (evt_data !== event_held)
          fail($sformatf("evt_data changed from 0x%08h to 0x%08h without evt_valid", event_held, evt_data));
        event_previous = 1'b0;
      end
    end
  end

  // Latest clear of STATUS.EVENT_NEW as seen from the ports: the request and acknowledge
  // of a write of 1 to bit 5, or the assertion and release of rst_core_n
  realtime flag_clear_raise = 0.0;
  realtime flag_clear_ack = 0.0;
  bit flag_clear_known = 1'b1;
  realtime core_reset_time = 0.0;

  always @(negedge rst_core_n)
    core_reset_time = $realtime;

  always @(posedge rst_core_n) begin
    flag_clear_raise = core_reset_time;
    flag_clear_ack = $realtime;
    flag_clear_known = 1'b1;
  end

  // Register port master and acknowledge monitor

  bit reg_busy = 1'b0;
  realtime request_raise_time = 0.0;
  realtime last_ack_time = 0.0;
  realtime last_drop_time = 0.0;
  bit ack_previous = 1'b0;
  int reg_timeout_edges = 600;
  logic [31:0] reply_held = '0;
  bit reply_held_known = 1'b0;

  always @(posedge clk_reg) begin
    if (monitors_on) begin
      // reg_rdata holds the last reply until the next reg_ack. The value that a clk_reg
      // reset leaves is not specified, so the first one after the reset is taken as held.
      if (rst_reg_n !== 1'b1)
        reply_held_known = 1'b0;
      else if (reg_ack === 1'b1) begin
        reply_held = reg_rdata;
        reply_held_known = 1'b1;
      end
      else if (!reply_held_known) begin
        reply_held = reg_rdata;
        reply_held_known = 1'b1;
      end
      else if (reg_rdata !== reply_held)
        fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h between acknowledges", reply_held, reg_rdata));

      if (reg_ack === 1'b1) begin
        if (rst_reg_n !== 1'b1)
          fail("reg_ack high during rst_reg_n");
        else if (reg_req !== 1'b1)
          fail("reg_ack high without a request");
        else if ($realtime - request_raise_time < 2.5 * reg_period_ns)
          fail("reg_ack too soon after the request was raised");
        if (ack_previous)
          fail("reg_ack high for more than one clk_reg cycle");
        ack_previous = 1'b1;
      end
      else begin
        if (reg_ack !== 1'b0)
          fail("reg_ack unknown");
        ack_previous = 1'b0;
      end
    end
  end

  // One master process runs every transfer, so that the tasks below stay small.
  // Inputs change 1 ns after the clk_reg edge, or at once for a request raised as a reset ends.
  bit port_write = 1'b0;
  logic [11:0] port_address = '0;
  logic [31:0] port_data = '0;
  bit port_immediate = 1'b0;
  logic [31:0] port_reply = '0;
  bit port_done = 1'b0;
  int port_requests = 0;
  int port_completions = 0;
  int port_edges = 0;
  int fastest_edges = 1000;

  // Fresh values on reg_we, reg_addr and reg_wdata in every cycle without a request
  function automatic void scramble_request();
    reg_we = 1'(filler_word());
    reg_addr = 12'(filler_word());
    reg_wdata = filler_word();
  endfunction

  always @(posedge clk_reg) begin
    #1;
    if (reg_req !== 1'b1)
      scramble_request();
  end

  initial begin : register_master
    int waited;
    int edges;
    forever begin
      wait (port_requests != port_completions);
      port_done = 1'b0;
      port_reply = '0;
      if (!port_immediate || $realtime - last_drop_time < reg_period_ns) begin
        @(posedge clk_reg);
        #1;
      end
      if (rst_reg_n === 1'b1) begin
        reg_req = 1'b1;
        reg_we = port_write;
        reg_addr = port_address;
        reg_wdata = port_data;
        request_raise_time = $realtime;
        waited = 0;
        edges = 0;
        forever begin
          @(posedge clk_reg or negedge rst_reg_n);
          // Change the values as soon as the request is abandoned, so that a port that goes
          // on sampling them after the reset executes the wrong write.
          if (rst_reg_n !== 1'b1) begin
            reg_req = 1'b0;
            last_drop_time = $realtime;
            scramble_request();
            break;
          end
          edges++;
          if (reg_ack === 1'b1) begin
            port_reply = reg_rdata;
            port_done = 1'b1;
            port_edges = edges;
            if (!port_immediate && edges < fastest_edges)
              fastest_edges = edges;
            last_ack_time = $realtime;
            #1;
            reg_req = 1'b0;
            last_drop_time = $realtime;
            scramble_request();
            break;
          end
          if (rst_core_n === 1'b1 && !core_hold)
            waited++;
          if (waited > reg_timeout_edges) begin
            fail($sformatf("no acknowledge for the %s of 0x%03h", transfer_name(port_write), port_address));
            $display("BENCH FAIL: register port hangs");
            $finish;
          end
        end
      end
      port_completions++;
    end
  end

  // Test procedures. They sit in a class, whose methods the simulator compiles once each.
  class pac_tests;

    // Request and acknowledge times of the latest transfer
    realtime request_raised = 0.0;
    realtime request_acknowledged = 0.0;

    task reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                    output logic [31:0] read_data, output bit done, input bit immediate = 1'b0);
      wait (!reg_busy);
      reg_busy = 1'b1;
      port_write = write;
      port_address = address;
      port_data = data;
      port_immediate = immediate;
      port_requests++;
      wait (port_completions == port_requests);
      read_data = port_reply;
      done = port_done;
      request_raised = request_raise_time;
      request_acknowledged = last_ack_time;
      if (write && address == ADDR_STATUS && data[STATUS_EVENT_NEW])
        note_flag_clear(done);
      reg_busy = 1'b0;
    endtask

    // A clear that rst_reg_n dropped may still execute in the core, so until the next
    // acknowledged clear the flag may read 0 after any event
    function void note_flag_clear(bit done);
      if (done) begin
        flag_clear_raise = request_raised > core_reset_time ? request_raised : core_reset_time;
        flag_clear_ack = request_acknowledged;
        flag_clear_known = 1'b1;
      end
      else
        flag_clear_known = 1'b0;
    endfunction

    // EVENT_NEW of every acknowledged STATUS read against evt_valid. An event between the
    // latest clear's acknowledge and the read's request must show. With no event between the
    // clear's request and the read's acknowledge, the flag must read 0. Anything else is a race
    // whose outcome is free.
    int flag_reads_set = 0;
    int flag_reads_clear = 0;
    int flag_reads_free = 0;

    function void check_event_flag(logic [31:0] status);
      bit must_set;
      bit may_set;
      must_set = 1'b0;
      may_set = 1'b0;
      if (core_reset_time > request_raised && core_reset_time < request_acknowledged) begin
        flag_reads_free++;
        return;
      end
      // The monitor sees evt_valid one edge after the edge that raised it and set the flag
      for (int k = dut_events.size() - 1; k >= 0 && dut_event_times[k] > flag_clear_raise; k--) begin
        realtime set_time;
        set_time = dut_event_times[k] - core_period_ns;
        if (set_time < request_acknowledged)
          may_set = 1'b1;
        if (set_time > flag_clear_ack && set_time < request_raised)
          must_set = 1'b1;
      end
      if (must_set) begin
        flag_reads_set++;
        if (status[STATUS_EVENT_NEW] !== 1'b1)
          fail($sformatf("STATUS reads 0x%08h: EVENT_NEW is 0 after an event that came after its last clear",
                         status));
      end
      else if (!may_set && flag_clear_known) begin
        flag_reads_clear++;
        if (status[STATUS_EVENT_NEW] !== 1'b0)
          fail($sformatf("STATUS reads 0x%08h: EVENT_NEW is 1 with no event since its last clear", status));
      end
      else
        flag_reads_free++;
    endfunction

    function void check_reply(bit write, logic [11:0] address, logic [31:0] reply, bit done);
      if (!done)
        fail($sformatf("%s of 0x%03h not acknowledged", transfer_name(write), address));
      else if (write && reply !== '0)
        fail($sformatf("reg_rdata is 0x%08h after a write of 0x%03h, expected 0", reply, address));
      else if ($isunknown(reply))
        fail($sformatf("read of 0x%03h returned unknown bits 0x%08h", address, reply));
    endfunction

    task reg_write(logic [11:0] address, logic [31:0] data, input bit immediate = 1'b0);
      logic [31:0] reply;
      bit done;
      reg_access(1'b1, address, data, reply, done, immediate);
      check_reply(1'b1, address, reply, done);
    endtask

    task reg_read(logic [11:0] address, output logic [31:0] data, input bit immediate = 1'b0);
      bit done;
      reg_access(1'b0, address, '0, data, done, immediate);
      check_reply(1'b0, address, data, done);
      if (address == ADDR_EVENT && done && model != null)
        model.read_event(data);
      if (address == ADDR_STATUS && done)
        check_event_flag(data);
    endtask

    // Write the block and the model alike
    task write_both(logic [11:0] address, logic [31:0] data);
      reg_write(address, data);
      void'(model.host_write(address, data));
    endtask

    function void compare_read(logic [11:0] address, logic [31:0] value, logic [31:0] expected,
                               string label, logic [31:0] mask);
      if ((value & mask) !== (expected & mask))
        fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                       label, address, value, expected, mask));
    endfunction

    task expect_read(logic [11:0] address, logic [31:0] expected, string label,
                     input logic [31:0] mask = '1);
      logic [31:0] value;
      reg_read(address, value);
      compare_read(address, value, expected, label, mask);
    endtask

    task expect_model(logic [11:0] address, string label, input logic [31:0] mask = '1);
      expect_read(address, model.host_read(address), label, mask);
    endtask

    // Resets at their minimum lengths, asserted together and released each after its own minimum
    realtime chain_release_time = 0.0;
    int chain_release_sample = 0;

    task pulse_resets(bit core, bit adc, bit register_side);
      if (core)
        rst_core_n = 1'b0;
      if (adc)
        rst_adc_n = 1'b0;
      if (register_side)
        rst_reg_n = 1'b0;
      fork
        if (core) begin
          #(CORE_RESET_NS);
          rst_core_n = 1'b1;
          chain_release_time = $realtime;
          chain_release_sample = sample_time.size();
        end
        if (adc) begin
          #(ADC_RESET_NS);
          rst_adc_n = 1'b1;
          chain_release_time = $realtime;
          chain_release_sample = sample_time.size();
        end
        if (register_side) begin
          #(REG_RESET_NS);
          rst_reg_n = 1'b1;
        end
      join
    endtask

    // Traffic

    task wait_samples(int count);
      while (sample_time.size() < count)
        @(posedge clk_adc);
    endtask

    task wait_traffic_done();
      wait (beat_queue.size() == 0);
      repeat (2)
        @(posedge clk_adc);
      repeat (ACCEPT_LATENCY_CYCLES)
        @(posedge clk_core);
    endtask

    task settle_events();
      repeat (EVENT_DEADLINE_CYCLES + ACCEPT_LATENCY_CYCLES)
        @(posedge clk_core);
    endtask

    task stop_traffic();
      beat_queue.delete();
      wait_traffic_done();
    endtask

    typedef struct {
      int lag;
      int gain_i;
      int gain_q;
    } path_t;

    path_t paths [$];
    int noise_level = 0;

    function void add_path(int lag, int gain_i, int gain_q);
      path_t path;
      path.lag = lag;
      path.gain_i = gain_i;
      path.gain_q = gain_q;
      paths.push_back(path);
    endfunction

    // Gain in sevenths of the largest requantized level, never below 1
    function int gain(int sevenths);
      int value;
      value = sevenths * sample_limit / 7;
      if (sevenths > 0 && value < 1)
        value = 1;
      if (sevenths < 0 && value > -1)
        value = -1;
      return value;
    endfunction

    // A raw 6-bit sample that requantizes to level, dithered inside its rounding interval
    function logic [5:0] raw_of(int level);
      int shift;
      int raw;
      shift = 6 - sample_width;
      raw = level * (1 << shift);
      if (shift > 0)
        raw += random_range(-(1 << (shift - 1)), (1 << (shift - 1)) - 1);
      if (raw > 31)
        raw = 31;
      if (raw < -32)
        raw = -32;
      return 6'(raw);
    endfunction

    function int clamp_level(int level);
      if (level > sample_limit)
        return sample_limit;
      if (level < -sample_limit)
        return -sample_limit;
      return level;
    endfunction

    // Code chip of a path at lag in the beat numbered index of the channel
    function int chip_of(int index, int lag);
      return ((index - lag / 4 - 1) % CODE_LENGTH + CODE_LENGTH) % CODE_LENGTH;
    endfunction

    // Beat number index after START (0 is the first fill beat) carrying the paths at their lags
    function beat_t channel_beat(int index);
      int level_i [LANE_COUNT];
      int level_q [LANE_COUNT];
      beat_t beat;
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        level_i[lane] = 0;
        level_q[lane] = 0;
      end
      foreach (paths[n]) begin
        int lane;
        int chip;
        lane = paths[n].lag % 4;
        chip = chip_of(index, paths[n].lag);
        level_i[lane] += paths[n].gain_i * model.code[chip];
        level_q[lane] += paths[n].gain_q * model.code[chip];
      end
      beat.valid = 1'b1;
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        if (noise_level > 0) begin
          level_i[lane] += random_range(-noise_level, noise_level);
          level_q[lane] += random_range(-noise_level, noise_level);
        end
        beat.i[6 * lane +: 6] = raw_of(clamp_level(level_i[lane]));
        beat.q[6 * lane +: 6] = raw_of(clamp_level(level_q[lane]));
      end
      return beat;
    endfunction

    // Full-range raw samples, including the values that the requantizer saturates
    function beat_t noise_beat();
      beat_t beat;
      beat.valid = 1'b1;
      beat.i = 24'(random_word());
      beat.q = 24'(random_word());
      return beat;
    endfunction

    function beat_t level_beat(int level_i, int level_q);
      beat_t beat;
      beat.valid = 1'b1;
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        beat.i[6 * lane +: 6] = raw_of(level_i);
        beat.q[6 * lane +: 6] = raw_of(level_q);
      end
      return beat;
    endfunction

    function void offer_channel(int first_index, int count);
      for (int k = 0; k < count; k++)
        beat_queue.push_back(channel_beat(first_index + k));
    endfunction

    function void offer_noise(int count);
      for (int k = 0; k < count; k++)
        beat_queue.push_back(noise_beat());
    endfunction

    // Codes

    int code_buffer [CODE_LENGTH];

    function void msequence_code();
      logic [6:0] state;
      state = 7'h01;
      for (int k = 0; k < CODE_LENGTH; k++) begin
        code_buffer[k] = state[6] ? 1 : -1;
        state = {state[5:0], state[6] ^ state[5]};
      end
    endfunction

    function void random_code(int zero_percent);
      for (int k = 0; k < CODE_LENGTH; k++) begin
        if (random_range(0, 99) < zero_percent)
          code_buffer[k] = 0;
        else
          code_buffer[k] = (random_word() & 1) != 0 ? 1 : -1;
      end
    endfunction

    // Zeros are written as 00 or 10, and the bits past c_126 carry junk that must be ignored
    task load_code();
      logic [31:0] word;
      for (int w = 0; w < 8; w++) begin
        word = '0;
        for (int k = 0; k < 16; k++) begin
          int index;
          index = 16 * w + k;
          if (index < CODE_LENGTH) begin
            word[2 * k +: 2] = encode_coefficient(code_buffer[index]);
            if (code_buffer[index] == 0 && (random_word() & 1) != 0)
              word[2 * k +: 2] = 2'b10;
          end
          else
            word[2 * k +: 2] = 2'(random_word());
        end
        write_both(ADDR_CODE + 12'(w), word);
      end
    endtask

    // Events

    int model_event_mark = 0;
    int dut_event_mark = 0;

    function void mark_events();
      model_event_mark = model.events.size();
      dut_event_mark = dut_events.size();
    endfunction

    function string event_text(logic [31:0] word);
      return $sformatf("0x%08h (first path %0d, peak %0d, magnitude/4 %0d)",
                       word, word[31:23], word[22:14], word[13:0]);
    endfunction

    function bit events_agree(pac_model candidate);
      if (candidate.events.size() - model_event_mark != dut_events.size() - dut_event_mark)
        return 1'b0;
      for (int k = 0; k < dut_events.size() - dut_event_mark; k++)
        if (candidate.events[model_event_mark + k] !== dut_events[dut_event_mark + k])
          return 1'b0;
      return 1'b1;
    endfunction

    function void compare_events(string label);
      int expected_count;
      int seen_count;
      expected_count = model.events.size() - model_event_mark;
      seen_count = dut_events.size() - dut_event_mark;
      if (expected_count != seen_count)
        fail($sformatf("%s: %0d events seen, %0d expected", label, seen_count, expected_count));
      for (int k = 0; k < expected_count && k < seen_count; k++) begin
        logic [31:0] expected;
        logic [31:0] seen;
        int tag;
        expected = model.events[model_event_mark + k];
        seen = dut_events[dut_event_mark + k];
        if (seen !== expected)
          fail($sformatf("%s: event %0d is %s, expected %s", label, k, event_text(seen), event_text(expected)));
        tag = model.event_tags[model_event_mark + k];
        if (tag >= 0 && tag < sample_time.size()) begin
          real latency;
          latency = dut_event_times[dut_event_mark + k] - sample_time[tag];
          if (latency <= 0.0 || latency > (EVENT_DEADLINE_CYCLES + ACCEPT_LATENCY_CYCLES) * core_period_ns)
            fail($sformatf("%s: event %0d came %0.1f ns after the window's last beat", label, k, latency));
        end
      end
      if (seen_count > expected_count)
        for (int k = expected_count; k < seen_count; k++)
          fail($sformatf("%s: unexpected event %s", label, event_text(dut_events[dut_event_mark + k])));
      mark_events();
    endfunction

    // Acquisition tasks

    bit time_checks = 1'b1;

    // The read that returned RUNNING = 0, and whether an earlier read after the call had
    // found RUNNING high and EVENT_NEW low
    logic [31:0] stopped_status = '0;
    bit stopping_seen_clear = 1'b0;

    task wait_stopped(string label);
      logic [31:0] status;
      stopping_seen_clear = 1'b0;
      for (int attempt = 0; attempt < 200; attempt++) begin
        reg_read(ADDR_STATUS, status);
        stopped_status = status;
        if (!status[STATUS_RUNNING])
          return;
        if (!status[STATUS_EVENT_NEW])
          stopping_seen_clear = 1'b1;
      end
      fail($sformatf("%s: RUNNING stays high", label));
    endtask

    // START with chain A quiet, so that the next beat offered is the first fill beat
    task start_quiet(bit single);
      logic [31:0] accepted;
      stop_traffic();
      reg_read(ADDR_ACCEPTED, accepted);
      if (feed_model && accepted !== model.accepted)
        fail($sformatf("ACCEPTED is %0d before START, expected %0d", accepted, model.accepted));
      model.accepted = accepted;
      write_both(ADDR_CTRL, (32'(single) << CTRL_SINGLE) | (32'd1 << CTRL_START));
      feed_model = 1'b1;
    endtask

    task run_single_window(string label);
      start_quiet(1'b1);
      offer_channel(0, CODE_LENGTH * (model.win_len + 1));
      wait_traffic_done();
      wait_stopped(label);
      compare_events(label);
      compare_read(ADDR_STATUS, stopped_status, model.status_word(), $sformatf("%s, read that found RUNNING = 0", label),
                   '1);
    endtask

    task stop_acquisition(string label);
      write_both(ADDR_CTRL, (32'(model.single) << CTRL_SINGLE) | (32'd1 << CTRL_STOP));
      wait_stopped(label);
    endtask

    task clear_flags();
      write_both(ADDR_STATUS, (32'd1 << STATUS_OVERRUN) | (32'd1 << STATUS_INPUT_LOST) | (32'd1 << STATUS_REJECTED));
    endtask

    task check_results(string label);
      expect_model(ADDR_STATUS, label);
      expect_model(ADDR_EVENT, label);
      if (evt_data !== model.event_word)
        fail($sformatf("%s: evt_data is 0x%08h, EVENT should read the same word 0x%08h", label, evt_data,
                       model.event_word));
      if (time_checks)
        expect_model(ADDR_EVENT_TIME, label);
      expect_model(ADDR_NOISE, label);
      expect_model(ADDR_THRESHOLD, label);
      expect_model(ADDR_MISSED, label);
    endtask

    task check_cir(string label, int first_lag, int count);
      if (!model.cir_valid)
        return;
      for (int k = 0; k < count; k++) begin
        int lag;
        lag = (first_lag + k) % LAG_COUNT;
        expect_model(ADDR_CIR + 12'(lag), $sformatf("%s lag %0d", label, lag));
      end
    endtask

    task check_cir_lags(string label);
      logic [31:0] word;
      word = model.event_word;
      check_cir(label, 0, 1);
      check_cir(label, LAG_COUNT - 1, 1);
      check_cir(label, int'(word[22:14]), 1);
      check_cir(label, int'(word[31:23]), 1);
      check_cir(label, random_range(0, LAG_COUNT - 1), 2);
    endtask

    // Power-on reset and the identity of the block

    task power_on();
      logic [31:0] id;
      #1;
      rst_core_n = 1'b0;
      rst_adc_n = 1'b0;
      rst_reg_n = 1'b0;
      monitors_on = 1'b1;
      #200;
      rst_adc_n = 1'b1;
      rst_reg_n = 1'b1;
      #100;
      rst_core_n = 1'b1;
      repeat (2)
        @(posedge clk_reg);
      reg_read(ADDR_ID, id);
      sample_width = int'(id[3:0]);
      if (sample_width < 3 || sample_width > 5) begin
        fail($sformatf("ID reports a sample width of %0d", sample_width));
        sample_width = 4;
      end
      sample_limit = (1 << (sample_width - 1)) - 1;
      model = new(sample_width);
      mark_events();
      if (id !== model.host_read(ADDR_ID))
        fail($sformatf("ID is 0x%08h", id));
      expect_model(ADDR_STATUS, "status after power-on");
      $display("sample width %0d, test %s, seed %0d", sample_width, test_name, seed);
    endtask

    // Workload run

    task set_workload_channel(int window);
      paths.delete();
      noise_level = 2;
      case (window % 6)
        0: begin
          add_path(37, gain(3), gain(-2));
          add_path(45, gain(1), gain(1));
        end
        1: begin
          add_path(500, gain(2), gain(2));
          add_path(10, gain(4), gain(1));
        end
        2: ;
        3:
          add_path(250, gain(5), 0);
        4: begin
          add_path(3, gain(2), gain(2));
          add_path(506, gain(1), gain(1));
          add_path(7, gain(1), gain(-1));
        end
        default: begin
          add_path(128, gain(3), gain(3));
          noise_level = 1;
        end
      endcase
    endtask

    function bit known_event(logic [31:0] word);
      if (word == '0)
        return 1'b1;
      foreach (model.events[n])
        if (model.events[n] == word)
          return 1'b1;
      return 1'b0;
    endfunction

    task test_workload();
      int errors_before;
      int window_beats;
      int sampled_before;
      int offered;
      int last_windows;
      logic [31:0] accepted_before;
      logic [31:0] accepted_after;
      logic [31:0] value;
      real figure;

      // The register traffic stays that of release 1.2, without EVENT_TIME reads, so that
      // the power figures of both releases compare.
      time_checks = 1'b0;

      errors_before = error_count;
      random_code(30);
      load_code();
      write_both(ADDR_WIN_LEN, 8);
      write_both(ADDR_THR_MIN, 600);
      write_both(ADDR_THR_SCALE, 'h30);
      write_both(ADDR_FP_SPAN, 48);
      write_both(ADDR_CTRL, 0);

      // Continuous windows at the full chain A rate
      start_quiet(1'b0);
      reg_read(ADDR_ACCEPTED, accepted_before);
      sampled_before = sample_time.size();
      window_beats = CODE_LENGTH * 8;
      for (int window = 0; window < 6; window++) begin
        set_workload_channel(window);
        if (window == 0)
          offer_channel(0, CODE_LENGTH + window_beats);
        else
          offer_channel(CODE_LENGTH + window * window_beats, window_beats);
      end
      set_workload_channel(0);
      offer_channel(CODE_LENGTH + 6 * window_beats, 300);

      last_windows = 0;
      while (beat_queue.size() > 200) begin
        reg_read(ADDR_STATUS, value);
        if (!value[STATUS_RUNNING] || value[STATUS_OVERRUN])
          fail($sformatf("STATUS is 0x%08h during the workload", value));
        if (int'(value[31:16]) < last_windows)
          fail("WINDOWS went backward");
        last_windows = int'(value[31:16]);
        reg_read(ADDR_EVENT, value);
        if (!known_event(value))
          fail($sformatf("EVENT reads %s, which no window gave", event_text(value)));
        repeat (16)
          @(posedge clk_reg);
      end

      wait_traffic_done();
      reg_read(ADDR_ACCEPTED, accepted_after);
      offered = sample_time.size() - sampled_before;
      figure = 1000.0 * 4.0 * real'(accepted_after - accepted_before) / (real'(offered) * adc_period_ns);
      $display("FIGURE sample_rate_msps %0.2f", figure);
      if (accepted_after - accepted_before != 32'(offered))
        fail($sformatf("%0d beats offered, %0d accepted", offered, accepted_after - accepted_before));
      settle_events();
      compare_events("workload continuous windows");
      check_results("workload continuous windows");
      if (model.windows != 6)
        fail($sformatf("the model completed %0d windows", model.windows));
      report_check("R9 sustained sample rate without a lost beat", errors_before);

      stop_acquisition("workload stop");
      settle_events();
      compare_events("workload after stop");

      // One single-mode window read back lag by lag while traffic goes on
      errors_before = error_count;
      set_workload_channel(4);
      start_quiet(1'b1);
      offer_channel(0, CODE_LENGTH + window_beats);
      offer_noise(9000);
      wait_samples(sampled_before + offered + CODE_LENGTH + window_beats);
      wait_stopped("workload single window");
      compare_events("workload single window");
      check_results("workload single window");
      for (int lag = 0; lag < LAG_COUNT; lag++)
        expect_model(ADDR_CIR + 12'(lag), $sformatf("workload CIR lag %0d", lag));
      wait_traffic_done();
      expect_model(ADDR_ACCEPTED, "workload accepted count");
      expect_model(ADDR_STATUS, "workload final status");
      report_check("R2 bubbles at the real clock ratio", errors_before);
      report_check($sformatf("R5 sample width %0d reported and used", sample_width), errors_before);
    endtask

    // Search run

    task search_case(string name, int threshold, int span, int expect_first, int expect_peak);
      int errors_before;
      logic [31:0] word;
      errors_before = error_count;
      write_both(ADDR_THR_MIN, threshold);
      write_both(ADDR_FP_SPAN, span);
      run_single_window(name);
      word = model.event_word;
      if (model.last_had_event == 1'b0 || int'(word[31:23]) != expect_first || int'(word[22:14]) != expect_peak)
        fail($sformatf("%s: the model gives %s, the case was built for first path %0d and peak %0d",
                       name, event_text(word), expect_first, expect_peak));
      check_results(name);
      check_cir_lags(name);
      report_check(name, errors_before);
    endtask

    function int path_magnitude(int lag);
      return model.magnitude[lag];
    endfunction

    task test_search();
      int errors_before;
      int boundary;

      errors_before = error_count;
      msequence_code();
      load_code();
      write_both(ADDR_WIN_LEN, 2);
      write_both(ADDR_THR_SCALE, 0);
      noise_level = 0;

      paths.delete();
      add_path(500, gain(2), gain(2));
      add_path(12, gain(5), gain(5));
      add_path(506, gain(1), gain(1));
      search_case("R1 first path wraps past lag 507", 100, 32, 500, 12);

      paths.delete();
      add_path(480, gain(5), gain(5));
      add_path(20, gain(2), gain(2));
      search_case("R1 wrapped late echo", 100, 32, 480, 480);

      paths.delete();
      add_path(104, gain(5), gain(-5));
      add_path(102, gain(-2), gain(2));
      add_path(301, gain(2), gain(2));
      search_case("FP_SPAN 0", 100, 0, 104, 104);
      search_case("FP_SPAN 4", 100, 4, 102, 104);
      search_case("FP_SPAN 507", 100, 507, 301, 104);

      paths.delete();
      add_path(41, gain(3), gain(-3));
      add_path(43, gain(-3), gain(3));
      search_case("peak tie", 100, 32, 41, 41);

      paths.delete();
      add_path(3, gain(3), gain(3));
      add_path(490, gain(3), gain(3));
      search_case("peak tie across the wrap", 100, 32, 490, 3);

      paths.delete();
      add_path(200, gain(2), gain(2));
      add_path(210, gain(5), gain(5));
      boundary = 4 * CODE_LENGTH * gain(2);
      search_case("magnitude equal to the threshold", boundary, 16, 210, 210);
      if (path_magnitude(200) != boundary)
        fail($sformatf("lag 200 has magnitude %0d, expected %0d", path_magnitude(200), boundary));
      search_case("magnitude just over the threshold", boundary - 1, 16, 200, 210);
      report_check("search", errors_before);

      test_limits();
      test_threshold_clamp();
    endtask

    // Windows and registers run

    task check_register_map();
      int errors_before;
      logic [11:0] unlisted [7];
      errors_before = error_count;
      for (int address = 0; address <= ADDR_EVENT_TIME; address++)
        expect_model(12'(address), "reset value");
      for (int w = 0; w < 8; w++)
        expect_model(ADDR_CODE + 12'(w), "code reset value");
      expect_model(ADDR_CTRL, "CTRL reset value");

      unlisted = '{12'h00D, 12'h00F, 12'h018, 12'h1FF, 12'h3FC, 12'h400, 12'hFFF};
      foreach (unlisted[n]) begin
        reg_write(unlisted[n], 32'hFFFF_FFFF);
        expect_read(unlisted[n], 0, "unlisted address");
      end
      reg_write(ADDR_ID, 0);
      reg_write(ADDR_EVENT, 32'h1234_5678);
      reg_write(ADDR_NOISE, 32'h1234);
      reg_write(ADDR_THRESHOLD, 32'h1234);
      reg_write(ADDR_ACCEPTED, 32'h1234);
      reg_write(ADDR_MISSED, 32'h1234);
      reg_write(ADDR_EVENT_TIME, 32'h8765_4321);
      for (int address = 0; address <= ADDR_EVENT_TIME; address++)
        expect_model(12'(address), "read-only write ignored");

      random_code(40);
      load_code();
      for (int w = 0; w < 8; w++)
        expect_model(ADDR_CODE + 12'(w), "code read back");
      write_both(ADDR_THR_MIN, 32'h0001_ABCD);
      write_both(ADDR_THR_SCALE, 32'h0000_01C3);
      expect_model(ADDR_THR_MIN, "THR_MIN field");
      expect_model(ADDR_THR_SCALE, "THR_SCALE field");
      write_both(ADDR_CTRL, 32'd1 << CTRL_SINGLE);
      expect_model(ADDR_CTRL, "SINGLE read back");
      write_both(ADDR_CTRL, 0);
      expect_model(ADDR_STATUS, "status after configuration");
      report_check("register map", errors_before);
    endtask

    // R7: refused window lengths and spans while stopped
    task test_limits();
      int errors_before;
      errors_before = error_count;
      write_both(ADDR_WIN_LEN, 5);
      write_both(ADDR_WIN_LEN, 1);
      write_both(ADDR_WIN_LEN, 33);
      write_both(ADDR_WIN_LEN, 0);
      write_both(ADDR_WIN_LEN, 63);
      expect_model(ADDR_WIN_LEN, "WIN_LEN after refused writes");
      expect_model(ADDR_STATUS, "REJECTED after WIN_LEN 1 and 33");
      clear_flags();
      expect_model(ADDR_STATUS, "REJECTED cleared");
      write_both(ADDR_WIN_LEN, 2);
      write_both(ADDR_WIN_LEN, 32);
      expect_model(ADDR_WIN_LEN, "WIN_LEN 32");
      write_both(ADDR_FP_SPAN, 77);
      write_both(ADDR_FP_SPAN, 508);
      write_both(ADDR_FP_SPAN, 511);
      expect_model(ADDR_FP_SPAN, "FP_SPAN after refused writes");
      expect_model(ADDR_STATUS, "REJECTED after FP_SPAN over 507");
      clear_flags();
      write_both(ADDR_FP_SPAN, 507);
      expect_model(ADDR_FP_SPAN, "FP_SPAN 507");
      write_both(ADDR_FP_SPAN, 0);
      expect_model(ADDR_FP_SPAN, "FP_SPAN 0");
      expect_model(ADDR_STATUS, "no rejection for accepted values");

      // START and STOP together while stopped
      write_both(ADDR_CTRL, (32'd1 << CTRL_START) | (32'd1 << CTRL_STOP));
      expect_model(ADDR_STATUS, "START with STOP does not start");
      report_check("R7 window lengths 1 and 33 and spans over 507 refused", errors_before);
    endtask

    task test_continuous_refusals();
      int errors_before;
      int start_sample;

      errors_before = error_count;
      random_code(25);
      load_code();
      write_both(ADDR_WIN_LEN, 2);
      write_both(ADDR_THR_MIN, 300);
      write_both(ADDR_THR_SCALE, 'h20);
      write_both(ADDR_FP_SPAN, 40);
      paths.delete();
      add_path(77, gain(4), gain(2));
      add_path(60, gain(1), gain(1));
      noise_level = 1;
      start_quiet(1'b0);
      start_sample = sample_time.size();
      offer_channel(0, CODE_LENGTH + 3 * 2 * CODE_LENGTH + 400);

      // Inside the first window
      wait_samples(start_sample + CODE_LENGTH + 20);
      write_both(ADDR_CTRL, (32'd1 << CTRL_START));
      expect_model(ADDR_STATUS, "START while running", 32'h0000_FFFF);
      clear_flags();
      write_both(ADDR_WIN_LEN, 4);
      write_both(ADDR_THR_MIN, 5);
      write_both(ADDR_THR_SCALE, 7);
      write_both(ADDR_FP_SPAN, 9);
      write_both(ADDR_CODE + 3, 32'h5555_5555);
      write_both(ADDR_CTRL, 32'd1 << CTRL_SINGLE);
      expect_model(ADDR_STATUS, "configuration writes while running", 32'h0000_FFFF);
      for (int address = ADDR_WIN_LEN; address <= ADDR_FP_SPAN; address++)
        expect_model(12'(address), "refused configuration write");
      expect_model(ADDR_CODE + 3, "refused code write");
      expect_model(ADDR_CTRL, "refused CTRL write");
      clear_flags();
      expect_model(ADDR_STATUS, "STATUS write while running", 32'h0000_FFFF);

      // STOP with START in the middle of the third window
      wait_samples(start_sample + CODE_LENGTH + 2 * 2 * CODE_LENGTH + 100);
      write_both(ADDR_CTRL, (32'd1 << CTRL_START) | (32'd1 << CTRL_STOP));
      wait_stopped("stop mid-window");
      wait_traffic_done();
      settle_events();
      compare_events("stop mid-window");
      if (model.windows != 2)
        fail($sformatf("the model completed %0d windows before the stop", model.windows));
      check_results("stop mid-window");
      report_check("start and configuration refused while running, stop mid-window", errors_before);
    endtask

    task test_long_window();
      int errors_before;
      int start_sample;
      errors_before = error_count;

      // Mostly +1, so that a full-scale level saturates the sums at 5 bits
      for (int k = 0; k < CODE_LENGTH; k++)
        code_buffer[k] = (k % 17 == 5) ? 0 : 1;
      load_code();
      write_both(ADDR_WIN_LEN, 32);
      write_both(ADDR_THR_MIN, 1000);
      write_both(ADDR_THR_SCALE, 'h10);
      write_both(ADDR_FP_SPAN, 64);
      start_quiet(1'b1);
      start_sample = sample_time.size();
      for (int k = 0; k < CODE_LENGTH * 33; k++) begin
        int symbol;
        symbol = (k - CODE_LENGTH) / CODE_LENGTH;
        beat_queue.push_back(level_beat(symbol < 24 ? sample_limit : -sample_limit,
                                        random_range(-sample_limit / 2, sample_limit / 2)));
      end
      wait_traffic_done();
      wait_stopped("window of 32 symbols");
      compare_events("window of 32 symbols");
      check_results("window of 32 symbols");
      check_cir("window of 32 symbols", 0, 8);
      check_cir("window of 32 symbols", 250, 4);
      check_cir("window of 32 symbols", 504, 4);
      report_check("window of 32 symbols with per-symbol saturation", errors_before);
    endtask

    // R7: a noise floor whose scaled threshold needs more than 16 bits
    task test_threshold_clamp();
      int errors_before;
      int start_sample;
      int length;
      int level;
      int code_sum;
      bit found;
      errors_before = error_count;
      found = 1'b0;
      for (int n = 2; n <= 32 && !found; n++)
        for (int amplitude = sample_limit; amplitude >= 1 && !found; amplitude--)
          for (int total = 127; total >= 1 && !found; total--) begin
            int magnitude;
            int noise;
            int scaled;
            magnitude = 2 * n * amplitude * total;
            noise = (LAG_COUNT * magnitude) >> 9;
            scaled = (noise * 255) >> 4;
            if (magnitude <= 65534 && n * amplitude * total <= 32767 && scaled > 65535 && (scaled % 65536) < magnitude) begin
              found = 1'b1;
              length = n;
              level = amplitude;
              code_sum = total;
            end
          end
      if (!found) begin
        fail("no threshold clamp case at this sample width");
        return;
      end

      for (int k = 0; k < CODE_LENGTH; k++)
        code_buffer[k] = k < code_sum ? 1 : 0;
      load_code();
      write_both(ADDR_WIN_LEN, length);
      write_both(ADDR_THR_MIN, 1);
      write_both(ADDR_THR_SCALE, 255);
      write_both(ADDR_FP_SPAN, 32);
      start_quiet(1'b0);
      start_sample = sample_time.size();
      for (int k = 0; k < CODE_LENGTH * (2 * length + 1) + 60; k++)
        beat_queue.push_back(level_beat(level, level));
      wait_samples(start_sample + CODE_LENGTH * (2 * length + 1) + 10);
      stop_acquisition("threshold clamp");
      wait_traffic_done();
      settle_events();
      compare_events("threshold clamp");
      check_results("threshold clamp");
      if (model.windows < 2 || model.last_had_event || model.last_threshold != 65535)
        fail("threshold clamp case did not reach the clamp in the model");
      report_check($sformatf("R7 threshold clamp (window %0d, level %0d, code sum %0d)", length, level, code_sum),
                   errors_before);
    endtask

    // R4: the noise floor is kept across STOP and START
    task test_noise_kept();
      int errors_before;
      errors_before = error_count;
      random_code(33);
      load_code();
      write_both(ADDR_WIN_LEN, 2);
      write_both(ADDR_THR_MIN, 100);
      write_both(ADDR_THR_SCALE, 'h40);
      write_both(ADDR_FP_SPAN, 32);
      expect_model(ADDR_STATUS, "noise floor invalid after a code write");
      expect_model(ADDR_THRESHOLD, "threshold without a noise floor");

      start_quiet(1'b1);
      offer_noise(CODE_LENGTH * 3);
      wait_traffic_done();
      wait_stopped("first window on noise");
      compare_events("first window on noise");
      check_results("first window on noise");
      if (model.last_threshold != 100)
        fail("first window on noise did not use THR_MIN");

      stop_acquisition("stop while stopped");
      write_both(ADDR_THR_MIN, 90);
      expect_model(ADDR_STATUS, "noise floor kept across STOP");
      expect_model(ADDR_THRESHOLD, "scaled threshold");

      start_quiet(1'b1);
      offer_noise(CODE_LENGTH * 3);
      wait_traffic_done();
      wait_stopped("second window on noise");
      compare_events("second window on noise");
      check_results("second window on noise");
      if (model.last_threshold == 90)
        fail("second window on noise did not use the scaled threshold in the model");

      write_both(ADDR_WIN_LEN, 2);
      expect_model(ADDR_STATUS, "noise floor invalid after a WIN_LEN write");
      expect_model(ADDR_THRESHOLD, "threshold after a WIN_LEN write");
      run_single_window("window after a WIN_LEN write");
      expect_model(ADDR_STATUS, "noise floor valid again");
      write_both(ADDR_CODE + 2, model.code_word[2]);
      expect_model(ADDR_STATUS, "noise floor invalid after a code write");
      expect_model(ADDR_THRESHOLD, "threshold after a code write");
      report_check("R4 noise floor kept across STOP and START", errors_before);
    endtask

    // S2 and S3: reads and writes as the last window completes
    task test_window_completion();
      int errors_before;
      int reads_before_end;
      int old_cir_i [LAG_COUNT];
      int old_cir_q [LAG_COUNT];
      bit switched;
      pac_model future;
      logic [31:0] value;
      logic [31:0] old_word;
      logic [31:0] new_word;
      logic [31:0] threshold_before;

      errors_before = error_count;
      random_code(20);
      load_code();
      write_both(ADDR_WIN_LEN, 2);
      write_both(ADDR_THR_MIN, 200);
      write_both(ADDR_THR_SCALE, 'h18);
      write_both(ADDR_FP_SPAN, 507);
      noise_level = 2;
      paths.delete();
      add_path(505, gain(3), gain(2));
      run_single_window("window before the completion reads");

      for (int repetition = 0; repetition < 6; repetition++) begin
        old_cir_i = model.cir_i;
        old_cir_q = model.cir_q;
        paths.delete();
        add_path(random_range(0, LAG_COUNT - 1), gain(random_range(2, 5)), gain(random_range(-3, 3)));
        start_quiet(1'b1);
        offer_channel(0, CODE_LENGTH * 3);
        future = model.copy();
        foreach (beat_queue[n])
          future.push_beat(beat_queue[n].i, beat_queue[n].q);
        reads_before_end = 2 + 3 * repetition;
        wait (beat_queue.size() <= reads_before_end);

        // Lags 0 and 507 alternate, so that a lag shown before the window completes is caught
        switched = 1'b0;
        for (int read = 0; read < 8; read++) begin
          int lag;
          lag = read % 2 == 0 ? read / 2 : LAG_COUNT - 1 - read / 2;
          reg_read(ADDR_CIR + 12'(lag), value);
          old_word = {16'(old_cir_q[lag]), 16'(old_cir_i[lag])};
          new_word = future.cir_word(lag);
          if (value === new_word && new_word !== old_word)
            switched = 1'b1;
          else if (value === old_word && new_word !== old_word) begin
            if (switched)
              fail($sformatf("CIR lag %0d went back to the older window", lag));
          end
          else if (value !== new_word)
            fail($sformatf("CIR lag %0d read 0x%08h during completion, expected 0x%08h or 0x%08h",
                           lag, value, old_word, new_word));
        end
        wait_traffic_done();
        wait_stopped("completion reads");
        compare_events("completion reads");
        check_cir("completion reads", LAG_COUNT - 4, 8);
      end
      report_check("S2 CIR read as the last window completes", errors_before);

      errors_before = error_count;
      for (int repetition = 0; repetition < 2; repetition++) begin
        paths.delete();
        add_path(random_range(0, LAG_COUNT - 1), gain(4), gain(-2));
        start_quiet(1'b1);
        offer_channel(0, CODE_LENGTH * 3);
        wait (beat_queue.size() == 0);
        @(posedge clk_adc);
        repeat (repetition)
          @(posedge clk_reg);
        threshold_before = 32'(model.thr_min);
        write_both(ADDR_THR_MIN, threshold_before + 1);
        if (model.rejected)
          fail("the model accepted a write that the block must refuse");
        model.rejected = 1'b1;
        model.thr_min = int'(threshold_before);
        wait_stopped("RUNNING through the last search");
        compare_events("final event after RUNNING falls");
        check_results("results after RUNNING falls");
        clear_flags();
        write_both(ADDR_THR_MIN, threshold_before + 2);
        expect_model(ADDR_THR_MIN, "configuration write after RUNNING falls");
      end
      report_check("S3 RUNNING covers the last window's search", errors_before);
    endtask

    // R6: every lag of two consecutive windows, one in each half of the memories
    task test_full_readback();
      int errors_before;
      errors_before = error_count;
      random_code(30);
      load_code();
      write_both(ADDR_WIN_LEN, 2);
      noise_level = 3;
      for (int window = 0; window < 2; window++) begin
        paths.delete();
        add_path(random_range(0, LAG_COUNT - 1), gain(3), gain(3));
        run_single_window("full readback");
        for (int lag = 0; lag < LAG_COUNT; lag++)
          expect_model(ADDR_CIR + 12'(lag), $sformatf("full readback %0d lag %0d", window, lag));
      end
      report_check("R6 both halves of every bank memory", errors_before);
    endtask

    // STOP raised around a window's last beat: the window either completes with its event or is abandoned
    task test_stop_race();
      int errors_before;
      int start_sample;
      int completions;
      logic [31:0] status;
      int stopped_first;
      int events_before;
      realtime stop_acknowledged;
      pac_model start_state;
      pac_model completed;
      errors_before = error_count;
      completions = 0;
      stopped_first = 0;
      for (int step = 0; step < 12; step++) begin
        random_setup(2);
        write_both(ADDR_THR_MIN, 50);
        write_both(ADDR_STATUS, 32'd1 << STATUS_EVENT_NEW);
        start_quiet(1'b0);
        feed_model = 1'b0;
        start_state = model.copy();
        mark_events();
        start_sample = sample_time.size();
        offer_channel(0, CODE_LENGTH * 3 + 60);
        wait (beat_queue.size() <= 68 - step);
        events_before = dut_events.size();
        reg_write(ADDR_CTRL, 32'd1 << CTRL_STOP);
        stop_acknowledged = request_acknowledged;
        wait_stopped("STOP as a window completes");
        stop_traffic();
        settle_events();

        completed = start_state.copy();
        for (int k = start_sample; k < start_sample + CODE_LENGTH * 3; k++)
          completed.push_beat(sample_i[k], sample_q[k], k);
        reg_read(ADDR_STATUS, status);
        if (int'(status[31:16]) == (completed.windows & 'hFFFF)) begin
          model = completed;
          completions++;
        end
        else
          model = start_state;
        void'(model.host_write(ADDR_CTRL, 32'd1 << CTRL_STOP));
        model.accepted = start_state.accepted + 32'(sample_time.size() - start_sample);
        compare_events("STOP as a window completes");

        // RUNNING falls after the last window's event has set EVENT_NEW. The STOP executed
        // before the event if its acknowledge came first, or if a later read still found
        // the flag clear.
        compare_read(ADDR_STATUS, stopped_status, model.status_word(), "STOP as a window completes, read that found RUNNING = 0",
                     '1);
        if (dut_events.size() > events_before
            && (dut_event_times[events_before] > stop_acknowledged || stopping_seen_clear))
          stopped_first++;
        check_results("STOP as a window completes");
        expect_model(ADDR_ACCEPTED, "STOP as a window completes");
      end
      if (stopped_first == 0)
        fail("no STOP executed between a window's last beat and its event");
      report_check($sformatf("STOP as a window completes (%0d of 12 completed, %0d of them with the STOP before the event)",
                             completions, stopped_first), errors_before);
    endtask

    // rst_adc_n swept across a window's last beat: a window whose every beat ACCEPTED counted
    // completes with its event, and one that lost its last beat to the flush is abandoned
    task test_loss_race();
      int errors_before;
      int start_sample;
      int completions;
      int abandons;
      int counted;
      real delay_ns;
      realtime last_sample;
      logic [31:0] accepted;
      logic [31:0] status;
      pac_model start_state;
      pac_model completed;
      errors_before = error_count;
      completions = 0;
      abandons = 0;
      for (int step = 0; step < 24; step++) begin
        random_setup(2);
        write_both(ADDR_THR_MIN, 50);
        write_both(ADDR_STATUS, 32'd1 << STATUS_EVENT_NEW);
        start_quiet(1'b1);
        feed_model = 1'b0;
        start_state = model.copy();
        mark_events();
        start_sample = sample_time.size();
        offer_channel(0, CODE_LENGTH * 3);
        wait (beat_queue.size() == 0);
        @(posedge clk_adc);
        last_sample = $realtime;
        delay_ns = 6.0 + 2.0 * real'(step) + real'(random_range(0, 99)) * 0.02;
        #(delay_ns);
        if (sample_time.size() != start_sample + CODE_LENGTH * 3 || sample_time[sample_time.size() - 1] != last_sample)
          fail("the window's last beat was not sampled when expected");
        pulse_resets(1'b0, 1'b1, 1'b0);
        stop_traffic();
        settle_events();

        completed = start_state.copy();
        for (int k = start_sample; k < start_sample + CODE_LENGTH * 3; k++)
          completed.push_beat(sample_i[k], sample_q[k], k);
        reg_read(ADDR_ACCEPTED, accepted);
        counted = int'(accepted - start_state.accepted);
        reg_read(ADDR_STATUS, status);
        if (int'(status[31:16]) == (completed.windows & 'hFFFF)) begin
          if (counted != CODE_LENGTH * 3)
            fail($sformatf("input loss %0.1f ns after the last beat: the window completed, but ACCEPTED counted %0d of its %0d beats",
                           delay_ns, counted, CODE_LENGTH * 3));
          model = completed;
          model.input_loss();
          model.noise_valid = status[STATUS_NOISE_VALID];
          completions++;
        end
        else begin
          if (counted >= CODE_LENGTH * 3)
            fail($sformatf("input loss %0.1f ns after the last beat: ACCEPTED counted all %0d beats of the window, but it was abandoned",
                           delay_ns, counted));
          model = start_state.copy();
          for (int k = start_sample; k < start_sample + counted && k < start_sample + CODE_LENGTH * 3 - 1; k++)
            model.push_beat(sample_i[k], sample_q[k], k);
          model.accepted = start_state.accepted + 32'(counted);
          model.input_loss();
          abandons++;
        end
        compare_events("input loss at a window's last beat");
        compare_read(ADDR_STATUS, status, model.status_word(), "input loss at a window's last beat", '1);
        if (model.running)
          stop_acquisition("input loss at a window's last beat");
        check_results("input loss at a window's last beat");
        expect_model(ADDR_ACCEPTED, "input loss at a window's last beat");
        clear_flags();
      end
      if (completions == 0 || abandons == 0)
        fail("the sweep did not meet both a completed and an abandoned window");
      report_check($sformatf("input loss as a window's last beat is accepted (%0d of 24 completed)", completions),
                   errors_before);
    endtask

    task test_windows();
      check_register_map();
      test_continuous_refusals();
      test_noise_kept();
      test_window_completion();
      test_long_window();
      test_full_readback();
      test_stop_race();
      test_loss_race();
    endtask

    // Resets against chain A and the FIFO

    int phase_bins [4][4];

    function void record_phase();
      int core_bin;
      int adc_bin;
      core_bin = int'(($realtime - last_core_rise) / core_period_ns * 4.0);
      adc_bin = int'(($realtime - last_adc_rise) / adc_period_ns * 4.0);
      if (core_bin > 3)
        core_bin = 3;
      if (adc_bin > 3)
        adc_bin = 3;
      phase_bins[adc_bin][core_bin]++;
    endfunction

    function int count_samples_after(realtime moment);
      int count;
      count = 0;
      for (int k = sample_time.size() - 1; k >= 0 && sample_time[k] > moment; k--)
        count++;
      return count;
    endfunction

    function string reset_name(bit core, bit adc, bit register_side);
      string name;
      name = "";
      if (core)
        name = {name, "rst_core_n "};
      if (adc)
        name = {name, "rst_adc_n "};
      if (register_side)
        name = {name, "rst_reg_n "};
      return name;
    endfunction

    // Configuration, code and channel drawn at random before a reset
    task random_setup(int length);
      random_code(random_range(0, 40));
      load_code();
      write_both(ADDR_WIN_LEN, length);
      write_both(ADDR_THR_MIN, random_range(150, 500));
      write_both(ADDR_THR_SCALE, random_range(0, 'h50));
      write_both(ADDR_FP_SPAN, random_range(0, 507));
      paths.delete();
      add_path(random_range(0, LAG_COUNT - 1), gain(random_range(3, 5)), gain(random_range(-3, 3)));
      if ((random_word() & 1) != 0)
        add_path(random_range(0, LAG_COUNT - 1), gain(1), gain(1));
      noise_level = random_range(1, 2);
    endtask

    // The block's state after a core reset, checked register by register
    task check_core_reset_state(string label, bit adc_too);
      logic [31:0] status;
      expect_read(ADDR_EVENT_TIME, 0, $sformatf("%s EVENT_TIME before EVENT is read", label));
      reg_read(ADDR_STATUS, status);
      if (adc_too)
        model.input_lost = status[STATUS_INPUT_LOST];
      if (status !== model.status_word())
        fail($sformatf("%s: STATUS is 0x%08h, expected 0x%08h", label, status, model.status_word()));
      for (int address = ADDR_CTRL; address <= ADDR_EVENT_TIME; address++)
        if (address != ADDR_STATUS && address != ADDR_ACCEPTED)
          expect_model(12'(address), label);
      expect_model(ADDR_CODE, label);
      expect_model(ADDR_CODE + 7, label);
    endtask

    task reset_scenario(int index, bit core, bit adc, bit register_side);
      int errors_before;
      int length;
      bit single;
      bit quiet;
      int position;
      int hold_cycles;
      real delay_ns;
      int start_sample;
      int release_sample;
      realtime release_time;
      logic [31:0] value;
      string label;
      pac_model snapshot;

      errors_before = error_count;
      label = $sformatf("reset %0d (%s)", index, reset_name(core, adc, register_side));
      length = random_range(2, 3);
      single = (index % 3) == 2;
      quiet = (index % 2) == 1 && (core || adc);
      random_setup(length);
      write_both(ADDR_CTRL, 32'(single) << CTRL_SINGLE);
      start_quiet(single);
      mark_events();
      start_sample = sample_time.size();
      offer_channel(0, CODE_LENGTH * (2 * length + 3) + 1200);

      // Reset point: in the fill, or inside a window away from its ends
      if (index % 4 == 0)
        position = random_range(10, 110);
      else if (single || index % 4 == 1)
        position = CODE_LENGTH + random_range(24, CODE_LENGTH * length - 24);
      else
        position = CODE_LENGTH * (length + 1) + random_range(200, CODE_LENGTH * length - 24);
      wait_samples(start_sample + position);

      // One more beat in the FIFO: the core clock skips a rising edge. Two skipped edges can already
      // overrun the FIFO at the full chain A rate, so one is the most that keeps every beat.
      hold_cycles = index % 2;
      if (hold_cycles > 0) begin
        @(negedge clk_core);
        core_hold = 1'b1;
        #(core_period_ns);
        core_hold = 1'b0;
      end
      delay_ns = (real'(index) * 0.618034 - $floor(real'(index) * 0.618034)) * adc_period_ns
                 + real'(index % 3) * core_period_ns;
      #(delay_ns);

      if (core || adc)
        feed_model = 1'b0;
      snapshot = model.copy();
      if (quiet)
        beat_queue.delete();
      record_phase();
      if (core)
        model.core_reset();
      pulse_resets(core, adc, register_side);
      release_time = (core || adc) ? chain_release_time : $realtime;
      release_sample = (core || adc) ? chain_release_sample : sample_time.size();

      // Chain A again: the first guaranteed beat after rst_adc_n, or after the core's own delay
      if (quiet) begin
        if (core)
          #(4.0 * core_period_ns + 4.0 * adc_period_ns);
        else
          repeat (3)
            @(posedge clk_adc);
        #1;
        offer_channel(random_range(0, CODE_LENGTH - 1), CODE_LENGTH * (length + 2) + 200);
      end
      if (register_side)
        expect_model(ADDR_STATUS, $sformatf("%s first request", label), 32'h0000_FFFE);

      if (adc && !core) begin
        int found;
        wait_samples(release_sample + 4 + CODE_LENGTH * (length + 1) + 8);
        settle_events();
        found = -1;
        for (int skipped = 0; skipped <= 4 && found < 0; skipped++) begin
          pac_model candidate;
          candidate = snapshot.copy();
          candidate.input_loss();
          for (int k = release_sample + skipped; k < sample_time.size(); k++)
            candidate.push_beat(sample_i[k], sample_q[k], k);
          if (events_agree(candidate) && candidate.windows > snapshot.windows) begin
            found = skipped;
            model = candidate;
            feed_model = 1'b1;
          end
        end
        if (found < 0) begin
          fail($sformatf("%s: no refill after the input loss matches the events (%0d seen since the reset point)",
                         label, dut_events.size() - dut_event_mark));
          for (int k = dut_event_mark; k < dut_events.size(); k++)
            $display("  event %s", event_text(dut_events[k]));
          model = snapshot;
          model.input_loss();
          feed_model = 1'b0;
        end
        else if (quiet && found != 0)
          fail($sformatf("%s: the first beat after the reset's 4 cycles was dropped", label));
        compare_events(label);
        if (found >= 0) begin
          if (model.running)
            stop_acquisition(label);
          else
            wait_stopped(label);
        end
        // Beats still in the input stage or the FIFO when rst_adc_n came are flushed, up to a full FIFO
        // and two input registers. The model counted them, so its event times after the loss move back
        // by as many.
        stop_traffic();
        reg_read(ADDR_ACCEPTED, value);
        if (found >= 0 && (value > model.accepted || value + 32'(hold_cycles + 10) < model.accepted))
          fail($sformatf("%s: ACCEPTED is %0d, expected %0d less up to %0d beats in flight",
                         label, value, model.accepted, hold_cycles + 10));
        model.recount(value, snapshot.events.size());
        if (found >= 0)
          check_results(label);
      end
      else if (core) begin
        int offered_after;
        int offered_late;
        wait_samples(release_sample + 120);
        stop_traffic();
        compare_events(label);
        check_core_reset_state(label, adc);
        reg_read(ADDR_ACCEPTED, value);
        offered_after = sample_time.size() - release_sample;
        offered_late = count_samples_after(release_time + 4.0 * core_period_ns + 4.0 * adc_period_ns);
        if (int'(value) > offered_after || int'(value) < (quiet ? offered_after : offered_late))
          fail($sformatf("%s: ACCEPTED is %0d, %0d beats offered after the reset, %0d of them late enough",
                         label, value, offered_after, offered_late));
        model.accepted = value;

        // Acquisition from the reset state
        random_setup(2);
        start_quiet(1'b1);
        offer_channel(0, CODE_LENGTH * 3);
        wait_traffic_done();
        wait_stopped(label);
        compare_events($sformatf("%s restart", label));
        check_results($sformatf("%s restart", label));
      end
      else begin
        wait_samples(start_sample + position + CODE_LENGTH * length + 40);
        stop_traffic();
        settle_events();
        if (model.running)
          stop_acquisition(label);
        else
          wait_stopped(label);
        compare_events(label);
        check_results(label);
        expect_model(ADDR_ACCEPTED, label);
      end

      stop_traffic();
      clear_flags();
      expect_model(ADDR_STATUS, $sformatf("%s flags cleared", label));
      if (error_count != errors_before)
        $display("  %s: fill %0d, delay %0.3f ns, quiet %0d, single %0d, position %0d",
                 label, hold_cycles, delay_ns, quiet, single, position);
    endtask

    // S5 and S6: rst_adc_n one beat before a window ends, then acquisition goes on
    task test_loss_before_last_beat(bit single, int phase_step);
      int errors_before;
      int windows_before;
      logic [31:0] accepted;
      errors_before = error_count;
      random_setup(2);
      start_quiet(single);
      offer_channel(0, CODE_LENGTH * 3 - 1);
      wait_traffic_done();
      reg_read(ADDR_ACCEPTED, accepted);
      windows_before = model.windows;
      feed_model = 1'b0;
      @(posedge clk_core);
      #(real'(phase_step) * 0.9);
      pulse_resets(1'b0, 1'b1, 1'b0);
      model.input_loss();
      settle_events();
      compare_events("loss before the last beat");
      expect_read(ADDR_ACCEPTED, accepted, "ACCEPTED across the loss");
      expect_model(ADDR_STATUS, "status after the loss before the last beat");
      if (model.windows != windows_before || !model.running)
        fail("model state after the loss before the last beat");
      report_check($sformatf("S5 input loss before a window's last beat (phase %0d)", phase_step),
                   errors_before);

      errors_before = error_count;
      repeat (8)
        @(posedge clk_adc);
      feed_model = 1'b1;
      offer_channel(5, CODE_LENGTH * 5 + 20);
      wait_traffic_done();
      if (single)
        wait_stopped("acquisition after the loss");
      else
        stop_acquisition("acquisition after the loss");
      settle_events();
      compare_events("acquisition after the loss");
      check_results("acquisition after the loss");
      if (model.windows != windows_before + (single ? 1 : 2))
        fail("the model did not refill after the loss");
      clear_flags();
      if (single)
        report_check("S6 fresh fill after an input loss, single mode", errors_before);
      else
        report_check("S6 fresh fill after an input loss, continuous mode", errors_before);
    endtask

    task test_resets_fifo();
      int errors_before;
      errors_before = error_count;
      for (int index = 0; index < 42; index++) begin
        case (index % 7)
          0, 2: reset_scenario(index, 1'b0, 1'b1, 1'b0);
          1, 3: reset_scenario(index, 1'b1, 1'b0, 1'b0);
          4: reset_scenario(index, 1'b1, 1'b1, 1'b0);
          5: reset_scenario(index, 1'b0, 1'b0, 1'b1);
          default: reset_scenario(index, 1'b1, 1'b1, 1'b1);
        endcase
      end
      for (int adc_bin = 0; adc_bin < 4; adc_bin++)
        $display("reset points in clk_adc quarter %0d by clk_core quarter: %0d %0d %0d %0d", adc_bin,
                 phase_bins[adc_bin][0], phase_bins[adc_bin][1], phase_bins[adc_bin][2], phase_bins[adc_bin][3]);
      report_check("R8 resets in every cycle of a FIFO transfer", errors_before);

      test_loss_before_last_beat(1'b1, 0);
      test_loss_before_last_beat(1'b0, 3);
      test_loss_before_last_beat(1'b1, 6);
    endtask

    // Resets against the register port

    typedef enum int {
      REQUEST_START,
      REQUEST_READ,
      REQUEST_WRITE,
      REQUEST_CIR
    } request_kind_t;

    int outcome_counts [3][4][2];
    string request_name [4] = '{"START", "read", "write", "CIR read"};

    // Acquisition running on random traffic, with one finished window in the memories
    task start_background(bit wait_window);
      random_setup(2);
      write_both(ADDR_THR_MIN, 1);
      start_quiet(1'b0);
      feed_model = 1'b0;
      offer_channel(0, 30000);
      if (wait_window)
        wait_samples(sample_time.size() + CODE_LENGTH * 3 + 20);
    endtask

    task port_reset_case(request_kind_t kind, int reset_kind, real delay_ns);
      int errors_before;
      logic [11:0] address;
      logic [31:0] data;
      logic [31:0] reply;
      logic [31:0] value;
      logic [31:0] prior;
      bit write;
      bit done;
      bit early;
      bit acknowledged_before;
      realtime assert_time;
      string label;

      errors_before = error_count;
      label = $sformatf("%s%s %0.1f ns after its request", reset_name(reset_kind == 0, reset_kind == 2, reset_kind == 1),
                        request_name[kind], delay_ns);
      if (verbose)
        $display("%0.1f ns: %s", $realtime, label);

      // Prepare the request
      write = 1'b0;
      data = '0;
      case (kind)
        REQUEST_START: begin
          offer_noise(2000);
          write = 1'b1;
          address = ADDR_CTRL;
          data = 32'd1 << CTRL_START;
        end
        REQUEST_READ: begin
          offer_noise(2000);
          write_both(ADDR_THR_MIN, 32'h0000_7A5C);
          address = ADDR_THR_MIN;
        end
        REQUEST_WRITE: begin
          offer_noise(2000);
          address = ADDR_THR_MIN;
          data = 32'h0000_3C3C;
          write = 1'b1;
        end
        default: begin
          if (!model.running)
            start_background(1'b1);
          write_both(ADDR_STATUS, 32'd1 << STATUS_REJECTED);
          address = ADDR_CIR + 12'(random_range(0, LAG_COUNT - 1));
        end
      endcase
      reg_read(ADDR_THR_MIN, prior);

      fork
        reg_access(write, address, data, reply, done);
        begin
          wait (reg_req === 1'b1);
          #(delay_ns);
          assert_time = $realtime;
          pulse_resets(reset_kind == 0, reset_kind == 2, reset_kind == 1);
        end
      join
      acknowledged_before = done && last_ack_time < assert_time;
      early = assert_time < request_raise_time + reg_period_ns;

      if (reset_kind == 0) begin
        bit executed_again;
        model.core_reset();
        if (!done)
          fail($sformatf("%s: no acknowledge", label));
        executed_again = 1'b0;
        case (kind)
          REQUEST_START: begin
            reg_read(ADDR_STATUS, value);
            executed_again = value[STATUS_RUNNING];
            if (value[STATUS_REJECTED])
              fail($sformatf("%s: START executed twice on one state", label));
            if (early && !value[STATUS_RUNNING])
              fail($sformatf("%s: START never executed", label));
            if (acknowledged_before && value[STATUS_RUNNING])
              fail($sformatf("%s: START replayed after the reset", label));
            if (value[STATUS_RUNNING])
              void'(model.host_write(ADDR_CTRL, data));
          end
          REQUEST_READ: begin
            executed_again = reply == 32'h100;
            if (reply != 32'h100 && reply != 32'h7A5C)
              fail($sformatf("%s: read returned 0x%08h", label, reply));
            if (early && reply != 32'h100)
              fail($sformatf("%s: read returned the value from before the reset", label));
            if (acknowledged_before && reply != 32'h7A5C)
              fail($sformatf("%s: acknowledged read returned 0x%08h", label, reply));
          end
          REQUEST_WRITE: begin
            reg_read(ADDR_THR_MIN, value);
            executed_again = value == data;
            if (value != data && value != 32'h100)
              fail($sformatf("%s: THR_MIN is 0x%08h", label, value));
            if (early && value != data)
              fail($sformatf("%s: write lost", label));
            if (acknowledged_before && value != 32'h100)
              fail($sformatf("%s: write replayed after the reset", label));
            if (value == data)
              void'(model.host_write(ADDR_THR_MIN, data));
          end
          default:
            executed_again = 1'b1;
        endcase
        outcome_counts[0][int'(kind)][executed_again]++;
        expect_model(ADDR_THR_SCALE, $sformatf("%s next request", label));
        expect_model(ADDR_STATUS, $sformatf("%s status", label), 32'h0000_FFFF);
        if (model.running)
          stop_acquisition(label);
      end
      else if (reset_kind == 1) begin
        // The abandoned request ran at most once, and the first request after the reset gets its own reply
        case (kind)
          REQUEST_START: begin
            reg_read(ADDR_STATUS, value, 1'b1);
            if (value[STATUS_REJECTED])
              fail($sformatf("%s: START executed twice", label));
            if (done && !value[STATUS_RUNNING])
              fail($sformatf("%s: acknowledged START not executed", label));
            outcome_counts[1][int'(kind)][value[STATUS_RUNNING]]++;
            if (value[STATUS_RUNNING]) begin
              void'(model.host_write(ADDR_CTRL, data));
              stop_acquisition(label);
            end
          end
          REQUEST_READ: begin
            expect_read(ADDR_THR_SCALE, model.host_read(ADDR_THR_SCALE), $sformatf("%s next read", label), '1);
            if (done && reply != 32'h7A5C)
              fail($sformatf("%s: read returned 0x%08h", label, reply));
            outcome_counts[1][int'(kind)][done]++;
          end
          REQUEST_WRITE: begin
            reg_read(ADDR_THR_MIN, value, 1'b1);
            if (value != data && value != prior)
              fail($sformatf("%s: THR_MIN is 0x%08h", label, value));
            if (done && value != data)
              fail($sformatf("%s: acknowledged write not executed", label));
            outcome_counts[1][int'(kind)][value == data]++;
            model.thr_min = int'(value);
            expect_model(ADDR_THR_MIN, $sformatf("%s second read", label));
          end
          default: begin
            // S1: a refused write issued at once must be executed and answered
            reg_write(ADDR_THR_MIN, 32'h0000_0BAD, 1'b1);
            expect_read(ADDR_STATUS, 32'd1 << STATUS_REJECTED, $sformatf("%s write after the reset", label),
                        32'd1 << STATUS_REJECTED);
            expect_read(ADDR_THR_MIN, prior, $sformatf("%s refused write", label));
            outcome_counts[1][int'(kind)][done]++;
            write_both(ADDR_STATUS, 32'd1 << STATUS_REJECTED);
          end
        endcase
      end
      else begin
        if (!done)
          fail($sformatf("%s: no acknowledge", label));
        model.input_loss();
        case (kind)
          REQUEST_START: begin
            void'(model.host_write(ADDR_CTRL, data));
            expect_model(ADDR_STATUS, label, 32'h0000_FFFF);
            stop_acquisition(label);
          end
          REQUEST_READ:
            if (reply != 32'h7A5C)
              fail($sformatf("%s: read returned 0x%08h", label, reply));
          REQUEST_WRITE: begin
            void'(model.host_write(ADDR_THR_MIN, data));
            expect_model(ADDR_THR_MIN, label);
          end
          default: ;
        endcase
        outcome_counts[2][int'(kind)][1]++;
        if (kind != REQUEST_CIR)
          clear_flags();
      end
      if (kind != REQUEST_CIR)
        stop_traffic();
    endtask

    task first_access_after_release();
      int errors_before;
      logic [31:0] value;

      // rst_core_n: the request waits for the core and runs once on the reset state
      errors_before = error_count;
      offer_noise(3000);
      write_both(ADDR_THR_SCALE, 'h11);
      pulse_resets(1'b1, 1'b0, 1'b0);
      model.core_reset();
      reg_write(ADDR_THR_SCALE, 'h22, 1'b1);
      void'(model.host_write(ADDR_THR_SCALE, 'h22));
      expect_model(ADDR_THR_SCALE, "write issued as rst_core_n ends");
      pulse_resets(1'b1, 1'b0, 1'b0);
      model.core_reset();
      reg_write(ADDR_CTRL, 32'd1 << CTRL_START, 1'b1);
      void'(model.host_write(ADDR_CTRL, 32'd1 << CTRL_START));
      expect_model(ADDR_STATUS, "START issued as rst_core_n ends", 32'h0000_FFFF);
      stop_acquisition("START issued as rst_core_n ends");

      // rst_core_n longer than rst_reg_n: the request waits for the core
      rst_core_n = 1'b0;
      model.core_reset();
      pulse_resets(1'b0, 1'b0, 1'b1);
      fork
        reg_write(ADDR_FP_SPAN, 99, 1'b1);
        begin
          #(200.0);
          rst_core_n = 1'b1;
        end
      join
      void'(model.host_write(ADDR_FP_SPAN, 99));
      expect_model(ADDR_FP_SPAN, "write waiting for rst_core_n");
      report_check("first request after rst_core_n", errors_before);

      // rst_reg_n
      errors_before = error_count;
      pulse_resets(1'b0, 1'b0, 1'b1);
      reg_read(ADDR_ID, value, 1'b1);
      compare_read(ADDR_ID, value, model.host_read(ADDR_ID), "read issued as rst_reg_n ends", '1);
      pulse_resets(1'b0, 1'b0, 1'b1);
      reg_write(ADDR_THR_SCALE, 'h33, 1'b1);
      void'(model.host_write(ADDR_THR_SCALE, 'h33));
      expect_model(ADDR_THR_SCALE, "write issued as rst_reg_n ends");

      // All three together, with the request raised as rst_reg_n ends
      pulse_resets(1'b1, 1'b1, 1'b1);
      model.core_reset();
      reg_read(ADDR_STATUS, value, 1'b1);
      model.input_lost = value[STATUS_INPUT_LOST];
      if (value !== model.status_word())
        fail($sformatf("STATUS is 0x%08h after all resets", value));
      expect_model(ADDR_THR_SCALE, "after all resets");
      stop_traffic();
      clear_flags();
      report_check("first request after rst_reg_n", errors_before);
    endtask

    // The clk_reg side leaves reset through its synchronizer, so it is still in reset at the
    // first two clk_reg edges after rst_reg_n rises and cannot take a request before the third.
    // A request raised as the pin rises is therefore acknowledged at least two cycles later
    // than the quickest request raised just after an edge.
    task request_at_reg_release();
      int errors_before;
      int least;
      int most;
      logic [31:0] value;

      errors_before = error_count;
      least = 1000;
      most = 0;
      for (int count = 0; count < 8; count++)
        expect_model(ADDR_THR_SCALE, "read before rst_reg_n");
      // A random wait moves the clk_core phase, on which the crossing time depends
      for (int trial = 0; trial < 16; trial++) begin
        #(real'(random_range(0, 713)) * 0.01);
        @(posedge clk_reg);
        #(2.0 + real'(random_range(0, 110)) * 0.1);
        pulse_resets(1'b0, 1'b0, 1'b1);
        reg_read(ADDR_THR_SCALE, value, 1'b1);
        compare_read(ADDR_THR_SCALE, value, model.host_read(ADDR_THR_SCALE), "read raised as rst_reg_n rises", '1);
        if (port_edges < fastest_edges + 2)
          fail($sformatf("read raised as rst_reg_n rises acknowledged after %0d clk_reg edges, quickest request %0d",
                         port_edges, fastest_edges));
        least = port_edges < least ? port_edges : least;
        most = port_edges > most ? port_edges : most;
      end
      $display("read raised as rst_reg_n rises: %0d to %0d clk_reg edges, quickest otherwise %0d",
               least, most, fastest_edges);
      report_check("request raised as rst_reg_n rises", errors_before);
    endtask

    task test_resets_port();
      int errors_before;
      int latency_cycles;
      realtime started;
      logic [31:0] value;

      // Traffic here only keeps chain A busy, and the model does not follow it
      feed_model = 1'b0;
      first_access_after_release();
      request_at_reg_release();

      // Request length without a reset
      started = $realtime;
      reg_read(ADDR_THR_MIN, value);
      latency_cycles = int'((last_ack_time - started) / reg_period_ns) + 1;
      $display("register read takes %0d clk_reg cycles", latency_cycles);

      errors_before = error_count;
      for (int reset_kind = 0; reset_kind < 3; reset_kind++)
        for (int kind = 0; kind < 4; kind++) begin
          int steps;
          steps = reset_kind == 2 ? 3 : latency_cycles + 3;
          if (kind == int'(REQUEST_CIR) && reset_kind == 1)
            steps = 2 * latency_cycles + 4;
          for (int step = 0; step < steps; step++) begin
            real delay_ns;
            delay_ns = real'(step) * reg_period_ns * (reset_kind == 2 ? 2.5 : 1.0)
                       + real'(random_range(0, 999)) * reg_period_ns / 1000.0;
            if (kind == int'(REQUEST_CIR) && reset_kind == 1)
              delay_ns = real'(step) * reg_period_ns / 2.0 + real'(random_range(0, 99)) * 0.05;
            port_reset_case(request_kind_t'(kind), reset_kind, delay_ns);
          end
          // The model does not follow the background's events, so EVENT_NEW is cleared in both
          if (kind == int'(REQUEST_CIR) && model.running) begin
            stop_acquisition("background");
            stop_traffic();
            settle_events();
            clear_flags();
            write_both(ADDR_STATUS, 32'd1 << STATUS_EVENT_NEW);
          end
        end

      // rst_reg_n in every eighth of the second and third cycles of a write, where the
      // port takes the request and the core may or may not see it
      for (int step = 0; step < 16; step++)
        port_reset_case(REQUEST_WRITE, 1, reg_period_ns * (1.0 + real'(step) / 8.0)
                                          + real'(random_range(0, 99)) * 0.01);

      for (int kind = 0; kind < 4; kind++) begin
        if (kind == int'(REQUEST_CIR))
          $display("%s under rst_core_n: %0d acknowledged", request_name[kind], outcome_counts[0][kind][1]);
        else
          $display("%s under rst_core_n: %0d finished before the reset, %0d executed after it", request_name[kind],
                   outcome_counts[0][kind][0], outcome_counts[0][kind][1]);
        $display("%s under rst_reg_n: %0d dropped or unseen, %0d executed", request_name[kind],
                 outcome_counts[1][kind][0], outcome_counts[1][kind][1]);
        $display("%s under rst_adc_n: %0d executed", request_name[kind], outcome_counts[2][kind][1]);
      end
      report_check("R3 each reset in every phase of a register transfer", errors_before);
      report_check("S1 rst_reg_n while a CIR read waits", errors_before);
    endtask

    // First active edge after each reset. Every release falls at least 1 ns from the
    // rising edges of its clock, and edges are counted from the release.

    real release_fractions [4] = '{0.2, 0.35, 0.65, 0.8};

    function real phase_in(realtime moment, realtime last_rise, real period);
      real offset;
      offset = moment - last_rise;
      return offset - $floor(offset / period) * period;
    endfunction

    // Chain B stays clear up to edge 3 and then passes what it sampled at edge 3, and
    // the first chain A beat taken is the one sampled at edge 3
    task release_adc(real fraction);
      logic [31:0] accepted_before;
      logic [31:0] accepted_after;
      logic [48:0] expected;
      realtime first_edge;
      int taken;
      int from_edge [1:5];

      stop_traffic();
      reg_read(ADDR_ACCEPTED, accepted_before);
      @(posedge clk_adc);
      #2;
      rst_adc_n = 1'b0;
      offer_noise(60);
      repeat (5)
        @(posedge clk_adc);
      #(fraction * adc_period_ns);
      rst_adc_n = 1'b1;
      model.input_loss();

      expected = '0;
      for (int edge_number = 1; edge_number <= 4; edge_number++) begin
        @(posedge clk_adc);
        if (edge_number == 1)
          first_edge = $realtime;
        #1;
        if (edge_number < 4 && rxb_out !== '0)
          fail($sformatf("rst_adc_n released %0.2f ns into a clk_adc cycle: rxb_out is 0x%013h after edge %0d, expected 0 up to edge 3",
                         fraction * adc_period_ns, rxb_out, edge_number));
        if (edge_number == 3)
          expected = rxb_sampled_1;
        if (edge_number == 4 && rxb_out !== expected)
          fail($sformatf("rst_adc_n released %0.2f ns into a clk_adc cycle: rxb_out is 0x%013h after edge 4, expected rxb_in of edge 3, 0x%013h",
                         fraction * adc_period_ns, rxb_out, expected));
      end

      wait_traffic_done();
      reg_read(ADDR_ACCEPTED, accepted_after);
      model.accepted = accepted_after;
      taken = int'(accepted_after - accepted_before);
      for (int edge_number = 1; edge_number <= 5; edge_number++)
        from_edge[edge_number] = count_samples_after(first_edge + (real'(edge_number) - 1.5) * adc_period_ns);
      if (from_edge[2] <= from_edge[3] || from_edge[3] <= from_edge[4])
        fail("chain A was not offered a beat at every clk_adc edge after rst_adc_n");
      if (taken != from_edge[3])
        fail($sformatf("rst_adc_n released %0.2f ns into a clk_adc cycle: %0d beats taken, expected %0d from edge 3 (%0d from edge 1, %0d from edge 2, %0d from edge 4)",
                       fraction * adc_period_ns, taken, from_edge[3], from_edge[1], from_edge[2], from_edge[4]));
      clear_flags();
    endtask

    // In scan mode the reset synchronizers are bypassed, so chain B leaves rst_adc_n at the
    // first clk_adc edge after the release, where it is otherwise the third. One simulator
    // applies a bypassed release that no clock edge follows only at the next edge, so the
    // output is judged after edge 3, where the synchronizer would still hold it at 0.
    // scan_mode changes only while the synchronizer's output and its bypass agree.
    task release_adc_scan_mode(real fraction);
      logic [48:0] expected;
      stop_traffic();
      @(posedge clk_adc);
      #2;
      scan_mode = 1'b1;
      rst_adc_n = 1'b0;
      repeat (5)
        @(posedge clk_adc);
      #(fraction * adc_period_ns);
      rst_adc_n = 1'b1;
      model.input_loss();
      expected = '0;
      for (int edge_number = 1; edge_number <= 3; edge_number++) begin
        @(posedge clk_adc);
        #1;
        if (edge_number == 1 && rxb_out !== '0)
          fail($sformatf("rst_adc_n released in scan mode: rxb_out is 0x%013h after edge 1, expected 0", rxb_out));
        if (edge_number == 2)
          expected = rxb_sampled_1;
        if (edge_number == 3 && rxb_out !== expected)
          fail($sformatf("rst_adc_n released in scan mode: rxb_out is 0x%013h after edge 3, expected rxb_in of edge 2, 0x%013h",
                         rxb_out, expected));
      end
      repeat (4)
        @(posedge clk_adc);
      scan_mode = 1'b0;
      clear_flags();
    endtask

    // The core leaves reset at clk_core edge 3, and chain A beats sampled after that edge
    // are all taken. The release is placed so that this edge is at least 1 ns from every
    // clk_adc edge, which puts a clk_adc edge between it and each of its neighbours.
    task release_core(real fraction);
      logic [31:0] accepted;
      realtime third_edge;
      real adc_phase;
      int from_edge [1:5];

      stop_traffic();
      @(posedge clk_core);
      #2;
      rst_core_n = 1'b0;
      model.core_reset();
      offer_noise(80);
      repeat (5)
        @(posedge clk_core);
      do begin
        @(posedge clk_core);
        third_edge = $realtime + 3.0 * core_period_ns;
        adc_phase = phase_in(third_edge, last_adc_rise, adc_period_ns);
      end while (adc_phase < 1.0 || adc_phase > adc_period_ns - 1.0);
      #(fraction * core_period_ns);
      rst_core_n = 1'b1;

      wait_traffic_done();
      reg_read(ADDR_ACCEPTED, accepted);
      model.accepted = accepted;
      for (int edge_number = 1; edge_number <= 5; edge_number++)
        from_edge[edge_number] = count_samples_after(third_edge + real'(edge_number - 3) * core_period_ns);
      if (from_edge[2] <= from_edge[3] || from_edge[3] <= from_edge[4])
        fail("no clk_adc beat between clk_core edges 2, 3 and 4 after rst_core_n");
      if (int'(accepted) != from_edge[3])
        fail($sformatf("rst_core_n released %0.2f ns into a clk_core cycle: ACCEPTED is %0d, expected %0d after edge 3 (%0d after edge 1, %0d after edge 2, %0d after edge 4)",
                       fraction * core_period_ns, accepted, from_edge[3], from_edge[1], from_edge[2], from_edge[4]));
      expect_model(ADDR_STATUS, "status after rst_core_n");
    endtask

    // Hold clk_reg at three clk_core periods, with its rising edges at least 2 ns from
    // those of clk_core. Every request then crosses in the same number of clk_reg edges,
    // so a request taken one edge late or early is seen as such.
    real free_reg_period_ns;

    task lock_reg_clock();
      realtime first_rise;
      free_reg_period_ns = reg_period_ns;
      forever begin
        @(posedge clk_reg);
        first_rise = $realtime + reg_period_ns / 2.0 + 1.5 * core_period_ns;
        if (phase_in(first_rise, last_core_rise, core_period_ns) >= 2.0
            && phase_in(first_rise, last_core_rise, core_period_ns) <= core_period_ns - 2.0)
          break;
      end
      // The driver has already scheduled its fall at the old half period
      #1;
      reg_period_ns = 3.0 * core_period_ns;
      repeat (2)
        @(posedge clk_reg);
    endtask

    task free_reg_clock();
      @(posedge clk_reg);
      #1;
      reg_period_ns = free_reg_period_ns;
      repeat (2)
        @(posedge clk_reg);
    endtask

    // A request held from the release is answered three clk_reg edges later than an
    // ordinary one, that is, it is taken at edge 4
    task release_reg(real fraction, int ordinary_edges);
      logic [31:0] value;
      repeat (4)
        @(posedge clk_reg);
      #2;
      rst_reg_n = 1'b0;
      repeat (4)
        @(posedge clk_reg);
      #(fraction * reg_period_ns);
      rst_reg_n = 1'b1;
      reg_read(ADDR_THR_SCALE, value, 1'b1);
      compare_read(ADDR_THR_SCALE, value, model.host_read(ADDR_THR_SCALE), "read held from the rst_reg_n release", '1);
      if (port_edges != ordinary_edges + 3)
        fail($sformatf("rst_reg_n released %0.2f ns into a clk_reg cycle: the request held from the release took %0d edges, an ordinary one %0d, so it was taken at edge %0d, expected 4",
                       fraction * reg_period_ns, port_edges, ordinary_edges, port_edges - ordinary_edges + 1));
    endtask

    task test_release_edges();
      int errors_before;
      int ordinary_edges;
      int fastest_before;
      logic [31:0] value;

      feed_model = 1'b0;
      errors_before = error_count;
      foreach (release_fractions[k])
        release_adc(release_fractions[k]);
      expect_model(ADDR_STATUS, "flags after the rst_adc_n releases", 32'h0000_FFFF);
      report_check("rst_adc_n release: chain A from clk_adc edge 3, chain B from edge 4", errors_before);

      errors_before = error_count;
      release_adc_scan_mode(0.4);
      expect_model(ADDR_STATUS, "flags after the rst_adc_n release in scan mode", 32'h0000_FFFF);
      report_check("rst_adc_n release in scan mode: chain B passes before clk_adc edge 3", errors_before);

      errors_before = error_count;
      foreach (release_fractions[k])
        release_core(release_fractions[k]);
      report_check("rst_core_n release: core from clk_core edge 3", errors_before);

      errors_before = error_count;
      fastest_before = fastest_edges;
      lock_reg_clock();
      reg_read(ADDR_THR_SCALE, value);
      ordinary_edges = port_edges;
      reg_read(ADDR_THR_SCALE, value);
      if (port_edges != ordinary_edges)
        fail($sformatf("ordinary requests take %0d and %0d clk_reg edges with clk_reg locked to clk_core",
                       ordinary_edges, port_edges));
      foreach (release_fractions[k])
        release_reg(release_fractions[k], ordinary_edges);
      free_reg_clock();
      fastest_edges = fastest_before;
      $display("with clk_reg locked to clk_core: ordinary request %0d clk_reg edges, request held from the rst_reg_n release %0d",
               ordinary_edges, port_edges);
      report_check("rst_reg_n release: request taken at clk_reg edge 4", errors_before);
    endtask

    // Chain B and the FIFO overrun

    task test_chain_b_overrun();
      int errors_before;
      int hold_start;
      int total_before;
      int found;
      logic [31:0] accepted_start;
      logic [31:0] accepted_end;
      logic [31:0] value;
      pac_model snapshot;

      // Chain B through each reset
      errors_before = error_count;
      offer_noise(3000);
      for (int step = 0; step < 6; step++) begin
        repeat (random_range(20, 40))
          @(posedge clk_adc);
        #(real'(step) * 1.3);
        pulse_resets(step % 3 == 1, step % 3 == 0, step % 3 == 2);
        if (step % 3 == 1)
          model.core_reset();
        if (step % 3 == 0)
          model.input_loss();
      end
      repeat (200)
        @(posedge clk_adc);
      stop_traffic();
      if (rxb_compared < 300)
        fail($sformatf("only %0d chain B samples compared", rxb_compared));
      clear_flags();
      reg_read(ADDR_ACCEPTED, value);
      model.accepted = value;
      report_check($sformatf("chain B latency of two clk_adc cycles (%0d samples)", rxb_compared), errors_before);

      // Overrun: hold clk_core while chain A keeps coming
      errors_before = error_count;
      random_setup(2);
      write_both(ADDR_THR_MIN, 150);
      start_quiet(1'b0);
      mark_events();
      accepted_start = model.accepted;
      total_before = sample_time.size();
      offer_channel(0, CODE_LENGTH * 9);
      wait_samples(total_before + CODE_LENGTH + 60);
      feed_model = 1'b0;
      snapshot = model.copy();
      hold_start = sample_time.size();
      @(negedge clk_core);
      core_hold = 1'b1;
      repeat (40)
        @(posedge clk_adc);
      core_hold = 1'b0;
      wait_traffic_done();
      settle_events();
      stop_acquisition("overrun");
      reg_read(ADDR_ACCEPTED, accepted_end);
      expect_read(ADDR_STATUS, 32'd1 << STATUS_OVERRUN, "OVERRUN after the hold", 32'd1 << STATUS_OVERRUN);

      // The beats kept are those before the FIFO filled and those after it had room again
      found = -1;
      for (int kept = 0; kept <= 10 && found < 0; kept++) begin
        pac_model candidate;
        int dropped;
        dropped = (sample_time.size() - total_before) - int'(accepted_end - accepted_start);
        candidate = snapshot.copy();
        for (int k = hold_start; k < hold_start + kept; k++)
          candidate.push_beat(sample_i[k], sample_q[k], k);
        for (int k = hold_start + kept + dropped; k < sample_time.size(); k++)
          candidate.push_beat(sample_i[k], sample_q[k], k);
        if (events_agree(candidate) && candidate.windows >= snapshot.windows + 2) begin
          found = kept;
          model = candidate;
          if (model.running)
            void'(model.host_write(ADDR_CTRL, 32'd1 << CTRL_STOP));
        end
      end
      if (found < 0) begin
        fail("events after the overrun match no run of dropped beats");
        for (int k = dut_event_mark; k < dut_events.size(); k++)
          $display("  event %s", event_text(dut_events[k]));
        model = snapshot;
      end
      else
        $display("overrun: %0d beats dropped, %0d kept during the hold",
                 (sample_time.size() - total_before) - int'(accepted_end - accepted_start), found);
      compare_events("windows after the overrun");
      model.accepted = accepted_end;
      model.overrun = 1'b1;
      if (found >= 0)
        check_results("windows after the overrun");
      expect_model(ADDR_STATUS, "OVERRUN stays set", 32'h0000_FFFE);
      clear_flags();
      expect_model(ADDR_STATUS, "OVERRUN cleared");

      // A clean window afterwards, and no new overrun at the full rate
      random_setup(2);
      run_single_window("window after the overrun");
      check_results("window after the overrun");
      offer_noise(1500);
      wait_traffic_done();
      expect_model(ADDR_STATUS, "no overrun at the full rate");
      expect_model(ADDR_ACCEPTED, "accepted count after the overrun");
      report_check("FIFO overrun with the core clock held", errors_before);
    endtask

    // Event time
    // Beats are numbered as ACCEPTED counts them. fill_start is the number of the first fill
    // beat of the acquisition under test, and channel_origin the number of channel beat 0.

    longint fill_start = 0;
    longint channel_origin = 0;

    task wait_new_events(int count, string label);
      for (int cycle = 0; dut_events.size() < dut_event_mark + count; cycle++) begin
        if (cycle > 50000) begin
          fail($sformatf("%s: %0d of %0d events seen", label, dut_events.size() - dut_event_mark, count));
          return;
        end
        @(posedge clk_core);
      end
    endtask

    task wait_next_event(string label);
      int seen;
      seen = dut_events.size();
      for (int cycle = 0; dut_events.size() == seen; cycle++) begin
        if (cycle > 50000) begin
          fail($sformatf("%s: no event", label));
          return;
        end
        @(posedge clk_core);
      end
    endtask

    // STOP well inside a window, away from a race with its last beat
    task stop_mid_window(string label);
      while (model.fill_count < CODE_LENGTH || model.window_beat < 40 || model.window_beat > 120)
        @(posedge clk_adc);
      stop_acquisition(label);
    endtask

    // Sample number of the newest sample of the path's code period that ends in the first
    // symbol of the given window, taken from the placement of the channel
    function longint placed_sample(int lag, int window);
      longint first;
      first = fill_start + CODE_LENGTH + longint'(CODE_LENGTH) * model.win_len * window;
      for (longint beat = first; beat < first + CODE_LENGTH; beat++)
        if (chip_of(int'(beat - channel_origin), lag) == CODE_LENGTH - 1)
          return (4 * beat + lag % 4) & SAMPLE_MASK;
      return -1;
    endfunction

    function longint first_path_sample(logic [31:0] time_word, logic [31:0] event_word, int length);
      return (4 * (longint'(time_word) - longint'(CODE_LENGTH) * length) + longint'(event_word[31:23])) & SAMPLE_MASK;
    endfunction

    // EVENT_TIME against the model, and the first-path sample that it gives with the event
    // word against the sample on which the path was placed
    task check_first_path(string label, logic [31:0] word, int lag, int window, output logic [31:0] time_word);
      longint seen;
      longint expected;
      reg_read(ADDR_EVENT_TIME, time_word);
      compare_read(ADDR_EVENT_TIME, time_word, model.event_time(), label, '1);
      seen = first_path_sample(time_word, word, model.win_len);
      expected = placed_sample(lag, window);
      if (verbose)
        $display("%0.1f ns: %s: EVENT_TIME %0d, event %s, first-path sample %0d", $realtime, label, time_word,
                 event_text(word), seen);
      if (seen != expected)
        fail($sformatf("%s: EVENT_TIME %0d and first path %0d give sample %0d, the path at lag %0d was placed to end on %0d",
                       label, time_word, word[31:23], seen, lag, expected));
    endtask

    function void check_spacing(string label, logic [31:0] earlier, logic [31:0] later, int windows);
      logic [31:0] expected;
      expected = 32'(windows * CODE_LENGTH * model.win_len);
      if (later - earlier != expected)
        fail($sformatf("%s: event times %0d and %0d are %0d beats apart, expected %0d", label, earlier, later,
                       later - earlier, expected));
    endfunction

    // A first path with a stronger peak behind it in another lane
    function void set_two_paths(int first_lag, int peak_lag);
      paths.delete();
      add_path(first_lag, gain(5), -gain(5));
      add_path(peak_lag, gain(7), gain(7));
    endfunction

    // The threshold lies at half the first path's magnitude. It is above what a window
    // keeps of the previous window's paths in its first symbol, so that a window of
    // zeros after them misses.
    task set_event_setup(int length);
      msequence_code();
      load_code();
      write_both(ADDR_WIN_LEN, length);
      write_both(ADDR_THR_MIN, CODE_LENGTH * length * gain(5));
      write_both(ADDR_THR_SCALE, 0);
      write_both(ADDR_FP_SPAN, 32);
      noise_level = 0;
    endtask

    task start_placed(bit single);
      start_quiet(single);
      fill_start = longint'(model.accepted);
      channel_origin = fill_start;
    endtask

    // Continuous windows before any read of EVENT: an event, two misses, two events and a STOP
    task test_times_continuous();
      int errors_before;
      int window_beats;
      int first_sample;
      int missed_before;
      logic [31:0] times [5];
      logic [31:0] value;

      errors_before = error_count;
      mark_events();
      set_event_setup(2);
      window_beats = 2 * CODE_LENGTH;
      missed_before = model.missed;
      start_placed(1'b0);
      first_sample = sample_time.size();
      set_two_paths(301, 310);
      offer_channel(0, CODE_LENGTH + window_beats);
      paths.delete();
      offer_channel(CODE_LENGTH + window_beats, 2 * window_beats);
      set_two_paths(499, 2);
      offer_channel(CODE_LENGTH + 3 * window_beats, 2 * window_beats + 100);

      wait_new_events(1, "first window");
      check_first_path("first window, lanes 1 and 2", evt_data, 301, 0, times[0]);

      // Window 1 has missed and window 3 has not ended yet
      wait_samples(first_sample + CODE_LENGTH + 2 * window_beats + 2);
      settle_events();
      expect_model(ADDR_MISSED, "missed window");
      if (model.missed != missed_before + 1 || model.events.size() != model_event_mark + 1)
        fail("the model does not miss the window of zeros");
      expect_read(ADDR_EVENT_TIME, times[0], "EVENT_TIME after a missed window");

      wait_new_events(2, "window after two misses");
      check_first_path("window after two misses", evt_data, 499, 3, times[3]);
      check_spacing("events around two misses", times[0], times[3], 3);
      wait_new_events(3, "next window");
      check_first_path("next window, first path wrapped behind lag 0", evt_data, 499, 4, times[4]);
      check_spacing("consecutive events", times[3], times[4], 1);

      // STOP in the middle of window 5
      wait (beat_queue.size() == 0);
      stop_acquisition("STOP in mid-window");
      wait_traffic_done();
      settle_events();
      compare_events("continuous windows with misses");
      expect_read(ADDR_EVENT_TIME, times[4], "EVENT_TIME after a STOP in mid-window");
      reg_read(ADDR_STATUS, value);
      if (int'(value[31:16]) != 5)
        fail($sformatf("STATUS.WINDOWS is %0d after five windows and a STOP", value[31:16]));
      report_check("event times of continuous windows, misses and a STOP", errors_before);
    endtask

    // An input loss in mid-window, then a refill from the first beat after it
    task test_times_input_loss();
      int errors_before;
      logic [31:0] before_loss;
      logic [31:0] after_refill;

      errors_before = error_count;
      mark_events();
      start_placed(1'b0);
      set_two_paths(164, 171);
      offer_channel(0, CODE_LENGTH + 2 * CODE_LENGTH + 120);
      wait_new_events(1, "window before the loss");
      check_first_path("window before the loss, lanes 0 and 3", evt_data, 164, 0, before_loss);
      wait_traffic_done();

      feed_model = 1'b0;
      pulse_resets(1'b0, 1'b1, 1'b0);
      model.input_loss();
      settle_events();
      compare_events("input loss in mid-window");
      expect_read(ADDR_EVENT_TIME, before_loss, "EVENT_TIME after an input loss in mid-window");

      repeat (8)
        @(posedge clk_adc);
      feed_model = 1'b1;
      fill_start = longint'(model.accepted);
      channel_origin = fill_start;
      set_two_paths(246, 251);
      offer_channel(0, CODE_LENGTH + 2 * CODE_LENGTH + 100);
      wait_new_events(1, "window after the refill");
      check_first_path("window after the refill, lanes 2 and 3", evt_data, 246, 0, after_refill);
      wait (beat_queue.size() == 0);
      stop_acquisition("after the refill");
      wait_traffic_done();
      settle_events();
      compare_events("after the refill");
      clear_flags();
      report_check("event times across an input loss in mid-window", errors_before);
    endtask

    // Single windows of 5 and 32 symbols. EVENT_TIME is read while the event is raised and
    // gives the old time up to some read and the new one from then on.
    task test_times_single(int length, int first_lag, int peak_lag);
      int errors_before;
      bit switched;
      logic [31:0] old_time;
      logic [31:0] new_time;
      logic [31:0] value;

      errors_before = error_count;
      mark_events();
      set_event_setup(length);
      start_placed(1'b1);
      set_two_paths(first_lag, peak_lag);
      offer_channel(0, CODE_LENGTH * (length + 1));
      old_time = model.event_time();
      wait (beat_queue.size() == 0);
      repeat (2)
        @(posedge clk_adc);
      new_time = model.event_time();
      switched = 1'b0;
      for (int read = 0; read < 40 && !switched; read++) begin
        reg_read(ADDR_EVENT_TIME, value);
        if (value === new_time)
          switched = 1'b1;
        else if (value !== old_time)
          fail($sformatf("EVENT_TIME reads %0d as the event is raised, expected %0d or %0d", value, old_time, new_time));
      end
      wait_stopped("single window");
      compare_events($sformatf("single window of %0d symbols", length));
      check_first_path($sformatf("single window of %0d symbols", length), evt_data, first_lag, 0, value);
      expect_read(ADDR_EVENT_TIME, new_time, "repeated EVENT_TIME read");
      report_check($sformatf("event time of a single window of %0d symbols, first path in lane %0d", length,
                             first_lag % 4), errors_before);
    endtask

    // EVENT and then EVENT_TIME, checked against the event of the word returned
    task read_event_pair(string label, output logic [31:0] word, output logic [31:0] time_word);
      reg_read(ADDR_EVENT, word);
      if (model.kept_event < 0 || model.events[model.kept_event] !== word)
        fail($sformatf("%s: EVENT reads %s, which no window gave", label, event_text(word)));
      reg_read(ADDR_EVENT_TIME, time_word);
      compare_read(ADDR_EVENT_TIME, time_word, model.event_time(), label, '1);
    endtask

    // A path that moves in every window, so that consecutive events differ
    function void offer_moving_path(int count);
      offer_channel(0, CODE_LENGTH);
      for (int window = 0; window < count; window++) begin
        paths.delete();
        add_path((window * 83 + 17) % LAG_COUNT, gain(7), gain(-5));
        offer_channel(CODE_LENGTH + 2 * CODE_LENGTH * window, 2 * CODE_LENGTH);
      end
    endfunction

    task test_times_kept();
      int errors_before;
      logic [31:0] word;
      logic [31:0] kept;
      logic [31:0] value;
      logic [31:0] reply;
      bit done;

      // Reads that meet new events
      errors_before = error_count;
      mark_events();
      set_event_setup(2);
      start_placed(1'b0);
      offer_moving_path(24);
      wait_new_events(1, "first moving window");
      read_event_pair("first EVENT and EVENT_TIME", word, kept);
      wait_new_events(2, "event after the EVENT read");
      if (model.events[model.current_event] == word)
        fail("consecutive windows gave the same event word");
      expect_read(ADDR_EVENT_TIME, kept, "EVENT_TIME after a new event");
      expect_read(ADDR_EVENT_TIME, kept, "EVENT_TIME read twice");
      reg_read(ADDR_ACCEPTED, value);
      reg_read(ADDR_CIR + 12'(word[22:14]), value);
      write_both(ADDR_THR_MIN, 77);
      clear_flags();
      reg_write(ADDR_EVENT_TIME, 32'h0000_0001);
      expect_read(ADDR_EVENT_TIME, kept, "EVENT_TIME after other reads and writes");
      read_event_pair("EVENT read after the new event", word, value);
      if (value == kept)
        fail("the second EVENT read kept the old time");
      report_check("EVENT_TIME gives the time of the word that EVENT returned", errors_before);

      // rst_reg_n between the reads, and during an EVENT_TIME read
      errors_before = error_count;
      read_event_pair("EVENT before rst_reg_n", word, kept);
      wait_next_event("event before rst_reg_n");
      pulse_resets(1'b0, 1'b0, 1'b1);
      reg_read(ADDR_EVENT_TIME, value, 1'b1);
      compare_read(ADDR_EVENT_TIME, value, kept, "EVENT_TIME after rst_reg_n", '1);
      for (int step = 0; step < 12; step++) begin
        fork
          reg_access(1'b0, ADDR_EVENT_TIME, '0, reply, done);
          begin
            wait (reg_req === 1'b1);
            #(real'(step) * reg_period_ns * 0.75 + real'(random_range(0, 99)) * 0.05);
            pulse_resets(1'b0, 1'b0, 1'b1);
          end
        join
        if (done)
          compare_read(ADDR_EVENT_TIME, reply, kept, "EVENT_TIME read acknowledged before rst_reg_n", '1);
        reg_read(ADDR_EVENT_TIME, value, 1'b1);
        compare_read(ADDR_EVENT_TIME, value, kept, $sformatf("EVENT_TIME after rst_reg_n in a read, step %0d", step), '1);
      end
      report_check("rst_reg_n between EVENT and EVENT_TIME", errors_before);

      // Pairs at random moments, some of them as an event is raised
      errors_before = error_count;
      for (int pair = 0; pair < 24; pair++) begin
        #(real'(random_range(0, 1200)));
        read_event_pair($sformatf("pair %0d", pair), word, value);
      end
      stop_mid_window("moving path");
      stop_traffic();
      settle_events();
      compare_events("moving path");
      read_event_pair("pair after the STOP", word, value);
      report_check("EVENT and EVENT_TIME pairs as events are raised", errors_before);
    endtask

    // Core reset in mid-window with a kept time, then EVENT_TIME from 0
    task test_times_core_reset();
      int errors_before;
      logic [31:0] word;
      logic [31:0] kept;
      logic [31:0] value;

      errors_before = error_count;
      mark_events();
      set_event_setup(2);
      start_placed(1'b0);
      offer_moving_path(3);
      wait_new_events(1, "window before the core reset");
      read_event_pair("EVENT before the core reset", word, kept);
      wait_new_events(2, "second window before the core reset");
      expect_read(ADDR_EVENT_TIME, kept, "kept time before the core reset");
      wait_samples(sample_time.size() + CODE_LENGTH);
      stop_traffic();
      model.core_reset();
      pulse_resets(1'b1, 1'b0, 1'b0);
      settle_events();
      compare_events("core reset in mid-window");
      expect_read(ADDR_EVENT_TIME, 0, "EVENT_TIME after a core reset");

      set_event_setup(2);
      start_placed(1'b1);
      if (fill_start != 0)
        fail($sformatf("ACCEPTED is %0d after a core reset with chain A quiet", fill_start));
      set_two_paths(389, 396);
      offer_channel(0, 3 * CODE_LENGTH);
      wait_samples(sample_time.size() + 2 * CODE_LENGTH);
      expect_read(ADDR_EVENT_TIME, 0, "EVENT_TIME before the first event after a core reset");
      wait_new_events(1, "first window after a core reset");
      check_first_path("first window after a core reset, before an EVENT read", evt_data, 389, 0, value);
      if (value != 3 * CODE_LENGTH)
        fail($sformatf("the first window after a core reset ends at EVENT_TIME %0d", value));
      wait_stopped("first window after a core reset");
      check_results("first window after a core reset");
      report_check("core reset clears the event time and the kept time", errors_before);
    endtask

    // START as chain A beats arrive: the first fill beat lies between the ACCEPTED reads
    // around the START, and the event places it exactly
    task test_start_in_traffic();
      int errors_before;
      int first_sample;
      int fill_beat;
      logic [31:0] accepted_before;
      logic [31:0] accepted_after;
      logic [31:0] word;
      logic [31:0] time_word;
      longint seen;
      longint expected;
      pac_model snapshot;
      pac_model candidate;

      errors_before = error_count;
      mark_events();
      set_event_setup(2);
      write_both(ADDR_CTRL, 32'd1 << CTRL_SINGLE);
      stop_traffic();
      reg_read(ADDR_ACCEPTED, accepted_before);
      if (accepted_before !== model.accepted)
        fail($sformatf("ACCEPTED is %0d, expected %0d", accepted_before, model.accepted));
      feed_model = 1'b0;
      snapshot = model.copy();
      channel_origin = longint'(accepted_before);
      first_sample = sample_time.size();
      paths.delete();
      add_path(201, gain(7), gain(5));
      offer_channel(0, 1000);

      wait_samples(first_sample + 40 + random_range(0, 30));
      reg_read(ADDR_ACCEPTED, accepted_before);
      reg_write(ADDR_CTRL, (32'd1 << CTRL_SINGLE) | (32'd1 << CTRL_START));
      reg_read(ADDR_ACCEPTED, accepted_after);
      wait_stopped("START as beats arrive");
      stop_traffic();
      settle_events();
      reg_read(ADDR_EVENT, word);
      reg_read(ADDR_EVENT_TIME, time_word);

      fill_beat = int'(time_word) - 3 * CODE_LENGTH;
      if (fill_beat < int'(accepted_before) || fill_beat > int'(accepted_after))
        fail($sformatf("EVENT_TIME %0d puts the first fill beat at %0d, outside the ACCEPTED reads %0d and %0d",
                       time_word, fill_beat, accepted_before, accepted_after));
      else begin
        candidate = snapshot;
        for (int k = first_sample; k < sample_time.size(); k++) begin
          if (channel_origin + longint'(k - first_sample) == longint'(fill_beat))
            void'(candidate.host_write(ADDR_CTRL, (32'd1 << CTRL_SINGLE) | (32'd1 << CTRL_START)));
          candidate.push_beat(sample_i[k], sample_q[k], k);
        end
        model = candidate;
        model.read_event(word);
        compare_read(ADDR_EVENT_TIME, time_word, model.event_time(), "START as beats arrive", '1);
        compare_events("START as beats arrive");
        check_results("START as beats arrive");
      end
      fill_start = longint'(fill_beat);
      seen = first_path_sample(time_word, word, 2);
      expected = placed_sample(201, 0);
      if (seen != expected)
        fail($sformatf("START as beats arrive: EVENT_TIME %0d and first path %0d give sample %0d, the path was placed to end on %0d",
                       time_word, word[31:23], seen, expected));
      $display("START as beats arrive: ACCEPTED %0d before and %0d after, first fill beat %0d", accepted_before, accepted_after,
               fill_beat);
      report_check("START as chain A beats arrive", errors_before);
    endtask

    task test_event_time();
      test_times_continuous();
      test_times_input_loss();
      test_times_single(5, 42, 45);
      test_times_single(32, 255, 262);
      test_times_kept();
      test_times_core_reset();
      test_start_in_traffic();
    endtask

    // EVENT_NEW

    task flag_window(string label, int first_lag, int peak_lag);
      set_two_paths(first_lag, peak_lag);
      run_single_window(label);
      if (!model.last_had_event)
        fail($sformatf("%s: the model raised no event", label));
    endtask

    task test_flag_basics();
      int errors_before;
      logic [31:0] data;
      logic [11:0] others [$];

      errors_before = error_count;
      expect_model(ADDR_ID, "ID of release 1.5");
      report_check($sformatf("ID revision 0x%02h", REVISION), errors_before);

      // Set by an event, kept by reads
      errors_before = error_count;
      write_both(ADDR_STATUS, 32'd1 << STATUS_EVENT_NEW);
      expect_model(ADDR_STATUS, "EVENT_NEW cleared before the first event");
      set_event_setup(2);
      flag_window("first event", 120, 131);
      expect_model(ADDR_STATUS, "EVENT_NEW after an event");
      expect_model(ADDR_STATUS, "EVENT_NEW read twice");
      expect_model(ADDR_EVENT, "EVENT with EVENT_NEW set");
      expect_model(ADDR_STATUS, "EVENT_NEW after a read of EVENT");
      report_check("EVENT_NEW set by an event, by the read that finds RUNNING = 0, and kept by reads", errors_before);

      // Writes that must leave it set: 0 in bit 5, and bit 5 at every other register and at
      // every address one bit away from STATUS
      errors_before = error_count;
      write_both(ADDR_STATUS, 32'hFFFF_FFDF);
      expect_model(ADDR_STATUS, "write of 0 to bit 5 and 1 to every other bit");
      write_both(ADDR_STATUS, 0);
      expect_model(ADDR_STATUS, "write of 0 to STATUS");
      for (int address = 0; address <= ADDR_CODE + 7; address++)
        if (address != ADDR_STATUS)
          others.push_back(12'(address));
      for (int bit_number = 5; bit_number < 12; bit_number++)
        others.push_back(ADDR_STATUS ^ (12'd1 << bit_number));
      foreach (others[n]) begin
        if (others[n] == ADDR_CTRL || (others[n] >= ADDR_WIN_LEN && others[n] <= ADDR_FP_SPAN)
            || (others[n] >= ADDR_CODE && others[n] < ADDR_CODE + 8))
          data = 32'd1 << STATUS_EVENT_NEW;
        else
          data = 32'hFFFF_FFFF;
        write_both(others[n], data);
        expect_model(ADDR_STATUS, $sformatf("EVENT_NEW after a write of 0x%08h to 0x%03h", data, others[n]));
      end
      report_check("EVENT_NEW kept through writes of 0 to bit 5 and writes of other addresses", errors_before);

      // Write one to clear, and set again by the next event
      errors_before = error_count;
      write_both(ADDR_STATUS, 32'd1 << STATUS_EVENT_NEW);
      expect_model(ADDR_STATUS, "EVENT_NEW cleared");
      expect_model(ADDR_EVENT, "EVENT after EVENT_NEW is cleared");
      write_both(ADDR_STATUS, 32'd1 << STATUS_EVENT_NEW);
      expect_model(ADDR_STATUS, "EVENT_NEW cleared twice");
      set_event_setup(2);
      flag_window("event after a clear", 300, 306);
      expect_model(ADDR_STATUS, "EVENT_NEW set again");
      write_both(ADDR_STATUS, 32'hFFFF_FFFF);
      expect_model(ADDR_STATUS, "write of all ones to STATUS");
      report_check("EVENT_NEW cleared by a write of 1 to bit 5", errors_before);

      errors_before = error_count;
      paths.delete();
      run_single_window("window without an event");
      if (model.last_had_event)
        fail("the model raised an event in a window of zeros");
      expect_model(ADDR_STATUS, "EVENT_NEW after a window without an event");
      expect_model(ADDR_MISSED, "window without an event");
      report_check("a window without an event leaves EVENT_NEW clear", errors_before);

      // Continuous windows, cleared after each event
      errors_before = error_count;
      mark_events();
      start_quiet(1'b0);
      offer_moving_path(5);
      for (int window = 0; window < 5; window++) begin
        wait_new_events(window + 1, "continuous windows");
        expect_model(ADDR_STATUS, $sformatf("EVENT_NEW after event %0d of continuous windows", window), 32'h0000_FFFF);
        write_both(ADDR_STATUS, 32'd1 << STATUS_EVENT_NEW);
        expect_model(ADDR_STATUS, $sformatf("EVENT_NEW cleared after event %0d", window), 32'h0000_FFFF);
      end
      wait (beat_queue.size() == 0);
      stop_acquisition("continuous windows");
      settle_events();
      compare_events("continuous windows");
      check_results("continuous windows");
      report_check("EVENT_NEW set by every event of continuous windows", errors_before);
    endtask

    // The first request after each reset reads the flag
    task expect_status_after_reset(string label, input logic [31:0] mask = '1);
      logic [31:0] value;
      reg_read(ADDR_STATUS, value, 1'b1);
      compare_read(ADDR_STATUS, value, model.status_word(), label, mask);
    endtask

    task test_flag_resets();
      int errors_before;
      logic [31:0] value;

      // Stopped, with the flag set
      errors_before = error_count;
      set_event_setup(2);
      flag_window("event before the resets", 60, 64);
      pulse_resets(1'b0, 1'b0, 1'b1);
      expect_status_after_reset("EVENT_NEW after rst_reg_n");
      pulse_resets(1'b0, 1'b1, 1'b0);
      model.input_loss();
      expect_status_after_reset("EVENT_NEW after rst_adc_n");
      clear_flags();
      expect_model(ADDR_STATUS, "EVENT_NEW after the other flags are cleared");

      // In traffic, inside the window after an event
      mark_events();
      start_quiet(1'b0);
      offer_moving_path(2);
      wait_new_events(1, "event before the resets in traffic");
      wait_samples(sample_time.size() + 60);
      pulse_resets(1'b0, 1'b0, 1'b1);
      expect_status_after_reset("EVENT_NEW after rst_reg_n in traffic", 32'h0000_FFFF);
      feed_model = 1'b0;
      pulse_resets(1'b0, 1'b1, 1'b0);
      model.input_loss();
      expect_status_after_reset("EVENT_NEW after rst_adc_n in traffic", 32'h0000_FFFF);
      stop_traffic();
      stop_acquisition("resets in traffic");
      settle_events();
      compare_events("resets in traffic");
      reg_read(ADDR_ACCEPTED, value);
      model.recount(value, model.events.size());
      feed_model = 1'b1;
      check_results("resets in traffic");
      clear_flags();
      report_check("rst_reg_n and rst_adc_n leave EVENT_NEW set", errors_before);

      // rst_core_n in traffic, with the flag set by the window before
      errors_before = error_count;
      mark_events();
      start_quiet(1'b0);
      offer_moving_path(2);
      wait_new_events(1, "event before rst_core_n in traffic");
      wait_samples(sample_time.size() + 60);
      feed_model = 1'b0;
      model.core_reset();
      pulse_resets(1'b1, 1'b0, 1'b0);
      expect_status_after_reset("EVENT_NEW after rst_core_n in traffic");
      expect_model(ADDR_EVENT, "EVENT after rst_core_n");
      stop_traffic();
      settle_events();
      compare_events("rst_core_n in traffic");
      reg_read(ADDR_ACCEPTED, value);
      model.accepted = value;
      feed_model = 1'b1;
      set_event_setup(2);
      flag_window("first event after rst_core_n", 200, 207);
      expect_model(ADDR_STATUS, "EVENT_NEW set by the first event after rst_core_n");
      report_check("rst_core_n in traffic clears EVENT_NEW and the next event sets it", errors_before);

      errors_before = error_count;
      write_both(ADDR_STATUS, 32'd1 << STATUS_EVENT_NEW);
      pulse_resets(1'b0, 1'b1, 1'b1);
      model.input_loss();
      expect_status_after_reset("EVENT_NEW clear after rst_adc_n and rst_reg_n");
      clear_flags();
      report_check("rst_reg_n and rst_adc_n leave EVENT_NEW clear", errors_before);
    endtask

    // Requests raised in every clk_core cycle around an event. clk_reg is locked to three
    // clk_core periods, so the number of clk_core cycles from a request to the event decides
    // its outcome, which changes once, from the event first to the request first.
    int race_first [3];
    int race_late [3];
    string race_name [3] = '{"STATUS read", "EVENT read", "write of 1 to EVENT_NEW"};

    function bit race_closed(int kind);
      return race_late[kind] == race_first[kind] + 1;
    endfunction

    // A first guess of 8 cycles, steps of 6 until both outcomes are seen, then halving
    function int race_target(int kind);
      if (race_first[kind] < -900 && race_late[kind] > 900)
        return 8;
      if (race_first[kind] < -900)
        return race_late[kind] - 6;
      if (race_late[kind] > 900)
        return race_first[kind] + 6;
      return (race_first[kind] + race_late[kind] + 1) / 2;
    endfunction

    function void race_record(int kind, int cycles, bit event_first);
      if (event_first && cycles >= race_late[kind])
        fail($sformatf("%s raised %0d cycles before an event found the event first, one raised %0d cycles before did not",
                       race_name[kind], cycles, race_late[kind]));
      else if (!event_first && cycles <= race_first[kind])
        fail($sformatf("%s raised %0d cycles before an event came first, one raised %0d cycles before found the event",
                       race_name[kind], cycles, race_first[kind]));
      else if (event_first && cycles > race_first[kind])
        race_first[kind] = cycles;
      else if (!event_first && cycles < race_late[kind])
        race_late[kind] = cycles;
    endfunction

    task test_flag_race();
      int errors_before;
      int bubbles [RACE_WINDOWS];
      int kind;
      int cycles;
      int seen;
      realtime previous_event;
      realtime predicted;
      realtime raise_edge;
      logic [31:0] old_word;
      logic [31:0] new_word;
      logic [31:0] value;
      bit event_first;
      beat_t idle;

      errors_before = error_count;

      // No bound found yet
      foreach (race_first[k]) begin
        race_first[k] = -1000;
        race_late[k] = 1000;
      end
      set_event_setup(2);
      lock_reg_clock();
      mark_events();
      start_quiet(1'b0);

      // Windows of two symbols whose path moves, each after up to three idle beats, so that
      // the event falls in any clk_core cycle of a clk_reg cycle
      idle.valid = 1'b0;
      idle.i = '0;
      idle.q = '0;
      offer_channel(0, CODE_LENGTH);
      for (int window = 0; window < RACE_WINDOWS; window++) begin
        bubbles[window] = random_range(0, 3);
        repeat (bubbles[window])
          beat_queue.push_back(idle);
        paths.delete();
        add_path((window * 83 + 17) % LAG_COUNT, gain(7), gain(-5));
        offer_channel(CODE_LENGTH + 2 * CODE_LENGTH * window, 2 * CODE_LENGTH);
      end

      wait_new_events(1, "first window of the race");
      previous_event = dut_event_times[dut_events.size() - 1];
      for (int window = 1; window < RACE_WINDOWS; window++) begin
        if (race_closed(0) && race_closed(1) && race_closed(2))
          break;
        kind = window % 3;
        while (race_closed(kind))
          kind = (kind + 1) % 3;
        seen = dut_events.size();
        old_word = dut_events[seen - 1];
        if (kind == 0)
          write_both(ADDR_STATUS, 32'd1 << STATUS_EVENT_NEW);

        // The event follows the previous one by the window's beats and idle beats. The
        // request rises 1 ns after the last clk_reg edge at least the target's cycles before.
        predicted = previous_event + real'(2 * CODE_LENGTH + bubbles[window]) * adc_period_ns;
        raise_edge = last_reg_rise + $floor((predicted - real'(race_target(kind)) * core_period_ns - 1.0 - last_reg_rise)
                                            / reg_period_ns) * reg_period_ns;
        if (raise_edge - reg_period_ns / 2.0 <= $realtime) begin
          fail($sformatf("race window %0d: no time left to place the request", window));
          break;
        end
        #(raise_edge - reg_period_ns / 2.0 - $realtime);
        if (kind == 2)
          reg_write(ADDR_STATUS, 32'd1 << STATUS_EVENT_NEW);
        else
          reg_read(kind == 0 ? ADDR_STATUS : ADDR_EVENT, value);
        wait_new_events(seen - dut_event_mark + 1, "race");
        if (dut_events.size() <= seen)
          break;
        new_word = dut_events[seen];
        previous_event = dut_event_times[seen];
        cycles = int'($floor((previous_event - request_raised) / core_period_ns));

        case (kind)
          0: begin
            event_first = value[STATUS_EVENT_NEW];
            reg_read(ADDR_STATUS, value);
            if (value[STATUS_EVENT_NEW] !== 1'b1)
              fail("EVENT_NEW reads 0 in the read after one that met an event");
          end
          1: begin
            if (value !== old_word && value !== new_word)
              fail($sformatf("EVENT read as an event is raised returns %s, neither %s nor %s", event_text(value),
                             event_text(old_word), event_text(new_word)));
            event_first = value === new_word;
          end
          default: begin
            reg_read(ADDR_STATUS, value);
            event_first = !value[STATUS_EVENT_NEW];
            model.event_new = value[STATUS_EVENT_NEW];
          end
        endcase
        if (verbose)
          $display("%0.1f ns: race window %0d, %s %0d cycles before the event, event first %0d", $realtime, window,
                   race_name[kind], cycles, event_first);
        race_record(kind, cycles, event_first);
      end

      stop_traffic();
      stop_acquisition("race");
      settle_events();
      compare_events("race");
      free_reg_clock();

      for (int k = 0; k < 3; k++)
        if (!race_closed(k))
          fail($sformatf("%s: the cycle where the event stops coming first was not found (%0d and %0d)", race_name[k],
                         race_first[k], race_late[k]));
        else
          $display("%s raised up to %0d clk_core cycles before an event finds the event first", race_name[k],
                   race_first[k]);
      if (race_first[0] != race_first[1])
        fail($sformatf("a STATUS read finds EVENT_NEW set up to %0d cycles before the event, an EVENT read finds the new word up to %0d",
                       race_first[0], race_first[1]));

      // A write executes in the command's first cycle, in which a read takes its select, and
      // the read returns the registers as that cycle's edge leaves them. A clear raised as
      // many cycles before the event as the last read that finds the event therefore meets
      // the event in one cycle, and the flag must stay set.
      if (race_first[2] != race_first[1] - 1)
        fail($sformatf("clears raised up to %0d cycles before an event come after it, expected up to %0d, one cycle less than reads",
                       race_first[2], race_first[1] - 1));
      report_check("STATUS read, EVENT read and EVENT_NEW clear in each clk_core cycle of an event", errors_before);
    endtask

    task test_event_new();
      test_flag_basics();
      test_flag_resets();
      test_flag_race();
    endtask

  endclass

  pac_tests tests;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 7.142;
    random_state = random_state ^ (seed * 32'h0001_0DCD);
    if (random_state == 0)
      random_state = 1;
    filler_state = filler_state ^ seed;

    fork
      drive_core_clock(0.7);
      drive_adc_clock(2.3 + real'(seed % 9) * 0.83);
      drive_reg_clock(1.1 + real'(seed % 5) * 2.9);
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: the run passed %0.0f us", watchdog_us));
        finish_bench();
      end
    join_none

    tests = new();
    tests.power_on();
    case (test_name)
      "workload": tests.test_workload();
      "windows": tests.test_windows();
      "search": tests.test_search();
      "resets": begin
        tests.test_resets_fifo();
        tests.test_resets_port();
        tests.test_release_edges();
      end
      "chain_b_overrun": tests.test_chain_b_overrun();
      "event_time": begin
        tests.test_event_time();
        tests.test_event_new();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("STATUS reads checked against evt_valid: %0d with EVENT_NEW set, %0d clear, %0d free",
             tests.flag_reads_set, tests.flag_reads_clear, tests.flag_reads_free);
    finish_bench();
  end

endmodule
