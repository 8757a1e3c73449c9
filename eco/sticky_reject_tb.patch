--- a/tb/scheduler_model.sv
+++ b/tb/scheduler_model.sv
@@ -45,6 +45,7 @@
   localparam int ERROR_RING = 2;
   localparam int ERROR_OVERFLOW = 3;
   localparam int ERROR_DROPPED = 4;
+  localparam int ERROR_REJECT = 5;
 
   // task completion outcomes
   localparam logic [3:0] OUTCOME_OK = 4'd0;
@@ -364,6 +365,12 @@
       return sum > COUNT_MAX;
     endfunction
 
+    // verdict with accept = 0, counted and held in status bit 5
+    function void reject();
+      rejects++;
+      error_status[ERROR_REJECT] = 1'b1;
+    endfunction
+
     // send completion; dropped while RUN is 0
     function void send_completion(logic [63:0] data);
       int c;
--- a/tb/iser_sched_tb.sv
+++ b/tb/iser_sched_tb.sv
@@ -857,7 +857,7 @@
         if (latency > check_latency_max) check_latency_max = latency;
         if (latency != CHECK_LATENCY) fail($sformatf("verdict latency %0d", latency));
         if (verdict_data[0] !== 1'b1) begin
-          model.rejects++;
+          model.reject();
         end
         verdict_log[head.number] = verdict_data;
         judge_verdict(head.check, head.accepted, verdict_data);
@@ -2150,6 +2150,7 @@
         if (value < rejects_seen || value > rejects_seen + 32'(issued)) begin
           fail($sformatf("reject counter went from %0d to %0d over %0d rejected checks raced by core resets", rejects_seen, value, issued));
         end
+        if (value != rejects_seen) model.error_status[ERROR_REJECT] = 1'b1;
         rejects_seen = value;
         model.rejects = int'(value);
         issued = 0;
@@ -2332,6 +2333,331 @@
     expect_error_status("after the checks");
   endtask
 
+  // One reject is swept over a ring access to the error status. The access starts SWEEP_LEAD ring
+  // cycles after a reference edge, and the reject's check is offered up to SWEEP_SPAN clk cycles
+  // after that edge, first SWEEP_COARSE cycles apart and then at every cycle before the first
+  // changed outcome.
+  localparam int SWEEP_LEAD = 8;
+  localparam int SWEEP_SPAN = 200;
+  localparam int SWEEP_COARSE = 8;
+  localparam int EVENT_SETTLE = 24;
+
+  // error status and reject counter against the model once the messages have crossed
+  task automatic expect_reject_registers(string when);
+    wait_ring(EVENT_SETTLE);
+    ring_expect(ADDRESS_ERROR, $sformatf("error status %s", when));
+    ring_expect(ADDRESS_REJECTS, $sformatf("reject counter %s", when));
+  endtask
+
+  task automatic send_rejects(int count);
+    logic [15:0] verdict;
+    repeat (count) begin
+      check_and_wait(free_check(random.below(TASKS)), verdict);
+      if (verdict[0] !== 1'b0) fail($sformatf("check of a free tag accepted (verdict %h)", verdict));
+    end
+  endtask
+
+  // bits other than 5 against the model, bit 5 and the counter taken from the block
+  task automatic take_reject_registers(string when, output logic [31:0] status, output logic [31:0] count);
+    ring_read(ADDRESS_ERROR, status);
+    ring_read(ADDRESS_REJECTS, count);
+    if (status[31:6] !== 26'd0 || status[4:0] !== model.error_status[4:0]) begin
+      fail($sformatf("error status %s is %h, bits other than 5 expected %h", when, status, model.error_status[4:0]));
+    end
+    model.error_status[ERROR_REJECT] = status[5];
+    model.rejects = count;
+  endtask
+
+  // One reject offered offset clk cycles after a reference ring edge. The clk phase at the
+  // reference edge differs from step to step unless the clk period divides 2 ring cycles, so the
+  // time of the offer after the reference edge is returned beside the outcome.
+  task automatic swept_reject(int offset, bit write, output bit seen, output bit late, output real offered_ns);
+    logic [31:0] data;
+    logic [15:0] verdict;
+    bit          error;
+    bit          replied;
+    longint      verdict_edge;
+    longint      reply_edge;
+    realtime     reference;
+    @(negedge ring_clk);
+    if (ring_cycle % 2 != 0) @(negedge ring_clk);
+    reference = $realtime;
+    fork
+      begin
+        wait_edges(offset);
+        offered_ns = $realtime - reference;
+        check_and_wait(free_check(random.below(TASKS)), verdict);
+        verdict_edge = cycle;
+        if (verdict[0] !== 1'b0) fail($sformatf("swept check accepted (verdict %h)", verdict));
+      end
+      begin
+        wait_ring(SWEEP_LEAD);
+        ring_access(write, ADDRESS_ERROR, write ? 32'h0000_0020 : 32'd0, data, error, replied);
+        reply_edge = cycle;
+        if (!replied || error) fail($sformatf("swept access to the error status: replied %0d error %0d", replied, error));
+      end
+    join
+    late = verdict_edge > reply_edge;
+    wait_ring(EVENT_SETTLE);
+    if (write) begin
+      ring_read(ADDRESS_ERROR, data);
+      if (data[31:6] !== 26'd0 || data[4:0] !== model.error_status[4:0]) fail($sformatf("error status %h after a swept write", data));
+    end
+    seen = data[5];
+    ring_write(ADDRESS_ERROR, 32'h0000_0020);
+  endtask
+
+  // The outcome of a step is bit 5 as read, or as left after the clearing write. It must change
+  // once over the sweep, and a reject whose verdict leaves after the reply must give the late
+  // outcome. Returns the first offset with the late outcome and the time of its offer.
+  task automatic sweep_reject(bit write, output int first_late, output real first_late_ns);
+    bit    outcome [int];
+    bit    late [int];
+    real   offered [int];
+    bit    early_value;
+    bit    previous;
+    int    hit;
+    int    changes;
+    int    first_after_reply;
+    string name;
+    name = write ? "clearing write" : "read";
+    early_value = !write;
+    hit = -1;
+    for (int offset = 0; offset <= SWEEP_SPAN; offset += SWEEP_COARSE) begin
+      swept_reject(offset, write, outcome[offset], late[offset], offered[offset]);
+      if (hit < 0 && outcome[offset] != early_value) hit = offset;
+    end
+    if (hit > 0) begin
+      for (int offset = hit - SWEEP_COARSE + 1; offset < hit; offset++) swept_reject(offset, write, outcome[offset], late[offset], offered[offset]);
+    end
+
+    // judge the steps in offset order
+    if (outcome[0] != early_value) fail($sformatf("%s sweep: bit 5 is %0d at offset 0, so the sweep starts too late", name, outcome[0]));
+    first_late = -1;
+    first_after_reply = -1;
+    changes = 0;
+    previous = outcome[0];
+    foreach (outcome[offset]) begin
+      if (outcome[offset] != previous) begin
+        changes++;
+        if (first_late < 0) begin
+          first_late = offset;
+          first_late_ns = offered[offset];
+        end
+      end
+      previous = outcome[offset];
+      if (late[offset] && first_after_reply < 0) first_after_reply = offset;
+      if (late[offset] && outcome[offset] == early_value) begin
+        fail($sformatf("%s sweep: bit 5 is %0d for a reject whose verdict left after the reply (offset %0d)", name,
+                       outcome[offset], offset));
+      end
+    end
+    $display("sticky_reject: %s sweep of %0d steps, outcome changes at offset %0d, verdicts after the reply from offset %0d",
+             name, outcome.size(), first_late, first_after_reply);
+    if (changes != 1) fail($sformatf("%s sweep: bit 5 changed %0d times over the sweep, expected once", name, changes));
+    if (first_after_reply < 0) fail($sformatf("%s sweep: no verdict left after the reply", name));
+  endtask
+
+  // stepping B: error status bit 5 holds a reject until a write of one clears it
+  task automatic test_sticky_reject();
+    logic [31:0] status;
+    logic [31:0] count;
+    logic [31:0] count_before;
+    logic [31:0] first_frame;
+    int          first_unseen;
+    int          first_kept;
+    real         first_unseen_ns;
+    real         first_kept_ns;
+    real         ring_step_ns;
+    int          kept;
+    longint      fall_edge;
+    longint      verdict_edge;
+    longint      verdict_ring;
+    watchdog_edges = cycle + 80000;
+    $display("sticky_reject: reset and RUN");
+    start_block(1'b1);
+    expect_reject_registers("after the reset");
+
+    $display("sticky_reject: set, held and read");
+    send_rejects(1);
+    expect_reject_registers("after one reject");
+    ring_expect(ADDRESS_ERROR, "error status read a second time");
+    send_rejects(3);
+    expect_reject_registers("after further rejects");
+
+    $display("sticky_reject: writes that leave bit 5");
+    ring_write(ADDRESS_ERROR, 32'h0000_0000);
+    ring_expect(ADDRESS_ERROR, "error status after a write of 0");
+    ring_write(ADDRESS_ERROR, 32'hFFFF_FFDF);
+    ring_expect(ADDRESS_ERROR, "error status after a write of every bit but 5");
+    ring_write(ADDRESS_CONTROL, 32'd1);
+    ring_write(ADDRESS_STATE + 20'(4 * 630), 32'h0000_0020);
+    ring_write(ADDRESS_ATTRIBUTE + 20'd630, 32'h0000_0020);
+    ring_expect(ADDRESS_ERROR, "error status after writes to other registers");
+    ring_expect_error(1'b1, 20'h00005, "write of 0x00005");
+    ring_expect(ADDRESS_ERROR, "error status with bits 2 and 5");
+
+    $display("sticky_reject: clear by write one");
+    ring_write(ADDRESS_ERROR, 32'h0000_0020);
+    ring_expect(ADDRESS_ERROR, "error status after a write of bit 5");
+    ring_write(ADDRESS_ERROR, 32'h0000_0004);
+    ring_expect(ADDRESS_ERROR, "error status after a write of bit 2");
+    send_rejects(1);
+    expect_reject_registers("after a reject that follows the clear");
+
+    $display("sticky_reject: a clearing write while another access is served");
+    ring_outstanding = 2;
+    ring_send_frame(ring_header(RING_NODE, 1'b0, 1'b0, ADDRESS_STATE + 20'(4 * 630)), 32'd0, 1'b0);
+    ring_send_frame(ring_header(RING_NODE, 1'b1, 1'b0, ADDRESS_ERROR), 32'h0000_0020, 1'b0);
+    for (int waited = 0; ring_replies.size() < 2 && waited < RING_REPLY_TIMEOUT; waited++) @(negedge ring_clk);
+    if (ring_replies.size() != 2) begin
+      fail($sformatf("%0d replies to a read and a clearing write sent back to back", ring_replies.size()));
+    end else if (ring_replies[0].header !== {RING_NODE, 1'b1, 1'b1, 1'b1, 5'd0, ADDRESS_ERROR}) begin
+      fail($sformatf("clearing write during an access: reply %h, expected an error reply", ring_replies[0].header));
+    end
+    model.error_status[ERROR_RING] = 1'b1;
+    ring_replies.delete();
+    ring_outstanding = 0;
+    ring_expect(ADDRESS_ERROR, "error status after a refused clearing write");
+    ring_write(ADDRESS_ERROR, 32'h0000_0024);
+
+    $display("sticky_reject: one reject swept over a read and over a clearing write");
+    sweep_reject(1'b0, first_unseen, first_unseen_ns);
+    sweep_reject(1'b1, first_kept, first_kept_ns);
+    expect_reject_registers("after the sweeps");
+
+    // The read returns bit 5 as held at the edge that takes the header, and the write clears it at
+    // the next edge, which takes the data word. A reject that reaches the counter at that edge
+    // must be kept, so the first kept offer comes one ring cycle after the first unseen one. The
+    // offers are compared in time, since each one's clk phase may differ, and each is known to
+    // within one clk period.
+    ring_step_ns = first_kept_ns - first_unseen_ns;
+    $display("sticky_reject: first kept offer %0.3f ns after the first unseen one (offsets %0d and %0d)",
+             ring_step_ns, first_unseen, first_kept);
+    if (ring_step_ns <= 10.0 - period_ns || ring_step_ns >= 10.0 + period_ns) begin
+      fail($sformatf("reject at the clearing write's data word edge: first kept offer %0.3f ns after the first unseen one, expected one ring cycle (10 ns)",
+                     ring_step_ns));
+    end
+
+    $display("sticky_reject: core reset alone keeps bit 5");
+    send_rejects(1);
+    wait_ring(EVENT_SETTLE);
+    core_reset_pulse(12);
+    while (core_phase != 2) @(negedge clk);
+    ring_expect(ADDRESS_ERROR, "error status during the core reset");
+    wait_core_ready();
+    ring_expect(ADDRESS_ERROR, "error status after the core reset");
+    expect_rejects("after the core reset");
+
+    // A message sent before the reset may still be taken, and then sets bit 5 with the counter.
+    $display("sticky_reject: core reset alone swept over one reject");
+    kept = 0;
+    for (int step = 0; step < 12; step++) begin
+      ring_write(ADDRESS_ERROR, 32'h0000_0020);
+      ring_read(ADDRESS_REJECTS, count_before);
+      send_rejects(1);
+      wait_edges(3 * step);
+      core_reset_pulse(4);
+      wait_core_ready();
+      wait_ring(EVENT_SETTLE);
+      take_reject_registers("after a core reset", status, count);
+      if (count != count_before && count != count_before + 1) begin
+        fail($sformatf("reject counter went from %0d to %0d over a core reset with one reject", count_before, count));
+      end
+      if (status[5] !== (count != count_before)) begin
+        fail($sformatf("bit 5 is %0d while the counter went from %0d to %0d over a core reset", status[5], count_before, count));
+      end
+      if (count != count_before) kept++;
+    end
+    $display("sticky_reject: %0d of 12 rejects before a core reset counted", kept);
+
+    $display("sticky_reject: core reset alone in reject traffic");
+    ring_read(ADDRESS_REJECTS, count_before);
+    generate_checks = 1'b1;
+    generate_on = 1'b1;
+    wait_edges(300);
+    core_reset_pulse(4);
+    while (core_phase != 2) @(negedge clk);
+    stop_generators();
+    flush_inputs();
+    wait_core_ready();
+    wait_ring(EVENT_SETTLE);
+    take_reject_registers("after a core reset in reject traffic", status, count);
+    $display("sticky_reject: counter %0d, %0d verdicts seen", count - count_before, model.rejects - count_before);
+    if (count <= count_before) fail("no reject counted from the traffic before the core reset");
+    if (status[5] !== 1'b1) fail("bit 5 clear after a core reset in reject traffic");
+    ring_write(ADDRESS_ERROR, 32'h0000_0020);
+    expect_reject_registers("after a clear that follows the core reset");
+
+    $display("sticky_reject: ring reset alone clears bit 5");
+    send_rejects(1);
+    wait_ring(EVENT_SETTLE);
+    ring_reset_pulse(3);
+    wait_ring_release();
+    ring_expect(ADDRESS_ERROR, "error status in the first frame after the ring reset");
+    wait_ring(RING_HANDSHAKE);
+    expect_reject_registers("after the ring reset");
+    ring_expect(ADDRESS_CONTROL, "control kept by the ring reset");
+
+    // A reject before the fall of ring_rst_n is cleared or lost, and one after the handshake counts.
+    $display("sticky_reject: ring reset alone swept over one reject");
+    kept = 0;
+    for (int step = 0; step < 16; step++) begin
+      fall_edge = -1;
+      fork
+        begin
+          ring_reset_pulse(3);
+          wait_ring_release();
+          ring_read(ADDRESS_ERROR, first_frame);
+        end
+        begin
+          @(negedge ring_rst_n);
+          fall_edge = cycle;
+        end
+        begin
+          wait_edges(13 * step);
+          send_rejects(1);
+          verdict_edge = cycle;
+          verdict_ring = ring_cycle;
+        end
+      join
+      if (first_frame !== 32'd0) fail($sformatf("error status %h in the first frame after a ring reset", first_frame));
+      wait_ring(RING_HANDSHAKE + EVENT_SETTLE);
+      take_reject_registers("after a ring reset", status, count);
+      if (count > 1) fail($sformatf("reject counter %0d after a ring reset with one reject", count));
+      if (status[5] !== (count != 0)) fail($sformatf("bit 5 is %0d with the counter at %0d after a ring reset", status[5], count));
+      if (verdict_edge < fall_edge && count != 0) fail("reject before the ring reset counted after it");
+      if (verdict_ring > ring_release_edge + RING_HANDSHAKE && count != 1) fail("reject after the ring reset handshake not counted");
+      if (count != 0) kept++;
+    end
+    $display("sticky_reject: %0d of 16 rejects around a ring reset counted", kept);
+
+    $display("sticky_reject: ring reset alone in reject traffic");
+    generate_checks = 1'b1;
+    generate_on = 1'b1;
+    wait_edges(200);
+    ring_reset_pulse(3);
+    wait_ring_release();
+    wait_edges(300);
+    stop_generators();
+    wait_ring(EVENT_SETTLE);
+    count_before = model.rejects;
+    take_reject_registers("after a ring reset in reject traffic", status, count);
+    $display("sticky_reject: counter %0d, %0d verdicts seen since the ring reset", count, count_before);
+    if (count == 0 || count > count_before) fail($sformatf("reject counter %0d after a ring reset in reject traffic, %0d verdicts since", count, count_before));
+    if (status[5] !== 1'b1) fail("bit 5 clear with rejects counted after a ring reset");
+
+    $display("sticky_reject: both resets together");
+    both_reset_pulse(4, 3);
+    wait_core_ready();
+    wait_ring_ready();
+    wait_ring(RING_HANDSHAKE);
+    expect_reject_registers("after both resets");
+    send_rejects(1);
+    expect_reject_registers("after a reject that follows both resets");
+    expect_error_status("at the end");
+  endtask
+
   // random traffic with collisions, back-pressure, wrap and errors
   task automatic test_random();
     int          c;
@@ -3285,7 +3611,10 @@
       "ring": test_ring();
       "random": test_random();
       "errors": test_errors();
-      "window": test_window();
+      "window": begin
+        test_window();
+        test_sticky_reject();
+      end
       "bank": test_bank();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
