// Trigger word history, written every clock until an accepted word freezes it and read from the fabric.
module trg_history (
  input  logic        trig_clk,
  input  logic        trig_rst_n,
  input  logic        test_mode,
  input  logic [31:0] word,           // E16
  input  logic        rearm,
  output logic        frozen,
  output logic [9:0]  hist_ptr,
  output logic [10:0] hist_fill,
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        read_enable,    // AHB address phase
  input  logic [9:0]  read_address,
  input  logic        read_capture,   // wait state of the read
  output logic [31:0] read_data,
  output logic        frozen_sync     // fab_clk
);

  localparam logic [10:0] FILL_FULL = 11'd1024;

  // WRITE POINTER AND FILL
  logic        write_enable;
  logic        freeze;
  logic [9:0]  write_pointer;
  logic [10:0] fill;
  logic [10:0] fill_next;

  // The released reset enables the write, so the SRAM keeps its words while the
  // domain is in reset and takes the word of the first edge after it.
  assign write_enable = trig_rst_n && !frozen;
  assign freeze = write_enable && word[31] && !rearm;
  assign fill_next = (fill == FILL_FULL) ? FILL_FULL : fill + 11'd1;

  always_ff @(posedge trig_clk or negedge trig_rst_n) begin
    if (!trig_rst_n) begin
      frozen <= 1'b0;
      write_pointer <= '0;
      fill <= '0;
    end else begin
      if (rearm) begin
        frozen <= 1'b0;
      end else if (freeze) begin
        frozen <= 1'b1;
      end
      if (write_enable) begin
        write_pointer <= write_pointer + 10'd1;
      end
      if (rearm) begin
        fill <= '0;
      end else if (write_enable) begin
        fill <= fill_next;
      end
    end
  end

  // FREEZE CAPTURE
  logic capture_clk;

  trg_clock_gate u_capture_gate (
    .clk        (trig_clk),
    .enable     (freeze),
    .test_enable(test_mode),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge trig_rst_n) begin
    if (!trig_rst_n) begin
      hist_ptr <= '0;
      hist_fill <= '0;
    end else begin
      hist_ptr <= write_pointer;
      hist_fill <= fill_next;
    end
  end

  // HISTORY SRAMS
  logic [31:0] bank_data [2];

  trg_hist_ram u_ram0 (
    .write_clk    (trig_clk),
    .write_enable (write_enable && !write_pointer[9]),
    .write_address(write_pointer[8:0]),
    .write_data   (word),
    .read_clk     (fab_clk),
    .read_enable  (read_enable && !read_address[9]),
    .read_address (read_address[8:0]),
    .read_data    (bank_data[0])
  );

  trg_hist_ram u_ram1 (
    .write_clk    (trig_clk),
    .write_enable (write_enable && write_pointer[9]),
    .write_address(write_pointer[8:0]),
    .write_data   (word),
    .read_clk     (fab_clk),
    .read_enable  (read_enable && read_address[9]),
    .read_address (read_address[8:0]),
    .read_data    (bank_data[1])
  );

  // READ CAPTURE
  logic read_bank;

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      read_bank <= 1'b0;
    end else if (read_enable) begin
      read_bank <= read_address[9];
    end
  end

  // Each bank has its own capture register, so the read data pass no mux
  // on their half-cycle path from the SRAM.
  logic [31:0] bank_capture [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        bank_clk;
    logic [31:0] capture;

    trg_clock_gate u_read_gate (
      .clk        (fab_clk),
      .enable     (read_capture && (read_bank == 1'(bank))),
      .test_enable(test_mode),
      .gated_clk  (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      capture <= bank_data[bank];
    end

    assign bank_capture[bank] = capture;
  end

  assign read_data = bank_capture[read_bank];

  // FROZEN FLAG CROSSING
  // It samples on through a fabric reset, so a history read taken at the first edge after the
  // release already sees the flag.
  trg_sync u_frozen_sync (
    .clk  (fab_clk),
    .rst_n(1'b1),
    .d    (frozen),
    .q    (frozen_sync)
  );

endmodule
