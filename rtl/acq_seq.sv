// The sequencer counts accepted beats and tags each one on its way to the lanes with the
// lag index m, the live half and the window's first and last symbol. A START lets 127
// accepts fill the tap lines, and windows of win_len symbols of 127 accepts follow, back
// to back in continuous mode or once in single mode. A STOP or an input loss abandons the
// window in progress, and after an input loss the lanes fill again before the next one.

module acq_seq #(
  parameter int SAMPLE_W = 4,
  parameter int DRAIN_CYCLES = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  accept,
  input  logic [8*SAMPLE_W-1:0] beat_in,
  input  logic                  adc_reset_seen,
  input  logic                  start,
  input  logic                  stop,
  input  logic                  single,
  input  logic [5:0]            win_len,
  input  logic                  search_busy,
  output logic                  lane_valid,
  output logic [8*SAMPLE_W-1:0] lane_beat,
  output logic [10:0]           lane_tag,
  output logic                  window_end,
  output logic                  running,
  output logic                  input_lost
);

  localparam int DRAIN_WIDTH = $clog2(DRAIN_CYCLES + 1);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_FILL,
    PHASE_WINDOW
  } phase_t;

  phase_t                 phase;
  logic [6:0]             lag;
  logic [4:0]             symbol;
  logic                   live_half;
  logic                   adc_reset_prev;
  logic [DRAIN_WIDTH-1:0] drain_count;

  logic input_loss;
  logic active;
  logic counted;
  logic window_beat;
  logic last_lag;
  logic first_symbol;
  logic last_symbol;

  // An accept that meets a STOP counts as after it. The FIFO shows the input loss one cycle
  // after the last accept, never in the same cycle; the term on input_loss only keeps that order.
  assign input_loss = adc_reset_seen && !adc_reset_prev;
  assign active = phase != PHASE_IDLE;
  assign counted = accept && active && !stop && !input_loss;
  assign window_beat = counted && phase == PHASE_WINDOW;
  assign last_lag = lag == 7'd126;
  assign first_symbol = symbol == 5'd0;
  assign last_symbol = {1'b0, symbol} == win_len - 6'd1;

  // Register stage towards the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_tag <= '0;
    end else begin
      lane_valid <= accept;
      lane_tag <= {window_beat, live_half, window_beat && first_symbol, window_beat && last_symbol, lag};
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      lane_beat <= beat_in;
    end
  end

  // The tag register loads in every cycle, so a window's last beat shows in exactly one
  assign window_end = lane_valid && lane_tag[7] && lane_tag[6:0] == 7'd126;

  // Fill, lag and symbol counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      lag <= '0;
      symbol <= '0;
      live_half <= 1'b0;
    end else if (stop) begin
      phase <= PHASE_IDLE;
    end else if (start || (input_loss && active)) begin
      phase <= PHASE_FILL;
      lag <= '0;
    end else if (counted) begin
      lag <= last_lag ? 7'd0 : lag + 7'd1;
      if (last_lag && phase == PHASE_FILL) begin
        phase <= PHASE_WINDOW;
        symbol <= '0;
      end
      if (last_lag && phase == PHASE_WINDOW) begin
        if (last_symbol) begin
          symbol <= '0;
          live_half <= !live_half;
          if (single) begin
            phase <= PHASE_IDLE;
          end
        end else begin
          symbol <= symbol + 5'd1;
        end
      end
    end
  end

  // Input loss and running. The edge detector resets high, as the FIFO's ADC level does,
  // so leaving a core reset is never taken as an input loss.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_reset_prev <= 1'b1;
      input_lost <= 1'b0;
      drain_count <= '0;
    end else begin
      adc_reset_prev <= adc_reset_seen;
      input_lost <= input_loss;
      if (active) begin
        drain_count <= DRAIN_WIDTH'(DRAIN_CYCLES);
      end else if (drain_count != '0) begin
        drain_count <= drain_count - 1'b1;
      end
    end
  end

  // The drain covers the lane and bank pipeline until the search unit reports busy
  assign running = active || drain_count != '0 || search_busy;

endmodule
