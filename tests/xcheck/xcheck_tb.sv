// Four-state reset check: no unknown output after the resets, from an all-X start
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD_NS = 7.142;
  localparam real ADC_PERIOD_NS = 8.012;
  localparam real REG_PERIOD_NS = 15.625;
  localparam real ASSERT_NS = 1.0;
  localparam real ADC_RESET_NS = 4 * ADC_PERIOD_NS;
  // The core reset is counted in clk_adc cycles, because the FIFO's write side must see it
  localparam real CORE_RESET_NS = 4 * ADC_PERIOD_NS;
  localparam real REG_RESET_NS = 4 * REG_PERIOD_NS;
  localparam real SETTLE_NS = 4 * REG_PERIOD_NS;
  localparam int IDLE_CYCLES = 300;
  localparam int ACK_TIMEOUT_CYCLES = 64;
  localparam int TAIL_CYCLES = 50;
  localparam int REPORT_LIMIT = 10;
  localparam int OUTPUT_COUNT = 5;

  // Clocks at their functional periods, out of phase
  logic clk_core = 1'b0;
  logic clk_adc = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    #0.9;
    forever #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
  end

  initial begin
    #2.3;
    forever #(ADC_PERIOD_NS / 2) clk_adc = ~clk_adc;
  end

  initial begin
    #4.1;
    forever #(REG_PERIOD_NS / 2) clk_reg = ~clk_reg;
  end

  // Resets start unknown, inputs idle
  logic rst_core_n = 1'bx;
  logic rst_adc_n = 1'bx;
  logic rst_reg_n = 1'bx;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [48:0] rxb_out;
  logic evt_valid;
  logic [31:0] evt_data;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;

  messina_pac dut (
    .clk_core   (clk_core),
    .clk_adc    (clk_adc),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_adc_n  (rst_adc_n),
    .rst_reg_n  (rst_reg_n),
    .rxa_valid  (1'b0),
    .rxa_i      (24'd0),
    .rxa_q      (24'd0),
    .rxb_in     (49'd0),
    .rxb_out    (rxb_out),
    .evt_valid  (evt_valid),
    .evt_data   (evt_data),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // Resets at their minimum lengths
  initial begin
    #(ASSERT_NS);
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_reg_n = 1'b0;
    fork
      #(ADC_RESET_NS) rst_adc_n = 1'b1;
      #(CORE_RESET_NS) rst_core_n = 1'b1;
      #(REG_RESET_NS) rst_reg_n = 1'b1;
    join
  end

  // Output monitor: on every change and in the middle of every clock's cycle
  string label = "design";
  bit checking = 1'b0;
  real check_from_ns;
  int samples = 0;
  int unknown_count [OUTPUT_COUNT];
  logic [48:0] unknown_bits [OUTPUT_COUNT];
  real first_unknown_ns [OUTPUT_COUNT];
  string output_name [OUTPUT_COUNT] = '{"evt_valid", "evt_data", "reg_ack", "rxb_out", "scan_out"};
  int messages = 0;

  function automatic logic [48:0] output_value(int index);
    case (index)
      0: return 49'(evt_valid);
      1: return 49'(evt_data);
      2: return 49'(reg_ack);
      3: return rxb_out;
      default: return 49'(scan_out);
    endcase
  endfunction

  function automatic int output_width(int index);
    case (index)
      0: return 1;
      1: return 32;
      2: return 1;
      3: return 49;
      default: return 8;
    endcase
  endfunction

  always @(negedge clk_core or negedge clk_adc or negedge clk_reg or evt_valid or evt_data or reg_ack
           or rxb_out or scan_out) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < OUTPUT_COUNT; index++) begin
        automatic logic [48:0] value = output_value(index);
        automatic logic [48:0] mask = (49'd1 << output_width(index)) - 1;
        if ($isunknown(value & mask)) begin
          if (unknown_count[index] == 0) begin
            first_unknown_ns[index] = $realtime;
          end
          unknown_count[index]++;
          for (int bit_index = 0; bit_index < output_width(index); bit_index++) begin
            if ($isunknown(value[bit_index])) begin
              unknown_bits[index][bit_index] = 1'b1;
            end
          end
          if (messages++ < REPORT_LIMIT) begin
            $display("%0.3f ns: %s = %0b", $realtime, output_name[index], value & mask);
          end
        end
      end
    end
  end

  initial begin
    logic [31:0] id_word;
    bit acknowledged;
    int errors;
    int unknown_outputs;

    void'($value$plusargs("label=%s", label));
    for (int index = 0; index < OUTPUT_COUNT; index++) begin
      unknown_count[index] = 0;
      unknown_bits[index] = '0;
    end

    // Checks start a few clk_reg cycles after the last reset ends
    check_from_ns = ASSERT_NS + REG_RESET_NS + SETTLE_NS;
    #(check_from_ns);
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk_core);

    // One read of ID through the register port
    errors = 0;
    acknowledged = 1'b0;
    @(posedge clk_reg);
    #1;
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = 12'h000;
    for (int cycle = 0; cycle < ACK_TIMEOUT_CYCLES && !acknowledged; cycle++) begin
      @(posedge clk_reg);
      acknowledged = reg_ack === 1'b1;
      if (acknowledged) begin
        id_word = reg_rdata;
      end
    end
    #1;
    reg_req = 1'b0;
    if (!acknowledged) begin
      $display("no reg_ack within %0d clk_reg cycles of the ID read", ACK_TIMEOUT_CYCLES);
      errors++;
    end else if ($isunknown(id_word)) begin
      $display("ID read returned %h", id_word);
      errors++;
    end else if (id_word[31:8] !== 24'h50AC03 || id_word[7:4] !== 4'h0 || id_word[3:0] < 3 || id_word[3:0] > 5) begin
      $display("ID read returned %h, expected 50ac030w with w from 3 to 5", id_word);
      errors++;
    end
    repeat (TAIL_CYCLES) @(posedge clk_reg);
    checking = 1'b0;

    // Summary
    unknown_outputs = 0;
    for (int index = 0; index < OUTPUT_COUNT; index++) begin
      if (unknown_count[index] > 0) begin
        unknown_outputs++;
        $display("%s: unknown in %0d of %0d samples, first at %0.3f ns, bits %0h", output_name[index],
                 unknown_count[index], samples, first_unknown_ns[index], unknown_bits[index]);
      end
    end
    if (unknown_outputs == 0 && errors == 0) begin
      $display("XCHECK PASS: %s, %0d outputs known in %0d samples from %0.1f to %0.1f ns, ID %h", label, OUTPUT_COUNT,
               samples, check_from_ns, $realtime, id_word);
      $finish;
    end
    $display("XCHECK FAIL: %s, %0d of %0d outputs unknown in %0d samples, %0d register read errors", label,
             unknown_outputs, OUTPUT_COUNT, samples, errors);
    $fatal(1, "four-state reset check failed");
  end

endmodule
