// Trigger-domain configuration and status registers, and map access through port 0.
module trg_cfg
  import trg_pkg::*;
(
  input  logic                         trig_clk,
  input  logic                         trig_rst_n,
  input  logic                         test_mode,

  // bridge
  input  logic                         access,
  input  logic [12:0]                  address,       // HADDR[14:2]
  input  logic                         write,
  input  logic [7:0]                   write_data,
  output logic                         done,
  output logic [10:0]                  read_data,
  output logic                         error,

  // map port 0
  output logic [LINKS-1:0]             map_select,
  output logic                         map_write,
  output logic [CHAN_W-1:0]            map_chan,
  output logic [CODE_W-1:0]            map_code,
  input  logic [LINKS-1:0][CODE_W-1:0] map_read_code, // port 0 code registers of the router

  // history
  output logic                         rearm,
  input  logic                         frozen,
  input  logic [9:0]                   hist_ptr,
  input  logic [10:0]                  hist_fill,

  // configuration
  output logic                         run,
  output logic [WINDOW_W-1:0]          hot_threshold,
  output logic [7:0]                   sph_ratio,
  output logic [7:0]                   cluster_min,
  output logic [WINDOW_W-1:0]          hit_min
);

  localparam logic [2:0] CTRL = 3'd0;
  localparam logic [2:0] HOT_THRESHOLD = 3'd1;
  localparam logic [2:0] SPH_RATIO = 3'd2;
  localparam logic [2:0] CLUSTER_MIN = 3'd3;
  localparam logic [2:0] HIT_MIN = 3'd4;
  localparam logic [2:0] HIST_CTRL = 3'd5;
  localparam logic [2:0] HIST_PTR = 3'd6;
  localparam logic [2:0] HIST_FILL = 3'd7;

  // ADDRESS DECODE
  logic       map_space;
  logic [1:0] link;
  logic [2:0] index;
  logic       register_write;

  assign map_space = address[12];
  assign link = address[11:10];
  assign index = address[2:0];
  assign register_write = access && write && !map_space;

  // CTRL
  always_ff @(posedge trig_clk or negedge trig_rst_n) begin
    if (!trig_rst_n) begin
      run <= 1'b0;
    end else if (register_write && (index == CTRL)) begin
      run <= write_data[0];
    end
  end

  // HOT_THRESHOLD
  logic threshold_clk;

  trg_clock_gate u_threshold_gate (
    .clk        (trig_clk),
    .enable     (register_write && (index == HOT_THRESHOLD)),
    .test_enable(test_mode),
    .gated_clk  (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge trig_rst_n) begin
    if (!trig_rst_n) begin
      hot_threshold <= WINDOW_W'(10);
    end else begin
      hot_threshold <= write_data[WINDOW_W-1:0];
    end
  end

  // SPH_RATIO
  logic ratio_clk;

  trg_clock_gate u_ratio_gate (
    .clk        (trig_clk),
    .enable     (register_write && (index == SPH_RATIO)),
    .test_enable(test_mode),
    .gated_clk  (ratio_clk)
  );

  always_ff @(posedge ratio_clk or negedge trig_rst_n) begin
    if (!trig_rst_n) begin
      sph_ratio <= 8'd128;
    end else begin
      sph_ratio <= write_data;
    end
  end

  // CLUSTER_MIN
  logic cluster_clk;

  trg_clock_gate u_cluster_gate (
    .clk        (trig_clk),
    .enable     (register_write && (index == CLUSTER_MIN)),
    .test_enable(test_mode),
    .gated_clk  (cluster_clk)
  );

  always_ff @(posedge cluster_clk or negedge trig_rst_n) begin
    if (!trig_rst_n) begin
      cluster_min <= 8'd1;
    end else begin
      cluster_min <= write_data;
    end
  end

  // HIT_MIN
  logic hit_clk;

  trg_clock_gate u_hit_gate (
    .clk        (trig_clk),
    .enable     (register_write && (index == HIT_MIN)),
    .test_enable(test_mode),
    .gated_clk  (hit_clk)
  );

  always_ff @(posedge hit_clk or negedge trig_rst_n) begin
    if (!trig_rst_n) begin
      hit_min <= WINDOW_W'(8);
    end else begin
      hit_min <= write_data[WINDOW_W-1:0];
    end
  end

  // HIST_CTRL
  assign rearm = register_write && (index == HIST_CTRL) && write_data[0];

  // MAP ACCESS
  // Map access needs RUN = 0, so port 0 never carries a lookup at the same time.
  logic map_access;
  logic map_read;
  logic map_read_pending;   // SRAM has the address
  logic map_read_ready;     // code is in the router register

  assign map_access = access && map_space && !run;
  assign map_read = map_access && !write;
  assign map_write = write;
  assign map_chan = address[CHAN_W-1:0];
  assign map_code = write_data;

  for (genvar l = 0; l < LINKS; l++) begin : g_link
    assign map_select[l] = map_access && (link == 2'(l));
  end

  always_ff @(posedge trig_clk or negedge trig_rst_n) begin
    if (!trig_rst_n) begin
      map_read_pending <= 1'b0;
      map_read_ready <= 1'b0;
    end else begin
      map_read_pending <= map_read;
      map_read_ready <= map_read_pending;
    end
  end

  // RESPONSE
  logic [10:0] register_data;

  always_comb begin
    case (index)
      CTRL:          register_data = 11'(run);
      HOT_THRESHOLD: register_data = 11'(hot_threshold);
      SPH_RATIO:     register_data = 11'(sph_ratio);
      CLUSTER_MIN:   register_data = 11'(cluster_min);
      HIT_MIN:       register_data = 11'(hit_min);
      HIST_CTRL:     register_data = 11'(frozen);
      HIST_PTR:      register_data = 11'(hist_ptr);
      HIST_FILL:     register_data = hist_fill;
    endcase
  end

  assign done = (access && !map_read) || map_read_ready;
  assign error = access && map_space && run;
  assign read_data = map_read_ready ? 11'(map_read_code[link]) : register_data;

endmodule
