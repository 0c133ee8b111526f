// EVENT_TIME and the first-path sample across the wrap of ACCEPTED after 2**32 beats
`timescale 1ns/1ps
module event_time_wrap_tb;

  import pac_model_pkg::*;

  localparam longint COUNT_MODULUS = 64'd1 << 32;
  localparam longint SAMPLE_MASK = (64'd1 << 34) - 1;
  localparam real WATCHDOG_NS = 200000.0;

  // Ports
  logic clk_core = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_adc_n = 1'b0;
  logic rst_reg_n = 1'b0;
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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Clocks
  // The core period is the level's: 7.142 ns unless +period_ns names another
  real core_period_ns = 7.142;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #2.3;
    forever #(8.012 / 2.0) clk_adc = ~clk_adc;
  end

  initial begin
    #1.1;
    forever #(15.625 / 2.0) clk_reg = ~clk_reg;
  end

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("WRAP FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // Chain A
  logic [47:0] beat_queue [$];
  int beats_taken = 0;

  always @(posedge clk_adc) begin
    if (rxa_valid)
      beats_taken++;
    if (beat_queue.size() > 0) begin
      {rxa_i, rxa_q} <= beat_queue.pop_front();
      rxa_valid <= 1'b1;
    end
    else
      rxa_valid <= 1'b0;
  end

  // Events
  logic [31:0] events [$];

  always @(posedge clk_core)
    if (evt_valid === 1'b1)
      events.push_back(evt_data);

  // Register port
  task automatic reg_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] reply);
    int edges;
    @(posedge clk_reg);
    #1;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    edges = 0;
    do begin
      @(posedge clk_reg);
      edges++;
      if (edges > 200) begin
        fail($sformatf("no acknowledge for address 0x%03h", address));
        $fatal(1, "register port hangs");
      end
    end while (reg_ack !== 1'b1);
    reply = reg_rdata;
    #1;
    reg_req = 1'b0;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] reply;
    reg_access(1'b1, address, data, reply);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, string label);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", label, address, value, expected));
  endtask

  // Code and channel
  int code [CODE_LENGTH];
  int sample_width;
  int level_limit;

  task automatic load_code();
    logic [6:0] state;
    logic [31:0] word;
    state = 7'h01;
    for (int k = 0; k < CODE_LENGTH; k++) begin
      code[k] = state[6] ? 1 : -1;
      state = {state[5:0], state[6] ^ state[5]};
    end
    for (int w = 0; w < 8; w++) begin
      word = '0;
      for (int k = 0; k < 16; k++)
        if (16 * w + k < CODE_LENGTH)
          word[2 * k +: 2] = encode_coefficient(code[16 * w + k]);
      reg_write(ADDR_CODE + 12'(w), word);
    end
  endtask

  function automatic int chip_of(longint index, int lag);
    return int'(((index - lag / 4 - 1) % CODE_LENGTH + CODE_LENGTH) % CODE_LENGTH);
  endfunction

  // A raw component that requantizes to level
  function automatic logic [5:0] raw_of(int level);
    return 6'(level * (1 << (6 - sample_width)));
  endfunction

  // A first path and a stronger peak in other lanes, from channel beat 0 on
  int first_lag;
  int peak_lag;
  int first_level;

  function automatic void offer_channel(int count);
    for (int index = 0; index < count; index++) begin
      int level [4];
      logic [23:0] beat_i;
      logic [23:0] beat_q;
      level = '{0, 0, 0, 0};
      level[first_lag % 4] += first_level * code[chip_of(index, first_lag)];
      level[peak_lag % 4] += level_limit * code[chip_of(index, peak_lag)];
      for (int lane = 0; lane < 4; lane++) begin
        beat_i[6 * lane +: 6] = raw_of(level[lane]);
        beat_q[6 * lane +: 6] = raw_of(-level[lane]);
      end
      beat_queue.push_back({beat_i, beat_q});
    end
  endfunction

  task automatic wait_quiet();
    wait (beat_queue.size() == 0);
    repeat (40)
      @(posedge clk_core);
  endtask

  task automatic wait_events(int count);
    for (int cycle = 0; events.size() < count; cycle++) begin
      if (cycle > 20000) begin
        fail($sformatf("%0d of %0d events seen", events.size(), count));
        return;
      end
      @(posedge clk_core);
    end
  endtask

  // ACCEPTED forced with chain A quiet, so that the next beat accepted is number start
  logic [31:0] preset_value;

  task automatic preset_count(longint start);
    wait_quiet();
    preset_value = 32'(start);
    @(posedge clk_core);
    force dut.u_regfile.accepted_count = preset_value;
    repeat (2)
      @(posedge clk_core);
    release dut.u_regfile.accepted_count;
    expect_read(ADDR_ACCEPTED, 32'(start), "ACCEPTED after the preset");
  endtask

  task automatic configure(int length, int first, int peak);
    load_code();
    reg_write(ADDR_WIN_LEN, length);
    first_lag = first;
    peak_lag = peak;
    first_level = (2 * level_limit + 2) / 3;
    reg_write(ADDR_THR_MIN, CODE_LENGTH * length * first_level);
    reg_write(ADDR_THR_SCALE, 0);
    reg_write(ADDR_FP_SPAN, 32);
  endtask

  // The event of a window after the fill begun at beat fill_start. EVENT_TIME is read
  // first as it stands, which is the time kept by an earlier EVENT read if there was one,
  // and then after a read of EVENT.
  task automatic check_window(string label, longint fill_start, int length, int window, int event_number,
                              bit event_read, logic [31:0] kept_time, output longint sample);
    longint last_beat;
    longint first_beat;
    longint expected_sample;
    logic [31:0] expected_time;
    logic [31:0] time_word;
    logic [31:0] word;

    last_beat = fill_start + CODE_LENGTH + longint'(CODE_LENGTH) * length * (window + 1) - 1;
    expected_time = 32'((last_beat + 1) % COUNT_MODULUS);
    first_beat = fill_start + CODE_LENGTH + longint'(CODE_LENGTH) * length * window;
    expected_sample = -1;
    for (longint beat = first_beat; beat < first_beat + CODE_LENGTH; beat++)
      if (chip_of(beat - fill_start, first_lag) == CODE_LENGTH - 1)
        expected_sample = (4 * beat + first_lag % 4) & SAMPLE_MASK;

    wait_events(event_number + 1);
    expect_read(ADDR_EVENT_TIME, event_read ? kept_time : expected_time, $sformatf("%s, EVENT_TIME before EVENT is read", label));
    reg_read(ADDR_EVENT, word);
    if (word !== events[event_number])
      fail($sformatf("%s: EVENT reads 0x%08h, the event port gave 0x%08h", label, word, events[event_number]));
    if (int'(word[31:23]) != first_lag)
      fail($sformatf("%s: first path %0d, placed at lag %0d", label, word[31:23], first_lag));
    reg_read(ADDR_EVENT_TIME, time_word);
    if (time_word !== expected_time)
      fail($sformatf("%s: EVENT_TIME reads %0d, the window's last beat brought ACCEPTED to %0d", label,
                     time_word, expected_time));
    sample = (4 * (longint'(time_word) - longint'(CODE_LENGTH) * length) + longint'(word[31:23])) & SAMPLE_MASK;
    if (sample != expected_sample)
      fail($sformatf("%s: EVENT_TIME %0d and first path %0d give sample %0d, the path was placed to end on %0d",
                     label, time_word, word[31:23], sample, expected_sample));
    $display("%s: EVENT_TIME %0d, first path %0d, first-path sample %0d", label, time_word, word[31:23], sample);
  endtask

  initial begin
    logic [31:0] id;
    longint start;
    longint sample [2];
    logic [31:0] value;

    fork
      begin
        #(WATCHDOG_NS);
        fail("watchdog");
        $fatal(1, "the run passed %0.0f ns", WATCHDOG_NS);
      end
    join_none

    // Resets
    #200;
    rst_adc_n = 1'b1;
    rst_reg_n = 1'b1;
    #100;
    rst_core_n = 1'b1;
    repeat (8)
      @(posedge clk_core);
    reg_read(ADDR_ID, id);
    sample_width = int'(id[3:0]);
    level_limit = (1 << (sample_width - 1)) - 1;
    if (id[31:8] !== {16'h50AC, REVISION} || sample_width < 3 || sample_width > 5)
      fail($sformatf("ID is 0x%08h", id));

    // Two continuous windows of 2 symbols: the first ends as ACCEPTED wraps to 0
    configure(2, 421, 426);
    start = COUNT_MODULUS - CODE_LENGTH - 2 * CODE_LENGTH;
    preset_count(start);
    reg_write(ADDR_CTRL, 32'd1 << CTRL_START);
    offer_channel(CODE_LENGTH + 2 * 2 * CODE_LENGTH + 60);
    check_window("window ending at the wrap", start, 2, 0, 0, 1'b0, '0, sample[0]);
    check_window("window after the wrap", start, 2, 1, 1, 1'b1, '0, sample[1]);
    if (((sample[1] - sample[0]) & SAMPLE_MASK) != 4 * 2 * CODE_LENGTH)
      fail($sformatf("first-path samples %0d and %0d of consecutive windows differ by %0d", sample[0], sample[1],
                     (sample[1] - sample[0]) & SAMPLE_MASK));
    wait_quiet();
    reg_write(ADDR_CTRL, 32'd1 << CTRL_STOP);
    expect_read(ADDR_ACCEPTED, 32'(start + CODE_LENGTH + 4 * CODE_LENGTH + 60), "ACCEPTED after the wrap");

    // After a core reset, a window of 4 symbols whose last 5 beats follow the wrap
    rst_core_n = 1'b0;
    #40;
    rst_core_n = 1'b1;
    repeat (8)
      @(posedge clk_core);
    events.delete();
    expect_read(ADDR_EVENT_TIME, 0, "EVENT_TIME after the core reset");
    configure(4, 3, 9);
    start = COUNT_MODULUS - CODE_LENGTH - 4 * CODE_LENGTH + 5;
    preset_count(start);
    reg_write(ADDR_CTRL, (32'd1 << CTRL_SINGLE) | (32'd1 << CTRL_START));
    offer_channel(CODE_LENGTH + 4 * CODE_LENGTH);
    check_window("window across the wrap", start, 4, 0, 0, 1'b0, '0, sample[0]);
    wait_quiet();
    reg_read(ADDR_STATUS, value);
    if (value[0] !== 1'b0 || value[STATUS_EVENT_NEW] !== 1'b1 || value[31:16] !== 16'd1)
      fail($sformatf("STATUS is 0x%08h after the single window", value));

    if (error_count != 0) begin
      $display("WRAP FAIL: %0d errors", error_count);
      $fatal(1, "event time wrap test failed");
    end
    $display("WRAP PASS");
    $finish;
  end

endmodule
