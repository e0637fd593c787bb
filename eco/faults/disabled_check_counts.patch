deliberate test bug: a wrong reference tag adds one to the PI-error counter with the reference check off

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
@@ -312,7 +312,8 @@
     logic [STATUS_W-1:0] value;
 
     always_ff @(posedge entry_clk) begin
-      value <= {in_item.status, in_item.dun, in_item.xid};
+      value <= {{in_item.pi_field[39:32], in_item.pi_field[47:40], in_item.pi_field[55:48], in_item.pi_field[63:56]} != in_item.dun[31:0],
+                 in_item.status, in_item.dun, in_item.xid};
     end
 
     assign status_entry[j] = value;
@@ -358,7 +359,7 @@
 
   // errored status words accepted, for the counters in rxe_regs
   always_ff @(posedge clk) begin
-    pi_error_seen <= sts_valid & sts_ready & (|sts_err[2:0]);
+    pi_error_seen <= sts_valid & sts_ready & (|sts_err[2:0] | status_out[78]);
     addr_error_seen <= sts_valid & sts_ready & sts_err[3];
   end
 
