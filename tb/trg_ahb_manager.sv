`timescale 1ns / 1ps

module trg_ahb_manager
  import trg_tb_pkg::*;
(
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  int unsigned trig_cycle,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam int SLOTS = 256;
  localparam int STALL_LIMIT = 200;

  typedef struct {
    int       id;
    request_t bus;
  } entry_t;

  // RESULTS
  bit          done [SLOTS];
  bit          aborted [SLOTS];
  int          resp [SLOTS];
  bit   [31:0] rdata [SLOTS];
  int unsigned accept_cycle [SLOTS];
  int unsigned done_cycle [SLOTS];
  realtime     accept_time [SLOTS];

  int errors;
  int transfers;
  int longest_wait;
  int next_id;

  entry_t   queue [$];
  entry_t   address_phase;
  bit       address_valid;
  bit       showing_idle;
  entry_t   data_phase;
  bit       data_valid;
  bit       dut_phase;
  bit       other_ready;
  int       other_left;
  int       data_waits;
  bit       error_seen;
  bit       drive_write_data;
  bit       reset_settled;
  bit       armed;

  // Outputs are judged only once the first reset has acted.
  initial begin
    armed = 0;
    @(negedge fab_rst_n);
    armed = 1;
  end

  // A reset that falls on a rising edge is judged from the next edge on.
  always @(negedge fab_clk) begin
    reset_settled = !fab_rst_n;
  end

  assign hready = dut_phase ? hreadyout : other_ready;

  function automatic string describe(entry_t entry);
    return $sformatf("%0s of 0x%04h (size %0d, trans %0d)", entry.bus.write ? "write" : "read", entry.bus.address,
                     entry.bus.size, entry.bus.trans);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR ahb %0.1f ns: %s", $realtime, message);
  endfunction

  // REQUEST QUEUE
  function automatic int issue(request_t request);
    entry_t entry;
    entry.id = next_id;
    entry.bus = request;
    done[next_id % SLOTS] = 0;
    aborted[next_id % SLOTS] = 0;
    next_id++;
    queue.push_back(entry);
    return entry.id;
  endfunction

  task automatic wait_done(input int id);
    while (!done[id % SLOTS] && !aborted[id % SLOTS]) begin
      @(posedge fab_clk);
    end
  endtask

  task automatic wait_idle();
    while (queue.size() != 0 || address_valid || data_valid) begin
      @(posedge fab_clk);
    end
  endtask

  // COMPLETION CHECKS
  function automatic void complete(int response, bit [31:0] data);
    int slot;
    slot = data_phase.id % SLOTS;
    resp[slot] = response;
    rdata[slot] = data;
    done_cycle[slot] = trig_cycle;
    done[slot] = 1;
    transfers++;
    if (data_waits > longest_wait) begin
      longest_wait = data_waits;
    end

    if (data_phase.bus.outcome == OKAY && response != OKAY) begin
      fail($sformatf("%s ended with ERROR, expected OKAY", describe(data_phase)));
    end
    if (data_phase.bus.outcome == ERROR && response != ERROR) begin
      fail($sformatf("%s ended with OKAY, expected ERROR", describe(data_phase)));
    end
    if (data_waits < int'(data_phase.bus.min_wait) || data_waits > int'(data_phase.bus.max_wait)) begin
      fail($sformatf("%s took %0d wait states, expected %0d to %0d", describe(data_phase), data_waits,
                     data_phase.bus.min_wait, data_phase.bus.max_wait));
    end

    if ($isunknown(data)) begin
      fail($sformatf("%s returned HRDATA 0x%08h with unknown bits", describe(data_phase), data));
    end else if (response == ERROR || data_phase.bus.write) begin
      if (data != 0) begin
        fail($sformatf("%s returned HRDATA 0x%08h with %0s, expected 0", describe(data_phase), data,
                       response == ERROR ? "ERROR" : "a write"));
      end
    end else if (data_phase.bus.check && data != data_phase.bus.value_a && data != data_phase.bus.value_b) begin
      if (data_phase.bus.value_a == data_phase.bus.value_b) begin
        fail($sformatf("%s returned 0x%08h, expected 0x%08h", describe(data_phase), data, data_phase.bus.value_a));
      end else begin
        fail($sformatf("%s returned 0x%08h, expected 0x%08h or 0x%08h", describe(data_phase), data,
                       data_phase.bus.value_a, data_phase.bus.value_b));
      end
    end
  endfunction

  function automatic void abort_all();
    if (data_valid) begin
      aborted[data_phase.id % SLOTS] = 1;
    end
    if (address_valid) begin
      aborted[address_phase.id % SLOTS] = 1;
    end
    foreach (queue[index]) begin
      aborted[queue[index].id % SLOTS] = 1;
    end
    queue.delete();
    data_valid = 0;
    address_valid = 0;
    showing_idle = 0;
    dut_phase = 0;
    other_left = 0;
    drive_write_data = 0;
  endfunction

  // BUS ENGINE
  task automatic drive_idle();
    hsel = 1'($urandom);
    htrans = IDLE;
    haddr = 16'($urandom);
    hwrite = 1'($urandom);
    hsize = 3'($urandom);
  endtask

  initial begin
    errors = 0;
    transfers = 0;
    longest_wait = 0;
    next_id = 0;
    address_valid = 0;
    showing_idle = 0;
    data_valid = 0;
    dut_phase = 0;
    other_ready = 1;
    other_left = 0;
    data_waits = 0;
    error_seen = 0;
    drive_write_data = 0;
    reset_settled = 0;
    hsel = 0;
    htrans = IDLE;
    haddr = 0;
    hwrite = 0;
    hsize = 0;
    hwdata = 0;

    forever begin
      bit        bus_ready;
      bit        out_ready;
      bit        out_resp;
      bit [31:0] out_data;

      @(posedge fab_clk);
      if (!armed) begin
        continue;
      end
      bus_ready = hready;
      out_ready = hreadyout;
      out_resp = hresp;
      out_data = hrdata;
      if (fab_rst_n && $isunknown({out_ready, out_resp})) begin
        fail($sformatf("HREADYOUT %b HRESP %b unknown", out_ready, out_resp));
      end

      if (!fab_rst_n) begin
        if (reset_settled && (!out_ready || out_resp)) begin
          fail($sformatf("HREADYOUT %0b HRESP %0b while fab_rst_n is low", out_ready, out_resp));
        end
        abort_all();
      end else begin

        // Data phase
        if (data_valid && data_phase.bus.sel) begin
          if (!out_ready && !out_resp) begin
            if (error_seen) begin
              fail($sformatf("%s: ERROR first cycle followed by a wait state", describe(data_phase)));
            end
            data_waits++;
            if (data_waits == STALL_LIMIT) begin
              fail($sformatf("%s stalled for %0d cycles", describe(data_phase), STALL_LIMIT));
            end
          end else if (!out_ready && out_resp) begin
            if (error_seen) begin
              fail($sformatf("%s: ERROR first cycle lasted two cycles", describe(data_phase)));
            end
            error_seen = 1;
          end else if (out_resp) begin
            if (!error_seen) begin
              fail($sformatf("%s: one-cycle ERROR response", describe(data_phase)));
            end
            complete(ERROR, out_data);
            data_valid = 0;
          end else begin
            if (error_seen) begin
              fail($sformatf("%s: OKAY after the first ERROR cycle", describe(data_phase)));
            end
            complete(OKAY, out_data);
            data_valid = 0;
          end
        end else begin
          if (!out_ready || out_resp) begin
            fail($sformatf("HREADYOUT %0b HRESP %0b with no transfer in its data phase", out_ready, out_resp));
          end
          if (data_valid) begin
            if (other_left == 0) begin
              done[data_phase.id % SLOTS] = 1;
              done_cycle[data_phase.id % SLOTS] = trig_cycle;
              data_valid = 0;
            end else begin
              other_left--;
            end
          end
        end

        // Address phase
        if (bus_ready) begin
          dut_phase = hsel && htrans[1];
          drive_write_data = 0;
          if (address_valid && !showing_idle) begin
            data_phase = address_phase;
            data_valid = 1;
            data_waits = 0;
            error_seen = 0;
            other_left = address_phase.bus.other_wait;
            accept_cycle[address_phase.id % SLOTS] = trig_cycle;
            accept_time[address_phase.id % SLOTS] = $realtime;
            drive_write_data = address_phase.bus.write && address_phase.bus.trans[1];
            if (!address_phase.bus.trans[1]) begin
              done[address_phase.id % SLOTS] = 1;
              data_valid = 0;
            end
            address_valid = 0;
          end
        end
      end

      #2;

      if (drive_write_data) begin
        hwdata = data_phase.bus.data;
      end else begin
        hwdata = $urandom;
      end
      other_ready = !(data_valid && !data_phase.bus.sel && other_left > 0);

      if (address_valid && showing_idle) begin
        showing_idle = 0;
      end else if (!address_valid && fab_rst_n && queue.size() != 0) begin
        address_phase = queue.pop_front();
        address_valid = 1;
        showing_idle = address_phase.bus.idle_first && !hready;
      end

      if (address_valid && !showing_idle) begin
        hsel = address_phase.bus.sel;
        htrans = address_phase.bus.trans;
        haddr = address_phase.bus.address;
        hwrite = address_phase.bus.write;
        hsize = address_phase.bus.size;
      end else if (address_valid) begin
        drive_idle();
        hsel = 1;
      end else begin
        drive_idle();
      end
    end
  end

endmodule
