// Wrapper of one 512x32 history SRAM, written on one clock and read on another.
module trg_hist_ram (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data       // valid after the falling edge
);

  // Port 0 is used only for writes, so its read data output is left open.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0  (write_clk),
    .csb0  (!write_enable),
    .web0  (1'b0),
    .wmask0(4'hF),
    .addr0 (write_address),
    .din0  (write_data),
    .dout0 (),
    .clk1  (read_clk),
    .csb1  (!read_enable),
    .addr1 (read_address),
    .dout1 (read_data)
  );

endmodule
