// Scheduler reference model
package scheduler_model;

  // sizes
  localparam int CONNECTIONS = iser_pkg::CONNECTIONS;
  localparam int PORT_CONNECTIONS = 2048;
  localparam int BANKS = CONNECTIONS / 128;
  localparam int WORDS = 128;
  localparam int TASKS = 2048;
  localparam int BUFFER_BANKS = 8;
  localparam int COUNT_MAX = 4095;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // fixed latencies in clk edges
  localparam int CHECK_LATENCY = 5;
  localparam int RX_LATENCY = 2;
  localparam int RING_FORWARD_LATENCY = 1;
  localparam int STALE_WINDOW = 40;

  // A check accepted up to RETIRE_RACE_AFTER edges after the response that retires its task may
  // still find the task valid. The retire read can wait behind five queued accesses in its buffer
  // bank, each taking 10 slots while checks go in.
  localparam int RETIRE_RACE_AFTER = 61;

  // Pick order. A connection whose flags changed within PICK_SETTLE edges may or may not be seen by
  // a pick. A tile withdraws the offer of the class it was granted for PICK_RECOMPUTE edges after
  // the grant, so that class of that tile is never picked and may be passed over meanwhile.
  localparam int PICK_SETTLE = 64;
  localparam int PICK_RECOMPUTE = 3;

  // ring framing and register map
  localparam logic [3:0]  RING_NODE = 4'h5;
  localparam logic [31:0] ID_VALUE = 32'h5C4E_0001;
  localparam logic [19:0] ADDRESS_ID = 20'h00000;
  localparam logic [19:0] ADDRESS_CONTROL = 20'h00001;
  localparam logic [19:0] ADDRESS_ERROR = 20'h00002;
  localparam logic [19:0] ADDRESS_REJECTS = 20'h00003;
  localparam logic [19:0] ADDRESS_SWEEP = 20'h00004;
  localparam logic [19:0] ADDRESS_STATE = 20'h10000;
  localparam logic [19:0] ADDRESS_ATTRIBUTE = 20'h20000;

  // error status bits
  localparam int ERROR_STALE = 0;
  localparam int ERROR_RETIRE = 1;
  localparam int ERROR_RING = 2;
  localparam int ERROR_OVERFLOW = 3;
  localparam int ERROR_DROPPED = 4;

  // task completion outcomes
  localparam logic [3:0] OUTCOME_OK = 4'd0;
  localparam logic [3:0] OUTCOME_NOT_ALLOCATED = 4'd1;
  localparam logic [3:0] OUTCOME_CONNECTION = 4'd2;
  localparam logic [3:0] OUTCOME_STAG = 4'd3;

  // verdict reasons
  localparam logic [2:0] REASON_ACCEPT = 3'd0;
  localparam logic [2:0] REASON_NOT_VALID = 3'd1;
  localparam logic [2:0] REASON_KEY = 3'd2;
  localparam logic [2:0] REASON_CONNECTION = 3'd3;
  localparam logic [2:0] REASON_RIGHT = 3'd4;
  localparam logic [2:0] REASON_BOUNDS = 3'd5;

  // buffer table entry as dispatch writes it
  typedef struct packed {
    logic [7:0]  key;
    logic [10:0] connection;
    logic [47:0] base;
    logic [31:0] length;
    logic        read_allowed;
    logic        write_allowed;
  } task_entry_t;

  // One state of a tag between two transitions. from_lo is the earliest edge at which the state can
  // have begun and to_hi the latest edge before which it must have ended.
  typedef struct {
    bit          valid;
    task_entry_t entry;
    longint      from_lo;
    longint      to_hi;
    int          id;
  } epoch_t;

  // accepted descriptor whose work request is still due
  typedef struct {
    logic [10:0]  connection;
    logic [511:0] descriptor;
    logic [31:0]  cmdsn;
    logic [23:0]  qp;
    bit           qp_known;
    int           allocation;
    longint       accepted;
  } dispatch_t;

  // entry of a stale descriptor, valid for a short time on a tag that is never reported
  typedef struct {
    task_entry_t entry;
    int          allocation;
    longint      accepted;
  } stale_t;

  // expected task completion
  typedef struct {
    logic [127:0] beat;
    logic [10:0]  tag;
    int           epoch_id;
    longint       accepted;
  } completion_t;

  // serial number arithmetic
  function automatic bit serial_greater(logic [31:0] a, logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return difference != 32'd0 && !difference[31];
  endfunction

  // Window open means CmdSN <= MaxCmdSN. A distance of exactly 2^31 is undefined in RFC 1982 and is
  // taken as closed.
  function automatic bit window_open(logic [31:0] cmdsn, logic [31:0] max_cmdsn);
    logic [31:0] difference;
    difference = max_cmdsn - cmdsn;
    return !difference[31];
  endfunction

  // window update ignored when MaxCmdSN < ExpCmdSN - 1
  function automatic bit window_ignored(logic [31:0] exp_cmdsn, logic [31:0] max_cmdsn);
    logic [31:0] difference;
    difference = max_cmdsn - (exp_cmdsn - 32'd1);
    return difference[31];
  endfunction

  // ports name a connection modulo CONNECTIONS
  function automatic bit same_connection(logic [10:0] a, logic [10:0] b);
    return int'(a) % CONNECTIONS == int'(b) % CONNECTIONS;
  endfunction

  function automatic logic [31:0] stag_of(logic [10:0] tag, logic [7:0] key);
    return {13'd0, tag, key};
  endfunction

  function automatic logic [31:0] big_endian_word(logic [511:0] bytes, int first);
    return {bytes[8*first +: 8], bytes[8*(first+1) +: 8], bytes[8*(first+2) +: 8], bytes[8*(first+3) +: 8]};
  endfunction

  // verdict of one check against one state of its tag
  function automatic logic [15:0] verdict_of(epoch_t state, logic [127:0] check);
    logic [31:0] stag;
    logic [47:0] address;
    logic [31:0] length;
    logic [48:0] check_end;
    logic [48:0] buffer_end;
    logic [2:0]  reason;
    stag = check[31:0];
    address = check[79:32];
    length = check[111:80];
    check_end = {1'b0, address} + {17'd0, length};
    buffer_end = {1'b0, state.entry.base} + {17'd0, state.entry.length};
    if (!state.valid || stag[31:19] != 13'd0) begin
      reason = REASON_NOT_VALID;
    end else if (stag[7:0] != state.entry.key) begin
      reason = REASON_KEY;
    end else if (!same_connection(check[122:112], state.entry.connection)) begin
      reason = REASON_CONNECTION;
    end else if (check[127] ? !state.entry.write_allowed : !state.entry.read_allowed) begin
      reason = REASON_RIGHT;
    end else if (address < state.entry.base || check_end[48] || check_end > buffer_end) begin
      reason = REASON_BOUNDS;
    end else begin
      reason = REASON_ACCEPT;
    end
    return {1'b0, stag[18:8], reason, reason == REASON_ACCEPT};
  endfunction

  // work request beat 0: QP number and iSER header
  function automatic logic [511:0] work_request_header(logic [23:0] qp, logic [511:0] descriptor,
                                                       logic [31:0] stag);
    logic [511:0] beat;
    logic [63:0]  address;
    bit           read_allowed;
    bit           write_allowed;
    read_allowed = descriptor[12];
    write_allowed = descriptor[13];
    address = {16'd0, descriptor[111:64]};
    beat = '0;
    beat[23:0] = qp;
    beat[39:32] = 8'h10 | (write_allowed ? 8'h08 : 8'h00) | (read_allowed ? 8'h04 : 8'h00);
    for (int i = 0; i < 4; i++) begin
      if (write_allowed) beat[32 + 8*(4+i) +: 8] = stag[8*(3-i) +: 8];
      if (read_allowed) beat[32 + 8*(16+i) +: 8] = stag[8*(3-i) +: 8];
    end
    for (int i = 0; i < 8; i++) begin
      if (write_allowed) beat[32 + 8*(8+i) +: 8] = address[8*(7-i) +: 8];
      if (read_allowed) beat[32 + 8*(20+i) +: 8] = address[8*(7-i) +: 8];
    end
    return beat;
  endfunction

  // work request beat 1: BHS with task tag and CmdSN
  function automatic logic [511:0] work_request_bhs(logic [511:0] descriptor, logic [10:0] tag,
                                                    logic [31:0] cmdsn);
    logic [511:0] beat;
    logic [31:0]  itt;
    itt = {21'd0, tag};
    beat = '0;
    beat[383:0] = descriptor[511:128];
    for (int i = 0; i < 4; i++) begin
      beat[8*(16+i) +: 8] = itt[8*(3-i) +: 8];
      beat[8*(24+i) +: 8] = cmdsn[8*(3-i) +: 8];
    end
    return beat;
  endfunction

  // pseudo-random source (xorshift64*), the same in every simulator
  class random_source;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 64'd0) state = 64'd1;
      repeat (8) void'(next());
    endfunction

    function logic [31:0] next();
      logic [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 32'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [47:0] address48();
      logic [31:0] low;
      logic [31:0] high;
      low = next();
      high = next();
      return {high[15:0], low};
    endfunction
  endclass

  // transaction-level state of the block
  class scheduler;
    logic [31:0] cmdsn [CONNECTIONS];
    logic [31:0] exp_cmdsn [CONNECTIONS];
    logic [31:0] max_cmdsn [CONNECTIONS];
    int          slots [CONNECTIONS];
    int          pending [CONNECTIONS];
    bit          class_bit [CONNECTIONS];
    bit          in_flight [CONNECTIONS];
    logic [31:0] attribute [CONNECTIONS];
    bit          attribute_known [CONNECTIONS];

    epoch_t      history [TASKS][$];
    bit          run;
    int          allocations;
    int          key_origin;
    int          next_epoch_id;

    logic [5:0]  error_status;
    int unsigned rejects;

    dispatch_t   dispatches [$];
    completion_t completions [$];
    stale_t      stale_entries [$];
    int          live_tags;

    // pick order, with the pointers learnt from the picks since the last core reset
    int          tile_pointer [BANKS][2];
    int          class_pointer [2];
    int          last_class;
    int          last_tile;
    longint      last_pick_edge;
    longint      granted_edge [BANKS][2];
    bit          seen_eligible [CONNECTIONS];
    bit          seen_class [CONNECTIONS];
    longint      changed_edge [CONNECTIONS];
    longint      class_changed_edge [CONNECTIONS];
    bit          changing [CONNECTIONS];
    int          picks;
    int          picks_judged;
    longint      completion_wait_max;

    function new();
      for (int c = 0; c < CONNECTIONS; c++) begin
        attribute[c] = 32'd0;
        attribute_known[c] = 1'b0;
      end
      error_status = '0;
      rejects = 0;
      next_epoch_id = 0;
      picks = 0;
      picks_judged = 0;
      completion_wait_max = 0;
      core_reset(0);
    endfunction

    // core reset and sweep
    function void core_reset(longint now);
      epoch_t free_state;
      for (int c = 0; c < CONNECTIONS; c++) begin
        cmdsn[c] = 32'd0;
        exp_cmdsn[c] = 32'd0;
        max_cmdsn[c] = 32'd0;
        slots[c] = 0;
        pending[c] = 0;
        class_bit[c] = 1'b0;
        in_flight[c] = 1'b0;
      end
      free_state.valid = 1'b0;
      free_state.entry = '0;
      free_state.from_lo = now;
      free_state.to_hi = NEVER;
      for (int t = 0; t < TASKS; t++) begin
        history[t].delete();
        free_state.id = next_epoch_id++;
        history[t].push_back(free_state);
      end
      run = 1'b0;
      allocations = 0;
      key_origin = -1;
      dispatches.delete();
      completions.delete();
      stale_entries.delete();
      live_tags = 0;
      forget_pointers();
      for (int b = 0; b < BANKS; b++) begin
        granted_edge[b][0] = -NEVER;
        granted_edge[b][1] = -NEVER;
      end
      for (int c = 0; c < CONNECTIONS; c++) begin
        seen_eligible[c] = 1'b0;
        seen_class[c] = 1'b0;
        changed_edge[c] = now;
        class_changed_edge[c] = now;
        changing[c] = 1'b0;
      end
    endfunction

    function void ring_reset();
      error_status = '0;
      rejects = 0;
    endfunction

    function bit eligible(int c);
      return pending[c] != 0 && slots[c] != 0 && window_open(cmdsn[c], max_cmdsn[c]) && !in_flight[c];
    endfunction

    // doorbell; returns 1 when pending saturated
    function bit doorbell(logic [31:0] data);
      int c;
      int sum;
      c = int'(data[10:0]) % CONNECTIONS;
      sum = pending[c] + int'(data[23:16]);
      pending[c] = sum > COUNT_MAX ? COUNT_MAX : sum;
      if (sum > COUNT_MAX) error_status[ERROR_OVERFLOW] = 1'b1;
      return sum > COUNT_MAX;
    endfunction

    // send completion; dropped while RUN is 0
    function void send_completion(logic [63:0] data);
      int c;
      int sum;
      c = int'(data[10:0]) % CONNECTIONS;
      if (!run) begin
        error_status[ERROR_DROPPED] = 1'b1;
        return;
      end
      sum = slots[c] + int'(data[23:16]);
      slots[c] = sum > COUNT_MAX ? COUNT_MAX : sum;
      if (sum > COUNT_MAX) error_status[ERROR_OVERFLOW] = 1'b1;
    endfunction

    function task_entry_t entry_of(logic [511:0] data, logic [7:0] key);
      task_entry_t entry;
      entry.key = key;
      entry.connection = 11'(int'(data[10:0]) % CONNECTIONS);
      entry.base = data[111:64];
      entry.length = data[63:32];
      entry.read_allowed = data[12];
      entry.write_allowed = data[13];
      return entry;
    endfunction

    // tags taken, counting dispatches whose work request is still due
    function int tags_in_use();
      return live_tags + dispatches.size();
    endfunction

    // descriptor; returns 1 when it makes a work request
    function bit descriptor(logic [511:0] data, longint now);
      dispatch_t request;
      stale_t    stale;
      int c;
      c = int'(data[10:0]) % CONNECTIONS;
      if (!run) begin
        error_status[ERROR_DROPPED] = 1'b1;
        return 1'b0;
      end
      if (!in_flight[c]) begin
        error_status[ERROR_STALE] = 1'b1;
        stale.entry = entry_of(data, 8'd0);
        stale.allocation = allocations++;
        stale.accepted = now;
        stale_entries.push_back(stale);
        while (stale_entries.size() > 0 && stale_entries[0].accepted + 2 * STALE_WINDOW < now) begin
          void'(stale_entries.pop_front());
        end
        return 1'b0;
      end
      request.connection = 11'(c);
      request.descriptor = data;
      request.cmdsn = cmdsn[c];
      request.qp = attribute[c][23:0];
      request.qp_known = attribute_known[c];
      request.allocation = allocations++;
      request.accepted = now;
      dispatches.push_back(request);
      cmdsn[c] = cmdsn[c] + 32'd1;
      if (slots[c] > 0) slots[c]--;
      if (pending[c] > 0) pending[c]--;
      in_flight[c] = 1'b0;
      return 1'b1;
    endfunction

    function epoch_t current(logic [10:0] tag);
      return history[tag][history[tag].size() - 1];
    endfunction

    // Compare a work request with the oldest due one; returns an empty string when it matches. The
    // tag is the block's choice and must be free in the model.
    function string work_request(logic [511:0] header, logic [511:0] bhs, longint first_valid, longint now,
                                 output longint accepted);
      dispatch_t    request;
      logic [31:0]  itt;
      logic [10:0]  tag;
      logic [7:0]   key;
      logic [511:0] expected_header;
      logic [511:0] expected_bhs;
      logic [511:0] mask;
      epoch_t       state;
      accepted = 0;
      if (dispatches.size() == 0) return "work request without a descriptor";
      request = dispatches.pop_front();
      accepted = request.accepted;
      itt = big_endian_word(bhs, 16);
      tag = itt[10:0];
      if (itt[31:11] != 21'd0) return $sformatf("task tag %h out of range", itt);
      key = header[32 + 8*7 +: 8];
      if (!request.descriptor[13]) key = header[32 + 8*19 +: 8];
      if (key_origin < 0 && request.descriptor[13:12] != 2'b00) begin
        key_origin = (int'(key) - request.allocation) & 255;
        if (key_origin > 1) begin
          return $sformatf("first key after reset is %0d at allocation %0d", key, request.allocation);
        end
      end
      key = 8'((key_origin < 0 ? 0 : key_origin) + request.allocation);
      expected_header = work_request_header(request.qp, request.descriptor, stag_of(tag, key));
      expected_bhs = work_request_bhs(request.descriptor, tag, request.cmdsn);
      mask = '1;
      if (!request.qp_known) mask[23:0] = '0;
      if ((header & mask) !== (expected_header & mask)) begin
        return $sformatf("work request header for connection %0d: expected %h seen %h", request.connection,
                         expected_header[255:0], header[255:0]);
      end
      if (bhs !== expected_bhs) begin
        return $sformatf("work request BHS for connection %0d (CmdSN %0d): expected %h seen %h",
                         request.connection, request.cmdsn, expected_bhs[383:0], bhs[383:0]);
      end
      state = current(tag);
      if (state.valid) return $sformatf("tag %0d given to a second live task", tag);

      // close the free state and open the task
      for (int i = 0; i < history[tag].size(); i++) begin
        if (history[tag][i].to_hi > first_valid) history[tag][i].to_hi = first_valid;
      end
      state.valid = 1'b1;
      state.entry = entry_of(request.descriptor, key);
      state.from_lo = request.accepted;
      state.to_hi = NEVER;
      state.id = next_epoch_id++;
      history[tag].push_back(state);
      while (history[tag].size() > 6) void'(history[tag].pop_front());
      live_tags++;
      return "";
    endfunction

    // Response: window update, then the retire check against the current state of the tag. The
    // bench sends a retire only where no allocation of that tag can be under way.
    function void response(logic [255:0] beat, longint now);
      int           c;
      logic [31:0]  new_exp;
      logic [31:0]  new_max;
      logic [31:0]  itt;
      logic [10:0]  tag;
      logic [3:0]   outcome;
      logic [31:0]  stag;
      epoch_t       state;
      epoch_t       free_state;
      completion_t  completion;
      c = int'(beat[10:0]) % CONNECTIONS;
      new_exp = beat[127:96];
      new_max = beat[159:128];
      if (!window_ignored(new_exp, new_max)) begin
        if (serial_greater(new_max, max_cmdsn[c])) max_cmdsn[c] = new_max;
        if (serial_greater(new_exp, exp_cmdsn[c])) exp_cmdsn[c] = new_exp;
      end
      if (!beat[11]) return;

      itt = beat[63:32];
      tag = itt[10:0];
      state = current(tag);
      stag = 32'd0;
      completion.epoch_id = -1;
      if (itt[31:11] != 21'd0 || !state.valid) begin
        outcome = OUTCOME_NOT_ALLOCATED;
      end else begin
        stag = stag_of(tag, state.entry.key);
        if (!same_connection(state.entry.connection, beat[10:0])) begin
          outcome = OUTCOME_CONNECTION;
        end else if (beat[12] && beat[191:160] != stag) begin
          outcome = OUTCOME_STAG;
        end else begin
          outcome = OUTCOME_OK;
        end
      end
      if (outcome == OUTCOME_OK || outcome == OUTCOME_STAG) begin
        completion.epoch_id = state.id;
        if (history[tag][history[tag].size() - 1].to_hi > now + RETIRE_RACE_AFTER + 1) begin
          history[tag][history[tag].size() - 1].to_hi = now + RETIRE_RACE_AFTER + 1;
        end
        live_tags--;
        free_state.valid = 1'b0;
        free_state.entry = '0;
        free_state.from_lo = now;
        free_state.to_hi = NEVER;
        free_state.id = next_epoch_id++;
        history[tag].push_back(free_state);
      end
      if (outcome != OUTCOME_OK) error_status[ERROR_RETIRE] = 1'b1;
      completion.beat = {stag, beat[95:64], beat[31:24], beat[23:16], outcome, 1'b0, beat[10:0], itt};
      completion.tag = tag;
      completion.accepted = now;
      completions.push_back(completion);
    endfunction

    // match a task completion with any expected one; returns its index or -1
    function int task_completion(logic [127:0] beat, longint now);
      completion_t completion;
      for (int i = 0; i < completions.size(); i++) begin
        if (completions[i].beat === beat) begin
          completion = completions[i];
          completions.delete(i);
          if (now - completion.accepted > completion_wait_max) completion_wait_max = now - completion.accepted;
          if (completion.epoch_id >= 0) begin
            for (int k = 0; k < history[completion.tag].size(); k++) begin
              if (history[completion.tag][k].id == completion.epoch_id && history[completion.tag][k].to_hi > now) begin
                history[completion.tag][k].to_hi = now;
              end
            end
          end
          return i;
        end
      end
      return -1;
    endfunction

    // every verdict that some state of the tag allows for a check accepted at edge accepted
    function bit verdict_allowed(logic [127:0] check, longint accepted, logic [15:0] verdict);
      logic [10:0] tag;
      tag = check[18:8];
      for (int i = 0; i < history[tag].size(); i++) begin
        if (history[tag][i].from_lo < accepted + CHECK_LATENCY && history[tag][i].to_hi > accepted) begin
          if (verdict_of(history[tag][i], check) === verdict) return 1'b1;
        end
      end
      foreach (stale_entries[i]) begin
        if (stale_entries[i].accepted < accepted + CHECK_LATENCY && stale_entries[i].accepted + STALE_WINDOW > accepted) begin
          for (int origin = 0; origin < 2; origin++) begin
            epoch_t candidate;
            if (key_origin >= 0 && origin != key_origin) continue;
            candidate.valid = 1'b1;
            candidate.entry = stale_entries[i].entry;
            candidate.entry.key = 8'(origin + stale_entries[i].allocation);
            if (verdict_of(candidate, check) === verdict) return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    // a free tag may be taken by a dispatch whose work request is still due
    function bit allocation_possible(longint accepted);
      foreach (dispatches[i]) begin
        if (dispatches[i].accepted < accepted + CHECK_LATENCY) return 1'b1;
      end
      return 1'b0;
    endfunction

    // pick order
    function void forget_pointers();
      for (int b = 0; b < BANKS; b++) begin
        tile_pointer[b][0] = -1;
        tile_pointer[b][1] = -1;
      end
      class_pointer[0] = -1;
      class_pointer[1] = -1;
      last_class = -1;
      last_tile = -1;
      last_pick_edge = -NEVER;
    endfunction

    // record when the eligibility or class of a connection last changed
    function void note_state(int c, longint now);
      bit now_eligible;
      now_eligible = eligible(c);
      if (now_eligible != seen_eligible[c] || class_bit[c] != seen_class[c]) changed_edge[c] = now;
      if (class_bit[c] != seen_class[c]) class_changed_edge[c] = now;
      seen_eligible[c] = now_eligible;
      seen_class[c] = class_bit[c];
    endfunction

    // A ring write can change the flags before its reply reaches the bench, so the connection stays
    // unsettled from its request until PICK_SETTLE edges after the reply.
    function void begin_change(int c);
      changing[c] = 1'b1;
    endfunction

    function void end_change(int c, longint now);
      changing[c] = 1'b0;
      changed_edge[c] = now;
      class_changed_edge[c] = now;
      note_state(c, now);
    endfunction

    function bit settled_candidate(int c, int class_index, longint now);
      return !changing[c] && now - changed_edge[c] >= PICK_SETTLE && eligible(c) && class_bit[c] == class_index[0];
    endfunction

    // a settled eligible connection of one class in a tile, or -1
    function int tile_offer(int tile, int class_index, longint now);
      for (int word = 0; word < WORDS; word++) begin
        if (settled_candidate(word * BANKS + tile, class_index, now)) return word * BANKS + tile;
      end
      return -1;
    endfunction

    // Judge one pick, made at edge now, against round robin in the tile, round robin over the tiles
    // of its class and class alternation; returns an empty string when it may be the next pick.
    function string judge_pick(int c, longint now);
      int    tile;
      int    word;
      int    class_index;
      int    previous;
      int    count;
      int    other;
      bit    judged;
      string message;
      tile = c % BANKS;
      word = c / BANKS;
      class_index = int'(class_bit[c]);
      picks++;
      // A class change can move the granted connection into the other class's offer, which the tile
      // then withdraws as well.
      if (changing[c] || now - class_changed_edge[c] < PICK_SETTLE) begin
        forget_pointers();
        granted_edge[tile][0] = now;
        granted_edge[tile][1] = now;
        return "";
      end
      judged = 1'b1;
      message = "";

      // the tile and class of the last pick, withdrawn for PICK_RECOMPUTE edges
      if (tile == last_tile && class_index == last_class && now - last_pick_edge <= PICK_RECOMPUTE) begin
        message = $sformatf("pick of connection %0d (class %0d) from tile %0d, %0d edges after that tile's pick of class %0d",
                            c, class_index, tile, now - last_pick_edge, class_index);
      end

      // next word of the class after the tile's last pick
      previous = tile_pointer[tile][class_index];
      if (previous < 0) begin
        judged = 1'b0;
      end else begin
        count = (word - previous - 1 + WORDS) % WORDS;
        for (int step = 1; step <= count && message == ""; step++) begin
          int passed;
          passed = ((previous + step) % WORDS) * BANKS + tile;
          if (settled_candidate(passed, class_index, now)) begin
            message = $sformatf("pick of connection %0d (class %0d) passes over connection %0d, next in its tile after connection %0d",
                                c, class_index, passed, previous * BANKS + tile);
          end
        end
      end

      // next tile of the class after its last pick
      previous = class_pointer[class_index];
      if (previous < 0) begin
        judged = 1'b0;
      end else if (message == "") begin
        count = (tile - previous - 1 + BANKS) % BANKS;
        for (int step = 1; step <= count && message == ""; step++) begin
          int passed_tile;
          int offer;
          passed_tile = (previous + step) % BANKS;
          offer = tile_offer(passed_tile, class_index, now);
          if (offer >= 0 && now - granted_edge[passed_tile][class_index] > PICK_RECOMPUTE) begin
            message = $sformatf("pick of connection %0d (class %0d, tile %0d) passes over tile %0d with connection %0d, next after tile %0d",
                                c, class_index, tile, passed_tile, offer, previous);
          end
        end
      end

      // the other class, if a tile offers it
      if (last_class < 0) begin
        judged = 1'b0;
      end else if (message == "" && last_class == class_index) begin
        other = 1 - class_index;
        for (int b = 0; b < BANKS && message == ""; b++) begin
          int offer;
          offer = tile_offer(b, other, now);
          if (offer >= 0 && now - granted_edge[b][other] > PICK_RECOMPUTE) begin
            message = $sformatf("class %0d picked twice running (connection %0d) while connection %0d of class %0d is ready",
                                class_index, c, offer, other);
          end
        end
      end

      tile_pointer[tile][class_index] = word;
      class_pointer[class_index] = tile;
      last_class = class_index;
      last_tile = tile;
      last_pick_edge = now;
      granted_edge[tile][class_index] = now;
      if (judged && message == "") picks_judged++;
      return message;
    endfunction

    // ring access to a state field
    function logic [31:0] state_field(int c, int field);
      case (field)
        0: return cmdsn[c];
        1: return exp_cmdsn[c];
        2: return max_cmdsn[c];
        default: return {7'd0, class_bit[c], 12'(pending[c]), 12'(slots[c])};
      endcase
    endfunction

    function void write_state_field(int c, int field, logic [31:0] data);
      case (field)
        0: cmdsn[c] = data;
        1: exp_cmdsn[c] = data;
        2: max_cmdsn[c] = data;
        default: begin
          slots[c] = int'(data[11:0]);
          pending[c] = int'(data[23:12]);
        end
      endcase
    endfunction

    function void write_attribute(int c, logic [31:0] data);
      attribute[c] = {7'd0, data[24:0]};
      attribute_known[c] = 1'b1;
      class_bit[c] = data[24];
    endfunction

    // value and error bit of a ring read while the block is idle
    function void ring_read(logic [19:0] address, output logic [31:0] data, output bit error);
      error = 1'b0;
      data = 32'd0;
      if (address == ADDRESS_ID) begin
        data = ID_VALUE;
      end else if (address == ADDRESS_CONTROL) begin
        data = {31'd0, run};
      end else if (address == ADDRESS_ERROR) begin
        data = {26'd0, error_status};
      end else if (address == ADDRESS_REJECTS) begin
        data = rejects;
      end else if (address == ADDRESS_SWEEP) begin
        data = 32'd1;
      end else if (address >= ADDRESS_STATE && address < ADDRESS_STATE + 20'(4 * PORT_CONNECTIONS)) begin
        data = state_field((int'(address - ADDRESS_STATE) / 4) % CONNECTIONS, int'(address[1:0]));
      end else if (address >= ADDRESS_ATTRIBUTE && address < ADDRESS_ATTRIBUTE + 20'(PORT_CONNECTIONS)) begin
        data = attribute[int'(address - ADDRESS_ATTRIBUTE) % CONNECTIONS];
      end else begin
        error = 1'b1;
      end
    endfunction

    // effect of a ring write while the block is idle; returns the error bit of its reply
    function bit ring_write(logic [19:0] address, logic [31:0] data);
      if (address == ADDRESS_CONTROL) begin
        run = data[0];
      end else if (address == ADDRESS_ERROR) begin
        error_status = error_status & ~data[5:0];
      end else if (address >= ADDRESS_STATE && address < ADDRESS_STATE + 20'(4 * PORT_CONNECTIONS)) begin
        write_state_field((int'(address - ADDRESS_STATE) / 4) % CONNECTIONS, int'(address[1:0]), data);
      end else if (address >= ADDRESS_ATTRIBUTE && address < ADDRESS_ATTRIBUTE + 20'(PORT_CONNECTIONS)) begin
        write_attribute(int'(address - ADDRESS_ATTRIBUTE) % CONNECTIONS, data);
      end else if (address == ADDRESS_ID || address == ADDRESS_REJECTS || address == ADDRESS_SWEEP) begin
        return 1'b0;
      end else begin
        return 1'b1;
      end
      return 1'b0;
    endfunction
  endclass

endpackage
