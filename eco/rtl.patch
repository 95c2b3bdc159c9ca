diff -ruN a/rtl/ramp.sv b/rtl/ramp.sv
--- a/rtl/ramp.sv
+++ b/rtl/ramp.sv
@@ -74,7 +74,7 @@
   localparam logic [2:0] WRITE   = 3'd5;
   localparam logic [2:0] STEP    = 3'd6;
 
-  localparam int MINIMUM_TICK = 64;
+  localparam int MINIMUM_TICK = 256;
 
   // Each reach test is the sign of one three-operand sum: rate + step -
   // target for a rising rate and target + step - rate for a falling one.
@@ -144,6 +144,7 @@
   logic [31:0] in_rate_now  [RAMP_ENGINES];
   logic [31:0] out_rate_now [RAMP_ENGINES];
   logic [6:0]  control_bits [RAMP_ENGINES];
+  logic        engine_done  [RAMP_ENGINES];
   logic [RAMP_ENGINES-1:0] busy;
   logic [RAMP_ENGINES-1:0] owns_query;
   logic [RAMP_ENGINES-1:0] owns_start;
@@ -413,6 +414,8 @@
     logic        rates_final;
     logic        thresholds_final;
     logic        rejected;
+    logic        ramp_end;
+    logic        done_clear;
     logic        result_here;
     logic [31:0] register_data;
     logic        in_target_clock;
@@ -504,6 +507,23 @@
       end
     end
 
+    // Completion flag
+    // A clearing write in the cycle in which busy falls leaves done set,
+    // so that no completion is lost. An accepted start needs an idle
+    // engine and cannot meet the fall.
+    assign ramp_end   = (engine_state[e] == STEP) & !flip_wait & !move_wait & rates_final & thresholds_final;
+    assign done_clear = (start & !busy[e] & start_allowed) | (write_control & engine_data[2]);
+
+    always_ff @(posedge clk_core) begin
+      if (reset_core) begin
+        engine_done[e] <= 1'b0;
+      end else if (ramp_end) begin
+        engine_done[e] <= 1'b1;
+      end else if (done_clear) begin
+        engine_done[e] <= 1'b0;
+      end
+    end
+
     // A tick that comes during a step is kept for the next one
     always_ff @(posedge clk_core) begin
       if (reset_core | !busy[e]) begin
@@ -667,11 +687,14 @@
   // Register reads
   // ===========================================================
 
+  // done is read beside control_bits and not inside it, because the
+  // netlist names the flops of control_bits by their bit positions.
   always_comb begin
     engine_read_data = 32'd0;
     for (int e = 0; e < RAMP_ENGINES; e++) begin
       engine_read_data = engine_read_data |
         ({19'd0, control_bits[e][6:2], 6'd0, control_bits[e][1:0]} & {32{engine_read_hot[e] & engine_read_field[0]}}) |
+        ({29'd0, engine_done[e], 2'd0}                 & {32{engine_read_hot[e] & engine_read_field[0]}}) |
         (in_target[e]                                  & {32{engine_read_hot[e] & engine_read_field[1]}}) |
         (in_step[e]                                    & {32{engine_read_hot[e] & engine_read_field[2]}}) |
         (out_target[e]                                 & {32{engine_read_hot[e] & engine_read_field[3]}}) |
