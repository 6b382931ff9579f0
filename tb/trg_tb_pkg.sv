package trg_tb_pkg;

  // RESPONSES
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int EITHER = 2;

  // TRANSFER TYPES AND SIZES
  localparam bit [1:0] IDLE = 2'b00;
  localparam bit [1:0] BUSY = 2'b01;
  localparam bit [1:0] NONSEQ = 2'b10;
  localparam bit [1:0] SEQ = 2'b11;
  localparam bit [2:0] WORD = 3'b010;

  // One AHB transfer with the response it must get. A transfer with sel = 0 goes to another subordinate,
  // which inserts other_wait wait states.
  typedef struct packed {
    bit        sel;
    bit [1:0]  trans;
    bit [15:0] address;
    bit        write;
    bit [2:0]  size;
    bit [31:0] data;
    bit [1:0]  outcome;
    bit        check;          // compare read data with value_a or value_b
    bit [31:0] value_a;
    bit [31:0] value_b;
    bit [7:0]  min_wait;
    bit [7:0]  max_wait;
    bit [7:0]  other_wait;
    bit        idle_first;     // show IDLE first while the bus waits
  } request_t;

  function automatic request_t bus_request(bit sel, bit [1:0] trans, bit [15:0] address, bit write, bit [2:0] size,
                                           bit [31:0] data, int outcome, bit check, bit [31:0] value_a,
                                           bit [31:0] value_b, int min_wait, int max_wait, int other_wait,
                                           bit idle_first);
    request_t request;
    request.sel = sel;
    request.trans = trans;
    request.address = address;
    request.write = write;
    request.size = size;
    request.data = data;
    request.outcome = 2'(outcome);
    request.check = check;
    request.value_a = value_a;
    request.value_b = value_b;
    request.min_wait = 8'(min_wait);
    request.max_wait = 8'(max_wait);
    request.other_wait = 8'(other_wait);
    request.idle_first = idle_first;
    return request;
  endfunction

endpackage
