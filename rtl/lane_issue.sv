// Lane issue into the bank queues
module lane_issue
  import iser_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int CREDIT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 enable,

  // operations in
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [CONN_BITS-1:0] in_connection,
  input  logic [WIDTH-1:0]     in_payload,

  // queue entries freed by the banks
  input  logic [BANKS-1:0]     credit_return,

  // operation to the bank queues
  output logic                 issue_valid,
  output logic [BANK_BITS-1:0] issue_bank,
  output logic [WORD_BITS-1:0] issue_word,
  output logic [WIDTH-1:0]     issue_payload
);

  logic unit_rst;

  reset_pipe reset_stage (
    .clk(clk),
    .reset_in(rst),
    .reset_out(unit_rst)
  );

  // place the connection
  logic [BANK_BITS-1:0] in_bank;
  logic [WORD_BITS-1:0] in_word;

  assign in_bank = BANK_BITS'(in_connection % BANKS);
  assign in_word = WORD_BITS'(in_connection / BANKS);

  // head and skid registers
  logic                 main_valid;
  logic [BANK_BITS-1:0] main_bank;
  logic [WORD_BITS-1:0] main_word;
  logic [WIDTH-1:0]     main_payload;
  logic                 skid_valid;
  logic [BANK_BITS-1:0] skid_bank;
  logic [WORD_BITS-1:0] skid_word;
  logic [WIDTH-1:0]     skid_payload;

  // credits per bank queue
  logic [BANKS-1:0][CREDIT_BITS-1:0] credit;
  logic [BANKS-1:0]       credit_available;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      credit_available[bank] = credit[bank] != '0;
    end
  end

  // issue the head when its queue has room
  logic main_issue;
  logic main_free;
  logic accept;
  logic main_load;
  logic skid_load;
  logic main_valid_next;
  logic skid_valid_next;

  assign main_issue = main_valid & credit_available[main_bank];
  assign main_free = !main_valid | main_issue;
  assign accept = in_valid & in_ready;
  assign main_load = main_free & (skid_valid | accept);
  assign skid_load = accept & !main_free;
  assign main_valid_next = main_free ? (skid_valid | accept) : 1'b1;
  assign skid_valid_next = skid_valid ? !main_free : skid_load;

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
      issue_valid <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      in_ready <= !rst & enable & !skid_valid_next;
      issue_valid <= main_issue;
    end
  end

  logic main_clock;
  logic skid_clock;

  clock_gate main_gate (
    .clk(clk),
    .enable(main_load),
    .test_enable(scan_en),
    .gated_clk(main_clock)
  );

  clock_gate skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clock)
  );

  always_ff @(posedge main_clock) begin
    main_bank <= skid_valid ? skid_bank : in_bank;
    main_word <= skid_valid ? skid_word : in_word;
    main_payload <= skid_valid ? skid_payload : in_payload;
  end

  always_ff @(posedge skid_clock) begin
    skid_bank <= in_bank;
    skid_word <= in_word;
    skid_payload <= in_payload;
  end

  // Count credits with one gate per bank. The enable takes the head's bank without its credit
  // check, to keep the credit select off the clock gate.
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_credit
    logic credit_clock;

    clock_gate credit_gate (
      .clk(clk),
      .enable(unit_rst | (main_valid & (main_bank == BANK_BITS'(bank))) | credit_return[bank]),
      .test_enable(scan_en),
      .gated_clk(credit_clock)
    );

    always_ff @(posedge credit_clock) begin
      if (unit_rst) begin
        credit[bank] <= CREDIT_BITS'(DEPTH);
      end else begin
        credit[bank] <= credit[bank]
                      - CREDIT_BITS'(main_issue && (main_bank == BANK_BITS'(bank)))
                      + CREDIT_BITS'(credit_return[bank]);
      end
    end
  end

  // drive the queues from a register
  always_ff @(posedge clk) begin
    issue_bank <= main_bank;
    issue_word <= main_word;
    issue_payload <= main_payload;
  end

endmodule
