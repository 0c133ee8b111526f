// Matched-filter lane for one sample phase. Each accepted beat writes its I and Q sample
// into the slot that the shared pointer names, and two compressor trees correlate the 127
// slots with the rotating code, which meets each slot at its sample's age. Each later
// stage loads on the shared valid bit that travels with its data.

module mf_lane #(
  parameter int SAMPLE_W = 4
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       beat_valid,
  input  logic                       stage1_valid,
  input  logic                       stage2_valid,
  input  logic                       stage3_valid,
  input  logic [SAMPLE_W-1:0]        in_i,
  input  logic [SAMPLE_W-1:0]        in_q,
  input  logic [126:0]               slot_write,
  input  logic [15:0]                group_open,
  input  logic [253:0]               code,
  input  logic [6:0]                 code_neg_count,
  output logic signed [SAMPLE_W+6:0] result_i,
  output logic signed [SAMPLE_W+6:0] result_q
);

  localparam int SLOTS = 127;
  localparam int GROUP = 8;
  localparam int GROUPS = 16;
  localparam int LINE_BITS = SLOTS * SAMPLE_W;

  logic                 stage1_clk;
  logic                 stage2_clk;
  logic                 stage3_clk;
  logic                 result_clk;
  logic [LINE_BITS-1:0] slots_i;
  logic [LINE_BITS-1:0] slots_q;

  // Clock gates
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

  // Sample bus by group
  // A slot flop charges its data pin even with its clock held low, so each group of
  // slots sees the samples only while the pointer is in it.
  logic [SAMPLE_W-1:0] group_i [GROUPS];
  logic [SAMPLE_W-1:0] group_q [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_i[g] = in_i & {SAMPLE_W{group_open[g]}};
    assign group_q[g] = in_q & {SAMPLE_W{group_open[g]}};
  end

  // Sample slots
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                slot_clk;
    logic [SAMPLE_W-1:0] slot_i;
    logic [SAMPLE_W-1:0] slot_q;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (slot_write[s]),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_i <= group_i[s / GROUP];
      slot_q <= group_q[s / GROUP];
    end

    assign slots_i[s*SAMPLE_W +: SAMPLE_W] = slot_i;
    assign slots_q[s*SAMPLE_W +: SAMPLE_W] = slot_q;
  end

  // Compressor trees
  mf_tree #(
    .SAMPLE_W (SAMPLE_W)
  ) u_tree_i (
    .stage1_clk     (stage1_clk),
    .stage2_clk     (stage2_clk),
    .stage3_clk     (stage3_clk),
    .result_clk     (result_clk),
    .taps           (slots_i),
    .code           (code),
    .code_neg_count (code_neg_count),
    .result         (result_i)
  );

  mf_tree #(
    .SAMPLE_W (SAMPLE_W)
  ) u_tree_q (
    .stage1_clk     (stage1_clk),
    .stage2_clk     (stage2_clk),
    .stage3_clk     (stage3_clk),
    .result_clk     (result_clk),
    .taps           (slots_q),
    .code           (code),
    .code_neg_count (code_neg_count),
    .result         (result_q)
  );

endmodule
