// Channel-to-patch lookup of one link, with configuration access on port 0.
module trg_map
  import trg_pkg::*;
(
  input  logic                  trig_clk,
  input  logic                  trig_rst_n,
  input  logic [1:0]            lane_valid,     // slot 0 looks up on port 0, slot 1 on port 1
  input  logic [2*CHAN_W-1:0]   lane_chan,
  input  logic                  cfg_select,     // only while RUN = 0
  input  logic                  cfg_write,
  input  logic [CHAN_W-1:0]     cfg_chan,
  input  logic [CODE_W-1:0]     cfg_code,
  output logic [1:0]            lookup_valid,   // E1
  output logic [2*CODE_W-1:0]   lookup_code     // SRAM outputs, after the falling edge
);

  // PORT 0 SELECT
  logic              port0_enable;
  logic [CHAN_W-1:0] port0_address;

  // The address follows the lookup valid, which is 0 throughout a map access and
  // stays 0 through a trigger reset. That reset can then only cancel a write,
  // never move it to another channel.
  assign port0_enable = cfg_select || lane_valid[0];
  assign port0_address = lane_valid[0] ? lane_chan[CHAN_W-1:0] : cfg_chan;

  // MAP SRAM
  trg_map_ram u_ram (
    .clk             (trig_clk),
    .port0_enable    (port0_enable),
    .port0_write     (cfg_select && cfg_write),
    .port0_address   (port0_address),
    .port0_write_data(cfg_code),
    .port0_read_data (lookup_code[CODE_W-1:0]),
    .port1_enable    (lane_valid[1]),
    .port1_address   (lane_chan[2*CHAN_W-1:CHAN_W]),
    .port1_read_data (lookup_code[2*CODE_W-1:CODE_W])
  );

  // VALID PIPELINE
  always_ff @(posedge trig_clk or negedge trig_rst_n) begin
    if (!trig_rst_n) begin
      lookup_valid <= '0;
    end else begin
      lookup_valid <= lane_valid;
    end
  end

endmodule
