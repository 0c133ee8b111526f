// Messina-PAC preamble acquisition correlator

module messina_pac #(
  parameter int SAMPLE_W = 3
) (
  input  logic        clk_core,
  input  logic        clk_adc,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_adc_n,
  input  logic        rst_reg_n,
  input  logic        rxa_valid,
  input  logic [23:0] rxa_i,
  input  logic [23:0] rxa_q,
  input  logic [48:0] rxb_in,
  output logic [48:0] rxb_out,
  output logic        evt_valid,
  output logic [31:0] evt_data,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Pipeline latencies in clk_core cycles: the sequencer's register stage, the lane
  // from its input to its result, the bank from the lane result to the magnitude, and
  // the search from the magnitude to its group stage, where a window ends
  localparam int SEQUENCER_LATENCY = 1;
  localparam int LANE_LATENCY = 5;
  localparam int BANK_LATENCY = 3;
  localparam int SEARCH_LATENCY = 3;

  // A STOP or an input loss reaches the search's group stage together with the lags of
  // the beat accepted in the same cycle. The drain holds RUNNING until that marker, and
  // the last write-backs before it, have arrived, with a small margin.
  localparam int ABANDON_DELAY = SEQUENCER_LATENCY + LANE_LATENCY + BANK_LATENCY + SEARCH_LATENCY;
  localparam int DRAIN_CYCLES = ABANDON_DELAY + 4;

  localparam int BEAT_W = 8 * SAMPLE_W;

  logic                       rst_core_sync_n;
  logic                       rst_adc_sync_n;
  logic                       rst_reg_sync_n;
  logic                       rxa_beat_valid;
  logic [BEAT_W-1:0]          rxa_beat;
  logic                       accept;
  logic [BEAT_W-1:0]          accepted_beat;
  logic                       overrun;
  logic                       adc_reset_seen;
  logic                       lane_valid;
  logic [BEAT_W-1:0]          lane_beat;
  logic [10:0]                lane_tag;
  logic                       window_end;
  logic                       event_raise;
  logic                       running;
  logic                       input_lost;
  logic                       cmd_valid;
  logic                       cmd_we;
  logic [11:0]                cmd_addr;
  logic [31:0]                cmd_wdata;
  logic                       cmd_done;
  logic [31:0]                cmd_rdata;
  logic [253:0]               code;
  logic [6:0]                 code_neg_count;
  logic [253:0]               code_rotated;
  logic [126:0]               slot_write;
  logic [15:0]                group_open;
  logic                       start;
  logic                       stop;
  logic                       single;
  logic [5:0]                 win_len;
  logic [15:0]                thr_min;
  logic [7:0]                 thr_scale;
  logic [8:0]                 fp_span;
  logic                       noise_clear;
  logic [15:0]                noise;
  logic [15:0]                threshold;
  logic                       noise_valid;
  logic                       window_done;
  logic                       window_missed;
  logic                       search_busy;
  logic                       cir_req;
  logic [8:0]                 cir_lag;
  logic                       cir_valid;
  logic [31:0]                cir_data;
  logic                       beat_valid;
  logic                       stage1_valid;
  logic                       stage2_valid;
  logic                       stage3_valid;
  logic                       read_valid;
  logic [10:0]                read_tag;
  logic                       result_valid;
  logic [10:0]                result_tag;
  logic signed [SAMPLE_W+6:0] result_i [4];
  logic signed [SAMPLE_W+6:0] result_q [4];
  logic [3:0]                 bank_cir_valid;
  logic [31:0]                bank_cir_data [4];
  logic                       magnitude_valid;
  logic                       magnitude_first;
  logic                       magnitude_last;
  logic [63:0]                magnitude;

  // Reset synchronizers
  reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_core_sync_n)
  );

  reset_sync u_rst_adc (
    .clk       (clk_adc),
    .rst_n_in  (rst_adc_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_adc_sync_n)
  );

  reset_sync u_rst_reg (
    .clk       (clk_reg),
    .rst_n_in  (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_reg_sync_n)
  );

  // Receive chain A into the core
  rxa_input #(
    .SAMPLE_W (SAMPLE_W)
  ) u_rxa (
    .clk       (clk_adc),
    .rst_n     (rst_adc_sync_n),
    .rxa_valid (rxa_valid),
    .rxa_i     (rxa_i),
    .rxa_q     (rxa_q),
    .out_valid (rxa_beat_valid),
    .out_beat  (rxa_beat)
  );

  sample_fifo #(
    .WIDTH (BEAT_W)
  ) u_fifo (
    .scan_en        (scan_en),
    .wr_clk         (clk_adc),
    .wr_rst_n       (rst_adc_sync_n),
    .wr_valid       (rxa_beat_valid),
    .wr_data        (rxa_beat),
    .rd_clk         (clk_core),
    .rd_rst_n       (rst_core_sync_n),
    .rd_valid       (accept),
    .rd_data        (accepted_beat),
    .overrun        (overrun),
    .adc_reset_seen (adc_reset_seen)
  );

  // Receive chain B pass-through
  rxb_pipe u_rxb (
    .clk     (clk_adc),
    .rst_n   (rst_adc_sync_n),
    .rxb_in  (rxb_in),
    .rxb_out (rxb_out)
  );

  // Window sequencer
  acq_seq #(
    .SAMPLE_W     (SAMPLE_W),
    .DRAIN_CYCLES (DRAIN_CYCLES)
  ) u_seq (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .accept         (accept),
    .beat_in        (accepted_beat),
    .adc_reset_seen (adc_reset_seen),
    .start          (start),
    .stop           (stop),
    .single         (single),
    .win_len        (win_len),
    .search_busy    (search_busy),
    .lane_valid     (lane_valid),
    .lane_beat      (lane_beat),
    .lane_tag       (lane_tag),
    .window_end     (window_end),
    .running        (running),
    .input_lost     (input_lost)
  );

  // Rotating code and slot pointer
  mf_code u_code (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .scan_en      (scan_en),
    .accept       (lane_valid),
    .code         (code),
    .code_rotated (code_rotated),
    .slot_write   (slot_write),
    .group_open   (group_open)
  );

  // Lane valid bits and tags
  mf_track u_track (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .scan_en      (scan_en),
    .in_valid     (lane_valid),
    .in_tag       (lane_tag),
    .beat_valid   (beat_valid),
    .stage1_valid (stage1_valid),
    .stage2_valid (stage2_valid),
    .stage3_valid (stage3_valid),
    .read_valid   (read_valid),
    .read_tag     (read_tag),
    .result_valid (result_valid),
    .result_tag   (result_tag)
  );

  // Lanes
  mf_lane #(
    .SAMPLE_W (SAMPLE_W)
  ) u_lane0 (
    .clk            (clk_core),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .stage1_valid   (stage1_valid),
    .stage2_valid   (stage2_valid),
    .stage3_valid   (stage3_valid),
    .in_i           (lane_beat[0*SAMPLE_W+:SAMPLE_W]),
    .in_q           (lane_beat[1*SAMPLE_W+:SAMPLE_W]),
    .slot_write     (slot_write),
    .group_open     (group_open),
    .code           (code_rotated),
    .code_neg_count (code_neg_count),
    .result_i       (result_i[0]),
    .result_q       (result_q[0])
  );

  mf_lane #(
    .SAMPLE_W (SAMPLE_W)
  ) u_lane1 (
    .clk            (clk_core),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .stage1_valid   (stage1_valid),
    .stage2_valid   (stage2_valid),
    .stage3_valid   (stage3_valid),
    .in_i           (lane_beat[2*SAMPLE_W+:SAMPLE_W]),
    .in_q           (lane_beat[3*SAMPLE_W+:SAMPLE_W]),
    .slot_write     (slot_write),
    .group_open     (group_open),
    .code           (code_rotated),
    .code_neg_count (code_neg_count),
    .result_i       (result_i[1]),
    .result_q       (result_q[1])
  );

  mf_lane #(
    .SAMPLE_W (SAMPLE_W)
  ) u_lane2 (
    .clk            (clk_core),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .stage1_valid   (stage1_valid),
    .stage2_valid   (stage2_valid),
    .stage3_valid   (stage3_valid),
    .in_i           (lane_beat[4*SAMPLE_W+:SAMPLE_W]),
    .in_q           (lane_beat[5*SAMPLE_W+:SAMPLE_W]),
    .slot_write     (slot_write),
    .group_open     (group_open),
    .code           (code_rotated),
    .code_neg_count (code_neg_count),
    .result_i       (result_i[2]),
    .result_q       (result_q[2])
  );

  mf_lane #(
    .SAMPLE_W (SAMPLE_W)
  ) u_lane3 (
    .clk            (clk_core),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .stage1_valid   (stage1_valid),
    .stage2_valid   (stage2_valid),
    .stage3_valid   (stage3_valid),
    .in_i           (lane_beat[6*SAMPLE_W+:SAMPLE_W]),
    .in_q           (lane_beat[7*SAMPLE_W+:SAMPLE_W]),
    .slot_write     (slot_write),
    .group_open     (group_open),
    .code           (code_rotated),
    .code_neg_count (code_neg_count),
    .result_i       (result_i[3]),
    .result_q       (result_q[3])
  );

  // Accumulator banks. They run in step, and bank 0's magnitude flags stand for all four.
  acc_bank #(
    .SAMPLE_W (SAMPLE_W)
  ) u_bank0 (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .read_valid      (read_valid),
    .read_tag        (read_tag),
    .lane_valid      (result_valid),
    .lane_tag        (result_tag),
    .lane_i          (result_i[0]),
    .lane_q          (result_q[0]),
    .cir_req         (cir_req && cir_lag[1:0] == 2'd0),
    .cir_index       (cir_lag[8:2]),
    .cir_valid       (bank_cir_valid[0]),
    .cir_data        (bank_cir_data[0]),
    .magnitude_valid (magnitude_valid),
    .magnitude_first (magnitude_first),
    .magnitude_last  (magnitude_last),
    .magnitude       (magnitude[15:0])
  );

  acc_bank #(
    .SAMPLE_W (SAMPLE_W)
  ) u_bank1 (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .read_valid      (read_valid),
    .read_tag        (read_tag),
    .lane_valid      (result_valid),
    .lane_tag        (result_tag),
    .lane_i          (result_i[1]),
    .lane_q          (result_q[1]),
    .cir_req         (cir_req && cir_lag[1:0] == 2'd1),
    .cir_index       (cir_lag[8:2]),
    .cir_valid       (bank_cir_valid[1]),
    .cir_data        (bank_cir_data[1]),
    .magnitude_valid (),
    .magnitude_first (),
    .magnitude_last  (),
    .magnitude       (magnitude[31:16])
  );

  acc_bank #(
    .SAMPLE_W (SAMPLE_W)
  ) u_bank2 (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .read_valid      (read_valid),
    .read_tag        (read_tag),
    .lane_valid      (result_valid),
    .lane_tag        (result_tag),
    .lane_i          (result_i[2]),
    .lane_q          (result_q[2]),
    .cir_req         (cir_req && cir_lag[1:0] == 2'd2),
    .cir_index       (cir_lag[8:2]),
    .cir_valid       (bank_cir_valid[2]),
    .cir_data        (bank_cir_data[2]),
    .magnitude_valid (),
    .magnitude_first (),
    .magnitude_last  (),
    .magnitude       (magnitude[47:32])
  );

  acc_bank #(
    .SAMPLE_W (SAMPLE_W)
  ) u_bank3 (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .read_valid      (read_valid),
    .read_tag        (read_tag),
    .lane_valid      (result_valid),
    .lane_tag        (result_tag),
    .lane_i          (result_i[3]),
    .lane_q          (result_q[3]),
    .cir_req         (cir_req && cir_lag[1:0] == 2'd3),
    .cir_index       (cir_lag[8:2]),
    .cir_valid       (bank_cir_valid[3]),
    .cir_data        (bank_cir_data[3]),
    .magnitude_valid (),
    .magnitude_first (),
    .magnitude_last  (),
    .magnitude       (magnitude[63:48])
  );

  // CIR word from the addressed bank
  assign cir_valid = |bank_cir_valid;
  assign cir_data = bank_cir_data[cir_lag[1:0]];

  // Search
  peak_search #(
    .ABANDON_DELAY (ABANDON_DELAY)
  ) u_search (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .magnitude_valid (magnitude_valid),
    .magnitude_first (magnitude_first),
    .magnitude_last  (magnitude_last),
    .magnitude       (magnitude),
    .abandon         (stop || input_lost),
    .thr_min         (thr_min),
    .thr_scale       (thr_scale),
    .fp_span         (fp_span),
    .noise_clear     (noise_clear),
    .threshold       (threshold),
    .noise           (noise),
    .noise_valid     (noise_valid),
    .evt_valid       (evt_valid),
    .event_word      (evt_data),
    .event_raise     (event_raise),
    .window_done     (window_done),
    .window_missed   (window_missed),
    .search_busy     (search_busy)
  );

  // Register port
  reg_bridge u_bridge (
    .scan_en    (scan_en),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_sync_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_sync_n),
    .cmd_valid  (cmd_valid),
    .cmd_we     (cmd_we),
    .cmd_addr   (cmd_addr),
    .cmd_wdata  (cmd_wdata),
    .cmd_done   (cmd_done),
    .cmd_rdata  (cmd_rdata)
  );

  reg_file #(
    .SAMPLE_W (SAMPLE_W)
  ) u_regfile (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .scan_en        (scan_en),
    .cmd_valid      (cmd_valid),
    .cmd_we         (cmd_we),
    .cmd_addr       (cmd_addr),
    .cmd_wdata      (cmd_wdata),
    .cmd_done       (cmd_done),
    .cmd_rdata      (cmd_rdata),
    .code           (code),
    .code_neg_count (code_neg_count),
    .start          (start),
    .stop           (stop),
    .single         (single),
    .win_len        (win_len),
    .running        (running),
    .input_lost     (input_lost),
    .accept         (accept),
    .overrun        (overrun),
    .thr_min        (thr_min),
    .thr_scale      (thr_scale),
    .fp_span        (fp_span),
    .noise_clear    (noise_clear),
    .event_word     (evt_data),
    .window_end     (window_end),
    .event_raise    (event_raise),
    .noise          (noise),
    .threshold      (threshold),
    .noise_valid    (noise_valid),
    .window_done    (window_done),
    .window_missed  (window_missed),
    .cir_req        (cir_req),
    .cir_lag        (cir_lag),
    .cir_valid      (cir_valid),
    .cir_data       (cir_data)
  );

  // Scan chains are stitched after placement
  assign scan_out = 8'h00;

endmodule
