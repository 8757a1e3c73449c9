// State sweep after reset
module sweep_control
  import iser_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  output logic                 sweep_valid,
  output logic [WORD_BITS-1:0] sweep_address,
  output logic                 sweep_done
);

  logic unit_rst;

  reset_pipe reset_stage (
    .clk(clk),
    .reset_in(rst),
    .reset_out(unit_rst)
  );

  // step through every word once, then stop the clock of the sweep registers
  logic sweep_clock;

  clock_gate sweep_gate (
    .clk(clk),
    .enable(unit_rst | sweep_valid),
    .test_enable(scan_en),
    .gated_clk(sweep_clock)
  );

  always_ff @(posedge sweep_clock) begin
    if (unit_rst) begin
      sweep_valid <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_valid) begin
      sweep_address <= sweep_address + 1'b1;
      if (sweep_address == {WORD_BITS{1'b1}}) begin
        sweep_valid <= 1'b0;
      end
    end
  end

  // The tiles see the sweep one cycle late, so the end is reported one cycle late too
  always_ff @(posedge clk) begin
    if (unit_rst) begin
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= !sweep_valid;
    end
  end

endmodule
