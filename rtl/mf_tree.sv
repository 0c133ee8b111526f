// Ternary terms, compressor tree and final adder for one component of a lane.
// Each tap becomes the sample, its inverse or zero, with the sign bit flipped so that
// every term is an unsigned SAMPLE_W-bit number and no sign extension enters the tree.
// Full adders then take three bits of a column to two, level by level, until no column
// holds more than two bits, with registers after levels 4, 8 and 11. The last stage adds
// the two rows, the count of -1 coefficients and the constant that undoes the sign flips.

module mf_tree #(
  parameter int SAMPLE_W = 4
) (
  input  logic                        stage1_clk,
  input  logic                        stage2_clk,
  input  logic                        stage3_clk,
  input  logic                        result_clk,
  input  logic [127*SAMPLE_W-1:0]     taps,
  input  logic [253:0]                code,
  input  logic [6:0]                  code_neg_count,
  output logic signed [SAMPLE_W+6:0]  result
);

  localparam int TAPS = 127;
  localparam int COLUMNS = SAMPLE_W + 7;
  localparam int LEVELS = 11;
  localparam int STAGE1_LEVEL = 4;
  localparam int STAGE2_LEVEL = 8;

  // Shape tables hold one entry per level and column, with one extra column, always
  // empty, for the carries out of the top column
  typedef int shape_t [(LEVELS+1)*(COLUMNS+1)];

  function automatic int slot(input int level, input int column);
    return level * (COLUMNS + 1) + column;
  endfunction

  localparam int HEIGHT = 0;
  localparam int FULL = 1;
  localparam int HALF = 2;
  localparam int BASE = 3;

  // Tree shape, level by level from the terms. The last level also gives a leftover
  // pair a half adder where the column would otherwise keep three bits. A level's bits
  // are packed column by column, the lowest column first.
  function automatic shape_t tree_shape(input int item);
    shape_t height;
    shape_t full;
    shape_t half;
    shape_t base;
    int carries;
    for (int l = 0; l <= LEVELS; l++) begin
      carries = 0;
      for (int c = 0; c <= COLUMNS; c++) begin
        if (l == 0) begin
          height[slot(l, c)] = (c < SAMPLE_W) ? TAPS : 0;
          full[slot(l, c)] = 0;
          half[slot(l, c)] = 0;
        end else begin
          full[slot(l, c)] = (c < COLUMNS) ? height[slot(l-1, c)] / 3 : 0;
          half[slot(l, c)] = (l == LEVELS && height[slot(l-1, c)] % 3 == 2 && height[slot(l-1, c)] - 2 * full[slot(l, c)] + carries > 2) ? 1 : 0;
          height[slot(l, c)] = (c < COLUMNS) ? height[slot(l-1, c)] - 2 * full[slot(l, c)] - half[slot(l, c)] + carries : 0;
          carries = full[slot(l, c)] + half[slot(l, c)];
        end
        base[slot(l, c)] = (c == 0) ? 0 : base[slot(l, c-1)] + height[slot(l, c-1)];
      end
    end
    case (item)
      FULL: return full;
      HALF: return half;
      BASE: return base;
      default: return height;
    endcase
  endfunction

  localparam shape_t HEIGHTS = tree_shape(HEIGHT);
  localparam shape_t FULL_ADDERS = tree_shape(FULL);
  localparam shape_t HALF_ADDERS = tree_shape(HALF);
  localparam shape_t BASES = tree_shape(BASE);

  localparam int STAGE1_BITS = BASES[slot(STAGE1_LEVEL, COLUMNS)];
  localparam int STAGE2_BITS = BASES[slot(STAGE2_LEVEL, COLUMNS)];
  localparam int STAGE3_BITS = BASES[slot(LEVELS, COLUMNS)];
  localparam logic [COLUMNS-1:0] SIGN_CORRECTION = COLUMNS'((1 << COLUMNS) - TAPS * (1 << (SAMPLE_W - 1)));

  // The stage arrays count down, because some readers number the bits of an
  // ascending array of single bits from the other end, and the register names
  // must mean the same bit in every tool.
  logic               stage1_heap [STAGE1_BITS-1:0];
  logic               stage2_heap [STAGE2_BITS-1:0];
  logic               stage3_heap [STAGE3_BITS-1:0];
  logic [COLUMNS-1:0] sum_row;
  logic [COLUMNS-1:0] carry_row;

  // Each level keeps its bits in an array of its own. Single bits in separate arrays
  // simulate far faster than bits picked out of one wide vector, and the simulator
  // sees no false loop between levels.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int BITS = BASES[slot(level, COLUMNS)];

    logic heap [BITS-1:0];

    if (level == 0) begin : g_terms
      // Ternary terms with flipped sign bits
      for (genvar tap = 0; tap < TAPS; tap++) begin : g_term
        for (genvar index = 0; index < SAMPLE_W; index++) begin : g_term_bit
          logic product;
          assign product = code[2*tap] && (taps[tap*SAMPLE_W+index] ^ code[2*tap+1]);
          if (index == SAMPLE_W - 1) begin : g_sign
            assign heap[index*TAPS+tap] = !product;
          end else begin : g_magnitude
            assign heap[index*TAPS+tap] = product;
          end
        end
      end
    end else begin : g_compress
      logic reduced [BITS-1:0];

      for (genvar column = 0; column < COLUMNS; column++) begin : g_column
        localparam int IN_BASE = BASES[slot(level-1, column)];
        localparam int OUT_BASE = BASES[slot(level, column)];
        localparam int FULL_COUNT = FULL_ADDERS[slot(level, column)];
        localparam int HALF_COUNT = HALF_ADDERS[slot(level, column)];
        localparam int PASS_COUNT = HEIGHTS[slot(level-1, column)] - 3 * FULL_COUNT - 2 * HALF_COUNT;

        // Carries land in the next column after its sums and passed bits
        localparam int CARRY_BASE = BASES[slot(level, column+1)] + HEIGHTS[slot(level-1, column+1)] - 2 * FULL_ADDERS[slot(level, column+1)] - HALF_ADDERS[slot(level, column+1)];

        for (genvar i = 0; i < FULL_COUNT; i++) begin : g_full_adder
          logic a;
          logic b;
          logic c;
          assign a = g_level[level-1].heap[IN_BASE+3*i];
          assign b = g_level[level-1].heap[IN_BASE+3*i+1];
          assign c = g_level[level-1].heap[IN_BASE+3*i+2];
          assign reduced[OUT_BASE+i] = a ^ b ^ c;
          if (column + 1 < COLUMNS) begin : g_carry
            assign reduced[CARRY_BASE+i] = (a && b) || (a && c) || (b && c);
          end
        end

        for (genvar i = 0; i < HALF_COUNT; i++) begin : g_half_adder
          logic a;
          logic b;
          assign a = g_level[level-1].heap[IN_BASE+3*FULL_COUNT];
          assign b = g_level[level-1].heap[IN_BASE+3*FULL_COUNT+1];
          assign reduced[OUT_BASE+FULL_COUNT] = a ^ b;
          if (column + 1 < COLUMNS) begin : g_carry
            assign reduced[CARRY_BASE+FULL_COUNT] = a && b;
          end
        end

        for (genvar i = 0; i < PASS_COUNT; i++) begin : g_pass
          assign reduced[OUT_BASE+FULL_COUNT+HALF_COUNT+i] = g_level[level-1].heap[IN_BASE+3*FULL_COUNT+2*HALF_COUNT+i];
        end
      end

      // Stage registers after levels 4, 8 and 11
      if (level == STAGE1_LEVEL) begin : g_stage1
        assign heap = stage1_heap;
      end else if (level == STAGE2_LEVEL) begin : g_stage2
        assign heap = stage2_heap;
      end else if (level == LEVELS) begin : g_stage3
        assign heap = stage3_heap;
      end else begin : g_direct
        assign heap = reduced;
      end
    end
  end

  // Stage registers
  always_ff @(posedge stage1_clk) begin
    stage1_heap <= g_level[STAGE1_LEVEL].g_compress.reduced;
  end

  always_ff @(posedge stage2_clk) begin
    stage2_heap <= g_level[STAGE2_LEVEL].g_compress.reduced;
  end

  always_ff @(posedge stage3_clk) begin
    stage3_heap <= g_level[LEVELS].g_compress.reduced;
  end

  // Final rows, at most two bits a column
  for (genvar column = 0; column < COLUMNS; column++) begin : g_row
    localparam int ROW_BASE = BASES[slot(LEVELS, column)];
    localparam int ROW_BITS = HEIGHTS[slot(LEVELS, column)];
    if (ROW_BITS > 0) begin : g_sum_bit
      assign sum_row[column] = g_level[LEVELS].heap[ROW_BASE];
    end else begin : g_no_sum_bit
      assign sum_row[column] = 1'b0;
    end
    if (ROW_BITS > 1) begin : g_carry_bit
      assign carry_row[column] = g_level[LEVELS].heap[ROW_BASE+1];
    end else begin : g_no_carry_bit
      assign carry_row[column] = 1'b0;
    end
  end

  // Carry-propagate adder
  always_ff @(posedge result_clk) begin
    result <= sum_row + carry_row + COLUMNS'(code_neg_count) + SIGN_CORRECTION;
  end

endmodule
