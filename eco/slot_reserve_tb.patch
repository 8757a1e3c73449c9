--- a/tb/scheduler_model.sv
+++ b/tb/scheduler_model.sv
@@ -11,6 +11,9 @@
   localparam int COUNT_MAX = 4095;
   localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
 
+  // free send-queue slots that stepping B keeps back from dispatch
+  localparam int SLOT_RESERVE = 1;
+
   // fixed latencies in clk edges
   localparam int CHECK_LATENCY = 5;
   localparam int RX_LATENCY = 2;
@@ -350,7 +353,7 @@
     endfunction
 
     function bit eligible(int c);
-      return pending[c] != 0 && slots[c] != 0 && window_open(cmdsn[c], max_cmdsn[c]) && !in_flight[c];
+      return pending[c] != 0 && slots[c] > SLOT_RESERVE && window_open(cmdsn[c], max_cmdsn[c]) && !in_flight[c];
     endfunction
 
     // doorbell; returns 1 when pending saturated
--- a/tb/iser_sched_tb.sv
+++ b/tb/iser_sched_tb.sv
@@ -1494,10 +1494,10 @@
     if (set_run) ring_write(ADDRESS_CONTROL, 32'd1);
   endtask
 
-  // open connections through the ports: slots, pending, window
+  // open connections through the ports: slots to dispatch, pending, window
   task automatic open_connection(int c, int slots, int pending, int window);
     logic [31:0] max_cmdsn;
-    for (int left = slots; left > 0; left -= 255) send_queue.push_back(make_send(c, left > 255 ? 255 : left));
+    for (int left = slots + SLOT_RESERVE; left > 0; left -= 255) send_queue.push_back(make_send(c, left > 255 ? 255 : left));
     for (int left = pending; left > 0; left -= 255) doorbell_queue.push_back(make_doorbell(c, left > 255 ? 255 : left));
     if (window > 1) begin
       max_cmdsn = model.cmdsn[c] + 32'(window - 1);
@@ -1672,6 +1672,102 @@
     $display("FIGURE check_latency_max %0d", check_latency_max);
   endtask
 
+  // stepping B: one free slot kept back from dispatch
+  task automatic test_slot_reserve();
+    int fetches_from [4] = '{0, 0, 1, 2};
+    int slots_left [4] = '{0, 1, 1, 1};
+    int c;
+    int previous;
+    watchdog_edges = cycle + 16000;
+    $display("slot_reserve: reset and RUN");
+    start_block(1'b1);
+    host_hold = 1'b0;
+    host_order = HOST_IN_ORDER;
+    host_delay_min = 2;
+    host_delay_max = 2;
+    dispatch_bound = 200;
+
+    $display("slot_reserve: fetches from 0, 1, 2 and 3 free slots");
+    for (int slots = 0; slots < 4; slots++) begin
+      c = 600 + slots;
+      if (slots > 0) send_queue.push_back(make_send(c, slots));
+      doorbell_queue.push_back(make_doorbell(c, 8));
+      response_queue.push_back(make_response(c, 1'b0, 1'b0, 32'hFFFF_FFFF, 32'd0, 32'd7, 32'd0));
+    end
+    wait_inputs_taken();
+    wait_edges(300);
+    drain("after the fetches from a slot count");
+    for (int slots = 0; slots < 4; slots++) begin
+      c = 600 + slots;
+      expect_fetches(c, fetches_from[slots], 0, $sformatf("%0d free slots", slots));
+      expect_field(c, 3, {8'd0, 12'(8 - fetches_from[slots]), 12'(slots_left[slots])},
+                   $sformatf("slots and pending after %0d free slots", slots));
+    end
+
+    // The ring write lands between the pick and the descriptor, so the dispatch meets the written count.
+    $display("slot_reserve: dispatch at 0, 1, 2 and 3 free slots");
+    host_hold = 1'b1;
+    for (int slots = 0; slots < 4; slots++) begin
+      c = 610 + slots;
+      open_connection(c, 1, 4, 8);
+      expect_fetches(c, 1, 300, "before the slot count is written");
+      ring_write(ADDRESS_STATE + 20'(4 * c + 3), {8'd0, 12'd4, 12'(slots)});
+      previous = work_requests;
+      host_release_count = 1;
+      wait_work_requests(previous + 1, $sformatf("for a dispatch at %0d free slots", slots));
+      wait_edges(100);
+      expect_fetches(c, slots == 3 ? 2 : 1, 0, $sformatf("after a dispatch at %0d free slots", slots));
+      expect_field(c, 3, {8'd0, 12'd3, 12'(slots == 0 ? 0 : slots - 1)}, $sformatf("after a dispatch at %0d free slots", slots));
+    end
+    host_hold = 1'b0;
+    drain("after the dispatches at a written slot count");
+
+    $display("slot_reserve: send completions at one free slot");
+    c = 620;
+    ring_write(ADDRESS_STATE + 20'(4 * c + 3), {8'd0, 12'd4, 12'd1});
+    window_update(c, 32'd0, 32'd7);
+    wait_edges(300);
+    expect_fetches(c, 0, 0, "one free slot");
+    send_queue.push_back(make_send(c, 0));
+    wait_inputs_taken();
+    wait_edges(300);
+    expect_fetches(c, 0, 0, "send completion of 0 at one free slot");
+    expect_field(c, 3, {8'd0, 12'd4, 12'd1}, "send completion of 0 at one free slot");
+    send_queue.push_back(make_send(c, 1));
+    wait_inputs_taken();
+    expect_fetches(c, 1, 300, "send completion from 1 to 2 free slots");
+    $display("slot_reserve: fetch %0d cycles after the send completion", last_fetch_edge - send_accept_edge);
+    drain("after the send completion");
+    wait_edges(300);
+    expect_fetches(c, 1, 0, "back at one free slot");
+    expect_field(c, 3, {8'd0, 12'd3, 12'd1}, "back at one free slot");
+
+    $display("slot_reserve: slot counts written over the ring");
+    c = 622;
+    window_update(c, 32'd0, 32'd7);
+    ring_write(ADDRESS_STATE + 20'(4 * c + 3), {8'd0, 12'd3, 12'd1});
+    wait_edges(300);
+    expect_fetches(c, 0, 0, "one free slot written");
+    ring_write(ADDRESS_STATE + 20'(4 * c + 3), {8'd0, 12'd0, 12'd2});
+    doorbell_queue.push_back(make_doorbell(c, 3));
+    expect_fetches(c, 1, 300, "two free slots written");
+    drain("after the written slot counts");
+    wait_edges(300);
+    expect_fetches(c, 1, 0, "two free slots written");
+    expect_field(c, 3, {8'd0, 12'd2, 12'd1}, "after two free slots written");
+
+    $display("slot_reserve: slots held at the maximum");
+    c = 624;
+    for (int i = 0; i < 17; i++) send_queue.push_back(make_send(c, 255));
+    window_update(c, 32'd0, 32'd7);
+    expect_field(c, 3, {8'd0, 12'd0, 12'd4095}, "saturated slots");
+    doorbell_queue.push_back(make_doorbell(c, 2));
+    expect_fetches(c, 2, 300, "from saturated slots");
+    drain("after saturated slots");
+    expect_field(c, 3, {8'd0, 12'd0, 12'd4093}, "two dispatches from saturated slots");
+    expect_error_status("after the slot reserve cases");
+  endtask
+
   // dispatch and responses on ascending connections in phase
   task automatic test_phase();
     longint start;
@@ -2057,7 +2153,7 @@
     for (int step = 0; step < 2; step++) begin
       for (int c = 0; c < CONNECTIONS; c++) begin
         if ((step == 1) == (last == 1)) doorbell_queue.push_back(make_doorbell(c, 1));
-        if ((step == 1) == (last == 2)) send_queue.push_back(make_send(c, 1));
+        if ((step == 1) == (last == 2)) send_queue.push_back(make_send(c, 1 + SLOT_RESERVE));
         if ((step == 1) == (last == 3)) begin
           response_queue.push_back(make_response(c, 1'b0, 1'b0, 32'hFFFF_FFFF, model.cmdsn[c], model.cmdsn[c], 32'd0));
         end
@@ -2874,7 +2970,7 @@
 
     $display("bank: flags follow the word");
     c = 506;
-    send_queue.push_back(make_send(c, 1));
+    send_queue.push_back(make_send(c, 1 + SLOT_RESERVE));
     wait_inputs_taken();
     wait_edges(50);
     expect_fetches(c, 0, 0, "nothing pending");
@@ -3277,7 +3373,10 @@
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
-      "phase": test_phase();
+      "phase": begin
+        test_phase();
+        test_slot_reserve();
+      end
       "hammer": test_hammer();
       "reuse": test_reuse();
       "reset_core": test_reset_core();
