// Descriptor dispatch
module dispatch
  import iser_pkg::*;
#(
  parameter int INFLIGHT = 5,
  parameter int INDEX_BITS = $clog2(INFLIGHT)
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           sweep_done,
  input  logic                           run,

  // descriptors
  input  logic                           desc_tvalid,
  output logic                           desc_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0]                   desc_tdata,
  input  logic                           desc_tlast,
  /* verilator lint_on UNUSEDSIGNAL */

  // work requests
  output logic                           wreq_tvalid,
  input  logic                           wreq_tready,
  output logic [511:0]                   wreq_tdata,
  output logic                           wreq_tlast,

  // D lane
  output logic                           d_valid,
  output logic [CONN_BITS-1:0]           d_conn,
  input  logic                           d_result_valid,
  input  logic                           d_result_ok,
  input  logic [31:0]                    d_result_cmdsn,

  // tag allocator
  input  logic [TAG_BITS-1:0]            offer_tag,
  input  logic [7:0]                     offer_key,
  input  logic                           next_valid,
  output logic                           take,
  output logic [BUFFER_BANKS-1:0]        write_busy,

  // attribute read
  output logic                           attr_read_valid,
  output logic [CONN_BITS-1:0]           attr_read_conn,
  input  logic                           attr_read_done,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                    attr_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // buffer bank requests
  output logic [BUFFER_BANKS-1:0]        request_valid,
  output logic                           request_cancel,
  output logic [7:0]                     request_word,
  output logic [INDEX_BITS-1:0]          request_index,
  output logic [ENTRY_KEY_LSB+7:0]       request_entry,
  input  logic [BUFFER_BANKS-1:0]        write_issued,
  input  logic [BUFFER_BANKS*INDEX_BITS-1:0] write_index,
  input  logic [BUFFER_BANKS-1:0]        cancel_popped,

  // events
  output logic                           stale_event,
  output logic                           drop_event
);

  localparam int TEMPLATE_BITS = 320;
  localparam int ENTRY_BITS = ENTRY_KEY_LSB + 8;

  function automatic logic [31:0] swap32(input logic [31:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  function automatic logic [63:0] swap64(input logic [63:0] value);
    return {swap32(value[31:0]), swap32(value[63:32])};
  endfunction

  function automatic logic [INDEX_BITS-1:0] following(input logic [INDEX_BITS-1:0] pointer);
    return pointer == INDEX_BITS'(INFLIGHT - 1) ? '0 : pointer + 1'b1;
  endfunction

  logic rst_local;

  reset_pipe reset_stage (
    .clk(clk),
    .reset_in(rst),
    .reset_out(rst_local)
  );

  // descriptor intake
  logic                     live_mode;
  logic                     desc_live;
  logic                     desc_drop;
  logic [CONN_BITS-1:0]     desc_conn;
  logic                     desc_read;
  logic                     desc_write;
  logic [31:0]              desc_length;
  logic [47:0]              desc_base;
  logic [TEMPLATE_BITS-1:0] desc_template;

  always_ff @(posedge clk) begin
    desc_conn <= desc_tdata[10:0];
    desc_read <= desc_tdata[12];
    desc_write <= desc_tdata[13];
    desc_length <= desc_tdata[63:32];
    desc_base <= desc_tdata[111:64];
    desc_template <= {desc_tdata[511:352], desc_tdata[319:288], desc_tdata[255:128]};
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      desc_live <= 1'b0;
      desc_drop <= 1'b0;
    end else begin
      desc_live <= desc_tvalid && desc_tready && live_mode;
      desc_drop <= desc_tvalid && desc_tready && !live_mode;
    end
  end

  assign drop_event = desc_drop;
  assign d_valid = desc_live;
  assign d_conn = desc_conn;
  assign take = desc_live;
  assign attr_read_valid = desc_live;
  assign attr_read_conn = desc_conn;

  // task slots in flight, in descriptor order
  logic [INFLIGHT-1:0]      held;
  logic [INFLIGHT-1:0]      resulted;
  logic [INFLIGHT-1:0]      landed;
  logic                     slot_ok [INFLIGHT];
  logic [31:0]              slot_cmdsn [INFLIGHT];
  logic [TEMPLATE_BITS-1:0] slot_template [INFLIGHT];
  logic [47:0]              slot_base [INFLIGHT];
  logic                     slot_read [INFLIGHT];
  logic                     slot_write [INFLIGHT];
  logic [TAG_BITS-1:0]      slot_tag [INFLIGHT];
  logic [7:0]               slot_key [INFLIGHT];
  logic [INFLIGHT-1:0][23:0] slot_qp;
  logic [INDEX_BITS-1:0]    alloc_pointer;
  logic [INDEX_BITS-1:0]    result_pointer;
  logic [INDEX_BITS-1:0]    head_pointer;
  logic [INDEX_BITS:0]      occupancy;
  logic                     pop;

  for (genvar slot = 0; slot < INFLIGHT; slot++) begin : gen_slot
    logic                     descriptor_clk;
    logic                     result_clk;
    logic [TEMPLATE_BITS-1:0] template_bits;
    logic [47:0]              base;
    logic                     read_right;
    logic                     write_right;
    logic [TAG_BITS-1:0]      tag;
    logic [7:0]               key;
    logic                     ok;
    logic [31:0]              cmdsn;

    clock_gate descriptor_gate (
      .clk(clk),
      .enable(desc_live && alloc_pointer == slot),
      .test_enable(scan_en),
      .gated_clk(descriptor_clk)
    );

    clock_gate result_gate (
      .clk(clk),
      .enable(d_result_valid && result_pointer == slot),
      .test_enable(scan_en),
      .gated_clk(result_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      template_bits <= desc_template;
      base <= desc_base;
      read_right <= desc_read;
      write_right <= desc_write;
      tag <= offer_tag;
      key <= offer_key;
    end

    always_ff @(posedge result_clk) begin
      ok <= d_result_ok;
      cmdsn <= d_result_cmdsn;
    end

    assign slot_template[slot] = template_bits;
    assign slot_base[slot] = base;
    assign slot_read[slot] = read_right;
    assign slot_write[slot] = write_right;
    assign slot_tag[slot] = tag;
    assign slot_key[slot] = key;
    assign slot_ok[slot] = ok;
    assign slot_cmdsn[slot] = cmdsn;
  end

  // attribute word arrives three cycles after the read
  logic [INDEX_BITS-1:0] qp_index [3];

  always_ff @(posedge clk) begin
    qp_index[0] <= alloc_pointer;
    qp_index[1] <= qp_index[0];
    qp_index[2] <= qp_index[1];
  end

  // gate each slot's QP number on its attribute word
  for (genvar slot = 0; slot < INFLIGHT; slot++) begin : gen_qp
    logic qp_clk;

    clock_gate qp_gate (
      .clk(clk),
      .enable(attr_read_done && qp_index[2] == INDEX_BITS'(slot)),
      .test_enable(scan_en),
      .gated_clk(qp_clk)
    );

    always_ff @(posedge qp_clk) begin
      slot_qp[slot] <= attr_read_data[23:0];
    end
  end

  // landed writes reported by the banks
  logic [INFLIGHT-1:0] landing;

  always_comb begin
    landing = '0;
    for (int bank = 0; bank < BUFFER_BANKS; bank++) begin
      if (write_issued[bank]) begin
        landing[write_index[bank*INDEX_BITS +: INDEX_BITS]] = 1'b1;
      end
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < INFLIGHT; slot++) begin
      if (rst_local) begin
        held[slot] <= 1'b0;
        resulted[slot] <= 1'b0;
        landed[slot] <= 1'b0;
      end else if (desc_live && alloc_pointer == INDEX_BITS'(slot)) begin
        held[slot] <= 1'b1;
        resulted[slot] <= 1'b0;
        landed[slot] <= 1'b0;
      end else begin
        if (pop && head_pointer == INDEX_BITS'(slot)) begin
          held[slot] <= 1'b0;
        end
        if (d_result_valid && result_pointer == INDEX_BITS'(slot)) begin
          resulted[slot] <= 1'b1;
        end
        if (landing[slot]) begin
          landed[slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      alloc_pointer <= '0;
      result_pointer <= '0;
      head_pointer <= '0;
      occupancy <= '0;
    end else begin
      if (desc_live) begin
        alloc_pointer <= following(alloc_pointer);
      end
      if (d_result_valid) begin
        result_pointer <= following(result_pointer);
      end
      if (pop) begin
        head_pointer <= following(head_pointer);
      end
      occupancy <= occupancy + (INDEX_BITS + 1)'(desc_live) - (INDEX_BITS + 1)'(pop);
    end
  end

  // head of the slots; a result arriving now belongs to the head if it has none yet
  logic                 head_done;
  logic                 head_ok;
  logic                 head_go;
  logic                 head_cancel;
  logic [TAG_BITS-1:0]  head_tag;
  logic [7:0]           head_key;
  logic [31:0]          head_stag;
  logic [63:0]          head_address;
  logic                 head_read;
  logic                 head_write;

  assign head_done = held[head_pointer] && landed[head_pointer] && (resulted[head_pointer] || d_result_valid);
  assign head_ok = resulted[head_pointer] ? slot_ok[head_pointer] : d_result_ok;
  assign head_go = head_done && head_ok;
  assign head_tag = slot_tag[head_pointer];
  assign head_key = slot_key[head_pointer];
  assign head_stag = {13'd0, head_tag, head_key};
  assign head_address = {16'd0, slot_base[head_pointer]};
  assign head_read = slot_read[head_pointer];
  assign head_write = slot_write[head_pointer];

  // work request beats
  logic [383:0]             beat0;
  logic [383:0]             beat1;
  logic [TEMPLATE_BITS-1:0] head_template;

  assign head_template = slot_template[head_pointer];

  always_comb begin
    beat0 = '0;
    beat0[23:0] = slot_qp[head_pointer];
    beat0[39:32] = {4'h1, head_write, head_read, 2'b00};
    beat0[95:64] = head_write ? swap32(head_stag) : 32'd0;
    beat0[159:96] = head_write ? swap64(head_address) : 64'd0;
    beat0[191:160] = head_read ? swap32(head_stag) : 32'd0;
    beat0[255:192] = head_read ? swap64(head_address) : 64'd0;
  end

  always_comb begin
    beat1 = '0;
    beat1[127:0] = head_template[127:0];
    beat1[159:128] = swap32({21'd0, head_tag});
    beat1[191:160] = head_template[159:128];
    beat1[223:192] = swap32(slot_cmdsn[head_pointer]);
    beat1[383:224] = head_template[319:160];
  end

  // output register, beat 1 always follows beat 0
  logic         out_beat1;
  logic         send_beat1;
  logic         advance;
  logic         load;
  logic [383:0] out_data;

  assign send_beat1 = wreq_tvalid && !out_beat1;
  assign advance = !wreq_tvalid || wreq_tready;
  assign load = advance && (send_beat1 || head_go);

  always_ff @(posedge clk) begin
    if (rst_local) begin
      wreq_tvalid <= 1'b0;
      out_beat1 <= 1'b0;
    end else if (advance) begin
      wreq_tvalid <= send_beat1 || head_go;
      out_beat1 <= send_beat1;
    end
  end

  // load through a clock gate so that the ready pin reaches one cell
  logic output_clk;

  clock_gate output_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= send_beat1 ? beat1 : beat0;
  end

  assign wreq_tdata = {128'd0, out_data};
  assign wreq_tlast = out_beat1;

  // cancel the head when its D operation failed; new writes take the request first
  logic [BUFFER_BANKS-1:0] cancel_busy;

  assign head_cancel = head_done && !head_ok && !desc_live && !cancel_busy[head_tag[2:0]];
  assign pop = (advance && send_beat1) || head_cancel;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      request_valid <= '0;
    end else if (desc_live) begin
      request_valid <= BUFFER_BANKS'(1) << offer_tag[2:0];
    end else if (head_cancel) begin
      request_valid <= BUFFER_BANKS'(1) << head_tag[2:0];
    end else begin
      request_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    request_cancel <= !desc_live;
    request_word <= desc_live ? offer_tag[TAG_BITS-1:3] : head_tag[TAG_BITS-1:3];
    request_index <= alloc_pointer;
  end

  // buffer entry of the new task
  logic                  entry_clk;
  logic [ENTRY_BITS-1:0] entry;

  clock_gate entry_gate (
    .clk(clk),
    .enable(desc_live),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry[ENTRY_BASE_LSB +: 48] <= desc_base;
    entry[ENTRY_LENGTH_LSB +: 32] <= desc_length;
    entry[ENTRY_CONN_LSB +: CONN_BITS] <= CONN_BITS'(connection_index(desc_conn));
    entry[ENTRY_READ_BIT] <= desc_read;
    entry[ENTRY_WRITE_BIT] <= desc_write;
    entry[ENTRY_KEY_LSB +: 8] <= offer_key;
  end

  assign request_entry = entry;

  // one pending write and one pending cancel per bank
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BUFFER_BANKS; bank++) begin
      if (rst_local) begin
        write_busy[bank] <= 1'b0;
      end else begin
        if (desc_live && offer_tag[2:0] == 3'(bank)) begin
          write_busy[bank] <= 1'b1;
        end else if (write_issued[bank]) begin
          write_busy[bank] <= 1'b0;
        end
      end
    end
  end

  // gate the cancel flags, which change only on a failed D operation
  logic cancel_clk;

  clock_gate cancel_gate (
    .clk(clk),
    .enable(rst_local || head_cancel || cancel_popped != '0),
    .test_enable(scan_en),
    .gated_clk(cancel_clk)
  );

  always_ff @(posedge cancel_clk) begin
    for (int bank = 0; bank < BUFFER_BANKS; bank++) begin
      if (rst_local) begin
        cancel_busy[bank] <= 1'b0;
      end else begin
        if (head_cancel && head_tag[2:0] == 3'(bank)) begin
          cancel_busy[bank] <= 1'b1;
        end else if (cancel_popped[bank]) begin
          cancel_busy[bank] <= 1'b0;
        end
      end
    end
  end

  // descriptor ready, at most one live descriptor every two cycles; the allocator offers only
  // tags of banks without a pending write
  logic live_accept;
  logic room;

  assign live_accept = desc_tvalid && desc_tready && live_mode;
  assign room = occupancy + (INDEX_BITS + 1)'(desc_live) <= (INDEX_BITS + 1)'(INFLIGHT - 1);

  always_ff @(posedge clk) begin
    if (rst_local) begin
      desc_tready <= 1'b0;
      live_mode <= 1'b0;
    end else begin
      desc_tready <= sweep_done && (!run || (!live_accept && next_valid && room));
      live_mode <= run;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (rst_local) begin
      stale_event <= 1'b0;
    end else begin
      stale_event <= d_result_valid && !d_result_ok;
    end
  end

endmodule
