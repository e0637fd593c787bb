deliberate test bug: a status with any error bit set adds one to both the PI-error and the address-rule counter

diff -ru a/build/rxe_eco1/rtl/rxe_place.sv b/build/rxe_eco1/rtl/rxe_place.sv
--- a/build/rxe_eco1/rtl/rxe_place.sv
+++ b/build/rxe_eco1/rtl/rxe_place.sv
@@ -358,8 +358,8 @@
 
   // errored status words accepted, for the counters in rxe_regs
   always_ff @(posedge clk) begin
-    pi_error_seen <= sts_valid & sts_ready & (|sts_err[2:0]);
-    addr_error_seen <= sts_valid & sts_ready & sts_err[3];
+    pi_error_seen <= sts_valid & sts_ready & (|sts_err);
+    addr_error_seen <= sts_valid & sts_ready & (|sts_err);
   end
 
 endmodule
