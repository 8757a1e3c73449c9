// Four-state reset harness
module xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CORE_RESET_MIN = 4;
  localparam int  RING_RESET_MIN = 3;

  // outputs are known from these edges after the reset pin falls
  localparam int  CORE_GRACE = 6;
  localparam int  RING_GRACE = 5;

  localparam int  IDLE_CYCLES = 400;
  localparam int  TAIL_CYCLES = 200;
  localparam int  TIMEOUT = 2000;
  localparam int  ERROR_LIMIT = 10;
  localparam int  TASK_COUNT = 6;
  localparam int  WATCHDOG_CYCLES = 20000;
  localparam logic [47:0] BASE = 48'h0000_1000_0000;

  typedef logic [10:0] connection_list_t [3];
  localparam connection_list_t CONNECTIONS_USED = '{11'd1, 11'd2, 11'd9};

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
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

  // clocks at the periods given on the command line, the ring phase drawn from the seed
  real clk_period = 0.0;
  real ring_period = 0.0;
  real ring_phase;
  int  core_reset_cycles = CORE_RESET_MIN;
  int  ring_reset_cycles = RING_RESET_MIN;

  initial begin
    if (!$value$plusargs("clk_period_ns=%f", clk_period) || !$value$plusargs("ring_period_ns=%f", ring_period) ||
        clk_period <= 0.0 || ring_period <= 0.0) begin
      $display("XPROP FAIL: +clk_period_ns and +ring_period_ns must give both clock periods");
      $error("four-state reset run failed");
      $finish;
    end
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) core_reset_cycles = CORE_RESET_MIN;
    if (!$value$plusargs("ring_reset_cycles=%d", ring_reset_cycles)) ring_reset_cycles = RING_RESET_MIN;
    ring_phase = ring_period * (0.01 + real'($urandom % 980) / 1000.0);
    $display("xprop: unknown start, clk at %0.3f ns, ring_clk at %0.3f ns, ring phase %0.2f ns", clk_period,
             ring_period, ring_phase);
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(ring_phase);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  // error bookkeeping
  int    error_count = 0;
  string first_error = "";

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) first_error = message;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // core control outputs after the core reset has acted
  longint core_edges_since_reset = -1;
  longint core_cycles_checked = 0;
  logic [10:0] core_controls;
  string core_names [11] = '{"doorbell_ready", "desc_tready", "fetch_valid", "task_cpl_tvalid", "task_cpl_tlast",
                             "wreq_tvalid", "wreq_tlast", "rsp_tready", "send_cpl_ready", "check_ready",
                             "verdict_valid"};

  assign core_controls = {doorbell_ready, desc_tready, fetch_valid, task_cpl_tvalid, task_cpl_tlast, wreq_tvalid,
                          wreq_tlast, rsp_tready, send_cpl_ready, check_ready, verdict_valid};

  always @(posedge clk) begin
    if (core_edges_since_reset >= 0) core_edges_since_reset++;
    if (core_edges_since_reset >= CORE_GRACE) begin
      core_cycles_checked++;
      for (int i = 0; i < 11; i++) begin
        if (core_controls[10 - i] !== 1'b0 && core_controls[10 - i] !== 1'b1) begin
          fail($sformatf("%s is %b at clk edge %0d after rst_n fell", core_names[i], core_controls[10 - i],
                         core_edges_since_reset));
        end
      end
    end
  end

  // ring control output after the ring reset has acted
  longint ring_edges_since_reset = -1;
  longint ring_cycles_checked = 0;

  always @(posedge ring_clk) begin
    if (ring_edges_since_reset >= 0) ring_edges_since_reset++;
    if (ring_edges_since_reset >= RING_GRACE) begin
      ring_cycles_checked++;
      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
        fail($sformatf("ring_out_valid is %b at ring edge %0d after ring_rst_n fell", ring_out_valid,
                       ring_edges_since_reset));
      end
    end
  end

  // both resets from the unknown start, each at its minimum length
  task automatic apply_resets();
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_edges_since_reset = 0;
    ring_edges_since_reset = 0;
    fork
      begin
        #(clk_period * core_reset_cycles);
        rst_n = 1'b1;
      end
      begin
        #(ring_period * ring_reset_cycles);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  // count what the traffic produced
  int fetches = 0;
  int work_requests = 0;
  int completions = 0;
  int verdicts = 0;
  int accepts = 0;
  int ring_replies = 0;
  int ring_errors = 0;

  // answer fetch requests with descriptors
  logic [10:0] fetched [$];

  always @(posedge clk) begin
    if (fetch_valid === 1'b1 && fetch_ready === 1'b1) begin
      fetched.push_back(fetch_data[10:0]);
      fetches++;
    end
  end

  function automatic logic [511:0] make_descriptor(logic [10:0] connection);
    logic [511:0] data;
    data = '0;
    data[10:0] = connection;
    data[12] = 1'b1;
    data[13] = 1'b1;
    data[63:32] = 32'd4096;
    data[111:64] = BASE + {21'd0, connection, 16'd0};
    data[135:128] = 8'h01;
    return data;
  endfunction

  // collect work requests: STag and buffer base from the iSER header
  logic [31:0] issued_stag [$];
  logic [10:0] issued_connection [$];
  logic [31:0] stag_pending;
  logic [47:0] base_pending;
  bit          second_beat = 1'b0;

  always @(posedge clk) begin
    if (wreq_tvalid === 1'b1 && wreq_tready === 1'b1) begin
      if (!second_beat) begin
        for (int i = 0; i < 4; i++) stag_pending[8*(3-i) +: 8] = wreq_tdata[32 + 8*(4+i) +: 8];
        for (int i = 0; i < 6; i++) base_pending[8*(5-i) +: 8] = wreq_tdata[32 + 8*(10+i) +: 8];
        second_beat = 1'b1;
      end else begin
        issued_stag.push_back(stag_pending);
        issued_connection.push_back(base_pending[26:16]);
        second_beat = 1'b0;
        work_requests++;
      end
    end
    if (task_cpl_tvalid === 1'b1 && task_cpl_tready === 1'b1) completions++;
    if (verdict_valid === 1'b1) begin
      verdicts++;
      if (verdict_data[0] === 1'b1) accepts++;
    end
  end

  // back-pressure on the outputs, which stay idle until the traffic starts
  bit traffic_on = 1'b0;

  always @(negedge clk) begin
    if (traffic_on) begin
      fetch_ready = ($urandom % 4) != 0;
      wreq_tready = ($urandom % 3) != 0;
      task_cpl_tready = ($urandom % 3) != 0;
    end
  end

  // input handshakes, driven at the falling edge
  task automatic send_doorbell(logic [10:0] connection, logic [7:0] count);
    int waited = 0;
    @(negedge clk);
    doorbell_valid = 1'b1;
    doorbell_data = {8'd0, count, 5'd0, connection};
    do begin
      @(posedge clk);
      waited++;
    end while (doorbell_ready !== 1'b1 && waited < TIMEOUT);
    if (waited >= TIMEOUT) fail("doorbell not taken");
    @(negedge clk);
    doorbell_valid = 1'b0;
  endtask

  task automatic send_slots(logic [10:0] connection, logic [7:0] slots);
    int waited = 0;
    @(negedge clk);
    send_cpl_valid = 1'b1;
    send_cpl_data = {40'd0, slots, 5'd0, connection};
    do begin
      @(posedge clk);
      waited++;
    end while (send_cpl_ready !== 1'b1 && waited < TIMEOUT);
    if (waited >= TIMEOUT) fail("send completion not taken");
    @(negedge clk);
    send_cpl_valid = 1'b0;
  endtask

  task automatic send_response(logic [255:0] beat);
    int waited = 0;
    @(negedge clk);
    rsp_tvalid = 1'b1;
    rsp_tdata = beat;
    do begin
      @(posedge clk);
      waited++;
    end while (rsp_tready !== 1'b1 && waited < TIMEOUT);
    if (waited >= TIMEOUT) fail("response not taken");
    @(negedge clk);
    rsp_tvalid = 1'b0;
  endtask

  task automatic send_descriptor(logic [511:0] beat);
    int waited = 0;
    @(negedge clk);
    desc_tvalid = 1'b1;
    desc_tdata = beat;
    do begin
      @(posedge clk);
      waited++;
    end while (desc_tready !== 1'b1 && waited < TIMEOUT);
    if (waited >= TIMEOUT) fail("descriptor not taken");
    @(negedge clk);
    desc_tvalid = 1'b0;
  endtask

  // checks go back to back while check_ready allows
  task automatic send_checks(logic [127:0] beats [$]);
    int waited = 0;
    while (beats.size() > 0 && waited < TIMEOUT) begin
      @(negedge clk);
      check_valid = 1'b1;
      check_data = beats[0];
      @(posedge clk);
      waited++;
      if (check_ready === 1'b1) void'(beats.pop_front());
    end
    if (waited >= TIMEOUT) fail("checks not taken");
    @(negedge clk);
    check_valid = 1'b0;
  endtask

  function automatic logic [255:0] window_response(logic [10:0] connection, logic [31:0] exp_cmdsn,
                                                   logic [31:0] max_cmdsn);
    logic [255:0] beat;
    beat = '0;
    beat[10:0] = connection;
    beat[63:32] = 32'hFFFF_FFFF;
    beat[127:96] = exp_cmdsn;
    beat[159:128] = max_cmdsn;
    return beat;
  endfunction

  function automatic logic [255:0] retire_response(logic [10:0] connection, logic [31:0] stag);
    logic [255:0] beat;
    beat = window_response(connection, 32'd1, 32'd16);
    beat[11] = 1'b1;
    beat[12] = 1'b1;
    beat[63:32] = {21'd0, stag[18:8]};
    beat[191:160] = stag;
    return beat;
  endfunction

  function automatic logic [127:0] make_check(logic [31:0] stag, logic [10:0] connection, logic [47:0] address);
    logic [127:0] beat;
    beat = '0;
    beat[31:0] = stag;
    beat[79:32] = address;
    beat[111:80] = 32'd64;
    beat[122:112] = connection;
    beat[127] = 1'b1;
    return beat;
  endfunction

  // ring master: one access at a time, words sent at the falling ring edge
  logic [31:0] reply_header;
  logic [31:0] reply_data;
  bit          reply_seen = 1'b0;
  bit          in_reply = 1'b0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (in_reply) begin
        reply_data = ring_out_data;
        reply_seen = 1'b1;
        in_reply = 1'b0;
      end else if (ring_out_data[31:28] == 4'h5 && ring_out_data[26]) begin
        reply_header = ring_out_data;
        in_reply = 1'b1;
      end
    end
  end

  task automatic ring_access(bit write, logic [19:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waited = 0;
    reply_seen = 1'b0;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {4'h5, write, 1'b0, 1'b0, 5'd0, address};
    @(negedge ring_clk);
    ring_in_data = write ? data : 32'd0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    while (!reply_seen && waited < 100) begin
      @(negedge ring_clk);
      waited++;
    end
    read_data = reply_data;
    if (!reply_seen) begin
      fail($sformatf("no ring reply for address %h", address));
    end else begin
      ring_replies++;
      if (reply_header[25]) ring_errors++;
    end
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  // a little traffic on every interface
  task automatic run_traffic();
    logic [31:0]  data;
    logic [127:0] checks [$];
    int           waited;

    traffic_on = 1'b1;

    $display("xprop: RUN and a ring read");
    ring_access(1'b1, 20'h00001, 32'd1, data);
    ring_access(1'b0, 20'h10006, 32'd0, data);
    ring_access(1'b0, 20'h00005, 32'd0, data);

    $display("xprop: windows, slots and doorbells for connections 1, 2 and 9");
    foreach (CONNECTIONS_USED[i]) begin
      logic [10:0] connection;
      connection = CONNECTIONS_USED[i];
      send_slots(connection, 8'd4);
      send_response(window_response(connection, 32'd0, 32'd3));
      send_doorbell(connection, 8'd2);
    end

    $display("xprop: fetches, descriptors and work requests");
    waited = 0;
    while (work_requests < TASK_COUNT && waited < TIMEOUT) begin
      if (fetched.size() > 0) begin
        wait_clk(2);
        send_descriptor(make_descriptor(fetched.pop_front()));
      end else begin
        wait_clk(1);
        waited++;
      end
    end

    $display("xprop: checks, good and bad");
    foreach (issued_stag[i]) begin
      checks.push_back(make_check(issued_stag[i], issued_connection[i], BASE + {21'd0, issued_connection[i], 16'd0}));
      checks.push_back(make_check(issued_stag[i] ^ 32'h0000_0001, issued_connection[i], BASE));
    end
    checks.push_back(make_check(32'h0000_7F00, 11'd3, 48'h0));
    send_checks(checks);

    $display("xprop: retires and task completions");
    foreach (issued_stag[i]) send_response(retire_response(issued_connection[i], issued_stag[i]));
    waited = 0;
    while (completions < issued_stag.size() && waited < TIMEOUT) begin
      wait_clk(1);
      waited++;
    end

    $display("xprop: state read over the ring");
    ring_access(1'b0, 20'h10004 + 20'd3, 32'd0, data);
  endtask

  initial begin
    int waited;
    wait_clk(8);

    $display("xprop: rst_n low for %0d clk cycles and ring_rst_n for %0d ring_clk cycles", core_reset_cycles,
             ring_reset_cycles);
    apply_resets();

    $display("xprop: waiting for the sweep");
    waited = 0;
    while (desc_tready !== 1'b1 && waited < TIMEOUT) begin
      wait_clk(1);
      waited++;
    end
    if (desc_tready !== 1'b1) fail("readies did not rise after the reset");
    $display("xprop: readies up %0d cycles after the reset", core_edges_since_reset);

    $display("xprop: %0d idle cycles", IDLE_CYCLES);
    wait_clk(IDLE_CYCLES);

    run_traffic();
    wait_clk(TAIL_CYCLES);

    $display("xprop: %0d fetches, %0d work requests, %0d verdicts (%0d accepted), %0d task completions, %0d ring replies (%0d errors)",
             fetches, work_requests, verdicts, accepts, completions, ring_replies, ring_errors);
    if (work_requests < TASK_COUNT || verdicts < 2 * TASK_COUNT + 1 || accepts < TASK_COUNT ||
        completions < TASK_COUNT || ring_replies < 4) begin
      fail("the traffic did not flow through every interface");
    end
    $display("xprop: %0d clk and %0d ring_clk cycles checked", core_cycles_checked, ring_cycles_checked);
    if (error_count == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d errors, first: %s", error_count, first_error);
      $error("four-state reset run failed");
    end
    $finish;
  end

  // stop early once the errors pile up or the run hangs
  always @(posedge clk) begin
    if (error_count >= ERROR_LIMIT || core_edges_since_reset > WATCHDOG_CYCLES) begin
      if (error_count == 0) fail("watchdog");
      $display("XPROP FAIL: %0d errors, first: %s", error_count, first_error);
      $error("four-state reset run failed");
      $finish;
    end
  end

endmodule
