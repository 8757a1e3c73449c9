// Connection attribute table
module attr_table
  import iser_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // dispatch reads
  input  logic                 read_valid,
  input  logic [CONN_BITS-1:0] read_conn,
  output logic                 read_done,
  output logic [31:0]          read_data,

  // ring accesses
  input  logic                 a_access_valid,
  output logic                 a_access_ready,
  input  logic                 a_access_write,
  input  logic [CONN_BITS-1:0] a_access_conn,
  input  logic [31:0]          a_access_wdata,
  output logic                 a_access_done,
  output logic [31:0]          a_access_rdata
);

  localparam int SELECT_BITS = $clog2(ATTR_MACROS);

  logic rst_local;

  reset_pipe reset_stage (
    .clk(clk),
    .reset_in(rst),
    .reset_out(rst_local)
  );

  // hold one ring access until a cycle without a dispatch read
  logic                   ring_busy;
  logic                   ring_waiting;
  logic                   ring_write;
  logic [SELECT_BITS-1:0] ring_select;
  logic [7:0]             ring_word;
  logic [31:0]            ring_wdata;
  logic                   ring_accept;
  logic                   ring_issue;
  logic                   access_clk;

  assign a_access_ready = !ring_busy && !rst_local;
  assign ring_accept = a_access_valid && a_access_ready;
  assign ring_issue = ring_waiting && !read_valid;

  // gate the held access on every change of its state, the reset included
  clock_gate ring_gate (
    .clk(clk),
    .enable(rst_local || ring_accept || ring_issue || a_access_done),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (rst_local) begin
      ring_busy <= 1'b0;
      ring_waiting <= 1'b0;
    end else begin
      if (ring_accept) begin
        ring_busy <= 1'b1;
      end else if (a_access_done) begin
        ring_busy <= 1'b0;
      end
      if (ring_accept) begin
        ring_waiting <= 1'b1;
      end else if (ring_issue) begin
        ring_waiting <= 1'b0;
      end
    end
  end

  // A number at or above CONNECTIONS needs no reduction before it is placed. The macros hold
  // exactly CONNECTIONS words, 256 in each, so the remainder names the macro of the reduced number
  // and the word wraps in its 8 bits.
  always_ff @(posedge access_clk) begin
    if (ring_accept) begin
      ring_write <= a_access_write;
      ring_select <= SELECT_BITS'(a_access_conn % ATTR_MACROS);
      ring_word <= 8'(a_access_conn / ATTR_MACROS);
      ring_wdata <= a_access_wdata;
    end
  end

  // macro inputs, dispatch first
  logic [SELECT_BITS-1:0] dispatch_select;
  logic [7:0]             dispatch_word;
  logic [SELECT_BITS-1:0] access_select;
  logic [7:0]             access_word;
  logic [ATTR_MACROS-1:0] macro_enable;
  logic                   macro_write;
  logic [7:0]             macro_address;
  logic [SELECT_BITS-1:0] macro_select;
  logic                   slot_dispatch;
  logic                   slot_ring;

  // place the dispatch connection ahead of the select
  assign dispatch_select = SELECT_BITS'(read_conn % ATTR_MACROS);
  assign dispatch_word = 8'(read_conn / ATTR_MACROS);
  assign access_select = read_valid ? dispatch_select : ring_select;
  assign access_word = read_valid ? dispatch_word : ring_word;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      macro_enable <= '0;
      macro_write <= 1'b0;
      slot_dispatch <= 1'b0;
      slot_ring <= 1'b0;
    end else begin
      macro_enable <= (read_valid || ring_issue) ? ATTR_MACROS'(1) << access_select : '0;
      macro_write <= !read_valid && ring_issue && ring_write;
      slot_dispatch <= read_valid;
      slot_ring <= ring_issue;
    end
  end

  always_ff @(posedge clk) begin
    macro_address <= access_word;
    macro_select <= access_select;
  end

  // attribute macros
  logic [31:0] macro_data [ATTR_MACROS];

  for (genvar index = 0; index < ATTR_MACROS; index++) begin : gen_macro
    sram_256x32 macro (
      .clk(clk),
      .enable(macro_enable[index]),
      .write_enable(macro_write),
      .address(macro_address),
      .write_data(ring_wdata),
      .read_data(macro_data[index])
    );
  end

  // read stage
  logic                   read_dispatch;
  logic                   read_ring;
  logic                   read_write;
  logic [SELECT_BITS-1:0] read_select;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      read_dispatch <= 1'b0;
      read_ring <= 1'b0;
    end else begin
      read_dispatch <= slot_dispatch;
      read_ring <= slot_ring;
    end
  end

  always_ff @(posedge clk) begin
    read_write <= macro_write;
    read_select <= macro_select;
  end

  // register the selected word
  always_ff @(posedge clk) begin
    if (rst_local) begin
      read_done <= 1'b0;
      a_access_done <= 1'b0;
    end else begin
      read_done <= read_dispatch;
      a_access_done <= read_ring;
    end
  end

  logic read_clk;

  clock_gate read_gate (
    .clk(clk),
    .enable(read_dispatch || read_ring),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_write ? 32'd0 : macro_data[read_select];
  end

  assign a_access_rdata = read_data;

endmodule
