// Neighborhood sums against the hot threshold, and largest-count compares of the own patches.
module trg_neighbor
  import trg_pkg::*;
  import trg_neighbor_pkg::*;
(
  input  logic                           trig_clk,
  input  logic [TERMS-1:0][WINDOW_W-1:0] term,            // E7, own patches then foreign
  input  logic [WINDOW_W-1:0]            hot_threshold,
  output logic [PATCHES-1:0]             hot,             // E8
  output logic [PATCHES-1:0]             largest          // E8
);

  localparam int FACES = 3;

  // NEIGHBORHOOD SUMS
  // A neighborhood is the 3 x 3 box around a patch on its face grid, so each sum of
  // three tiles along x serves three patches. Sums of window counts never exceed 80,
  // so the 7-bit adds never wrap.
  logic [PATCHES-1:0] over;

  for (genvar face = 0; face < FACES; face++) begin : g_face
    logic [GRID-1:0][GRID-1:0][WINDOW_W-1:0] tile;    // [x + 1][y + 1]
    logic [SIDE-1:0][GRID-1:0][WINDOW_W-1:0] strip;   // [x][y + 1], tiles x - 1 to x + 1

    for (genvar x = -1; x <= SIDE; x++) begin : g_tile_x
      for (genvar y = -1; y <= SIDE; y++) begin : g_tile_y
        if (grid_term(face, x, y) == NO_TERM) begin : g_corner
          assign tile[x+1][y+1] = '0;
        end else begin : g_term
          assign tile[x+1][y+1] = term[grid_term(face, x, y)];
        end
      end
    end

    for (genvar x = 0; x < SIDE; x++) begin : g_strip_x
      for (genvar y = 0; y < GRID; y++) begin : g_strip_y
        assign strip[x][y] = tile[x][y] + tile[x+1][y] + tile[x+2][y];
      end
    end

    for (genvar x = 0; x < SIDE; x++) begin : g_box_x
      for (genvar y = 0; y < SIDE; y++) begin : g_box_y
        logic [WINDOW_W-1:0] sum;

        assign sum = strip[x][y] + strip[x][y+1] + strip[x][y+2];
        assign over[grid_term(face, x, y)] = sum > hot_threshold;
      end
    end
  end

  // LARGEST-COUNT COMPARES
  logic [PATCHES-1:0] none_greater;

  for (genvar patch = 0; patch < PATCHES; patch++) begin : g_patch
    logic [SLOTS-1:0] greater;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      if (slot < neighbor_count(patch)) begin : g_used
        assign greater[slot] = term[neighbor_term(patch, slot)] > term[patch];
      end else begin : g_empty
        assign greater[slot] = 1'b0;
      end
    end

    assign none_greater[patch] = ~|greater;
  end

  always_ff @(posedge trig_clk) begin
    hot <= over;
    largest <= none_greater;
  end

endmodule
