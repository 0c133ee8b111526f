// Accumulator store of one bank: an I and a Q macro side by side

module acc_memory (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [15:0] write_i,
  input  logic [15:0] write_q,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [15:0] read_i,
  output logic [15:0] read_q
);

  sram_2p_256x16 u_sram_i (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_i),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_i)
  );

  sram_2p_256x16 u_sram_q (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_q),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_q)
  );

endmodule
