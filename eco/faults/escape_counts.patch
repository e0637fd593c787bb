deliberate test bug: a sector with the 0xFFFF application tag adds one to the PI-error counter although its status is clean

diff -ru a/build/rxe_eco1/rtl/rxe_place.sv b/build/rxe_eco1/rtl/rxe_place.sv
--- a/build/rxe_eco1/rtl/rxe_place.sv
+++ b/build/rxe_eco1/rtl/rxe_place.sv
@@ -282,7 +282,7 @@
   assign status_taken = dma_ready_seen & status_shown;
 
   // status queue
-  localparam int STATUS_W = 10 + 64 + 4;
+  localparam int STATUS_W = 10 + 64 + 4 + 1;
   localparam int POINTER_W = $clog2(STATUS_DEPTH);
 
   logic [STATUS_W-1:0]  status_entry [STATUS_DEPTH];
@@ -312,7 +312,7 @@
     logic [STATUS_W-1:0] value;
 
     always_ff @(posedge entry_clk) begin
-      value <= {in_item.status, in_item.dun, in_item.xid};
+      value <= {in_item.pi_field[31:16] == 16'hffff, in_item.status, in_item.dun, in_item.xid};
     end
 
     assign status_entry[j] = value;
@@ -358,7 +358,7 @@
 
   // errored status words accepted, for the counters in rxe_regs
   always_ff @(posedge clk) begin
-    pi_error_seen <= sts_valid & sts_ready & (|sts_err[2:0]);
+    pi_error_seen <= sts_valid & sts_ready & (|sts_err[2:0] | status_out[78]);
     addr_error_seen <= sts_valid & sts_ready & sts_err[3];
   end
 
