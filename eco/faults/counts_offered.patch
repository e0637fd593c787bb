deliberate test bug: the PI-error counter counts a status in every cycle it is offered, not once when it is accepted

diff -ru a/build/rxe_eco1/rtl/rxe_place.sv b/build/rxe_eco1/rtl/rxe_place.sv
--- a/build/rxe_eco1/rtl/rxe_place.sv
+++ b/build/rxe_eco1/rtl/rxe_place.sv
@@ -358,7 +358,7 @@
 
   // errored status words accepted, for the counters in rxe_regs
   always_ff @(posedge clk) begin
-    pi_error_seen <= sts_valid & sts_ready & (|sts_err[2:0]);
+    pi_error_seen <= sts_valid & (|sts_err[2:0]);
     addr_error_seen <= sts_valid & sts_ready & sts_err[3];
   end
 
