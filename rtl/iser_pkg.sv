// Scheduler parameters and field layouts
package iser_pkg;

  // sizes
  localparam int CONNECTIONS = 1024;
  localparam int BANKS = CONNECTIONS / 128;
  localparam int ATTR_MACROS = CONNECTIONS / 256;
  localparam int CONN_BITS = 11;
  localparam int CONN_INDEX_BITS = $clog2(CONNECTIONS);
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int WORD_BITS = 7;
  localparam int TASKS = 2048;
  localparam int TAG_BITS = 11;
  localparam int BUFFER_BANKS = 8;
  localparam int RING_NODE = 5;

  // fixed latencies in clk cycles
  localparam int D_LATENCY = 4;
  localparam int CHECK_LATENCY = 5;

  // state word fields
  localparam int CMDSN_LSB = 0;
  localparam int EXPCMDSN_LSB = 32;
  localparam int MAXCMDSN_LSB = 64;
  localparam int SLOTS_LSB = 96;
  localparam int PENDING_LSB = 108;
  localparam int CLASS_BIT = 120;
  localparam int COUNT_BITS = 12;
  localparam int COUNT_MAX = 4095;

  // ring access fields of the state word
  localparam logic [2:0] FIELD_CMDSN = 3'd0;
  localparam logic [2:0] FIELD_EXPCMDSN = 3'd1;
  localparam logic [2:0] FIELD_MAXCMDSN = 3'd2;
  localparam logic [2:0] FIELD_COUNTS = 3'd3;
  localparam logic [2:0] FIELD_CLASS = 3'd4;

  // buffer entry fields
  localparam int ENTRY_BASE_LSB = 0;
  localparam int ENTRY_LENGTH_LSB = 48;
  localparam int ENTRY_CONN_LSB = 80;
  localparam int ENTRY_READ_BIT = 91;
  localparam int ENTRY_WRITE_BIT = 92;
  localparam int ENTRY_KEY_LSB = 93;

  // verdict reasons
  localparam logic [2:0] REASON_ACCEPTED = 3'd0;
  localparam logic [2:0] REASON_NOT_VALID = 3'd1;
  localparam logic [2:0] REASON_KEY = 3'd2;
  localparam logic [2:0] REASON_CONNECTION = 3'd3;
  localparam logic [2:0] REASON_RIGHT = 3'd4;
  localparam logic [2:0] REASON_BOUNDS = 3'd5;

  // completion outcomes
  localparam logic [3:0] OUTCOME_OK = 4'd0;
  localparam logic [3:0] OUTCOME_NOT_ALLOCATED = 4'd1;
  localparam logic [3:0] OUTCOME_CONNECTION = 4'd2;
  localparam logic [3:0] OUTCOME_STAG = 4'd3;

  // ring registers
  localparam logic [19:0] REG_ID = 20'h00000;
  localparam logic [19:0] REG_CONTROL = 20'h00001;
  localparam logic [19:0] REG_ERROR_STATUS = 20'h00002;
  localparam logic [19:0] REG_REJECT_COUNT = 20'h00003;
  localparam logic [19:0] REG_SWEEP_STATUS = 20'h00004;
  localparam logic [3:0] REGION_STATE = 4'h1;
  localparam logic [3:0] REGION_ATTR = 4'h2;
  localparam logic [31:0] ID_VALUE = 32'h5C4E_0001;

  // error status bits
  localparam int ERROR_STALE = 0;
  localparam int ERROR_RETIRE = 1;
  localparam int ERROR_RING = 2;
  localparam int ERROR_OVERFLOW = 3;
  localparam int ERROR_DROPPED = 4;
  localparam int ERROR_STICKY_REJECT = 5;

  // serial number compares of RFC 1982, 32 bits: d = a - b read as a signed number; a is ahead
  // of b when d > 0 and behind it when d < 0. A difference of exactly 2^31 reads as negative
  // either way, so each number of such a pair is behind the other and neither is ahead.
  function automatic logic serial_gt(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return (difference != 32'd0) && !difference[31];
  endfunction

  function automatic logic serial_lt(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return difference[31];
  endfunction

  // Take a port's connection number modulo CONNECTIONS. The number is below 2,048, at most twice
  // CONNECTIONS, so one subtraction is enough. At a power of two only the low bits are kept.
  function automatic logic [CONN_INDEX_BITS-1:0] connection_index(input logic [CONN_BITS-1:0] conn);
    logic [CONN_BITS:0] lowered;
    lowered = {1'b0, conn} - (CONN_BITS + 1)'(CONNECTIONS);
    if (CONNECTIONS == 2 ** CONN_INDEX_BITS || lowered[CONN_BITS]) begin
      return CONN_INDEX_BITS'(conn);
    end
    return CONN_INDEX_BITS'(lowered);
  endfunction

endpackage
