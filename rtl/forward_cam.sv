// Forwarding CAM of recent state writes
module forward_cam
  import iser_pkg::*;
#(
  parameter int ENTRIES = 2,
  parameter int WIDTH = 121
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 write_valid,
  input  logic [WORD_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]     write_word,
  input  logic [WORD_BITS-1:0] lookup_address,
  output logic                 lookup_hit,
  output logic [WIDTH-1:0]     lookup_word,
  output logic [ENTRIES-1:0]   write_select,
  output logic [WIDTH-1:0]     entry_words [ENTRIES],
  output logic [WORD_BITS-1:0] newest_address,
  output logic [WIDTH-1:0]     newest_word
);

  // One-hot ring pointer: the entry written next. The entry just behind it is the newest.
  logic [ENTRIES-1:0] pointer;
  logic [ENTRIES-1:0] newest;
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] entry_clock;
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] select;
  logic [WORD_BITS-1:0] entry_address [ENTRIES];
  logic [WIDTH-1:0] entry_word [ENTRIES];

  // advance the ring on every write
  logic ring_clock;

  clock_gate ring_gate (
    .clk(clk),
    .enable(rst | write_valid),
    .test_enable(scan_en),
    .gated_clk(ring_clock)
  );

  always_ff @(posedge ring_clock) begin
    if (rst) begin
      pointer <= ENTRIES'(1);
      valid <= '0;
    end else if (write_valid) begin
      pointer <= {pointer[ENTRIES-2:0], pointer[ENTRIES-1]};
      valid <= valid | pointer;
    end
  end

  // entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
    clock_gate entry_gate (
      .clk(clk),
      .enable(write_valid & pointer[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clock[entry])
    );

    logic [WORD_BITS-1:0] stored_address;
    logic [WIDTH-1:0]     stored_word;

    always_ff @(posedge entry_clock[entry]) begin
      stored_address <= write_address;
      stored_word <= write_word;
    end

    assign entry_address[entry] = stored_address;
    assign entry_word[entry] = stored_word;

    assign newest[entry] = pointer[(entry + 1) % ENTRIES];
    assign match[entry] = valid[entry] & (entry_address[entry] == lookup_address);
  end

  // pick the newest matching entry
  always_comb begin
    select = '0;
    for (int age = ENTRIES; age >= 1; age--) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (match[entry] && pointer[(entry + age) % ENTRIES]) begin
          select = '0;
          select[entry] = 1'b1;
        end
      end
    end
  end

  // read out the selected and the newest entry
  always_comb begin
    lookup_word = '0;
    newest_address = '0;
    newest_word = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      lookup_word = lookup_word | ({WIDTH{select[entry]}} & entry_word[entry]);
      newest_address = newest_address | ({WORD_BITS{newest[entry]}} & entry_address[entry]);
      newest_word = newest_word | ({WIDTH{newest[entry]}} & entry_word[entry]);
    end
  end

  assign lookup_hit = |match;
  assign write_select = pointer;
  assign entry_words = entry_word;

endmodule
