// Accumulator bank for one lane. Its store keeps each lag's I and Q sums, the live window
// in one half of the addresses and the finished window in the other. Port B reads a lag's
// partial sum two stages before the lane result arrives, the read data is registered at the
// macro, and the sum (or the lane result alone in the first symbol) goes straight to port A.
// In the last symbol the written sums also leave as |I| + |Q| for the search, over three
// register stages: the sums, their absolute values, and the magnitude.

module acc_bank #(
  parameter int SAMPLE_W = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       read_valid,
  input  logic [10:0]                read_tag,
  input  logic                       lane_valid,
  input  logic [10:0]                lane_tag,
  input  logic signed [SAMPLE_W+6:0] lane_i,
  input  logic signed [SAMPLE_W+6:0] lane_q,
  input  logic                       cir_req,
  input  logic [6:0]                 cir_index,
  output logic                       cir_valid,
  output logic [31:0]                cir_data,
  output logic                       magnitude_valid,
  output logic                       magnitude_first,
  output logic                       magnitude_last,
  output logic [15:0]                magnitude
);

  // Saturation is built only where a 32-symbol window can leave 16 bits
  localparam bit SATURATE = 32 * 127 * (2 ** (SAMPLE_W - 1) - 1) > 32767;

  // Tag fields
  localparam int TAG_WIN = 10;
  localparam int TAG_HALF = 9;
  localparam int TAG_FIRST = 8;
  localparam int TAG_LAST = 7;

  logic               accumulate_read;
  logic               cir_issue;
  logic               cir_busy;
  logic               cir_wait;
  logic               port_b_read;
  logic [7:0]         port_b_address;
  logic               data_pending;
  logic               data_clk;
  logic [15:0]        macro_i;
  logic [15:0]        macro_q;
  logic signed [15:0] stored_i;
  logic signed [15:0] stored_q;
  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;
  logic signed [15:0] write_i;
  logic signed [15:0] write_q;
  logic               write_enable;
  logic [7:0]         write_address;
  logic               window_last;
  logic               readout_half;
  logic               last_write;
  logic               last_clk;
  logic               last_valid;
  logic               last_first;
  logic               last_end;
  logic signed [15:0] last_i;
  logic signed [15:0] last_q;
  logic               absolute_clk;
  logic               absolute_valid;
  logic               absolute_first;
  logic               absolute_end;
  logic [14:0]        absolute_i;
  logic [14:0]        absolute_q;
  logic               magnitude_clk;

  // Port B: accumulate reads first, CIR reads in the free cycles. The first symbol
  // writes the lane result alone and needs no read, which leaves port B to the CIR.
  assign accumulate_read = read_valid && read_tag[TAG_WIN] && !read_tag[TAG_FIRST];
  assign cir_issue = cir_req && !cir_busy && !accumulate_read;
  assign port_b_read = accumulate_read || cir_issue;
  assign port_b_address = accumulate_read ? {read_tag[TAG_HALF], read_tag[6:0]} : {readout_half, cir_index};

  // Port A: write-back of the lane result's lag
  assign write_enable = lane_valid && lane_tag[TAG_WIN];
  assign write_address = {lane_tag[TAG_HALF], lane_tag[6:0]};

  // Macros
  acc_memory u_memory (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_i       (write_i),
    .write_q       (write_q),
    .read_enable   (port_b_read),
    .read_address  (port_b_address),
    .read_i        (macro_i),
    .read_q        (macro_q)
  );

  // Read data registers beside the macro pins
  clock_gate u_data_gate (
    .clk     (clk),
    .enable  (data_pending),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    stored_i <= macro_i;
    stored_q <= macro_q;
  end

  // Add and saturate
  if (SATURATE) begin : g_saturated
    logic signed [16:0] wide_i;
    logic signed [16:0] wide_q;
    assign wide_i = 17'(stored_i) + 17'(lane_i);
    assign wide_q = 17'(stored_q) + 17'(lane_q);
    assign sum_i = (wide_i > 17'sd32767) ? 16'sd32767 : (wide_i < -17'sd32767) ? -16'sd32767 : wide_i[15:0];
    assign sum_q = (wide_q > 17'sd32767) ? 16'sd32767 : (wide_q < -17'sd32767) ? -16'sd32767 : wide_q[15:0];
  end else begin : g_plain
    assign sum_i = stored_i + 16'(lane_i);
    assign sum_q = stored_q + 16'(lane_q);
  end

  // Clear-select in the first symbol
  assign write_i = lane_tag[TAG_FIRST] ? 16'(lane_i) : sum_i;
  assign write_q = lane_tag[TAG_FIRST] ? 16'(lane_q) : sum_q;

  // Readout half and CIR reads
  assign window_last = lane_tag[TAG_LAST] && lane_tag[6:0] == 7'd126;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_pending <= 1'b0;
      readout_half <= 1'b1;
      cir_busy <= 1'b0;
      cir_wait <= 1'b0;
      cir_valid <= 1'b0;
    end else begin
      data_pending <= port_b_read;
      cir_busy <= cir_issue || (cir_busy && cir_req);
      cir_wait <= cir_issue;
      cir_valid <= cir_wait;
      // The finished half switches with the window's last write-back. The first
      // symbol also points readout away from the half being written, which matters
      // only before the first window completes.
      if (write_enable && window_last) begin
        readout_half <= lane_tag[TAG_HALF];
      end else if (write_enable && lane_tag[TAG_FIRST]) begin
        readout_half <= !lane_tag[TAG_HALF];
      end
    end
  end

  assign cir_data = {stored_q, stored_i};

  // Last-symbol sums
  assign last_write = write_enable && lane_tag[TAG_LAST];

  clock_gate u_last_gate (
    .clk     (clk),
    .enable  (last_write),
    .scan_en (scan_en),
    .gclk    (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_i <= write_i;
    last_q <= write_q;
    last_first <= lane_tag[6:0] == 7'd0;
    last_end <= lane_tag[6:0] == 7'd126;
  end

  // Absolute values. A sum never reaches -32,768, so each one fits in 15 bits.
  clock_gate u_absolute_gate (
    .clk     (clk),
    .enable  (last_valid),
    .scan_en (scan_en),
    .gclk    (absolute_clk)
  );

  always_ff @(posedge absolute_clk) begin
    absolute_i <= 15'(last_i[15] ? -last_i : last_i);
    absolute_q <= 15'(last_q[15] ? -last_q : last_q);
    absolute_first <= last_first;
    absolute_end <= last_end;
  end

  // Magnitude
  clock_gate u_magnitude_gate (
    .clk     (clk),
    .enable  (absolute_valid),
    .scan_en (scan_en),
    .gclk    (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    magnitude <= 16'(absolute_i) + 16'(absolute_q);
    magnitude_first <= absolute_first;
    magnitude_last <= absolute_end;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      absolute_valid <= 1'b0;
      magnitude_valid <= 1'b0;
    end else begin
      last_valid <= last_write;
      absolute_valid <= last_valid;
      magnitude_valid <= absolute_valid;
    end
  end

endmodule
