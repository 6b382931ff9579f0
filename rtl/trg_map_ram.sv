// Wrapper of the 1024x8 map SRAM with one read-write and one read port.
module trg_map_ram
  import trg_pkg::*;
(
  input  logic              clk,
  input  logic              port0_enable,
  input  logic              port0_write,
  input  logic [CHAN_W-1:0] port0_address,
  input  logic [CODE_W-1:0] port0_write_data,
  output logic [CODE_W-1:0] port0_read_data,   // valid after the falling edge
  input  logic              port1_enable,
  input  logic [CHAN_W-1:0] port1_address,
  output logic [CODE_W-1:0] port1_read_data
);

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_sram (
    .clk0  (clk),
    .csb0  (!port0_enable),
    .web0  (!port0_write),
    .wmask0(1'b1),
    .addr0 (port0_address),
    .din0  (port0_write_data),
    .dout0 (port0_read_data),
    .clk1  (clk),
    .csb1  (!port1_enable),
    .addr1 (port1_address),
    .dout1 (port1_read_data)
  );

endmodule
