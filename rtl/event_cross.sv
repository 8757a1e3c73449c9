// Core events to the ring domain
module event_cross
  import iser_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       stale_event,
  input  logic       retire_fail_event,
  input  logic       reject_event,
  input  logic       dropped_event,
  input  logic       overflow_event,
  output logic       event_request,
  output logic [7:0] event_count,
  output logic [4:0] event_bits,
  input  logic       event_acknowledge
);

  localparam int SYNC_STAGES = 3;

  logic       unit_rst;
  logic       stale_seen;
  logic       retire_fail_seen;
  logic       reject_seen;
  logic       dropped_seen;
  logic       overflow_seen;
  logic [7:0] reject_total;
  logic [4:0] error_total;
  logic       acknowledge_seen;
  logic [4:0] incoming;
  logic [7:0] reject_base;
  logic [4:0] error_base;
  logic       collected;
  logic       arriving;
  logic       send;

  // register the unit resets
  reset_pipe reset_stage (
    .clk(clk),
    .reset_in(rst),
    .reset_out(unit_rst)
  );

  // register the event pulses
  always_ff @(posedge clk) begin
    if (unit_rst) begin
      stale_seen <= 1'b0;
      retire_fail_seen <= 1'b0;
      reject_seen <= 1'b0;
      dropped_seen <= 1'b0;
      overflow_seen <= 1'b0;
    end else begin
      stale_seen <= stale_event;
      retire_fail_seen <= retire_fail_event;
      reject_seen <= reject_event;
      dropped_seen <= dropped_event;
      overflow_seen <= overflow_event;
    end
  end

  always_comb begin
    incoming = 5'd0;
    incoming[ERROR_STALE] = stale_seen;
    incoming[ERROR_RETIRE] = retire_fail_seen;
    incoming[ERROR_OVERFLOW] = overflow_seen;
    incoming[ERROR_DROPPED] = dropped_seen;
  end

  sync_cell #(.STAGES(SYNC_STAGES)) u_acknowledge_sync (
    .clk(clk),
    .data_in(event_acknowledge),
    .data_out(acknowledge_seen)
  );

  // send when the handshake is idle and something has been collected
  assign collected = reject_total != 8'd0 || error_total != 5'd0;
  assign arriving = reject_seen || incoming != 5'd0;
  assign send = !event_request && !acknowledge_seen && collected;
  assign reject_base = send ? 8'd0 : reject_total;
  assign error_base = send ? 5'd0 : error_total;

  // Collect rejects, holding at 255 until sent. The totals change only while an event arrives
  // or something is collected, and at the reset.
  logic total_clock;

  clock_gate total_gate (
    .clk(clk),
    .enable(unit_rst | arriving | collected),
    .test_enable(scan_en),
    .gated_clk(total_clock)
  );

  always_ff @(posedge total_clock) begin
    if (unit_rst) begin
      reject_total <= 8'd0;
      error_total <= 5'd0;
    end else begin
      if (reject_base != 8'hff) begin
        reject_total <= reject_base + {7'd0, reject_seen};
      end else begin
        reject_total <= reject_base;
      end
      error_total <= error_base | incoming;
    end
  end

  // run the four-phase request
  always_ff @(posedge clk) begin
    if (unit_rst) begin
      event_request <= 1'b0;
    end else if (send) begin
      event_request <= 1'b1;
    end else if (acknowledge_seen) begin
      event_request <= 1'b0;
    end
  end

  // hold the message
  // These registers take no reset, because the ring half may be sampling them while this half is reset.
  logic message_clock;

  clock_gate message_gate (
    .clk(clk),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(message_clock)
  );

  always_ff @(posedge message_clock) begin
    if (send) begin
      event_count <= reject_total;
      event_bits <= error_total;
    end
  end

endmodule
