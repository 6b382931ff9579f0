// Input register and sector select of the eight hit lanes.
module trg_sector_in
  import trg_pkg::*;
(
  input  logic                    trig_clk,
  input  logic                    trig_rst_n,
  input  logic                    test_mode,
  input  logic [1:0]              sector_id,
  input  logic [LANES-1:0]        patch_valid,
  input  logic [LANES*CODE_W-1:0] patch_code,
  output logic [LANES-1:0]        hit_kept,        // E4
  output logic [LANES-1:0][5:0]   hit_patch        // E4, local patch index
);

  // INPUT REGISTER
  logic [LANES-1:0]             valid_q;
  logic [LANES-1:0][CODE_W-1:0] code_q;
  logic                         code_clk;

  always_ff @(posedge trig_clk or negedge trig_rst_n) begin
    if (!trig_rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= patch_valid;
    end
  end

  // Codes load only in clocks that carry a hit. A stale code is masked by its valid bit.
  trg_clock_gate u_code_gate (
    .clk        (trig_clk),
    .enable     (|patch_valid),
    .test_enable(test_mode),
    .gated_clk  (code_clk)
  );

  always_ff @(posedge code_clk) begin
    code_q <= patch_code;
  end

  // SECTOR SELECT
  logic [LANES-1:0]      kept;
  logic [LANES-1:0][5:0] local_patch;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign kept[lane] = valid_q[lane] && code_q[lane][7:6] == sector_id;
    assign local_patch[lane] = code_q[lane][5:0];
  end

  always_ff @(posedge trig_clk or negedge trig_rst_n) begin
    if (!trig_rst_n) begin
      hit_kept <= '0;
    end else begin
      hit_kept <= kept;
    end
  end

  always_ff @(posedge trig_clk) begin
    hit_patch <= local_patch;
  end

endmodule
