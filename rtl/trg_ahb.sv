// AHB-Lite subordinate of the fabric: address decode, responses and status.
module trg_ahb (
  input  logic        fab_clk,
  input  logic        fab_rst_n,

  // AHB-Lite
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

  // trigger domain as seen from the fabric
  input  logic        trig_down,
  input  logic        frozen_sync,

  // bridge
  output logic        load_address,
  output logic [12:0] bridge_address,
  output logic        bridge_write,
  output logic        start,
  output logic [7:0]  bridge_write_data,
  output logic        finish,
  input  logic [12:0] held_address,
  input  logic        held_write,
  input  logic        req,
  input  logic        ack_seen,
  input  logic [10:0] response_data,
  input  logic        response_error,

  // history read port
  output logic        history_read,
  output logic [9:0]  history_address,
  output logic        history_capture,
  input  logic [31:0] history_data
);

  localparam logic [12:0] HIST_CTRL = 13'h0005;   // word index of 0x0014

  typedef enum logic [3:0] {
    IDLE,
    STATUS,
    HISTORY_WAIT,
    HISTORY_DONE,
    BRIDGE_START,
    BRIDGE_WAIT,
    BRIDGE_DONE,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;
  state_t state_next;
  logic   rearm_pending;
  logic   frozen_view;

  // ADDRESS PHASE DECODE
  logic ready;
  logic accept;
  logic word_access;
  logic register_space;
  logic read_only_register;
  logic map_space;
  logic status_space;
  logic history_space;
  logic bridge_access;
  logic status_read;

  assign ready = (state == IDLE) || (state == STATUS) || (state == HISTORY_DONE)
              || (state == BRIDGE_DONE) || (state == ERROR_LAST);
  assign accept = ready && ahb_hready && ahb_hsel && ahb_htrans[1];

  assign word_access = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00);
  assign register_space = (ahb_haddr[15:5] == '0);
  assign read_only_register = (ahb_haddr[4:3] == 2'b11);
  assign map_space = (ahb_haddr[15:14] == 2'b01);
  assign status_space = (ahb_haddr[15:2] == 14'h0010);
  assign history_space = (ahb_haddr[15:12] == 4'h8);

  assign bridge_access = word_access && (map_space || (register_space && !(ahb_hwrite && read_only_register)));
  assign status_read = word_access && status_space && !ahb_hwrite;

  // The history SRAM takes its address in the address phase, and its data
  // are captured after one wait state.
  assign history_read = accept && word_access && history_space && !ahb_hwrite && frozen_view && !trig_down;
  assign history_address = ahb_haddr[11:2];
  assign history_capture = (state == HISTORY_WAIT);

  // BRIDGE CONTROL
  logic bridge_idle;

  assign bridge_idle = !req && !ack_seen;
  assign load_address = accept && bridge_access;
  assign bridge_address = ahb_haddr[14:2];
  assign bridge_write = ahb_hwrite;
  assign bridge_write_data = ahb_hwdata[7:0];
  assign start = (state == BRIDGE_START) && !trig_down && bridge_idle;
  assign finish = (state == BRIDGE_WAIT) && (trig_down || ack_seen);

  // FROZEN VIEW
  // A re-arm masks the frozen flag until its handshake is idle again, so the
  // flag seen next always belongs to the history after the re-arm.
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      rearm_pending <= 1'b0;
    end else if (start && held_write && (held_address == HIST_CTRL) && ahb_hwdata[0]) begin
      rearm_pending <= 1'b1;
    end else if (bridge_idle) begin
      rearm_pending <= 1'b0;
    end
  end

  assign frozen_view = frozen_sync && !rearm_pending;

  // TRANSFER STATE
  always_comb begin
    state_next = state;
    case (state)
      HISTORY_WAIT: begin
        if (trig_down) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = HISTORY_DONE;
        end
      end
      BRIDGE_START: begin
        if (trig_down) begin
          state_next = ERROR_FIRST;
        end else if (bridge_idle) begin
          state_next = BRIDGE_WAIT;
        end
      end
      BRIDGE_WAIT: begin
        if (trig_down || (ack_seen && response_error)) begin
          state_next = ERROR_FIRST;
        end else if (ack_seen) begin
          state_next = BRIDGE_DONE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      default: begin
        if (!accept) begin
          state_next = IDLE;
        end else if (bridge_access && !trig_down) begin
          state_next = BRIDGE_START;
        end else if (status_read) begin
          state_next = STATUS;
        end else if (history_read) begin
          state_next = HISTORY_WAIT;
        end else begin
          state_next = ERROR_FIRST;
        end
      end
    endcase
  end

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // BRIDGE READ DATA
  // The trigger-domain response is copied into a fabric register before it
  // drives HRDATA, so the crossing ends at a register and not at the port.
  logic [10:0] bridge_read_data;

  always_ff @(posedge fab_clk) begin
    if (state_next == BRIDGE_DONE) begin
      bridge_read_data <= response_data;
    end
  end

  // RESPONSE
  assign ahb_hreadyout = ready;
  assign ahb_hresp = (state == ERROR_FIRST) || (state == ERROR_LAST);

  always_comb begin
    case (state)
      STATUS:       ahb_hrdata = {30'd0, trig_down, frozen_view};
      HISTORY_DONE: ahb_hrdata = history_data;
      BRIDGE_DONE:  ahb_hrdata = held_write ? '0 : 32'(bridge_read_data);
      default:      ahb_hrdata = '0;
    endcase
  end

endmodule
