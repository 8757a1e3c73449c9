// iSER initiator task scheduler
module iser_sched (
  // clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // doorbells
  input  logic         doorbell_valid,
  output logic         doorbell_ready,
  input  logic [31:0]  doorbell_data,

  // descriptors
  input  logic         desc_tvalid,
  output logic         desc_tready,
  input  logic [511:0] desc_tdata,
  input  logic         desc_tlast,

  // fetch requests
  output logic         fetch_valid,
  input  logic         fetch_ready,
  output logic [31:0]  fetch_data,

  // task completions
  output logic         task_cpl_tvalid,
  input  logic         task_cpl_tready,
  output logic [127:0] task_cpl_tdata,
  output logic         task_cpl_tlast,

  // register ring
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  // work requests
  output logic         wreq_tvalid,
  input  logic         wreq_tready,
  output logic [511:0] wreq_tdata,
  output logic         wreq_tlast,

  // responses
  input  logic         rsp_tvalid,
  output logic         rsp_tready,
  input  logic [255:0] rsp_tdata,
  input  logic         rsp_tlast,

  // send completions
  input  logic         send_cpl_valid,
  output logic         send_cpl_ready,
  input  logic [63:0]  send_cpl_data,

  // buffer checks and verdicts
  input  logic         check_valid,
  output logic         check_ready,
  input  logic [127:0] check_data,
  output logic         verdict_valid,
  output logic [15:0]  verdict_data,

  // receive pass-through
  input  logic [703:0] rx_in,
  output logic [703:0] rx_out
);

  logic        core_rst;
  logic        ring_rst;
  logic        core_cross_rst;
  logic        ring_cross_rst;

  logic        sweep_done;
  logic        run;

  logic        d_valid;
  logic [10:0] d_conn;
  logic        d_result_valid;
  logic        d_result_ok;
  logic [31:0] d_result_cmdsn;
  logic        r_valid;
  logic        r_ready;
  logic [10:0] r_conn;
  logic [31:0] r_exp_cmdsn;
  logic [31:0] r_max_cmdsn;
  logic        c_valid;
  logic        c_ready;
  logic [10:0] c_conn;
  logic [7:0]  c_slots;

  logic        s_access_valid;
  logic        s_access_ready;
  logic        s_access_write;
  logic [2:0]  s_access_field;
  logic [10:0] s_access_conn;
  logic [31:0] s_access_wdata;
  logic        s_access_done;
  logic [31:0] s_access_rdata;
  logic        a_access_valid;
  logic        a_access_ready;
  logic        a_access_write;
  logic [10:0] a_access_conn;
  logic [31:0] a_access_wdata;
  logic        a_access_done;
  logic [31:0] a_access_rdata;

  logic        stale_event;
  logic        retire_fail_event;
  logic        reject_event;
  logic        dropped_event;
  logic        overflow_event;

  logic        access_request;
  logic        access_write;
  logic [19:0] access_address;
  logic [31:0] access_wdata;
  logic        access_acknowledge;
  logic        access_error;
  logic [31:0] access_rdata;
  logic        event_request;
  logic [7:0]  event_count;
  logic [4:0]  event_bits;
  logic        event_acknowledge;

  // leave the chains to the flow
  assign scan_out = 16'd0;

  // synchronize the resets
  reset_control u_reset_control (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .core_rst(core_rst),
    .ring_rst(ring_rst),
    .core_cross_rst(core_cross_rst),
    .ring_cross_rst(ring_cross_rst)
  );

  // banks, flags and pickers
  bank_field u_bank_field (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .sweep_done(sweep_done),
    .run(run),
    .doorbell_valid(doorbell_valid),
    .doorbell_ready(doorbell_ready),
    .doorbell_data(doorbell_data),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_data(fetch_data),
    .d_valid(d_valid),
    .d_conn(d_conn),
    .d_result_valid(d_result_valid),
    .d_result_ok(d_result_ok),
    .d_result_cmdsn(d_result_cmdsn),
    .r_valid(r_valid),
    .r_ready(r_ready),
    .r_conn(r_conn),
    .r_exp_cmdsn(r_exp_cmdsn),
    .r_max_cmdsn(r_max_cmdsn),
    .c_valid(c_valid),
    .c_ready(c_ready),
    .c_conn(c_conn),
    .c_slots(c_slots),
    .s_access_valid(s_access_valid),
    .s_access_ready(s_access_ready),
    .s_access_write(s_access_write),
    .s_access_field(s_access_field),
    .s_access_conn(s_access_conn),
    .s_access_wdata(s_access_wdata),
    .s_access_done(s_access_done),
    .s_access_rdata(s_access_rdata),
    .overflow_event(overflow_event)
  );

  // dispatch, responses, buffer table and attributes
  task_engine u_task_engine (
    .clk(clk),
    .rst(core_rst),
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
    .rsp_tvalid(rsp_tvalid),
    .rsp_tready(rsp_tready),
    .rsp_tdata(rsp_tdata),
    .rsp_tlast(rsp_tlast),
    .task_cpl_tvalid(task_cpl_tvalid),
    .task_cpl_tready(task_cpl_tready),
    .task_cpl_tdata(task_cpl_tdata),
    .task_cpl_tlast(task_cpl_tlast),
    .send_cpl_valid(send_cpl_valid),
    .send_cpl_ready(send_cpl_ready),
    .send_cpl_data(send_cpl_data),
    .check_valid(check_valid),
    .check_ready(check_ready),
    .check_data(check_data),
    .verdict_valid(verdict_valid),
    .verdict_data(verdict_data),
    .d_valid(d_valid),
    .d_conn(d_conn),
    .d_result_valid(d_result_valid),
    .d_result_ok(d_result_ok),
    .d_result_cmdsn(d_result_cmdsn),
    .r_valid(r_valid),
    .r_ready(r_ready),
    .r_conn(r_conn),
    .r_exp_cmdsn(r_exp_cmdsn),
    .r_max_cmdsn(r_max_cmdsn),
    .c_valid(c_valid),
    .c_ready(c_ready),
    .c_conn(c_conn),
    .c_slots(c_slots),
    .a_access_valid(a_access_valid),
    .a_access_ready(a_access_ready),
    .a_access_write(a_access_write),
    .a_access_conn(a_access_conn),
    .a_access_wdata(a_access_wdata),
    .a_access_done(a_access_done),
    .a_access_rdata(a_access_rdata),
    .stale_event(stale_event),
    .retire_fail_event(retire_fail_event),
    .reject_event(reject_event),
    .dropped_event(dropped_event)
  );

  // ring node
  ring_node u_ring_node (
    .ring_clk(ring_clk),
    .rst(ring_rst),
    .cross_rst(ring_cross_rst),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .access_acknowledge(access_acknowledge),
    .access_error(access_error),
    .access_rdata(access_rdata),
    .event_request(event_request),
    .event_count(event_count),
    .event_bits(event_bits),
    .event_acknowledge(event_acknowledge)
  );

  // core half of the ring accesses
  ring_access u_ring_access (
    .clk(clk),
    .rst(core_rst),
    .cross_rst(core_cross_rst),
    .scan_en(scan_en),
    .sweep_done(sweep_done),
    .run(run),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .access_acknowledge(access_acknowledge),
    .access_error(access_error),
    .access_rdata(access_rdata),
    .s_access_valid(s_access_valid),
    .s_access_ready(s_access_ready),
    .s_access_write(s_access_write),
    .s_access_field(s_access_field),
    .s_access_conn(s_access_conn),
    .s_access_wdata(s_access_wdata),
    .s_access_done(s_access_done),
    .s_access_rdata(s_access_rdata),
    .a_access_valid(a_access_valid),
    .a_access_ready(a_access_ready),
    .a_access_write(a_access_write),
    .a_access_conn(a_access_conn),
    .a_access_wdata(a_access_wdata),
    .a_access_done(a_access_done),
    .a_access_rdata(a_access_rdata)
  );

  // core events to the ring
  event_cross u_event_cross (
    .clk(clk),
    .rst(core_cross_rst),
    .scan_en(scan_en),
    .stale_event(stale_event),
    .retire_fail_event(retire_fail_event),
    .reject_event(reject_event),
    .dropped_event(dropped_event),
    .overflow_event(overflow_event),
    .event_request(event_request),
    .event_count(event_count),
    .event_bits(event_bits),
    .event_acknowledge(event_acknowledge)
  );

  // receive bus
  rx_pipe u_rx_pipe (
    .clk(clk),
    .rx_in(rx_in),
    .rx_out(rx_out)
  );

endmodule
