deliberate test bug: RDATA0 to RDATA3 read the core side's counters as they stand, not the result of the last READ_COUNTERS

diff -ru a/build/rxe_eco1/rtl/rxe_ahb.sv b/build/rxe_eco1/rtl/rxe_ahb.sv
--- a/build/rxe_eco1/rtl/rxe_ahb.sv
+++ b/build/rxe_eco1/rtl/rxe_ahb.sv
@@ -292,7 +292,7 @@
       read_value = {31'b0, core_rst_n && ready_seen};
     end
     if (word[9:2] == 8'h01) begin
-      read_value = rdata[word[1:0]];
+      read_value = cmd_rdata[32*word[1:0] +: 32];
     end
     if (word[9:3] == 7'h01) begin
       read_value = wdata_current;
diff -ru a/build/rxe_eco1/rtl/rxe_regs.sv b/build/rxe_eco1/rtl/rxe_regs.sv
--- a/build/rxe_eco1/rtl/rxe_regs.sv
+++ b/build/rxe_eco1/rtl/rxe_regs.sv
@@ -222,7 +222,7 @@
     end
     if (finish && finish_read) begin
       cmd_rdata <= fw_ctx_rdata;
-    end else if (finish && state == S_IDLE && !finish_error) begin
+    end else if (cmd_op == OP_READ_COUNTERS && state != S_BUSY && state != S_READ) begin
       cmd_rdata <= {addr_error_count, pi_error_count, 22'b0, drop_last_xid, drop_count};
     end
   end
