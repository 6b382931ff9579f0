`timescale 1ns / 1ps

module trg_tb;

  import trg_tb_pkg::*;

  // TIMING
  localparam real FAB_PERIOD = 20.0;
  localparam int TRIG_RESET_CYCLES = 32;
  localparam int FAB_RESET_CYCLES = 8;
  localparam real WATCHDOG_NS = 500_000.0;

  // PIPELINE
  localparam int LATENCY = 17;
  localparam bit [31:0] IDLE_WORD = 32'h4000_0000;

  // REGISTER MAP
  localparam bit [15:0] CTRL = 16'h0000;
  localparam bit [15:0] HOT_THRESHOLD = 16'h0004;
  localparam bit [15:0] SPH_RATIO = 16'h0008;
  localparam bit [15:0] CLUSTER_MIN = 16'h000C;
  localparam bit [15:0] HIT_MIN = 16'h0010;
  localparam bit [15:0] HIST_CTRL = 16'h0014;
  localparam bit [15:0] HIST_PTR = 16'h0018;
  localparam bit [15:0] HIST_FILL = 16'h001C;
  localparam bit [15:0] FAB_STATUS = 16'h0040;
  localparam bit [15:0] MAP_BASE = 16'h4000;
  localparam bit [15:0] HISTORY_BASE = 16'h8000;
  localparam int HISTORY_WORDS = 1024;
  localparam bit [15:0] TRIGGER_REGISTERS [8] = '{CTRL, HOT_THRESHOLD, SPH_RATIO, CLUSTER_MIN, HIT_MIN, HIST_CTRL,
                                                  HIST_PTR, HIST_FILL};
  localparam bit [15:0] CONFIGURATION [5] = '{CTRL, HOT_THRESHOLD, SPH_RATIO, CLUSTER_MIN, HIT_MIN};

  // AHB
  localparam int BRIDGE_MAX = 20;                  // wait states of a bridge transfer
  localparam int RESET_END_CLOCKS = 10;            // trig_clk cycles (6 fab_clk cycles) from trig_rst_n to ERROR
  localparam int POLL_LIMIT = 12;

  // BENCH
  localparam int LOG_SIZE = 8192;
  localparam int EXPECT_SIZE = 64;
  localparam int MAX_ROWS = 2048;
  localparam int MAX_ENTRIES = 512;
  localparam int MAX_ERRORS = 8;

  // Probe patch: sector 1, equatorial face 5, pixel 3, whose eight neighbors lie in its own face
  localparam bit [7:0] PROBE_CODE = 8'h53;
  localparam bit [9:0] PROBE_CHANNEL = 10'd1000;

  // Patch sweep
  localparam int SWEEP_CHANNEL = 16;               // channel of patch p is SWEEP_CHANNEL + p on every link
  localparam int PAIR_FIRST [16] = '{1, 2, 1, 2, 3, 1, 3, 2, 4, 3, 2, 6, 4, 5, 1, 3};     // hits on the inner patch
  localparam int PAIR_SECOND [16] = '{2, 1, 1, 2, 1, 3, 2, 3, 3, 4, 6, 2, 4, 1, 5, 3};    // hits on its neighbor

  // Map writes met by trig_rst_n: the written channel and the channel left in the lane register of slot 0
  localparam bit [9:0] MEETING_CHANNEL [4] = '{10'h02B, 10'h12B, 10'h22B, 10'h32B};
  localparam bit [9:0] LANE_CHANNEL [4] = '{10'h2CA, 10'h3CA, 10'h0CA, 10'h1CA};
  localparam bit [7:0] DROPPED_CODE = 8'h3C;       // face slot 3, so the router drops its hits

  // Traffic modes of the background driver
  localparam int TRAFFIC_IDLE = 0;
  localparam int TRAFFIC_PROBE = 1;
  localparam int TRAFFIC_RANDOM = 2;
  localparam int TRAFFIC_EXTERNAL = 3;

  // SIGNALS
  logic        trig_clk;
  logic        trig_rst_n;
  logic [7:0]  hit_valid;
  logic [79:0] hit_chan;
  logic [31:0] trig_word;
  logic        fab_clk;
  logic        fab_rst_n;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [7:0]  scan_out;

  // SETTINGS
  string   test_name;
  real     trig_period;
  real     fab_phase;
  real     fab_stretch;
  realtime last_trig_rise;
  realtime last_fab_rise;

  function automatic void read_settings();
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    trig_period = 12.5;
    void'($value$plusargs("period_ns=%f", trig_period));
    case (test_name)
      "workload":   fab_phase = 3.1;
      "clusters":   fab_phase = 7.7;
      "ties":       fab_phase = 11.3;
      "faces":      fab_phase = 15.9;
      "thresholds": fab_phase = 1.7;
      "review":     fab_phase = 9.4;
      "ahb":        fab_phase = 5.2;
      "history":    fab_phase = 13.6;
      "rearm":      fab_phase = 18.8;
      "resets":     fab_phase = 0.6;
      "crossings":  fab_phase = 16.4;
      "patches":    fab_phase = 8.8;
      default:      fab_phase = 4.4;
    endcase
    void'($value$plusargs("fab_phase_ns=%f", fab_phase));
  endfunction

  // CLOCKS
  initial begin
    read_settings();
    trig_clk = 0;
    last_trig_rise = 0;
    forever begin
      #(trig_period / 2.0);
      trig_clk = 1;
      last_trig_rise = $realtime;
      #(trig_period / 2.0);
      trig_clk = 0;
    end
  end

  // A phase change stretches one low phase of fab_clk, so no pulse is ever shortened.
  initial begin
    read_settings();
    fab_clk = 0;
    fab_stretch = 0;
    last_fab_rise = 0;
    #(fab_phase);
    forever begin
      fab_clk = 1;
      last_fab_rise = $realtime;
      #(FAB_PERIOD / 2.0);
      fab_clk = 0;
      #(FAB_PERIOD / 2.0 + fab_stretch);
      fab_stretch = 0;
    end
  end

  // DESIGN
  trg_top dut (
    .trig_clk     (trig_clk),
    .trig_rst_n   (trig_rst_n),
    .hit_valid    (hit_valid),
    .hit_chan     (hit_chan),
    .trig_word    (trig_word),
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  int unsigned trig_cycle;

  trg_ahb_manager u_manager (
    .fab_clk   (fab_clk),
    .fab_rst_n (fab_rst_n),
    .trig_cycle(trig_cycle),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // FAILURES
  int errors;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    int total;
    total = errors + u_manager.errors;
    $display("transfers %0d, longest wait %0d cycles, words checked %0d", u_manager.transfers,
             u_manager.longest_wait, words_checked);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", total);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_run();
  end

  always @(posedge fab_clk) begin
    if (errors + u_manager.errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors + u_manager.errors);
      finish_run();
    end
  end

  // The window depth follows from the latency case, whose single hit shows in exactly that many words.
  int window_depth;

  task automatic read_window_depth();
    load_case("latency");
    window_depth = 0;
    for (int row = 0; row < case_word_rows; row++) begin
      if (case_words[row] != IDLE_WORD) begin
        window_depth++;
      end
    end
    if (window_depth < 6 || window_depth > 10) begin
      fail($sformatf("latency case shows a window of %0d clocks", window_depth));
      finish_run();
    end
  endtask

  // TRIGGER DOMAIN STATE
  // trig_cycle counts rising edges, so after edge e it reads e.
  int unsigned trig_reset_edges;
  int unsigned release_edges;
  int unsigned trig_release_cycle;
  int unsigned last_run_hit;
  bit          run_possible;
  bit          word_checks;
  int unsigned words_checked;

  bit   [31:0] word_log [LOG_SIZE];
  bit          expect_valid [EXPECT_SIZE];
  int unsigned expect_cycle [EXPECT_SIZE];
  bit   [31:0] expect_word_value [EXPECT_SIZE];
  string       expect_source [EXPECT_SIZE];
  int          expect_row [EXPECT_SIZE];
  int unsigned matched_words;

  bit          predict;
  int          row_count [EXPECT_SIZE][2];
  bit   [7:0]  row_code [EXPECT_SIZE][2];

  always @(posedge trig_clk) begin
    trig_cycle <= trig_cycle + 1;
    if (!trig_rst_n) begin
      trig_reset_edges <= trig_reset_edges + 1;
      release_edges <= 0;
    end else begin
      trig_reset_edges <= 0;
      release_edges <= release_edges + 1;
    end
  end

  always @(posedge trig_rst_n) begin
    trig_release_cycle = trig_cycle;
  end

  // A trigger reset clears RUN, the windows and the configuration.
  always @(negedge trig_rst_n) begin
    run_possible = 0;
    last_run_hit = 0;
    predict = 0;
    foreach (expect_valid[slot]) begin
      expect_valid[slot] = 0;
    end
    reset_trigger_shadow();
  end

  function automatic void expect_word(int unsigned cycle, bit [31:0] word, string source, int row);
    int slot;
    slot = cycle % EXPECT_SIZE;
    if (expect_valid[slot]) begin
      fail($sformatf("bench: expected word for cycle %0d overlaps cycle %0d", cycle, expect_cycle[slot]));
    end
    expect_valid[slot] = 1;
    expect_cycle[slot] = cycle;
    expect_word_value[slot] = word;
    expect_source[slot] = source;
    expect_row[slot] = row;
  endfunction

  // WORD MONITOR
  always @(negedge trig_clk) begin
    int slot;
    word_log[trig_cycle % LOG_SIZE] = trig_word;
    slot = trig_cycle % EXPECT_SIZE;
    if (word_checks) begin
      if (!trig_rst_n) begin
        if (trig_reset_edges > 0 && trig_word !== 32'h0) begin
          fail($sformatf("cycle %0d: trig_word 0x%08h during trig_rst_n, expected 0", trig_cycle, trig_word));
        end
      end else if (expect_valid[slot] && expect_cycle[slot] == trig_cycle) begin
        words_checked++;
        if (trig_word !== expect_word_value[slot]) begin
          fail($sformatf("case %s row %0d cycle %0d: trig_word 0x%08h, expected 0x%08h", expect_source[slot],
                         expect_row[slot], trig_cycle, trig_word, expect_word_value[slot]));
        end else begin
          matched_words++;
        end
        expect_valid[slot] = 0;
      end else if (release_edges <= 2) begin
        if (trig_word !== 32'h0) begin
          fail($sformatf("cycle %0d: trig_word 0x%08h at edge %0d after trig_rst_n, expected 0", trig_cycle,
                         trig_word, release_edges));
        end
      end else if (release_edges == 3) begin
        if (trig_word !== 32'h0 && trig_word !== IDLE_WORD) begin
          fail($sformatf("cycle %0d: trig_word 0x%08h at edge 3 after trig_rst_n, expected 0 or idle", trig_cycle,
                         trig_word));
        end
      end else if (trig_cycle >= last_run_hit + LATENCY + window_depth) begin
        words_checked++;
        if (trig_word !== IDLE_WORD) begin
          fail($sformatf("cycle %0d: trig_word 0x%08h with empty windows, expected the idle word", trig_cycle,
                         trig_word));
        end
      end
    end
    if (expect_valid[(trig_cycle + 1) % EXPECT_SIZE] && expect_cycle[(trig_cycle + 1) % EXPECT_SIZE] <= trig_cycle)
    begin
      fail($sformatf("bench: expected word for cycle %0d was never checked", expect_cycle[(trig_cycle + 1) %
                     EXPECT_SIZE]));
      expect_valid[(trig_cycle + 1) % EXPECT_SIZE] = 0;
    end
  end

  // PATCH PREDICTOR
  // While the hits in the window all fall on one patch, the word follows from that patch's window count n: the
  // patch and each of its seven or eight neighbors have neighborhood sum n, only the patch holds the largest
  // count, and a single-face dipole is never spherical because R is below 256. Two patches are predicted too
  // when one is inside its face (pixel x and y both 1 or 2) and the other is its neighbor, because all the
  // patches that touch the inner one are then found from face coordinates.
  bit [6:0] shadow_hot;
  bit [7:0] shadow_ratio;
  bit [7:0] shadow_cluster_min;
  bit [6:0] shadow_hit_min;
  bit       shadow_run;

  function automatic int closed_size(bit [7:0] code);
    return 16 * code[5:4] + code[3:0] inside {5, 10, 16, 31, 37, 42} ? 8 : 9;
  endfunction

  function automatic bit inner(bit [3:0] pixel);
    return {pixel[2], pixel[0]} inside {1, 2} && {pixel[3], pixel[1]} inside {1, 2};
  endfunction

  function automatic bit touching(bit [3:0] first, bit [3:0] second);
    int dx;
    int dy;
    dx = int'({first[2], first[0]}) - int'({second[2], second[0]});
    dy = int'({first[3], first[1]}) - int'({second[3], second[1]});
    return dx >= -1 && dx <= 1 && dy >= -1 && dy <= 1;
  endfunction

  function automatic bit [31:0] patch_word(int count, bit [7:0] code);
    bit       hot;
    bit [7:0] clusters;
    bit [7:0] hot_total;
    bit       spherical;
    bit       accept;
    hot = count > shadow_hot;
    clusters = hot ? 8'd1 : 8'd0;
    hot_total = hot ? 8'(closed_size(code)) : 8'd0;
    spherical = count == 0;
    accept = clusters >= shadow_cluster_min && count >= shadow_hit_min && !spherical;
    return {accept, spherical, 7'(count), clusters, hot_total, 7'(count)};
  endfunction

  // Patch a lies inside its face and patch b touches it. Sums are a + b on both and on the patches that touch
  // both, a or b on the rest of either neighborhood.
  function automatic bit [31:0] pair_word(int count_a, bit [7:0] code_a, int count_b, bit [7:0] code_b);
    int       shared;
    int       sum;
    bit [7:0] clusters;
    bit [7:0] hot_total;
    bit       accept;
    if (!inner(code_a[3:0]) || code_a[7:4] != code_b[7:4] || !touching(code_a[3:0], code_b[3:0])) begin
      fail($sformatf("bench: patches 0x%02h and 0x%02h are no predictable pair", code_a, code_b));
    end
    shared = 0;
    for (int pixel = 0; pixel < 16; pixel++) begin
      if (touching(4'(pixel), code_a[3:0]) && touching(4'(pixel), code_b[3:0])) begin
        shared++;
      end
    end
    sum = count_a + count_b;
    hot_total = 8'((sum > shadow_hot ? shared : 0) + (count_a > shadow_hot ? 9 - shared : 0)
                   + (count_b > shadow_hot ? closed_size(code_b) - shared : 0));
    clusters = 8'((sum > shadow_hot && count_b <= count_a ? 1 : 0) + (sum > shadow_hot && count_a <= count_b ? 1 : 0));
    accept = clusters >= shadow_cluster_min && sum >= shadow_hit_min;
    return {accept, 1'b0, 7'(sum), clusters, hot_total, 7'(sum)};
  endfunction

  // Adds count hits of one code to a list of at most two codes.
  function automatic void add_hits(bit [7:0] code, int count, int unsigned edge_number, inout bit [7:0] codes [2],
                                   inout int counts [2]);
    if (counts[0] == 0 || codes[0] == code) begin
      codes[0] = code;
      counts[0] += count;
    end else if (counts[1] == 0 || codes[1] == code) begin
      codes[1] = code;
      counts[1] += count;
    end else begin
      fail($sformatf("bench: more than two patches in the window of edge %0d", edge_number));
    end
  endfunction

  always @(posedge trig_clk) begin
    int unsigned edge_number;
    bit   [7:0]  codes [2];
    int          counts [2];
    bit   [31:0] word;
    edge_number = trig_cycle + 1;
    if (predict) begin
      codes = '{0, 0};
      counts = '{0, 0};
      for (int lane = 0; lane < 8; lane++) begin
        int index;
        index = 1024 * (lane / 2) + int'(hit_chan[10 * lane +: 10]);
        if (hit_valid[lane] && map_code[index][5:4] != 2'b11) begin
          if (!map_known[index]) begin
            fail($sformatf("bench: lane %0d of edge %0d hits a channel that the bench never mapped", lane,
                           edge_number));
          end
          add_hits(map_code[index], 1, edge_number, codes, counts);
        end
      end
      row_code[edge_number % EXPECT_SIZE] = codes;
      row_count[edge_number % EXPECT_SIZE] = counts;

      codes = '{0, 0};
      counts = '{0, 0};
      for (int back = 0; back < window_depth; back++) begin
        int slot;
        slot = (edge_number - back) % EXPECT_SIZE;
        for (int entry = 0; entry < 2; entry++) begin
          if (row_count[slot][entry] != 0) begin
            add_hits(row_code[slot][entry], row_count[slot][entry], edge_number, codes, counts);
          end
        end
      end
      if (counts[1] == 0) begin
        word = patch_word(counts[0], codes[0]);
      end else if (inner(codes[0][3:0])) begin
        word = pair_word(counts[0], codes[0], counts[1], codes[1]);
      end else begin
        word = pair_word(counts[1], codes[1], counts[0], codes[0]);
      end
      expect_word(edge_number + LATENCY, word, $sformatf("patches 0x%02h 0x%02h", codes[0], codes[1]),
                  int'(edge_number));
    end
  end

  task automatic start_predictor();
    foreach (row_count[slot]) begin
      row_count[slot] = '{0, 0};
    end
    @(negedge trig_clk);
    predict = 1;
  endtask

  // Stops predicting and lets the scheduled words drain.
  task automatic stop_predictor();
    @(negedge trig_clk);
    predict = 0;
    wait_cycles(LATENCY + 2);
  endtask

  // HIT DRIVE
  int traffic_mode;
  int probe_rate;

  function automatic bit [79:0] random_channels();
    return 80'({$urandom, $urandom, $urandom});
  endfunction

  function automatic void drive_hits(bit [7:0] valid, bit [79:0] chan);
    hit_valid = valid;
    hit_chan = chan;
    if (valid != 0 && run_possible) begin
      last_run_hit = trig_cycle + 1;
    end
  endfunction

  // Drives one row for the next rising edge and returns that edge (E0).
  task automatic drive_row(input bit [7:0] valid, input bit [79:0] chan, output int unsigned e0);
    @(posedge trig_clk);
    #(trig_period / 4.0);
    drive_hits(valid, chan);
    e0 = trig_cycle + 1;
  endtask

  function automatic void probe_row(int count, output bit [7:0] valid, output bit [79:0] chan);
    chan = random_channels();
    valid = 0;
    for (int lane = 0; lane < count; lane++) begin
      valid[lane] = 1;
      chan[10 * lane +: 10] = PROBE_CHANNEL;
    end
  endfunction

  initial begin
    bit [7:0]  valid;
    bit [79:0] chan;
    traffic_mode = TRAFFIC_IDLE;
    probe_rate = 0;
    forever begin
      @(posedge trig_clk);
      #(trig_period / 4.0);
      case (traffic_mode)
        TRAFFIC_IDLE: begin
          drive_hits(8'h00, random_channels());
        end
        TRAFFIC_PROBE: begin
          probe_row(probe_rate, valid, chan);
          drive_hits(valid, chan);
        end
        TRAFFIC_RANDOM: begin
          drive_hits(8'($urandom), random_channels());
        end
        default: begin
        end
      endcase
    end
  end

  // Changes the mode at a rising edge, so the background driver and a case never drive the same row.
  task automatic set_traffic(int mode);
    @(posedge trig_clk);
    traffic_mode = mode;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge trig_clk);
  endtask

  task automatic wait_fab(int count);
    repeat (count) @(posedge fab_clk);
  endtask

  // SHADOW REGISTERS
  bit         map_known [4096];
  bit   [7:0] map_code [4096];
  bit         shadow_frozen;
  bit   [9:0] shadow_pointer;
  bit  [10:0] shadow_fill;

  function automatic void reset_trigger_shadow();
    shadow_run = 0;
    shadow_hot = 7'd10;
    shadow_ratio = 8'd128;
    shadow_cluster_min = 8'd1;
    shadow_hit_min = 7'd8;
    shadow_frozen = 0;
    shadow_pointer = 0;
    shadow_fill = 0;
  endfunction

  function automatic bit is_register(bit [15:0] address);
    return address inside {CTRL, HOT_THRESHOLD, SPH_RATIO, CLUSTER_MIN, HIT_MIN, HIST_CTRL, HIST_PTR, HIST_FILL,
                           FAB_STATUS};
  endfunction

  function automatic bit is_map(bit [15:0] address);
    return address[15:14] == 2'b01;
  endfunction

  function automatic bit is_history(bit [15:0] address);
    return address[15:12] == 4'h8;
  endfunction

  function automatic bit [31:0] register_value(bit [15:0] address);
    case (address)
      CTRL:          return {31'b0, shadow_run};
      HOT_THRESHOLD: return {25'b0, shadow_hot};
      SPH_RATIO:     return {24'b0, shadow_ratio};
      CLUSTER_MIN:   return {24'b0, shadow_cluster_min};
      HIT_MIN:       return {25'b0, shadow_hit_min};
      HIST_CTRL:     return {31'b0, shadow_frozen};
      HIST_PTR:      return {22'b0, shadow_pointer};
      HIST_FILL:     return {21'b0, shadow_fill};
      default:       return 32'h0;
    endcase
  endfunction

  function automatic void update_shadow(bit [15:0] address, bit [31:0] data);
    case (address)
      CTRL:          shadow_run = data[0];
      HOT_THRESHOLD: shadow_hot = data[6:0];
      SPH_RATIO:     shadow_ratio = data[7:0];
      CLUSTER_MIN:   shadow_cluster_min = data[7:0];
      HIT_MIN:       shadow_hit_min = data[6:0];
      default: begin
        if (is_map(address)) begin
          map_known[address[13:2]] = 1;
          map_code[address[13:2]] = data[7:0];
        end
      end
    endcase
  endfunction

  // AHB ACCESS
  function automatic void wait_limits(bit [15:0] address, bit write, bit [2:0] size, int outcome, output int low,
                                      output int high);
    bit decode_error;
    decode_error = size != WORD || address[1:0] != 0 || !(is_register(address) || is_map(address)
                   || is_history(address)) || (write && (is_history(address) || address inside {HIST_PTR, HIST_FILL,
                   FAB_STATUS}));
    if (decode_error || address == FAB_STATUS) begin
      low = 0;
      high = 0;
    end else if (is_history(address)) begin
      low = outcome == OKAY ? 1 : 0;
      high = outcome == ERROR ? 0 : 1;
    end else begin
      low = outcome == OKAY ? 1 : 0;
      high = BRIDGE_MAX;
    end
  endfunction

  // COMMANDS
  // Register-level operations are carried out by one process, so their code is built once however often the
  // runs call them. A caller posts a command and waits for its ticket.
  localparam bit [2:0] DO_QUEUE = 0;               // queue an access and return its id
  localparam bit [2:0] DO_ACCESS = 1;              // access and wait for the response
  localparam bit [2:0] DO_WRITE = 2;               // register write with OKAY, shadow updated
  localparam bit [2:0] DO_CHECK = 3;               // register read against the shadow
  localparam bit [2:0] DO_REFUSED = 4;             // ERROR with no wait state

  typedef struct packed {
    bit [2:0]  operation;
    bit [15:0] address;
    bit        write;
    bit [31:0] data;
    bit [2:0]  size;
    bit [1:0]  outcome;
    bit        check;
    bit [31:0] value_a;
    bit [31:0] value_b;
  } command_t;

  command_t    command_queue [$];
  event        command_posted;
  int unsigned commands_posted;
  int unsigned commands_done;
  int          command_response [256];
  bit   [31:0] command_data [256];
  int          command_id [256];

  initial begin
    command_t  item;
    int        low;
    int        high;
    int        id;
    int        response;
    bit [31:0] data;
    commands_posted = 0;
    commands_done = 0;
    forever begin
      while (command_queue.size() == 0) begin
        @(command_posted);
      end
      item = command_queue.pop_front();
      if (item.operation == DO_CHECK) begin
        item.check = 1;
        item.value_a = register_value(item.address);
        item.value_b = item.value_a;
      end
      if (item.operation == DO_WRITE && item.address == CTRL && item.data[0]) begin
        run_possible = 1;
      end
      wait_limits(item.address, item.write, item.size, item.outcome, low, high);
      if (item.operation == DO_REFUSED) begin
        high = 0;
      end
      id = u_manager.issue(bus_request(1'b1, NONSEQ, item.address, item.write, item.size, item.data, item.outcome,
                                       item.check, item.value_a, item.value_b, low, high, 0, 1'b0));
      response = OKAY;
      data = 0;
      if (item.operation != DO_QUEUE) begin
        u_manager.wait_done(id);
        response = u_manager.aborted[id % u_manager.SLOTS] ? -1 : u_manager.resp[id % u_manager.SLOTS];
        data = u_manager.rdata[id % u_manager.SLOTS];
      end
      if (item.operation == DO_WRITE && response == OKAY) begin
        update_shadow(item.address, item.data);
        if (item.address == CTRL) begin
          run_possible = item.data[0];
        end
      end
      command_response[commands_done % 256] = response;
      command_data[commands_done % 256] = data;
      command_id[commands_done % 256] = id;
      commands_done++;
    end
  end

  task automatic run_command(input bit [2:0] operation, input bit [15:0] address, input bit write,
                             input bit [31:0] data, input bit [2:0] size, input int outcome, input bit check,
                             input bit [31:0] value_a, input bit [31:0] value_b, output int response,
                             output bit [31:0] read_data, output int id);
    int unsigned ticket;
    ticket = commands_posted;
    commands_posted++;
    command_queue.push_back({operation, address, write, data, size, 2'(outcome), check, value_a, value_b});
    ->command_posted;
    wait (commands_done > ticket);
    response = command_response[ticket % 256];
    read_data = command_data[ticket % 256];
    id = command_id[ticket % 256];
  endtask

  task automatic queue_access(input bit [15:0] address, input bit write, input bit [31:0] data,
                              input bit [2:0] size, input int outcome, input bit check, input bit [31:0] value_a,
                              input bit [31:0] value_b, output int id);
    int        response;
    bit [31:0] read_data;
    run_command(DO_QUEUE, address, write, data, size, outcome, check, value_a, value_b, response, read_data, id);
  endtask

  task automatic access(input bit [15:0] address, input bit write, input bit [31:0] data, input bit [2:0] size,
                        input int outcome, input bit check, input bit [31:0] value_a, input bit [31:0] value_b,
                        output int response, output bit [31:0] read_data);
    int id;
    run_command(DO_ACCESS, address, write, data, size, outcome, check, value_a, value_b, response, read_data, id);
  endtask

  task automatic write_register(input bit [15:0] address, input bit [31:0] data);
    int        response;
    bit [31:0] read_data;
    int        id;
    run_command(DO_WRITE, address, 1'b1, data, WORD, OKAY, 1'b0, 0, 0, response, read_data, id);
  endtask

  task automatic read_register(input bit [15:0] address, output bit [31:0] data);
    int response;
    int id;
    run_command(DO_ACCESS, address, 1'b0, 0, WORD, OKAY, 1'b0, 0, 0, response, data, id);
  endtask

  task automatic check_register(input bit [15:0] address);
    int        response;
    bit [31:0] read_data;
    int        id;
    run_command(DO_CHECK, address, 1'b0, 0, WORD, OKAY, 1'b1, 0, 0, response, read_data, id);
  endtask

  task automatic check_status(input bit [31:0] expected);
    int        response;
    bit [31:0] read_data;
    int        id;
    run_command(DO_ACCESS, FAB_STATUS, 1'b0, 0, WORD, OKAY, 1'b1, expected, expected, response, read_data, id);
  endtask

  task automatic expect_error(input bit [15:0] address, input bit write, input bit [2:0] size);
    int        response;
    bit [31:0] read_data;
    int        id;
    run_command(DO_ACCESS, address, write, $urandom, size, ERROR, 1'b0, 0, 0, response, read_data, id);
  endtask

  // Trigger-domain access while trig_down is 1: ERROR with no wait state.
  task automatic expect_refused(input bit [15:0] address, input bit write);
    int        response;
    bit [31:0] read_data;
    int        id;
    run_command(DO_REFUSED, address, write, $urandom, WORD, ERROR, 1'b0, 0, 0, response, read_data, id);
  endtask

  task automatic check_configuration();
    for (int index = 0; index < 5; index++) begin
      check_register(CONFIGURATION[index]);
    end
  endtask

  task automatic check_reset_values();
    for (int index = 0; index < 8; index++) begin
      check_register(TRIGGER_REGISTERS[index]);
    end
    check_status(32'h0);
  endtask

  function automatic bit [15:0] map_address(int link, int channel);
    return MAP_BASE | 16'(link << 12) | 16'(channel << 2);
  endfunction

  task automatic write_map(input int link, input int channel, input bit [7:0] code);
    write_register(map_address(link, channel), {24'($urandom), code});
  endtask

  task automatic check_map(input int link, input int channel);
    int        response;
    bit [31:0] read_data;
    access(map_address(link, channel), 1'b0, 0, WORD, OKAY, 1'b1, {24'b0, map_code[link * 1024 + channel]},
           {24'b0, map_code[link * 1024 + channel]}, response, read_data);
  endtask

  task automatic set_run(input bit run);
    write_register(CTRL, {31'($urandom), run});
  endtask

  task automatic write_configuration(input bit [6:0] hot, input bit [7:0] ratio, input bit [7:0] cluster_min,
                                     input bit [6:0] hit_min);
    write_register(HOT_THRESHOLD, {25'($urandom), hot});
    write_register(SPH_RATIO, {24'($urandom), ratio});
    write_register(CLUSTER_MIN, {24'($urandom), cluster_min});
    write_register(HIT_MIN, {25'($urandom), hit_min});
  endtask

  // First accesses after trig_rst_n rises, while trig_down is still 1: FAB_STATUS reads 0b10 and a trigger
  // register read is refused. Either one goes first. Once trig_down falls the register holds the expected value.
  task automatic access_after_trig_reset(input bit [15:0] address, input bit [31:0] expected, input bit status_first,
                                         output bit [31:0] data);
    int id;
    int response;
    if (status_first) begin
      id = u_manager.issue(bus_request(1'b1, NONSEQ, FAB_STATUS, 1'b0, WORD, 0, OKAY, 1'b1, 32'h2, 32'h2, 0, 0, 0,
                                       1'b0));
      id = u_manager.issue(bus_request(1'b1, NONSEQ, address, 1'b0, WORD, 0, EITHER, 1'b1, expected, expected, 0,
                                       BRIDGE_MAX, 0, 1'b0));
    end else begin
      id = u_manager.issue(bus_request(1'b1, NONSEQ, address, 1'b0, WORD, 0, ERROR, 1'b0, 0, 0, 0, 0, 0, 1'b0));
      id = u_manager.issue(bus_request(1'b1, NONSEQ, FAB_STATUS, 1'b0, WORD, 0, OKAY, 1'b0, 0, 0, 0, 0, 0, 1'b0));
    end
    u_manager.wait_idle();
    wait_trig_up();
    access(address, 1'b0, 0, WORD, OKAY, 1'b1, expected, expected, response, data);
  endtask

  // First accesses after fab_rst_n rises: a HOT_THRESHOLD access taken at the first fab_clk edge with the given
  // outcome, then a FAB_STATUS read. A write that ends with OKAY must have landed and a read must return the
  // register, since an OKAY without that is a port still held in reset. A read leaves a case in progress
  // undisturbed. The caller releases the reset just before.
  task automatic access_after_fab_reset(input bit [3:0] allowed_status, input int outcome, input bit write);
    int        first_id;
    int        id;
    bit [6:0]  new_value;
    bit [31:0] status;
    realtime   first_edge;
    new_value = write ? ~shadow_hot : shadow_hot;
    first_id = u_manager.issue(bus_request(1'b1, NONSEQ, HOT_THRESHOLD, write, WORD, {25'($urandom), new_value},
                                           outcome, !write, {25'b0, shadow_hot}, {25'b0, shadow_hot},
                                           outcome == OKAY ? 1 : 0, outcome == ERROR ? 0 : BRIDGE_MAX, 0, 1'b0));
    id = u_manager.issue(bus_request(1'b1, NONSEQ, FAB_STATUS, 1'b0, WORD, 0, OKAY, 1'b0, 0, 0, 0, 0, 0, 1'b0));
    @(posedge fab_clk);
    first_edge = $realtime;
    u_manager.wait_idle();
    if (u_manager.accept_time[first_id % u_manager.SLOTS] != first_edge) begin
      fail("the access after fab_rst_n was not taken at the first fab_clk edge");
    end
    status = u_manager.rdata[id % u_manager.SLOTS];
    if (status > 3 || !allowed_status[status[1:0]]) begin
      fail($sformatf("FAB_STATUS 0x%08h after the first transfer after fab_rst_n", status));
    end
    if (u_manager.resp[first_id % u_manager.SLOTS] == OKAY) begin
      update_shadow(HOT_THRESHOLD, {25'b0, new_value});
    end
    if (outcome != ERROR) begin
      wait_trig_up();
      check_register(HOT_THRESHOLD);
    end
  endtask

  task automatic wait_until(input int unsigned cycle);
    while (trig_cycle + 1 < cycle) begin
      @(posedge trig_clk);
    end
  endtask

  function automatic int wrap(int address);
    return ((address % HISTORY_WORDS) + HISTORY_WORDS) % HISTORY_WORDS;
  endfunction

  function automatic void expect_frozen(bit frozen);
    if (!frozen) begin
      fail("history not frozen after an accepted word");
    end
  endfunction

  // Reads FAB_STATUS until it shows the expected value. Before that it may show only the values in allowed.
  task automatic poll_status(input bit [31:0] expected, input bit [3:0] allowed);
    bit [31:0] status;
    int        polls;
    polls = 0;
    do begin
      read_register(FAB_STATUS, status);
      polls++;
      if (status != expected && (status > 3 || !allowed[status[1:0]])) begin
        fail($sformatf("FAB_STATUS 0x%08h while waiting for 0x%08h", status, expected));
      end
    end while (status != expected && polls < POLL_LIMIT);
    if (status != expected) begin
      fail($sformatf("FAB_STATUS never showed 0x%08h", expected));
    end
  endtask

  task automatic ensure_probe_map();
    for (int link = 0; link < 4; link++) begin
      if (!map_known[link * 1024 + PROBE_CHANNEL] || map_code[link * 1024 + PROBE_CHANNEL] != PROBE_CODE) begin
        write_map(link, PROBE_CHANNEL, PROBE_CODE);
      end
    end
  endtask

  // RESETS
  // The release comes 0.3 ns after the minimum length, which keeps it off the trig_clk edges that the bench
  // counts from it.
  task automatic assert_trig_reset();
    trig_rst_n = 0;
    #(TRIG_RESET_CYCLES * trig_period + 0.3);
    trig_rst_n = 1;
  endtask

  // Asserts trig_rst_n now and releases it after the minimum length, without blocking the caller. The short
  // delay lets every process see the falling edge before the caller waits on the reset again, because the
  // simulator can miss an edge that the waiting process made itself.
  task automatic start_trig_reset();
    trig_rst_n = 0;
    #0.1;
    fork
      begin
        #(TRIG_RESET_CYCLES * trig_period + 0.2);
        trig_rst_n = 1;
      end
    join_none
  endtask

  // Releases fab_rst_n 1 ns after a rising fab_clk edge, as the chip releases the bus reset with the manager.
  task automatic pulse_fab_reset();
    fab_rst_n = 0;
    #(FAB_RESET_CYCLES * FAB_PERIOD);
    @(posedge fab_clk);
    #1;
    fab_rst_n = 1;
  endtask

  // Waits until the fabric reports the trigger domain out of reset.
  task automatic wait_trig_up();
    bit [31:0] status;
    int        polls;
    polls = 0;
    do begin
      read_register(FAB_STATUS, status);
      polls++;
    end while (status[1] && polls < POLL_LIMIT);
    if (status[1]) begin
      fail("FAB_STATUS still shows the trigger domain in reset");
    end
  endtask

  // Moves fab_clk so that its next rising edges fall at the given offset after a trig_clk rising edge.
  task automatic set_fab_phase(input real offset);
    real current;
    real shift;
    @(posedge fab_clk);
    current = last_fab_rise + FAB_PERIOD - last_trig_rise;
    current = current - trig_period * $floor(current / trig_period);
    shift = offset - current;
    shift = shift - trig_period * $floor(shift / trig_period);
    fab_stretch = shift;
    wait_fab(2);
  endtask

  // CASES
  bit [31:0] case_config [8 + MAX_ENTRIES];
  bit [87:0] case_hits [MAX_ROWS];
  bit [31:0] case_words [MAX_ROWS + 24];
  int        case_entries;
  int        case_rows;
  int        case_word_rows;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case(input string name);
    string base;
    base = {"tests/cases/", name};
    if (!file_exists({base, ".cfg.hex"}) || !file_exists({base, ".hits.hex"}) || !file_exists({base, ".words.hex"}))
    begin
      fail($sformatf("case %s: files missing in tests/cases", name));
      finish_run();
    end
    $readmemh({base, ".cfg.hex"}, case_config);
    case_entries = case_config[0];
    case_rows = case_config[5];
    case_word_rows = case_config[6];
    if (case_entries > MAX_ENTRIES || case_rows > MAX_ROWS || case_word_rows != case_rows + 24) begin
      fail($sformatf("case %s: bad sizes %0d entries, %0d rows, %0d words", name, case_entries, case_rows,
                     case_word_rows));
      finish_run();
    end
    $readmemh({base, ".hits.hex"}, case_hits, 0, case_rows - 1);
    $readmemh({base, ".words.hex"}, case_words, 0, case_word_rows - 1);
  endtask

  // Writes the configuration and the map with RUN = 0. Entries that already hold their code are skipped.
  task automatic configure_case();
    set_run(0);
    write_configuration(case_config[1][6:0], case_config[2][7:0], case_config[3][7:0], case_config[4][6:0]);
    for (int entry = 0; entry < case_entries; entry++) begin
      bit [31:0] value;
      int        index;
      value = case_config[8 + entry];
      index = value[19:8];
      if (!map_known[index] || map_code[index] != value[7:0]) begin
        write_map(value[19:18], value[17:8], value[7:0]);
      end
    end
  endtask

  // Hits taken at the ports while the rows of a case are captured
  bit          counting;
  int unsigned counted_hits;
  int unsigned counted_clocks;

  always @(posedge trig_clk) begin
    if (counting) begin
      counted_hits += $countones(hit_valid);
      counted_clocks++;
    end
  end

  // Plays the rows of the loaded case with RUN = 1 and checks every word. A fab reset can be pulsed at one row.
  task automatic play_rows(input string name, input int fab_reset_row, output realtime start_time,
                           output realtime end_time);
    int unsigned e0;
    counted_hits = 0;
    counted_clocks = 0;
    set_traffic(TRAFFIC_EXTERNAL);
    start_time = $realtime;
    for (int row = 0; row < case_word_rows; row++) begin
      if (row < case_rows) begin
        drive_row(case_hits[row][87:80], case_hits[row][79:0], e0);
      end else begin
        drive_row(8'h00, random_channels(), e0);
      end
      counting = row < case_rows;
      if (row == case_rows) begin
        end_time = $realtime;
      end
      expect_word(e0 + LATENCY, case_words[row], name, row);
      if (row == fab_reset_row) begin
        fork
          fab_reset_in_traffic();
        join_none
      end
    end
    set_traffic(TRAFFIC_IDLE);
    wait_cycles(LATENCY + 2);
  endtask

  task automatic play_case(input string name);
    realtime     start_time;
    realtime     end_time;
    load_case(name);
    configure_case();
    set_run(1);
    wait_cycles(32);
    play_rows(name, -1, start_time, end_time);
    set_run(0);
    $display("case %s: %0d rows, %0d words checked", name, case_rows, case_word_rows);
  endtask

  // HISTORY
  function automatic bit accepted(int unsigned cycle);
    return word_log[cycle % LOG_SIZE][31];
  endfunction

  task automatic read_history(input int address, input int outcome, input bit check, input bit [31:0] expected,
                              output int response, output bit [31:0] data);
    access(HISTORY_BASE | 16'(address << 2), 1'b0, 0, WORD, outcome, check, expected, expected, response, data);
  endtask

  // Checks the history after a re-arm or reset whose edge r lies in [r_low, r_high]. The history must be
  // frozen by the first accepted word written after r, or running if no such word exists for some r. A known
  // base is the pointer before r (the last HIST_PTR, or -1 after a reset), and then HIST_PTR = base + words.
  task automatic check_history(input int unsigned r_low, input int unsigned r_high, input bit base_known,
                               input int base, input int read_limit, output bit frozen, output int pointer,
                               output int fill, output int unsigned freeze_cycle);
    bit [31:0]   data;
    int          response;
    int unsigned now;
    int unsigned latest_accept;
    bit          found;
    int          id;

    wait_fab(6);
    read_register(HIST_CTRL, data);
    frozen = data[0];
    check_status({30'b0, 1'b0, frozen});
    now = trig_cycle - 1;

    latest_accept = 0;
    for (int unsigned cycle = now; cycle + 1 >= r_low && cycle > 0; cycle--) begin
      if (accepted(cycle)) begin
        latest_accept = cycle;
        break;
      end
    end

    if (!frozen) begin
      if (latest_accept > r_high) begin
        fail($sformatf("history running, but the word of cycle %0d was accepted after the re-arm at %0d to %0d",
                       latest_accept, r_low, r_high));
      end
      read_history($urandom % HISTORY_WORDS, ERROR, 1'b0, 0, response, data);
      pointer = -1;
      fill = 0;
      freeze_cycle = 0;
      return;
    end

    read_register(HIST_PTR, data);
    pointer = data[9:0];
    if (data[31:10] != 0) begin
      fail($sformatf("HIST_PTR reads 0x%08h", data));
    end
    read_register(HIST_FILL, data);
    fill = data[10:0];
    if (data[31:11] != 0 || fill == 0 || fill > HISTORY_WORDS) begin
      fail($sformatf("HIST_FILL reads 0x%08h", data));
    end

    // The word that froze the history is the first accepted one after the re-arm edge.
    found = 0;
    for (int unsigned edge_r = r_low; edge_r <= r_high && !found; edge_r++) begin
      int unsigned candidate;
      int          written;
      candidate = edge_r + 1;
      while (candidate <= now && !accepted(candidate)) begin
        candidate++;
      end
      written = candidate - edge_r;
      if (candidate <= now && fill == (written > HISTORY_WORDS ? HISTORY_WORDS : written)
          && (!base_known || pointer == wrap(base + written))) begin
        found = 1;
        freeze_cycle = candidate;
      end
    end
    if (!found) begin
      fail($sformatf("HIST_PTR %0d, HIST_FILL %0d fit no accepted word after the re-arm at %0d to %0d", pointer,
                     fill, r_low, r_high));
      return;
    end

    for (int index = 0; index < fill && index < read_limit; index++) begin
      queue_access(HISTORY_BASE | 16'(wrap(pointer - index) << 2), 1'b0, 0, WORD, OKAY, 1'b1,
                   word_log[(freeze_cycle - index) % LOG_SIZE], word_log[(freeze_cycle - index) % LOG_SIZE], id);
      if (index % 64 == 63) begin
        u_manager.wait_idle();
      end
    end
    if (fill < HISTORY_WORDS) begin
      for (int index = fill; index < fill + 2; index++) begin
        queue_access(HISTORY_BASE | 16'(wrap(pointer - index) << 2), 1'b0, 0, WORD, OKAY, 1'b0, 0, 0,
                     id);
      end
    end
    u_manager.wait_idle();
    shadow_frozen = 1;
    shadow_pointer = pointer;
    shadow_fill = fill;
  endtask

  // The history writes its first word after a trigger reset at the edge where trig_word first leaves 0, so the
  // edge before it plays the part of a re-arm.
  function automatic int unsigned reset_write_edge();
    int unsigned cycle;
    cycle = trig_release_cycle + 1;
    while (word_log[cycle % LOG_SIZE] == 0 && cycle < trig_release_cycle + 8) begin
      cycle++;
    end
    return cycle - 1;
  endfunction

  // Re-arms the history and returns the window of trig_clk edges in which the re-arm acted. A FAB_STATUS read
  // and a history read follow the write back to back, so they are taken before its handshake is idle, while
  // frozen_view must still be masked.
  task automatic rearm(output int unsigned r_low, output int unsigned r_high);
    int rearm_id;
    int id;
    queue_access(HIST_CTRL, 1'b1, {31'($urandom), 1'b1}, WORD, OKAY, 1'b0, 0, 0, rearm_id);
    queue_access(FAB_STATUS, 1'b0, 0, WORD, OKAY, 1'b1, 32'h0, 32'h0, id);
    queue_access(HISTORY_BASE | 16'($urandom % HISTORY_WORDS << 2), 1'b0, 0, WORD, ERROR, 1'b0, 0, 0, id);
    u_manager.wait_idle();
    r_low = u_manager.accept_cycle[rearm_id % u_manager.SLOTS] + 1;
    r_high = u_manager.done_cycle[rearm_id % u_manager.SLOTS];
    shadow_frozen = 0;
  endtask

  // Re-arms with no accepted word in flight, so the history must show as running at once.
  task automatic rearm_running(output int unsigned r_low, output int unsigned r_high);
    int        response;
    bit [31:0] data;
    rearm(r_low, r_high);
    check_status(32'h0);
    check_register(HIST_CTRL);
    read_history($urandom % HISTORY_WORDS, ERROR, 1'b0, 0, response, data);
  endtask

  // Drives two rows of hits on the probe patch and returns the edge of the first.
  task automatic probe_burst(input int first_hits, input int second_hits, output int unsigned e0);
    bit [7:0]    valid;
    bit [79:0]   chan;
    int unsigned edge_number;
    set_traffic(TRAFFIC_EXTERNAL);
    probe_row(first_hits, valid, chan);
    drive_row(valid, chan, e0);
    probe_row(second_hits, valid, chan);
    drive_row(valid, chan, edge_number);
    set_traffic(TRAFFIC_IDLE);
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    realtime     start_time;
    realtime     end_time;
    int unsigned e0;
    int          latency;
    bit [31:0]   entry;
    int          lane;
    bit [79:0]   chan;
    int unsigned matched_before;

    play_case("latency");

    // Latency of one hit, measured at the ports
    load_case("workload");
    configure_case();
    entry = case_config[8];
    for (int index = 1; index < case_entries && entry[5:4] == 2'b11; index++) begin
      entry = case_config[8 + index];
    end
    set_run(1);
    wait_cycles(40);
    lane = 2 * entry[19:18];
    chan = random_channels();
    chan[10 * lane +: 10] = entry[17:8];
    set_traffic(TRAFFIC_EXTERNAL);
    drive_row(8'(1 << lane), chan, e0);
    set_traffic(TRAFFIC_IDLE);
    latency = -1;
    for (int offset = 0; offset <= 24; offset++) begin
      @(negedge trig_clk);
      if (trig_cycle >= e0 && latency < 0 && trig_word != IDLE_WORD) begin
        latency = trig_cycle - e0;
        if (trig_word[29:23] != 1) begin
          fail($sformatf("latency probe: first word 0x%08h does not show one hit", trig_word));
        end
      end
    end
    if (latency < 0) begin
      fail("latency probe: the hit never showed on trig_word");
    end
    wait_cycles(40);

    // Sustained traffic
    matched_before = matched_words;
    play_rows("workload", -1, start_time, end_time);
    set_run(0);
    $display("FIGURE hits_per_clock %0.3f", real'(counted_hits) / real'(counted_clocks));
    $display("FIGURE words_per_clock %0.3f", real'(matched_words - matched_before) / real'(case_word_rows));
    $display("FIGURE latency_clocks %0d", latency);
    $display("FIGURE workload_start_ns %0.1f", start_time);
    $display("FIGURE workload_end_ns %0.1f", end_time);
  endtask

  // RUN: PATCHES
  // Every patch in turn takes a burst on its own channel: one hit on a lane that changes from burst to burst,
  // then 8, 7, 4 and five times 8 hits a clock. Its window count passes values with each bit set, so that each
  // sum, compare, ring and polar path sees them at a known place. Patches are visited in steps of 49, so
  // consecutive bursts lie in different faces and a hit counted at the previous patch shows in the largest
  // face total. Each burst has its own hot threshold inside the range of its counts, so that a wrong sum
  // anywhere in the neighborhood moves a hot flag, and every eighth threshold lies above every count so that
  // its top bit matters.
  function automatic bit [7:0] sweep_code(int patch);
    int local_index;
    local_index = patch % 48;
    return {2'(patch / 48), 2'(local_index / 16), 4'(local_index % 16)};
  endfunction

  task automatic sweep_row(input int patch, input bit [7:0] lanes);
    bit [79:0]   chan;
    int unsigned e0;
    chan = random_channels();
    for (int lane = 0; lane < 8; lane++) begin
      if (lanes[lane]) begin
        chan[10 * lane +: 10] = 10'(SWEEP_CHANNEL + patch);
      end
    end
    drive_row(lanes, chan, e0);
  endtask

  // One row with hits on two patches, first_hits on lanes from 0 up and second_hits on the lanes above them.
  task automatic pair_row(input int first_patch, input int first_hits, input int second_patch,
                          input int second_hits);
    bit [7:0]    lanes;
    bit [79:0]   chan;
    int unsigned e0;
    chan = random_channels();
    lanes = 0;
    for (int lane = 0; lane < first_hits + second_hits; lane++) begin
      lanes[lane] = 1;
      chan[10 * lane +: 10] = 10'(SWEEP_CHANNEL + (lane < first_hits ? first_patch : second_patch));
    end
    drive_row(lanes, chan, e0);
  endtask

  task automatic run_patches();
    int unsigned e0;
    int          threshold;
    int          pair;

    set_run(0);
    write_configuration(7'd0, 8'd200, 8'd1, 7'd1);
    for (int patch = 0; patch < 192; patch++) begin
      for (int link = 0; link < 4; link++) begin
        if (!map_known[link * 1024 + SWEEP_CHANNEL + patch]
            || map_code[link * 1024 + SWEEP_CHANNEL + patch] != sweep_code(patch)) begin
          write_map(link, SWEEP_CHANNEL + patch, sweep_code(patch));
        end
      end
    end
    start_predictor();
    set_run(1);
    wait_cycles(32);

    set_traffic(TRAFFIC_EXTERNAL);
    for (int burst = 0; burst < 192; burst++) begin
      int patch;
      patch = burst * 49 % 192;
      threshold = burst % 8 == 5 ? 64 + burst % 16 : burst * 11 % (8 * window_depth);
      write_register(HOT_THRESHOLD, {25'($urandom), 7'(threshold)});
      sweep_row(patch, 8'(1 << (burst % 8)));
      sweep_row(patch, 8'hFF);
      sweep_row(patch, 8'h7F);
      sweep_row(patch, 8'h0F);
      repeat (5) sweep_row(patch, 8'hFF);
      // The threshold is read at E8, so the next write waits until the last window of this burst has passed it.
      repeat (window_depth + 9) drive_row(8'h00, random_channels(), e0);
    end

    // Each inner patch of every face with each patch that touches it, at small counts on both sides
    pair = 0;
    for (int face = 0; face < 12; face++) begin
      write_register(HOT_THRESHOLD, {25'($urandom), 7'(face % 6)});
      for (int inner_pixel = 3; inner_pixel <= 12; inner_pixel += 3) begin
        for (int pixel = 0; pixel < 16; pixel++) begin
          if (pixel != inner_pixel && touching(4'(inner_pixel), 4'(pixel))) begin
            pair_row(48 * (face % 4) + 16 * (face / 4) + inner_pixel, PAIR_FIRST[pair % 16],
                     48 * (face % 4) + 16 * (face / 4) + pixel, PAIR_SECOND[pair % 16]);
            pair++;
            repeat (window_depth + 1) drive_row(8'h00, random_channels(), e0);
          end
        end
      end
      repeat (9) drive_row(8'h00, random_channels(), e0);
    end
    set_traffic(TRAFFIC_IDLE);
    stop_predictor();
    set_run(0);
  endtask

  // RUN: AHB
  task automatic run_ahb();
    bit [15:0] registers [5];
    bit [31:0] patterns [5];
    bit [15:0] unmapped [12];
    int        response;
    int        id;
    bit [31:0] data;
    int        channel;

    // Write and read back every register
    registers = '{CTRL, HOT_THRESHOLD, SPH_RATIO, CLUSTER_MIN, HIT_MIN};
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hAAAA_AAAA, 32'h5555_5555, $urandom};
    foreach (registers[index]) begin
      foreach (patterns[pattern]) begin
        write_register(registers[index], patterns[pattern]);
        check_register(registers[index]);
      end
    end
    set_run(0);
    write_configuration(7'd10, 8'd128, 8'd1, 7'd8);
    write_register(HIST_CTRL, 32'hFFFF_FFFE);
    check_register(HIST_CTRL);
    write_register(HIST_CTRL, 32'h0000_0001);
    check_reset_values();

    // Read-only registers and the history refuse writes
    expect_error(HIST_PTR, 1'b1, WORD);
    expect_error(HIST_FILL, 1'b1, WORD);
    expect_error(FAB_STATUS, 1'b1, WORD);
    expect_error(HISTORY_BASE, 1'b1, WORD);
    expect_error(HISTORY_BASE | 16'h0FFC, 1'b1, WORD);
    check_reset_values();

    // Unmapped addresses
    unmapped = '{16'h0020, 16'h003C, 16'h0044, 16'h0080, 16'h0100, 16'h1000, 16'h2000, 16'h3FFC, 16'h9000,
                 16'hA000, 16'hC000, 16'hFFFC};
    foreach (unmapped[index]) begin
      expect_error(unmapped[index], 1'b0, WORD);
      expect_error(unmapped[index], 1'b1, WORD);
    end
    check_reset_values();

    // Sizes other than a word, and unaligned words
    foreach (registers[index]) begin
      for (int size = 0; size < 8; size++) begin
        if (size != WORD) begin
          expect_error(registers[index], 1'b1, 3'(size));
          expect_error(registers[index], 1'b0, 3'(size));
        end
      end
      for (int offset = 1; offset < 4; offset++) begin
        expect_error(registers[index] | 16'(offset), 1'b1, WORD);
      end
    end
    expect_error(FAB_STATUS, 1'b0, 3'd1);
    expect_error(map_address(1, 5), 1'b1, 3'd0);
    expect_error(map_address(2, 9) | 16'd2, 1'b0, WORD);
    expect_error(HISTORY_BASE | 16'd1, 1'b0, WORD);
    check_reset_values();

    // Map access while stopped
    for (int link = 0; link < 4; link++) begin
      write_map(link, 0, 8'hA5 ^ 8'(link));
      write_map(link, 1023, 8'h5A ^ 8'(link));
      channel = $urandom % 1000;
      write_map(link, channel, 8'($urandom));
      check_map(link, 0);
      check_map(link, 1023);
      check_map(link, channel);
    end

    // Map access while running is refused and changes nothing
    set_run(1);
    access(map_address(2, 1023), 1'b1, 32'h0000_0011, WORD, ERROR, 1'b0, 0, 0, response, data);
    access(map_address(3, 0), 1'b0, 0, WORD, ERROR, 1'b0, 0, 0, response, data);
    set_run(0);
    check_map(2, 1023);
    check_map(3, 0);

    // IDLE and BUSY transfers, and transfers to another subordinate, are ignored
    id = u_manager.issue(bus_request(1'b1, IDLE, CTRL, 1'b1, WORD, 32'h1, OKAY, 1'b0, 0, 0, 0, 0, 0, 1'b0));
    id = u_manager.issue(bus_request(1'b1, BUSY, HOT_THRESHOLD, 1'b1, WORD, 32'h7F, OKAY, 1'b0, 0, 0, 0, 0, 0, 1'b0));
    id = u_manager.issue(bus_request(1'b1, IDLE, SPH_RATIO, 1'b0, WORD, 0, OKAY, 1'b0, 0, 0, 0, 0, 0, 1'b0));
    id = u_manager.issue(bus_request(1'b0, NONSEQ, CTRL, 1'b1, WORD, 32'h1, OKAY, 1'b0, 0, 0, 0, 0, 0, 1'b0));
    id = u_manager.issue(bus_request(1'b0, NONSEQ, SPH_RATIO, 1'b1, WORD, 32'h3, OKAY, 1'b0, 0, 0, 0, 0, 3, 1'b0));
    id = u_manager.issue(bus_request(1'b1, BUSY, map_address(0, 0), 1'b1, WORD, 32'h0, OKAY, 1'b0, 0, 0, 0, 0, 0,
                                     1'b0));
    u_manager.wait_idle();
    check_reset_values();
    check_map(0, 0);

    // Back-to-back transfers, each read after a write to the same address
    queue_access(HOT_THRESHOLD, 1'b1, 32'h0000_0021, WORD, OKAY, 1'b0, 0, 0, id);
    queue_access(HOT_THRESHOLD, 1'b0, 0, WORD, OKAY, 1'b1, 32'h21, 32'h21, id);
    queue_access(SPH_RATIO, 1'b1, 32'hFFFF_FF3C, WORD, OKAY, 1'b0, 0, 0, id);
    queue_access(FAB_STATUS, 1'b0, 0, WORD, OKAY, 1'b1, 32'h0, 32'h0, id);
    queue_access(SPH_RATIO, 1'b0, 0, WORD, OKAY, 1'b1, 32'h3C, 32'h3C, id);
    queue_access(16'h0024, 1'b0, 0, WORD, ERROR, 1'b0, 0, 0, id);
    queue_access(CLUSTER_MIN, 1'b1, 32'h0000_0007, WORD, OKAY, 1'b0, 0, 0, id);
    queue_access(HOT_THRESHOLD, 1'b1, 32'h0000_0055, 3'd0, ERROR, 1'b0, 0, 0, id);
    queue_access(CLUSTER_MIN, 1'b0, 0, WORD, OKAY, 1'b1, 32'h7, 32'h7, id);
    queue_access(HOT_THRESHOLD, 1'b0, 0, WORD, OKAY, 1'b1, 32'h21, 32'h21, id);
    queue_access(HISTORY_BASE | 16'h0010, 1'b0, 0, WORD, ERROR, 1'b0, 0, 0, id);
    queue_access(map_address(1, 77), 1'b1, 32'h0000_00C3, WORD, OKAY, 1'b0, 0, 0, id);
    queue_access(map_address(1, 78), 1'b1, 32'h0000_003C, WORD, OKAY, 1'b0, 0, 0, id);
    queue_access(map_address(1, 77), 1'b0, 0, WORD, OKAY, 1'b1, 32'hC3, 32'hC3, id);
    queue_access(map_address(1, 78), 1'b0, 0, WORD, OKAY, 1'b1, 32'h3C, 32'h3C, id);
    queue_access(CTRL, 1'b1, 32'h0000_0001, WORD, OKAY, 1'b0, 0, 0, id);
    queue_access(map_address(1, 77), 1'b1, 32'h0000_0000, WORD, ERROR, 1'b0, 0, 0, id);
    queue_access(map_address(1, 78), 1'b0, 0, WORD, ERROR, 1'b0, 0, 0, id);
    queue_access(CTRL, 1'b1, 32'h0000_0000, WORD, OKAY, 1'b0, 0, 0, id);
    queue_access(map_address(1, 77), 1'b0, 0, WORD, OKAY, 1'b1, 32'hC3, 32'hC3, id);
    queue_access(CTRL, 1'b0, 0, WORD, OKAY, 1'b1, 32'h0, 32'h0, id);
    u_manager.wait_idle();
    update_shadow(HOT_THRESHOLD, 32'h21);
    update_shadow(SPH_RATIO, 32'h3C);
    update_shadow(CLUSTER_MIN, 32'h7);
    update_shadow(map_address(1, 77), 32'hC3);
    update_shadow(map_address(1, 78), 32'h3C);
    check_configuration();

    // A SEQ transfer is taken like NONSEQ
    id = u_manager.issue(bus_request(1'b1, NONSEQ, CLUSTER_MIN, 1'b1, WORD, 32'h0000_0009, OKAY, 1'b0, 0, 0, 1,
                                     BRIDGE_MAX, 0, 1'b0));
    id = u_manager.issue(bus_request(1'b1, SEQ, HIT_MIN, 1'b1, WORD, 32'h0000_0011, OKAY, 1'b0, 0, 0, 1, BRIDGE_MAX, 0,
                                     1'b0));
    id = u_manager.issue(bus_request(1'b1, NONSEQ, CLUSTER_MIN, 1'b0, WORD, 0, OKAY, 1'b1, 32'h9, 32'h9, 1,
                                     BRIDGE_MAX, 0, 1'b0));
    id = u_manager.issue(bus_request(1'b1, SEQ, HIT_MIN, 1'b0, WORD, 0, OKAY, 1'b1, 32'h11, 32'h11, 1, BRIDGE_MAX, 0,
                                     1'b0));
    u_manager.wait_idle();
    update_shadow(CLUSTER_MIN, 32'h9);
    update_shadow(HIT_MIN, 32'h11);

    // HREADY held low by another subordinate while a transfer waits in its address phase
    id = u_manager.issue(bus_request(1'b0, NONSEQ, HIT_MIN, 1'b1, WORD, 32'h0, OKAY, 1'b0, 0, 0, 0, 0, 3, 1'b0));
    id = u_manager.issue(bus_request(1'b1, NONSEQ, HIT_MIN, 1'b1, WORD, 32'h0000_0033, OKAY, 1'b0, 0, 0, 1,
                                     BRIDGE_MAX, 0, 1'b1));
    id = u_manager.issue(bus_request(1'b0, NONSEQ, CTRL, 1'b0, WORD, 32'h0, OKAY, 1'b0, 0, 0, 0, 0, 4, 1'b0));
    id = u_manager.issue(bus_request(1'b1, NONSEQ, HIT_MIN, 1'b0, WORD, 0, OKAY, 1'b1, 32'h33, 32'h33, 1, BRIDGE_MAX,
                                     0, 1'b1));
    id = u_manager.issue(bus_request(1'b0, NONSEQ, CTRL, 1'b1, WORD, 32'h1, OKAY, 1'b0, 0, 0, 0, 0, 2, 1'b0));
    id = u_manager.issue(bus_request(1'b1, NONSEQ, FAB_STATUS, 1'b0, WORD, 0, OKAY, 1'b1, 32'h0, 32'h0, 0, 0, 0,
                                     1'b1));
    id = u_manager.issue(bus_request(1'b0, NONSEQ, CTRL, 1'b1, WORD, 32'h1, OKAY, 1'b0, 0, 0, 0, 0, 5, 1'b0));
    id = u_manager.issue(bus_request(1'b1, NONSEQ, 16'h0030, 1'b0, WORD, 0, ERROR, 1'b0, 0, 0, 0, 0, 0, 1'b1));
    u_manager.wait_idle();
    update_shadow(HIT_MIN, 32'h33);
    check_configuration();

    // History reads while running
    for (int index = 0; index < 4; index++) begin
      read_history($urandom % HISTORY_WORDS, ERROR, 1'b0, 0, response, data);
    end
    check_status(32'h0);
  endtask

  // RUN: HISTORY
  task automatic run_history();
    int unsigned r_low;
    int unsigned r_high;
    int unsigned e0;
    int unsigned freeze_cycle;
    bit          frozen;
    int          pointer;
    int          fill;
    int          previous;
    int          response;
    bit [31:0]   data;
    int          status_id [3];
    int          run_id [2];
    int          first_outcome;
    int          written;
    int unsigned first_word;
    realtime     first_edge;

    ensure_probe_map();

    // Earliest accept after a trigger reset. Eight probe hits a clock wait at the ports through the reset. Three
    // FAB_STATUS reads fill the fab_clk edges in which trig_down must still be 1, and RUN is written at the
    // next edge, or two edges later if trig_down needed its fifth edge to fall. The two rows that RUN lets in
    // first give window counts 8 and 16, and with the reset configuration the second is the first accept.
    probe_rate = 8;
    set_traffic(TRAFFIC_PROBE);
    assert_trig_reset();
    run_possible = 1;
    @(posedge fab_clk);
    first_edge = $realtime;
    #1;
    status_id[0] = u_manager.issue(bus_request(1'b1, NONSEQ, FAB_STATUS, 1'b0, WORD, 0, OKAY, 1'b1, 32'h2, 32'h2, 0,
                                               0, 0, 1'b0));
    status_id[1] = u_manager.issue(bus_request(1'b1, NONSEQ, FAB_STATUS, 1'b0, WORD, 0, OKAY, 1'b1, 32'h2, 32'h2, 0,
                                               0, 0, 1'b0));
    status_id[2] = u_manager.issue(bus_request(1'b1, NONSEQ, FAB_STATUS, 1'b0, WORD, 0, OKAY, 1'b1, 32'h2, 32'h0, 0,
                                               0, 0, 1'b0));
    for (int index = 0; index < 2; index++) begin
      run_id[index] = u_manager.issue(bus_request(1'b1, NONSEQ, CTRL, 1'b1, WORD, {31'($urandom), 1'b1}, EITHER,
                                                  1'b0, 0, 0, 0, BRIDGE_MAX, 0, 1'b0));
    end
    u_manager.wait_idle();
    if (u_manager.accept_time[run_id[0] % u_manager.SLOTS]
        != u_manager.accept_time[status_id[2] % u_manager.SLOTS] + FAB_PERIOD) begin
      fail("bench: the first RUN write did not follow the FAB_STATUS reads back to back");
    end
    first_outcome = u_manager.rdata[status_id[2] % u_manager.SLOTS] == 0 ? OKAY : ERROR;
    if (u_manager.resp[run_id[0] % u_manager.SLOTS] != first_outcome) begin
      fail("the first RUN write disagrees with trig_down as FAB_STATUS showed it the cycle before");
    end
    if (u_manager.resp[run_id[1] % u_manager.SLOTS] != OKAY) begin
      fail("RUN write refused five fab_clk cycles after trig_rst_n rose");
    end
    written = u_manager.resp[run_id[0] % u_manager.SLOTS] == OKAY ? run_id[0] : run_id[1];
    update_shadow(CTRL, 32'h1);
    wait_cycles(LATENCY + 4);
    set_traffic(TRAFFIC_IDLE);

    first_word = 0;
    for (int unsigned cycle = trig_release_cycle + 1; cycle < trig_cycle; cycle++) begin
      if (first_word == 0 && word_log[cycle % LOG_SIZE] != 0 && word_log[cycle % LOG_SIZE] != IDLE_WORD) begin
        first_word = cycle;
      end
    end
    if (first_word == 0 || first_word - LATENCY <= u_manager.accept_cycle[written % u_manager.SLOTS]
        || first_word - LATENCY > u_manager.done_cycle[written % u_manager.SLOTS] + 1) begin
      fail($sformatf("RUN written at clocks %0d to %0d, first hits taken at %0d",
                     u_manager.accept_cycle[written % u_manager.SLOTS], u_manager.done_cycle[written % u_manager.SLOTS],
                     first_word - LATENCY));
    end
    if (word_log[first_word % LOG_SIZE] != patch_word(8, PROBE_CODE)
        || word_log[(first_word + 1) % LOG_SIZE] != patch_word(16, PROBE_CODE)) begin
      fail($sformatf("words 0x%08h 0x%08h after RUN, expected 0x%08h 0x%08h", word_log[first_word % LOG_SIZE],
                     word_log[(first_word + 1) % LOG_SIZE], patch_word(8, PROBE_CODE), patch_word(16, PROBE_CODE)));
    end
    r_low = reset_write_edge();
    r_high = r_low;
    check_history(r_low, r_high, 1'b1, -1, HISTORY_WORDS, frozen, pointer, fill, freeze_cycle);
    expect_frozen(frozen);
    if (frozen && freeze_cycle != first_word + 1) begin
      fail($sformatf("history frozen at clock %0d, expected the accepted word of clock %0d", freeze_cycle,
                     first_word + 1));
    end
    $display("history: RUN taken at fab_clk edge %0d after trig_rst_n rose, first accept frozen at clock %0d",
             $rtoi((u_manager.accept_time[written % u_manager.SLOTS] - first_edge) / FAB_PERIOD + 1.5),
             freeze_cycle - trig_release_cycle);
    $display("history: HIST_PTR %0d, HIST_FILL %0d", pointer, fill);
    wait_cycles(window_depth + 4);
    start_predictor();

    // Later accepted words leave a frozen history alone
    probe_burst(8, 3, e0);
    wait_cycles(LATENCY + window_depth + 4);
    check_register(HIST_CTRL);
    check_register(HIST_PTR);
    check_register(HIST_FILL);
    for (int index = 0; index < 4; index++) begin
      read_history(wrap(pointer - index), OKAY, 1'b1, word_log[(freeze_cycle - index) % LOG_SIZE], response, data);
    end

    // A frozen history opens no other address, and no write
    expect_error(HISTORY_BASE | 16'(pointer << 2), 1'b1, WORD);
    expect_error(HISTORY_BASE | 16'(wrap(pointer - 1) << 2), 1'b1, WORD);
    expect_error(16'h9000, 1'b0, WORD);
    expect_error(16'hFFFC, 1'b0, WORD);
    expect_error(16'h0024, 1'b0, WORD);
    expect_error(HISTORY_BASE | 16'h0FFE, 1'b0, WORD);
    expect_error(HISTORY_BASE | 16'h0010, 1'b0, 3'd0);
    access(map_address(0, PROBE_CHANNEL), 1'b0, 0, WORD, ERROR, 1'b0, 0, 0, response, data);
    check_status(32'h1);

    // Re-arm with an accepted word about ten clocks behind it
    previous = pointer;
    probe_burst(8, 3, e0);
    wait_until(e0 + 2);
    rearm(r_low, r_high);
    wait_cycles(LATENCY + window_depth + 4);
    check_history(r_low, r_high, 1'b1, previous, HISTORY_WORDS, frozen, pointer, fill, freeze_cycle);
    expect_frozen(frozen);
    $display("history: re-armed at clocks %0d to %0d, frozen at %0d, HIST_PTR %0d, HIST_FILL %0d", r_low, r_high,
             freeze_cycle, pointer, fill);

    // Accepted word about 100 clocks after a re-arm
    previous = pointer;
    rearm_running(r_low, r_high);
    wait_until((r_low + r_high) / 2 + 100 - LATENCY - 1);
    probe_burst(8, 3, e0);
    wait_cycles(LATENCY + window_depth + 4);
    check_history(r_low, r_high, 1'b1, previous, HISTORY_WORDS, frozen, pointer, fill, freeze_cycle);
    expect_frozen(frozen);
    $display("history: re-armed at clocks %0d to %0d, frozen at %0d, HIST_PTR %0d, HIST_FILL %0d", r_low, r_high,
             freeze_cycle, pointer, fill);

    // Accepted word more than 1,024 clocks after a re-arm, so the fill count stops at 1,024
    previous = pointer;
    rearm_running(r_low, r_high);
    wait_cycles(HISTORY_WORDS + 64);
    probe_burst(8, 3, e0);
    wait_cycles(LATENCY + window_depth + 4);
    check_history(r_low, r_high, 1'b1, previous, HISTORY_WORDS, frozen, pointer, fill, freeze_cycle);
    expect_frozen(frozen);
    if (fill != HISTORY_WORDS) begin
      fail($sformatf("HIST_FILL %0d after more than 1,024 words, expected 1024", fill));
    end
    stop_predictor();
    set_run(0);
  endtask

  // RUN: REARM
  task automatic run_rearm();
    int unsigned r_low;
    int unsigned r_high;
    int unsigned e0;
    int unsigned freeze_cycle;
    bit          frozen;
    int          pointer;
    int          fill;
    int          previous;
    int          response;
    bit [31:0]   data;

    ensure_probe_map();
    set_run(0);
    write_configuration(7'd0, 8'd0, 8'd1, 7'd1);
    start_predictor();
    set_run(1);
    wait_cycles(32);

    // One accepted word every clock
    probe_rate = 1;
    set_traffic(TRAFFIC_PROBE);
    wait_cycles(LATENCY + 4);
    check_history(reset_write_edge(), reset_write_edge(), 1'b1, -1, 8, frozen, pointer, fill, freeze_cycle);
    expect_frozen(frozen);

    // Re-arm at eight phases of fab_clk against trig_clk, so the next word freezes the history again
    for (int phase = 0; phase < 8; phase++) begin
      previous = pointer;
      set_fab_phase(phase * trig_period / 8.0);
      rearm(r_low, r_high);
      poll_status(32'h1, 4'b0001);
      check_history(r_low, r_high, 1'b1, previous, 4, frozen, pointer, fill, freeze_cycle);
      expect_frozen(frozen);
      if (fill != 1) begin
        fail($sformatf("phase %0d: HIST_FILL %0d with an accepted word in every clock, expected 1", phase, fill));
      end
    end
    set_traffic(TRAFFIC_IDLE);
    wait_cycles(LATENCY + window_depth + 4);

    // Re-arm while running, meeting a freeze
    rearm_running(r_low, r_high);
    for (int offset = -8; offset <= 10; offset += 3) begin
      probe_burst(1, 0, e0);
      wait_until(e0 + LATENCY + offset - 6);
      rearm(r_low, r_high);
      wait_cycles(LATENCY + window_depth + 4);
      check_history(r_low, r_high, 1'b0, 0, 16, frozen, pointer, fill, freeze_cycle);
      $display("re-arm at clocks %0d to %0d against accepted words from %0d: %0s", r_low, r_high, e0 + LATENCY,
               frozen ? "frozen" : "running");
      if (frozen) begin
        rearm_running(r_low, r_high);
      end
    end

    // fab_rst_n alone after a freeze and a re-arm: the history runs and must not show as frozen
    probe_burst(1, 0, e0);
    wait_cycles(LATENCY + window_depth + 4);
    check_history(r_low, r_high, 1'b0, 0, 8, frozen, pointer, fill, freeze_cycle);
    expect_frozen(frozen);
    previous = pointer;
    rearm_running(r_low, r_high);
    pulse_fab_reset();
    access_after_fab_reset(4'b0001, OKAY, 1'b0);
    poll_status(32'h0, 4'b0100);
    read_history($urandom % HISTORY_WORDS, ERROR, 1'b0, 0, response, data);
    check_register(HIST_CTRL);
    probe_burst(1, 0, e0);
    wait_cycles(LATENCY + window_depth + 4);
    check_history(r_low, r_high, 1'b1, previous, 8, frozen, pointer, fill, freeze_cycle);
    expect_frozen(frozen);

    // fab_rst_n alone while frozen: the history must show as frozen again
    pulse_fab_reset();
    access_after_fab_reset(4'b0010, OKAY, 1'b0);
    poll_status(32'h1, 4'b1101);
    for (int index = 0; index < 4; index++) begin
      read_history(wrap(pointer - index), OKAY, 1'b1, word_log[(freeze_cycle - index) % LOG_SIZE], response, data);
    end
    check_register(HIST_PTR);
    check_register(HIST_FILL);
    stop_predictor();
    set_run(0);
  endtask

  // RUN: RESETS
  task automatic random_configuration();
    set_run(0);
    write_configuration(7'($urandom % 24), 8'($urandom), 8'($urandom % 4), 7'($urandom % 24));
  endtask

  // Reads in flight when fab_rst_n is pulsed, then an access in the first cycle after it.
  task automatic fab_reset_in_traffic();
    int        id;
    bit [31:0] data;
    for (int index = 0; index < 4; index++) begin
      queue_access(HOT_THRESHOLD, 1'b0, 0, WORD, OKAY, 1'b1, register_value(HOT_THRESHOLD),
                   register_value(HOT_THRESHOLD), id);
    end
    wait_fab(3 + $urandom % 8);
    #(1.0 + ($urandom % 18));
    pulse_fab_reset();
    access_after_fab_reset(4'b0011, OKAY, 1'b0);
    check_register(CTRL);
  endtask

  task automatic run_resets();
    realtime     start_time;
    realtime     end_time;
    int          id;
    bit [31:0]   data;

    ensure_probe_map();

    // trig_rst_n alone in mid-traffic, from a random configuration
    random_configuration();
    set_run(1);
    set_traffic(TRAFFIC_RANDOM);
    wait_cycles(100 + $urandom % 50);
    start_trig_reset();
    wait_fab(4);
    id = u_manager.issue(bus_request(1'b1, NONSEQ, FAB_STATUS, 1'b0, WORD, 0, OKAY, 1'b1, 32'h2, 32'h2, 0, 0, 0, 1'b0));
    id = u_manager.issue(bus_request(1'b1, NONSEQ, CTRL, 1'b0, WORD, 0, ERROR, 1'b0, 0, 0, 0, 0, 0, 1'b0));
    id = u_manager.issue(bus_request(1'b1, NONSEQ, map_address(0, PROBE_CHANNEL), 1'b0, WORD, 0, ERROR, 1'b0, 0, 0,
                                     0, 0, 0, 1'b0));
    id = u_manager.issue(bus_request(1'b1, NONSEQ, HIST_CTRL, 1'b1, WORD, 32'h1, ERROR, 1'b0, 0, 0, 0, 0, 0, 1'b0));
    id = u_manager.issue(bus_request(1'b1, NONSEQ, HISTORY_BASE, 1'b0, WORD, 0, ERROR, 1'b0, 0, 0, 0, 0, 0, 1'b0));
    u_manager.wait_idle();
    if (trig_rst_n) begin
      fail("bench: the accesses during trig_rst_n outlasted it");
    end
    wait (trig_rst_n);
    access_after_trig_reset(HOT_THRESHOLD, 32'd10, 1'b0, data);
    check_reset_values();
    for (int link = 0; link < 4; link++) begin
      check_map(link, PROBE_CHANNEL);
    end
    wait_cycles(40);
    set_traffic(TRAFFIC_IDLE);

    // fab_rst_n alone in mid-case: the trigger pipeline runs on and the configuration stays
    load_case("faces_r230");
    configure_case();
    set_run(1);
    wait_cycles(32);
    play_rows("faces_r230", case_rows / 2, start_time, end_time);
    check_configuration();
    set_run(0);

    // Both resets together at their minimum lengths, from a random start state
    random_configuration();
    set_run(1);
    set_traffic(TRAFFIC_RANDOM);
    wait_cycles(80 + $urandom % 40);
    queue_access(SPH_RATIO, 1'b0, 0, WORD, EITHER, 1'b0, 0, 0, id);
    queue_access(map_address(3, 17), 1'b0, 0, WORD, EITHER, 1'b0, 0, 0, id);
    wait_fab(1 + $urandom % 3);
    #(1.0 + ($urandom % 18));
    fork
      assert_trig_reset();
      begin
        pulse_fab_reset();
        access_after_fab_reset(4'b0100, ERROR, 1'b1);
        expect_refused(SPH_RATIO, 1'b0);
        if (trig_rst_n) begin
          fail("bench: the accesses after fab_rst_n outlasted trig_rst_n");
        end
      end
    join
    access_after_trig_reset(SPH_RATIO, 32'd128, 1'b1, data);
    check_reset_values();
    set_traffic(TRAFFIC_IDLE);
    play_case("faces_r240");

    // fab_rst_n asserted during trig_rst_n and released after it
    random_configuration();
    set_run(1);
    set_traffic(TRAFFIC_RANDOM);
    wait_cycles(60 + $urandom % 40);
    fork
      assert_trig_reset();
      begin
        #(TRIG_RESET_CYCLES * trig_period - 70.0);
        pulse_fab_reset();
      end
    join
    access_after_fab_reset(4'b0101, EITHER, 1'b1);
    check_reset_values();
    set_traffic(TRAFFIC_IDLE);
    play_case("review");

    first_cycle_after_fab_reset();
  endtask

  // Pulses fab_rst_n and queues one transfer as the release comes, so that the manager drives it in the first
  // cycle after the release and the port takes it at the first fab_clk edge. Returns once it has ended.
  task automatic transfer_after_fab_reset(input bit [15:0] address, input bit write, input bit [31:0] data,
                                          input bit check, input bit [31:0] expected, output int id);
    int      low;
    int      high;
    realtime first_edge;
    wait_limits(address, write, WORD, OKAY, low, high);
    pulse_fab_reset();
    id = u_manager.issue(bus_request(1'b1, NONSEQ, address, write, WORD, data, OKAY, check, expected, expected, low,
                                     high, 0, 1'b0));
    @(posedge fab_clk);
    first_edge = $realtime;
    u_manager.wait_done(id);
    if (u_manager.accept_time[id % u_manager.SLOTS] != first_edge) begin
      fail($sformatf("transfer to 0x%04h after fab_rst_n was not taken at the first fab_clk edge", address));
    end
  endtask

  // A RUN write, a re-arm and a history read, each taken at the first fab_clk edge after fab_rst_n rises, and
  // each judged by what the trigger domain did with it.
  task automatic first_cycle_after_fab_reset();
    int unsigned r_low;
    int unsigned r_high;
    int unsigned e0;
    int unsigned freeze_cycle;
    int unsigned last_freeze;
    int unsigned first_word;
    bit          frozen;
    int          pointer;
    int          fill;
    int          previous;
    int          id;
    int          response;
    bit [31:0]   data;

    // RUN write. One probe hit a clock waits at the ports, and the first hits taken must be those of an edge
    // after the write was taken and no later than the edge after it ended.
    set_run(0);
    write_configuration(7'd10, 8'd128, 8'd1, 7'd8);
    wait_cycles(LATENCY + window_depth + 4);
    probe_rate = 1;
    run_possible = 1;
    set_traffic(TRAFFIC_PROBE);
    wait_cycles(4);
    transfer_after_fab_reset(CTRL, 1'b1, {31'($urandom), 1'b1}, 1'b0, 0, id);
    if (u_manager.resp[id % u_manager.SLOTS] == OKAY) begin
      update_shadow(CTRL, 32'h1);
      wait_cycles(LATENCY + 2);
      first_word = 0;
      for (int unsigned cycle = u_manager.accept_cycle[id % u_manager.SLOTS]; cycle < trig_cycle; cycle++) begin
        if (first_word == 0 && word_log[cycle % LOG_SIZE] != IDLE_WORD) begin
          first_word = cycle;
        end
      end
      if (first_word == 0) begin
        fail("RUN written in the first cycle after fab_rst_n: no hit was taken");
      end else if (first_word - LATENCY <= u_manager.accept_cycle[id % u_manager.SLOTS]
                   || first_word - LATENCY > u_manager.done_cycle[id % u_manager.SLOTS] + 1) begin
        fail($sformatf("RUN written after fab_rst_n at clocks %0d to %0d, first hits taken at %0d",
                       u_manager.accept_cycle[id % u_manager.SLOTS], u_manager.done_cycle[id % u_manager.SLOTS],
                       first_word - LATENCY));
      end else if (word_log[first_word % LOG_SIZE] != patch_word(1, PROBE_CODE)) begin
        fail($sformatf("cycle %0d: first word 0x%08h after RUN, expected 0x%08h", first_word,
                       word_log[first_word % LOG_SIZE], patch_word(1, PROBE_CODE)));
      end
    end
    set_traffic(TRAFFIC_IDLE);
    check_register(CTRL);
    if (!shadow_run) begin
      set_run(1);
    end
    wait_cycles(LATENCY + window_depth + 4);

    // Re-arm. The history is frozen by an accept and re-armed by a write in the first cycle. It must show as
    // running at once, freeze on the next accept and return that event's words.
    start_predictor();
    rearm_running(r_low, r_high);
    probe_burst(8, 3, e0);
    wait_cycles(LATENCY + window_depth + 4);
    check_history(r_low, r_high, 1'b0, 0, 4, frozen, pointer, fill, freeze_cycle);
    expect_frozen(frozen);
    previous = pointer;
    last_freeze = freeze_cycle;
    transfer_after_fab_reset(HIST_CTRL, 1'b1, {31'($urandom), 1'b1}, 1'b0, 0, id);
    if (u_manager.resp[id % u_manager.SLOTS] == OKAY) begin
      r_low = u_manager.accept_cycle[id % u_manager.SLOTS] + 1;
      r_high = u_manager.done_cycle[id % u_manager.SLOTS];
      shadow_frozen = 0;
      check_status(32'h0);
      check_register(HIST_CTRL);
      read_history($urandom % HISTORY_WORDS, ERROR, 1'b0, 0, response, data);
    end else begin
      rearm_running(r_low, r_high);
    end
    probe_burst(8, 3, e0);
    wait_cycles(LATENCY + window_depth + 4);
    check_history(r_low, r_high, 1'b1, previous, 16, frozen, pointer, fill, freeze_cycle);
    expect_frozen(frozen);
    if (frozen && freeze_cycle <= last_freeze) begin
      fail($sformatf("history still holds the freeze of clock %0d after the re-arm", last_freeze));
    end
    $display("resets: re-armed in the first cycle after fab_rst_n at clocks %0d to %0d, frozen again at %0d", r_low,
             r_high, freeze_cycle);

    // History read of the word that froze the history, then of the word before it
    transfer_after_fab_reset(HISTORY_BASE | 16'(pointer << 2), 1'b0, 0, 1'b1, word_log[freeze_cycle % LOG_SIZE], id);
    read_history(wrap(pointer - 1), OKAY, 1'b1, word_log[(freeze_cycle - 1) % LOG_SIZE], response, data);
    check_register(HIST_CTRL);
    check_register(HIST_PTR);
    check_register(HIST_FILL);
    stop_predictor();
    set_run(0);
  endtask

  // RUN: CROSSINGS
  // Pulses fab_rst_n in one cycle of a bridge access to SPH_RATIO. Cycle 0 is the address phase.
  task automatic fab_reset_in_transfer(input bit write, input int cycle, input real fraction);
    bit [7:0]  old_value;
    bit [7:0]  new_value;
    bit [31:0] data;
    bit        landed;
    int        id;
    int        response;

    old_value = shadow_ratio;
    new_value = old_value ^ 8'hFF;
    @(posedge fab_clk);
    #3;
    queue_access(SPH_RATIO, write, {24'($urandom), new_value}, WORD, EITHER, !write, {24'b0, old_value},
                 {24'b0, old_value}, id);
    @(posedge fab_clk);
    repeat (cycle) @(posedge fab_clk);
    #(fraction * FAB_PERIOD);
    pulse_fab_reset();
    landed = write && u_manager.done[id % u_manager.SLOTS] && u_manager.resp[id % u_manager.SLOTS] == OKAY;
    access_after_fab_reset(4'b0001, OKAY, 1'b1);
    access(SPH_RATIO, 1'b0, 0, WORD, OKAY, 1'b1, {24'b0, write ? new_value : old_value},
           {24'b0, landed ? new_value : old_value}, response, data);
    shadow_ratio = data[7:0];
    check_register(CTRL);
    check_register(HOT_THRESHOLD);
    check_register(CLUSTER_MIN);
    check_register(HIT_MIN);
  endtask

  // Pulses trig_rst_n in one cycle of an access: a map write (kind 0), a SPH_RATIO read (1) or a history
  // read (2). The access must end soon after, with OKAY and true data or with ERROR. Cycle 0 is the address
  // phase, and a negative cycle asserts the reset that many cycles before the access is driven, so that
  // trig_down can rise while the access is taken or while it waits.
  task automatic trig_reset_in_transfer(input int kind, input int cycle, input real fraction,
                                        input int history_address, input bit [31:0] history_word);
    bit [7:0]    old_value;
    bit [7:0]    new_value;
    bit [15:0]   address;
    bit [31:0]   data;
    bit          landed;
    bit          finished;
    int          id;
    int          response;
    int unsigned reset_cycle;

    old_value = kind == 0 ? map_code[2 * 1024 + 77] : shadow_ratio;
    new_value = old_value ^ 8'hFF;
    address = kind == 0 ? map_address(2, 77) : kind == 1 ? SPH_RATIO : HISTORY_BASE | 16'(history_address << 2);
    @(posedge fab_clk);
    if (cycle < 0) begin
      #(fraction * FAB_PERIOD);
      finished = 0;
      reset_cycle = trig_cycle;
      start_trig_reset();
      repeat (-cycle - 1) @(posedge fab_clk);
      queue_access(address, kind == 0, {24'($urandom), new_value}, WORD, EITHER, kind != 0,
                   kind == 2 ? history_word : {24'b0, old_value}, kind == 2 ? history_word : {24'b0, old_value}, id);
    end else begin
      #3;
      queue_access(address, kind == 0, {24'($urandom), new_value}, WORD, EITHER, kind != 0,
                   kind == 2 ? history_word : {24'b0, old_value}, kind == 2 ? history_word : {24'b0, old_value}, id);
      @(posedge fab_clk);
      repeat (cycle) @(posedge fab_clk);
      #(fraction * FAB_PERIOD);
      finished = u_manager.done[id % u_manager.SLOTS];
      reset_cycle = trig_cycle;
      start_trig_reset();
    end
    u_manager.wait_done(id);
    if (u_manager.accept_cycle[id % u_manager.SLOTS] > reset_cycle) begin
      reset_cycle = u_manager.accept_cycle[id % u_manager.SLOTS];
    end
    if (!finished && u_manager.done_cycle[id % u_manager.SLOTS] > reset_cycle + RESET_END_CLOCKS) begin
      fail($sformatf("access to 0x%04h ended %0d clocks after trig_rst_n", address,
                     u_manager.done_cycle[id % u_manager.SLOTS] - reset_cycle));
    end
    landed = kind == 0 && u_manager.resp[id % u_manager.SLOTS] == OKAY;
    wait (trig_rst_n);

    if (kind == 0) begin
      read_history(0, ERROR, 1'b0, 0, response, data);
      wait_trig_up();
      access(address, 1'b0, 0, WORD, OKAY, 1'b1, {24'b0, new_value}, {24'b0, landed ? new_value : old_value},
             response, data);
      map_code[2 * 1024 + 77] = data[7:0];
      check_map(2, 76);
      check_map(2, 78);
      check_map(1, 77);
    end else if (kind == 1) begin
      access_after_trig_reset(SPH_RATIO, 32'd128, 1'(cycle % 2), data);
    end else begin
      read_history(history_address, ERROR, 1'b0, 0, response, data);
      wait_trig_up();
      read_history(history_address, ERROR, 1'b0, 0, response, data);
      check_status(32'h0);
    end
    check_configuration();
  endtask

  // Asserts trig_rst_n 1 ns before the fab_clk edge that ends the first wait state of a bridge access.
  task automatic reset_waiting_access(input bit write);
    int id;
    int unsigned reset_cycle;
    @(posedge fab_clk);
    #3;
    queue_access(HOT_THRESHOLD, write, 32'h0000_0055, WORD, ERROR, 1'b0, 0, 0, id);
    @(posedge fab_clk);
    @(posedge fab_clk);
    #(FAB_PERIOD - 1.0);
    if (ahb_hreadyout !== 1'b0) begin
      fail("bridge access shows no wait state to meet");
    end
    reset_cycle = trig_cycle;
    start_trig_reset();
    u_manager.wait_done(id);
    if (u_manager.done_cycle[id % u_manager.SLOTS] > reset_cycle + RESET_END_CLOCKS) begin
      fail($sformatf("waiting access ended %0d clocks after trig_rst_n",
                     u_manager.done_cycle[id % u_manager.SLOTS] - reset_cycle));
    end
    wait (trig_rst_n);
    wait_trig_up();
    wait_cycles(60);
    check_configuration();
  endtask

  // Leaves LANE_CHANNEL in the channel register of slot 0 on every link. The register is loaded only by hits
  // taken with RUN = 1 and keeps its value through a trigger reset.
  task automatic load_lane_channels();
    bit [79:0]   chan;
    int unsigned e0;

    chan = random_channels();
    for (int link = 0; link < 4; link++) begin
      chan[20 * link +: 10] = LANE_CHANNEL[link];
    end
    set_run(1);
    set_traffic(TRAFFIC_EXTERNAL);
    drive_row(8'h55, chan, e0);
    drive_row(8'h00, random_channels(), e0);
    set_traffic(TRAFFIC_IDLE);
    set_run(0);
  endtask

  // Asserts trig_rst_n at a fraction of the trig_clk cycle in which the trigger domain presents a map write to
  // the SRAM. The request rises at the fab_clk edge that ends the address phase and is seen two trig_clk edges
  // later, which opens that cycle. The write may land or not, but the lane channel's entry must keep its code.
  task automatic trig_reset_in_map_write(input int link, input real fraction);
    bit [9:0]  channel;
    bit [7:0]  old_value;
    bit [7:0]  new_value;
    bit [15:0] address;
    bit [31:0] data;
    bit        landed;
    int        id;
    int        response;

    channel = MEETING_CHANNEL[link];
    old_value = map_code[link * 1024 + channel];
    new_value = old_value ^ 8'hFF;
    address = map_address(link, channel);

    // The last handshake must be idle again, or the request would rise later than the address phase shows.
    wait_fab(8);
    #3;
    queue_access(address, 1'b1, {24'($urandom), new_value}, WORD, EITHER, 1'b0, 0, 0, id);

    // Access cycle
    do begin
      @(negedge fab_clk);
    end while (!(ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_haddr == address));
    wait_fab(2);
    wait_cycles(2);
    #(fraction * trig_period);
    start_trig_reset();

    u_manager.wait_done(id);
    landed = u_manager.resp[id % u_manager.SLOTS] == OKAY;
    wait (trig_rst_n);
    wait_trig_up();
    access(address, 1'b0, 0, WORD, OKAY, 1'b1, {24'b0, new_value}, {24'b0, landed ? new_value : old_value},
           response, data);
    map_code[link * 1024 + channel] = data[7:0];
    check_map(link, LANE_CHANNEL[link]);
  endtask

  task automatic run_crossings();
    int unsigned freeze_cycle;
    int unsigned e0;
    bit          frozen;
    int          pointer;
    int          fill;

    ensure_probe_map();
    set_run(0);
    write_map(2, 76, 8'h21);
    write_map(2, 77, 8'h42);
    write_map(2, 78, 8'h84);
    write_map(1, 77, 8'h18);
    write_configuration(7'd33, 8'h5A, 8'd3, 7'd12);

    // fab_rst_n in each cycle of a bridge write and of a bridge read
    for (int cycle = 0; cycle < 12; cycle++) begin
      fab_reset_in_transfer(1'b1, cycle, cycle % 2 ? 0.3 : 0.75);
      fab_reset_in_transfer(1'b0, cycle, cycle % 2 ? 0.75 : 0.3);
    end

    // trig_rst_n in each cycle of a map write and of a register read
    for (int cycle = -2; cycle < 12; cycle++) begin
      trig_reset_in_transfer(0, cycle, cycle % 2 ? 0.3 : 0.75, 0, 0);
      write_register(SPH_RATIO, 32'h0000_005A);
      trig_reset_in_transfer(1, cycle, cycle % 2 ? 0.75 : 0.3, 0, 0);
    end

    // trig_rst_n early, midway and late in the access cycle of a map write on each link
    for (int link = 0; link < 4; link++) begin
      write_map(link, MEETING_CHANNEL[link], 8'h41 + 8'(link));
      write_map(link, LANE_CHANNEL[link], DROPPED_CODE);
    end
    load_lane_channels();
    for (int link = 0; link < 4; link++) begin
      for (int step = 0; step < 3; step++) begin
        trig_reset_in_map_write(link, 0.1 + 0.35 * step);
      end
    end

    // trig_rst_n in each cycle of a history read
    for (int cycle = -4; cycle < 8; cycle++) begin
      write_configuration(7'd0, 8'd0, 8'd1, 7'd1);
      start_predictor();
      set_run(1);
      probe_burst(1, 0, e0);
      wait_cycles(LATENCY + window_depth + 4);
      stop_predictor();
      check_history(reset_write_edge(), reset_write_edge(), 1'b1, -1, 2, frozen, pointer, fill, freeze_cycle);
      expect_frozen(frozen);
      trig_reset_in_transfer(2, cycle >>> 1, cycle % 2 != 0 ? 0.3 : 0.75, pointer,
                             word_log[freeze_cycle % LOG_SIZE]);
    end

    // trig_rst_n just before a fab_clk edge while an access waits on the bridge
    reset_waiting_access(1'b0);
    reset_waiting_access(1'b1);

    // Every map entry that the bench has written
    foreach (map_known[index]) begin
      if (map_known[index]) begin
        check_map(index / 1024, index % 1024);
      end
    end
  endtask

  // RUNS
  // Each run has its own process, which keeps the generated code of the bench in pieces of moderate size.
  bit started;
  bit finished;

  function automatic void case_list(string name, output string names [$]);
    case (name)
      "clusters":   names = '{"clusters", "minimum"};
      "ties":       names = '{"ties"};
      "faces":      names = '{"faces_r230", "faces_r240"};
      "thresholds": names = '{"thresh0", "thresh40", "ratio0", "ratio255"};
      "review":     names = '{"review"};
      default:      names = '{};
    endcase
  endfunction

  initial begin
    string names [$];
    wait (started);
    case_list(test_name, names);
    if (names.size() != 0) begin
      foreach (names[index]) begin
        play_case(names[index]);
      end
      finished = 1;
    end else if (!(test_name inside {"workload", "patches", "ahb", "history", "rearm", "resets", "crossings"}))
    begin
      fail($sformatf("unknown test %s", test_name));
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      run_workload();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "patches") begin
      run_patches();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "ahb") begin
      run_ahb();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "history") begin
      run_history();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "rearm") begin
      run_rearm();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      run_resets();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "crossings") begin
      run_crossings();
      finished = 1;
    end
  end

  // MAIN
  initial begin
    read_settings();
    started = 0;
    finished = 0;
    counting = 0;
    errors = 0;
    trig_cycle = 0;
    trig_reset_edges = 0;
    trig_release_cycle = 0;
    last_run_hit = 0;
    run_possible = 0;
    word_checks = 0;
    words_checked = 0;
    matched_words = 0;
    predict = 0;
    foreach (expect_valid[slot]) begin
      expect_valid[slot] = 0;
    end
    foreach (map_known[index]) begin
      map_known[index] = 0;
    end
    reset_trigger_shadow();
    read_window_depth();
    hit_valid = 0;
    hit_chan = 0;

    // Both clocks run before the resets fall, so that the synchronizers and every flop with an asynchronous
    // reset see a falling reset edge even in a two-state simulation.
    trig_rst_n = 1;
    fab_rst_n = 1;
    #(4 * FAB_PERIOD + 0.7);
    trig_rst_n = 0;
    fab_rst_n = 0;
    $display("test %s, trig_clk %0.3f ns, fab_clk %0.1f ns from %0.2f ns", test_name, trig_period, FAB_PERIOD,
             fab_phase);

    // Power-on reset of both domains
    #(TRIG_RESET_CYCLES * trig_period + 1.0);
    @(posedge fab_clk);
    #1;
    fab_rst_n = 1;
    #(trig_period * 1.3);
    trig_rst_n = 1;
    wait_cycles(4);
    word_checks = 1;
    wait_trig_up();
    check_reset_values();

    started = 1;
    wait (finished);
    wait_cycles(LATENCY + window_depth + 8);
    finish_run();
  end

endmodule
