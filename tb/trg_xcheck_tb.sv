// Four-state check: no output of trg_top is unknown once both resets have been applied.
`timescale 1ns/1ps
module trg_xcheck_tb;

  localparam real TRIG_PERIOD = 12.5;
  localparam real FAB_PERIOD = 20.0;
  localparam int TRIG_RESET_CYCLES = 32;
  localparam int CHECK_CYCLES = 200;

  logic        trig_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        trig_rst_n = 1'b1;
  logic        fab_rst_n = 1'b1;
  logic [7:0]  hit_valid = 8'h00;
  logic [79:0] hit_chan = '0;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [31:0] trig_word;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire  [7:0]  scan_out;

  trg_top dut (.*);

  always #(TRIG_PERIOD / 2) trig_clk = !trig_clk;
  always #(FAB_PERIOD / 2) fab_clk = !fab_clk;

  // CHECK
  int unknown = 0;
  bit checking = 1'b0;

  always @(negedge trig_clk) begin
    if (checking) begin
      if ((^{trig_word, ahb_hreadyout, ahb_hresp, ahb_hrdata, scan_out}) === 1'bx) begin
        unknown++;
        if (unknown <= 5) begin
          $display("UNKNOWN at %0t: trig_word %h hreadyout %b hresp %b hrdata %h scan_out %b", $time, trig_word,
                   ahb_hreadyout, ahb_hresp, ahb_hrdata, scan_out);
        end
      end
    end
  end

  // STIMULUS
  // +skip_trig_reset leaves the trigger domain unreset, which must fail the check
  initial begin
    #3;
    trig_rst_n = $test$plusargs("skip_trig_reset") ? 1'b1 : 1'b0;
    fab_rst_n = 1'b0;
    repeat (TRIG_RESET_CYCLES) @(posedge trig_clk);
    #1;
    trig_rst_n = 1'b1;
    @(posedge fab_clk);
    #1;
    fab_rst_n = 1'b1;
    repeat (4) @(posedge trig_clk);
    checking = 1'b1;

    // one AHB read of CTRL through the bridge
    @(posedge fab_clk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 16'h0000;
    @(posedge fab_clk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;

    repeat (CHECK_CYCLES) @(posedge trig_clk);
    if (unknown == 0) begin
      $display("XCHECK PASS: no unknown output in %0d trig_clk cycles after reset", CHECK_CYCLES);
    end else begin
      $display("XCHECK FAIL: %0d cycles with an unknown output", unknown);
    end
    $finish;
  end

endmodule
