// Task engine
module task_engine
  import iser_pkg::*;
#(
  parameter int INFLIGHT = 5,
  parameter int CONTEXTS = 16,
  parameter int RETIRE_CREDITS = 4,
  parameter int R_DEPTH = 3,
  parameter int C_DEPTH = 3,
  parameter int WAIT_LIMIT = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 sweep_done,
  input  logic                 run,

  // descriptors
  input  logic                 desc_tvalid,
  output logic                 desc_tready,
  input  logic [511:0]         desc_tdata,
  input  logic                 desc_tlast,

  // work requests
  output logic                 wreq_tvalid,
  input  logic                 wreq_tready,
  output logic [511:0]         wreq_tdata,
  output logic                 wreq_tlast,

  // responses
  input  logic                 rsp_tvalid,
  output logic                 rsp_tready,
  input  logic [255:0]         rsp_tdata,
  input  logic                 rsp_tlast,

  // task completions
  output logic                 task_cpl_tvalid,
  input  logic                 task_cpl_tready,
  output logic [127:0]         task_cpl_tdata,
  output logic                 task_cpl_tlast,

  // send completions
  input  logic                 send_cpl_valid,
  output logic                 send_cpl_ready,
  input  logic [63:0]          send_cpl_data,

  // buffer checks and verdicts
  input  logic                 check_valid,
  output logic                 check_ready,
  input  logic [127:0]         check_data,
  output logic                 verdict_valid,
  output logic [15:0]          verdict_data,

  // bank field lanes
  output logic                 d_valid,
  output logic [CONN_BITS-1:0] d_conn,
  input  logic                 d_result_valid,
  input  logic                 d_result_ok,
  input  logic [31:0]          d_result_cmdsn,
  output logic                 r_valid,
  input  logic                 r_ready,
  output logic [CONN_BITS-1:0] r_conn,
  output logic [31:0]          r_exp_cmdsn,
  output logic [31:0]          r_max_cmdsn,
  output logic                 c_valid,
  input  logic                 c_ready,
  output logic [CONN_BITS-1:0] c_conn,
  output logic [7:0]           c_slots,

  // ring accesses to the attributes
  input  logic                 a_access_valid,
  output logic                 a_access_ready,
  input  logic                 a_access_write,
  input  logic [CONN_BITS-1:0] a_access_conn,
  input  logic [31:0]          a_access_wdata,
  output logic                 a_access_done,
  output logic [31:0]          a_access_rdata,

  // events
  output logic                 stale_event,
  output logic                 retire_fail_event,
  output logic                 reject_event,
  output logic                 dropped_event
);

  localparam int INDEX_BITS = $clog2(INFLIGHT);
  localparam int ID_BITS = $clog2(CONTEXTS);
  localparam int QUEUE_DEPTH = RETIRE_CREDITS + 2;

  // tag allocator
  logic [TAG_BITS-1:0] offer_tag;
  logic [7:0]          offer_key;
  logic                next_valid;
  logic                take;
  logic [BUFFER_BANKS-1:0] write_busy;
  logic [BUFFER_BANKS-1:0]   free_valid;
  logic [BUFFER_BANKS*8-1:0] free_word;

  tag_allocator allocator (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .offer_tag(offer_tag),
    .offer_key(offer_key),
    .next_valid(next_valid),
    .take(take),
    .write_busy(write_busy),
    .free_valid(free_valid),
    .free_word(free_word)
  );

  // attributes
  logic                 attr_read_valid;
  logic [CONN_BITS-1:0] attr_read_conn;
  logic                 attr_read_done;
  logic [31:0]          attr_read_data;

  attr_table attributes (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .read_valid(attr_read_valid),
    .read_conn(attr_read_conn),
    .read_done(attr_read_done),
    .read_data(attr_read_data),
    .a_access_valid(a_access_valid),
    .a_access_ready(a_access_ready),
    .a_access_write(a_access_write),
    .a_access_conn(a_access_conn),
    .a_access_wdata(a_access_wdata),
    .a_access_done(a_access_done),
    .a_access_rdata(a_access_rdata)
  );

  // dispatch
  logic [BUFFER_BANKS-1:0]           request_valid;
  logic                              request_cancel;
  logic [7:0]                        request_word;
  logic [INDEX_BITS-1:0]             request_index;
  logic [ENTRY_KEY_LSB+7:0]          request_entry;
  logic [BUFFER_BANKS-1:0]           write_issued;
  logic [BUFFER_BANKS*INDEX_BITS-1:0] write_index;
  logic [BUFFER_BANKS-1:0]           cancel_popped;
  logic                              desc_drop_event;

  dispatch #(
    .INFLIGHT(INFLIGHT)
  ) dispatcher (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .sweep_done(sweep_done),
    .run(run),
    .desc_tvalid(desc_tvalid),
    .desc_tready(desc_tready),
    .desc_tdata(desc_tdata),
    .desc_tlast(desc_tlast),
    .wreq_tvalid(wreq_tvalid),
    .wreq_tready(wreq_tready),
    .wreq_tdata(wreq_tdata),
    .wreq_tlast(wreq_tlast),
    .d_valid(d_valid),
    .d_conn(d_conn),
    .d_result_valid(d_result_valid),
    .d_result_ok(d_result_ok),
    .d_result_cmdsn(d_result_cmdsn),
    .offer_tag(offer_tag),
    .offer_key(offer_key),
    .next_valid(next_valid),
    .take(take),
    .write_busy(write_busy),
    .attr_read_valid(attr_read_valid),
    .attr_read_conn(attr_read_conn),
    .attr_read_done(attr_read_done),
    .attr_read_data(attr_read_data),
    .request_valid(request_valid),
    .request_cancel(request_cancel),
    .request_word(request_word),
    .request_index(request_index),
    .request_entry(request_entry),
    .write_issued(write_issued),
    .write_index(write_index),
    .cancel_popped(cancel_popped),
    .stale_event(stale_event),
    .drop_event(desc_drop_event)
  );

  // response and completion
  logic [BUFFER_BANKS-1:0]           retire_valid;
  logic [7:0]                        retire_word;
  logic [ID_BITS-1:0]                retire_id;
  logic [CONN_BITS-1:0]              retire_conn;
  logic                              retire_bad;
  logic [BUFFER_BANKS-1:0]           retire_popped;
  logic [BUFFER_BANKS-1:0]           result_valid;
  logic [BUFFER_BANKS*ID_BITS-1:0]   result_id;
  logic [BUFFER_BANKS-1:0]           result_allocated;
  logic [BUFFER_BANKS-1:0]           result_conn_match;
  logic [BUFFER_BANKS*8-1:0]         result_key;

  response #(
    .R_DEPTH(R_DEPTH),
    .CONTEXTS(CONTEXTS),
    .RETIRE_CREDITS(RETIRE_CREDITS)
  ) responder (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .sweep_done(sweep_done),
    .rsp_tvalid(rsp_tvalid),
    .rsp_tready(rsp_tready),
    .rsp_tdata(rsp_tdata),
    .rsp_tlast(rsp_tlast),
    .task_cpl_tvalid(task_cpl_tvalid),
    .task_cpl_tready(task_cpl_tready),
    .task_cpl_tdata(task_cpl_tdata),
    .task_cpl_tlast(task_cpl_tlast),
    .r_valid(r_valid),
    .r_ready(r_ready),
    .r_conn(r_conn),
    .r_exp_cmdsn(r_exp_cmdsn),
    .r_max_cmdsn(r_max_cmdsn),
    .retire_valid(retire_valid),
    .retire_word(retire_word),
    .retire_id(retire_id),
    .retire_conn(retire_conn),
    .retire_bad(retire_bad),
    .retire_popped(retire_popped),
    .result_valid(result_valid),
    .result_id(result_id),
    .result_allocated(result_allocated),
    .result_conn_match(result_conn_match),
    .result_key(result_key),
    .retire_fail_event(retire_fail_event)
  );

  // send completions
  logic send_drop_event;

  send_return #(
    .C_DEPTH(C_DEPTH)
  ) slot_returner (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .sweep_done(sweep_done),
    .run(run),
    .send_cpl_valid(send_cpl_valid),
    .send_cpl_ready(send_cpl_ready),
    .send_cpl_data(send_cpl_data),
    .c_valid(c_valid),
    .c_ready(c_ready),
    .c_conn(c_conn),
    .c_slots(c_slots),
    .drop_event(send_drop_event)
  );

  assign dropped_event = desc_drop_event || send_drop_event;

  // buffer check
  logic [BUFFER_BANKS-1:0]     bank_check_valid;
  logic [7:0]                  bank_check_word;
  logic [BUFFER_BANKS*128-1:0] bank_entry;
  logic [BUFFER_BANKS-1:0]     bank_entry_valid;
  logic [BUFFER_BANKS-1:0]     bank_starved;

  buffer_check check_unit (
    .clk(clk),
    .rst(rst),
    .sweep_done(sweep_done),
    .check_valid(check_valid),
    .check_ready(check_ready),
    .check_data(check_data),
    .verdict_valid(verdict_valid),
    .verdict_data(verdict_data),
    .bank_check_valid(bank_check_valid),
    .bank_check_word(bank_check_word),
    .bank_entry(bank_entry),
    .bank_entry_valid(bank_entry_valid),
    .bank_starved(bank_starved),
    .reject_event(reject_event)
  );

  // buffer banks
  for (genvar bank = 0; bank < BUFFER_BANKS; bank++) begin : gen_bank
    buffer_bank #(
      .QUEUE_DEPTH(QUEUE_DEPTH),
      .WAIT_LIMIT(WAIT_LIMIT),
      .INDEX_BITS(INDEX_BITS),
      .ID_BITS(ID_BITS)
    ) bank_unit (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .check_valid(bank_check_valid[bank]),
      .check_word(bank_check_word),
      .check_entry(bank_entry[bank*128 +: 128]),
      .check_entry_valid(bank_entry_valid[bank]),
      .starved(bank_starved[bank]),
      .dispatch_valid(request_valid[bank]),
      .dispatch_cancel(request_cancel),
      .dispatch_word(request_word),
      .dispatch_index(request_index),
      .dispatch_entry(request_entry),
      .write_issued(write_issued[bank]),
      .write_index(write_index[bank*INDEX_BITS +: INDEX_BITS]),
      .cancel_popped(cancel_popped[bank]),
      .retire_valid(retire_valid[bank]),
      .retire_word(retire_word),
      .retire_id(retire_id),
      .retire_conn(retire_conn),
      .retire_bad(retire_bad),
      .retire_popped(retire_popped[bank]),
      .result_valid(result_valid[bank]),
      .result_id(result_id[bank*ID_BITS +: ID_BITS]),
      .result_allocated(result_allocated[bank]),
      .result_conn_match(result_conn_match[bank]),
      .result_key(result_key[bank*8 +: 8]),
      .free_valid(free_valid[bank]),
      .free_word(free_word[bank*8 +: 8])
    );
  end

endmodule
