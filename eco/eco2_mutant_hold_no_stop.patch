--- a/rtl/ramp.sv
+++ b/rtl/ramp.sv
@@ -482,7 +482,7 @@
             end
           end
           RUN: begin
-            if (tick_pending & !engine_hold[e]) begin
+            if (tick_pending) begin
               engine_state[e] <= REQUEST;
             end
           end
