deliberate test bug: the release's sequencer, without ctrl_arm in the fire_q and mark updates
--- a/build/eco/patched/src/rtl/cfe_trigger_seq.sv
+++ b/build/eco/patched/src/rtl/cfe_trigger_seq.sv
@@ -162,9 +162,8 @@
       mark <= 1'b0;
       xtrig_out <= 1'b0;
     end else begin
-      // A disarm wins over a final pass in its first cycle: no pulse and no mark.
-      fire_q <= fire & ctrl_arm;
-      mark <= fire & ctrl_arm & match_valid;
+      fire_q <= fire;
+      mark <= fire & match_valid;
       xtrig_out <= fire_q;
       if (!ctrl_arm) begin
         armed <= 1'b0;
