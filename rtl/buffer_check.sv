// Buffer check and verdict
module buffer_check
  import iser_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          sweep_done,

  // checks and verdicts
  input  logic                          check_valid,
  output logic                          check_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]                  check_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          verdict_valid,
  output logic [15:0]                   verdict_data,

  // buffer bank slot
  output logic [BUFFER_BANKS-1:0]       bank_check_valid,
  output logic [7:0]                    bank_check_word,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BUFFER_BANKS*128-1:0]   bank_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [BUFFER_BANKS-1:0]       bank_entry_valid,
  input  logic [BUFFER_BANKS-1:0]       bank_starved,

  // events
  output logic                          reject_event
);

  logic rst_local;

  reset_pipe reset_stage (
    .clk(clk),
    .reset_in(rst),
    .reset_out(rst_local)
  );

  // check intake
  logic                 taken;
  logic [31:0]          check_stag;
  logic [47:0]          check_address;
  logic [31:0]          check_length;
  logic [CONN_BITS-1:0] check_conn;
  logic                 check_access;
  logic [BUFFER_BANKS-1:0] check_bank;

  // decode the bank at the pin so that each bank sees one register
  always_ff @(posedge clk) begin
    check_bank <= BUFFER_BANKS'(1) << check_data[10:8];
    check_stag <= check_data[31:0];
    check_address <= check_data[79:32];
    check_length <= check_data[111:80];
    check_conn <= check_data[122:112];
    check_access <= check_data[127];
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      taken <= 1'b0;
    end else begin
      taken <= check_valid && check_ready;
    end
  end

  // A check that is taken blocks the bank slot of the next cycle. Holding ready low for one
  // cycle frees every bank's next slot, so a starved queue entry is served without delaying any
  // verdict. No second hole is asked for while one is already on its way.
  always_ff @(posedge clk) begin
    if (rst_local) begin
      check_ready <= 1'b0;
    end else begin
      check_ready <= sweep_done && !(check_ready && |bank_starved);
    end
  end

  assign bank_check_valid = taken ? check_bank : '0;
  assign bank_check_word = check_stag[18:11];

  // stage 1: macro address registered in the bank
  logic                       valid_1;
  logic [7:0]                 key_1;
  logic                       high_clear_1;
  logic [TAG_BITS-1:0]        tag_1;
  logic [2:0]                 bank_1;
  logic [47:0]                address_1;
  logic [31:0]                length_1;
  logic [CONN_INDEX_BITS-1:0] conn_1;
  logic                       access_1;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= taken;
    end
  end

  always_ff @(posedge clk) begin
    key_1 <= check_stag[7:0];
    high_clear_1 <= check_stag[31:19] == 13'd0;
    tag_1 <= check_stag[18:8];
    bank_1 <= check_stag[10:8];
    address_1 <= check_address;
    length_1 <= check_length;
    conn_1 <= connection_index(check_conn);
    access_1 <= check_access;
  end

  // stage 2: macro read; form the end of the access
  logic                       valid_2;
  logic [7:0]                 key_2;
  logic                       high_clear_2;
  logic [TAG_BITS-1:0]        tag_2;
  logic [2:0]                 bank_2;
  logic [47:0]                address_2;
  logic [48:0]                end_2;
  logic [CONN_INDEX_BITS-1:0] conn_2;
  logic                       access_2;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    key_2 <= key_1;
    high_clear_2 <= high_clear_1;
    tag_2 <= tag_1;
    bank_2 <= bank_1;
    address_2 <= address_1;
    end_2 <= {1'b0, address_1} + {17'd0, length_1};
    conn_2 <= conn_1;
    access_2 <= access_1;
  end

  // stage 3: entry of the check's bank, small compares
  logic [127:0]         entry;
  logic                 entry_valid;
  logic                 valid_3;
  logic                 task_valid_3;
  logic                 key_ok_3;
  logic                 conn_ok_3;
  logic                 right_ok_3;
  logic [TAG_BITS-1:0]  tag_3;
  logic [47:0]          address_3;
  logic [48:0]          end_3;
  logic [47:0]          base_3;
  logic [31:0]          length_3;

  assign entry = bank_entry[bank_2*128 +: 128];
  assign entry_valid = bank_entry_valid[bank_2];

  always_ff @(posedge clk) begin
    if (rst_local) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    task_valid_3 <= entry_valid && high_clear_2;
    key_ok_3 <= entry[ENTRY_KEY_LSB +: 8] == key_2;
    conn_ok_3 <= entry[ENTRY_CONN_LSB +: CONN_INDEX_BITS] == conn_2;
    right_ok_3 <= access_2 ? entry[ENTRY_WRITE_BIT] : entry[ENTRY_READ_BIT];
    tag_3 <= tag_2;
    address_3 <= address_2;
    end_3 <= end_2;
    base_3 <= entry[ENTRY_BASE_LSB +: 48];
    length_3 <= entry[ENTRY_LENGTH_LSB +: 32];
  end

  // stage 4: bounds; base + length - end is summed in carry-save form so that one carry
  // chain decides the upper bound
  logic [49:0] term_base;
  logic [49:0] term_length;
  logic [49:0] term_end;
  logic [49:0] sum_bits;
  logic [48:0] carry_bits;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [49:0] margin;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        above_base;
  logic        within_end;
  logic        in_bounds;
  logic [2:0]  reason;

  assign term_base = {2'b00, base_3};
  assign term_length = {18'd0, length_3};
  assign term_end = ~{1'b0, end_3};
  assign sum_bits = term_base ^ term_length ^ term_end;
  assign carry_bits = (term_base[48:0] & term_length[48:0]) | (term_base[48:0] & term_end[48:0]) | (term_length[48:0] & term_end[48:0]);
  assign margin = sum_bits + {carry_bits, 1'b1};
  assign within_end = !margin[49];
  assign above_base = address_3 >= base_3;
  assign in_bounds = above_base && within_end && !end_3[48];

  always_comb begin
    if (!task_valid_3) begin
      reason = REASON_NOT_VALID;
    end else if (!key_ok_3) begin
      reason = REASON_KEY;
    end else if (!conn_ok_3) begin
      reason = REASON_CONNECTION;
    end else if (!right_ok_3) begin
      reason = REASON_RIGHT;
    end else if (!in_bounds) begin
      reason = REASON_BOUNDS;
    end else begin
      reason = REASON_ACCEPTED;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      verdict_valid <= 1'b0;
      reject_event <= 1'b0;
    end else begin
      verdict_valid <= valid_3;
      reject_event <= valid_3 && reason != REASON_ACCEPTED;
    end
  end

  always_ff @(posedge clk) begin
    verdict_data <= {1'b0, tag_3, reason, reason == REASON_ACCEPTED};
  end

endmodule
