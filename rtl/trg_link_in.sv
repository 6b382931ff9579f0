// Link input registers, with hits dropped while the core is stopped.
module trg_link_in
  import trg_pkg::*;
(
  input  logic                    trig_clk,
  input  logic                    trig_rst_n,
  input  logic                    test_mode,
  input  logic                    run,
  input  logic [LANES-1:0]        hit_valid,
  input  logic [LANES*CHAN_W-1:0] hit_chan,
  output logic [LANES-1:0]        lane_valid,   // E0
  output logic [LANES*CHAN_W-1:0] lane_chan
);

  // VALID REGISTER
  always_ff @(posedge trig_clk or negedge trig_rst_n) begin
    if (!trig_rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= hit_valid & {LANES{run}};
    end
  end

  // CHANNEL REGISTER
  logic chan_enable;
  logic chan_clk;

  assign chan_enable = run && (|hit_valid);

  trg_clock_gate u_chan_gate (
    .clk        (trig_clk),
    .enable     (chan_enable),
    .test_enable(test_mode),
    .gated_clk  (chan_clk)
  );

  // A stale channel is harmless because its lane is not valid.
  always_ff @(posedge chan_clk) begin
    lane_chan <= hit_chan;
  end

endmodule
