deliberate test bug: the error counters start from zero at power-up only and are not cleared by the core reset

diff -ru a/build/rxe_eco1/rtl/rxe_regs.sv b/build/rxe_eco1/rtl/rxe_regs.sv
--- a/build/rxe_eco1/rtl/rxe_regs.sv
+++ b/build/rxe_eco1/rtl/rxe_regs.sv
@@ -95,20 +95,15 @@
   end
 
   // PI-error and address-rule error counters
-  logic [31:0] pi_error_count;
-  logic [31:0] addr_error_count;
+  logic [31:0] pi_error_count = '0;
+  logic [31:0] addr_error_count = '0;
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      pi_error_count <= '0;
-      addr_error_count <= '0;
-    end else begin
-      if (pi_error_seen) begin
-        pi_error_count <= pi_error_count + 32'd1;
-      end
-      if (addr_error_seen) begin
-        addr_error_count <= addr_error_count + 32'd1;
-      end
+    if (pi_error_seen) begin
+      pi_error_count <= pi_error_count + 32'd1;
+    end
+    if (addr_error_seen) begin
+      addr_error_count <= addr_error_count + 32'd1;
     end
   end
 
