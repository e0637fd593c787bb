deliberate test bug: the data phase of a COMMAND write does not look at the core reset, so a command in the first fabric cycle after it goes on

diff -ru a/build/rxe_eco1/rtl/rxe_ahb.sv b/build/rxe_eco1/rtl/rxe_ahb.sv
--- a/build/rxe_eco1/rtl/rxe_ahb.sv
+++ b/build/rxe_eco1/rtl/rxe_ahb.sv
@@ -171,7 +171,7 @@
         state_next = S_ERROR_SECOND;
       end
       S_COMMAND_DATA: begin
-        state_next = core_down ? S_ERROR_FIRST : S_COMMAND_WAIT;
+        state_next = S_COMMAND_WAIT;
       end
       S_COMMAND_WAIT: begin
         if (core_down) begin
