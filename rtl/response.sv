// Response intake and task completion
module response
  import iser_pkg::*;
#(
  parameter int R_DEPTH = 3,
  parameter int CONTEXTS = 16,
  parameter int ID_BITS = $clog2(CONTEXTS),
  parameter int RETIRE_CREDITS = 4
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           sweep_done,

  // responses
  input  logic                           rsp_tvalid,
  output logic                           rsp_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]                   rsp_tdata,
  input  logic                           rsp_tlast,
  /* verilator lint_on UNUSEDSIGNAL */

  // task completions
  output logic                           task_cpl_tvalid,
  input  logic                           task_cpl_tready,
  output logic [127:0]                   task_cpl_tdata,
  output logic                           task_cpl_tlast,

  // R lane
  output logic                           r_valid,
  input  logic                           r_ready,
  output logic [CONN_BITS-1:0]           r_conn,
  output logic [31:0]                    r_exp_cmdsn,
  output logic [31:0]                    r_max_cmdsn,

  // retire reads to the buffer banks
  output logic [BUFFER_BANKS-1:0]        retire_valid,
  output logic [7:0]                     retire_word,
  output logic [ID_BITS-1:0]             retire_id,
  output logic [CONN_BITS-1:0]           retire_conn,
  output logic                           retire_bad,
  input  logic [BUFFER_BANKS-1:0]        retire_popped,
  input  logic [BUFFER_BANKS-1:0]        result_valid,
  input  logic [BUFFER_BANKS*ID_BITS-1:0] result_id,
  input  logic [BUFFER_BANKS-1:0]        result_allocated,
  input  logic [BUFFER_BANKS-1:0]        result_conn_match,
  input  logic [BUFFER_BANKS*8-1:0]      result_key,

  // events
  output logic                           retire_fail_event
);

  localparam int CREDIT_BITS = $clog2(RETIRE_CREDITS + 1);
  localparam int R_COUNT_BITS = $clog2(R_DEPTH + 1);
  localparam int R_POINTER_BITS = $clog2(R_DEPTH);

  typedef struct packed {
    logic [CONN_BITS-1:0] conn;
    logic [31:0]          exp_cmdsn;
    logic [31:0]          max_cmdsn;
  } window_t;

  typedef struct packed {
    logic [31:0]          itt;
    logic [CONN_BITS-1:0] conn;
    logic [7:0]           code;
    logic [7:0]           status;
    logic [31:0]          statsn;
    logic                 invalidate;
    logic                 invalid_tag_match;
    logic [7:0]           invalid_key;
  } context_t;

  function automatic logic [ID_BITS-1:0] first_set(input logic [CONTEXTS-1:0] bits);
    logic [ID_BITS-1:0] index;
    index = '0;
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      if (bits[i]) begin
        index = ID_BITS'(i);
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

  // response intake
  logic                 rsp_taken;
  logic [CONN_BITS-1:0] rsp_conn;
  logic                 rsp_retire;
  logic                 rsp_invalidate;
  logic [7:0]           rsp_status;
  logic [7:0]           rsp_code;
  logic [31:0]          rsp_itt;
  logic [31:0]          rsp_statsn;
  logic [31:0]          rsp_exp_cmdsn;
  logic [31:0]          rsp_max_cmdsn;
  logic [31:0]          rsp_invalid_stag;

  always_ff @(posedge clk) begin
    rsp_conn <= rsp_tdata[10:0];
    rsp_retire <= rsp_tdata[11];
    rsp_invalidate <= rsp_tdata[12];
    rsp_status <= rsp_tdata[23:16];
    rsp_code <= rsp_tdata[31:24];
    rsp_itt <= rsp_tdata[63:32];
    rsp_statsn <= rsp_tdata[95:64];
    rsp_exp_cmdsn <= rsp_tdata[127:96];
    rsp_max_cmdsn <= rsp_tdata[159:128];
    rsp_invalid_stag <= rsp_tdata[191:160];
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      rsp_taken <= 1'b0;
    end else begin
      rsp_taken <= rsp_tvalid && rsp_tready;
    end
  end

  // R lane queue
  window_t [R_DEPTH-1:0]     r_queue;
  logic [R_POINTER_BITS-1:0] r_write;
  logic [R_POINTER_BITS-1:0] r_read;
  logic [R_COUNT_BITS-1:0]   r_count;
  logic                      r_pop;
  window_t                   r_new;
  window_t                   r_head;

  assign r_new = '{conn: rsp_conn, exp_cmdsn: rsp_exp_cmdsn, max_cmdsn: rsp_max_cmdsn};
  assign r_valid = r_count != '0;
  assign r_pop = r_valid && r_ready;

  // gate each entry on its own write
  for (genvar entry = 0; entry < R_DEPTH; entry++) begin : gen_r_entry
    logic entry_clk;

    clock_gate entry_gate (
      .clk(clk),
      .enable(rsp_taken && r_write == R_POINTER_BITS'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      r_queue[entry] <= r_new;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      r_write <= '0;
      r_read <= '0;
      r_count <= '0;
    end else begin
      if (rsp_taken) begin
        r_write <= r_write == R_POINTER_BITS'(R_DEPTH - 1) ? '0 : r_write + 1'b1;
      end
      if (r_pop) begin
        r_read <= r_read == R_POINTER_BITS'(R_DEPTH - 1) ? '0 : r_read + 1'b1;
      end
      r_count <= r_count + R_COUNT_BITS'(rsp_taken) - R_COUNT_BITS'(r_pop);
    end
  end

  // Read the head through a mux of the entries alone. The pointer wraps at the last entry, so
  // its upper code never occurs; it selects the entry below, as the netlist of release 1.0 does.
  always_comb begin
    r_head = r_queue[0];
    for (int code = 1; code < 2 ** R_POINTER_BITS; code++) begin
      if (r_read == R_POINTER_BITS'(code)) begin
        r_head = r_queue[code < R_DEPTH ? code : code - (2 ** R_POINTER_BITS - R_DEPTH)];
      end
    end
  end

  assign r_conn = r_head.conn;
  assign r_exp_cmdsn = r_head.exp_cmdsn;
  assign r_max_cmdsn = r_head.max_cmdsn;

  // completion contexts
  logic [CONTEXTS-1:0] free_ids;
  logic [CONTEXTS-1:0] done;
  logic [ID_BITS:0]    free_count;
  logic [ID_BITS-1:0]  new_id;
  logic                alloc;
  logic                transfer;
  logic [CONTEXTS-1:0] showing;
  context_t            context_new;
  context_t            contexts [CONTEXTS];
  logic [CONTEXTS-1:0][1:0] outcome;
  logic [CONTEXTS-1:0][7:0] task_key;

  assign alloc = rsp_taken && rsp_retire;
  assign new_id = first_set(free_ids);

  always_comb begin
    context_new.itt = rsp_itt;
    context_new.conn = rsp_conn;
    context_new.code = rsp_code;
    context_new.status = rsp_status;
    context_new.statsn = rsp_statsn;
    context_new.invalidate = rsp_invalidate;
    context_new.invalid_tag_match = rsp_invalid_stag[31:19] == 13'd0 && rsp_invalid_stag[18:8] == rsp_itt[TAG_BITS-1:0];
    context_new.invalid_key = rsp_invalid_stag[7:0];
  end

  for (genvar index = 0; index < CONTEXTS; index++) begin : gen_context
    logic       context_clk;
    logic       result_clk;
    logic       state_clk;
    context_t   stored;
    logic       claim;
    logic       free_next;
    logic       done_next;
    logic       arrived;
    logic       allocated;
    logic       conn_match;
    logic [7:0] key;

    assign claim = alloc && new_id == index;

    clock_gate context_gate (
      .clk(clk),
      .enable(claim),
      .test_enable(scan_en),
      .gated_clk(context_clk)
    );

    always_ff @(posedge context_clk) begin
      stored <= context_new;
    end

    assign contexts[index] = stored;

    logic       arrived_last;
    logic       stored_allocated;
    logic       stored_conn_match;

    // take the result of the bank that read this context's tag
    always_comb begin
      arrived = 1'b0;
      allocated = 1'b0;
      conn_match = 1'b0;
      key = '0;
      for (int bank = 0; bank < BUFFER_BANKS; bank++) begin
        if (result_valid[bank] && result_id[bank*ID_BITS +: ID_BITS] == index) begin
          arrived = 1'b1;
          allocated = result_allocated[bank];
          conn_match = result_conn_match[bank];
          key = result_key[bank*8 +: 8];
        end
      end
    end

    // store the bank's result
    clock_gate result_gate (
      .clk(clk),
      .enable(arrived),
      .test_enable(scan_en),
      .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk) begin
      task_key[index] <= key;
      stored_allocated <= allocated;
      stored_conn_match <= conn_match;
    end

    // The state gate opens for the whole time that the context is shown, not only on the
    // transfer, to keep the ready pin out of the enable.
    clock_gate state_gate (
      .clk(clk),
      .enable(rst_local || claim || arrived_last || showing[index]),
      .test_enable(scan_en),
      .gated_clk(state_clk)
    );

    // judge the retire in the cycle after its result arrived
    always_ff @(posedge state_clk) begin
      if (arrived_last) begin
        if (!stored_allocated) begin
          outcome[index] <= OUTCOME_NOT_ALLOCATED[1:0];
        end else if (!stored_conn_match) begin
          outcome[index] <= OUTCOME_CONNECTION[1:0];
        end else if (stored.invalidate && !(stored.invalid_tag_match && stored.invalid_key == task_key[index])) begin
          outcome[index] <= OUTCOME_STAG[1:0];
        end else begin
          outcome[index] <= OUTCOME_OK[1:0];
        end
      end
    end

    always_comb begin
      free_next = free_ids[index];
      done_next = done[index];
      if (rst_local) begin
        free_next = 1'b1;
        done_next = 1'b0;
      end else begin
        if (claim) begin
          free_next = 1'b0;
        end else if (transfer && showing[index]) begin
          free_next = 1'b1;
        end
        if (arrived_last) begin
          done_next = 1'b1;
        end else if (transfer && showing[index]) begin
          done_next = 1'b0;
        end
      end
    end

    always_ff @(posedge state_clk) begin
      free_ids[index] <= free_next;
      done[index] <= done_next;
    end

    always_ff @(posedge clk) begin
      if (rst_local) begin
        arrived_last <= 1'b0;
      end else begin
        arrived_last <= arrived;
      end
    end
  end

  // retire request and bank credits
  logic [BUFFER_BANKS-1:0][CREDIT_BITS-1:0] credit;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      retire_valid <= '0;
    end else begin
      retire_valid <= alloc ? BUFFER_BANKS'(1) << rsp_itt[2:0] : '0;
    end
  end

  always_ff @(posedge clk) begin
    retire_word <= rsp_itt[TAG_BITS-1:3];
    retire_id <= new_id;
    retire_conn <= rsp_conn;
    retire_bad <= rsp_itt[31:TAG_BITS] != '0;
  end

  // gate each bank's credit on its retire, its pop and the reset
  for (genvar bank = 0; bank < BUFFER_BANKS; bank++) begin : gen_credit
    logic credit_clk;
    logic retire_here;

    assign retire_here = alloc && rsp_itt[2:0] == 3'(bank);

    clock_gate credit_gate (
      .clk(clk),
      .enable(rst_local || retire_here || retire_popped[bank]),
      .test_enable(scan_en),
      .gated_clk(credit_clk)
    );

    always_ff @(posedge credit_clk) begin
      if (rst_local) begin
        credit[bank] <= CREDIT_BITS'(RETIRE_CREDITS);
      end else begin
        case ({retire_here, retire_popped[bank]})
          2'b10: credit[bank] <= credit[bank] - 1'b1;
          2'b01: credit[bank] <= credit[bank] + 1'b1;
          default: credit[bank] <= credit[bank];
        endcase
      end
    end
  end

  // count a release one cycle late to keep the ready pin out of the counter
  logic released;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      released <= 1'b0;
    end else begin
      released <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      free_count <= (ID_BITS + 1)'(CONTEXTS);
    end else begin
      free_count <= free_count - (ID_BITS + 1)'(alloc) + (ID_BITS + 1)'(released);
    end
  end

  // response ready, counting the beat taken at this edge from the pins
  logic                    pin_accept;
  logic                    pin_retire;
  logic [2:0]              pin_bank;
  logic                    r_room;
  logic                    id_room;
  logic [BUFFER_BANKS-1:0] credit_room;

  assign pin_accept = rsp_tvalid && rsp_tready;
  assign pin_retire = pin_accept && rsp_tdata[11];
  assign pin_bank = rsp_tdata[34:32];
  assign r_room = r_count + R_COUNT_BITS'(rsp_taken) + R_COUNT_BITS'(pin_accept) <= R_COUNT_BITS'(R_DEPTH - 1) + R_COUNT_BITS'(r_pop);
  assign id_room = free_count >= (ID_BITS + 1)'(1) + (ID_BITS + 1)'(alloc) + (ID_BITS + 1)'(pin_retire);

  always_comb begin
    for (int bank = 0; bank < BUFFER_BANKS; bank++) begin
      credit_room[bank] = credit[bank] >= CREDIT_BITS'(1) + CREDIT_BITS'(alloc && rsp_itt[2:0] == 3'(bank)) + CREDIT_BITS'(pin_retire && pin_bank == 3'(bank));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      rsp_tready <= 1'b0;
    end else begin
      rsp_tready <= sweep_done && r_room && id_room && &credit_room;
    end
  end

  // pick the first finished context after the last one sent, else the first one; the context
  // stays allocated while it is shown on the output
  logic [CONTEXTS-1:0] candidates;
  logic [CONTEXTS-1:0] after_last;
  logic [CONTEXTS-1:0] upper;
  logic [CONTEXTS-1:0] pick;
  logic                advance;
  logic                load;
  context_t            picked;
  logic [1:0]          picked_outcome;
  logic [7:0]          picked_key;
  logic [31:0]         picked_stag;

  assign candidates = done & ~showing;
  assign upper = candidates & after_last;
  assign pick = (upper != '0) ? (upper & (~upper + 1'b1)) : (candidates & (~candidates + 1'b1));
  assign advance = !task_cpl_tvalid || task_cpl_tready;
  assign transfer = task_cpl_tvalid && task_cpl_tready;
  assign load = advance && candidates != '0;

  always_comb begin
    picked = '0;
    picked_outcome = '0;
    picked_key = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (pick[i]) begin
        picked = picked | contexts[i];
        picked_outcome = picked_outcome | outcome[i];
        picked_key = picked_key | task_key[i];
      end
    end
  end

  assign picked_stag = picked_outcome == OUTCOME_NOT_ALLOCATED[1:0] ? 32'd0 : {13'd0, picked.itt[TAG_BITS-1:0], picked_key};

  always_ff @(posedge clk) begin
    if (rst_local) begin
      task_cpl_tvalid <= 1'b0;
      showing <= '0;
    end else if (advance) begin
      task_cpl_tvalid <= candidates != '0;
      showing <= pick;
    end
  end

  // The round-robin pointer is gated on any finished context rather than on the load, to keep
  // the ready pin out of the enable.
  logic after_clk;

  clock_gate after_gate (
    .clk(clk),
    .enable(rst_local || candidates != '0),
    .test_enable(scan_en),
    .gated_clk(after_clk)
  );

  always_ff @(posedge after_clk) begin
    if (rst_local) begin
      after_last <= '0;
    end else if (load) begin
      after_last <= ~(pick | (pick - 1'b1));
    end
  end

  // completion output register, loaded through a clock gate so that the ready pin reaches one cell
  logic output_clk;

  clock_gate output_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    task_cpl_tdata <= {picked_stag, picked.statsn, picked.code, picked.status, 2'b00, picked_outcome, 1'b0, picked.conn, picked.itt};
  end

  assign task_cpl_tlast = 1'b1;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      retire_fail_event <= 1'b0;
    end else begin
      retire_fail_event <= transfer && task_cpl_tdata[45:44] != OUTCOME_OK[1:0];
    end
  end

endmodule
