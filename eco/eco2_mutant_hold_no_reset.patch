--- a/rtl/ramp.sv
+++ b/rtl/ramp.sv
@@ -527,9 +527,7 @@
 
     // Hold, written by every write to ENGINE_CONTROL
     always_ff @(posedge clk_core) begin
-      if (reset_core) begin
-        engine_hold[e] <= 1'b0;
-      end else if (write_control) begin
+      if (write_control) begin
         engine_hold[e] <= engine_data[3];
       end
     end
