// Scan shift through every chain of a stitched netlist, the partition's or the top's.
`timescale 1ns/1ps
module trg_scan_tb;

  parameter bit TOP = 1'b0;

  localparam int CHAINS = TOP ? 8 : 4;
  localparam real PERIOD = 50.0;
  localparam int MARGIN = 128;       // shift cycles beyond the longest expected chain
  localparam int MATCH_BITS = 64;    // least stretch of pattern that fixes a length
  localparam int MAX_CYCLES = 8192;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clock = !clock;

  // DESIGN IN SHIFT MODE
  // Both clocks share one waveform, since no chain mixes them. Resets stay high, and test_mode
  // bypasses the reset synchronizers and opens the clock gates.
  generate
    if (TOP) begin : level
      wire [31:0] trig_word;
      wire        ahb_hreadyout;
      wire        ahb_hresp;
      wire [31:0] ahb_hrdata;

      trg_top dut (
        .trig_clk      (clock),
        .trig_rst_n    (1'b1),
        .hit_valid     (8'h00),
        .hit_chan      (80'h0),
        .trig_word     (trig_word),
        .fab_clk       (clock),
        .fab_rst_n     (1'b1),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (16'h0000),
        .ahb_htrans    (2'b00),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'b010),
        .ahb_hwdata    (32'h0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
      );
    end else begin : level
      wire [5:0]  report_seeds;
      wire [5:0]  report_hot;
      wire [20:0] report_face;
      wire [59:0] ringh_out;
      wire [59:0] ringv_out;
      wire [13:0] polar_out;

      trg_sector dut (
        .trig_clk      (clock),
        .trig_rst_n    (1'b1),
        .sector_id     (2'd0),
        .patch_valid   (8'h00),
        .patch_code    (64'h0),
        .hot_threshold (7'd10),
        .report_seeds  (report_seeds),
        .report_hot    (report_hot),
        .report_face   (report_face),
        .ringh_out     (ringh_out),
        .ringh_in      (60'h0),
        .ringv_out     (ringv_out),
        .ringv_in      (60'h0),
        .polar_out     (polar_out),
        .polar_in      (14'h0),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
      );
    end
  endgenerate

  // EXPECTED LENGTHS
  // The script passes the length of chain k, traced in the netlist, as +lengthk=N.
  int expected [CHAINS];
  int cycles;

  initial begin
    int length;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $display("SCAN SHIFT FAIL: no expected length for chain %0d", chain);
        $finish;
      end
      expected[chain] = length;
      if (expected[chain] + MARGIN > cycles) begin
        cycles = expected[chain] + MARGIN;
      end
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
  end

  // PATTERNS
  // A 32-bit Galois LFSR with its own seed for each chain, so that a chain that delivers the
  // bits of another one fails too.
  bit   pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];

  initial begin
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1D87_2B41 ^ (32'h9E37_79B9 * (chain + 1));
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
      end
    end
  end

  // SHIFT
  // Bits go in and are sampled on the falling edge. Sample n has seen n rising edges, so a
  // chain of L flops returns bit n of its pattern in sample n + L.
  initial begin
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
    end
    report();
    $finish;
  end

  // LENGTH AND RESULT
  // The measured length is the first delay from which every later sample equals the pattern.
  function automatic int measured_length(int chain);
    int cycle;
    for (int delay = 0; delay <= cycles - MATCH_BITS; delay++) begin
      cycle = delay;
      while (cycle < cycles && observed[chain][cycle] === pattern[chain][cycle - delay]) begin
        cycle++;
      end
      if (cycle == cycles) begin
        return delay;
      end
    end
    return -1;
  endfunction

  function automatic int unknown_samples(int chain, int first);
    int count = 0;
    for (int cycle = first; cycle < cycles; cycle++) begin
      count += $isunknown(observed[chain][cycle]);
    end
    return count;
  endfunction

  task automatic report();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = measured_length(chain);
      int unknown = unknown_samples(chain, expected[chain]);
      if (length == expected[chain]) begin
        $display("chain %0d: length %0d, %0d bits compared: PASS", chain, length, cycles - length);
      end else if (length >= 0) begin
        failed++;
        $display("chain %0d: length %0d, expected %0d: FAIL", chain, length, expected[chain]);
      end else begin
        failed++;
        $display("chain %0d: pattern not seen in %0d cycles, %0d unknown samples after %0d: FAIL", chain, cycles,
                 unknown, expected[chain]);
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
  endtask

endmodule
