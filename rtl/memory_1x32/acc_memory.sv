// Accumulator store of one bank: one macro, I in the low half of each word and Q in the high half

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

  // I and Q of a lag are always written together, so the word needs no bit mask
  sram_2p_256x32 u_sram (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({write_q, write_i}),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     ({read_q, read_i})
  );

endmodule
