// Bank queue of one lane
module bank_queue
  import iser_pkg::*;
#(
  parameter int DEPTH = 4,
  parameter int WIDTH = 8,
  parameter int SLOT_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 push_valid,
  input  logic [WORD_BITS-1:0] push_address,
  input  logic [WIDTH-1:0]     push_payload,
  input  logic                 pop,
  output logic                 head_valid,
  output logic [WORD_BITS-1:0] head_address,
  output logic [SLOT_BITS-1:0] head_slot,
  input  logic [DEPTH-1:0]     read_select,
  output logic [WIDTH-1:0]     read_payload
);

  logic [SLOT_BITS-1:0] write_slot;
  logic [SLOT_BITS:0]   count;
  logic [DEPTH-1:0]     entry_clock;
  logic [WORD_BITS-1:0] entry_address [DEPTH];
  logic [WIDTH-1:0]     entry_payload [DEPTH];

  // Gate the pointers and the count on a push, the reset or a held entry. The held entry stands
  // in for the pop, to keep the bank's queue choice off the clock gate.
  logic pointer_clock;

  clock_gate pointer_gate (
    .clk(clk),
    .enable(rst | push_valid | head_valid),
    .test_enable(scan_en),
    .gated_clk(pointer_clock)
  );

  always_ff @(posedge pointer_clock) begin
    if (rst) begin
      write_slot <= '0;
      head_slot <= '0;
      count <= '0;
    end else begin
      if (push_valid) begin
        write_slot <= (write_slot == SLOT_BITS'(DEPTH - 1)) ? '0 : write_slot + 1'b1;
      end
      if (pop) begin
        head_slot <= (head_slot == SLOT_BITS'(DEPTH - 1)) ? '0 : head_slot + 1'b1;
      end
      count <= count + (SLOT_BITS + 1)'(push_valid) - (SLOT_BITS + 1)'(pop);
    end
  end

  // entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    clock_gate entry_gate (
      .clk(clk),
      .enable(push_valid & (write_slot == SLOT_BITS'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clock[entry])
    );

    logic [WORD_BITS-1:0] stored_address;
    logic [WIDTH-1:0]     stored_payload;

    always_ff @(posedge entry_clock[entry]) begin
      stored_address <= push_address;
      stored_payload <= push_payload;
    end

    assign entry_address[entry] = stored_address;
    assign entry_payload[entry] = stored_payload;
  end

  // The payload stays in its entry until the operation reaches S2, two cycles after the pop.
  // A new push can reach a freed entry no sooner than three edges after the pop.
  assign head_valid = count != '0;

  always_comb begin
    head_address = '0;
    read_payload = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (head_slot == SLOT_BITS'(entry)) begin
        head_address = entry_address[entry];
      end
      read_payload = read_payload | ({WIDTH{read_select[entry]}} & entry_payload[entry]);
    end
  end

endmodule
