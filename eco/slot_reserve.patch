--- a/rtl/slot_check.sv
+++ b/rtl/slot_check.sv
@@ -2,7 +2,9 @@
 module slot_check
   import iser_pkg::*;
 (
+  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [COUNT_BITS-1:0] slots,
+  /* verilator lint_on UNUSEDSIGNAL */
   output logic                  available
 );
 
@@ -10,6 +12,8 @@
   (* keep *) logic upper_or;
 
   assign upper_or = |slots[COUNT_BITS-1:1];
-  assign available = slots[0] | upper_or;
+
+  // reserve one slot for task management and NOP-Out
+  assign available = upper_or;
 
 endmodule
