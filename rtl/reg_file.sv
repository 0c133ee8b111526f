// The register file runs on clk_core and executes one bridge command at a time. A write
// takes effect at once or is refused, a register read returns in the next cycle, and a
// CIR read waits for its bank to answer. While acquisition runs, only STATUS and a CTRL
// write with STOP are accepted, and every other configuration write is refused and flagged.

module reg_file #(
  parameter int SAMPLE_W = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cmd_valid,
  input  logic         cmd_we,
  input  logic [11:0]  cmd_addr,
  input  logic [31:0]  cmd_wdata,
  output logic         cmd_done,
  output logic [31:0]  cmd_rdata,
  output logic [253:0] code,
  output logic [6:0]   code_neg_count,
  output logic         start,
  output logic         stop,
  output logic         single,
  output logic [5:0]   win_len,
  input  logic         running,
  input  logic         input_lost,
  input  logic         accept,
  input  logic         overrun,
  output logic [15:0]  thr_min,
  output logic [7:0]   thr_scale,
  output logic [8:0]   fp_span,
  output logic         noise_clear,
  input  logic [31:0]  event_word,
  input  logic         window_end,
  input  logic         event_raise,
  input  logic [15:0]  noise,
  input  logic [15:0]  threshold,
  input  logic         noise_valid,
  input  logic         window_done,
  input  logic         window_missed,
  output logic         cir_req,
  output logic [8:0]   cir_lag,
  input  logic         cir_valid,
  input  logic [31:0]  cir_data
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_WIN_LEN = 12'h003;
  localparam logic [11:0] ADDR_THR_MIN = 12'h004;
  localparam logic [11:0] ADDR_THR_SCALE = 12'h005;
  localparam logic [11:0] ADDR_FP_SPAN = 12'h006;
  localparam logic [11:0] ADDR_EVENT = 12'h007;
  localparam logic [11:0] ADDR_NOISE = 12'h008;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h009;
  localparam logic [11:0] ADDR_ACCEPTED = 12'h00A;
  localparam logic [11:0] ADDR_MISSED = 12'h00B;
  localparam logic [11:0] ADDR_EVENT_TIME = 12'h00C;
  localparam logic [8:0]  CODE_BASE = 9'h002;
  localparam logic [8:0]  CIR_LAST = 9'd507;

  localparam logic [31:0] ID_WORD = {16'h50AC, 8'h03, 4'h0, 4'(SAMPLE_W)};

  // Address decode
  logic is_ctrl;
  logic is_status;
  logic is_win_len;
  logic is_thr_min;
  logic is_thr_scale;
  logic is_fp_span;
  logic is_code;
  logic is_cir;

  assign is_ctrl = cmd_addr == ADDR_CTRL;
  assign is_status = cmd_addr == ADDR_STATUS;
  assign is_win_len = cmd_addr == ADDR_WIN_LEN;
  assign is_thr_min = cmd_addr == ADDR_THR_MIN;
  assign is_thr_scale = cmd_addr == ADDR_THR_SCALE;
  assign is_fp_span = cmd_addr == ADDR_FP_SPAN;
  assign is_code = cmd_addr[11:3] == CODE_BASE;
  assign is_cir = cmd_addr[11:9] == 3'b001 && cmd_addr[8:0] <= CIR_LAST;

  // Write admission
  logic write;
  logic locked;
  logic out_of_range;
  logic refused;
  logic accepted;

  // The whole written word is checked against the range, so 0x102 is no window length
  assign write = cmd_valid && cmd_we;
  assign locked = is_win_len || is_thr_min || is_thr_scale || is_fp_span || is_code
                  || (is_ctrl && !cmd_wdata[1]);
  assign out_of_range = (is_win_len && (cmd_wdata < 32'd2 || cmd_wdata > 32'd32))
                        || (is_fp_span && cmd_wdata > 32'd507);
  assign refused = write && ((running && locked) || out_of_range);
  assign accepted = write && !refused;

  // Control and configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      stop <= 1'b0;
      single <= 1'b0;
      win_len <= 6'd8;
      thr_min <= 16'h0100;
      thr_scale <= 8'h40;
      fp_span <= 9'd32;
      noise_clear <= 1'b0;
    end else begin
      start <= accepted && is_ctrl && cmd_wdata[0] && !cmd_wdata[1];
      stop <= accepted && is_ctrl && cmd_wdata[1];
      noise_clear <= input_lost || (accepted && (is_code || is_win_len));
      if (accepted && is_ctrl && !running) begin
        single <= cmd_wdata[2];
      end
      if (accepted && is_win_len) begin
        win_len <= cmd_wdata[5:0];
      end
      if (accepted && is_thr_min) begin
        thr_min <= cmd_wdata[15:0];
      end
      if (accepted && is_thr_scale) begin
        thr_scale <= cmd_wdata[7:0];
      end
      if (accepted && is_fp_span) begin
        fp_span <= cmd_wdata[8:0];
      end
    end
  end

  // Status flags. A flag that sets in the cycle of its clear stays set.
  logic       overrun_flag;
  logic       input_lost_flag;
  logic       rejected_flag;
  logic [3:1] clear_flags;

  assign clear_flags = write && is_status ? cmd_wdata[3:1] : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_flag <= 1'b0;
      input_lost_flag <= 1'b0;
      rejected_flag <= 1'b0;
    end else begin
      overrun_flag <= overrun || (overrun_flag && !clear_flags[1]);
      input_lost_flag <= input_lost || (input_lost_flag && !clear_flags[2]);
      rejected_flag <= refused || (rejected_flag && !clear_flags[3]);
    end
  end

  // EVENT_NEW sets at the edge that loads the event word and raises evt_valid, so that a
  // read that finds it set finds the new word in EVENT. A write of 1 to bit 5 clears it.
  logic event_new_flag;
  logic clear_event_new;

  assign clear_event_new = write && is_status && cmd_wdata[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_new_flag <= 1'b0;
    end else begin
      event_new_flag <= event_raise || (event_new_flag && !clear_event_new);
    end
  end

  // Counters
  logic [31:0] accepted_count;
  logic [15:0] window_count;
  logic [15:0] missed_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_count <= '0;
      window_count <= '0;
      missed_count <= '0;
    end else begin
      accepted_count <= accepted_count + 32'(accept);
      window_count <= window_count + 16'(window_done);
      missed_count <= missed_count + 16'(window_missed);
    end
  end

  // Code words, each on its own gated clock
  for (genvar w = 0; w < 8; w++) begin : g_code
    localparam int BITS = w == 7 ? 30 : 32;

    logic            word_write;
    logic            word_clk;
    logic [BITS-1:0] word_q;

    assign word_write = accepted && is_code && cmd_addr[2:0] == 3'(w);

    clock_gate u_gate (
      .clk     (clk),
      .enable  (word_write),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= cmd_wdata[BITS-1:0];
      end
    end

    assign code[32*w +: BITS] = word_q;
  end

  // Negated coefficients, for the lanes' constant term
  logic [6:0] negative_total;

  always_comb begin
    negative_total = '0;
    for (int j = 0; j < 127; j++) begin
      negative_total = negative_total + 7'(code[2*j+1] && code[2*j]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_neg_count <= '0;
    end else begin
      code_neg_count <= negative_total;
    end
  end

  // Command completion and CIR requests. The bridge holds cmd_addr until the next command,
  // so it serves as the held cir_lag.
  localparam int CODE_SELECT = 12;

  logic         done_q;
  logic [31:0]  read_word;
  logic [255:0] code_words;
  logic [19:0]  read_decode;
  logic [19:0]  read_select;
  logic         time_select;
  logic         select_clk;

  assign code_words = {2'b00, code};
  assign cir_lag = cmd_addr[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      cir_req <= 1'b0;
    end else begin
      done_q <= cmd_valid && (cmd_we || !is_cir);
      if (cmd_valid && !cmd_we && is_cir) begin
        cir_req <= 1'b1;
      end else if (cir_valid) begin
        cir_req <= 1'b0;
      end
    end
  end

  // Read select
  // The reply word is taken in the command's second cycle, and cmd_addr holds still from
  // the first, so the select is decoded and registered in the first cycle. Registers 0x000
  // to 0x00B take one select each, the eight code words the rest. EVENT_TIME has a select
  // flop of its own, so that the others keep their names through the engineering change.
  for (genvar a = 0; a < CODE_SELECT; a++) begin : g_register_select
    assign read_decode[a] = cmd_addr == 12'(a);
  end

  for (genvar w = 0; w < 8; w++) begin : g_code_select
    assign read_decode[CODE_SELECT+w] = is_code && cmd_addr[2:0] == 3'(w);
  end

  clock_gate u_select_gate (
    .clk     (clk),
    .enable  (cmd_valid),
    .scan_en (scan_en),
    .gclk    (select_clk)
  );

  always_ff @(posedge select_clk) begin
    read_select <= read_decode;
    time_select <= cmd_addr == ADDR_EVENT_TIME;
  end

  // Event time
  // ACCEPTED already holds the window's last beat in the cycle of window_end, and
  // event_time loads at the edge that loads the event word. A read of EVENT keeps the
  // time of the word that the bridge takes in the same cycle.
  logic        event_read;
  logic        window_time_clk;
  logic        event_time_clk;
  logic        kept_time_clk;
  logic [31:0] window_time;
  logic [31:0] event_time;
  logic [31:0] kept_time;
  logic        time_kept;

  assign event_read = done_q && !cmd_we && read_select[ADDR_EVENT];

  clock_gate u_window_time_gate (
    .clk     (clk),
    .enable  (window_end),
    .scan_en (scan_en),
    .gclk    (window_time_clk)
  );

  clock_gate u_event_time_gate (
    .clk     (clk),
    .enable  (event_raise),
    .scan_en (scan_en),
    .gclk    (event_time_clk)
  );

  clock_gate u_kept_time_gate (
    .clk     (clk),
    .enable  (event_read),
    .scan_en (scan_en),
    .gclk    (kept_time_clk)
  );

  always_ff @(posedge window_time_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_time <= '0;
    end else begin
      window_time <= accepted_count;
    end
  end

  always_ff @(posedge event_time_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_time <= '0;
    end else begin
      event_time <= window_time;
    end
  end

  always_ff @(posedge kept_time_clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_time <= '0;
    end else begin
      kept_time <= event_time;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_kept <= 1'b0;
    end else if (event_read) begin
      time_kept <= 1'b1;
    end
  end

  // Read multiplexer
  always_comb begin
    read_word = {32{read_select[ADDR_ID]}} & ID_WORD;
    read_word |= {32{read_select[ADDR_CTRL]}} & {29'd0, single, 2'b00};
    read_word |= {32{read_select[ADDR_STATUS]}} & {window_count, 10'd0, event_new_flag, noise_valid,
                                                   rejected_flag, input_lost_flag, overrun_flag, running};
    read_word |= {32{read_select[ADDR_WIN_LEN]}} & {26'd0, win_len};
    read_word |= {32{read_select[ADDR_THR_MIN]}} & {16'd0, thr_min};
    read_word |= {32{read_select[ADDR_THR_SCALE]}} & {24'd0, thr_scale};
    read_word |= {32{read_select[ADDR_FP_SPAN]}} & {23'd0, fp_span};
    read_word |= {32{read_select[ADDR_EVENT]}} & event_word;
    read_word |= {32{read_select[ADDR_NOISE]}} & {16'd0, noise};
    read_word |= {32{read_select[ADDR_THRESHOLD]}} & {16'd0, threshold};
    read_word |= {32{read_select[ADDR_ACCEPTED]}} & accepted_count;
    read_word |= {32{read_select[ADDR_MISSED]}} & {16'd0, missed_count};
    read_word |= {32{time_select}} & (time_kept ? kept_time : event_time);
    for (int w = 0; w < 8; w++) begin
      read_word |= {32{read_select[CODE_SELECT+w]}} & code_words[32*w +: 32];
    end
  end

  assign cmd_done = done_q || (cir_req && cir_valid);
  assign cmd_rdata = cir_req ? cir_data : (cmd_we ? 32'd0 : read_word);

endmodule
