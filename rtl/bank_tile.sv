// State bank tile
module bank_tile
  import iser_pkg::*;
#(
  parameter int TILE = 0,
  parameter int RESPONSE_DEPTH = 4,
  parameter int COMPLETION_DEPTH = 4,
  parameter int HOST_DEPTH = 4,
  parameter int CAM_ENTRIES = 2,
  localparam int RESPONSE_WIDTH = 65,
  localparam int COMPLETION_WIDTH = 8,
  localparam int HOST_WIDTH = 37,
  localparam int STATE_BITS = CLASS_BIT + 1
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // sweep
  input  logic                        sweep_valid,
  input  logic [WORD_BITS-1:0]        sweep_address,

  // dispatch lane, straight into S0
  input  logic                        dispatch_valid,
  input  logic [BANK_BITS-1:0]        dispatch_bank,
  input  logic [WORD_BITS-1:0]        dispatch_word,

  // queued lanes
  input  logic                        response_valid,
  input  logic [BANK_BITS-1:0]        response_bank,
  input  logic [WORD_BITS-1:0]        response_word,
  input  logic [RESPONSE_WIDTH-1:0]   response_payload,
  output logic                        response_credit,
  input  logic                        completion_valid,
  input  logic [BANK_BITS-1:0]        completion_bank,
  input  logic [WORD_BITS-1:0]        completion_word,
  input  logic [COMPLETION_WIDTH-1:0] completion_payload,
  output logic                        completion_credit,
  input  logic                        host_valid,
  input  logic [BANK_BITS-1:0]        host_bank,
  input  logic [WORD_BITS-1:0]        host_word,
  input  logic [HOST_WIDTH-1:0]       host_payload,
  output logic                        host_credit,

  // pick
  input  logic                        grant_valid,
  input  logic [BANK_BITS-1:0]        grant_bank,
  input  logic                        grant_class,
  input  logic [WORD_BITS-1:0]        grant_index,
  output logic [1:0]                  winner_valid,
  output logic [1:0][WORD_BITS-1:0]   winner_index,

  // results
  output logic                        dispatch_done,
  output logic                        dispatch_ok,
  output logic [31:0]                 dispatch_cmdsn,
  output logic                        access_done,
  output logic [31:0]                 access_data,
  output logic                        overflow
);

  localparam logic [1:0] KIND_DISPATCH = 2'd0;
  localparam logic [1:0] KIND_RESPONSE = 2'd1;
  localparam logic [1:0] KIND_COMPLETION = 2'd2;
  localparam logic [1:0] KIND_HOST = 2'd3;
  localparam int LANE_DEEPEST = (RESPONSE_DEPTH > COMPLETION_DEPTH) ? RESPONSE_DEPTH : COMPLETION_DEPTH;
  localparam int DEEPEST = (LANE_DEEPEST > HOST_DEPTH) ? LANE_DEEPEST : HOST_DEPTH;
  localparam int SLOT_BITS = (DEEPEST > 1) ? $clog2(DEEPEST) : 1;

  logic tile_rst;

  reset_pipe reset_stage (
    .clk(clk),
    .reset_in(rst),
    .reset_out(tile_rst)
  );

  // register the sweep beside the bank
  logic                 sweep_write;
  logic [WORD_BITS-1:0] sweep_word;

  always_ff @(posedge clk) begin
    if (tile_rst) begin
      sweep_write <= 1'b1;
    end else begin
      sweep_write <= sweep_valid;
    end
  end

  always_ff @(posedge clk) begin
    sweep_word <= sweep_address;
  end

  // lane queues
  logic                   response_head_valid;
  logic                   completion_head_valid;
  logic                   host_head_valid;
  logic [WORD_BITS-1:0]   response_head_address;
  logic [WORD_BITS-1:0]   completion_head_address;
  logic [WORD_BITS-1:0]   host_head_address;
  logic [SLOT_BITS-1:0]   response_head_slot;
  logic [SLOT_BITS-1:0]   completion_head_slot;
  logic [SLOT_BITS-1:0]   host_head_slot;
  logic                   response_pop;
  logic                   completion_pop;
  logic                   host_pop;
  logic [DEEPEST-1:0]     operand_select;
  logic [RESPONSE_WIDTH-1:0]   response_operand;
  logic [COMPLETION_WIDTH-1:0] completion_operand;
  logic [HOST_WIDTH-1:0]       host_operand;

  bank_queue #(
    .DEPTH(RESPONSE_DEPTH),
    .WIDTH(RESPONSE_WIDTH),
    .SLOT_BITS(SLOT_BITS)
  ) response_queue (
    .clk(clk),
    .rst(tile_rst),
    .scan_en(scan_en),
    .push_valid(response_valid & (response_bank == BANK_BITS'(TILE))),
    .push_address(response_word),
    .push_payload(response_payload),
    .pop(response_pop),
    .head_valid(response_head_valid),
    .head_address(response_head_address),
    .head_slot(response_head_slot),
    .read_select(operand_select[RESPONSE_DEPTH-1:0]),
    .read_payload(response_operand)
  );

  bank_queue #(
    .DEPTH(COMPLETION_DEPTH),
    .WIDTH(COMPLETION_WIDTH),
    .SLOT_BITS(SLOT_BITS)
  ) completion_queue (
    .clk(clk),
    .rst(tile_rst),
    .scan_en(scan_en),
    .push_valid(completion_valid & (completion_bank == BANK_BITS'(TILE))),
    .push_address(completion_word),
    .push_payload(completion_payload),
    .pop(completion_pop),
    .head_valid(completion_head_valid),
    .head_address(completion_head_address),
    .head_slot(completion_head_slot),
    .read_select(operand_select[COMPLETION_DEPTH-1:0]),
    .read_payload(completion_operand)
  );

  bank_queue #(
    .DEPTH(HOST_DEPTH),
    .WIDTH(HOST_WIDTH),
    .SLOT_BITS(SLOT_BITS)
  ) host_queue (
    .clk(clk),
    .rst(tile_rst),
    .scan_en(scan_en),
    .push_valid(host_valid & (host_bank == BANK_BITS'(TILE))),
    .push_address(host_word),
    .push_payload(host_payload),
    .pop(host_pop),
    .head_valid(host_head_valid),
    .head_address(host_head_address),
    .head_slot(host_head_slot),
    .read_select(operand_select[HOST_DEPTH-1:0]),
    .read_payload(host_operand)
  );

  // choose a queue in turn, from registers alone
  logic       dispatch_here;
  logic [1:0] last_served;
  logic       choose_response;
  logic       choose_completion;
  logic       choose_host;

  always_comb begin
    choose_response = 1'b0;
    choose_completion = 1'b0;
    choose_host = 1'b0;
    case (last_served)
      KIND_RESPONSE: begin
        if (completion_head_valid) begin
          choose_completion = 1'b1;
        end else if (host_head_valid) begin
          choose_host = 1'b1;
        end else begin
          choose_response = response_head_valid;
        end
      end
      KIND_COMPLETION: begin
        if (host_head_valid) begin
          choose_host = 1'b1;
        end else if (response_head_valid) begin
          choose_response = 1'b1;
        end else begin
          choose_completion = completion_head_valid;
        end
      end
      default: begin
        if (response_head_valid) begin
          choose_response = 1'b1;
        end else if (completion_head_valid) begin
          choose_completion = 1'b1;
        end else begin
          choose_host = host_head_valid;
        end
      end
    endcase
  end

  // Dispatch takes S0 whenever it comes, so it is applied last
  assign dispatch_here = dispatch_valid & (dispatch_bank == BANK_BITS'(TILE));
  assign response_pop = choose_response & !dispatch_here;
  assign completion_pop = choose_completion & !dispatch_here;
  assign host_pop = choose_host & !dispatch_here;

  always_ff @(posedge clk) begin
    if (tile_rst) begin
      last_served <= KIND_HOST;
      response_credit <= 1'b0;
      completion_credit <= 1'b0;
      host_credit <= 1'b0;
    end else begin
      if (response_pop) begin
        last_served <= KIND_RESPONSE;
      end else if (completion_pop) begin
        last_served <= KIND_COMPLETION;
      end else if (host_pop) begin
        last_served <= KIND_HOST;
      end
      response_credit <= response_pop;
      completion_credit <= completion_pop;
      host_credit <= host_pop;
    end
  end

  // operation into S0
  logic                 queue_valid;
  logic [1:0]           queue_kind;
  logic [WORD_BITS-1:0] queue_address;
  logic [SLOT_BITS-1:0] queue_slot;
  logic                 issue_valid;
  logic [1:0]           issue_kind;
  logic [WORD_BITS-1:0] issue_address;
  logic [SLOT_BITS-1:0] issue_slot;

  always_comb begin
    queue_valid = choose_response | choose_completion | choose_host;
    queue_kind = KIND_HOST;
    queue_address = host_head_address;
    queue_slot = host_head_slot;
    if (choose_response) begin
      queue_kind = KIND_RESPONSE;
      queue_address = response_head_address;
      queue_slot = response_head_slot;
    end
    if (choose_completion) begin
      queue_kind = KIND_COMPLETION;
      queue_address = completion_head_address;
      queue_slot = completion_head_slot;
    end
  end

  assign issue_valid = dispatch_here | queue_valid;
  assign issue_kind = dispatch_here ? KIND_DISPATCH : queue_kind;
  assign issue_address = dispatch_here ? dispatch_word : queue_address;
  assign issue_slot = queue_slot;

  // register files, low and high half of the word
  logic                  read_enable;
  logic [WORD_BITS-1:0]  read_address;
  logic [63:0]           read_low;
  logic [63:0]           read_high;
  logic                  write_enable;
  logic [WORD_BITS-1:0]  write_address;
  logic [STATE_BITS-1:0] write_word;

  regfile_128x64 low_half (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_low),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_word[63:0])
  );

  regfile_128x64 high_half (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_high),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(64'(write_word[STATE_BITS-1:64]))
  );

  // pipeline
  logic                 update_valid;
  logic [WORD_BITS-1:0] update_address;
  logic                 update_pending;
  logic                 update_window;
  logic                 update_slot;
  logic                 update_class;
  logic                 update_clear_busy;
  logic [WORD_BITS-1:0] busy_address;
  logic                 busy_flag;

  state_bank #(
    .SLOTS(DEEPEST),
    .CAM_ENTRIES(CAM_ENTRIES)
  ) pipeline (
    .clk(clk),
    .rst(tile_rst),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_kind(issue_kind),
    .issue_address(issue_address),
    .issue_slot(issue_slot),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data({read_high[STATE_BITS-65:0], read_low}),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_word),
    .operand_select(operand_select),
    .busy_address(busy_address),
    .response_exp_cmdsn(response_operand[31:0]),
    .response_max_cmdsn(response_operand[63:32]),
    .response_ignore(response_operand[64]),
    .completion_slots(completion_operand),
    .host_doorbell(host_operand[36]),
    .host_write(host_operand[35]),
    .host_field(host_operand[34:32]),
    .host_data(host_operand[31:0]),
    .busy_flag(busy_flag),
    .sweep_valid(sweep_write),
    .sweep_address(sweep_word),
    .update_valid(update_valid),
    .update_address(update_address),
    .update_pending(update_pending),
    .update_window(update_window),
    .update_slot(update_slot),
    .update_class(update_class),
    .update_clear_busy(update_clear_busy),
    .dispatch_done(dispatch_done),
    .dispatch_ok(dispatch_ok),
    .dispatch_cmdsn(dispatch_cmdsn),
    .access_done(access_done),
    .access_data(access_data),
    .overflow(overflow)
  );

  // flags
  logic                   granted;
  logic [(1 << WORD_BITS)-1:0] pending;
  logic [(1 << WORD_BITS)-1:0] window;
  logic [(1 << WORD_BITS)-1:0] slot;
  logic [(1 << WORD_BITS)-1:0] class_bits;
  logic [(1 << WORD_BITS)-1:0] busy;

  assign granted = grant_valid & (grant_bank == BANK_BITS'(TILE));

  flag_slice flags (
    .clk(clk),
    .rst(tile_rst),
    .scan_en(scan_en),
    .clear(sweep_write),
    .update_valid(update_valid),
    .update_address(update_address),
    .update_pending(update_pending),
    .update_window(update_window),
    .update_slot(update_slot),
    .update_class(update_class),
    .update_clear_busy(update_clear_busy),
    .set_valid(granted),
    .set_address(grant_index),
    .read_address(busy_address),
    .read_busy(busy_flag),
    .pending(pending),
    .window(window),
    .slot(slot),
    .class_bits(class_bits),
    .busy(busy)
  );

  tile_picker local_pick (
    .clk(clk),
    .rst(tile_rst),
    .scan_en(scan_en),
    .pending(pending),
    .window(window),
    .slot(slot),
    .class_bits(class_bits),
    .busy(busy),
    .grant_valid(granted),
    .grant_class(grant_class),
    .grant_index(grant_index),
    .winner_valid(winner_valid),
    .winner_index(winner_index)
  );

endmodule
