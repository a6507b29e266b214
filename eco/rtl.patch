diff -ruN -x __pycache__ a/rtl/cfe_trigger_seq.sv b/rtl/cfe_trigger_seq.sv
--- a/rtl/cfe_trigger_seq.sv
+++ b/rtl/cfe_trigger_seq.sv
@@ -162,8 +162,9 @@
       mark <= 1'b0;
       xtrig_out <= 1'b0;
     end else begin
-      fire_q <= fire;
-      mark <= fire & match_valid;
+      // A disarm wins over a final pass in its first cycle: no pulse and no mark.
+      fire_q <= fire & ctrl_arm;
+      mark <= fire & ctrl_arm & match_valid;
       xtrig_out <= fire_q;
       if (!ctrl_arm) begin
         armed <= 1'b0;
