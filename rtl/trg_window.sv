// Own and face window counts, the polar output register and the ring output registers.
module trg_window
  import trg_pkg::*;
  import trg_neighbor_pkg::*;
(
  input  logic                             trig_clk,
  input  logic                             trig_rst_n,
  input  logic                             next_on_vertical,
  input  logic [LANES-1:0]                 hit_kept,          // E4
  input  logic [LANES-1:0][5:0]            hit_patch,         // E4
  output logic [PATCHES-1:0][WINDOW_W-1:0] window,            // E7
  output logic [2:0][WINDOW_W-1:0]         face_window,       // E7, south, equatorial, north
  output logic [RING_W-1:0]                ringh_out,         // E5
  output logic [RING_W-1:0]                ringv_out,         // E5
  output logic [POLAR_W-1:0]               polar_out          // E6
);

  // Hits of one patch among the eight lanes of one clock
  function automatic logic [COUNT_W-1:0] tally(
    input logic [LANES-1:0]      kept,
    input logic [LANES-1:0][5:0] patch,
    input int                    target
  );
    logic [COUNT_W-1:0] total;
    total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      total = total + COUNT_W'(kept[lane] && int'(patch[lane]) == target);
    end
    return total;
  endfunction

  // PER-CLOCK COUNTS
  // The lanes are decoded once, into the count of each patch, and every patch keeps the
  // history of its own counts. Window logic then needs no wire from the other patches.
  // Entry j holds the count of j + 1 clocks ago. The two extra entries delay the own
  // windows to E7, where the mirror windows arrive.
  localparam int HISTORY = WINDOW_DEPTH + 2;
  localparam int FACES = 3;

  logic [PATCHES-1:0][COUNT_W-1:0]              count;
  logic [HISTORY-1:0][PATCHES-1:0][COUNT_W-1:0] count_history;

  for (genvar patch = 0; patch < PATCHES; patch++) begin : g_count
    assign count[patch] = tally(hit_kept, hit_patch, patch);
  end

  always_ff @(posedge trig_clk) begin
    count_history <= {count_history[HISTORY-2:0], count};
  end

  // OWN WINDOWS
  always_ff @(posedge trig_clk or negedge trig_rst_n) begin
    if (!trig_rst_n) begin
      window <= '0;
    end else begin
      for (int patch = 0; patch < PATCHES; patch++) begin
        window[patch] <= window[patch]
                         + WINDOW_W'(count_history[1][patch])
                         - WINDOW_W'(count_history[HISTORY-1][patch]);
      end
    end
  end

  // FACE WINDOWS
  // A face window equals the sum of its 16 patch windows. It is kept as a running sum of
  // its own, which is cheaper and shorter than a 16-term adder.
  function automatic logic [COUNT_W-1:0] face_tally(
    input logic [LANES-1:0]      kept,
    input logic [LANES-1:0][5:0] patch,
    input int                    face
  );
    logic [COUNT_W-1:0] total;
    total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      total = total + COUNT_W'(kept[lane] && (int'(patch[lane]) >> 4) == face);
    end
    return total;
  endfunction

  logic [FACES-1:0][COUNT_W-1:0]              face_count;
  logic [HISTORY-1:0][FACES-1:0][COUNT_W-1:0] face_history;

  for (genvar face = 0; face < FACES; face++) begin : g_face_count
    assign face_count[face] = face_tally(hit_kept, hit_patch, face);
  end

  always_ff @(posedge trig_clk) begin
    face_history <= {face_history[HISTORY-2:0], face_count};
  end

  always_ff @(posedge trig_clk or negedge trig_rst_n) begin
    if (!trig_rst_n) begin
      face_window <= '0;
    end else begin
      for (int face = 0; face < FACES; face++) begin
        face_window[face] <= face_window[face]
                             + WINDOW_W'(face_history[1][face])
                             - WINDOW_W'(face_history[HISTORY-1][face]);
      end
    end
  end

  // POLAR OUTPUT REGISTER
  // The polar windows run one clock ahead of the own windows, so that they reach the
  // opposite sector's input register at E7.
  logic [WINDOW_W-1:0] north_window;
  logic [WINDOW_W-1:0] south_window;

  always_ff @(posedge trig_clk or negedge trig_rst_n) begin
    if (!trig_rst_n) begin
      north_window <= '0;
      south_window <= '0;
    end else begin
      north_window <= north_window
                      + WINDOW_W'(count_history[0][NORTH_POLE])
                      - WINDOW_W'(count_history[WINDOW_DEPTH][NORTH_POLE]);
      south_window <= south_window
                      + WINDOW_W'(count_history[0][SOUTH_POLE])
                      - WINDOW_W'(count_history[WINDOW_DEPTH][SOUTH_POLE]);
    end
  end

  assign polar_out = {south_window, north_window};

  // RING OUTPUT REGISTERS
  logic [RING_W-1:0] to_next;
  logic [RING_W-1:0] to_previous;

  for (genvar index = 0; index < RING_PATCHES; index++) begin : g_ring
    assign to_next[index*COUNT_W +: COUNT_W] = count[next_patch(index)];
    assign to_previous[index*COUNT_W +: COUNT_W] = count[previous_patch(index)];
  end

  always_ff @(posedge trig_clk) begin
    ringh_out <= next_on_vertical ? to_previous : to_next;
    ringv_out <= next_on_vertical ? to_next : to_previous;
  end

endmodule
