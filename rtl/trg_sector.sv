// Sector partition that counts hits in sliding windows and reports its clusters.
module trg_sector
  import trg_pkg::*;
(
  input  logic                       trig_clk,
  input  logic                       trig_rst_n,
  input  logic [1:0]                 sector_id,
  input  logic [LANES-1:0]           patch_valid,
  input  logic [LANES*CODE_W-1:0]    patch_code,
  input  logic [WINDOW_W-1:0]        hot_threshold,
  output logic [5:0]                 report_seeds,
  output logic [5:0]                 report_hot,
  output logic [FACE_W-1:0]          report_face,
  output logic [RING_W-1:0]          ringh_out,
  input  logic [RING_W-1:0]          ringh_in,
  output logic [RING_W-1:0]          ringv_out,
  input  logic [RING_W-1:0]          ringv_in,
  output logic [POLAR_W-1:0]         polar_out,
  input  logic [POLAR_W-1:0]         polar_in,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [3:0]                 scan_in,
  output logic [3:0]                 scan_out
);

  logic [LANES-1:0]                       hit_kept;
  logic [LANES-1:0][5:0]                  hit_patch;
  logic [PATCHES-1:0][WINDOW_W-1:0]       window;
  logic [FACE_W-1:0]                      face_window;
  logic [TERMS-PATCHES-1:0][WINDOW_W-1:0] foreign;
  logic [PATCHES-1:0]                     hot;
  logic [PATCHES-1:0]                     largest;

  // HITS AND WINDOWS
  trg_sector_in u_sector_in (
    .trig_clk   (trig_clk),
    .trig_rst_n (trig_rst_n),
    .test_mode  (test_mode),
    .sector_id  (sector_id),
    .patch_valid(patch_valid),
    .patch_code (patch_code),
    .hit_kept   (hit_kept),
    .hit_patch  (hit_patch)
  );

  trg_window u_window (
    .trig_clk        (trig_clk),
    .trig_rst_n      (trig_rst_n),
    .next_on_vertical(sector_id[0]),
    .hit_kept        (hit_kept),
    .hit_patch       (hit_patch),
    .window          (window),
    .face_window     (face_window),
    .ringh_out       (ringh_out),
    .ringv_out       (ringv_out),
    .polar_out       (polar_out)
  );

  trg_mirror u_mirror (
    .trig_clk        (trig_clk),
    .trig_rst_n      (trig_rst_n),
    .next_on_vertical(sector_id[0]),
    .ringh_in        (ringh_in),
    .ringv_in        (ringv_in),
    .polar_in        (polar_in),
    .foreign         (foreign)
  );

  // CLUSTERS AND REPORT
  trg_neighbor u_neighbor (
    .trig_clk     (trig_clk),
    .term         ({foreign, window}),
    .hot_threshold(hot_threshold),
    .hot          (hot),
    .largest      (largest)
  );

  trg_classify u_classify (
    .trig_clk    (trig_clk),
    .trig_rst_n  (trig_rst_n),
    .face_window (face_window),
    .hot         (hot),
    .largest     (largest),
    .report_seeds(report_seeds),
    .report_hot  (report_hot),
    .report_face (report_face)
  );

  // SCAN
  // The flow stitches the chains and rewires these outputs, so scan_en and
  // scan_in have no load in the RTL.
  assign scan_out = '0;

endmodule
