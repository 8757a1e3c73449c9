--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -342,7 +342,7 @@
     .read_select(in_address[1:0]),
     .read_data(read_data),
     .status_clear(status_write && ring_in_valid),
-    .clear_data(ring_in_data[4:0]),
+    .clear_data(ring_in_data[5:0]),
     .ring_error(ring_error),
     .error_events(error_events),
     .reject_pulse(reject_pulse),
--- a/rtl/ring_registers.sv
+++ b/rtl/ring_registers.sv
@@ -7,7 +7,7 @@
   input  logic [1:0]  read_select,
   output logic [31:0] read_data,
   input  logic        status_clear,
-  input  logic [4:0]  clear_data,
+  input  logic [5:0]  clear_data,
   input  logic        ring_error,
   input  logic [4:0]  error_events,
   input  logic        reject_pulse,
@@ -18,13 +18,14 @@
   logic [31:0] reject_count;
   logic [4:0]  status_set;
   logic [4:0]  status_kept;
+  logic        reject_sticky;
 
   // set on events, clear on write one
   // A bit that is set and cleared in the same cycle stays set.
   always_comb begin
     status_set = error_events;
     status_set[ERROR_RING] = ring_error;
-    status_kept = status_clear ? error_status & ~clear_data : error_status;
+    status_kept = status_clear ? error_status & ~clear_data[4:0] : error_status;
   end
 
   always_ff @(posedge ring_clk) begin
@@ -35,6 +36,16 @@
     end
   end
 
+  // Hold a reject in bit 5 until a write of one clears it. A reject in the cycle of the clearing
+  // write wins, as it does for the other bits.
+  always_ff @(posedge ring_clk) begin
+    if (rst) begin
+      reject_sticky <= 1'b0;
+    end else begin
+      reject_sticky <= reject_pulse | (reject_sticky & !(status_clear & clear_data[ERROR_STICKY_REJECT]));
+    end
+  end
+
   // count rejects, wrapping
   always_ff @(posedge ring_clk) begin
     if (rst) begin
@@ -45,11 +56,11 @@
   end
 
   // select the read data
-  // Status bit 5 and above read as zero.
+  // Status bits 6 and above read as zero.
   always_comb begin
     case (read_select)
       REG_ID[1:0]: read_data = ID_VALUE;
-      REG_ERROR_STATUS[1:0]: read_data = {27'd0, error_status};
+      REG_ERROR_STATUS[1:0]: read_data = {26'd0, reject_sticky, error_status};
       REG_REJECT_COUNT[1:0]: read_data = reject_count;
       default: read_data = 32'd0;
     endcase
