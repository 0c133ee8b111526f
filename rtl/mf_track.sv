// Valid bits and tags of the lane pipeline. The four lanes take their accepts together, so
// one copy serves them all: each lane's stage gates open on these valid bits, and each bank
// takes its read and result tags from here. A result and its tag leave five cycles after
// in_valid whatever the gaps between beats.

module mf_track (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [10:0] in_tag,
  output logic        beat_valid,
  output logic        stage1_valid,
  output logic        stage2_valid,
  output logic        stage3_valid,
  output logic        read_valid,
  output logic [10:0] read_tag,
  output logic        result_valid,
  output logic [10:0] result_tag
);

  logic        tag_clk;
  logic        stage1_clk;
  logic        stage2_clk;
  logic        stage3_clk;
  logic        result_clk;
  logic [10:0] beat_tag;
  logic [10:0] stage1_tag;
  logic [10:0] stage2_tag;
  logic [10:0] stage3_tag;

  // Clock gates
  clock_gate u_tag_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (tag_clk)
  );

  clock_gate u_stage1_gate (
    .clk     (clk),
    .enable  (beat_valid),
    .scan_en (scan_en),
    .gclk    (stage1_clk)
  );

  clock_gate u_stage2_gate (
    .clk     (clk),
    .enable  (stage1_valid),
    .scan_en (scan_en),
    .gclk    (stage2_clk)
  );

  clock_gate u_stage3_gate (
    .clk     (clk),
    .enable  (stage2_valid),
    .scan_en (scan_en),
    .gclk    (stage3_clk)
  );

  clock_gate u_result_gate (
    .clk     (clk),
    .enable  (stage3_valid),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  // Valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
      stage1_valid <= beat_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      result_valid <= stage3_valid;
    end
  end

  // Tags
  always_ff @(posedge tag_clk) begin
    beat_tag <= in_tag;
  end

  always_ff @(posedge stage1_clk) begin
    stage1_tag <= beat_tag;
  end

  always_ff @(posedge stage2_clk) begin
    stage2_tag <= stage1_tag;
  end

  always_ff @(posedge stage3_clk) begin
    stage3_tag <= stage2_tag;
  end

  always_ff @(posedge result_clk) begin
    result_tag <= stage3_tag;
  end

  // The accumulate read leaves two stages ahead of the result
  assign read_valid = stage2_valid;
  assign read_tag = stage2_tag;

endmodule
