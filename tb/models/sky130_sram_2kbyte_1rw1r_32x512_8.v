// Behavioral model of the 512x32 dual-port SRAM macro, for simulation only.
`timescale 1ns / 1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout             vccd1,
  inout             vssd1,
`endif
  input             clk0,
  input             csb0,
  input             web0,
  input      [3:0]  wmask0,
  input      [8:0]  addr0,
  input      [31:0] din0,
  output reg [31:0] dout0,
  input             clk1,
  input             csb1,
  input      [8:0]  addr1,
  output reg [31:0] dout1
);

  localparam READ_DELAY = 3;

  reg [31:0] memory [0:511];

  // PORT 0 INPUT REGISTERS
  reg        csb0_q;
  reg        web0_q;
  reg [3:0]  wmask0_q;
  reg [8:0]  addr0_q;
  reg [31:0] din0_q;

  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
  end

  // PORT 1 INPUT REGISTERS
  reg       csb1_q;
  reg [8:0] addr1_q;

  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
  end

  // WRITE ON THE FALLING EDGE
  // Each mask bit enables one byte of the word.
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      if (wmask0_q[0]) begin
        memory[addr0_q][7:0] <= din0_q[7:0];
      end
      if (wmask0_q[1]) begin
        memory[addr0_q][15:8] <= din0_q[15:8];
      end
      if (wmask0_q[2]) begin
        memory[addr0_q][23:16] <= din0_q[23:16];
      end
      if (wmask0_q[3]) begin
        memory[addr0_q][31:24] <= din0_q[31:24];
      end
    end
  end

  // READ DATA AFTER THE FALLING EDGE
  // The outputs keep the last word read until the next read of their port.
  always @(negedge clk0) begin
    if (!csb0_q && web0_q) begin
      dout0 <= #READ_DELAY memory[addr0_q];
    end
  end

  always @(negedge clk1) begin
    if (!csb1_q) begin
      dout1 <= #READ_DELAY memory[addr1_q];
    end
  end

endmodule
