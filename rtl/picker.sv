// Central two-class fetch picker
module picker
  import iser_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,
  input  logic                                  run,

  // winners offered by the tiles
  input  logic [BANKS-1:0][1:0]                 winner_valid,
  input  logic [BANKS-1:0][1:0][WORD_BITS-1:0]  winner_index,

  // grant to the tiles
  output logic                                  grant_valid,
  output logic [BANK_BITS-1:0]                  grant_bank,
  output logic                                  grant_class,
  output logic [WORD_BITS-1:0]                  grant_index,

  // fetch requests
  output logic                                  fetch_valid,
  input  logic                                  fetch_ready,
  output logic [31:0]                           fetch_data
);

  logic unit_rst;

  reset_pipe reset_stage (
    .clk(clk),
    .reset_in(rst),
    .reset_out(unit_rst)
  );

  // round robin over the tiles for each class
  logic [BANK_BITS-1:0] pointer [2];
  logic [1:0]           class_found;
  logic [BANK_BITS-1:0] class_bank [2];

  for (genvar class_index = 0; class_index < 2; class_index++) begin : gen_class
    logic [BANKS-1:0] candidates;

    always_comb begin
      for (int bank = 0; bank < BANKS; bank++) begin
        candidates[bank] = winner_valid[bank][class_index];
      end
    end

    // take the first tile after the pointer, else the first at or before it
    always_comb begin
      class_found[class_index] = |candidates;
      class_bank[class_index] = '0;
      for (int bank = BANKS - 1; bank >= 0; bank--) begin
        if (candidates[bank]) begin
          class_bank[class_index] = BANK_BITS'(bank);
        end
      end
      for (int bank = BANKS - 1; bank >= 0; bank--) begin
        if (candidates[bank] && (BANK_BITS'(bank) > pointer[class_index])) begin
          class_bank[class_index] = BANK_BITS'(bank);
        end
      end
    end
  end

  // alternate the classes while both are offered
  logic                 last_class;
  logic                 pick;
  logic                 pick_class;
  logic [BANK_BITS-1:0] pick_bank;
  logic [WORD_BITS-1:0] pick_index;
  logic [CONN_BITS-1:0] pick_connection;

  assign pick = run & !fetch_valid & (|class_found);
  assign pick_class = (&class_found) ? !last_class : class_found[1];
  assign pick_bank = class_bank[pick_class];
  assign pick_index = winner_index[pick_bank][pick_class];
  assign pick_connection = CONN_BITS'(pick_index * BANKS + pick_bank);

  // record the pick
  always_ff @(posedge clk) begin
    if (unit_rst) begin
      grant_valid <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      grant_valid <= pick;
      if (pick) begin
        fetch_valid <= 1'b1;
      end else if (fetch_ready) begin
        fetch_valid <= 1'b0;
      end
    end
  end

  // keep the pointers, the class and the request of the last pick
  logic pick_clock;

  clock_gate pick_gate (
    .clk(clk),
    .enable(unit_rst | pick),
    .test_enable(scan_en),
    .gated_clk(pick_clock)
  );

  always_ff @(posedge pick_clock) begin
    if (unit_rst) begin
      pointer[0] <= BANK_BITS'(BANKS - 1);
      pointer[1] <= BANK_BITS'(BANKS - 1);
      last_class <= 1'b1;
    end else if (pick) begin
      pointer[pick_class] <= pick_bank;
      last_class <= pick_class;
    end
  end

  always_ff @(posedge clk) begin
    grant_bank <= pick_bank;
    grant_class <= pick_class;
    grant_index <= pick_index;
  end

  // hold the request until it is taken
  logic [CONN_BITS-1:0] fetch_connection;

  always_ff @(posedge pick_clock) begin
    if (pick) begin
      fetch_connection <= pick_connection;
    end
  end

  assign fetch_data = 32'(fetch_connection);

endmodule
