deliberate test bug: ctrl_arm left out of the mark update alone
--- a/build/eco/patched/src/rtl/cfe_trigger_seq.sv
+++ b/build/eco/patched/src/rtl/cfe_trigger_seq.sv
@@ -164,7 +164,7 @@
     end else begin
       // A disarm wins over a final pass in its first cycle: no pulse and no mark.
       fire_q <= fire & ctrl_arm;
-      mark <= fire & ctrl_arm & match_valid;
+      mark <= fire & match_valid;
       xtrig_out <= fire_q;
       if (!ctrl_arm) begin
         armed <= 1'b0;
