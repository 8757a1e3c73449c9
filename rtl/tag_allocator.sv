// Task tag allocator
module tag_allocator
  import iser_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // offered tag and the offer of the next cycle
  output logic [TAG_BITS-1:0]       offer_tag,
  output logic [7:0]                offer_key,
  output logic                      next_valid,
  input  logic                      take,
  input  logic [BUFFER_BANKS-1:0]   write_busy,

  // releases from the buffer banks
  input  logic [BUFFER_BANKS-1:0]   free_valid,
  input  logic [BUFFER_BANKS*8-1:0] free_word
);

  localparam int WORDS = TASKS / BUFFER_BANKS;
  localparam int GROUPS = 16;
  localparam int GROUP_SIZE = WORDS / GROUPS;

  function automatic logic [3:0] first_set(input logic [15:0] bits);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  logic rst_local;

  reset_pipe reset_stage (
    .clk(clk),
    .reset_in(rst),
    .reset_out(rst_local)
  );

  logic                           offer_valid;
  logic [7:0]                     offer_word;
  logic [BUFFER_BANKS-1:0]        offer_onehot;
  logic [BUFFER_BANKS-1:0]        ready;
  logic [BUFFER_BANKS-1:0][7:0]   ready_word;
  logic [BUFFER_BANKS-1:0][WORDS-1:0] free_map;

  assign offer_word = offer_tag[TAG_BITS-1:3];

  for (genvar bank = 0; bank < BUFFER_BANKS; bank++) begin : gen_bank
    logic [GROUPS-1:0]     group_any;
    logic [3:0]            group_select;
    logic                  group_select_valid;
    logic [GROUP_SIZE-1:0] group_bits;
    logic                  take_here;
    logic [7:0]            released;
    logic [GROUPS-1:0]     take_row;
    logic [GROUP_SIZE-1:0] take_column;
    logic [GROUPS-1:0]     free_row;
    logic [GROUP_SIZE-1:0] free_column;

    assign take_here = take && offer_onehot[bank];
    assign released = free_word[bank*8 +: 8];

    // decode rows and columns; the reset frees every tag
    always_comb begin
      for (int i = 0; i < GROUPS; i++) begin
        take_row[i] = take_here && offer_word[7:4] == 4'(i);
        free_row[i] = rst_local || (free_valid[bank] && released[7:4] == 4'(i));
      end
      for (int i = 0; i < GROUP_SIZE; i++) begin
        take_column[i] = offer_word[3:0] == 4'(i);
        free_column[i] = rst_local || released[3:0] == 4'(i);
      end
    end

    // update the free map, each row gated on its take and release, the reset included
    for (genvar row = 0; row < GROUPS; row++) begin : gen_row
      logic                  row_clk;
      logic [GROUP_SIZE-1:0] row_next;

      clock_gate row_gate (
        .clk(clk),
        .enable(take_row[row] || free_row[row]),
        .test_enable(scan_en),
        .gated_clk(row_clk)
      );

      always_comb begin
        for (int column = 0; column < GROUP_SIZE; column++) begin
          row_next[column] = (free_map[bank][row*GROUP_SIZE+column] && !(take_row[row] && take_column[column])) || (free_row[row] && free_column[column]);
        end
      end

      always_ff @(posedge row_clk) begin
        free_map[bank][row*GROUP_SIZE +: GROUP_SIZE] <= row_next;
      end
    end

    // find a group with a free tag
    always_comb begin
      for (int group = 0; group < GROUPS; group++) begin
        group_any[group] = |free_map[bank][group*GROUP_SIZE +: GROUP_SIZE];
      end
    end

    always_ff @(posedge clk) begin
      if (rst_local) begin
        group_select_valid <= 1'b0;
      end else begin
        group_select_valid <= |group_any;
      end
    end

    always_ff @(posedge clk) begin
      group_select <= first_set(group_any);
    end

    // find the tag inside the group from the current map
    assign group_bits = free_map[bank][group_select*GROUP_SIZE +: GROUP_SIZE];

    // A take invalidates the bank's ready tag for one cycle, because the word found in that
    // cycle was read from the map before the take cleared it.
    always_ff @(posedge clk) begin
      if (rst_local || take_here) begin
        ready[bank] <= 1'b0;
      end else begin
        ready[bank] <= group_select_valid && |group_bits;
      end
    end

    always_ff @(posedge clk) begin
      ready_word[bank] <= {group_select, first_set(group_bits)};
    end
  end

  // rotate the offer over the banks that have a ready tag and no pending write
  logic [BUFFER_BANKS-1:0] after_offer;
  logic [BUFFER_BANKS-1:0] candidates;
  logic [BUFFER_BANKS-1:0] upper;
  logic [BUFFER_BANKS-1:0] pick;
  logic [2:0]              pick_bank;
  logic [7:0]              pick_word;
  logic                    renew;

  assign candidates = ready & ~write_busy & ~(take ? offer_onehot : '0);
  assign upper = candidates & after_offer;
  assign pick = (upper != '0) ? (upper & (~upper + 1'b1)) : (candidates & (~candidates + 1'b1));
  assign renew = take || !offer_valid;
  assign next_valid = renew ? candidates != '0 : 1'b1;

  always_comb begin
    pick_bank = '0;
    pick_word = '0;
    for (int bank = 0; bank < BUFFER_BANKS; bank++) begin
      if (pick[bank]) begin
        pick_bank = pick_bank | 3'(bank);
        pick_word = pick_word | ready_word[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      offer_tag <= '0;
      offer_onehot <= '0;
      after_offer <= '1;
    end else if (renew && candidates != '0) begin
      offer_tag <= {pick_word, pick_bank};
      offer_onehot <= pick;
      after_offer <= ~(pick | (pick - 1'b1));
    end
  end

  // key counter
  always_ff @(posedge clk) begin
    if (rst_local) begin
      offer_key <= '0;
    end else if (take) begin
      offer_key <= offer_key + 8'd1;
    end
  end

endmodule
