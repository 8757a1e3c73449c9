// Connection state banks, flags and picker
module bank_field
  import iser_pkg::*;
#(
  parameter int RESPONSE_DEPTH = 4,
  parameter int COMPLETION_DEPTH = 4,
  parameter int HOST_DEPTH = 4,
  parameter int CAM_ENTRIES = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  output logic        sweep_done,
  input  logic        run,

  // doorbells
  input  logic        doorbell_valid,
  output logic        doorbell_ready,
  input  logic [31:0] doorbell_data,

  // fetch requests
  output logic        fetch_valid,
  input  logic        fetch_ready,
  output logic [31:0] fetch_data,

  // dispatch lane
  input  logic        d_valid,
  input  logic [10:0] d_conn,
  output logic        d_result_valid,
  output logic        d_result_ok,
  output logic [31:0] d_result_cmdsn,

  // response lane
  input  logic        r_valid,
  output logic        r_ready,
  input  logic [10:0] r_conn,
  input  logic [31:0] r_exp_cmdsn,
  input  logic [31:0] r_max_cmdsn,

  // send completion lane
  input  logic        c_valid,
  output logic        c_ready,
  input  logic [10:0] c_conn,
  input  logic [7:0]  c_slots,

  // ring accesses to the state
  input  logic        s_access_valid,
  output logic        s_access_ready,
  input  logic        s_access_write,
  input  logic [2:0]  s_access_field,
  input  logic [10:0] s_access_conn,
  input  logic [31:0] s_access_wdata,
  output logic        s_access_done,
  output logic [31:0] s_access_rdata,

  output logic        overflow_event
);

  localparam int RESPONSE_WIDTH = 65;
  localparam int COMPLETION_WIDTH = 8;
  localparam int HOST_WIDTH = 37;

  logic unit_rst;

  reset_pipe reset_stage (
    .clk(clk),
    .reset_in(rst),
    .reset_out(unit_rst)
  );

  // sweep
  logic                 sweep_valid;
  logic [WORD_BITS-1:0] sweep_address;

  sweep_control sweep (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .sweep_valid(sweep_valid),
    .sweep_address(sweep_address),
    .sweep_done(sweep_done)
  );

  // doorbells
  logic                 doorbell_out_valid;
  logic [CONN_BITS-1:0] doorbell_out_connection;
  logic [7:0]           doorbell_out_count;
  logic                 doorbell_take;

  doorbell_intake doorbells (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .enable(sweep_done & run),
    .doorbell_valid(doorbell_valid),
    .doorbell_ready(doorbell_ready),
    .doorbell_data(doorbell_data),
    .out_valid(doorbell_out_valid),
    .out_connection(doorbell_out_connection),
    .out_count(doorbell_out_count),
    .out_take(doorbell_take)
  );

  // merge ring accesses and doorbells, ring first
  logic                  host_in_valid;
  logic                  host_in_ready;
  logic [CONN_BITS-1:0]  host_in_connection;
  logic [HOST_WIDTH-1:0] host_in_payload;

  assign host_in_valid = s_access_valid | doorbell_out_valid;
  assign host_in_connection = s_access_valid ? s_access_conn : doorbell_out_connection;
  assign host_in_payload = s_access_valid ? {1'b0, s_access_write, s_access_field, s_access_wdata}
                                          : {1'b1, 1'b0, 3'd0, 24'd0, doorbell_out_count};
  assign s_access_ready = host_in_ready;
  assign doorbell_take = host_in_ready & !s_access_valid;

  // A response whose MaxCmdSN lies below ExpCmdSN - 1 changes neither
  logic response_ignore;

  assign response_ignore = serial_lt(r_max_cmdsn, r_exp_cmdsn - 32'd1);

  // lanes
  logic [BANKS-1:0]            response_credit;
  logic [BANKS-1:0]            completion_credit;
  logic [BANKS-1:0]            host_credit;
  logic                        response_issue_valid;
  logic [BANK_BITS-1:0]        response_issue_bank;
  logic [WORD_BITS-1:0]        response_issue_word;
  logic [RESPONSE_WIDTH-1:0]   response_issue_payload;
  logic                        completion_issue_valid;
  logic [BANK_BITS-1:0]        completion_issue_bank;
  logic [WORD_BITS-1:0]        completion_issue_word;
  logic [COMPLETION_WIDTH-1:0] completion_issue_payload;
  logic                        host_issue_valid;
  logic [BANK_BITS-1:0]        host_issue_bank;
  logic [WORD_BITS-1:0]        host_issue_word;
  logic [HOST_WIDTH-1:0]       host_issue_payload;

  lane_issue #(
    .WIDTH(RESPONSE_WIDTH),
    .DEPTH(RESPONSE_DEPTH)
  ) response_lane (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .enable(sweep_done),
    .in_valid(r_valid),
    .in_ready(r_ready),
    .in_connection(r_conn),
    .in_payload({response_ignore, r_max_cmdsn, r_exp_cmdsn}),
    .credit_return(response_credit),
    .issue_valid(response_issue_valid),
    .issue_bank(response_issue_bank),
    .issue_word(response_issue_word),
    .issue_payload(response_issue_payload)
  );

  lane_issue #(
    .WIDTH(COMPLETION_WIDTH),
    .DEPTH(COMPLETION_DEPTH)
  ) completion_lane (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .enable(sweep_done),
    .in_valid(c_valid),
    .in_ready(c_ready),
    .in_connection(c_conn),
    .in_payload(c_slots),
    .credit_return(completion_credit),
    .issue_valid(completion_issue_valid),
    .issue_bank(completion_issue_bank),
    .issue_word(completion_issue_word),
    .issue_payload(completion_issue_payload)
  );

  lane_issue #(
    .WIDTH(HOST_WIDTH),
    .DEPTH(HOST_DEPTH)
  ) host_lane (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .enable(sweep_done),
    .in_valid(host_in_valid),
    .in_ready(host_in_ready),
    .in_connection(host_in_connection),
    .in_payload(host_in_payload),
    .credit_return(host_credit),
    .issue_valid(host_issue_valid),
    .issue_bank(host_issue_bank),
    .issue_word(host_issue_word),
    .issue_payload(host_issue_payload)
  );

  // place the dispatch connection
  logic [BANK_BITS-1:0] dispatch_bank;
  logic [WORD_BITS-1:0] dispatch_word;

  assign dispatch_bank = BANK_BITS'(d_conn % BANKS);
  assign dispatch_word = WORD_BITS'(d_conn / BANKS);

  // tiles
  logic                                 grant_valid;
  logic [BANK_BITS-1:0]                 grant_bank;
  logic                                 grant_class;
  logic [WORD_BITS-1:0]                 grant_index;
  logic [BANKS-1:0][1:0]                winner_valid;
  logic [BANKS-1:0][1:0][WORD_BITS-1:0] winner_index;
  logic [BANKS-1:0]                     tile_dispatch_done;
  logic [BANKS-1:0]                     tile_dispatch_ok;
  logic [BANKS-1:0][31:0]               tile_dispatch_cmdsn;
  logic [BANKS-1:0]                     tile_access_done;
  logic [BANKS-1:0][31:0]               tile_access_data;
  logic [BANKS-1:0]                     tile_overflow;

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_tile
    bank_tile #(
      .TILE(bank),
      .RESPONSE_DEPTH(RESPONSE_DEPTH),
      .COMPLETION_DEPTH(COMPLETION_DEPTH),
      .HOST_DEPTH(HOST_DEPTH),
      .CAM_ENTRIES(CAM_ENTRIES)
    ) tile (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .sweep_valid(sweep_valid),
      .sweep_address(sweep_address),
      .dispatch_valid(d_valid),
      .dispatch_bank(dispatch_bank),
      .dispatch_word(dispatch_word),
      .response_valid(response_issue_valid),
      .response_bank(response_issue_bank),
      .response_word(response_issue_word),
      .response_payload(response_issue_payload),
      .response_credit(response_credit[bank]),
      .completion_valid(completion_issue_valid),
      .completion_bank(completion_issue_bank),
      .completion_word(completion_issue_word),
      .completion_payload(completion_issue_payload),
      .completion_credit(completion_credit[bank]),
      .host_valid(host_issue_valid),
      .host_bank(host_issue_bank),
      .host_word(host_issue_word),
      .host_payload(host_issue_payload),
      .host_credit(host_credit[bank]),
      .grant_valid(grant_valid),
      .grant_bank(grant_bank),
      .grant_class(grant_class),
      .grant_index(grant_index),
      .winner_valid(winner_valid[bank]),
      .winner_index(winner_index[bank]),
      .dispatch_done(tile_dispatch_done[bank]),
      .dispatch_ok(tile_dispatch_ok[bank]),
      .dispatch_cmdsn(tile_dispatch_cmdsn[bank]),
      .access_done(tile_access_done[bank]),
      .access_data(tile_access_data[bank]),
      .overflow(tile_overflow[bank])
    );
  end

  // central pick
  picker fetch_pick (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .run(run),
    .winner_valid(winner_valid),
    .winner_index(winner_index),
    .grant_valid(grant_valid),
    .grant_bank(grant_bank),
    .grant_class(grant_class),
    .grant_index(grant_index),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_data(fetch_data)
  );

  // gather the results of the tiles
  logic [31:0] dispatch_cmdsn;
  logic [31:0] access_data;

  always_comb begin
    dispatch_cmdsn = '0;
    access_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      dispatch_cmdsn = dispatch_cmdsn | tile_dispatch_cmdsn[bank];
      access_data = access_data | tile_access_data[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      d_result_valid <= 1'b0;
      s_access_done <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      d_result_valid <= |tile_dispatch_done;
      s_access_done <= |tile_access_done;
      overflow_event <= |tile_overflow;
    end
  end

  always_ff @(posedge clk) begin
    d_result_ok <= |tile_dispatch_ok;
    d_result_cmdsn <= dispatch_cmdsn;
    s_access_rdata <= access_data;
  end

endmodule
