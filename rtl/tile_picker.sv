// Round-robin pick within one bank
module tile_picker
  import iser_pkg::*;
#(
  localparam int WORDS = 1 << WORD_BITS,
  localparam int GROUP_SIZE = 32,
  localparam int GROUPS = WORDS / GROUP_SIZE,
  localparam int GROUP_BITS = $clog2(GROUPS),
  localparam int OFFSET_BITS = $clog2(GROUP_SIZE)
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic [WORDS-1:0]          pending,
  input  logic [WORDS-1:0]          window,
  input  logic [WORDS-1:0]          slot,
  input  logic [WORDS-1:0]          class_bits,
  input  logic [WORDS-1:0]          busy,
  input  logic                      grant_valid,
  input  logic                      grant_class,
  input  logic [WORD_BITS-1:0]      grant_index,
  output logic [1:0]                winner_valid,
  output logic [1:0][WORD_BITS-1:0] winner_index
);

  // lowest set bit of a group, by a binary tree
  function automatic logic [OFFSET_BITS:0] first_set(input logic [GROUP_SIZE-1:0] bits);
    logic [GROUP_SIZE-1:0]  found;
    logic [OFFSET_BITS-1:0] index [GROUP_SIZE];
    for (int node = 0; node < GROUP_SIZE; node++) begin
      found[node] = bits[node];
      index[node] = '0;
    end
    for (int level = 0; level < OFFSET_BITS; level++) begin
      for (int node = 0; node < (GROUP_SIZE >> (level + 1)); node++) begin
        if (found[2 * node]) begin
          index[node] = index[2 * node];
        end else begin
          index[node] = index[2 * node + 1] | OFFSET_BITS'(1 << level);
        end
        found[node] = found[2 * node] | found[2 * node + 1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // One search serves both classes on alternate cycles, with the pointer of the class searched next
  // kept ready. A grant makes its class the next one searched, so that the granted class is offered
  // again 3 cycles after the grant while the other class keeps its offer.
  logic                 phase;
  logic                 phase_next;
  logic [WORD_BITS-1:0] pointer [2];
  logic [WORD_BITS-1:0] search_pointer;
  logic [WORDS-1:0]     eligible;

  assign phase_next = grant_valid ? grant_class : !phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      search_pointer <= '1;
    end else if (grant_valid) begin
      search_pointer <= grant_index;
    end else begin
      search_pointer <= pointer[!phase];
    end
  end

  assign eligible = pending & window & slot & ~busy & (phase ? class_bits : ~class_bits);

  // first eligible connection of every group
  logic [GROUP_BITS-1:0]  pointer_group;
  logic [OFFSET_BITS-1:0] pointer_offset;
  logic [GROUPS-1:0]      group_found;
  logic [OFFSET_BITS-1:0] group_index [GROUPS];

  assign pointer_group = search_pointer[WORD_BITS-1 -: GROUP_BITS];
  assign pointer_offset = search_pointer[OFFSET_BITS-1:0];

  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    assign {group_found[group], group_index[group]} = first_set(eligible[group * GROUP_SIZE +: GROUP_SIZE]);
  end

  // first eligible connection above the pointer in its own group
  logic [GROUP_SIZE-1:0]  pointer_bits;
  logic [GROUP_SIZE-1:0]  above;
  logic                   masked_found;
  logic [OFFSET_BITS-1:0] masked_index;

  always_comb begin
    pointer_bits = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (pointer_group == GROUP_BITS'(group)) begin
        pointer_bits = eligible[group * GROUP_SIZE +: GROUP_SIZE];
      end
    end
    for (int index = 0; index < GROUP_SIZE; index++) begin
      above[index] = OFFSET_BITS'(index) > pointer_offset;
    end
  end

  assign {masked_found, masked_index} = first_set(pointer_bits & above);

  // register the group results with the class and the pointer group they belong to
  logic                   held_valid;
  logic                   held_crossed;
  logic                   held_class;
  logic [GROUP_BITS-1:0]  held_pointer_group;
  logic [GROUPS-1:0]      held_group_found;
  logic [OFFSET_BITS-1:0] held_group_index [GROUPS];
  logic                   held_masked_found;
  logic [OFFSET_BITS-1:0] held_masked_index;

  // A grant voids the search of its own class in flight, because the busy flag and the pointer change
  // only at its edge. A search of the other class in that cycle is marked, since a class change can
  // put the granted connection into it.
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
      held_valid <= 1'b0;
      held_crossed <= 1'b0;
    end else begin
      phase <= phase_next;
      held_valid <= !(grant_valid && (grant_class == phase));
      held_crossed <= grant_valid && (grant_class != phase);
    end
  end

  always_ff @(posedge clk) begin
    held_class <= phase;
    held_pointer_group <= pointer_group;
    held_group_found <= group_found;
    held_group_index <= group_index;
    held_masked_found <= masked_found;
    held_masked_index <= masked_index;
  end

  // take the pointer group above the pointer, then the following groups, then the pointer group again
  logic                 next_found;
  logic [WORD_BITS-1:0] next_index;

  always_comb begin
    next_found = held_group_found[held_pointer_group];
    next_index = {held_pointer_group, held_group_index[held_pointer_group]};
    for (int distance = GROUPS - 1; distance >= 1; distance--) begin
      if (held_group_found[GROUP_BITS'(held_pointer_group + GROUP_BITS'(distance))]) begin
        next_found = 1'b1;
        next_index = {GROUP_BITS'(held_pointer_group + GROUP_BITS'(distance)),
                      held_group_index[GROUP_BITS'(held_pointer_group + GROUP_BITS'(distance))]};
      end
    end
    if (held_masked_found) begin
      next_found = 1'b1;
      next_index = {held_pointer_group, held_masked_index};
    end
  end

  // Reload the pointers only at the reset and on a grant to this tile
  logic pointer_clock;

  clock_gate pointer_gate (
    .clk(clk),
    .enable(rst | grant_valid),
    .test_enable(scan_en),
    .gated_clk(pointer_clock)
  );

  always_ff @(posedge pointer_clock) begin
    if (rst) begin
      pointer[0] <= '1;
      pointer[1] <= '1;
    end else if (grant_valid) begin
      pointer[grant_class] <= grant_index;
    end
  end

  // Gate each class's winner on its own search cycle. A grant withdraws the winner of its class, since
  // the busy flag is set only at this edge, and drops the other class's winner only when it names the
  // granted connection, which a class change can cause. The grant and the reset open both gates.
  for (genvar class_index = 0; class_index < 2; class_index++) begin : gen_winner
    logic                 winner_clock;
    logic                 searched;
    logic                 granted_here;
    logic                 taken;
    logic                 valid_next;
    logic [WORD_BITS-1:0] index_next;

    assign searched = held_class == 1'(class_index);
    assign index_next = searched ? next_index : winner_index[class_index];

    // Find the granted connection in this class's next winner. A search that ran during a grant of
    // the other class is checked one cycle later against that class's pointer, which then holds the grant.
    always_comb begin
      granted_here = grant_valid && (grant_class == 1'(class_index));
      taken = grant_valid && (index_next == grant_index);
      if (searched && held_crossed && (next_index == pointer[!class_index])) begin
        taken = 1'b1;
      end
    end

    clock_gate winner_gate (
      .clk(clk),
      .enable(rst | grant_valid | searched),
      .test_enable(scan_en),
      .gated_clk(winner_clock)
    );

    always_comb begin
      if (rst || granted_here || taken) begin
        valid_next = 1'b0;
      end else if (searched) begin
        valid_next = held_valid & next_found;
      end else begin
        valid_next = winner_valid[class_index];
      end
    end

    always_ff @(posedge winner_clock) begin
      winner_valid[class_index +: 1] <= valid_next;
      winner_index[class_index] <= index_next;
    end
  end

endmodule
