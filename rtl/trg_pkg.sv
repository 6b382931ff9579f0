// Shared sizes of the trigger core.
package trg_pkg;

  // WINDOW
  localparam int WINDOW_DEPTH = 6;   // clocks in the sliding window, 6 to 10
  localparam int COUNT_W = 4;        // hits of one patch in one clock, at most 8
  localparam int WINDOW_W = 7;       // any sum of window counts, at most 80

  // LINKS
  localparam int LINKS = 4;
  localparam int CHAN_W = 10;        // channel index on a hit link

  // PATCHES
  localparam int LANES = 8;
  localparam int PATCHES = 48;
  localparam int RING_PATCHES = 15;
  localparam int TERMS = 80;         // own, next ring, previous ring, opposite poles
  localparam int NEXT_BASE = 48;
  localparam int PREV_BASE = 63;
  localparam int POLAR_BASE = 78;
  localparam int NORTH_POLE = 15;    // local index of the north polar patch
  localparam int SOUTH_POLE = 32;    // local index of the south polar patch

  // BUSES
  localparam int RING_W = RING_PATCHES * COUNT_W;
  localparam int POLAR_W = 2 * WINDOW_W;
  localparam int FACE_W = 3 * WINDOW_W;
  localparam int CODE_W = 8;

endpackage
