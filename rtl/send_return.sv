// Send completion return
module send_return
  import iser_pkg::*;
#(
  parameter int C_DEPTH = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 sweep_done,
  input  logic                 run,

  // send completions
  input  logic                 send_cpl_valid,
  output logic                 send_cpl_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]          send_cpl_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // C lane
  output logic                 c_valid,
  input  logic                 c_ready,
  output logic [CONN_BITS-1:0] c_conn,
  output logic [7:0]           c_slots,

  // events
  output logic                 drop_event
);

  localparam int COUNT_WIDTH = $clog2(C_DEPTH + 1);
  localparam int POINTER_BITS = $clog2(C_DEPTH);

  typedef struct packed {
    logic [CONN_BITS-1:0] conn;
    logic [7:0]           slots;
  } slot_return_t;

  logic rst_local;

  reset_pipe reset_stage (
    .clk(clk),
    .reset_in(rst),
    .reset_out(rst_local)
  );

  // intake
  logic         live_mode;
  logic         send_live;
  logic         send_drop;
  slot_return_t send_new;

  always_ff @(posedge clk) begin
    send_new.conn <= send_cpl_data[10:0];
    send_new.slots <= send_cpl_data[23:16];
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      send_live <= 1'b0;
      send_drop <= 1'b0;
    end else begin
      send_live <= send_cpl_valid && send_cpl_ready && live_mode;
      send_drop <= send_cpl_valid && send_cpl_ready && !live_mode;
    end
  end

  assign drop_event = send_drop;

  // C lane queue
  slot_return_t [C_DEPTH-1:0] queue;
  logic [POINTER_BITS-1:0]  write_pointer;
  logic [POINTER_BITS-1:0]  read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     pop;
  slot_return_t             head;

  assign c_valid = count != '0;
  assign pop = c_valid && c_ready;

  // gate each entry on its own write
  for (genvar entry = 0; entry < C_DEPTH; entry++) begin : gen_entry
    logic entry_clk;

    clock_gate entry_gate (
      .clk(clk),
      .enable(send_live && write_pointer == POINTER_BITS'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue[entry] <= send_new;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (send_live) begin
        write_pointer <= write_pointer == POINTER_BITS'(C_DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_BITS'(C_DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_WIDTH'(send_live) - COUNT_WIDTH'(pop);
    end
  end

  // Read the head through a mux of the entries alone. The pointer wraps at the last entry, so
  // its upper code never occurs; it selects the entry below, as the netlist of release 1.0 does.
  always_comb begin
    head = queue[0];
    for (int code = 1; code < 2 ** POINTER_BITS; code++) begin
      if (read_pointer == POINTER_BITS'(code)) begin
        head = queue[code < C_DEPTH ? code : code - (2 ** POINTER_BITS - C_DEPTH)];
      end
    end
  end

  assign c_conn = head.conn;
  assign c_slots = head.slots;

  // ready, counting the completion taken at this edge from the pins
  logic pin_accept;
  logic room;

  assign pin_accept = send_cpl_valid && send_cpl_ready && live_mode;
  assign room = count + COUNT_WIDTH'(send_live) + COUNT_WIDTH'(pin_accept) <= COUNT_WIDTH'(C_DEPTH - 1) + COUNT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    if (rst_local) begin
      send_cpl_ready <= 1'b0;
      live_mode <= 1'b0;
    end else begin
      send_cpl_ready <= sweep_done && (!run || room);
      live_mode <= run;
    end
  end

endmodule
