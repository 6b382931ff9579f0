// Seed and hot counts, and the report register with the face totals.
module trg_classify
  import trg_pkg::*;
(
  input  logic                             trig_clk,
  input  logic                             trig_rst_n,
  input  logic [FACE_W-1:0]                face_window,    // E7
  input  logic [PATCHES-1:0]               hot,            // E8
  input  logic [PATCHES-1:0]               largest,        // E8
  output logic [5:0]                       report_seeds,   // E10
  output logic [5:0]                       report_hot,     // E10
  output logic [FACE_W-1:0]                report_face     // E10
);

  localparam int FACES = 3;
  localparam int FACE_PATCHES = 16;
  localparam int TALLY_W = 5;

  // FACE TOTAL DELAY
  logic [FACE_W-1:0] face_e8;
  logic [FACE_W-1:0] face_e9;

  always_ff @(posedge trig_clk) begin
    face_e8 <= face_window;
    face_e9 <= face_e8;
  end

  // HOT AND SEED TALLIES
  // Each face is counted on its own at E9, and the three tallies are added at E10.
  logic [PATCHES-1:0]            seed;
  logic [FACES-1:0][TALLY_W-1:0] hot_tally;    // E9
  logic [FACES-1:0][TALLY_W-1:0] seed_tally;   // E9

  assign seed = hot & largest;

  for (genvar face = 0; face < FACES; face++) begin : g_tally
    logic [TALLY_W-1:0] hot_sum;
    logic [TALLY_W-1:0] seed_sum;

    always_comb begin
      hot_sum = '0;
      seed_sum = '0;
      for (int pixel = 0; pixel < FACE_PATCHES; pixel++) begin
        hot_sum = hot_sum + TALLY_W'(hot[face*FACE_PATCHES+pixel]);
        seed_sum = seed_sum + TALLY_W'(seed[face*FACE_PATCHES+pixel]);
      end
    end

    always_ff @(posedge trig_clk) begin
      hot_tally[face] <= hot_sum;
      seed_tally[face] <= seed_sum;
    end
  end

  // REPORT REGISTER
  always_ff @(posedge trig_clk or negedge trig_rst_n) begin
    if (!trig_rst_n) begin
      report_seeds <= '0;
      report_hot <= '0;
      report_face <= '0;
    end else begin
      report_seeds <= 6'(seed_tally[0]) + 6'(seed_tally[1]) + 6'(seed_tally[2]);
      report_hot <= 6'(hot_tally[0]) + 6'(hot_tally[1]) + 6'(hot_tally[2]);
      report_face <= face_e9;
    end
  end

endmodule
