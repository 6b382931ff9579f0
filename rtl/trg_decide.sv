// Cluster and hit totals, sphericity, trigger decision and trigger word.
module trg_decide
  import trg_pkg::*;
(
  input  logic                        trig_clk,
  input  logic                        trig_rst_n,
  input  logic [3:0][5:0]             report_seeds,   // by sector
  input  logic [3:0][5:0]             report_hot,
  input  logic [3:0][FACE_W-1:0]      report_face,
  input  logic [7:0]                  sph_ratio,
  input  logic [7:0]                  cluster_min,
  input  logic [WINDOW_W-1:0]         hit_min,
  output logic [31:0]                 word,           // E16, written to the history
  output logic [31:0]                 trig_word       // E17
);

  localparam int SUM_W = WINDOW_W + 1;    // signed combinations of face totals
  localparam int DIPOLE_W = 16;
  localparam int HALF_W = DIPOLE_W / 2;
  localparam int SQUARE_W = 31;

  // Face vectors scaled by 256. North and south faces share x and y.
  localparam logic signed [DIPOLE_W-1:0] POLAR_XY = 135;
  localparam logic signed [DIPOLE_W-1:0] POLAR_Z = 171;
  localparam logic signed [DIPOLE_W-1:0] EQUATOR = 256;

  function automatic logic [WINDOW_W-1:0] larger(input logic [WINDOW_W-1:0] a, input logic [WINDOW_W-1:0] b);
    return (a > b) ? a : b;
  endfunction

  // E11 REPORT INPUT REGISTERS
  // Only the output register is reset. A trigger reset of the minimum length
  // flushes the data stages with the cleared partition reports.
  logic [3:0][5:0]        seeds_e11;
  logic [3:0][5:0]        hot_e11;
  logic [3:0][FACE_W-1:0] face_e11;

  always_ff @(posedge trig_clk) begin
    seeds_e11 <= report_seeds;
    hot_e11 <= report_hot;
    face_e11 <= report_face;
  end

  // E12 TOTALS AND FACE COMBINATIONS
  logic [3:0][WINDOW_W-1:0] north;
  logic [3:0][WINDOW_W-1:0] equator;
  logic [3:0][WINDOW_W-1:0] south;
  logic [3:0][SUM_W-1:0]    polar;          // north plus south face of a sector
  logic [3:0][WINDOW_W-1:0] sector_largest;

  for (genvar s = 0; s < 4; s++) begin : g_sector
    assign north[s] = face_e11[s][WINDOW_W-1:0];
    assign equator[s] = face_e11[s][2*WINDOW_W-1:WINDOW_W];
    assign south[s] = face_e11[s][3*WINDOW_W-1:2*WINDOW_W];
    assign polar[s] = SUM_W'(north[s]) + SUM_W'(south[s]);
    assign sector_largest[s] = larger(larger(north[s], equator[s]), south[s]);
  end

  logic [7:0]                 cluster_total_e12;
  logic [7:0]                 hot_total_e12;
  logic [WINDOW_W-1:0]        hit_total_e12;
  logic [3:0][WINDOW_W-1:0]   sector_largest_e12;
  logic signed [SUM_W-1:0]    polar_x_e12;
  logic signed [SUM_W-1:0]    polar_y_e12;
  logic signed [SUM_W-1:0]    polar_z_e12;
  logic signed [SUM_W-1:0]    equator_x_e12;
  logic signed [SUM_W-1:0]    equator_y_e12;

  // Every sum of window counts stays within WINDOW_W bits, so the signed
  // combinations are exact in SUM_W bits.
  always_ff @(posedge trig_clk) begin
    cluster_total_e12 <= 8'(seeds_e11[0]) + 8'(seeds_e11[1]) + 8'(seeds_e11[2]) + 8'(seeds_e11[3]);
    hot_total_e12 <= 8'(hot_e11[0]) + 8'(hot_e11[1]) + 8'(hot_e11[2]) + 8'(hot_e11[3]);
    hit_total_e12 <= north[0] + north[1] + north[2] + north[3]
                   + equator[0] + equator[1] + equator[2] + equator[3]
                   + south[0] + south[1] + south[2] + south[3];
    sector_largest_e12 <= sector_largest;
    polar_x_e12 <= polar[0] - polar[1] - polar[2] + polar[3];
    polar_y_e12 <= polar[0] + polar[1] - polar[2] - polar[3];
    polar_z_e12 <= SUM_W'(north[0]) + SUM_W'(north[1]) + SUM_W'(north[2]) + SUM_W'(north[3])
                 - SUM_W'(south[0]) - SUM_W'(south[1]) - SUM_W'(south[2]) - SUM_W'(south[3]);
    equator_x_e12 <= SUM_W'(equator[0]) - SUM_W'(equator[2]);
    equator_y_e12 <= SUM_W'(equator[1]) - SUM_W'(equator[3]);
  end

  // E13 DIPOLE, R x T AND LARGEST FACE
  logic [7:0]                 cluster_total_e13;
  logic [7:0]                 hot_total_e13;
  logic [WINDOW_W-1:0]        hit_total_e13;
  logic [WINDOW_W-1:0]        largest_e13;
  logic signed [DIPOLE_W-1:0] dipole_x_e13;
  logic signed [DIPOLE_W-1:0] dipole_y_e13;
  logic signed [DIPOLE_W-1:0] dipole_z_e13;
  logic [DIPOLE_W-2:0]        ratio_total_e13;

  always_ff @(posedge trig_clk) begin
    cluster_total_e13 <= cluster_total_e12;
    hot_total_e13 <= hot_total_e12;
    hit_total_e13 <= hit_total_e12;
    largest_e13 <= larger(larger(sector_largest_e12[0], sector_largest_e12[1]),
                          larger(sector_largest_e12[2], sector_largest_e12[3]));
    dipole_x_e13 <= DIPOLE_W'(polar_x_e12) * POLAR_XY + DIPOLE_W'(equator_x_e12) * EQUATOR;
    dipole_y_e13 <= DIPOLE_W'(polar_y_e12) * POLAR_XY + DIPOLE_W'(equator_y_e12) * EQUATOR;
    dipole_z_e13 <= DIPOLE_W'(polar_z_e12) * POLAR_Z;
    ratio_total_e13 <= (DIPOLE_W-1)'(sph_ratio) * (DIPOLE_W-1)'(hit_total_e12);
  end

  // E14 PARTIAL PRODUCTS OF THE SQUARES
  // A value V = 256 H + L (H signed, L unsigned) has V^2 = {H^2, L^2} + H L 2^9,
  // so each square is three byte products here and one add in the next stage.
  logic signed [HALF_W-1:0] high_x;
  logic signed [HALF_W-1:0] high_y;
  logic signed [HALF_W-1:0] high_z;
  logic [HALF_W-2:0]        high_ratio;

  assign high_x = dipole_x_e13[DIPOLE_W-1:HALF_W];
  assign high_y = dipole_y_e13[DIPOLE_W-1:HALF_W];
  assign high_z = dipole_z_e13[DIPOLE_W-1:HALF_W];
  assign high_ratio = ratio_total_e13[DIPOLE_W-2:HALF_W];

  logic [7:0]                 cluster_total_e14;
  logic [7:0]                 hot_total_e14;
  logic [WINDOW_W-1:0]        hit_total_e14;
  logic [WINDOW_W-1:0]        largest_e14;
  logic [DIPOLE_W-1:0]        high_square_x_e14;
  logic [DIPOLE_W-1:0]        high_square_y_e14;
  logic [DIPOLE_W-1:0]        high_square_z_e14;
  logic [DIPOLE_W-1:0]        low_square_x_e14;
  logic [DIPOLE_W-1:0]        low_square_y_e14;
  logic [DIPOLE_W-1:0]        low_square_z_e14;
  logic signed [DIPOLE_W-1:0] cross_x_e14;
  logic signed [DIPOLE_W-1:0] cross_y_e14;
  logic signed [DIPOLE_W-1:0] cross_z_e14;
  logic [DIPOLE_W-3:0]        high_square_ratio_e14;
  logic [DIPOLE_W-1:0]        low_square_ratio_e14;
  logic [DIPOLE_W-2:0]        cross_ratio_e14;

  always_ff @(posedge trig_clk) begin
    cluster_total_e14 <= cluster_total_e13;
    hot_total_e14 <= hot_total_e13;
    hit_total_e14 <= hit_total_e13;
    largest_e14 <= largest_e13;
    high_square_x_e14 <= DIPOLE_W'(high_x) * DIPOLE_W'(high_x);
    high_square_y_e14 <= DIPOLE_W'(high_y) * DIPOLE_W'(high_y);
    high_square_z_e14 <= DIPOLE_W'(high_z) * DIPOLE_W'(high_z);
    low_square_x_e14 <= dipole_x_e13[HALF_W-1:0] * dipole_x_e13[HALF_W-1:0];
    low_square_y_e14 <= dipole_y_e13[HALF_W-1:0] * dipole_y_e13[HALF_W-1:0];
    low_square_z_e14 <= dipole_z_e13[HALF_W-1:0] * dipole_z_e13[HALF_W-1:0];
    cross_x_e14 <= DIPOLE_W'(high_x) * $signed({1'b0, dipole_x_e13[HALF_W-1:0]});
    cross_y_e14 <= DIPOLE_W'(high_y) * $signed({1'b0, dipole_y_e13[HALF_W-1:0]});
    cross_z_e14 <= DIPOLE_W'(high_z) * $signed({1'b0, dipole_z_e13[HALF_W-1:0]});
    high_square_ratio_e14 <= high_ratio * high_ratio;
    low_square_ratio_e14 <= ratio_total_e13[HALF_W-1:0] * ratio_total_e13[HALF_W-1:0];
    cross_ratio_e14 <= high_ratio * ratio_total_e13[HALF_W-1:0];
  end

  // E15 SQUARES COMPLETED
  logic [7:0]          cluster_total_e15;
  logic [7:0]          hot_total_e15;
  logic [WINDOW_W-1:0] hit_total_e15;
  logic [WINDOW_W-1:0] largest_e15;
  logic [SQUARE_W-1:0] dipole_square_e15;
  logic [SQUARE_W-1:0] ratio_square_e15;

  always_ff @(posedge trig_clk) begin
    cluster_total_e15 <= cluster_total_e14;
    hot_total_e15 <= hot_total_e14;
    hit_total_e15 <= hit_total_e14;
    largest_e15 <= largest_e14;
    dipole_square_e15 <= SQUARE_W'({high_square_x_e14, low_square_x_e14})
                       + SQUARE_W'({high_square_y_e14, low_square_y_e14})
                       + SQUARE_W'({high_square_z_e14, low_square_z_e14})
                       + (SQUARE_W'(cross_x_e14) << 9)
                       + (SQUARE_W'(cross_y_e14) << 9)
                       + (SQUARE_W'(cross_z_e14) << 9);
    ratio_square_e15 <= SQUARE_W'({high_square_ratio_e14, low_square_ratio_e14}) + (SQUARE_W'(cross_ratio_e14) << 9);
  end

  // E16 DECISION
  logic spherical;
  logic accept;

  assign spherical = dipole_square_e15 <= ratio_square_e15;
  assign accept = (cluster_total_e15 >= cluster_min) && (hit_total_e15 >= hit_min) && !spherical;

  always_ff @(posedge trig_clk) begin
    word <= {accept, spherical, hit_total_e15, cluster_total_e15, hot_total_e15, largest_e15};
  end

  // E17 OUTPUT REGISTER
  always_ff @(posedge trig_clk or negedge trig_rst_n) begin
    if (!trig_rst_n) begin
      trig_word <= '0;
    end else begin
      trig_word <= word;
    end
  end

endmodule
