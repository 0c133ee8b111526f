// First-path and peak search over a window's last symbol. The four magnitudes of each
// accept are registered on arrival, reduced to the better of each pair and then to the
// best of four, and folded into the running peak and a carry-save noise sum, while
// their pass bits shift into a 508-bit vector. After the window's last lag the noise
// floor is resolved and stored, and the pass bits are scanned 32 lags a cycle from
// fp_span lags before the peak, wrapping past lag 0, for the earliest passing lag.
// A STOP or an input loss arrives delayed to meet the lags of the beat accepted with
// it, and a window abandoned in its last symbol raises nothing.

module peak_search #(
  parameter int ABANDON_DELAY = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        magnitude_valid,
  input  logic        magnitude_first,
  input  logic        magnitude_last,
  input  logic [63:0] magnitude,
  input  logic        abandon,
  input  logic [15:0] thr_min,
  input  logic [7:0]  thr_scale,
  input  logic [8:0]  fp_span,
  input  logic        noise_clear,
  output logic [15:0] threshold,
  output logic [15:0] noise,
  output logic        noise_valid,
  output logic        evt_valid,
  output logic [31:0] event_word,
  output logic        event_raise,
  output logic        window_done,
  output logic        window_missed,
  output logic        search_busy
);

  localparam int LAGS = 508;
  localparam logic [3:0] LAST_CHUNK = 4'd15;

  logic [7:0]               scale;
  logic [19:0]              product_low;
  logic [19:0]              product_high;
  logic [19:0]              scaled_noise;
  logic [1:0]               scaled_valid;
  logic [15:0]              scaled_threshold;
  logic                     input_clk;
  logic                     pair_clk;
  logic                     group_clk;
  logic                     fold_clk;
  logic                     in_valid;
  logic                     in_first;
  logic                     in_last;
  logic [15:0]              in_magnitude [4];
  logic                     pair_valid;
  logic                     pair_first;
  logic                     pair_last;
  logic                     low_upper;
  logic                     high_upper;
  logic [3:0]               pass_group;
  logic [15:0]              low_pair;
  logic                     low_pair_lane;
  logic [15:0]              high_pair;
  logic                     high_pair_lane;
  logic [16:0]              low_sum;
  logic [16:0]              high_sum;
  logic [LAGS-1:0]          pass;
  logic [511:0]             pass_padded;
  logic                     high_wins;
  logic [6:0]               group_count;
  logic                     group_valid;
  logic                     group_first;
  logic                     group_last;
  logic [6:0]               group_index;
  logic [15:0]              group_peak;
  logic [1:0]               group_lane;
  logic [17:0]              group_sum;
  logic                     group_pass;
  logic [15:0]              peak_magnitude;
  logic [8:0]               peak_lag;
  logic [24:0]              noise_save;
  logic [24:0]              noise_carry;
  logic [24:0]              noise_majority;
  logic [9:0]               noise_low;
  logic                     noise_round;
  logic                     any_pass;
  logic [ABANDON_DELAY-1:0] abandon_line;
  logic                     abandon_marker;
  logic                     window_end;
  logic                     collecting;
  logic                     finishing;
  logic                     storing;
  logic                     searching;
  logic [9:0]               start_difference;
  logic [8:0]               start_lag;
  logic [8:0]               cursor;
  logic [8:0]               remaining;
  logic [3:0]               chunk_index;
  logic [4:0]               offset;
  logic [31:0]              chunk;
  logic [5:0]               chunk_span;
  logic [9:0]               range_end;
  logic [31:0]              low_mask;
  logic [31:0]              high_mask;
  logic [31:0]              hits;
  logic [4:0]               hit_index;
  logic                     scan_done;
  logic [8:0]               first_path;

  // Threshold for the next window, over three register stages. The scale is copied
  // next to the multiplier first, which keeps the wire from the register file out of
  // the product's path. The threshold settles three cycles after the noise floor, long
  // before a register read can follow the one that finds RUNNING low.
  always_ff @(posedge clk) begin
    scale <= thr_scale;
    product_low <= 20'(noise) * 20'(scale[3:0]);
    product_high <= 20'(noise) * 20'(scale[7:4]);
    scaled_noise <= product_high + (product_low >> 4);
    threshold <= (scaled_valid[1] && scaled_threshold > thr_min) ? scaled_threshold : thr_min;
  end

  assign scaled_threshold = (scaled_noise[19:16] != 4'd0) ? 16'hFFFF : scaled_noise[15:0];

  // Input registers, which take the whole cycle for the wires from the banks
  clock_gate u_input_gate (
    .clk     (clk),
    .enable  (magnitude_valid),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      in_magnitude[lane] <= magnitude[16*lane+:16];
    end
    in_first <= magnitude_first;
    in_last <= magnitude_last;
  end

  // Pair stage: better of lanes 0 and 1 and of lanes 2 and 3, the lower lane on a tie.
  // The pass bits shift in four at a time, and after the last symbol lag L sits at bit L.
  clock_gate u_pair_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (pair_clk)
  );

  assign low_upper = in_magnitude[1] > in_magnitude[0];
  assign high_upper = in_magnitude[3] > in_magnitude[2];

  for (genvar lane = 0; lane < 4; lane++) begin : g_compare
    assign pass_group[lane] = in_magnitude[lane] > threshold;
  end

  always_ff @(posedge pair_clk) begin
    low_pair_lane <= low_upper;
    low_pair <= low_upper ? in_magnitude[1] : in_magnitude[0];
    high_pair_lane <= high_upper;
    high_pair <= high_upper ? in_magnitude[3] : in_magnitude[2];
    low_sum <= 17'(in_magnitude[0]) + 17'(in_magnitude[1]);
    high_sum <= 17'(in_magnitude[2]) + 17'(in_magnitude[3]);
    pass <= {pass_group, pass[LAGS-1:4]};
    pair_first <= in_first;
    pair_last <= in_last;
  end

  // Group stage: best of four
  assign high_wins = high_pair > low_pair;

  clock_gate u_group_gate (
    .clk     (clk),
    .enable  (pair_valid),
    .scan_en (scan_en),
    .gclk    (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_count <= pair_first ? 7'd1 : group_count + 7'd1;
    group_index <= pair_first ? 7'd0 : group_count;
    group_first <= pair_first;
    group_last <= pair_last;
    group_peak <= high_wins ? high_pair : low_pair;
    group_lane <= high_wins ? {1'b1, high_pair_lane} : {1'b0, low_pair_lane};
    group_sum <= 18'(low_sum) + 18'(high_sum);
    group_pass <= |pass[LAGS-1:LAGS-4];
  end

  // Running peak and noise sum. The noise sum is kept as a save and a carry word, so
  // a group costs one full-adder level. After the window's last group the two words
  // hold still, and they are added in two cycles: the carry out of the nine bits that
  // the floor drops, then the sixteen bits that it keeps.
  clock_gate u_fold_gate (
    .clk     (clk),
    .enable  (group_valid),
    .scan_en (scan_en),
    .gclk    (fold_clk)
  );

  assign noise_majority = (noise_save & noise_carry) | (noise_save & 25'(group_sum)) | (noise_carry & 25'(group_sum));

  always_ff @(posedge fold_clk) begin
    if (group_first || group_peak > peak_magnitude) begin
      peak_magnitude <= group_peak;
      peak_lag <= {group_index, group_lane};
    end
    if (group_first) begin
      noise_save <= 25'(group_sum);
      noise_carry <= '0;
    end else begin
      noise_save <= noise_save ^ noise_carry ^ 25'(group_sum);
      noise_carry <= {noise_majority[23:0], 1'b0};
    end
    any_pass <= group_pass || (any_pass && !group_first);
  end

  assign noise_low = 10'(noise_save[8:0]) + 10'(noise_carry[8:0]);

  always_ff @(posedge clk) begin
    if (finishing) begin
      noise_round <= noise_low[9];
    end
  end

  // Backward span from the peak, wrapped into 0 to 507
  assign start_difference = {1'b0, peak_lag} - {1'b0, fp_span};
  assign start_lag = start_difference[9] ? 9'(start_difference + 10'd508) : start_difference[8:0];

  // Scan of one 32-lag chunk, from the cursor up to the end of the span
  assign chunk_index = cursor[8:5];
  assign offset = cursor[4:0];
  assign pass_padded = {4'd0, pass};
  assign chunk = pass_padded[32*chunk_index+:32];
  assign chunk_span = (chunk_index == LAST_CHUNK) ? 6'd28 - 6'(offset) : 6'd32 - 6'(offset);
  assign range_end = 10'(offset) + 10'(remaining);
  assign low_mask = 32'hFFFF_FFFF << offset;
  assign high_mask = (range_end >= 10'd32) ? 32'hFFFF_FFFF : ~(32'hFFFF_FFFF << range_end[4:0]);
  assign hits = chunk & low_mask & high_mask;
  assign scan_done = (hits != 32'd0) || 9'(chunk_span) >= remaining;

  always_comb begin
    hit_index = 5'd0;
    for (int j = 31; j >= 0; j--) begin
      if (hits[j]) begin
        hit_index = 5'(j);
      end
    end
  end

  assign first_path = (hits != 32'd0) ? {chunk_index, hit_index} : peak_lag;

  always_ff @(posedge clk) begin
    if (finishing) begin
      cursor <= start_lag;
      remaining <= fp_span;
    end else if (searching) begin
      cursor <= (chunk_index == LAST_CHUNK) ? 9'd0 : {chunk_index + 4'd1, 5'd0};
      remaining <= remaining - 9'(chunk_span);
    end
  end

  // Window control
  assign abandon_marker = abandon_line[ABANDON_DELAY-1];
  assign window_end = group_valid && group_last && collecting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= '0;
      in_valid <= 1'b0;
      pair_valid <= 1'b0;
      group_valid <= 1'b0;
      abandon_line <= '0;
      collecting <= 1'b0;
      finishing <= 1'b0;
      storing <= 1'b0;
      searching <= 1'b0;
      noise <= '0;
      noise_valid <= 1'b0;
      evt_valid <= 1'b0;
      event_word <= '0;
      window_done <= 1'b0;
      window_missed <= 1'b0;
    end else begin
      scaled_valid <= {scaled_valid[0], noise_valid};
      in_valid <= magnitude_valid;
      pair_valid <= in_valid;
      group_valid <= pair_valid;
      abandon_line <= {abandon_line[ABANDON_DELAY-2:0], abandon};
      finishing <= window_end;
      storing <= finishing;
      evt_valid <= 1'b0;
      window_done <= 1'b0;
      window_missed <= 1'b0;

      if (window_end) begin
        collecting <= 1'b0;
      end else if (group_valid && group_first) begin
        collecting <= 1'b1;
      end else if (abandon_marker) begin
        collecting <= 1'b0;
      end

      if (noise_clear) begin
        noise_valid <= 1'b0;
      end else if (storing) begin
        noise_valid <= 1'b1;
      end

      if (finishing) begin
        searching <= any_pass;
      end

      if (storing) begin
        noise <= noise_save[24:9] + noise_carry[24:9] + 16'(noise_round);
      end

      if (storing && !any_pass) begin
        window_done <= 1'b1;
        window_missed <= 1'b1;
      end else if (searching && scan_done) begin
        searching <= 1'b0;
        evt_valid <= 1'b1;
        window_done <= 1'b1;
        event_word <= {first_path, peak_lag, peak_magnitude[15:2]};
      end
    end
  end

  // The condition that loads the event word, for the event's time stamp
  assign event_raise = searching && scan_done && !(storing && !any_pass);

  assign search_busy = magnitude_valid || in_valid || pair_valid || group_valid || collecting || finishing || storing
                       || searching || window_done;

endmodule
