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

  // PORT 0 WRITE INPUT CHECK
  // While a write is selected, address, data and mask may change only at a rising clk0 edge. The select is
  // taken from 1 ps before the change, because csb0 and web0 can change in the same time step as the address.
  localparam ARM_EDGES = 16;

  wire       write_select = !csb0 && !web0;
  wire       write_select_before;
  wire [9:0] addr0_before;
  reg  [4:0] idle_edges = 0;
  realtime   last_rise = -1.0;
  realtime   change_time;
  reg  [9:0] old_address;

  assign #0.001 write_select_before = write_select;
  assign #0.001 addr0_before = addr0;

  // Arm only after 16 consecutive deselected edges, which every trigger reset gives, so that power-up state
  // before the first reset is never judged.
  always @(posedge clk0) begin
    last_rise = $realtime;
    if (idle_edges < ARM_EDGES) begin
      idle_edges <= csb0 === 1'b1 ? idle_edges + 1 : 0;
    end
  end

  always @(addr0 or din0 or wmask0) begin
    if (idle_edges == ARM_EDGES && write_select_before === 1'b1) begin
      change_time = $realtime;
      old_address = addr0_before;
      #0.001;
      if (last_rise != change_time) begin
        $error("port 0 inputs changed at %0.3f ns between clk0 edges during a write, addr0 0x%03h to 0x%03h",
               change_time, old_address, addr0);
      end
    end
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
