// An eight-entry asynchronous FIFO carries requantized beats from clk_adc to clk_core.
// The core pops a word in every cycle in which the FIFO is not empty, and that pop is the
// accept. Each side's reset reaches the other side only as a synchronized level, which
// holds the pointers there at zero, and a beat that meets a full FIFO is dropped and
// reported to the core through a toggle.

module sample_fifo #(
  parameter int WIDTH = 32
) (
  input  logic             scan_en,
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  output logic             overrun,
  output logic             adc_reset_seen
);

  localparam int DEPTH = 8;

  // A reset clears the far side's pointer asynchronously, and several Gray bits can change
  // at once. The pointers and the overrun toggle therefore cross with one stage more than
  // the reset levels, so a torn value never arrives ahead of the level that blocks it.
  localparam int LEVEL_STAGES = 2;
  localparam int POINTER_STAGES = LEVEL_STAGES + 1;

  logic [WIDTH-1:0] entry_word [DEPTH];

  logic [3:0] write_pointer;
  logic [3:0] write_pointer_next;
  logic [3:0] write_gray;
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [3:0] read_gray;
  logic       write_side_ready;
  logic       read_side_ready;

  // Write side
  logic       core_ready;
  logic [3:0] read_gray_synced;
  logic       full;
  logic       push;
  logic       drop;
  logic       dropping;
  logic       overrun_toggle;

  sync_cell #(
    .WIDTH       (1),
    .STAGES      (LEVEL_STAGES),
    .RESET_VALUE (1'b0)
  ) u_core_ready_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_side_ready),
    .q     (core_ready)
  );

  sync_cell #(
    .WIDTH  (4),
    .STAGES (POINTER_STAGES)
  ) u_read_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign push = wr_valid && core_ready && !full;
  assign drop = wr_valid && core_ready && full;
  assign write_pointer_next = write_pointer + 4'd1;

  // Out of reset, as the read side sees it
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_side_ready <= 1'b0;
    end else begin
      write_side_ready <= 1'b1;
    end
  end

  // A run of drops toggles once. The core clock can be held while the FIFO is full, and an
  // even number of toggles would then leave no trace. The toggle clears with the pointers
  // while the core is in reset, so the core finds it at zero when it comes back.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      dropping <= 1'b0;
      overrun_toggle <= 1'b0;
    end else if (!core_ready) begin
      write_pointer <= '0;
      write_gray <= '0;
      dropping <= 1'b0;
      overrun_toggle <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer_next;
        write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
      if (drop) begin
        dropping <= 1'b1;
      end else if (push) begin
        dropping <= 1'b0;
      end
      if (drop && !dropping) begin
        overrun_toggle <= !overrun_toggle;
      end
    end
  end

  // Entries, each on its own gated clock
  for (genvar i = 0; i < DEPTH; i++) begin : entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk     (wr_clk),
      .enable  (push && write_pointer[2:0] == 3'(i)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= wr_data;
    end

    assign entry_word[i] = word;
  end

  // Read side
  logic       adc_ready;
  logic [3:0] write_gray_synced;
  logic       overrun_toggle_synced;
  logic       overrun_toggle_seen;
  logic       adc_ready_held;
  logic       pop;

  // Starts as not ready, so the core sees no input loss when both sides leave reset together
  sync_cell #(
    .WIDTH       (1),
    .STAGES      (LEVEL_STAGES),
    .RESET_VALUE (1'b0)
  ) u_adc_ready_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_side_ready),
    .q     (adc_ready)
  );

  sync_cell #(
    .WIDTH  (4),
    .STAGES (POINTER_STAGES)
  ) u_write_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  sync_cell #(
    .WIDTH  (1),
    .STAGES (POINTER_STAGES)
  ) u_overrun_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (overrun_toggle),
    .q     (overrun_toggle_synced)
  );

  // The core takes the level one cycle late, beside rd_valid. An accept is the pop of the
  // cycle before, which needs the level up, so the level is never seen falling in the cycle of
  // an accept, and the word popped last before it falls is accepted ahead of the input loss.
  assign adc_reset_seen = !adc_ready_held;
  assign pop = adc_ready && read_gray != write_gray_synced;
  assign read_pointer_next = read_pointer + 4'd1;

  // Out of reset, as the write side sees it
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_side_ready <= 1'b0;
    end else begin
      read_side_ready <= 1'b1;
    end
  end

  // Pop, held level, overrun edge and flush
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      rd_valid <= 1'b0;
      adc_ready_held <= 1'b0;
      overrun_toggle_seen <= 1'b0;
      overrun <= 1'b0;
    end else begin
      rd_valid <= pop;
      adc_ready_held <= adc_ready;
      overrun_toggle_seen <= overrun_toggle_synced;
      overrun <= adc_ready && overrun_toggle_synced != overrun_toggle_seen;
      if (!adc_ready) begin
        read_pointer <= '0;
        read_gray <= '0;
      end else if (pop) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
    end
  end

  // Accepted word
  always_ff @(posedge rd_clk) begin
    if (pop) begin
      rd_data <= entry_word[read_pointer[2:0]];
    end
  end

endmodule
