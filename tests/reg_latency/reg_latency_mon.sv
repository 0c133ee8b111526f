// Register port latency beside the testbench: every request, from the clk_reg edge that first
// samples reg_req high to the edge that raises reg_ack, against the interface page's bound of
// 8 cycles. A CIR read's wait for memory is not bounded there, so CIR reads are counted apart.
// Requests cut by a reset are not counted. Runs as a second top beside tb_messina_pac.

module reg_latency_mon;
  int limit = 8;
  int cycles = -1;
  int worst = 0;
  int worst_cir = 0;
  int requests = 0;
  int over = 0;
  logic pending_seen = 1'b0;
  logic cir_read = 1'b0;

  initial begin
    void'($value$plusargs("reg_latency_limit=%d", limit));
  end

  // Values read at an edge are those from before its updates: the request is first sampled at
  // the edge before the one that sees request_pending high, and reg_ack rose at the edge
  // before the one that sees it high.
  always @(posedge tb_messina_pac.clk_reg) begin
    if (!tb_messina_pac.rst_reg_n || !tb_messina_pac.rst_core_n) begin
      cycles = -1;
    end else if (cycles >= 0) begin
      cycles++;
      if (tb_messina_pac.reg_ack) begin
        requests++;
        if (cir_read) begin
          if (cycles - 1 > worst_cir) worst_cir = cycles - 1;
        end else begin
          if (cycles - 1 > worst) worst = cycles - 1;
          if (cycles - 1 > limit) over++;
        end
        cycles = -1;
      end
    end
    if (cycles < 0 && tb_messina_pac.rst_reg_n && tb_messina_pac.rst_core_n
        && tb_messina_pac.dut.u_bridge.request_pending && !pending_seen && !tb_messina_pac.reg_ack) begin
      cycles = 1;
      cir_read = !tb_messina_pac.reg_we && tb_messina_pac.reg_addr >= 12'h200 && tb_messina_pac.reg_addr < 12'h400;
    end
    pending_seen = tb_messina_pac.dut.u_bridge.request_pending;
  end

  final begin
    if (requests == 0 || over > 0)
      $display("REG-LATENCY FAIL: %0d requests, %0d over %0d clk_reg cycles, worst %0d (CIR reads %0d)",
               requests, over, limit, worst, worst_cir);
    else
      $display("REG-LATENCY PASS: %0d requests, worst %0d clk_reg cycles against %0d (CIR reads %0d)",
               requests, worst, limit, worst_cir);
  end
endmodule
