// Buffer table bank
module buffer_bank
  import iser_pkg::*;
#(
  parameter int QUEUE_DEPTH = 6,
  parameter int WAIT_LIMIT = 8,
  parameter int INDEX_BITS = 2,
  parameter int ID_BITS = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // check slot
  input  logic                  check_valid,
  input  logic [7:0]            check_word,
  output logic [127:0]          check_entry,
  output logic                  check_entry_valid,
  output logic                  starved,

  // dispatch writes and cancels
  input  logic                  dispatch_valid,
  input  logic                  dispatch_cancel,
  input  logic [7:0]            dispatch_word,
  input  logic [INDEX_BITS-1:0] dispatch_index,
  input  logic [ENTRY_KEY_LSB+7:0] dispatch_entry,
  output logic                  write_issued,
  output logic [INDEX_BITS-1:0] write_index,
  output logic                  cancel_popped,

  // retire reads
  input  logic                  retire_valid,
  input  logic [7:0]            retire_word,
  input  logic [ID_BITS-1:0]    retire_id,
  input  logic [CONN_BITS-1:0]  retire_conn,
  input  logic                  retire_bad,
  output logic                  retire_popped,
  output logic                  result_valid,
  output logic [ID_BITS-1:0]    result_id,
  output logic                  result_allocated,
  output logic                  result_conn_match,
  output logic [7:0]            result_key,

  // tag release
  output logic                  free_valid,
  output logic [7:0]            free_word
);

  localparam int WORDS = TASKS / BUFFER_BANKS;
  localparam int ENTRY_BITS = ENTRY_KEY_LSB + 8;
  localparam int WAIT_BITS = $clog2(WAIT_LIMIT + 1);
  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_RETIRE = 2'd1;
  localparam logic [1:0] KIND_CANCEL = 2'd2;

  typedef struct packed {
    logic [1:0]                 kind;
    logic [7:0]                 word;
    logic [ID_BITS-1:0]         id;
    logic [CONN_INDEX_BITS-1:0] conn;
    logic                       bad;
  } access_t;

  logic rst_local;

  reset_pipe reset_stage (
    .clk(clk),
    .reset_in(rst),
    .reset_out(rst_local)
  );

  // access queue, served oldest first
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int QUEUE_COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  function automatic logic [POINTER_BITS-1:0] following(input logic [POINTER_BITS-1:0] pointer);
    return pointer == POINTER_BITS'(QUEUE_DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  access_t [QUEUE_DEPTH-1:0] queue;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] retire_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [QUEUE_COUNT_BITS-1:0]   count;
  logic                    head_valid;
  access_t                 head;
  access_t                 dispatch_access;
  access_t                 retire_access;
  logic                    check_hit;
  logic                    serve;
  logic                    push_dispatch;
  logic                    push_retire;
  logic                    push_write;

  assign head_valid = count != '0;

  // Read the head through a mux of the entries alone. The pointer wraps at the last entry, so
  // its upper codes never occur; they select the entries below, as the netlist of release 1.0 does.
  always_comb begin
    head = queue[0];
    for (int code = 1; code < 2 ** POINTER_BITS; code++) begin
      if (read_pointer == POINTER_BITS'(code)) begin
        head = queue[code < QUEUE_DEPTH ? code : code - (2 ** POINTER_BITS - QUEUE_DEPTH)];
      end
    end
  end

  assign check_hit = check_valid;
  assign serve = head_valid && !check_hit;
  assign push_dispatch = dispatch_valid;
  assign push_retire = retire_valid;
  assign push_write = push_dispatch && !dispatch_cancel;
  assign retire_pointer = push_dispatch ? following(write_pointer) : write_pointer;

  always_comb begin
    dispatch_access = '0;
    dispatch_access.kind = dispatch_cancel ? KIND_CANCEL : KIND_WRITE;
    dispatch_access.word = dispatch_word;
    retire_access.kind = KIND_RETIRE;
    retire_access.word = retire_word;
    retire_access.id = retire_id;
    retire_access.conn = connection_index(retire_conn);
    retire_access.bad = retire_bad;
  end

  // Gate each entry on its own write. A dispatch access and a retire read can arrive together,
  // and the dispatch access goes first.
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : gen_entry
    logic dispatch_here;
    logic retire_here;
    logic entry_clk;

    assign dispatch_here = push_dispatch && write_pointer == POINTER_BITS'(entry);
    assign retire_here = push_retire && retire_pointer == POINTER_BITS'(entry);

    clock_gate entry_gate (
      .clk(clk),
      .enable(dispatch_here || retire_here),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue[entry] <= dispatch_here ? dispatch_access : retire_access;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push_retire) begin
        write_pointer <= following(retire_pointer);
      end else if (push_dispatch) begin
        write_pointer <= following(write_pointer);
      end
      if (serve) begin
        read_pointer <= following(read_pointer);
      end
      count <= count + QUEUE_COUNT_BITS'(push_dispatch) + QUEUE_COUNT_BITS'(push_retire) - QUEUE_COUNT_BITS'(serve);
    end
  end

  // pending write entry, held until the macro has sampled it
  logic                  write_clk;
  logic [ENTRY_BITS-1:0] write_entry;
  logic [INDEX_BITS-1:0] write_slot;

  clock_gate write_gate (
    .clk(clk),
    .enable(push_write),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_entry <= dispatch_entry;
    write_slot <= dispatch_index;
  end

  // waiting time of the head access
  logic [WAIT_BITS-1:0] wait_count;

  assign starved = head_valid && check_hit && (wait_count >= WAIT_BITS'(WAIT_LIMIT - 1));

  always_ff @(posedge clk) begin
    if (rst_local || !head_valid || serve) begin
      wait_count <= '0;
    end else if (wait_count != WAIT_BITS'(WAIT_LIMIT)) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  // slot stage: macro inputs
  logic                       macro_enable;
  logic                       macro_write;
  logic [7:0]                 macro_address;
  logic                       slot_retire;
  logic                       slot_cancel;
  logic [ID_BITS-1:0]         slot_id;
  logic [CONN_INDEX_BITS-1:0] slot_conn;
  logic                       slot_bad;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
      slot_retire <= 1'b0;
      slot_cancel <= 1'b0;
    end else begin
      macro_enable <= check_hit || (head_valid && head.kind != KIND_CANCEL);
      macro_write <= serve && head.kind == KIND_WRITE;
      slot_retire <= serve && head.kind == KIND_RETIRE;
      slot_cancel <= serve && head.kind == KIND_CANCEL;
    end
  end

  always_ff @(posedge clk) begin
    macro_address <= check_hit ? check_word : head.word;
    slot_id <= head.id;
    slot_conn <= head.conn;
    slot_bad <= head.bad;
  end

  // service pulses
  always_ff @(posedge clk) begin
    if (rst_local) begin
      write_issued <= 1'b0;
    end else begin
      write_issued <= serve && head.kind == KIND_WRITE;
    end
  end

  always_ff @(posedge clk) begin
    write_index <= write_slot;
  end

  assign retire_popped = serve && head.kind == KIND_RETIRE;
  assign cancel_popped = serve && head.kind == KIND_CANCEL;

  // buffer entry macro
  logic [127:0] read_data;

  sram_256x128 macro (
    .clk(clk),
    .enable(macro_enable),
    .write_enable(macro_write),
    .address(macro_address),
    .write_data({{(128 - ENTRY_BITS){1'b0}}, write_entry}),
    .read_data(read_data)
  );

  assign check_entry = read_data;

  // read stage
  logic                       read_retire;
  logic                       read_cancel;
  logic [7:0]                 read_word;
  logic [ID_BITS-1:0]         read_id;
  logic [CONN_INDEX_BITS-1:0] read_conn;
  logic                       read_bad;
  logic                       read_valid;
  logic                       clear_now;
  logic                       entry_conn_match;

  assign entry_conn_match = read_data[ENTRY_CONN_LSB +: CONN_INDEX_BITS] == read_conn;
  assign clear_now = read_valid && (read_cancel || (read_retire && !read_bad && entry_conn_match));

  always_ff @(posedge clk) begin
    if (rst_local) begin
      read_retire <= 1'b0;
      read_cancel <= 1'b0;
    end else begin
      read_retire <= slot_retire;
      read_cancel <= slot_cancel;
    end
  end

  always_ff @(posedge clk) begin
    read_word <= macro_address;
    read_id <= slot_id;
    read_conn <= slot_conn;
    read_bad <= slot_bad;
  end

  // valid flags beside the macro
  logic [WORDS-1:0] valid;

  // sample the flag with the macro read, seeing a clear made at the same edge
  always_ff @(posedge clk) begin
    if (rst_local) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= valid[macro_address] && !(clear_now && read_word == macro_address);
    end
  end

  assign check_entry_valid = read_valid;

  // decode rows and columns; the reset clears every flag
  logic [15:0] set_row;
  logic [15:0] set_column;
  logic [15:0] clear_row;
  logic [15:0] clear_column;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      set_row[i] = macro_write && macro_address[7:4] == 4'(i);
      set_column[i] = macro_address[3:0] == 4'(i);
      clear_row[i] = rst_local || (clear_now && read_word[7:4] == 4'(i));
      clear_column[i] = rst_local || read_word[3:0] == 4'(i);
    end
  end

  // gate each row of flags on its set and clear, the reset included
  for (genvar row = 0; row < 16; row++) begin : gen_row
    logic        row_clk;
    logic [15:0] row_next;

    clock_gate row_gate (
      .clk(clk),
      .enable(set_row[row] || clear_row[row]),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_comb begin
      for (int column = 0; column < 16; column++) begin
        row_next[column] = (valid[row*16+column] && !(clear_row[row] && clear_column[column])) || (set_row[row] && set_column[column]);
      end
    end

    always_ff @(posedge row_clk) begin
      valid[row*16 +: 16] <= row_next;
    end
  end

  // retire result and tag release
  always_ff @(posedge clk) begin
    if (rst_local) begin
      result_valid <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      result_valid <= read_retire;
      free_valid <= clear_now;
    end
  end

  always_ff @(posedge clk) begin
    result_id <= read_id;
    result_allocated <= read_valid && !read_bad;
    result_conn_match <= entry_conn_match;
    result_key <= read_data[ENTRY_KEY_LSB +: 8];
    free_word <= read_word;
  end

endmodule
