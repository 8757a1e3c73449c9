// Doorbell port register
module doorbell_intake
  import iser_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 enable,

  // doorbell port
  input  logic                 doorbell_valid,
  output logic                 doorbell_ready,
  input  logic [31:0]          doorbell_data,

  // toward the host lane
  output logic                 out_valid,
  output logic [CONN_BITS-1:0] out_connection,
  output logic [7:0]           out_count,
  input  logic                 out_take
);

  logic unit_rst;

  reset_pipe reset_stage (
    .clk(clk),
    .reset_in(rst),
    .reset_out(unit_rst)
  );

  // port register and skid register
  logic                 skid_valid;
  logic [CONN_BITS-1:0] skid_connection;
  logic [7:0]           skid_count;
  logic                 accept;
  logic                 main_free;
  logic                 skid_valid_next;

  assign accept = doorbell_valid & doorbell_ready;
  assign main_free = !out_valid | out_take;
  assign skid_valid_next = skid_valid ? !main_free : (accept & !main_free);

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      doorbell_ready <= 1'b0;
    end else begin
      out_valid <= !main_free | skid_valid | accept;
      skid_valid <= skid_valid_next;
      doorbell_ready <= !rst & enable & !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      out_connection <= skid_valid ? skid_connection : doorbell_data[CONN_BITS-1:0];
      out_count <= skid_valid ? skid_count : doorbell_data[23:16];
    end
  end

  // Gate the skid register while the port register is held. The enable leaves out the valid pin,
  // to keep the port's input delay off the clock gate.
  logic skid_clock;

  clock_gate skid_gate (
    .clk(clk),
    .enable(doorbell_ready & !main_free),
    .test_enable(scan_en),
    .gated_clk(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    if (accept & !main_free) begin
      skid_connection <= doorbell_data[CONN_BITS-1:0];
      skid_count <= doorbell_data[23:16];
    end
  end

endmodule
