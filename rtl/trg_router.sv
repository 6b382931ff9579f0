// Code capture and the hit bus that all four sectors share.
module trg_router
  import trg_pkg::*;
(
  input  logic                    trig_clk,
  input  logic                    trig_rst_n,
  input  logic [LANES-1:0]        lookup_valid,
  input  logic [LANES*CODE_W-1:0] lookup_code,
  output logic [LANES-1:0]        patch_valid,
  output logic [LANES*CODE_W-1:0] patch_code    // E2
);

  localparam logic [1:0] UNMAPPED = 2'd3;   // face slot of a channel without a patch

  // CODE CAPTURE
  logic [LANES-1:0] valid_q;

  always_ff @(posedge trig_clk or negedge trig_rst_n) begin
    if (!trig_rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= lookup_valid;
    end
  end

  // The SRAM data arrive after the falling edge, so they enter this register with no logic in front.
  always_ff @(posedge trig_clk) begin
    patch_code <= lookup_code;
  end

  // UNMAPPED CHANNELS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign patch_valid[lane] = valid_q[lane] && (patch_code[lane*CODE_W+4 +: 2] != UNMAPPED);
  end

endmodule
