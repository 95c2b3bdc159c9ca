--- a/rtl/ramp.sv
+++ b/rtl/ramp.sv
@@ -145,6 +145,7 @@
   logic [31:0] out_rate_now [RAMP_ENGINES];
   logic [6:0]  control_bits [RAMP_ENGINES];
   logic        engine_done  [RAMP_ENGINES];
+  logic        engine_hold  [RAMP_ENGINES];
   logic [RAMP_ENGINES-1:0] busy;
   logic [RAMP_ENGINES-1:0] owns_query;
   logic [RAMP_ENGINES-1:0] owns_start;
@@ -481,7 +482,7 @@
             end
           end
           RUN: begin
-            if (tick_pending) begin
+            if (tick_pending & !engine_hold[e]) begin
               engine_state[e] <= REQUEST;
             end
           end
@@ -524,7 +525,17 @@
       end
     end
 
-    // A tick that comes during a step is kept for the next one
+    // Hold, written by every write to ENGINE_CONTROL
+    always_ff @(posedge clk_core) begin
+      if (reset_core) begin
+        engine_hold[e] <= 1'b0;
+      end else if (write_control) begin
+        engine_hold[e] <= engine_data[3];
+      end
+    end
+
+    // A tick that comes during a step is kept for the next one. A held
+    // engine drops it in the run state, so it resumes at the next tick.
     always_ff @(posedge clk_core) begin
       if (reset_core | !busy[e]) begin
         in_sampled   <= 1'b0;
@@ -687,14 +698,15 @@
   // Register reads
   // ===========================================================
 
-  // done is read beside control_bits and not inside it, because the
-  // netlist names the flops of control_bits by their bit positions.
+  // done and hold are read beside control_bits and not inside it,
+  // because the netlist names the flops of control_bits by their bit
+  // positions.
   always_comb begin
     engine_read_data = 32'd0;
     for (int e = 0; e < RAMP_ENGINES; e++) begin
       engine_read_data = engine_read_data |
         ({19'd0, control_bits[e][6:2], 6'd0, control_bits[e][1:0]} & {32{engine_read_hot[e] & engine_read_field[0]}}) |
-        ({29'd0, engine_done[e], 2'd0}                 & {32{engine_read_hot[e] & engine_read_field[0]}}) |
+        ({28'd0, engine_hold[e], engine_done[e], 2'd0} & {32{engine_read_hot[e] & engine_read_field[0]}}) |
         (in_target[e]                                  & {32{engine_read_hot[e] & engine_read_field[1]}}) |
         (in_step[e]                                    & {32{engine_read_hot[e] & engine_read_field[2]}}) |
         (out_target[e]                                 & {32{engine_read_hot[e] & engine_read_field[3]}}) |
