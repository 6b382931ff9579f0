// Behavioral model of the 1024x8 dual-port SRAM macro, for simulation only.
`timescale 1ns / 1ps

module sky130_sram_1kbyte_1rw1r_8x1024_8 (
`ifdef USE_POWER_PINS
  inout            vccd1,
  inout            vssd1,
`endif
  input            clk0,
  input            csb0,
  input            web0,
  input      [0:0] wmask0,
  input      [9:0] addr0,
  input      [7:0] din0,
  output reg [7:0] dout0,
  input            clk1,
  input            csb1,
  input      [9:0] addr1,
  output reg [7:0] dout1
);

  localparam READ_DELAY = 3;

  reg [7:0] memory [0:1023];

  // PORT 0 INPUT REGISTERS
  reg       csb0_q;
  reg       web0_q;
  reg [0:0] wmask0_q;
  reg [9:0] addr0_q;
  reg [7:0] din0_q;

  always @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
  end

  // PORT 1 INPUT REGISTERS
  reg       csb1_q;
  reg [9:0] addr1_q;

  always @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
  end

  // WRITE ON THE FALLING EDGE
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q && wmask0_q[0]) begin
      memory[addr0_q] <= din0_q;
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
