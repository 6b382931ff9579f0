// Foreign window counts rebuilt from the ring buses, and the polar input register.
module trg_mirror
  import trg_pkg::*;
(
  input  logic                                   trig_clk,
  input  logic                                   trig_rst_n,
  input  logic                                   next_on_vertical,
  input  logic [RING_W-1:0]                      ringh_in,
  input  logic [RING_W-1:0]                      ringv_in,
  input  logic [POLAR_W-1:0]                     polar_in,
  output logic [TERMS-PATCHES-1:0][WINDOW_W-1:0] foreign           // E7, terms 48 to 79
);

  localparam int MIRRORS = 2 * RING_PATCHES;

  // RING INPUT REGISTERS
  logic [RING_W-1:0] ringh_q;
  logic [RING_W-1:0] ringv_q;

  always_ff @(posedge trig_clk) begin
    ringh_q <= ringh_in;
    ringv_q <= ringv_in;
  end

  // PORT SWAP
  // Counts from the next sector take the low half, those from the previous sector the high half.
  logic [MIRRORS-1:0][COUNT_W-1:0] arriving;

  assign arriving = next_on_vertical ? {ringh_q, ringv_q} : {ringv_q, ringh_q};

  // COUNT HISTORY
  logic [WINDOW_DEPTH-1:0][MIRRORS-1:0][COUNT_W-1:0] history;

  always_ff @(posedge trig_clk) begin
    history <= {history[WINDOW_DEPTH-2:0], arriving};
  end

  // MIRROR WINDOWS
  logic [MIRRORS-1:0][WINDOW_W-1:0] mirror;

  always_ff @(posedge trig_clk or negedge trig_rst_n) begin
    if (!trig_rst_n) begin
      mirror <= '0;
    end else begin
      for (int index = 0; index < MIRRORS; index++) begin
        mirror[index] <= mirror[index] + WINDOW_W'(arriving[index]) - WINDOW_W'(history[WINDOW_DEPTH-1][index]);
      end
    end
  end

  // POLAR INPUT REGISTER
  logic [POLAR_W-1:0] polar_q;

  always_ff @(posedge trig_clk) begin
    polar_q <= polar_in;
  end

  assign foreign = {polar_q, mirror};

endmodule
