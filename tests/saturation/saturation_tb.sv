// Saturation of the window sums at SAMPLE_W = 5, seen at the block's ports
//
// At 3 and 4 bits no sum can leave 16 bits and the saturation stage is not built, so the
// testbench's runs at the blocks' width of 3 bits never reach it. This test builds the block
// at 5 bits and drives one path per lane, with a chosen amplitude and offset in each symbol,
// so that the sum at the path's lag ends on a known value in I and in Q:
//   lane 0: +32,768 and -32,768 before saturation, exactly at the last symbol
//   lane 1: full scale in every symbol, saturated from the 18th symbol on
//   lane 2: +-32,767 exactly, the largest sum that is not saturated
//   lane 3: saturated after 18 symbols, then 12 symbols of the other sign
// A second window takes the same channel with every sign turned, so each case is seen at
// both ends of the range in both components. Every CIR word, every register and every event
// is compared with the reference model, and the model's sums at the four lags with the
// values worked out here, so that a wrong stimulus fails too.
`timescale 1ns/1ps
module saturation_tb;

  import pac_model_pkg::*;

  localparam int SAMPLE_W = 5;
  localparam int SYMBOLS = 32;
  localparam int BEATS = CODE_LENGTH + SYMBOLS * CODE_LENGTH;
  localparam int THR_MIN = 60000;
  localparam real WATCHDOG_NS = 1000000.0;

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

  messina_pac #(.SAMPLE_W(SAMPLE_W)) dut (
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
    if (error_count <= 40)
      $display("SAT FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  pac_model model;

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

  // A write goes to the block and to the model
  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] reply;
    reg_access(1'b1, address, data, reply);
    void'(model.host_write(address, data));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic expect_model(logic [11:0] address, string label);
    logic [31:0] value;
    logic [31:0] expected;
    reg_read(address, value);
    expected = model.host_read(address);
    if (value !== expected)
      fail($sformatf("%s: 0x%03h reads 0x%08h, the model gives 0x%08h", label, address, value, expected));
  endtask

  // Code: a maximal-length sequence, every coefficient +1 or -1
  int code [CODE_LENGTH];
  int code_sum;

  task automatic load_code();
    logic [6:0] state;
    logic [31:0] word;
    state = 7'h01;
    code_sum = 0;
    for (int k = 0; k < CODE_LENGTH; k++) begin
      code[k] = state[6] ? 1 : -1;
      code_sum += code[k];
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

  // Channel: lane l holds one path at lag index path_index[l], that is at lag
  // 4 * path_index[l] + l. In symbol s each of its samples is amplitude * c + offset for the
  // code's chip c. A beat k (counted from the first beat after START) is in symbol s of that
  // lag when it lies in the lag's s-th correlation, beats 127 s + m + 1 to 127 s + m + 127
  // for lag index m, so each correlation sees one amplitude and one offset and gives
  // 127 * amplitude + offset * code_sum at the path's lag.
  localparam int LANE_I = 0;
  localparam int LANE_Q = 1;
  int path_index [LANE_COUNT] = '{10, 40, 70, 100};
  int amplitude [LANE_COUNT][2][SYMBOLS];
  int offset [LANE_COUNT][2][SYMBOLS];
  int target [LANE_COUNT][2];
  int reached [LANE_COUNT][2];

  // A sum that ends exactly on total after the last symbol, rising or falling in every symbol
  function automatic void exact_case(int lane, int part, int total);
    int whole;
    int rest;
    int base;
    int extra;
    int offset_total;
    whole = total / CODE_LENGTH;
    rest = total - CODE_LENGTH * whole;
    base = whole / SYMBOLS;
    extra = whole - SYMBOLS * base;
    offset_total = rest * code_sum;
    for (int s = 0; s < SYMBOLS; s++) begin
      amplitude[lane][part][s] = base + (s < (extra < 0 ? -extra : extra) ? (extra < 0 ? -1 : 1) : 0);
      offset[lane][part][s] = s < (offset_total < 0 ? -offset_total : offset_total) ? (offset_total < 0 ? -1 : 1) : 0;
    end
  endfunction

  // Full scale of one sign for the first count symbols and of the other after them
  function automatic void scale_case(int lane, int part, int level, int count);
    for (int s = 0; s < SYMBOLS; s++) begin
      amplitude[lane][part][s] = s < count ? level : -level;
      offset[lane][part][s] = 0;
    end
  endfunction

  function automatic int saturated(int value);
    if (value > SUM_LIMIT)
      return SUM_LIMIT;
    if (value < -SUM_LIMIT)
      return -SUM_LIMIT;
    return value;
  endfunction

  // The sum at each path's lag after the window, worked out symbol by symbol, and the largest
  // magnitude that a partial sum reached before saturation
  function automatic void work_out(int sign);
    for (int lane = 0; lane < LANE_COUNT; lane++)
      for (int part = 0; part < 2; part++) begin
        int sum;
        sum = 0;
        reached[lane][part] = 0;
        for (int s = 0; s < SYMBOLS; s++) begin
          int step;
          int raw;
          step = sign * (CODE_LENGTH * amplitude[lane][part][s] + offset[lane][part][s] * code_sum);
          raw = s == 0 ? step : sum + step;
          if ((raw < 0 ? -raw : raw) > (reached[lane][part] < 0 ? -reached[lane][part] : reached[lane][part]))
            reached[lane][part] = raw;
          sum = saturated(raw);
        end
        target[lane][part] = sum;
      end
  endfunction

  function automatic logic [5:0] raw_of(int level);
    return 6'(level * (1 << (6 - SAMPLE_W)));
  endfunction

  function automatic int symbol_of(int beat, int lane);
    int s;
    s = beat - path_index[lane] - 1;
    s = s < 0 ? 0 : s / CODE_LENGTH;
    return s >= SYMBOLS ? SYMBOLS - 1 : s;
  endfunction

  // One window's beats, offered to chain A and given to the model
  function automatic void offer_window(int sign);
    for (int beat = 0; beat < BEATS; beat++) begin
      logic [23:0] beat_i;
      logic [23:0] beat_q;
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        int s;
        int chip;
        int level [2];
        s = symbol_of(beat, lane);
        chip = ((beat - path_index[lane] - 1) % CODE_LENGTH + CODE_LENGTH) % CODE_LENGTH;
        for (int part = 0; part < 2; part++) begin
          level[part] = sign * (amplitude[lane][part][s] * code[chip] + offset[lane][part][s]);
          if (level[part] > 15 || level[part] < -15)
            fail($sformatf("stimulus: lane %0d, beat %0d, level %0d out of range", lane, beat, level[part]));
        end
        beat_i[6 * lane +: 6] = raw_of(level[LANE_I]);
        beat_q[6 * lane +: 6] = raw_of(level[LANE_Q]);
      end
      beat_queue.push_back({beat_i, beat_q});
      model.push_beat(beat_i, beat_q);
    end
  endfunction

  task automatic wait_stopped(string label);
    logic [31:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_RUNNING] === 1'b0)
        return;
      repeat (20)
        @(posedge clk_reg);
    end
    fail($sformatf("%s: the single window did not end", label));
  endtask

  // Registers compared after each window; EVENT and EVENT_TIME follow in that order
  logic [11:0] addresses [] = '{ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_WIN_LEN, ADDR_THR_MIN, ADDR_THR_SCALE,
                                ADDR_FP_SPAN, ADDR_NOISE, ADDR_THRESHOLD, ADDR_ACCEPTED, ADDR_MISSED};

  task automatic check_window(string label, int sign);
    int cir_errors;
    logic [31:0] word;

    // The model's sums at the paths' lags against the values worked out for the stimulus
    work_out(sign);
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      int lag;
      lag = 4 * path_index[lane] + lane;
      if (model.cir_i[lag] != target[lane][LANE_I] || model.cir_q[lag] != target[lane][LANE_Q])
        fail($sformatf("%s: stimulus: the model ends lag %0d on I %0d, Q %0d, worked out as %0d, %0d", label, lag,
                       model.cir_i[lag], model.cir_q[lag], target[lane][LANE_I], target[lane][LANE_Q]));
      $display("%s: lag %0d, I reached %0d and ends on %0d, Q reached %0d and ends on %0d", label, lag,
               reached[lane][LANE_I], target[lane][LANE_I], reached[lane][LANE_Q], target[lane][LANE_Q]);
    end

    // Results within 200 clk_core cycles of the event
    repeat (200)
      @(posedge clk_core);
    if (events.size() != model.events.size())
      fail($sformatf("%s: %0d events at the port, the model raised %0d", label, events.size(), model.events.size()));
    for (int k = 0; k < events.size() && k < model.events.size(); k++)
      if (events[k] !== model.events[k])
        fail($sformatf("%s: event %0d is 0x%08h, the model gives 0x%08h", label, k, events[k], model.events[k]));

    foreach (addresses[k])
      expect_model(addresses[k], label);
    reg_read(ADDR_EVENT, word);
    if (word !== model.host_read(ADDR_EVENT))
      fail($sformatf("%s: EVENT reads 0x%08h, the model gives 0x%08h", label, word, model.host_read(ADDR_EVENT)));
    model.read_event(word);
    expect_model(ADDR_EVENT_TIME, label);

    cir_errors = 0;
    for (int lag = 0; lag < LAG_COUNT; lag++) begin
      reg_read(ADDR_CIR + 12'(lag), word);
      if (word !== model.cir_word(lag)) begin
        cir_errors++;
        fail($sformatf("%s: CIR lag %0d reads I %0d, Q %0d, the model gives I %0d, Q %0d", label, lag,
                       $signed(word[15:0]), $signed(word[31:16]), model.cir_i[lag], model.cir_q[lag]));
      end
    end
    $display("%s: %0d of %0d CIR words as the model gives", label, LAG_COUNT - cir_errors, LAG_COUNT);
  endtask

  initial begin
    logic [31:0] id;

    fork
      begin
        #(WATCHDOG_NS);
        fail("watchdog");
        $fatal(1, "the run passed %0.0f ns", WATCHDOG_NS);
      end
    join_none

    model = new(SAMPLE_W);

    // Resets
    #200;
    rst_adc_n = 1'b1;
    rst_reg_n = 1'b1;
    #100;
    rst_core_n = 1'b1;
    repeat (8)
      @(posedge clk_core);
    $display("SAMPLE_W %0d, core period %0.4f ns", SAMPLE_W, core_period_ns);
    reg_read(ADDR_ID, id);
    if (id !== model.host_read(ADDR_ID))
      fail($sformatf("ID is 0x%08h, a block of %0d bits gives 0x%08h", id, SAMPLE_W, model.host_read(ADDR_ID)));

    // Configuration and stimulus
    load_code();
    if (code_sum != 1 && code_sum != -1)
      fail($sformatf("stimulus: the code sums to %0d", code_sum));
    exact_case(0, LANE_I, SUM_LIMIT + 1);
    exact_case(0, LANE_Q, -SUM_LIMIT - 1);
    scale_case(1, LANE_I, -15, SYMBOLS);
    scale_case(1, LANE_Q, 15, SYMBOLS);
    exact_case(2, LANE_I, -SUM_LIMIT);
    exact_case(2, LANE_Q, SUM_LIMIT);
    scale_case(3, LANE_I, 15, 20);
    scale_case(3, LANE_Q, -15, 20);
    reg_write(ADDR_WIN_LEN, SYMBOLS);
    reg_write(ADDR_THR_MIN, THR_MIN);
    reg_write(ADDR_THR_SCALE, 0);
    reg_write(ADDR_FP_SPAN, 32);

    // Window 1, then the same channel with every sign turned
    for (int window = 0; window < 2; window++) begin
      string label;
      int sign;
      sign = window == 0 ? 1 : -1;
      label = $sformatf("window %0d", window + 1);
      reg_write(ADDR_CTRL, (32'd1 << CTRL_SINGLE) | (32'd1 << CTRL_START));
      offer_window(sign);
      wait (beat_queue.size() == 0);
      wait_stopped(label);
      check_window(label, sign);
    end

    if (beats_taken != 2 * BEATS)
      fail($sformatf("%0d beats offered, %0d expected", beats_taken, 2 * BEATS));
    if (error_count != 0) begin
      $display("SAT FAIL: %0d errors", error_count);
      $fatal(1, "saturation test failed");
    end
    $display("SAT PASS: 2 windows at SAMPLE_W = %0d, %0d CIR words and %0d events as the model gives", SAMPLE_W,
             2 * LAG_COUNT, events.size());
    $finish;
  end

endmodule
