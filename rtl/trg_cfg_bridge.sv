// Four-phase request and acknowledge handshake from the fabric into the trigger domain.
module trg_cfg_bridge (
  input  logic        test_mode,

  // fabric side
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        load_address,     // AHB address phase
  input  logic [12:0] address_in,       // HADDR[14:2]
  input  logic        write_in,
  input  logic        start,            // raises the request, data phase
  input  logic [7:0]  write_data_in,
  input  logic        finish,           // lowers the request
  output logic        req,
  output logic        ack_seen,
  output logic [10:0] response_data,    // stable while ack is high
  output logic        response_error,

  // trigger side
  input  logic        trig_clk,
  input  logic        trig_rst_n,
  output logic        access,
  output logic [12:0] address,
  output logic        write,
  output logic [7:0]  write_data,
  input  logic        done,
  input  logic [10:0] read_data,
  input  logic        error
);

  // HELD ADDRESS AND DATA
  // The held registers have no reset, so a reset of either domain cannot change
  // a transfer that the other side is still using.
  logic address_clk;
  logic data_clk;

  trg_clock_gate u_address_gate (
    .clk        (fab_clk),
    .enable     (load_address),
    .test_enable(test_mode),
    .gated_clk  (address_clk)
  );

  trg_clock_gate u_data_gate (
    .clk        (fab_clk),
    .enable     (start),
    .test_enable(test_mode),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= address_in;
    write <= write_in;
  end

  always_ff @(posedge data_clk) begin
    write_data <= write_data_in;
  end

  // REQUEST
  logic req_seen;
  logic started;
  logic ack;

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      req <= 1'b0;
    end else if (start) begin
      req <= 1'b1;
    end else if (finish) begin
      req <= 1'b0;
    end
  end

  trg_sync u_ack_sync (
    .clk  (fab_clk),
    .rst_n(fab_rst_n),
    .d    (ack),
    .q    (ack_seen)
  );

  // ACKNOWLEDGE
  trg_sync u_req_sync (
    .clk  (trig_clk),
    .rst_n(trig_rst_n),
    .d    (req),
    .q    (req_seen)
  );

  assign access = req_seen && !started;

  always_ff @(posedge trig_clk or negedge trig_rst_n) begin
    if (!trig_rst_n) begin
      started <= 1'b0;
      ack <= 1'b0;
    end else if (!req_seen) begin
      started <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (access) begin
        started <= 1'b1;
      end
      if (done) begin
        ack <= 1'b1;
      end
    end
  end

  // RESPONSE
  logic response_clk;

  trg_clock_gate u_response_gate (
    .clk        (trig_clk),
    .enable     (done),
    .test_enable(test_mode),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= read_data;
    response_error <= error;
  end

endmodule
