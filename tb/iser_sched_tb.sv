// Scheduler top-level testbench
module iser_sched_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import scheduler_model::*;

  // reset timing at the ports, in edges of each clock
  localparam int CORE_RESET_GRACE = 6;
  localparam int CORE_READY_MIN = 128;
  localparam int CORE_READY_MAX = 200;
  localparam int RING_RESET_GRACE = 5;
  localparam int RING_READY_EDGE = 4;
  localparam int RING_HANDSHAKE = 9;
  localparam int RING_REPLY_TIMEOUT = 60;

  // longest wait of a task completion while later ones leave
  localparam int COMPLETION_STARVE = 600;

  // core resets swept in single clk cycles over a ring write
  localparam int CORE_SWEEP_STEPS = 112;

  // liveness bounds in clk edges
  localparam int FAIRNESS_SLACK = 256;
  localparam int DRAIN_TIMEOUT = 20000;

  // lane turns in one bank: items a lane, and the cycles allowed between the lanes' last items
  localparam int LANE_TURN_ITEMS = 60;
  localparam int LANE_TURN_SPREAD = 30;

  // pick rounds, and the judged picks they must give
  localparam int PICK_ROUNDS = 12;
  localparam int PICK_JUDGED_MIN = 1200;

  // Class turns and pick waits in the busy-tile cases. Once the opening items have passed the bank's
  // lanes, a dispatched connection is offered again within FLAG_SETTLE edges of its descriptor (D
  // operation, flag write and the tile's search), so its wait is counted from then on.
  localparam int FLAG_SETTLE = 16;

  // The one-tile set opens before all of its class 1 connections are offered, so each class may
  // get up to ALTERNATION_SLACK picks fewer than half.
  localparam int ALTERNATION_SLACK = 4;

  // connection of the modulo cases, named below CONNECTIONS and at N + CONNECTIONS
  localparam int MODULO_CONNECTION = 'h1D0;

  // traffic shapes
  localparam int HOST_IN_ORDER = 0;
  localparam int HOST_ANY_ORDER = 1;
  localparam int CHECK_VALID = 0;
  localparam int CHECK_KEY = 1;
  localparam int CHECK_HIGH_BITS = 2;
  localparam int CHECK_CONNECTION = 3;
  localparam int CHECK_RIGHT = 4;
  localparam int CHECK_BELOW = 5;
  localparam int CHECK_ABOVE = 6;
  localparam int CHECK_CARRY = 7;
  localparam int RETIRE_OK = 0;
  localparam int RETIRE_NO_INVALIDATE = 1;
  localparam int RETIRE_CONNECTION = 2;
  localparam int RETIRE_STAG = 3;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  real  period_ns = 0.8;
  real  ring_phase_ns = 0.0;

  // block ports
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         doorbell_valid = 1'b0;
  logic         doorbell_ready;
  logic [31:0]  doorbell_data = '0;
  logic         desc_tvalid = 1'b0;
  logic         desc_tready;
  logic [511:0] desc_tdata = '0;
  logic         desc_tlast = 1'b1;
  logic         fetch_valid;
  logic         fetch_ready = 1'b0;
  logic [31:0]  fetch_data;
  logic         task_cpl_tvalid;
  logic         task_cpl_tready = 1'b0;
  logic [127:0] task_cpl_tdata;
  logic         task_cpl_tlast;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         wreq_tvalid;
  logic         wreq_tready = 1'b0;
  logic [511:0] wreq_tdata;
  logic         wreq_tlast;
  logic         rsp_tvalid = 1'b0;
  logic         rsp_tready;
  logic [255:0] rsp_tdata = '0;
  logic         rsp_tlast = 1'b1;
  logic         send_cpl_valid = 1'b0;
  logic         send_cpl_ready;
  logic [63:0]  send_cpl_data = '0;
  logic         check_valid = 1'b0;
  logic         check_ready;
  logic [127:0] check_data = '0;
  logic         verdict_valid;
  logic [15:0]  verdict_data;
  logic [703:0] rx_in = '0;
  logic [703:0] rx_out;

  iser_sched dut (.*);

  // run control
  string        test_name = "workload";
  int           seed = 1;
  random_source random;
  scheduler     model;
  longint       cycle = 0;
  longint       ring_cycle = 0;
  int           error_count = 0;
  string        first_error = "";
  longint       watchdog_edges = 40000;
  int           error_limit = 20;
  int           trace_connection = -1;
  longint       watchdog_override = 0;
  bit           trace_all = 1'b0;

  // share of port items that name N + CONNECTIONS, drawn from a source of their own
  int           alias_percent = 0;
  random_source alias_random;

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) first_error = message;
    $display("ERROR clk %0d ring %0d: %s", cycle, ring_cycle, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
      $finish;
    end
  endfunction

  // Core reset tracking: 3 before the first reset, 1 in the first edges of a reset (unchecked), 2 in
  // reset or sweep, 0 running.
  int     core_phase = 3;
  int     grace_edges = 0;
  longint release_edge = -1;
  longint ready_edge = -1;
  bit     ready_late_reported = 1'b0;

  // ring reset tracking, phases as for the core
  int     ring_phase = 3;
  int     ring_grace = 0;
  int     ring_resets = 0;
  longint ring_release_edge = -1;

  // host
  typedef struct {
    logic [10:0] connection;
    longint      due;
    bit          old;
  } fetch_t;
  fetch_t       host_fetches [$];
  logic [511:0] descriptor_queue [$];
  int           host_order = HOST_IN_ORDER;
  bit           host_hold = 1'b0;
  int           host_release_count = 0;
  int           host_delay_min = 3;
  int           host_delay_max = 3;
  int           fetch_ready_percent = 100;
  int           fetch_count [CONNECTIONS];
  int           fetch_total = 0;
  longint       last_fetch_edge = -100;
  int           last_descriptor_connection = 0;

  // input queues and their drive settings
  logic [31:0]  doorbell_queue [$];
  logic [255:0] response_queue [$];
  logic [63:0]  send_queue [$];
  logic [127:0] check_queue [$];
  int           input_gap_percent = 0;
  int           tlast_zero_percent = 0;
  longint       doorbell_accept_edge = -1;
  longint       descriptor_accept_edge = -1;
  longint       response_accept_edge = -1;
  longint       send_accept_edge = -1;
  longint       check_accept_edge = -1;
  int           responses_taken = 0;
  int           sends_taken = 0;
  int           checks_taken = 0;
  int           descriptors_taken = 0;
  bit           run_changing = 1'b0;

  // outputs and their back-pressure
  int           wreq_ready_percent = 100;
  int           cpl_ready_percent = 100;
  bit           wreq_second = 1'b0;
  logic [511:0] wreq_header;
  longint       wreq_first_valid = -1;
  longint       wreq_header_edge = -1;
  int           work_requests = 0;
  int           completions_seen = 0;
  logic [127:0] last_completion = '0;
  bit           fetch_shown = 1'b0;
  logic         held_fetch_valid = 1'b0;
  logic [512:0] held_fetch_data;
  logic         held_wreq_valid = 1'b0;
  logic [512:0] held_wreq_data;
  logic         held_cpl_valid = 1'b0;
  logic [512:0] held_cpl_data;

  // checks and verdicts
  typedef struct {
    logic [127:0] check;
    longint       accepted;
    int           number;
  } check_t;
  typedef struct {
    logic [127:0] check;
    longint       accepted;
    logic [15:0]  verdict;
  } verdict_t;
  check_t       checks_in_flight [$];
  verdict_t     deferred_verdicts [$];
  logic [15:0]  verdict_log [int];
  int           check_number = 0;
  int           check_latency_max = 0;

  // receive pass-through
  logic [703:0] rx_history [4];
  int           rx_edges = 0;

  // task tables for traffic generation
  typedef struct {
    logic [10:0]  tag;
    logic [31:0]  stag;
    task_entry_t  entry;
    logic [31:0]  cmdsn;
    longint       seen;
  } task_t;
  task_t        task_info [TASKS];
  bit           task_usable [TASKS];
  int           usable_by_buffer_bank [BUFFER_BANKS][$];
  int           retire_queue [BANKS][$];
  logic [31:0]  stat_sn [CONNECTIONS];

  // generators
  bit           generate_on = 1'b0;
  bit           generate_responses = 1'b0;
  bit           generate_sends = 1'b0;
  bit           generate_checks = 1'b0;
  bit           generate_doorbells = 1'b0;
  bit           generate_stale = 1'b0;
  bit           hammer_checks = 1'b0;
  int           response_percent = 100;
  int           send_percent = 100;
  int           check_percent = 100;
  int           doorbell_percent = 50;
  int           retire_delay = 64;
  int           window_size = 16;
  int           bad_check_percent = 10;
  int           bad_retire_percent = 0;
  int           bad_window_percent = 0;
  int           hammer_index = 0;
  int           active [$];
  int           active_by_bank [BANKS][$];
  int           response_banks [$];
  int           send_banks [$];
  int           check_banks [$];
  int           doorbell_banks [$];

  // liveness
  int           dispatch_bound = 0;
  int           completion_bound = 0;

  // fairness
  longint       eligible_since [CONNECTIONS];
  longint       fetch_ready_edges = 0;
  int           peak_bank_eligible = 1;

  // class turns and waits in picks, judged in the busy-tile cases
  bit           turn_judge_on = 1'b0;
  longint       turn_judge_from = 0;
  int           turn_last_class = -1;
  int           turn_picks [2];
  longint       eligible_edge [CONNECTIONS];
  int           class_picks_waited [CONNECTIONS];
  int           pick_wait_bound [CONNECTIONS];
  int           pick_wait_max = 0;
  int           pick_wait_max_bound = 0;
  bit           pick_wait_reported [CONNECTIONS];

  // measurement
  bit           window_active = 1'b0;
  longint       window_start = 0;
  int           window_responses = 0;
  int           window_sends = 0;
  int           window_checks = 0;
  int           window_dispatches = 0;
  bit           uncontended = 1'b0;
  int           latency_uncontended_max = 0;
  int           latency_max = 0;
  int           last_dispatch_latency = 0;
  bit           check_ready_low = 1'b0;

  // ring agent
  typedef struct {
    logic        valid;
    logic [31:0] data;
    bit          forward;
  } ring_word_t;
  typedef struct {
    logic [31:0] data;
    longint      due;
  } forward_t;
  typedef struct {
    logic [31:0] header;
    logic [31:0] data;
  } ring_frame_t;
  ring_word_t   ring_transmit [$];
  forward_t     ring_forwards [$];
  ring_frame_t  ring_replies [$];
  bit           ring_out_in_frame = 1'b0;
  logic [31:0]  ring_out_header;
  int           ring_outstanding = 0;

  // shuffled bank order, refilled when empty
  function automatic int next_bank(ref int order [$], input int banks);
    int value;
    if (order.size() == 0) begin
      for (int b = 0; b < banks; b++) order.push_back(b);
      for (int i = banks - 1; i > 0; i--) begin
        int j;
        j = random.below(i + 1);
        value = order[i];
        order[i] = order[j];
        order[j] = value;
      end
    end
    return order.pop_front();
  endfunction

  // connection as the port names it
  function automatic logic [10:0] port_connection(int c);
    if (alias_percent > 0 && c + CONNECTIONS < PORT_CONNECTIONS && alias_random.chance(alias_percent)) begin
      return 11'(c + CONNECTIONS);
    end
    return 11'(c);
  endfunction

  // beat builders
  function automatic logic [511:0] make_descriptor(int c);
    logic [511:0] data;
    logic [31:0]  word;
    int           rights;
    data = '0;
    data[10:0] = port_connection(c);
    rights = 1 + random.below(3);
    data[12] = rights[0];
    data[13] = rights[1];
    case (random.below(4))
      0: data[63:32] = 32'(1 + random.below(512));
      1: data[63:32] = 32'(4096 * (1 + random.below(64)));
      2: data[63:32] = random.next() & 32'h00FF_FFFF;
      default: data[63:32] = 32'(512 + random.below(65536));
    endcase
    data[111:64] = random.address48();
    if (random.chance(10)) data[111:64] = 48'hFFFF_FFFF_FFFF - 48'(random.below(4096));
    for (int i = 0; i < 12; i++) begin
      word = random.next();
      data[128 + 32*i +: 32] = word;
    end
    data[135:128] = 8'h01;
    return data;
  endfunction

  function automatic logic [255:0] make_response(int c, bit retire, bit invalidate, logic [31:0] itt,
                                                 logic [31:0] exp_cmdsn, logic [31:0] max_cmdsn,
                                                 logic [31:0] stag);
    logic [255:0] data;
    data = '0;
    data[10:0] = port_connection(c);
    data[11] = retire;
    data[12] = invalidate;
    data[23:16] = 8'h00;
    if (!random.chance(80)) data[23:16] = 8'(random.below(256));
    data[31:24] = random.chance(90) ? 8'h00 : 8'h01;
    data[63:32] = itt;
    stat_sn[c % CONNECTIONS] = stat_sn[c % CONNECTIONS] + 32'd1;
    data[95:64] = stat_sn[c % CONNECTIONS];
    data[127:96] = exp_cmdsn;
    data[159:128] = max_cmdsn;
    data[191:160] = stag;
    if (!invalidate) data[191:160] = random.next();
    return data;
  endfunction

  function automatic logic [255:0] window_response(int c);
    logic [31:0] exp_cmdsn;
    logic [31:0] max_cmdsn;
    exp_cmdsn = model.cmdsn[c];
    max_cmdsn = model.cmdsn[c] + 32'(window_size - 1);
    if (bad_window_percent > 0 && random.chance(bad_window_percent)) begin
      max_cmdsn = exp_cmdsn - 32'd2 - 32'(random.below(1000));
    end
    return make_response(c, 1'b0, 1'b0, 32'hFFFF_FFFF, exp_cmdsn, max_cmdsn, 32'd0);
  endfunction

  function automatic logic [63:0] make_send(int c, int slots);
    logic [63:0] data;
    data = '0;
    data[10:0] = port_connection(c);
    data[23:16] = 8'(slots);
    return data;
  endfunction

  function automatic logic [31:0] make_doorbell(int c, int count);
    logic [31:0] data;
    data = '0;
    data[10:0] = port_connection(c);
    data[23:16] = 8'(count);
    return data;
  endfunction

  function automatic logic [127:0] make_check(logic [31:0] stag, logic [47:0] address, logic [31:0] length,
                                              int c, bit write_access);
    logic [127:0] data;
    data = '0;
    data[31:0] = stag;
    data[79:32] = address;
    data[111:80] = length;
    data[122:112] = port_connection(c);
    data[127] = write_access;
    return data;
  endfunction

  // check of a usable task, valid or with one fault
  function automatic logic [127:0] task_check(int tag, int kind);
    task_t        t;
    logic [31:0]  length;
    logic [31:0]  offset;
    logic [47:0]  address;
    logic [31:0]  stag;
    bit           write_access;
    int           c;
    t = task_info[tag];
    stag = t.stag;
    c = int'(t.entry.connection);
    if (t.entry.read_allowed && t.entry.write_allowed) write_access = random.chance(50);
    else write_access = t.entry.write_allowed;
    length = t.entry.length > 32'd4096 ? 32'd4096 : t.entry.length;
    if (length != 0) length = 32'(random.below(int'(length) + 1));
    offset = t.entry.length - length;
    if (offset > 32'h7FFF_FFFF) offset = 32'h7FFF_FFFF;
    if (offset != 0) offset = 32'(random.below(int'(offset) + 1));
    address = t.entry.base + 48'(offset);
    case (kind)
      CHECK_KEY: stag[7:0] = stag[7:0] ^ 8'(1 + random.below(255));
      CHECK_HIGH_BITS: stag[31:19] = 13'(1 + random.below(8191));
      CHECK_CONNECTION: c = (c + 1 + random.below(CONNECTIONS - 1)) % CONNECTIONS;
      CHECK_RIGHT: begin
        if (!(t.entry.read_allowed && t.entry.write_allowed)) write_access = !write_access;
      end
      CHECK_BELOW: begin
        if (t.entry.base != 0) begin
          address = t.entry.base - 48'(1 + random.below(64));
          length = 32'd1;
        end
      end
      CHECK_ABOVE: begin
        address = t.entry.base + 48'(t.entry.length) - 48'(random.below(8));
        length = 32'd9 + 32'(random.below(16));
      end
      CHECK_CARRY: begin
        address = 48'hFFFF_FFFF_FFFF - 48'(random.below(16));
        length = 32'd17 + 32'(random.below(64));
      end
      default: begin
        // keep a valid access inside the 48-bit space, since an address + length that carries out of
        // 48 bits is out of bounds even in a buffer that reaches beyond it
        if (({1'b0, t.entry.base} + 49'(offset)) > 49'h0_FFFF_FFFF_FFFF) begin
          address = t.entry.base;
        end
        if (({1'b0, address} + 49'(length)) > 49'h0_FFFF_FFFF_FFFF) begin
          length = 32'(49'h0_FFFF_FFFF_FFFF - {1'b0, address});
        end
      end
    endcase
    return make_check(stag, address, length, c, write_access);
  endfunction

  // check of a tag that holds no usable task
  // The order of arguments and of ?: operands is free in SystemVerilog, so each random draw is a
  // statement of its own.
  function automatic logic [127:0] free_check(int tag);
    logic [31:0] stag;
    logic [47:0] address;
    logic [31:0] length;
    int          c;
    bit          write_access;
    stag = stag_of(11'(tag), 8'(random.below(256)));
    address = random.address48();
    length = 32'(random.below(4096));
    c = random.below(CONNECTIONS);
    write_access = random.chance(50);
    return make_check(stag, address, length, c, write_access);
  endfunction

  // task tables
  function automatic void add_usable(int tag);
    task_usable[tag] = 1'b1;
    usable_by_buffer_bank[tag % BUFFER_BANKS].push_back(tag);
    retire_queue[int'(task_info[tag].entry.connection) % BANKS].push_back(tag);
  endfunction

  function automatic void remove_usable(int tag);
    int bank;
    task_usable[tag] = 1'b0;
    bank = tag % BUFFER_BANKS;
    for (int i = 0; i < usable_by_buffer_bank[bank].size(); i++) begin
      if (usable_by_buffer_bank[bank][i] == tag) begin
        usable_by_buffer_bank[bank].delete(i);
        break;
      end
    end
    bank = int'(task_info[tag].entry.connection) % BANKS;
    for (int i = 0; i < retire_queue[bank].size(); i++) begin
      if (retire_queue[bank][i] == tag) begin
        retire_queue[bank].delete(i);
        break;
      end
    end
  endfunction

  function automatic void clear_task_tables();
    for (int t = 0; t < TASKS; t++) task_usable[t] = 1'b0;
    for (int b = 0; b < BUFFER_BANKS; b++) usable_by_buffer_bank[b].delete();
    for (int b = 0; b < BANKS; b++) retire_queue[b].delete();
  endfunction

  function automatic int usable_count();
    int count;
    count = 0;
    for (int b = 0; b < BUFFER_BANKS; b++) count += usable_by_buffer_bank[b].size();
    return count;
  endfunction

  // retire response for a usable task
  function automatic logic [255:0] retire_response(int tag, int kind);
    task_t       t;
    int          c;
    logic [31:0] stag;
    bit          invalidate;
    t = task_info[tag];
    c = int'(t.entry.connection);
    stag = t.stag;
    invalidate = 1'b1;
    case (kind)
      RETIRE_NO_INVALIDATE: invalidate = 1'b0;
      RETIRE_CONNECTION: c = (c + 1 + random.below(CONNECTIONS - 1)) % CONNECTIONS;
      RETIRE_STAG: stag[7:0] = stag[7:0] ^ 8'(1 + random.below(255));
      default: ;
    endcase
    if (kind != RETIRE_CONNECTION) remove_usable(tag);
    return make_response(c, 1'b1, invalidate, {21'd0, t.tag}, t.cmdsn + 32'd1, model.cmdsn[c] + 32'(window_size - 1), stag);
  endfunction

  function automatic int pick_retire_kind();
    if (bad_retire_percent == 0 || !random.chance(bad_retire_percent)) return random.chance(80) ? RETIRE_OK : RETIRE_NO_INVALIDATE;
    return random.chance(50) ? RETIRE_CONNECTION : RETIRE_STAG;
  endfunction

  function automatic int pick_check_kind();
    if (!random.chance(bad_check_percent)) return CHECK_VALID;
    return 1 + random.below(7);
  endfunction

  // active connections
  function automatic void add_active(int c);
    active.push_back(c);
    active_by_bank[c % BANKS].push_back(c);
  endfunction

  function automatic void clear_active();
    active.delete();
    for (int b = 0; b < BANKS; b++) active_by_bank[b].delete();
  endfunction

  function automatic bit is_active(int c);
    foreach (active[i]) if (active[i] == c) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int active_in_bank(int bank);
    if (active_by_bank[bank].size() == 0) return active[random.below(active.size())];
    return active_by_bank[bank][random.below(active_by_bank[bank].size())];
  endfunction

  // fairness and pick order bookkeeping
  function automatic void refresh_eligibility(int c);
    model.note_state(c, cycle);
    if (model.eligible(c)) begin
      if (eligible_since[c] < 0) begin
        eligible_since[c] = fetch_ready_edges;
        eligible_edge[c] = cycle;
        class_picks_waited[c] = 0;
        pick_wait_reported[c] = 1'b0;
      end
    end else begin
      eligible_since[c] = -1;
    end
  endfunction

  function automatic void refresh_all_eligibility();
    for (int c = 0; c < CONNECTIONS; c++) refresh_eligibility(c);
  endfunction

  function automatic void check_fairness();
    int bank_count [BANKS];
    int peak;
    longint bound;
    for (int b = 0; b < BANKS; b++) bank_count[b] = 0;
    for (int c = 0; c < CONNECTIONS; c++) begin
      if (eligible_since[c] >= 0) bank_count[c % BANKS]++;
    end
    peak = 0;
    for (int b = 0; b < BANKS; b++) if (bank_count[b] > peak) peak = bank_count[b];
    if (peak > peak_bank_eligible) peak_bank_eligible = peak;
    bound = FAIRNESS_SLACK + 4 * BANKS * peak_bank_eligible;
    for (int c = 0; c < CONNECTIONS; c++) begin
      if (eligible_since[c] >= 0 && fetch_ready_edges - eligible_since[c] > bound) begin
        fail($sformatf("connection %0d eligible for %0d fetch-ready cycles without a fetch (bound %0d)", c,
                       fetch_ready_edges - eligible_since[c], bound));
        eligible_since[c] = fetch_ready_edges;
      end
    end
  endfunction

  // core reset enters: the block forgets everything in flight
  function automatic void enter_core_reset();
    model.core_reset(cycle);
    checks_in_flight.delete();
    deferred_verdicts.delete();
    wreq_second = 1'b0;
    wreq_first_valid = -1;
    held_fetch_valid = 1'b0;
    fetch_shown = 1'b0;
    held_wreq_valid = 1'b0;
    held_cpl_valid = 1'b0;
    clear_task_tables();
    foreach (host_fetches[i]) host_fetches[i].old = 1'b1;
    for (int c = 0; c < CONNECTIONS; c++) eligible_since[c] = -1;
    peak_bank_eligible = 1;
  endfunction

  // held valid and data on an output
  function automatic void check_held_output(string name, logic valid, logic ready, logic [512:0] data,
                                            inout logic held_valid, inout logic [512:0] held_data);
    if (held_valid && !(valid === 1'b1 && data === held_data)) begin
      fail($sformatf("%s changed before it was taken", name));
    end
    held_valid = valid === 1'b1 && ready !== 1'b1;
    held_data = data;
  endfunction

  function automatic string describe_tag(logic [10:0] tag, logic [127:0] check);
    string text;
    text = "";
    for (int i = 0; i < model.history[tag].size(); i++) begin
      text = {text, $sformatf("[%s %0d..%0d key %h conn %0d base %h length %h verdict %h] ",
                              model.history[tag][i].valid ? "valid" : "free", model.history[tag][i].from_lo,
                              model.history[tag][i].to_hi, model.history[tag][i].entry.key,
                              model.history[tag][i].entry.connection, model.history[tag][i].entry.base,
                              model.history[tag][i].entry.length, verdict_of(model.history[tag][i], check))};
    end
    return text;
  endfunction

  // verdict against the model, deferred while a due work request may hold the tag
  function automatic void judge_verdict(logic [127:0] check, longint accepted, logic [15:0] verdict);
    verdict_t entry;
    if (model.verdict_allowed(check, accepted, verdict)) return;
    if (model.allocation_possible(accepted)) begin
      entry.check = check;
      entry.accepted = accepted;
      entry.verdict = verdict;
      deferred_verdicts.push_back(entry);
      return;
    end
    fail($sformatf("verdict %h for check %h accepted at %0d not allowed (tag %0d: %s)", verdict, check, accepted,
                   check[18:8], describe_tag(check[18:8], check)));
  endfunction

  function automatic void judge_deferred();
    verdict_t entry;
    int count;
    count = deferred_verdicts.size();
    repeat (count) begin
      entry = deferred_verdicts.pop_front();
      judge_verdict(entry.check, entry.accepted, entry.verdict);
    end
  endfunction

  // A pick must take the other class than the last pick whenever a tile offers that class, with a
  // connection eligible for FLAG_SETTLE edges and no grant of that class within PICK_RECOMPUTE.
  // Every connection with a wait bound must be picked within that many picks of its class, its own
  // pick included.
  function automatic void judge_turn(int c);
    int tile;
    int class_index;
    tile = c % BANKS;
    class_index = int'(model.class_bit[c]);
    if (turn_last_class == class_index && cycle >= turn_judge_from) begin
      for (int other = 0; other < CONNECTIONS; other++) begin
        int other_tile;
        other_tile = other % BANKS;
        if (model.class_bit[other] != class_index[0] && model.eligible(other) && !model.changing[other] &&
            cycle - model.changed_edge[other] >= FLAG_SETTLE &&
            cycle - model.granted_edge[other_tile][1 - class_index] > PICK_RECOMPUTE) begin
          fail($sformatf("class %0d picked twice running (connection %0d, tile %0d) while connection %0d of class %0d in tile %0d has been eligible for %0d edges",
                         class_index, c, tile, other, 1 - class_index, other_tile, cycle - model.changed_edge[other]));
          break;
        end
      end
    end
    turn_last_class = class_index;
    turn_picks[class_index]++;

    for (int other = 0; other < CONNECTIONS; other++) begin
      if (pick_wait_bound[other] > 0 && eligible_since[other] >= 0 && model.class_bit[other] == class_index[0] &&
          cycle >= turn_judge_from && cycle >= eligible_edge[other] + FLAG_SETTLE) begin
        class_picks_waited[other]++;
        if (class_picks_waited[other] > pick_wait_max) begin
          pick_wait_max = class_picks_waited[other];
          pick_wait_max_bound = pick_wait_bound[other];
        end
        if (class_picks_waited[other] > pick_wait_bound[other] && !pick_wait_reported[other]) begin
          fail($sformatf("connection %0d (class %0d, tile %0d) eligible for %0d picks of its class without a pick (bound %0d)",
                         other, model.class_bit[other], other % BANKS, class_picks_waited[other], pick_wait_bound[other]));
          pick_wait_reported[other] = 1'b1;
        end
      end
    end
  endfunction

  // outputs
  function automatic void observe_outputs();
    bit           new_pick;
    logic [511:0] bhs;
    longint       accepted;
    string        message;
    int           c;
    int           latency;
    int           tag;

    new_pick = fetch_valid === 1'b1 && !fetch_shown;
    fetch_shown = fetch_valid === 1'b1 && fetch_ready !== 1'b1;
    check_held_output("fetch request", fetch_valid, fetch_ready, {481'd0, fetch_data}, held_fetch_valid, held_fetch_data);
    check_held_output("work request", wreq_tvalid, wreq_tready, {wreq_tlast, wreq_tdata}, held_wreq_valid, held_wreq_data);
    check_held_output("task completion", task_cpl_tvalid, task_cpl_tready, {384'd0, task_cpl_tlast, task_cpl_tdata},
                      held_cpl_valid, held_cpl_data);

    // judge a new pick in the edge where its fetch request appears
    if (new_pick) begin
      c = int'(fetch_data[10:0]) % CONNECTIONS;
      if (turn_judge_on) judge_turn(c);
      message = model.judge_pick(c, cycle);
      if (message != "") fail(message);
    end

    // fetch requests
    if (fetch_valid === 1'b1 && fetch_ready === 1'b1) begin
      fetch_t fetch;
      c = int'(fetch_data[10:0]);
      if (fetch_data[31:11] !== 21'd0) fail($sformatf("fetch request %h has bits above the connection", fetch_data));
      if (c >= CONNECTIONS) begin
        fail($sformatf("fetch request names connection %0d, at or above %0d", c, CONNECTIONS));
        c = c % CONNECTIONS;
      end
      if (cycle - last_fetch_edge < 2) fail("two fetch requests in adjacent cycles");
      last_fetch_edge = cycle;
      if (!model.eligible(c)) begin
        fail($sformatf("fetch of connection %0d, which is not eligible (pending %0d slots %0d CmdSN %h MaxCmdSN %h in flight %0d)",
                       c, model.pending[c], model.slots[c], model.cmdsn[c], model.max_cmdsn[c], model.in_flight[c]));
      end
      if (c == trace_connection || trace_all) $display("trace clk %0d: fetch of %0d", cycle, c);
      model.in_flight[c] = 1'b1;
      refresh_eligibility(c);
      fetch.connection = 11'(c);
      fetch.due = cycle + host_delay_min + random.below(host_delay_max - host_delay_min + 1);
      fetch.old = 1'b0;
      host_fetches.push_back(fetch);
      fetch_count[c]++;
      fetch_total++;
    end

    // work requests
    if (wreq_tvalid === 1'b1 && !wreq_second && wreq_first_valid < 0) wreq_first_valid = cycle;
    if (wreq_tvalid === 1'b1 && wreq_tready === 1'b1) begin
      if (!wreq_second) begin
        if (wreq_tlast !== 1'b0) fail("work request beat 0 has tlast set");
        if (trace_all) $display("trace clk %0d: work request beat 0", cycle);
        wreq_header = wreq_tdata;
        wreq_header_edge = cycle;
        wreq_second = 1'b1;
      end else begin
        if (wreq_tlast !== 1'b1) fail("work request beat 1 has tlast clear");
        bhs = wreq_tdata;
        if (model.dispatches.size() > 0 && int'(model.dispatches[0].connection) == trace_connection) begin
          $display("trace clk %0d: work request expected for %0d", cycle, trace_connection);
        end
        message = model.work_request(wreq_header, bhs, wreq_first_valid, cycle, accepted);
        if (message != "") begin
          fail(message);
        end else begin
          tag = int'(bhs[8*19 +: 8]) | (int'(bhs[8*18 +: 8]) << 8);
          latency = int'(wreq_first_valid - accepted);
          if (latency > latency_max) latency_max = latency;
          if (uncontended && latency > latency_uncontended_max) latency_uncontended_max = latency;
          last_dispatch_latency = latency;
          task_info[tag].tag = 11'(tag);
          task_info[tag].entry = model.current(11'(tag)).entry;
          task_info[tag].stag = stag_of(11'(tag), task_info[tag].entry.key);
          task_info[tag].cmdsn = {bhs[8*24 +: 8], bhs[8*25 +: 8], bhs[8*26 +: 8], bhs[8*27 +: 8]};
          task_info[tag].seen = cycle;
          add_usable(tag);
          if (trace_all) $display("trace clk %0d: work request tag %0d key %h", cycle, tag, task_info[tag].entry.key);
          work_requests++;
          if (window_active) window_dispatches++;
        end
        wreq_second = 1'b0;
        wreq_first_valid = -1;
        judge_deferred();
      end
    end

    // task completions
    if (task_cpl_tvalid === 1'b1 && task_cpl_tready === 1'b1) begin
      if (task_cpl_tlast !== 1'b1) fail("task completion without tlast");
      if (trace_all) $display("trace clk %0d: task completion %h", cycle, task_cpl_tdata);
      last_completion = task_cpl_tdata;
      if (model.task_completion(task_cpl_tdata, cycle) < 0) begin
        fail($sformatf("unexpected task completion %h (%0d expected)", task_cpl_tdata, model.completions.size()));
      end
      completions_seen++;
    end

    // verdicts
    if (verdict_valid === 1'b1) begin
      check_t head;
      if (checks_in_flight.size() == 0) begin
        fail($sformatf("verdict %h without a check", verdict_data));
      end else begin
        head = checks_in_flight.pop_front();
        if (trace_all) $display("trace clk %0d: verdict %h", cycle, verdict_data);
        latency = int'(cycle - head.accepted);
        if (latency > check_latency_max) check_latency_max = latency;
        if (latency != CHECK_LATENCY) fail($sformatf("verdict latency %0d", latency));
        if (verdict_data[0] !== 1'b1) begin
          model.rejects++;
        end
        verdict_log[head.number] = verdict_data;
        judge_verdict(head.check, head.accepted, verdict_data);
      end
    end else if (checks_in_flight.size() > 0 && cycle - checks_in_flight[0].accepted >= CHECK_LATENCY) begin
      fail($sformatf("no verdict %0d cycles after check %h", cycle - checks_in_flight[0].accepted, checks_in_flight[0].check));
      void'(checks_in_flight.pop_front());
    end
  endfunction

  // inputs taken at this edge
  function automatic void take_inputs();
    int c;
    if (doorbell_valid && doorbell_ready === 1'b1) begin
      if (!model.run && !run_changing) fail("doorbell accepted while RUN is 0");
      c = int'(doorbell_data[10:0]) % CONNECTIONS;
      if (trace_all) $display("trace clk %0d: doorbell %h", cycle, doorbell_data);
      void'(model.doorbell(doorbell_data));
      refresh_eligibility(c);
      void'(doorbell_queue.pop_front());
      doorbell_accept_edge = cycle;
    end
    if (desc_tvalid && desc_tready === 1'b1) begin
      c = int'(desc_tdata[10:0]) % CONNECTIONS;
      if (c == trace_connection || trace_all) $display("trace clk %0d: descriptor of %0d taken, in flight %0d run %0d", cycle, c,
                                          model.in_flight[c], model.run);
      if (model.run && cycle - descriptor_accept_edge < 2) fail("two descriptors taken in adjacent cycles while RUN is 1");
      if (model.run && model.in_flight[c] && model.tags_in_use() >= TASKS) begin
        fail("descriptor taken while every task tag is in use");
      end
      void'(model.descriptor(desc_tdata, cycle));
      refresh_eligibility(c);
      void'(descriptor_queue.pop_front());
      descriptor_accept_edge = cycle;
      last_descriptor_connection = c;
      descriptors_taken++;
    end
    if (rsp_tvalid && rsp_tready === 1'b1) begin
      c = int'(rsp_tdata[10:0]) % CONNECTIONS;
      if (trace_all) $display("trace clk %0d: response %h", cycle, rsp_tdata);
      model.response(rsp_tdata, cycle);
      refresh_eligibility(c);
      void'(response_queue.pop_front());
      response_accept_edge = cycle;
      responses_taken++;
      if (window_active) window_responses++;
    end
    if (send_cpl_valid && send_cpl_ready === 1'b1) begin
      c = int'(send_cpl_data[10:0]) % CONNECTIONS;
      if (trace_all) $display("trace clk %0d: send completion %h", cycle, send_cpl_data);
      model.send_completion(send_cpl_data);
      refresh_eligibility(c);
      void'(send_queue.pop_front());
      send_accept_edge = cycle;
      sends_taken++;
      if (window_active) window_sends++;
    end
    if (check_valid && check_ready === 1'b1) begin
      check_t entry;
      if (trace_all) $display("trace clk %0d: check %h", cycle, check_data);
      entry.check = check_data;
      entry.accepted = cycle;
      entry.number = check_number++;
      checks_in_flight.push_back(entry);
      void'(check_queue.pop_front());
      check_accept_edge = cycle;
      checks_taken++;
      if (window_active) window_checks++;
    end
  endfunction

  // readies and valids while the core is in reset or sweeping
  function automatic void check_core_reset();
    logic any_ready;
    if (core_phase != 2) return;
    if (fetch_valid !== 1'b0 || wreq_tvalid !== 1'b0 || task_cpl_tvalid !== 1'b0 || verdict_valid !== 1'b0) begin
      fail($sformatf("output valid during reset or sweep (fetch %b wreq %b cpl %b verdict %b)", fetch_valid,
                     wreq_tvalid, task_cpl_tvalid, verdict_valid));
    end
    if (doorbell_ready !== 1'b0) fail("doorbell_ready high during reset or sweep");
    any_ready = desc_tready === 1'b1 || rsp_tready === 1'b1 || send_cpl_ready === 1'b1 || check_ready === 1'b1;
    if (!any_ready) begin
      if ({desc_tready, rsp_tready, send_cpl_ready, check_ready} !== 4'b0000) fail("ready unknown during reset or sweep");
      if (release_edge >= 0 && cycle - release_edge > CORE_READY_MAX && !ready_late_reported) begin
        fail($sformatf("readies still low %0d edges after rst_n rose", cycle - release_edge));
        ready_late_reported = 1'b1;
      end
      return;
    end
    if (release_edge < 0) begin
      fail("ready high while rst_n is low");
      return;
    end
    if ({desc_tready, rsp_tready, send_cpl_ready, check_ready} !== 4'b1111) begin
      fail($sformatf("readies did not rise together (desc %b rsp %b send %b check %b)", desc_tready, rsp_tready,
                     send_cpl_ready, check_ready));
    end
    if (cycle - release_edge < CORE_READY_MIN) fail($sformatf("readies rose %0d edges after rst_n, before the sweep ended", cycle - release_edge));
    ready_edge = cycle;
    core_phase = 0;
    check_ready_low = 1'b0;
    $display("clk %0d: core ready %0d edges after rst_n rose", cycle, cycle - release_edge);
  endfunction

  function automatic void track_core_reset();
    if (rst_n !== 1'b1) begin
      if (core_phase == 0 || core_phase == 3) begin
        core_phase = 1;
        grace_edges = 0;
      end
      release_edge = -1;
      ready_late_reported = 1'b0;
    end
    if (core_phase == 1) begin
      grace_edges++;
      if (grace_edges >= CORE_RESET_GRACE) begin
        core_phase = 2;
        enter_core_reset();
      end
    end
    if ((core_phase == 1 || core_phase == 2) && rst_n === 1'b1 && release_edge < 0) release_edge = cycle;
  endfunction

  // receive bus, exactly two edges
  function automatic void check_rx();
    if (rx_edges >= RX_LATENCY && rx_out !== rx_history[(rx_edges - RX_LATENCY) % 4]) begin
      fail($sformatf("rx_out differs from rx_in two edges earlier"));
    end
    rx_history[rx_edges % 4] = rx_in;
    rx_edges++;
  endfunction

  // liveness of dispatch and completions
  function automatic void check_liveness();
    if (dispatch_bound > 0 && model.dispatches.size() > 0 && cycle - model.dispatches[0].accepted > dispatch_bound) begin
      fail($sformatf("descriptor for connection %0d accepted at %0d has no work request after %0d cycles",
                     model.dispatches[0].connection, model.dispatches[0].accepted, cycle - model.dispatches[0].accepted));
      model.dispatches[0].accepted = cycle;
    end
    if (completion_bound > 0 && model.completions.size() > 0 && cycle - model.completions[0].accepted > completion_bound) begin
      fail($sformatf("response accepted at %0d has no task completion after %0d cycles", model.completions[0].accepted,
                     cycle - model.completions[0].accepted));
      model.completions[0].accepted = cycle;
    end
  endfunction

  // host returns descriptors
  function automatic void host_step();
    int index;
    if (host_hold && host_release_count == 0) return;
    index = -1;
    if (host_order == HOST_IN_ORDER) begin
      if (host_fetches.size() > 0 && (host_fetches[0].due <= cycle || host_hold)) index = 0;
    end else begin
      int due [$];
      foreach (host_fetches[i]) if (host_fetches[i].due <= cycle || host_hold) due.push_back(i);
      if (due.size() > 0) index = due[random.below(due.size())];
    end
    if (index < 0) return;
    descriptor_queue.push_back(make_descriptor(int'(host_fetches[index].connection)));
    host_fetches.delete(index);
    if (host_hold) host_release_count--;
  endfunction

  // traffic generators
  function automatic void generate_traffic();
    int bank;
    int c;
    int tag;
    if (!generate_on || core_phase != 0) return;

    if (generate_responses && response_queue.size() < 2 && random.chance(response_percent)) begin
      bank = next_bank(response_banks, BANKS);
      if (retire_queue[bank].size() > 0 && task_info[retire_queue[bank][0]].seen + retire_delay <= cycle) begin
        response_queue.push_back(retire_response(retire_queue[bank][0], pick_retire_kind()));
      end else begin
        response_queue.push_back(window_response(active_in_bank(bank)));
      end
    end

    if (generate_sends && send_queue.size() < 2 && random.chance(send_percent)) begin
      bank = next_bank(send_banks, BANKS);
      send_queue.push_back(make_send(active_in_bank(bank), 1));
    end

    if (generate_doorbells && doorbell_queue.size() < 2 && random.chance(doorbell_percent)) begin
      bank = next_bank(doorbell_banks, BANKS);
      c = active_in_bank(bank);
      if (model.pending[c] < 64) doorbell_queue.push_back(make_doorbell(c, 1 + random.below(2)));
    end

    if (generate_checks && check_queue.size() < 2 && random.chance(check_percent)) begin
      if (hammer_checks) begin
        tag = BUFFER_BANKS * hammer_index;
        hammer_index = (hammer_index + 1) % (TASKS / BUFFER_BANKS);
        if (task_usable[tag]) check_queue.push_back(task_check(tag, CHECK_VALID));
        else check_queue.push_back(free_check(tag));
      end else begin
        bank = next_bank(check_banks, BUFFER_BANKS);
        if (usable_by_buffer_bank[bank].size() > 0) begin
          tag = usable_by_buffer_bank[bank][random.below(usable_by_buffer_bank[bank].size())];
          check_queue.push_back(task_check(tag, pick_check_kind()));
        end else begin
          check_queue.push_back(free_check(bank + BUFFER_BANKS * random.below(TASKS / BUFFER_BANKS)));
        end
      end
    end

    // A descriptor that meets a pick of its connection before the fetch leaves answers that fetch, so
    // stale descriptors go only to connections that cannot be picked.
    if (generate_stale && random.chance(2)) begin
      c = random.below(CONNECTIONS);
      if (!is_active(c) && !model.in_flight[c] && model.pending[c] == 0) begin
        if (c == trace_connection) $display("trace clk %0d: stale descriptor of %0d queued", cycle, c);
        descriptor_queue.push_back(make_descriptor(c));
      end
    end
  endfunction

  // core clock edge: observe, take, generate, drive
  always @(posedge clk) begin
    logic next_valid;
    cycle = cycle + 1;
    track_core_reset();
    check_rx();
    check_core_reset();
    if (core_phase == 0) begin
      observe_outputs();
      if (fetch_ready === 1'b1) fetch_ready_edges++;
      if (cycle % 128 == 0) check_fairness();
      check_liveness();
      if (deferred_verdicts.size() > 0 && cycle % 16 == 0) judge_deferred();
      if (doorbell_ready === 1'b1 && !model.run && !run_changing) fail("doorbell_ready high while RUN is 0");
      if (check_ready === 1'b0 && check_ready_low) fail("check_ready low in two cycles running");
      check_ready_low = check_ready === 1'b0;
      if (^{fetch_valid, wreq_tvalid, task_cpl_tvalid, verdict_valid, doorbell_ready, desc_tready, rsp_tready,
            send_cpl_ready, check_ready} === 1'bx) begin
        fail("valid or ready unknown after reset");
      end
    end
    take_inputs();
    host_step();
    generate_traffic();

    // inputs: a new item only once the last one was taken
    if (!doorbell_valid || doorbell_accept_edge == cycle) begin
      next_valid = doorbell_queue.size() > 0 && !random.chance(input_gap_percent);
      doorbell_valid <= next_valid;
      if (next_valid) doorbell_data <= doorbell_queue[0];
    end
    if (!desc_tvalid || descriptor_accept_edge == cycle) begin
      next_valid = descriptor_queue.size() > 0 && !random.chance(input_gap_percent);
      desc_tvalid <= next_valid;
      if (next_valid) begin
        desc_tdata <= descriptor_queue[0];
        desc_tlast <= !random.chance(tlast_zero_percent);
      end
    end
    if (!rsp_tvalid || response_accept_edge == cycle) begin
      next_valid = response_queue.size() > 0 && !random.chance(input_gap_percent);
      rsp_tvalid <= next_valid;
      if (next_valid) begin
        rsp_tdata <= response_queue[0];
        rsp_tlast <= !random.chance(tlast_zero_percent);
      end
    end
    if (!send_cpl_valid || send_accept_edge == cycle) begin
      next_valid = send_queue.size() > 0 && !random.chance(input_gap_percent);
      send_cpl_valid <= next_valid;
      if (next_valid) send_cpl_data <= send_queue[0];
    end
    if (!check_valid || check_accept_edge == cycle) begin
      next_valid = check_queue.size() > 0 && !random.chance(input_gap_percent);
      check_valid <= next_valid;
      if (next_valid) check_data <= check_queue[0];
    end

    // back-pressure and the receive bus
    fetch_ready <= random.chance(fetch_ready_percent);
    wreq_tready <= random.chance(wreq_ready_percent);
    task_cpl_tready <= random.chance(cpl_ready_percent);
    for (int i = 0; i < 22; i++) rx_in[32*i +: 32] <= random.next();

    if (cycle >= (watchdog_override > 0 ? watchdog_override : watchdog_edges)) begin
      if (error_count > 0) begin
        $display("BENCH FAIL: watchdog after %0d clk cycles in test %s, %0d errors, first: %s", cycle, test_name,
                 error_count, first_error);
      end else begin
        $display("BENCH FAIL: watchdog after %0d clk cycles in test %s", cycle, test_name);
      end
      $finish;
    end
  end

  // drop queued inputs, as a source does when it is reset
  task automatic flush_inputs();
    doorbell_queue.delete();
    descriptor_queue.delete();
    response_queue.delete();
    send_queue.delete();
    check_queue.delete();
    @(negedge clk);
    doorbell_valid = 1'b0;
    desc_tvalid = 1'b0;
    rsp_tvalid = 1'b0;
    send_cpl_valid = 1'b0;
    check_valid = 1'b0;
  endtask

  // ring clock edge: frames out, words in
  always @(posedge ring_clk) begin
    ring_word_t word;
    forward_t   forward;
    ring_frame_t frame;
    ring_cycle = ring_cycle + 1;

    // ring reset tracking
    if (ring_rst_n !== 1'b1) begin
      if (ring_phase == 0 || ring_phase == 3) begin
        ring_phase = 1;
        ring_grace = 0;
      end
      ring_release_edge = -1;
    end
    if (ring_phase == 1) begin
      ring_grace++;
      if (ring_grace >= RING_RESET_GRACE) begin
        ring_phase = 2;
        ring_resets++;
        ring_transmit.delete();
        ring_forwards.delete();
        ring_out_in_frame = 1'b0;
        ring_outstanding = 0;
        ring_replies.delete();
        model.ring_reset();
      end
    end
    if ((ring_phase == 1 || ring_phase == 2) && ring_rst_n === 1'b1 && ring_release_edge < 0) ring_release_edge = ring_cycle;
    if (ring_phase == 2 && ring_release_edge >= 0 && ring_cycle - ring_release_edge >= RING_READY_EDGE - 2) begin
      ring_phase = 0;
    end

    // words leaving the block
    if (ring_phase == 2) begin
      if (ring_out_valid !== 1'b0) fail("ring_out_valid high during ring reset");
    end else if (ring_phase == 0) begin
      if (ring_out_valid === 1'bx) fail("ring_out_valid unknown after reset");
      if (ring_forwards.size() > 0 && ring_forwards[0].due <= ring_cycle) begin
        forward = ring_forwards.pop_front();
        if (forward.due != ring_cycle) fail("forwarded ring word missed its cycle");
        if (ring_out_valid !== 1'b1 || ring_out_data !== forward.data) begin
          fail($sformatf("ring word %h not forwarded one ring cycle later (seen valid %b data %h)", forward.data,
                         ring_out_valid, ring_out_data));
        end
      end else if (ring_out_valid === 1'b1) begin
        if (!ring_out_in_frame) begin
          ring_out_header = ring_out_data;
          ring_out_in_frame = 1'b1;
          if (ring_out_data[31:28] !== RING_NODE || ring_out_data[26] !== 1'b1) begin
            fail($sformatf("unexpected word %h on ring_out", ring_out_data));
            ring_out_in_frame = 1'b0;
          end else if (ring_outstanding == 0) begin
            fail($sformatf("reply %h with no access outstanding", ring_out_data));
          end
        end else begin
          frame.header = ring_out_header;
          frame.data = ring_out_data;
          ring_replies.push_back(frame);
          ring_out_in_frame = 1'b0;
          if (ring_outstanding > 0) ring_outstanding--;
        end
      end else if (ring_out_in_frame) begin
        fail("reply frame without its data word");
        ring_out_in_frame = 1'b0;
      end
    end

    // words entering the block
    if (ring_transmit.size() > 0 && ring_rst_n === 1'b1 && ring_phase == 0) begin
      word = ring_transmit.pop_front();
      ring_in_valid <= word.valid;
      ring_in_data <= word.data;
      if (word.valid && word.forward) begin
        forward.data = word.data;
        forward.due = ring_cycle + 1 + RING_FORWARD_LATENCY;
        ring_forwards.push_back(forward);
      end
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= random.next();
    end
  end

  // ring master
  function automatic logic [31:0] ring_header(logic [3:0] node, bit write, bit reply, logic [19:0] address);
    return {node, write, reply, 1'b0, 5'd0, address};
  endfunction

  function automatic void ring_send_frame(logic [31:0] header, logic [31:0] data, bit forward);
    ring_word_t word;
    word.valid = 1'b1;
    word.forward = forward;
    word.data = header;
    ring_transmit.push_back(word);
    word.data = data;
    ring_transmit.push_back(word);
  endfunction

  function automatic void ring_send_idle(int count);
    ring_word_t word;
    word.valid = 1'b0;
    word.forward = 1'b0;
    word.data = '0;
    repeat (count) ring_transmit.push_back(word);
  endfunction

  // one ring access; replied is 0 when no reply came within the timeout
  task automatic ring_access(input bit write, input logic [19:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output bit error, output bit replied);
    ring_frame_t frame;
    int          waited;
    int          resets;
    read_data = '0;
    error = 1'b0;
    replied = 1'b0;
    resets = ring_resets;
    ring_outstanding++;
    ring_send_frame(ring_header(RING_NODE, write, 1'b0, address), write ? data : 32'd0, 1'b0);
    waited = 0;
    while (ring_replies.size() == 0 && waited < RING_REPLY_TIMEOUT && ring_resets == resets) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_replies.size() == 0) begin
      ring_outstanding = 0;
      return;
    end
    frame = ring_replies.pop_front();
    replied = 1'b1;
    if (frame.header[19:0] !== address || frame.header[27] !== write || frame.header[24:20] !== 5'd0) begin
      fail($sformatf("ring reply header %h for access %s %h", frame.header, write ? "write" : "read", address));
    end
    error = frame.header[25];
    read_data = frame.data;
    if ((write || error) && frame.data !== 32'd0) fail($sformatf("ring reply data %h should be 0", frame.data));
    if (error) model.error_status[ERROR_RING] = 1'b1;
  endtask

  task automatic ring_write(logic [19:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit          error;
    bit          replied;
    bit          changes_run;
    int          c;
    changes_run = address == ADDRESS_CONTROL && data[0] != model.run;
    if (changes_run) run_changing = 1'b1;
    c = -1;
    if (address >= ADDRESS_STATE && address < ADDRESS_STATE + 20'(4 * PORT_CONNECTIONS)) begin
      c = (int'(address - ADDRESS_STATE) / 4) % CONNECTIONS;
    end
    if (address >= ADDRESS_ATTRIBUTE && address < ADDRESS_ATTRIBUTE + 20'(PORT_CONNECTIONS)) begin
      c = int'(address - ADDRESS_ATTRIBUTE) % CONNECTIONS;
      model.attribute_known[c] = 1'b0;
    end
    if (c >= 0) model.begin_change(c);
    ring_access(1'b1, address, data, read_data, error, replied);
    if (!replied) fail($sformatf("no reply to ring write %h", address));
    else if (error) fail($sformatf("ring write %h answered with error", address));
    else void'(model.ring_write(address, data));
    if (c >= 0) begin
      model.end_change(c, cycle);
      refresh_eligibility(c);
    end
    run_changing = 1'b0;
  endtask

  task automatic ring_read(input logic [19:0] address, output logic [31:0] data);
    bit error;
    bit replied;
    ring_access(1'b0, address, 32'd0, data, error, replied);
    if (!replied) fail($sformatf("no reply to ring read %h", address));
    else if (error) fail($sformatf("ring read %h answered with error", address));
  endtask

  // read a register while the block is idle and compare it with the model
  task automatic ring_expect(logic [19:0] address, string name);
    logic [31:0] expected;
    logic [31:0] seen;
    bit          error;
    model.ring_read(address, expected, error);
    ring_read(address, seen);
    if (seen !== expected) fail($sformatf("ring read of %s (%h): expected %h seen %h", name, address, expected, seen));
  endtask

  // ring access expected to fail
  task automatic ring_expect_error(bit write, logic [19:0] address, string name);
    logic [31:0] data;
    bit          error;
    bit          replied;
    ring_access(write, address, 32'hA5A5_0001, data, error, replied);
    if (!replied) fail($sformatf("no reply to %s", name));
    else if (!error) fail($sformatf("%s answered without error", name));
    else model.error_status[ERROR_RING] = 1'b1;
  endtask

  // error status after the event messages have crossed, then cleared
  task automatic expect_error_status(string when);
    logic [31:0] seen;
    wait_ring(24);
    ring_read(ADDRESS_ERROR, seen);
    if (seen !== {26'd0, model.error_status}) begin
      fail($sformatf("error status %s: expected %h seen %h", when, model.error_status, seen));
    end
    if (seen != 0) begin
      ring_write(ADDRESS_ERROR, seen);
      ring_read(ADDRESS_ERROR, seen);
      if (seen !== 32'd0) fail($sformatf("error status %h after write one to clear", seen));
    end
    model.error_status = '0;
  endtask

  task automatic expect_rejects(string when);
    logic [31:0] seen;
    wait_ring(24);
    ring_read(ADDRESS_REJECTS, seen);
    if (seen !== 32'(model.rejects)) fail($sformatf("reject counter %s: expected %0d seen %0d", when, model.rejects, seen));
  endtask

  task automatic expect_state(int c, string when);
    for (int field = 0; field < 4; field++) begin
      ring_expect(ADDRESS_STATE + 20'(4 * c + field), $sformatf("connection %0d field %0d %s", c, field, when));
    end
  endtask

  // waits
  task automatic wait_edges(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (core_phase != 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (core_phase != 0) fail("core did not come out of reset");
  endtask

  task automatic wait_ring_ready();
    while (ring_phase != 0) @(negedge ring_clk);
  endtask

  // The block samples its first idle cycle out of reset at the 4th ring edge after ring_rst_n rose,
  // so a word queued after this wait is sampled at the 5th, the first one the block serves.
  task automatic wait_ring_release();
    while (!(ring_phase == 2 && ring_release_edge >= 0)) @(negedge ring_clk);
    @(negedge ring_clk);
  endtask

  function automatic bit inputs_empty();
    return doorbell_queue.size() == 0 && descriptor_queue.size() == 0 && response_queue.size() == 0 &&
           send_queue.size() == 0 && check_queue.size() == 0 && !doorbell_valid && !desc_tvalid &&
           !rsp_tvalid && !send_cpl_valid && !check_valid;
  endfunction

  function automatic bit outputs_done();
    return model.dispatches.size() == 0 && model.completions.size() == 0 && checks_in_flight.size() == 0 &&
           !wreq_second;
  endfunction

  // every queued input taken and every expected output seen
  task automatic drain(string when);
    int waited;
    waited = 0;
    while (!(inputs_empty() && outputs_done() && (host_hold || host_fetches.size() == 0)) && waited < DRAIN_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= DRAIN_TIMEOUT) begin
      fail($sformatf("traffic did not drain %s: %0d work requests, %0d completions, %0d verdicts, %0d fetches due",
                     when, model.dispatches.size(), model.completions.size(), checks_in_flight.size(), host_fetches.size()));
    end
    wait_edges(32);
    judge_deferred();
    if (deferred_verdicts.size() > 0) fail("verdicts still undecided after the drain");
  endtask

  // resets
  task automatic core_reset_pulse(int edges);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    #(period_ns * edges);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(int edges);
    @(posedge ring_clk);
    #(3.1);
    ring_rst_n = 1'b0;
    #(10.0 * edges);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse(int core_edges, int ring_edges);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        #(period_ns * core_edges);
        rst_n = 1'b1;
      end
      begin
        #(10.0 * ring_edges);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  // reset both domains, wait for the sweep, set RUN
  task automatic start_block(bit set_run);
    wait_ring(2);
    both_reset_pulse(20, 5);
    wait_core_ready();
    wait_ring_ready();
    wait_ring(RING_HANDSHAKE);
    if (set_run) ring_write(ADDRESS_CONTROL, 32'd1);
  endtask

  // open connections through the ports: slots, pending, window
  task automatic open_connection(int c, int slots, int pending, int window);
    logic [31:0] max_cmdsn;
    for (int left = slots; left > 0; left -= 255) send_queue.push_back(make_send(c, left > 255 ? 255 : left));
    for (int left = pending; left > 0; left -= 255) doorbell_queue.push_back(make_doorbell(c, left > 255 ? 255 : left));
    if (window > 1) begin
      max_cmdsn = model.cmdsn[c] + 32'(window - 1);
      response_queue.push_back(make_response(c, 1'b0, 1'b0, 32'hFFFF_FFFF, model.cmdsn[c], max_cmdsn, 32'd0));
    end
  endtask

  task automatic wait_inputs_taken();
    int waited;
    waited = 0;
    while (!inputs_empty() && waited < DRAIN_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (!inputs_empty()) fail("inputs not taken");
  endtask

  task automatic start_window();
    window_responses = 0;
    window_sends = 0;
    window_checks = 0;
    window_dispatches = 0;
    window_start = cycle;
    window_active = 1'b1;
  endtask

  task automatic stop_generators();
    generate_on = 1'b0;
    generate_responses = 1'b0;
    generate_sends = 1'b0;
    generate_checks = 1'b0;
    generate_doorbells = 1'b0;
    generate_stale = 1'b0;
    hammer_checks = 1'b0;
  endtask

  // verdict of one check pushed now, after it has come back
  task automatic check_and_wait(logic [127:0] check, output logic [15:0] verdict);
    int number;
    int waited;
    number = check_number + check_queue.size() + (check_valid ? 1 : 0);
    check_queue.push_back(check);
    waited = 0;
    while (!verdict_log.exists(number) && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    verdict = verdict_log.exists(number) ? verdict_log[number] : 16'hFFFF;
    if (!verdict_log.exists(number)) fail("no verdict for a directed check");
  endtask

  task automatic expect_verdict(logic [127:0] check, logic [2:0] reason, string name);
    logic [15:0] verdict;
    check_and_wait(check, verdict);
    if (verdict[3:1] !== reason || verdict[0] !== (reason == REASON_ACCEPT)) begin
      fail($sformatf("%s: verdict %h, expected reason %0d, check %h", name, verdict, reason, check));
    end
  endtask

  // usable task of a connection, or -1
  function automatic int task_of(int c);
    for (int t = 0; t < TASKS; t++) begin
      if (task_usable[t] && int'(task_info[t].entry.connection) == c) return t;
    end
    return -1;
  endfunction

  task automatic wait_work_requests(int count, string when);
    int waited;
    waited = 0;
    while (work_requests < count && waited < DRAIN_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (work_requests < count) fail($sformatf("%0d of %0d work requests %s", work_requests, count, when));
  endtask

  task automatic wait_completions(int count, string when);
    int waited;
    waited = 0;
    while (completions_seen < count && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    if (completions_seen < count) fail($sformatf("%0d of %0d task completions %s", completions_seen, count, when));
  endtask

  // shuffled copy of 0 .. count-1
  function automatic void shuffled(int count, ref int order [$]);
    int value;
    order.delete();
    for (int i = 0; i < count; i++) order.push_back(i);
    for (int i = count - 1; i > 0; i--) begin
      int j;
      j = random.below(i + 1);
      value = order[i];
      order[i] = order[j];
      order[j] = value;
    end
  endfunction

  // one task through a connection that has nothing else to do
  task automatic flow_one(int c, string when);
    int previous;
    previous = work_requests;
    open_connection(c, 1, 1, 1);
    wait_work_requests(previous + 1, when);
  endtask

  // sustained workload at line rate
  task automatic test_workload();
    int order [$];
    int window_length;
    watchdog_edges = 30000;
    $display("workload: reset and RUN");
    start_block(1'b1);

    $display("workload: opening 512 connections in random bank order");
    clear_active();
    shuffled(512, order);
    foreach (order[i]) begin
      add_active(order[i]);
      open_connection(order[i], 8, 8, 1);
    end
    host_order = HOST_IN_ORDER;
    host_delay_min = 3;
    host_delay_max = 3;
    retire_delay = 48;
    window_size = 16;
    bad_check_percent = 10;
    doorbell_percent = 50;
    dispatch_bound = 400;
    completion_bound = 400;
    generate_responses = 1'b1;
    generate_sends = 1'b1;
    generate_checks = 1'b1;
    generate_doorbells = 1'b1;
    generate_on = 1'b1;
    wait_edges(1500);

    $display("workload: steady window of 8000 cycles");
    start_window();
    wait_edges(8000);
    window_active = 1'b0;
    window_length = int'(cycle - window_start);
    $display("workload: %0d responses, %0d send completions, %0d checks, %0d work requests in %0d cycles",
             window_responses, window_sends, window_checks, window_dispatches, window_length);
    $display("workload: dispatch latency at line rate, max %0d", latency_max);
    stop_generators();
    host_hold = 1'b1;
    drain("after the steady window");

    $display("workload: uncontended dispatch latency");
    host_hold = 1'b1;
    wait_edges(300);
    uncontended = 1'b1;
    repeat (24) begin
      host_release_count = 1;
      wait_edges(40);
    end
    uncontended = 1'b0;
    drain("after the latency phase");

    $display("workload: registers");
    expect_error_status("after the workload");
    expect_rejects("after the workload");
    $display("FIGURE response_rate %0.4f", real'(window_responses) / real'(window_length));
    $display("FIGURE send_cpl_rate %0.4f", real'(window_sends) / real'(window_length));
    $display("FIGURE check_rate %0.4f", real'(window_checks) / real'(window_length));
    $display("FIGURE dispatch_rate %0.4f", real'(window_dispatches) / real'(window_length));
    $display("FIGURE dispatch_latency_max %0d", latency_uncontended_max);
    $display("FIGURE check_latency_max %0d", check_latency_max);
  endtask

  // dispatch and responses on ascending connections in phase
  task automatic test_phase();
    longint start;
    int     taken;
    int     dispatched;
    real    response_rate;
    real    dispatch_rate;
    int     c0;
    watchdog_edges = 12000;
    $display("phase: reset and RUN");
    start_block(1'b1);
    $display("phase: opening connections 0 to 255");
    for (int c = 0; c < 256; c++) open_connection(c, 64, 64, 64);
    host_order = HOST_IN_ORDER;
    host_delay_min = 2;
    host_delay_max = 2;
    dispatch_bound = 200;
    wait_inputs_taken();
    for (int offset = 0; offset < 8; offset++) begin
      while (descriptor_accept_edge != cycle) @(negedge clk);
      c0 = last_descriptor_connection;
      wait_edges(offset);
      start = cycle;
      taken = responses_taken;
      dispatched = descriptors_taken;
      for (int i = 0; i < 256; i++) response_queue.push_back(window_response((c0 + i) % 256));
      while (response_queue.size() > 0 || rsp_tvalid) @(negedge clk);
      response_rate = real'(responses_taken - taken) / real'(response_accept_edge - start);
      dispatch_rate = real'(descriptors_taken - dispatched) / real'(response_accept_edge - start);
      $display("phase: offset %0d from connection %0d, response rate %0.3f, dispatch rate %0.3f", offset, c0,
               response_rate, dispatch_rate);
      if (response_rate < 0.95) fail($sformatf("responses slowed to %0.3f in phase with dispatch (offset %0d)", response_rate, offset));
      if (dispatch_rate < 0.45) fail($sformatf("dispatch slowed to %0.3f (offset %0d)", dispatch_rate, offset));
    end
    $display("phase: drain");
    host_hold = 1'b1;
    drain("after the phase test");
    expect_error_status("after the phase test");
  endtask

  // checks hammering buffer bank 0 while dispatch and responses run
  task automatic test_hammer();
    watchdog_edges = 12000;
    $display("hammer: reset and RUN");
    start_block(1'b1);
    $display("hammer: opening 64 connections");
    clear_active();
    for (int c = 0; c < 64; c++) begin
      add_active(c);
      open_connection(c, 200, 200, 200);
    end
    host_order = HOST_IN_ORDER;
    host_delay_min = 2;
    host_delay_max = 2;
    wait_inputs_taken();
    retire_delay = 24;
    window_size = 64;
    dispatch_bound = 64;
    completion_bound = 64;
    generate_responses = 1'b1;
    generate_sends = 1'b1;
    generate_doorbells = 1'b1;
    generate_checks = 1'b1;
    hammer_checks = 1'b1;
    generate_on = 1'b1;
    $display("hammer: checks on tags 0, 8, 16 and on for 2500 cycles");
    start_window();
    wait_edges(2500);
    window_active = 1'b0;
    $display("hammer: %0d checks, %0d work requests, %0d responses in 2500 cycles", window_checks, window_dispatches,
             window_responses);
    if (window_checks < 2000) fail($sformatf("only %0d checks taken in 2500 cycles", window_checks));
    // One tag in eight lands in the hammered bank, and its entry write loses at most 8 slots to checks
    // and takes the 9th, two cycles after it is queued, so eight dispatches take at most 16 + 11 cycles
    // (740 in 2500), less a margin for the first and last groups.
    if (window_dispatches < 700) fail($sformatf("dispatch slowed to %0d work requests in 2500 cycles", window_dispatches));
    if (window_responses < 2000) fail($sformatf("responses stalled: %0d in 2500 cycles", window_responses));
    stop_generators();
    host_hold = 1'b1;
    drain("after the hammer");
    expect_error_status("after the hammer");
    expect_rejects("after the hammer");
  endtask

  // tag reuse with a new key, and a rewritten QP number
  task automatic test_reuse();
    logic [31:0] word;
    int          previous;
    int          reused;
    int          tag;
    int          next_key;
    int          waited;
    task_t       old_task;
    logic [15:0] verdict;
    watchdog_edges = 20000;
    $display("reuse: reset and RUN");
    start_block(1'b1);

    $display("reuse: QP numbers written from the ring");
    for (int c = 0; c < 4; c++) ring_write(ADDRESS_ATTRIBUTE + 20'(c), {8'd0, 24'(random.next())});
    host_order = HOST_IN_ORDER;
    host_delay_min = 2;
    host_delay_max = 2;
    for (int c = 0; c < 4; c++) open_connection(c, 4, 4, 4);
    wait_work_requests(16, "with the first QP numbers");
    ring_write(ADDRESS_ATTRIBUTE + 20'd0, {8'd0, 24'(random.next())});
    ring_write(ADDRESS_ATTRIBUTE + 20'd1, {7'd0, 1'b1, 24'(random.next())});
    ring_expect(ADDRESS_ATTRIBUTE + 20'd0, "attribute 0");
    ring_expect(ADDRESS_ATTRIBUTE + 20'd1, "attribute 1");
    ring_expect(ADDRESS_STATE + 20'd7, "connection 1 field 3 with class");
    for (int c = 0; c < 4; c++) open_connection(c, 2, 2, 2);
    wait_work_requests(24, "with the new QP numbers");

    $display("reuse: every task tag in use");
    for (int c = 4; c < 132; c++) open_connection(c, 16, 16, 16);
    waited = 0;
    while (model.tags_in_use() < TASKS && waited < 9000) begin
      @(negedge clk);
      waited++;
    end
    if (model.tags_in_use() < TASKS) fail($sformatf("only %0d tags in use", model.tags_in_use()));
    wait_edges(200);
    if (!desc_tvalid) fail("no descriptor waiting while every tag is in use");
    $display("reuse: %0d work requests, %0d descriptors waiting", work_requests, descriptor_queue.size());

    $display("reuse: retire, reallocate with a new key");
    reused = 0;
    for (int attempt = 0; attempt < 64 && reused < 12; attempt++) begin
      tag = random.below(TASKS);
      next_key = (model.key_origin + model.allocations) & 255;
      if (!task_usable[tag] || int'(task_info[tag].entry.key) == next_key) continue;
      old_task = task_info[tag];
      expect_verdict(task_check(tag, CHECK_VALID), REASON_ACCEPT, "live task before its retire");
      response_queue.push_back(retire_response(tag, RETIRE_OK));
      waited = 0;
      while (!task_usable[tag] && waited < 400) begin
        @(negedge clk);
        waited++;
      end
      if (!task_usable[tag]) begin
        fail($sformatf("freed tag %0d was not given to the waiting descriptor", tag));
        break;
      end
      if (task_info[tag].entry.key == old_task.entry.key) fail($sformatf("tag %0d reused with its old key", tag));
      expect_verdict(make_check(old_task.stag, old_task.entry.base, 32'd0, int'(old_task.entry.connection),
                                !old_task.entry.read_allowed), REASON_KEY, "old STag after reuse");
      expect_verdict(task_check(tag, CHECK_VALID), REASON_ACCEPT, "new STag after reuse");
      expect_verdict(task_check(tag, CHECK_ABOVE), REASON_BOUNDS, "new entry bounds after reuse");
      reused++;
    end
    $display("reuse: %0d tags reused with a new key", reused);
    if (reused < 12) fail($sformatf("only %0d tags reused", reused));

    // Free one tag in each run of 16 words of every buffer bank, with more descriptors waiting than
    // tags freed, and see every one of them taken again.
    $display("reuse: one tag in every 16 words of every buffer bank freed and taken again");
    for (int c = 4; c < 132; c++) open_connection(c, 1, 1, 2);
    waited = 0;
    while ((doorbell_queue.size() > 0 || send_queue.size() > 0 || response_queue.size() > 0) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    wait_edges(400);
    previous = work_requests;
    for (int block = 0; block < TASKS / (BUFFER_BANKS * 16); block++) begin
      for (int b = 0; b < BUFFER_BANKS; b++) begin
        tag = -1;
        for (int attempt = 0; attempt < 32 && tag < 0; attempt++) begin
          int candidate;
          candidate = (16 * block + random.below(16)) * BUFFER_BANKS + b;
          if (task_usable[candidate]) tag = candidate;
        end
        if (tag < 0) fail($sformatf("no live task in words %0d to %0d of buffer bank %0d", 16 * block, 16 * block + 15, b));
        else response_queue.push_back(retire_response(tag, RETIRE_OK));
      end
    end
    waited = 0;
    while (work_requests < previous + TASKS / 16 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    $display("reuse: %0d freed tags taken again by clk %0d", work_requests - previous, cycle);
    wait_edges(100);
    if (work_requests != previous + TASKS / 16) fail($sformatf("%0d work requests for %0d freed tags", work_requests - previous, TASKS / 16));
    if (model.tags_in_use() != TASKS) fail($sformatf("%0d tags in use after the freed tags were taken", model.tags_in_use()));

    // Retire 600 tasks with task_cpl_tready high one cycle in four, so that completions wait on one
    // another, and see that none waits behind a steady stream of later ones.
    $display("reuse: 600 retires with completions taken one cycle in four");
    cpl_ready_percent = 25;
    completion_bound = COMPLETION_STARVE;
    for (int i = 0; i < 600 && usable_count() > 0; i++) begin
      if (retire_queue[i % BANKS].size() > 0) response_queue.push_back(retire_response(retire_queue[i % BANKS][0], RETIRE_OK));
    end
    wait_inputs_taken();
    wait_edges(300);
    cpl_ready_percent = 100;
    completion_bound = 0;

    // Hold the completions so that every completion context of the responder takes a retire.
    $display("reuse: drain with task completions held");
    cpl_ready_percent = 0;
    for (int i = 0; i < 64 && usable_count() > 0; i++) begin
      int bank;
      bank = i % BANKS;
      if (retire_queue[bank].size() > 0) response_queue.push_back(retire_response(retire_queue[bank][0], RETIRE_OK));
    end
    wait_edges(200);
    $display("reuse: %0d completions due while held", model.completions.size());
    if (model.completions.size() < 16) fail($sformatf("only %0d completions held", model.completions.size()));
    cpl_ready_percent = 100;
    drain("after reuse");
    expect_error_status("after reuse");
  endtask

  // core reset in mid-traffic
  task automatic test_reset_core();
    int          order [$];
    fetch_t      old_fetch;
    int          previous;
    int          missing;
    bit          access_done;
    logic [31:0] data;
    bit          error;
    bit          replied;
    longint      issued;
    int          old_count;
    int          sweep_errors;
    watchdog_edges = 160000;
    $display("reset_core: reset and RUN");
    start_block(1'b1);

    $display("reset_core: traffic on 256 connections");
    clear_active();
    shuffled(256, order);
    foreach (order[i]) begin
      add_active(order[i]);
      open_connection(order[i], 16, 16, 1);
    end
    host_order = HOST_ANY_ORDER;
    host_delay_min = 10;
    host_delay_max = 150;
    retire_delay = 32;
    generate_responses = 1'b1;
    generate_sends = 1'b1;
    generate_doorbells = 1'b1;
    generate_checks = 1'b1;
    generate_on = 1'b1;
    wait_edges(800);
    generate_checks = 1'b0;
    wait_edges(300);
    expect_rejects("before the core reset");
    expect_error_status("before the core reset");

    $display("reset_core: core reset with %0d fetches at the host and a ring access in flight", host_fetches.size());
    host_hold = 1'b1;
    access_done = 1'b0;
    fork
      begin
        ring_access(1'b0, ADDRESS_STATE + 20'd20, 32'd0, data, error, replied);
        access_done = 1'b1;
      end
    join_none
    wait_ring(2);
    core_reset_pulse(12);
    while (core_phase != 2) @(negedge clk);
    stop_generators();
    flush_inputs();
    old_count = 0;
    foreach (host_fetches[i]) if (host_fetches[i].old) old_count++;
    $display("reset_core: %0d old fetches kept by the host", old_count);

    // hold one transfer on every input through the reset and the sweep
    check_queue.push_back(free_check(random.below(TASKS)));
    response_queue.push_back(make_response(300, 1'b0, 1'b0, 32'hFFFF_FFFF, 32'd5, 32'd9, 32'd0));
    send_queue.push_back(make_send(301, 7));
    doorbell_queue.push_back(make_doorbell(302, 3));
    if (host_fetches.size() > 0) begin
      old_fetch = host_fetches.pop_front();
      descriptor_queue.push_back(make_descriptor(int'(old_fetch.connection)));
    end
    while (!access_done) @(negedge clk);
    if (!replied) fail("ring access in flight at the core reset got no reply");
    else $display("reset_core: ring access in flight at the reset got %s reply", error ? "an error" : "a normal");
    if (error) model.error_status[ERROR_RING] = 1'b1;
    if (core_phase != 0 && release_edge >= 0 && cycle - release_edge < 60) begin
      issued = cycle;
      ring_expect_error(1'b0, ADDRESS_SWEEP, "sweep status read during the sweep");
      $display("reset_core: ring read %0d cycles after rst_n rose answered with error", issued - release_edge);
    end

    // read the control register until the sweep ends, error or 0
    sweep_errors = 0;
    while (core_phase != 0 && release_edge >= 0) begin
      ring_access(1'b0, ADDRESS_CONTROL, 32'd0, data, error, replied);
      if (!replied) begin
        fail("no reply to a control read during the sweep");
      end else if (error) begin
        model.error_status[ERROR_RING] = 1'b1;
        sweep_errors++;
      end else if (data !== 32'd0) begin
        fail($sformatf("control read %h during the sweep", data));
      end
    end
    $display("reset_core: %0d control reads during the sweep answered with error", sweep_errors);
    wait_core_ready();

    $display("reset_core: first transfers after the sweep");
    wait_edges(2);
    if (check_accept_edge != ready_edge) fail("held check not taken at the first ready edge");
    if (response_accept_edge != ready_edge) fail("held response not taken at the first ready edge");
    if (send_accept_edge != ready_edge) fail("held send completion not taken at the first ready edge");
    if (descriptor_accept_edge != ready_edge) fail("held descriptor not taken at the first ready edge");
    if (doorbell_queue.size() != 1) fail("held doorbell taken while RUN is 0");
    ring_expect(ADDRESS_SWEEP, "sweep status after the sweep");
    ring_expect(ADDRESS_CONTROL, "control after the core reset");

    $display("reset_core: old descriptors returned while RUN is 0");
    host_order = HOST_IN_ORDER;
    host_delay_min = 2;
    host_delay_max = 2;
    host_hold = 1'b0;
    while (host_fetches.size() > 0 || descriptor_queue.size() > 0 || desc_tvalid) @(negedge clk);
    wait_edges(40);
    expect_error_status("after the core reset");
    ring_expect(ADDRESS_STATE + 20'(4 * 300 + 1), "ExpCmdSN set by the first response");
    ring_expect(ADDRESS_STATE + 20'(4 * 300 + 2), "MaxCmdSN set by the first response");
    ring_expect(ADDRESS_STATE + 20'(4 * 301 + 3), "slots after a dropped send completion");
    expect_rejects("after the core reset");

    // The class bits were swept to 0, so the attribute words are written again before RUN. A
    // quarter of the connections, spread over every word of every tile, take class 1.
    $display("reset_core: attribute words written again, class 1 on every fourth word of each tile");
    for (int c = 0; c < CONNECTIONS; c++) begin
      if ((c / BANKS) % 4 == (c % BANKS) % 4) ring_write(ADDRESS_ATTRIBUTE + 20'(c), {7'd0, 1'b1, 24'(random.next())});
    end

    $display("reset_core: RUN set, held doorbell");
    ring_write(ADDRESS_CONTROL, 32'd1);
    wait_edges(4);
    if (doorbell_queue.size() != 0) fail("held doorbell not taken once RUN was set");

    // Each pass opens every connection with one of P, S and W left for last, so that each waits
    // with that flag clear while its neighbours' updates pass through its flag group.
    $display("reset_core: traffic on every connection");
    dispatch_bound = 400;
    every_connection(1, "with pending last");
    drain("after pending last");
    retire_all();
    every_connection(2, "with a slot last");
    drain("after a slot last");
    retire_all();
    // Give the other three quarters class 1 too, so that the class flag of every connection is
    // judged at 1 in a pass. Class 0 is then empty, and a flag stuck at 0 gets an early pick.
    $display("reset_core: class 1 written on every other connection");
    for (int c = 0; c < CONNECTIONS; c++) begin
      if ((c / BANKS) % 4 != (c % BANKS) % 4) ring_write(ADDRESS_ATTRIBUTE + 20'(c), {7'd0, 1'b1, 24'(random.next())});
    end
    every_connection(3, "with the window last");
    drain("after traffic on every connection");
    expect_error_status("after traffic on every connection");
  endtask

  // Retire every live task with a malformed window update, so that no window changes.
  task automatic retire_all();
    for (int t = 0; t < TASKS; t++) begin
      if (task_usable[t]) begin
        response_queue.push_back(make_response(int'(task_info[t].entry.connection), 1'b1, 1'b1, {21'd0, 11'(t)}, 32'd5, 32'd0,
                                               task_info[t].stag));
        remove_usable(t);
      end
    end
    drain("after every task was retired");
  endtask

  // One command on every connection, the pending count (1), the slot (2) or the window (3) given last;
  // every connection must be fetched exactly once.
  task automatic every_connection(int last, string when);
    int previous;
    int missing;
    previous = fetch_total;
    for (int c = 0; c < CONNECTIONS; c++) fetch_count[c] = 0;
    for (int step = 0; step < 2; step++) begin
      for (int c = 0; c < CONNECTIONS; c++) begin
        if ((step == 1) == (last == 1)) doorbell_queue.push_back(make_doorbell(c, 1));
        if ((step == 1) == (last == 2)) send_queue.push_back(make_send(c, 1));
        if ((step == 1) == (last == 3)) begin
          response_queue.push_back(make_response(c, 1'b0, 1'b0, 32'hFFFF_FFFF, model.cmdsn[c], model.cmdsn[c], 32'd0));
        end
      end
      if (step == 0) begin
        wait_inputs_taken();
        wait_edges(40);
      end
    end
    while (fetch_total - previous < CONNECTIONS && cycle < watchdog_edges - 2000) @(negedge clk);
    wait_edges(300);
    missing = 0;
    for (int c = 0; c < CONNECTIONS; c++) begin
      if (fetch_count[c] != 1) begin
        if (missing < 5) fail($sformatf("connection %0d fetched %0d times %s", c, fetch_count[c], when));
        missing++;
      end
    end
    $display("reset_core: %0d fetches %s, %0d connections not fetched once", fetch_total - previous, when, missing);
  endtask

  // one ring write of ExpCmdSN raced by a reset; returns when the access has ended
  task automatic raced_access(int c, logic [31:0] value, output bit replied, output bit error);
    logic [31:0] data;
    ring_access(1'b1, ADDRESS_STATE + 20'(4 * c + 1), value, data, error, replied);
  endtask

  // each reset alone and both together at their minimum lengths
  task automatic test_reset_min();
    bit          replied;
    bit          error;
    bit          done;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] seen;
    int          c;
    int          core_errors;
    int          ring_lost;
    int          issued;
    logic [31:0] rejects_seen;
    watchdog_edges = 90000;
    $display("reset_min: both resets at their minimum length from the start state");
    wait_ring(2);
    both_reset_pulse(4, 3);
    wait_core_ready();
    wait_ring_ready();
    ring_expect(ADDRESS_ID, "ID after the first reset");
    wait_ring(RING_HANDSHAKE);
    ring_write(ADDRESS_CONTROL, 32'd1);
    host_order = HOST_IN_ORDER;
    host_delay_min = 2;
    host_delay_max = 2;
    flow_one(40, "after the first reset");

    // Sweep the start of a minimum core reset in single clk cycles over a ring write, from its header
    // until its reply, with a rejected check whose event message crosses at the same time, so that
    // the reset meets each cycle in which either crossing holds a word.
    $display("reset_min: core reset alone at 4 cycles, swept in single cycles over a ring write and a reject");
    core_errors = 0;
    ring_read(ADDRESS_REJECTS, rejects_seen);
    issued = 0;
    for (int k = 0; k < CORE_SWEEP_STEPS; k++) begin
      c = 100 + k % 64;
      value = random.next();
      done = 1'b0;
      fork
        begin
          raced_access(c, value, replied, error);
          done = 1'b1;
        end
      join_none
      @(posedge ring_clk);
      check_queue.push_back(free_check(random.below(TASKS)));
      issued++;
      wait_edges(k);
      core_reset_pulse(4);
      while (!done) @(negedge clk);
      if (!replied) fail($sformatf("ring access raced by a core reset at offset %0d got no reply", k));
      if (error) begin
        core_errors++;
        model.error_status[ERROR_RING] = 1'b1;
      end
      wait_core_ready();

      // Each reject counts at most once, whether or not the reset lost it.
      if (k % 8 == 7 || k == CORE_SWEEP_STEPS - 1) begin
        ring_expect(ADDRESS_STATE + 20'(4 * c + 1), "state field after the core reset");
        wait_ring(24);
        ring_read(ADDRESS_REJECTS, value);
        if (value < rejects_seen || value > rejects_seen + 32'(issued)) begin
          fail($sformatf("reject counter went from %0d to %0d over %0d rejected checks raced by core resets", rejects_seen, value, issued));
        end
        rejects_seen = value;
        model.rejects = int'(value);
        issued = 0;
        ring_write(ADDRESS_CONTROL, 32'd1);
        flow_one(c, "after a minimum core reset");
      end
    end
    $display("reset_min: %0d of %0d raced accesses answered with error", core_errors, CORE_SWEEP_STEPS);
    check_queue.push_back(free_check(random.below(TASKS)));
    wait_edges(20);
    expect_rejects("after one reject once the core resets have ended");
    expect_error_status("after the core resets");

    $display("reset_min: ring reset alone at 3 cycles, swept over one ring access");
    ring_lost = 0;
    for (int k = 0; k < 10; k++) begin
      c = 200 + k;
      old_value = model.exp_cmdsn[c];
      value = random.next();
      done = 1'b0;
      fork
        begin
          raced_access(c, value, replied, error);
          done = 1'b1;
        end
      join_none
      @(posedge ring_clk);
      #(1.3 * k);
      wait_ring(k);
      fork
        ring_reset_pulse(3);
        flow_one(c, "during a ring reset");
      join
      while (!done) @(negedge ring_clk);
      if (!replied) ring_lost++;
      if (replied && error) fail("ring access before a ring reset answered with error");
      wait_ring_release();
      ring_expect(ADDRESS_ID, "ID in the first frame served after the ring reset");
      wait_ring(RING_HANDSHAKE);
      ring_read(ADDRESS_STATE + 20'(4 * c + 1), seen);
      if (seen !== old_value && seen !== value) begin
        fail($sformatf("ExpCmdSN of connection %0d is %h after a raced write of %h (old %h)", c, seen, value, old_value));
      end
      model.exp_cmdsn[c] = seen;
      ring_expect(ADDRESS_REJECTS, "reject counter after the ring reset");
      ring_expect(ADDRESS_CONTROL, "control kept by a ring reset");
    end
    $display("reset_min: %0d of 10 raced accesses lost in the ring reset", ring_lost);

    $display("reset_min: both resets together, swept over one ring access");
    for (int k = 0; k < 5; k++) begin
      c = 300 + k;
      done = 1'b0;
      fork
        begin
          raced_access(c, random.next(), replied, error);
          done = 1'b1;
        end
      join_none
      @(posedge ring_clk);
      wait_ring(2 * k);
      both_reset_pulse(4, 3);
      while (!done) @(negedge ring_clk);
      wait_ring_release();
      ring_expect(ADDRESS_ID, "ID at the first ring edge after both resets");
      wait_core_ready();
      wait_ring(RING_HANDSHAKE);
      ring_expect(ADDRESS_STATE + 20'(4 * c + 1), "state field after both resets");
      ring_write(ADDRESS_CONTROL, 32'd1);
      flow_one(c, "after both minimum resets");
    end
    drain("after the resets");
    expect_error_status("after the resets");
  endtask

  // ring protocol
  task automatic test_ring();
    logic [31:0] header;
    logic [31:0] data;
    logic [31:0] seen;
    ring_frame_t frame;
    int          waited;
    int          tag;
    watchdog_edges = 16000;
    $display("ring: reset");
    start_block(1'b0);

    $display("ring: register reads");
    ring_expect(ADDRESS_ID, "ID");
    ring_expect(ADDRESS_CONTROL, "control");
    ring_expect(ADDRESS_ERROR, "error status");
    ring_expect(ADDRESS_REJECTS, "reject counter");
    ring_expect(ADDRESS_SWEEP, "sweep status");

    $display("ring: frames for other nodes and replies are forwarded");
    for (int i = 0; i < 16; i++) begin
      logic [3:0] node;
      node = 4'(random.below(16));
      if (node == RING_NODE) node = 4'h0;
      header = random.next();
      header[31:20] = {node, header[31], i % 4 == 3 ? 1'b1 : 1'b0, 1'b0, 5'd0};
      if (i % 5 == 4) header[31:26] = {RING_NODE, header[30], 1'b1};
      ring_send_frame(header, random.next(), 1'b1);
      if (random.chance(50)) ring_send_idle(1 + random.below(3));
    end
    waited = 0;
    while ((ring_transmit.size() > 0 || ring_forwards.size() > 0) && waited < 200) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_forwards.size() > 0) fail("forwarded frames missing");
    wait_ring(4);

    $display("ring: accesses to the core registers, state and attributes");
    ring_write(ADDRESS_STATE + 20'(4 * 100 + 0), 32'h1234_5678);
    ring_write(ADDRESS_STATE + 20'(4 * 100 + 2), 32'h1234_5680);
    ring_write(ADDRESS_STATE + 20'(4 * 100 + 3), 32'h00AB_C000);
    ring_write(ADDRESS_ATTRIBUTE + 20'd100, {7'd0, 1'b1, 24'hABCDEF});
    expect_state(100, "after ring writes");
    ring_expect(ADDRESS_ATTRIBUTE + 20'd100, "attribute after write");
    ring_write(ADDRESS_CONTROL, 32'd1);
    ring_expect(ADDRESS_CONTROL, "control after write");

    $display("ring: state reads among doorbells");
    for (int i = 0; i < 480; i++) doorbell_queue.push_back(make_doorbell(102, 1));
    repeat (3) expect_state(100, "among doorbells");
    wait_inputs_taken();
    ring_expect(ADDRESS_STATE + 20'(4 * 102 + 3), "pending after doorbells among ring reads");

    $display("ring: unmapped addresses");
    ring_expect_error(1'b0, 20'h00005, "read of 0x00005");
    ring_expect_error(1'b1, 20'h0FFFF, "write of 0x0FFFF");
    ring_expect_error(1'b0, 20'h12000, "read of 0x12000");
    ring_expect_error(1'b1, 20'h20800, "write of 0x20800");
    ring_expect_error(1'b0, 20'hFFFFF, "read of 0xFFFFF");
    expect_error_status("after unmapped accesses");

    $display("ring: a second request while one is served");
    ring_outstanding = 2;
    ring_send_frame(ring_header(RING_NODE, 1'b0, 1'b0, ADDRESS_STATE + 20'(4 * 100 + 0)), 32'd0, 1'b0);
    ring_send_frame(ring_header(RING_NODE, 1'b1, 1'b0, ADDRESS_CONTROL), 32'd0, 1'b0);
    waited = 0;
    while (ring_replies.size() < 2 && waited < RING_REPLY_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_replies.size() < 2) begin
      fail($sformatf("%0d replies to two back-to-back requests", ring_replies.size()));
      ring_replies.delete();
      ring_outstanding = 0;
    end else begin
      // the refused request is answered at once, ahead of the served access's reply
      frame = ring_replies.pop_front();
      if (frame.header !== {RING_NODE, 1'b1, 1'b1, 1'b1, 5'd0, ADDRESS_CONTROL} || frame.data !== 32'd0) begin
        fail($sformatf("second request: reply %h %h, expected an error reply", frame.header, frame.data));
      end
      frame = ring_replies.pop_front();
      if (frame.header !== {RING_NODE, 1'b0, 1'b1, 1'b0, 5'd0, ADDRESS_STATE + 20'(4 * 100)} || frame.data !== 32'h1234_5678) begin
        fail($sformatf("served access disturbed: reply %h %h", frame.header, frame.data));
      end
      model.error_status[ERROR_RING] = 1'b1;
    end
    ring_expect(ADDRESS_CONTROL, "control after a refused write");
    expect_error_status("after a second request");

    $display("ring: reject counter");
    for (int i = 0; i < 10; i++) check_queue.push_back(free_check(random.below(TASKS)));
    wait_edges(40);
    expect_rejects("after 10 rejects");
    host_order = HOST_IN_ORDER;
    host_delay_min = 2;
    host_delay_max = 2;
    flow_one(101, "for the reject counter");
    tag = task_of(101);
    for (int i = 0; i < 6; i++) check_queue.push_back(task_check(tag, CHECK_VALID));
    for (int i = 0; i < 6; i++) check_queue.push_back(task_check(tag, 1 + i));
    wait_edges(40);
    expect_rejects("after accepted and rejected checks");
    if (model.rejects < 11) fail("reject counter test made too few rejects");
    expect_error_status("after the checks");
  endtask

  // random traffic with collisions, back-pressure, wrap and errors
  task automatic test_random();
    int          c;
    int          wrapped [$];
    int          full_pending;
    int          full_slots;
    int          closed;
    logic [31:0] base;
    watchdog_edges = 20000;
    $display("random: reset and RUN");
    start_block(1'b1);
    alias_percent = 25;

    $display("random: 96 connections, half of them in bank 3");
    clear_active();
    for (int i = 0; i < 48; i++) add_active(3 + BANKS * i);
    while (active.size() < 96) begin
      c = random.below(CONNECTIONS);
      if (c % BANKS != 3 && !is_active(c)) add_active(c);
    end

    $display("random: serial numbers near the wrap");
    for (int i = 0; i < 3; i++) begin
      c = active[10 + i];
      wrapped.push_back(c);
      base = 32'hFFFF_FFF0 + 32'(random.below(12));
      ring_write(ADDRESS_STATE + 20'(4 * c + 0), base);
      ring_write(ADDRESS_STATE + 20'(4 * c + 1), base);
      ring_write(ADDRESS_STATE + 20'(4 * c + 2), base + 32'd3);
    end
    closed = 5;
    while (is_active(closed)) closed++;
    full_pending = closed + 1;
    while (is_active(full_pending)) full_pending++;
    full_slots = full_pending + 1;
    while (is_active(full_slots)) full_slots++;
    ring_write(ADDRESS_STATE + 20'(4 * closed + 0), 32'h8000_0000);
    open_connection(closed, 4, 4, 1);
    response_queue.push_back(make_response(closed, 1'b0, 1'b0, 32'hFFFF_FFFF, 32'h8000_0000, 32'h8000_0000, 32'd0));

    foreach (active[i]) begin
      int slots;
      int pending;
      slots = 4 + random.below(8);
      pending = 4 + random.below(8);
      open_connection(active[i], slots, pending, 1);
    end
    for (int i = 0; i < 17; i++) doorbell_queue.push_back(make_doorbell(full_pending, 255));
    for (int i = 0; i < 17; i++) send_queue.push_back(make_send(full_slots, 255));

    $display("random: traffic with back-pressure on every output");
    host_order = HOST_ANY_ORDER;
    host_delay_min = 1;
    host_delay_max = 40;
    fetch_ready_percent = 60;
    wreq_ready_percent = 60;
    cpl_ready_percent = 60;
    input_gap_percent = 20;
    tlast_zero_percent = 10;
    retire_delay = 16;
    window_size = 8;
    bad_check_percent = 40;
    bad_retire_percent = 15;
    bad_window_percent = 5;
    response_percent = 80;
    send_percent = 60;
    check_percent = 90;
    doorbell_percent = 40;
    dispatch_bound = 3000;
    completion_bound = 3000;
    generate_responses = 1'b1;
    generate_sends = 1'b1;
    generate_checks = 1'b1;
    generate_doorbells = 1'b1;
    generate_stale = 1'b1;
    generate_on = 1'b1;
    for (int part = 0; part < 5; part++) begin
      wait_edges(1000);
      $display("random: %0d work requests, %0d completions, %0d checks, %0d fetches", work_requests, completions_seen,
               checks_taken, fetch_total);
    end
    stop_generators();
    host_hold = 1'b1;
    fetch_ready_percent = 100;
    wreq_ready_percent = 100;
    cpl_ready_percent = 100;
    input_gap_percent = 0;
    drain("after random traffic");

    $display("random: registers and state");
    expect_error_status("after random traffic");
    expect_rejects("after random traffic");
    foreach (wrapped[i]) expect_state(wrapped[i], "near the wrap");
    expect_state(closed, "with a window 2^31 wide");
    ring_expect(ADDRESS_STATE + 20'(4 * full_pending + 3), "saturated pending");
    ring_expect(ADDRESS_STATE + 20'(4 * full_slots + 3), "saturated slots");
    for (int i = 0; i < 4; i++) expect_state(active[random.below(active.size())], "after random traffic");
    foreach (wrapped[i]) begin
      if (model.cmdsn[wrapped[i]] > 32'h0000_1000) $display("random: connection %0d did not wrap (CmdSN %h)", wrapped[i], model.cmdsn[wrapped[i]]);
    end
  endtask

  // directed error cases
  task automatic test_errors();
    logic [31:0] value;
    int          tag;
    int          previous;
    int          c;
    logic [127:0] check;
    task_t       live;
    watchdog_edges = 16000;
    $display("errors: reset, RUN left at 0");
    start_block(1'b0);
    host_order = HOST_IN_ORDER;
    host_delay_min = 2;
    host_delay_max = 2;

    $display("errors: RUN = 0");
    doorbell_queue.push_back(make_doorbell(20, 2));
    descriptor_queue.push_back(make_descriptor(20));
    send_queue.push_back(make_send(20, 5));
    response_queue.push_back(make_response(20, 1'b0, 1'b0, 32'hFFFF_FFFF, 32'd3, 32'd7, 32'd0));
    check_queue.push_back(free_check(5));
    wait_edges(100);
    if (doorbell_queue.size() != 1) fail("doorbell taken while RUN is 0");
    expect_error_status("after drops while RUN is 0");
    expect_state(20, "after RUN = 0 traffic");

    $display("errors: RUN = 1 takes the held doorbell");
    ring_write(ADDRESS_CONTROL, 32'd1);
    wait_edges(4);
    if (doorbell_queue.size() != 0) fail("held doorbell not taken after RUN was set");
    ring_expect(ADDRESS_STATE + 20'(4 * 20 + 3), "pending from the held doorbell");

    $display("errors: stale descriptor");
    previous = model.allocations;
    descriptor_queue.push_back(make_descriptor(21));
    wait_edges(60);
    if (model.allocations != previous + 1) fail("stale descriptor not seen by the model");
    flow_one(22, "after a stale descriptor");
    expect_error_status("after a stale descriptor");
    tag = task_of(22);
    live = task_info[tag];

    $display("errors: failed retire checks");
    previous = completions_seen;
    response_queue.push_back(retire_response(tag, RETIRE_CONNECTION));
    wait_completions(previous + 1, "for a connection mismatch");
    expect_verdict(task_check(tag, CHECK_VALID), REASON_ACCEPT, "task after a connection mismatch");
    response_queue.push_back(retire_response(tag, RETIRE_STAG));
    wait_completions(previous + 2, "for an STag mismatch");
    wait_edges(20);
    expect_verdict(make_check(live.stag, live.entry.base, 32'd1, 22, !live.entry.read_allowed), REASON_NOT_VALID, "task after an STag mismatch");
    response_queue.push_back(make_response(22, 1'b1, 1'b1, {21'd0, 11'(tag)}, 32'd0, 32'd0, live.stag));
    wait_completions(previous + 3, "for a free tag");
    response_queue.push_back(make_response(22, 1'b1, 1'b0, {21'h1, 11'(tag)}, 32'd0, 32'd0, 32'd0));
    wait_completions(previous + 4, "for a tag above 2047");
    expect_error_status("after failed retires");

    // The second retire reads the tag right after the first has cleared it, in every buffer bank.
    $display("errors: two retires of one task in adjacent cycles, in every buffer bank");
    previous = work_requests;
    open_connection(23, 24, 24, 24);
    wait_work_requests(previous + 24, "for the double retires");
    previous = completions_seen;
    for (int b = 0; b < BUFFER_BANKS; b++) begin
      tag = -1;
      for (int t = b; t < TASKS && tag < 0; t += BUFFER_BANKS) begin
        if (task_usable[t] && int'(task_info[t].entry.connection) == 23) tag = t;
      end
      if (tag < 0) begin
        fail($sformatf("no task of connection 23 in buffer bank %0d", b));
      end else begin
        live = task_info[tag];
        response_queue.push_back(retire_response(tag, RETIRE_OK));
        response_queue.push_back(make_response(23, 1'b1, 1'b1, {21'd0, 11'(tag)}, 32'd0, 32'd0, live.stag));
      end
    end
    wait_completions(previous + 2 * BUFFER_BANKS, "for two retires of one task");
    for (int i = 0; i < 24 && task_of(23) >= 0; i++) response_queue.push_back(retire_response(task_of(23), RETIRE_OK));
    drain("after the double retires");
    expect_error_status("after two retires of one task");

    $display("errors: window updates");
    c = 24;
    response_queue.push_back(make_response(c, 1'b0, 1'b0, 32'hFFFF_FFFF, 32'd10, 32'd20, 32'd0));
    response_queue.push_back(make_response(c, 1'b0, 1'b0, 32'hFFFF_FFFF, 32'd12, 32'd15, 32'd0));
    wait_inputs_taken();
    expect_state(c, "after window advances");
    response_queue.push_back(make_response(c, 1'b0, 1'b0, 32'hFFFF_FFFF, 32'd30, 32'd25, 32'd0));
    response_queue.push_back(make_response(c, 1'b0, 1'b0, 32'hFFFF_FFFF, 32'd21, 32'd20, 32'd0));
    response_queue.push_back(make_response(c, 1'b0, 1'b0, 32'hFFFF_FFFF, 32'd22, 32'd20 + 32'h8000_0000, 32'd0));
    response_queue.push_back(make_response(c, 1'b0, 1'b0, 32'hFFFF_FFFF, 32'd21 + 32'h8000_0000, 32'd21 + 32'h8000_0000, 32'd0));
    wait_inputs_taken();
    expect_state(c, "after ignored window updates");
    expect_error_status("after window updates");

    $display("errors: saturation");
    c = 25;
    ring_write(ADDRESS_STATE + 20'(4 * c + 0), 32'd1);
    for (int i = 0; i < 17; i++) doorbell_queue.push_back(make_doorbell(c, 255));
    for (int i = 0; i < 17; i++) send_queue.push_back(make_send(c, 255));
    doorbell_queue.push_back(make_doorbell(27, 0));
    wait_inputs_taken();
    expect_state(c, "after saturation");
    expect_state(27, "after a doorbell of 0");
    expect_error_status("after saturation");

    $display("errors: dispatch at zero pending and slots");
    c = 26;
    host_hold = 1'b1;
    open_connection(c, 1, 1, 1);
    while (host_fetches.size() == 0) @(negedge clk);
    ring_write(ADDRESS_STATE + 20'(4 * c + 3), 32'd0);
    host_release_count = 1;
    wait_edges(60);
    host_hold = 1'b0;
    expect_state(c, "after a dispatch at zero");

    // The responder's contexts are taken lowest first, so with completions held the i-th retire
    // goes to context i. In round r contexts 14 and 15 take tags of buffer bank r, after clean
    // retires that end in banks 6 and 7, and in round 0 context 14 takes a connection mismatch.
    $display("errors: every completion context with every buffer bank");
    c = 40;
    previous = work_requests;
    open_connection(c, 128, 128, 128);
    wait_work_requests(previous + 128, "on one connection");
    wait_edges(20);
    begin
      int by_bank [BUFFER_BANKS][$];
      int order [$];
      for (int t = 0; t < TASKS; t++) begin
        if (task_usable[t] && int'(task_info[t].entry.connection) == c) by_bank[t % BUFFER_BANKS].push_back(t);
      end
      for (int b = 0; b < BUFFER_BANKS; b++) begin
        if (by_bank[b].size() < 16) fail($sformatf("buffer bank %0d holds %0d tasks of connection %0d", b, by_bank[b].size(), c));
      end
      for (int round = 0; round < BUFFER_BANKS; round++) begin
        order.delete();
        for (int step = 1; step < BUFFER_BANKS; step++) begin
          order.push_back(by_bank[(round + step) % BUFFER_BANKS].pop_front());
          order.push_back(by_bank[(round + step) % BUFFER_BANKS].pop_front());
        end
        order.push_back(by_bank[round].pop_front());
        order.push_back(by_bank[round].pop_front());
        previous = completions_seen;
        cpl_ready_percent = 0;
        foreach (order[i]) response_queue.push_back(retire_response(order[i], (round == 0 && i == 14) ? RETIRE_CONNECTION : RETIRE_OK));
        wait_inputs_taken();
        wait_edges(20);
        cpl_ready_percent = 100;
        wait_completions(previous + 16, "from every context");
      end
    end
    for (int i = 0; i < 64 && task_of(c) >= 0; i++) response_queue.push_back(retire_response(task_of(c), RETIRE_OK));
    drain("after every completion context");
    expect_error_status("after every completion context");

    $display("errors: connection numbers modulo %0d", CONNECTIONS);
    ring_write(ADDRESS_ATTRIBUTE + 20'(MODULO_CONNECTION), {8'd0, 24'(random.next())});
    open_connection(MODULO_CONNECTION, 50, 0, 1000);
    wait_inputs_taken();
    modulo_task(MODULO_CONNECTION + CONNECTIONS, MODULO_CONNECTION);
    modulo_task(MODULO_CONNECTION, MODULO_CONNECTION + CONNECTIONS);
    drain("after the modulo cases");
    expect_error_status("after the modulo cases");

    $display("errors: last bits cleared on input beats");
    tlast_zero_percent = 100;
    flow_one(28, "with tlast clear");
    tag = task_of(28);
    response_queue.push_back(retire_response(tag, RETIRE_OK));
    tlast_zero_percent = 0;
    drain("after the error cases");
    expect_error_status("at the end");
    expect_rejects("at the end");
  endtask

  // One task of MODULO_CONNECTION whose descriptor names it as descriptor_name and whose check and
  // retire name it as port_name. The check is taken 3 edges after work request beat 0.
  task automatic modulo_task(int descriptor_name, int port_name);
    logic [511:0] data;
    logic [31:0]  stag;
    logic [10:0]  tag;
    logic [15:0]  verdict;
    logic [15:0]  expected;
    int           previous;
    int           waited;
    string        name;
    name = $sformatf("descriptor naming %0d, check and retire naming %0d", descriptor_name, port_name);
    $display("errors: %s", name);
    host_hold = 1'b1;
    doorbell_queue.push_back(make_doorbell(MODULO_CONNECTION, 1));
    waited = 0;
    while (host_fetches.size() == 0 && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (host_fetches.size() == 0) begin
      fail($sformatf("%s: no fetch", name));
      host_hold = 1'b0;
      return;
    end
    void'(host_fetches.pop_front());

    // read and write allowed, base 0x10000, length 1000
    data = make_descriptor(MODULO_CONNECTION);
    data[10:0] = 11'(descriptor_name);
    data[13:12] = 2'b11;
    data[63:32] = 32'd1000;
    data[111:64] = 48'h0_0001_0000;
    descriptor_queue.push_back(data);
    previous = work_requests;
    waited = 0;
    while (!wreq_second && work_requests == previous && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (!wreq_second) begin
      fail($sformatf("%s: no work request beat 0", name));
      host_hold = 1'b0;
      return;
    end
    stag = big_endian_word(wreq_header, 8);
    tag = stag[18:8];
    $display("errors: work request with STag %h at clk %0d", stag, wreq_header_edge);

    // check taken 3 edges after beat 0
    wait_edges(1);
    expected = {1'b0, tag, REASON_ACCEPT, 1'b1};
    check_and_wait(make_check(stag, 48'h0_0001_0000, 32'd10, port_name, 1'b1), verdict);
    $display("errors: check taken at clk %0d, verdict %h", check_accept_edge, verdict);
    if (check_accept_edge - wreq_header_edge != 3) fail($sformatf("%s: check taken %0d edges after beat 0", name, check_accept_edge - wreq_header_edge));
    if (verdict !== expected) fail($sformatf("%s: verdict %h, expected %h", name, verdict, expected));

    // retire, outcome 0 with the connection as received, then the tag is free
    previous = completions_seen;
    response_queue.push_back(make_response(port_name, 1'b1, 1'b0, {21'd0, tag}, model.cmdsn[MODULO_CONNECTION],
                                           model.cmdsn[MODULO_CONNECTION] + 32'd999, stag));
    wait_completions(previous + 1, name);
    if (completions_seen > previous) begin
      if (last_completion[47:44] !== OUTCOME_OK) fail($sformatf("%s: completion outcome %0d, expected 0", name, last_completion[47:44]));
      if (last_completion[42:32] !== 11'(port_name)) fail($sformatf("%s: completion names connection %0d", name, last_completion[42:32]));
    end
    wait_edges(RETIRE_RACE_AFTER + 8);
    expected = {1'b0, tag, REASON_NOT_VALID, 1'b0};
    check_and_wait(make_check(stag, 48'h0_0001_0000, 32'd10, port_name, 1'b1), verdict);
    if (verdict !== expected) fail($sformatf("%s: verdict %h after the retire, expected %h", name, verdict, expected));
    host_hold = 1'b0;
  endtask

  // window fields of an idle connection, written over the ring
  task automatic set_window(int c, logic [31:0] cmdsn, logic [31:0] exp_cmdsn, logic [31:0] max_cmdsn);
    ring_write(ADDRESS_STATE + 20'(4 * c + 0), cmdsn);
    ring_write(ADDRESS_STATE + 20'(4 * c + 1), exp_cmdsn);
    ring_write(ADDRESS_STATE + 20'(4 * c + 2), max_cmdsn);
  endtask

  task automatic window_update(int c, logic [31:0] exp_cmdsn, logic [31:0] max_cmdsn);
    response_queue.push_back(make_response(c, 1'b0, 1'b0, 32'hFFFF_FFFF, exp_cmdsn, max_cmdsn, 32'd0));
    wait_inputs_taken();
  endtask

  // a field read over the ring against a stated value and against the model
  task automatic expect_field(int c, int field, logic [31:0] value, string name);
    logic [31:0] seen;
    if (model.state_field(c, field) !== value) fail($sformatf("%s: model holds %h, the case needs %h", name, model.state_field(c, field), value));
    ring_read(ADDRESS_STATE + 20'(4 * c + field), seen);
    if (seen !== value) fail($sformatf("%s: connection %0d field %0d is %h, expected %h", name, c, field, seen, value));
  endtask

  task automatic expect_fetches(int c, int count, int limit, string name);
    int waited;
    waited = 0;
    while (fetch_count[c] < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (fetch_count[c] != count) fail($sformatf("%s: connection %0d fetched %0d times, expected %0d", name, c, fetch_count[c], count));
  endtask

  // directed cases from the command window model
  task automatic test_window();
    int c;
    watchdog_edges = 16000;
    $display("window: reset and RUN");
    start_block(1'b1);
    host_order = HOST_IN_ORDER;
    host_delay_min = 2;
    host_delay_max = 2;

    $display("window: MaxCmdSN 2^31 - 1 ahead of ExpCmdSN is malformed, 2^31 - 2 is taken");
    c = 400;
    set_window(c, 32'd0, 32'h0000_1000 - 32'd10, 32'h8000_1000 - 32'd12);
    window_update(c, 32'h0000_1000, 32'h8000_1000 - 32'd1);
    expect_field(c, 1, 32'h0000_1000 - 32'd10, "malformed at 2^31 - 1, ExpCmdSN");
    expect_field(c, 2, 32'h8000_1000 - 32'd12, "malformed at 2^31 - 1, MaxCmdSN");
    window_update(c, 32'h0000_1000, 32'h8000_1000 - 32'd2);
    expect_field(c, 1, 32'h0000_1000, "window of 2^31 - 2, ExpCmdSN");
    expect_field(c, 2, 32'h8000_1000 - 32'd2, "window of 2^31 - 2, MaxCmdSN");

    $display("window: a MaxCmdSN 2^31 behind is ignored");
    c = 401;
    set_window(c, 32'd0, 32'd0, 32'h0000_0100);
    window_update(c, 32'h8000_0100, 32'h8000_0100);
    expect_field(c, 2, 32'h0000_0100, "MaxCmdSN 2^31 behind");

    $display("window: no fetch while CmdSN is past MaxCmdSN");
    c = 402;
    set_window(c, 32'd5, 32'd0, 32'd4);
    open_connection(c, 3, 3, 1);
    wait_edges(300);
    expect_fetches(c, 0, 0, "closed window");
    window_update(c, 32'd5, 32'd7);
    expect_fetches(c, 3, 600, "window raised to 7");
    wait_edges(100);
    expect_fetches(c, 3, 0, "window used up");

    $display("window: CmdSN across the wrap");
    c = 403;
    set_window(c, 32'hFFFF_FFFE, 32'hFFFF_FFFE, 32'h0000_0001);
    open_connection(c, 4, 4, 1);
    expect_fetches(c, 4, 800, "commands across the wrap");
    drain("after the wrap");
    expect_field(c, 0, 32'h0000_0002, "CmdSN after the wrap");

    $display("window: W in serial arithmetic");
    set_window(404, 32'hFFFF_FFFF, 32'd0, 32'h0000_0001);
    set_window(405, 32'h0000_0000, 32'd0, 32'hFFFF_FFFF);
    open_connection(404, 1, 1, 1);
    open_connection(405, 1, 1, 1);
    expect_fetches(404, 1, 400, "CmdSN 0xFFFFFFFF with MaxCmdSN 1");
    wait_edges(300);
    expect_fetches(405, 0, 0, "CmdSN 0 with MaxCmdSN 0xFFFFFFFF");

    $display("window: response updates");
    c = 406;
    set_window(c, 32'd0, 32'd10, 32'd20);
    window_update(c, 32'd30, 32'd28);
    expect_field(c, 1, 32'd10, "MaxCmdSN = ExpCmdSN - 2, ExpCmdSN");
    expect_field(c, 2, 32'd20, "MaxCmdSN = ExpCmdSN - 2, MaxCmdSN");
    c = 407;
    window_update(c, 32'd50, 32'd60);
    window_update(c, 32'd40, 32'd60);
    expect_field(c, 1, 32'd50, "older ExpCmdSN after a newer one");
    c = 408;
    set_window(c, 32'd0, 32'hFFFF_FFF0, 32'hFFFF_FFFF);
    window_update(c, 32'hFFFF_FFF8, 32'h0000_0000);
    expect_field(c, 2, 32'h0000_0000, "MaxCmdSN 0 after 0xFFFFFFFF");
    c = 409;
    window_update(c, 32'd3, 32'd8);
    window_update(c, 32'd7, 32'd12);
    window_update(c, 32'd12, 32'd17);
    expect_field(c, 1, 32'd12, "ExpCmdSN follows the newest response");

    $display("window: a closed window reopens with a window update");
    c = 410;
    open_connection(c, 3, 3, 1);
    expect_fetches(c, 1, 400, "first command in a window of one");
    wait_edges(200);
    expect_fetches(c, 1, 0, "window of one used up");
    window_update(c, 32'd1, 32'd2);
    expect_fetches(c, 3, 400, "window reopened");
    drain("after the window cases");
    expect_error_status("after the window cases");
  endtask

  // one send completion, then idle edges before the next
  task automatic send_with_gap(int c, int idle);
    int taken;
    taken = sends_taken;
    send_queue.push_back(make_send(c, 1));
    while (sends_taken == taken) @(negedge clk);
    wait_edges(idle > 0 ? idle - 1 : 0);
  endtask

  // directed cases from the bank pipeline model
  task automatic test_bank();
    int c;
    int x;
    int previous;
    watchdog_edges = 60000;
    $display("bank: reset and RUN");
    start_block(1'b1);
    host_order = HOST_IN_ORDER;
    host_delay_min = 1;
    host_delay_max = 1;

    $display("bank: operations on one word in consecutive cycles");
    c = 500;
    response_queue.push_back(make_response(c, 1'b0, 1'b0, 32'hFFFF_FFFF, 32'd1, 32'd5, 32'd0));
    response_queue.push_back(make_response(c, 1'b0, 1'b0, 32'hFFFF_FFFF, 32'd2, 32'd9, 32'd0));
    c = 501;
    set_window(c, 32'd1, 32'd0, 32'd0);
    send_queue.push_back(make_send(c, 3));
    send_queue.push_back(make_send(c, 4));
    doorbell_queue.push_back(make_doorbell(c, 2));
    doorbell_queue.push_back(make_doorbell(c, 5));
    wait_inputs_taken();
    expect_field(500, 2, 32'd9, "two responses in consecutive cycles");
    expect_field(c, 3, {8'd0, 12'd7, 12'd7}, "two sends and two doorbells in consecutive cycles");

    $display("bank: forwarding from the CAM");
    c = 502;
    set_window(c, 32'd1, 32'd0, 32'd0);
    set_window(c + BANKS, 32'd1, 32'd0, 32'd0);
    send_queue.push_back(make_send(c, 1));
    send_queue.push_back(make_send(c + BANKS, 1));
    wait_inputs_taken();
    send_with_gap(c, 0);
    c = 503;
    set_window(c, 32'd1, 32'd0, 32'd0);
    send_with_gap(c, 2);
    send_with_gap(c, 1);
    send_with_gap(c, 0);
    send_with_gap(c, 3);
    wait_edges(20);
    expect_field(502, 3, 32'd2, "newest CAM entry");
    expect_field(503, 3, 32'd4, "older CAM entries");

    $display("bank: one fetch per pick");
    c = 504;
    host_hold = 1'b1;
    open_connection(c, 8, 8, 8);
    wait_edges(300);
    expect_fetches(c, 1, 0, "one fetch while the descriptor is held");
    host_release_count = 1;
    wait_work_requests(work_requests + 1, "for the held descriptor");
    wait_edges(100);
    expect_fetches(c, 2, 0, "one more fetch after the dispatch");
    host_hold = 1'b0;
    drain("after the held fetches");
    c = 505;
    fetch_ready_percent = 0;
    open_connection(c, 4, 4, 4);
    wait_edges(60);
    fetch_ready_percent = 100;
    expect_fetches(c, 4, 400, "fetches after fetch_ready was held low");
    drain("after fetch_ready held low");

    $display("bank: flags follow the word");
    c = 506;
    send_queue.push_back(make_send(c, 1));
    wait_inputs_taken();
    wait_edges(50);
    expect_fetches(c, 0, 0, "nothing pending");
    doorbell_queue.push_back(make_doorbell(c, 1));
    expect_fetches(c, 1, 100, "one doorbell to an idle connection");
    c = 507;
    send_queue.push_back(make_send(c, 4));
    wait_edges(300);
    expect_fetches(c, 0, 0, "window and slots but nothing pending");
    for (int b = 0; b < BANKS; b++) doorbell_queue.push_back(make_doorbell(b + BANKS * 110, 1));
    wait_edges(300);
    for (int b = 0; b < BANKS; b++) expect_fetches(b + BANKS * 110, 0, 0, "window and pending but no slot");
    drain("after the flag cases");

    $display("bank: D operation with the R, C and H queues of its bank full");
    set_window(3 + BANKS * 92, 32'h0000_0011, 32'h0000_0022, 32'h0000_0033);
    ring_write(ADDRESS_STATE + 20'(4 * (3 + BANKS * 92) + 3), 32'h0000_0044);
    c = 3 + BANKS * 70;
    host_hold = 1'b1;
    open_connection(c, 1, 1, 1);
    expect_fetches(c, 1, 200, "connection for the flooded bank");
    for (int i = 0; i < 200; i++) begin
      x = 3 + BANKS * (i % 60);
      response_queue.push_back(make_response(x, 1'b0, 1'b0, 32'hFFFF_FFFF, 32'd0, 32'hFFFF_FFFF, 32'd0));
      send_queue.push_back(make_send(x, 0));
      doorbell_queue.push_back(make_doorbell(x, 0));
    end
    wait_edges(40);
    previous = work_requests;
    host_release_count = 1;
    wait_work_requests(previous + 1, "in the flooded bank");
    if (last_dispatch_latency > 7) fail($sformatf("dispatch latency %0d with the bank's queues full", last_dispatch_latency));
    $display("bank: dispatch latency %0d with the bank's queues full", last_dispatch_latency);

    // A ring read that waits for room in the H lane must stay a read.
    ring_expect(ADDRESS_STATE + 20'(4 * (3 + BANKS * 92) + 0), "CmdSN read in the flooded bank");
    ring_expect(ADDRESS_STATE + 20'(4 * (3 + BANKS * 92) + 3), "slots and pending read in the flooded bank");
    if (response_queue.size() == 0) fail("flood over before the state reads");
    ring_write(ADDRESS_STATE + 20'(4 * (3 + BANKS * 90) + 0), 32'h0000_0055);
    ring_write(ADDRESS_ATTRIBUTE + 20'(3 + BANKS * 91), {7'd0, 1'b1, 24'h12_3456});
    host_hold = 1'b0;
    drain("after the flood");
    expect_state(3 + BANKS * 90, "after a ring write into the flooded bank");
    expect_state(3 + BANKS * 91, "after an attribute write into the flooded bank");
    expect_state(3 + BANKS * 92, "after reads in the flooded bank");

    $display("bank: a doorbell among D operations and send completions");
    for (int i = 0; i < 16; i++) open_connection(5 + BANKS * i, 64, 64, 64);
    wait_edges(100);
    x = 5 + BANKS * 100;
    for (int i = 0; i < 300; i++) send_queue.push_back(make_send(5 + BANKS * (20 + i % 20), 0));
    wait_edges(20);
    doorbell_queue.push_back(make_doorbell(x, 9));
    wait_edges(300);
    expect_field(x, 3, {8'd0, 12'd9, 12'd0}, "doorbell in a busy bank");
    host_hold = 1'b1;
    drain("after the busy bank");
    expect_error_status("after the bank cases");

    // The cases below need every connection fresh, so the block is reset first.
    $display("bank: reset for the lane and picker cases");
    start_block(1'b1);
    for (int i = 0; i < CONNECTIONS; i++) fetch_count[i] = 0;
    host_hold = 1'b0;
    lane_turns();
    picker_walk(1'b0);
    picker_walk(1'b1);
    drain("after the picker walks");
    expect_error_status("after the picker walks");

    // The walks leave every task tag in use, so the pick rounds start from a third reset.
    $display("bank: reset for the pick rounds");
    start_block(1'b1);
    pick_rounds();
    expect_error_status("after the pick rounds");

    // The rounds leave class 1 in many state words, so the busy-tile cases start from a fourth reset.
    $display("bank: reset for the busy-tile cases");
    start_block(1'b1);
    busy_tile();
    busy_tiles();
    expect_error_status("after the busy-tile cases");
  endtask

  // Nine connections of one tile, five of class 0 and four of class 1, each with commands, slots and
  // window to spare and its descriptor back within 3 cycles. The picks must alternate the classes
  // until class 1 runs out of commands, and each connection waits at most as many picks of its class
  // as its class has connections.
  task automatic busy_tile();
    int words [9] = '{3, 11, 19, 30, 41, 57, 70, 88, 101};
    bit classes [9] = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
    int commands;
    int tile;
    int c;
    int previous;
    int waited;
    int class_one;
    longint start;
    commands = 12;
    tile = 5 % BANKS;
    $display("bank: nine connections in tile %0d, five of class 0 and four of class 1", tile);
    class_one = 0;
    for (int i = 0; i < 9; i++) begin
      c = words[i] * BANKS + tile;
      pick_wait_bound[c] = classes[i] ? 4 : 5;
      if (classes[i]) begin
        ring_write(ADDRESS_ATTRIBUTE + 20'(c), {7'd0, 1'b1, 24'(c)});
        class_one += commands;
      end
    end
    host_hold = 1'b0;
    host_order = HOST_IN_ORDER;
    host_delay_min = 1;
    host_delay_max = 3;
    fetch_ready_percent = 100;
    turn_last_class = -1;
    turn_picks[0] = 0;
    turn_picks[1] = 0;
    pick_wait_max = 0;
    pick_wait_max_bound = 0;
    turn_judge_on = 1'b1;
    turn_judge_from = NEVER;
    previous = fetch_total;
    start = cycle;
    for (int i = 0; i < 9; i++) open_connection(words[i] * BANKS + tile, commands, commands, commands);

    // judge the class turns once the opening items have passed the bank's lanes
    wait_inputs_taken();
    turn_judge_from = cycle + PICK_SETTLE;

    // count the picks of each class until class 1 could have had all of its own
    waited = 0;
    while (fetch_total - previous < 2 * class_one && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    $display("bank: %0d picks in %0d cycles, class 0 got %0d and class 1 got %0d", fetch_total - previous, cycle - start,
             turn_picks[0], turn_picks[1]);
    if (turn_picks[0] < class_one - ALTERNATION_SLACK || turn_picks[1] < class_one - ALTERNATION_SLACK) begin
      fail($sformatf("one tile with both classes: class 0 got %0d picks and class 1 got %0d of the first %0d",
                     turn_picks[0], turn_picks[1], fetch_total - previous));
    end
    while (fetch_total - previous < 9 * commands && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    if (fetch_total - previous != 9 * commands) fail($sformatf("one tile: %0d fetches for %0d commands", fetch_total - previous, 9 * commands));
    $display("bank: longest wait %0d picks of its class (bound %0d)", pick_wait_max, pick_wait_max_bound);
    drain("after the busy tile");
    turn_judge_on = 1'b0;
    for (int i = 0; i < 9; i++) pick_wait_bound[words[i] * BANKS + tile] = 0;
  endtask

  // Tiles that hold both classes in uneven mixes. Every eligible connection must be picked within
  // its bound, and the classes must take turns.
  task automatic busy_tiles();
    int zeros [8] = '{5, 1, 2, 3, 0, 1, 4, 0};
    int ones [8] = '{1, 4, 2, 0, 2, 1, 1, 0};
    $display("bank: both classes over eight tiles in uneven mixes");
    busy_set(zeros, ones, 8, 8, 2, 9);

    // Class 1 lives in tile 0 alone and keeps it busy, while class 0 is in every tile.
    zeros = '{3, 2, 2, 2, 2, 2, 2, 2};
    ones = '{4, 0, 0, 0, 0, 0, 0, 0};
    $display("bank: class 1 in one tile, class 0 in every tile");
    busy_set(zeros, ones, 12, 40, 60, 11);
  endtask

  // One set of busy connections: zeros[t] of class 0 and ones[t] of class 1 in tile t, at words
  // first_word + t + word_step * k. A connection of class X in tile T waits at most
  // (connections of class X in T) x (tiles with class X) picks of class X.
  task automatic busy_set(int zeros [8], int ones [8], int commands_zero, int commands_one, int first_word, int word_step);
    int members [$];
    int tiles [2];
    int counts [8][2];
    int left [2];
    int class_index;
    int total;
    int previous;
    int waited;
    int c;
    longint start;
    tiles[0] = 0;
    tiles[1] = 0;
    total = 0;
    for (int t = 0; t < 8 && t < BANKS; t++) begin
      counts[t][0] = zeros[t];
      counts[t][1] = ones[t];
      if (zeros[t] > 0) tiles[0]++;
      if (ones[t] > 0) tiles[1]++;
    end

    // alternate the classes over the words of each tile
    for (int t = 0; t < 8 && t < BANKS; t++) begin
      left[0] = zeros[t];
      left[1] = ones[t];
      for (int k = 0; k < zeros[t] + ones[t]; k++) begin
        c = (first_word + t + word_step * k) * BANKS + t;
        class_index = (k % 2 == 1 && left[1] > 0) || left[0] == 0 ? 1 : 0;
        left[class_index]--;
        members.push_back(c);
        if (class_index == 1) ring_write(ADDRESS_ATTRIBUTE + 20'(c), {7'd0, 1'b1, 24'(c)});
        pick_wait_bound[c] = counts[t][class_index] * tiles[class_index];
        total += class_index == 1 ? commands_one : commands_zero;
      end
    end

    host_hold = 1'b0;
    host_order = HOST_IN_ORDER;
    host_delay_min = 1;
    host_delay_max = 3;
    fetch_ready_percent = 100;
    turn_last_class = -1;
    turn_picks[0] = 0;
    turn_picks[1] = 0;
    pick_wait_max = 0;
    pick_wait_max_bound = 0;
    turn_judge_on = 1'b1;
    turn_judge_from = NEVER;
    previous = fetch_total;
    start = cycle;
    foreach (members[i]) begin
      c = members[i];
      if (model.class_bit[c]) open_connection(c, commands_one, commands_one, commands_one);
      else open_connection(c, commands_zero, commands_zero, commands_zero);
    end
    wait_inputs_taken();
    turn_judge_from = cycle + PICK_SETTLE;
    waited = 0;
    while (fetch_total - previous < total && waited < 6000) begin
      @(negedge clk);
      waited++;
    end
    $display("bank: %0d picks in %0d cycles (class 0 %0d, class 1 %0d), longest wait %0d picks of its class (bound %0d)",
             fetch_total - previous, cycle - start, turn_picks[0], turn_picks[1], pick_wait_max, pick_wait_max_bound);
    if (fetch_total - previous != total) fail($sformatf("busy tiles: %0d fetches for %0d commands", fetch_total - previous, total));
    drain("after the busy tiles");
    turn_judge_on = 1'b0;
    foreach (members[i]) pick_wait_bound[members[i]] = 0;
  endtask

  // R, C and H operations that change nothing, all into one bank at a time
  task automatic lane_turns();
    longint first;
    longint last;
    int     x;
    int     spread;
    $display("bank: R, C and H lanes take turns in every bank");
    spread = 0;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < LANE_TURN_ITEMS; i++) begin
        x = b + BANKS * (i % 40);
        response_queue.push_back(make_response(x, 1'b0, 1'b0, 32'hFFFF_FFFF, 32'd0, 32'hFFFF_FFFF, 32'd0));
        send_queue.push_back(make_send(b + BANKS * 41, 1 + i % 3));
        doorbell_queue.push_back(make_doorbell(x, 0));
      end
      wait_inputs_taken();
      first = response_accept_edge;
      last = response_accept_edge;
      if (send_accept_edge < first) first = send_accept_edge;
      if (send_accept_edge > last) last = send_accept_edge;
      if (doorbell_accept_edge < first) first = doorbell_accept_edge;
      if (doorbell_accept_edge > last) last = doorbell_accept_edge;
      if (int'(last - first) > spread) spread = int'(last - first);
      if (last - first > LANE_TURN_SPREAD) begin
        fail($sformatf("bank %0d: last response, send completion and doorbell taken %0d cycles apart (response %0d, send %0d, doorbell %0d)",
                       b, last - first, response_accept_edge, send_accept_edge, doorbell_accept_edge));
      end

      // Every send completion counts once with its queue full after the reset. The counts repeat
      // every three items, so that an item written over a waiting one changes the sum.
      ring_expect(ADDRESS_STATE + 20'(4 * (b + BANKS * 41) + 3), $sformatf("slots after the lane turns of bank %0d", b));
    end
    $display("bank: lanes' last items at most %0d cycles apart", spread);
  endtask

  // One command on one word of every tile at a time. In group order each pick comes from a group
  // other than the pointer's, and in word order from the pointer's own group above the pointer.
  task automatic picker_walk(bit word_order);
    int word;
    int previous;
    int waited;
    string order;
    order = word_order ? "word" : "group";
    $display("bank: picker walk in %s order", order);
    for (int step = 0; step < 128; step++) begin
      word = word_order ? step : 32 * (step % 4) + step / 4;
      previous = fetch_total;
      for (int b = 0; b < BANKS; b++) open_connection(word * BANKS + b, 1, 1, word_order ? 2 : 1);
      waited = 0;
      while (fetch_total - previous < BANKS && waited < 400) begin
        @(negedge clk);
        waited++;
      end
      if (fetch_total - previous != BANKS) begin
        fail($sformatf("word %0d alone in every tile: %0d fetches", word, fetch_total - previous));
      end
    end
  endtask

  // Three sets of connections: words 0 to 7 of every tile with class 1 in tiles 0 and 1, class 0
  // in tiles 2 and 3 and mixed in the rest; two words of each group of 32 in class 1 in every tile;
  // and words 10, 14 and on to 118 in class 0. Each round holds fetch_ready low behind one picked
  // blocker, makes some of them ready, lets the flags settle and then takes the fetches, so that
  // every pick of the round is judged.
  task automatic pick_rounds();
    int  mixed [$];
    int  class_one [$];
    int  class_zero [$];
    int  chosen [$];
    int  blocker;
    int  previous;
    int  waited;
    int  judged;
    int  c;
    $display("bank: pick order over both classes");
    judged = model.picks_judged;
    host_hold = 1'b1;
    host_order = HOST_IN_ORDER;
    for (int b = 0; b < BANKS; b++) begin
      for (int word = 0; word < 8; word++) begin
        c = word * BANKS + b;
        mixed.push_back(c);
        if (b < 2 || (b >= 4 && (word + b) % 2 == 1)) ring_write(ADDRESS_ATTRIBUTE + 20'(c), {7'd0, 1'b1, 24'(c)});
      end
      for (int group = 0; group < 4; group++) begin
        for (int k = 0; k < 2; k++) begin
          c = (32 * group + 9 + 11 * k) * BANKS + b;
          class_one.push_back(c);
          ring_write(ADDRESS_ATTRIBUTE + 20'(c), {7'd0, 1'b1, 24'(c)});
        end
      end
      for (int word = 10; word < 120; word += 4) class_zero.push_back(word * BANKS + b);
    end

    for (int round = 0; round < PICK_ROUNDS; round++) begin
      chosen.delete();
      case (round % 6)
        0: begin
          chosen = mixed;
          foreach (class_one[i]) chosen.push_back(class_one[i]);
        end
        1: chosen = class_one;
        2: begin
          foreach (class_one[i]) if (random.chance(50)) chosen.push_back(class_one[i]);
          foreach (class_zero[i]) if (random.chance(25)) chosen.push_back(class_zero[i]);
        end
        3: foreach (mixed[i]) if (random.chance(30) || mixed[i] % BANKS == round % BANKS) chosen.push_back(mixed[i]);
        4: chosen = class_zero;
        default: begin
          foreach (mixed[i]) if (random.chance(60)) chosen.push_back(mixed[i]);
          foreach (class_one[i]) if (random.chance(60)) chosen.push_back(class_one[i]);
          foreach (class_zero[i]) if (random.chance(20)) chosen.push_back(class_zero[i]);
        end
      endcase

      // one picked blocker holds the fetch output
      fetch_ready_percent = 0;
      blocker = (120 + round % 8) * BANKS + round % BANKS;
      open_connection(blocker, 1, 1, 2);
      waited = 0;
      while (fetch_valid !== 1'b1 && waited < 400) begin
        @(negedge clk);
        waited++;
      end
      if (fetch_valid !== 1'b1) fail($sformatf("pick round %0d: blocker %0d not picked", round, blocker));

      // open them in random order
      for (int i = chosen.size() - 1; i > 0; i--) begin
        int j;
        j = random.below(i + 1);
        c = chosen[i];
        chosen[i] = chosen[j];
        chosen[j] = c;
      end
      foreach (chosen[i]) open_connection(chosen[i], 1, 1, 2);
      wait_inputs_taken();
      wait_edges(PICK_SETTLE + 16);
      previous = fetch_total;
      fetch_ready_percent = round % 4 == 3 ? 50 : 100;
      waited = 0;
      while (fetch_total - previous < chosen.size() + 1 && waited < 3000) begin
        @(negedge clk);
        waited++;
      end
      if (fetch_total - previous != chosen.size() + 1) begin
        fail($sformatf("pick round %0d: %0d fetches for %0d ready connections", round, fetch_total - previous, chosen.size() + 1));
      end
      $display("bank: pick round %0d, %0d connections ready, %0d picks judged", round, chosen.size(), model.picks_judged - judged);
      host_hold = 1'b0;
      drain($sformatf("after pick round %0d", round));
      host_hold = 1'b1;
    end
    fetch_ready_percent = 100;
    host_hold = 1'b0;
    $display("bank: %0d picks of the pick rounds judged against the whole pick order", model.picks_judged - judged);
    if (model.picks_judged - judged < PICK_JUDGED_MIN) fail($sformatf("only %0d picks judged in the pick rounds", model.picks_judged - judged));
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "phase": test_phase();
      "hammer": test_hammer();
      "reuse": test_reuse();
      "reset_core": test_reset_core();
      "reset_min": test_reset_min();
      "ring": test_ring();
      "random": test_random();
      "errors": test_errors();
      "window": test_window();
      "bank": test_bank();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // start
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 20;
    if (!$value$plusargs("trace=%d", trace_connection)) trace_connection = -1;
    if (!$value$plusargs("watchdog=%d", watchdog_override)) watchdog_override = 0;
    trace_all = $test$plusargs("trace_all");
    random = new(seed + 1000 * test_name.len() + int'(test_name[0]));
    alias_random = new(seed + 7919);
    model = new();
    ring_phase_ns = 0.1 + 9.8 * real'(random.below(1000)) / 1000.0;
    for (int c = 0; c < CONNECTIONS; c++) begin
      fetch_count[c] = 0;
      eligible_since[c] = -1;
      eligible_edge[c] = 0;
      class_picks_waited[c] = 0;
      pick_wait_bound[c] = 0;
      pick_wait_reported[c] = 1'b0;
      stat_sn[c] = random.next();
    end
    for (int i = 0; i < 4; i++) rx_history[i] = '0;
    $display("test %s seed %0d clk %0.3f ns ring phase %0.2f ns", test_name, seed, period_ns, ring_phase_ns);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase_ns);
        forever #(5.0) ring_clk = ~ring_clk;
      end
    join_none
    run_test();
    $display("%0d picks, %0d judged against the whole pick order", model.picks, model.picks_judged);
    $display("%0d task completions, longest wait %0d cycles", completions_seen, model.completion_wait_max);
    if (error_count == 0) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end else begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    end
    $finish;
  end

endmodule
