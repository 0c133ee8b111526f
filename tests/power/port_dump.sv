// Port dump of the testbench's DUT, the activity input of the power estimate
`timescale 1ns/1ps

module port_dump;

  string file_name;

  // Ports only, so that the file stays a few megabytes for the whole workload run
  initial begin
    if (!$value$plusargs("port_vcd=%s", file_name))
      file_name = "ports.vcd";
    $dumpfile(file_name);
    $dumpvars(0,
      tb_messina_pac.dut.clk_core,
      tb_messina_pac.dut.clk_adc,
      tb_messina_pac.dut.clk_reg,
      tb_messina_pac.dut.rst_core_n,
      tb_messina_pac.dut.rst_adc_n,
      tb_messina_pac.dut.rst_reg_n,
      tb_messina_pac.dut.rxa_valid,
      tb_messina_pac.dut.rxa_i,
      tb_messina_pac.dut.rxa_q,
      tb_messina_pac.dut.rxb_in,
      tb_messina_pac.dut.rxb_out,
      tb_messina_pac.dut.evt_valid,
      tb_messina_pac.dut.evt_data,
      tb_messina_pac.dut.reg_req,
      tb_messina_pac.dut.reg_we,
      tb_messina_pac.dut.reg_addr,
      tb_messina_pac.dut.reg_wdata,
      tb_messina_pac.dut.reg_ack,
      tb_messina_pac.dut.reg_rdata,
      tb_messina_pac.dut.scan_en,
      tb_messina_pac.dut.scan_mode,
      tb_messina_pac.dut.scan_in,
      tb_messina_pac.dut.scan_out);
  end

endmodule
