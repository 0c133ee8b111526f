// Rotating code and slot pointer shared by the four lanes. A lane writes one sample slot
// per accept and leaves it in place, so the code steps one coefficient per accept instead,
// and each slot meets the coefficient of its sample's age. When slot 126 is written the
// rotation has come full circle, and the copy reloads from the register file.

module mf_code (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         accept,
  input  logic [253:0] code,
  output logic [253:0] code_rotated,
  output logic [126:0] slot_write,
  output logic [15:0]  group_open
);

  logic       rotate_clk;
  logic [6:0] slot;
  logic       last_slot;

  assign last_slot = slot == 7'd126;

  clock_gate u_rotate_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (rotate_clk)
  );

  // Slot pointer
  always_ff @(posedge rotate_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (last_slot) begin
      slot <= '0;
    end else begin
      slot <= slot + 7'd1;
    end
  end

  // Rotating code
  // No reset: the reload comes within 127 accepts, and a START's fill is 127 accepts.
  always_ff @(posedge rotate_clk) begin
    if (last_slot) begin
      code_rotated <= code;
    end else begin
      code_rotated <= {code_rotated[251:0], code_rotated[253:252]};
    end
  end

  // Slot and group enables
  for (genvar s = 0; s < 127; s++) begin : g_slot
    assign slot_write[s] = slot == 7'(s);
  end

  for (genvar g = 0; g < 16; g++) begin : g_group
    assign group_open[g] = slot[6:3] == 4'(g);
  end

endmodule
