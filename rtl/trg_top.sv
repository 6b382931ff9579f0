// Regional topology trigger core: hit links to trigger word, with its AHB-Lite register port.
module trg_top
  import trg_pkg::*;
(
  input  logic        trig_clk,
  input  logic        trig_rst_n,
  input  logic [7:0]  hit_valid,
  input  logic [79:0] hit_chan,       // lane 2l+s is link l, slot s
  output logic [31:0] trig_word,
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  // fab_rst_n is the AHB-Lite bus reset, which the chip releases on a fab_clk edge, so the fabric flops
  // that a transfer reaches take it straight from the port and leave reset on the same edge as the
  // manager. It needs no test bypass, and scan shift and capture control it from the port.
  logic trig_reset_n;
  logic trig_reset_fab_n;   // trigger reset on fab_clk, asserts at once
  logic trig_down;

  trg_reset_sync u_trig_rst_sync (
    .clk      (trig_clk),
    .rst_n    (trig_rst_n),
    .test_mode(test_mode),
    .rst_out_n(trig_reset_n)
  );

  trg_reset_sync u_trig_rst_fab_sync (
    .clk      (fab_clk),
    .rst_n    (trig_rst_n),
    .test_mode(test_mode),
    .rst_out_n(trig_reset_fab_n)
  );

  // This synchronizer is left out of the fabric reset and samples on through it, as both clocks run
  // during a reset. A reset value would stand for two edges after the release and refuse the first
  // transfers to a trigger domain that is up.
  trg_sync u_trig_down_sync (
    .clk  (fab_clk),
    .rst_n(1'b1),
    .d    (!trig_reset_fab_n),
    .q    (trig_down)
  );

  // CONFIGURATION
  logic                         run;
  logic [WINDOW_W-1:0]          hot_threshold;
  logic [7:0]                   sph_ratio;
  logic [7:0]                   cluster_min;
  logic [WINDOW_W-1:0]          hit_min;
  logic [LINKS-1:0]             map_select;
  logic                         map_write;
  logic [CHAN_W-1:0]            map_chan;
  logic [CODE_W-1:0]            map_code;
  logic [LINKS-1:0][CODE_W-1:0] map_read_code;

  // LINK INPUT
  logic [LANES-1:0]        lane_valid;
  logic [LANES*CHAN_W-1:0] lane_chan;

  trg_link_in u_link_in (
    .trig_clk  (trig_clk),
    .trig_rst_n(trig_reset_n),
    .test_mode (test_mode),
    .run       (run),
    .hit_valid (hit_valid),
    .hit_chan  (hit_chan),
    .lane_valid(lane_valid),
    .lane_chan (lane_chan)
  );

  // MAP LOOKUP
  logic [LANES-1:0]        lookup_valid;
  logic [LANES*CODE_W-1:0] lookup_code;

  trg_map u_map0 (
    .trig_clk    (trig_clk),
    .trig_rst_n  (trig_reset_n),
    .lane_valid  (lane_valid[1:0]),
    .lane_chan   (lane_chan[2*CHAN_W-1:0]),
    .cfg_select  (map_select[0]),
    .cfg_write   (map_write),
    .cfg_chan    (map_chan),
    .cfg_code    (map_code),
    .lookup_valid(lookup_valid[1:0]),
    .lookup_code (lookup_code[2*CODE_W-1:0])
  );

  trg_map u_map1 (
    .trig_clk    (trig_clk),
    .trig_rst_n  (trig_reset_n),
    .lane_valid  (lane_valid[3:2]),
    .lane_chan   (lane_chan[4*CHAN_W-1:2*CHAN_W]),
    .cfg_select  (map_select[1]),
    .cfg_write   (map_write),
    .cfg_chan    (map_chan),
    .cfg_code    (map_code),
    .lookup_valid(lookup_valid[3:2]),
    .lookup_code (lookup_code[4*CODE_W-1:2*CODE_W])
  );

  trg_map u_map2 (
    .trig_clk    (trig_clk),
    .trig_rst_n  (trig_reset_n),
    .lane_valid  (lane_valid[5:4]),
    .lane_chan   (lane_chan[6*CHAN_W-1:4*CHAN_W]),
    .cfg_select  (map_select[2]),
    .cfg_write   (map_write),
    .cfg_chan    (map_chan),
    .cfg_code    (map_code),
    .lookup_valid(lookup_valid[5:4]),
    .lookup_code (lookup_code[6*CODE_W-1:4*CODE_W])
  );

  trg_map u_map3 (
    .trig_clk    (trig_clk),
    .trig_rst_n  (trig_reset_n),
    .lane_valid  (lane_valid[7:6]),
    .lane_chan   (lane_chan[8*CHAN_W-1:6*CHAN_W]),
    .cfg_select  (map_select[3]),
    .cfg_write   (map_write),
    .cfg_chan    (map_chan),
    .cfg_code    (map_code),
    .lookup_valid(lookup_valid[7:6]),
    .lookup_code (lookup_code[8*CODE_W-1:6*CODE_W])
  );

  // ROUTER
  logic [LANES-1:0]        patch_valid;
  logic [LANES*CODE_W-1:0] patch_code;

  trg_router u_router (
    .trig_clk    (trig_clk),
    .trig_rst_n  (trig_reset_n),
    .lookup_valid(lookup_valid),
    .lookup_code (lookup_code),
    .patch_valid (patch_valid),
    .patch_code  (patch_code)
  );

  // A configuration read of the map returns the slot 0 code of its link.
  for (genvar l = 0; l < LINKS; l++) begin : g_map_read
    assign map_read_code[l] = patch_code[2*l*CODE_W +: CODE_W];
  end

  // SECTORS
  logic [3:0][5:0]         report_seeds;
  logic [3:0][5:0]         report_hot;
  logic [3:0][FACE_W-1:0]  report_face;
  logic [3:0][RING_W-1:0]  ringh_out;
  logic [3:0][RING_W-1:0]  ringv_out;
  logic [3:0][POLAR_W-1:0] polar_out;
  logic [15:0]             partition_scan_in;
  logic [15:0]             partition_scan_out;

  // Ring and polar buses are straight wires: ringh pairs 0-1 and 2-3,
  // ringv pairs 1-2 and 3-0, polar pairs 0-2 and 1-3.
  trg_sector u_sector0 (
    .trig_clk     (trig_clk),
    .trig_rst_n   (trig_reset_n),
    .sector_id    (2'd0),
    .patch_valid  (patch_valid),
    .patch_code   (patch_code),
    .hot_threshold(hot_threshold),
    .report_seeds (report_seeds[0]),
    .report_hot   (report_hot[0]),
    .report_face  (report_face[0]),
    .ringh_out    (ringh_out[0]),
    .ringh_in     (ringh_out[1]),
    .ringv_out    (ringv_out[0]),
    .ringv_in     (ringv_out[3]),
    .polar_out    (polar_out[0]),
    .polar_in     (polar_out[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (partition_scan_in[3:0]),
    .scan_out     (partition_scan_out[3:0])
  );

  trg_sector u_sector1 (
    .trig_clk     (trig_clk),
    .trig_rst_n   (trig_reset_n),
    .sector_id    (2'd1),
    .patch_valid  (patch_valid),
    .patch_code   (patch_code),
    .hot_threshold(hot_threshold),
    .report_seeds (report_seeds[1]),
    .report_hot   (report_hot[1]),
    .report_face  (report_face[1]),
    .ringh_out    (ringh_out[1]),
    .ringh_in     (ringh_out[0]),
    .ringv_out    (ringv_out[1]),
    .ringv_in     (ringv_out[2]),
    .polar_out    (polar_out[1]),
    .polar_in     (polar_out[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (partition_scan_in[7:4]),
    .scan_out     (partition_scan_out[7:4])
  );

  trg_sector u_sector2 (
    .trig_clk     (trig_clk),
    .trig_rst_n   (trig_reset_n),
    .sector_id    (2'd2),
    .patch_valid  (patch_valid),
    .patch_code   (patch_code),
    .hot_threshold(hot_threshold),
    .report_seeds (report_seeds[2]),
    .report_hot   (report_hot[2]),
    .report_face  (report_face[2]),
    .ringh_out    (ringh_out[2]),
    .ringh_in     (ringh_out[3]),
    .ringv_out    (ringv_out[2]),
    .ringv_in     (ringv_out[1]),
    .polar_out    (polar_out[2]),
    .polar_in     (polar_out[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (partition_scan_in[11:8]),
    .scan_out     (partition_scan_out[11:8])
  );

  trg_sector u_sector3 (
    .trig_clk     (trig_clk),
    .trig_rst_n   (trig_reset_n),
    .sector_id    (2'd3),
    .patch_valid  (patch_valid),
    .patch_code   (patch_code),
    .hot_threshold(hot_threshold),
    .report_seeds (report_seeds[3]),
    .report_hot   (report_hot[3]),
    .report_face  (report_face[3]),
    .ringh_out    (ringh_out[3]),
    .ringh_in     (ringh_out[2]),
    .ringv_out    (ringv_out[3]),
    .ringv_in     (ringv_out[0]),
    .polar_out    (polar_out[3]),
    .polar_in     (polar_out[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (partition_scan_in[15:12]),
    .scan_out     (partition_scan_out[15:12])
  );

  // DECISION
  logic [31:0] word;

  trg_decide u_decide (
    .trig_clk    (trig_clk),
    .trig_rst_n  (trig_reset_n),
    .report_seeds(report_seeds),
    .report_hot  (report_hot),
    .report_face (report_face),
    .sph_ratio   (sph_ratio),
    .cluster_min (cluster_min),
    .hit_min     (hit_min),
    .word        (word),
    .trig_word   (trig_word)
  );

  // HISTORY
  logic        rearm;
  logic        frozen;
  logic [9:0]  hist_ptr;
  logic [10:0] hist_fill;
  logic        history_read;
  logic [9:0]  history_address;
  logic        history_capture;
  logic [31:0] history_data;
  logic        frozen_sync;

  trg_history u_history (
    .trig_clk    (trig_clk),
    .trig_rst_n  (trig_reset_n),
    .test_mode   (test_mode),
    .word        (word),
    .rearm       (rearm),
    .frozen      (frozen),
    .hist_ptr    (hist_ptr),
    .hist_fill   (hist_fill),
    .fab_clk     (fab_clk),
    .fab_rst_n   (fab_rst_n),
    .read_enable (history_read),
    .read_address(history_address),
    .read_capture(history_capture),
    .read_data   (history_data),
    .frozen_sync (frozen_sync)
  );

  // AHB-LITE SUBORDINATE
  logic        load_address;
  logic [12:0] bridge_address;
  logic        bridge_write;
  logic        start;
  logic [7:0]  bridge_write_data;
  logic        finish;
  logic        req;
  logic        ack_seen;
  logic [10:0] response_data;
  logic        response_error;
  logic [12:0] held_address;
  logic        held_write;
  logic [7:0]  held_write_data;

  trg_ahb u_ahb (
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_rst_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .trig_down        (trig_down),
    .frozen_sync      (frozen_sync),
    .load_address     (load_address),
    .bridge_address   (bridge_address),
    .bridge_write     (bridge_write),
    .start            (start),
    .bridge_write_data(bridge_write_data),
    .finish           (finish),
    .held_address     (held_address),
    .held_write       (held_write),
    .req              (req),
    .ack_seen         (ack_seen),
    .response_data    (response_data),
    .response_error   (response_error),
    .history_read     (history_read),
    .history_address  (history_address),
    .history_capture  (history_capture),
    .history_data     (history_data)
  );

  // CONFIGURATION CROSSING
  logic        cfg_access;
  logic        cfg_done;
  logic [10:0] cfg_read_data;
  logic        cfg_error;

  trg_cfg_bridge u_cfg_bridge (
    .test_mode     (test_mode),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .load_address  (load_address),
    .address_in    (bridge_address),
    .write_in      (bridge_write),
    .start         (start),
    .write_data_in (bridge_write_data),
    .finish        (finish),
    .req           (req),
    .ack_seen      (ack_seen),
    .response_data (response_data),
    .response_error(response_error),
    .trig_clk      (trig_clk),
    .trig_rst_n    (trig_reset_n),
    .access        (cfg_access),
    .address       (held_address),
    .write         (held_write),
    .write_data    (held_write_data),
    .done          (cfg_done),
    .read_data     (cfg_read_data),
    .error         (cfg_error)
  );

  // TRIGGER-DOMAIN REGISTERS
  trg_cfg u_cfg (
    .trig_clk     (trig_clk),
    .trig_rst_n   (trig_reset_n),
    .test_mode    (test_mode),
    .access       (cfg_access),
    .address      (held_address),
    .write        (held_write),
    .write_data   (held_write_data),
    .done         (cfg_done),
    .read_data    (cfg_read_data),
    .error        (cfg_error),
    .map_select   (map_select),
    .map_write    (map_write),
    .map_chan     (map_chan),
    .map_code     (map_code),
    .map_read_code(map_read_code),
    .rearm        (rearm),
    .frozen       (frozen),
    .hist_ptr     (hist_ptr),
    .hist_fill    (hist_fill),
    .run          (run),
    .hot_threshold(hot_threshold),
    .sph_ratio    (sph_ratio),
    .cluster_min  (cluster_min),
    .hit_min      (hit_min)
  );

  // SCAN
  // Partition chain 4s+c joins top chain (7 (4s+c)) / 16, in ascending order.
  // The fabric chain and the top flops of each chain are stitched by the flow.
  for (genvar i = 0; i < 16; i++) begin : g_partition_chain
    localparam int CHAIN = (i * 7) / 16;

    if (i == 0 || ((i - 1) * 7) / 16 != CHAIN) begin : g_head
      assign partition_scan_in[i] = scan_in[CHAIN];
    end else begin : g_link
      assign partition_scan_in[i] = partition_scan_out[i-1];
    end

    if (i == 15 || ((i + 1) * 7) / 16 != CHAIN) begin : g_tail
      assign scan_out[CHAIN] = partition_scan_out[i];
    end
  end

  assign scan_out[7] = 1'b0;

endmodule
