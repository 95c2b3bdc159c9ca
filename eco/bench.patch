--- a/model/dubline_model.sv
+++ b/model/dubline_model.sv
@@ -21,7 +21,7 @@
   localparam int EGRESS_LEAD_WORDS = 32;
   localparam int ANSWER_QUEUE      = 4;
   localparam int BURST_ALLOWANCE   = 32;
-  localparam int MIN_RAMP_TICK     = 64;
+  localparam int MIN_RAMP_TICK     = 256;
   localparam int RESET_EDGES       = 3;
 
   typedef logic [255:0] payload_t;
@@ -425,6 +425,94 @@
   endclass
 
   // =============================================================
+  // Ramp tick and engine completion
+  // =============================================================
+
+  function automatic int tick_period(int ramp_tick);
+    return (ramp_tick < MIN_RAMP_TICK) ? MIN_RAMP_TICK : ramp_tick;
+  endfunction
+
+  // done after one core cycle. The fall of busy wins over a clearing write
+  // in the same cycle. A start in that cycle still sees busy, so it is
+  // never an accepted one.
+  function automatic bit done_next(bit done, bit fall, bit accepted_start, bit clearing_write,
+                                   bit core_reset);
+    if (core_reset)
+      return 1'b0;
+    if (fall)
+      return 1'b1;
+    if (accepted_start || clearing_write)
+      return 1'b0;
+    return done;
+  endfunction
+
+  // done of one engine, followed through the answers to its ENGINE_CONTROL
+  // requests in the order in which the block handles them. A busy read
+  // shows done 0, and the idle read after it shows what the fall left. A
+  // start on an idle engine is told accepted or rejected by rejected in the
+  // next read, unless another write comes first. A clearing write that may
+  // meet the fall leaves done open until the next idle read.
+  class engine_completion;
+    bit ramping;
+    bit start_open;
+    bit known;
+    bit done;
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      ramping = 1'b0;
+      start_open = 1'b0;
+      known = 1'b1;
+      done = done_next(1'b1, 1'b0, 1'b0, 1'b0, 1'b1);
+    endfunction
+
+    function void write(logic [31:0] data);
+      if (start_open) begin
+        start_open = 1'b0;
+        known = 1'b0;
+      end
+      if (data[0] && !ramping) begin
+        start_open = 1'b1;
+        if (data[2])
+          done = done_next(done, 1'b0, 1'b0, 1'b1, 1'b0);
+      end else if (data[2] && ramping) begin
+        known = 1'b0;
+      end else if (data[2]) begin
+        done = done_next(done, 1'b0, 1'b0, 1'b1, 1'b0);
+      end
+    endfunction
+
+    // Returns 0 when the read contradicts the rules
+    function bit read(logic [31:0] data, output bit expected);
+      bit agrees;
+      if (data[0]) begin
+        expected = done_next(1'b1, 1'b0, 1'b1, 1'b0, 1'b0);
+        agrees = data[2] == expected;
+        ramping = 1'b1;
+        start_open = 1'b0;
+        known = 1'b1;
+        done = done_next(expected, 1'b1, 1'b0, 1'b0, 1'b0);
+        return agrees;
+      end
+      if (start_open && !data[1]) begin
+        expected = done_next(done_next(done, 1'b0, 1'b1, 1'b0, 1'b0), 1'b1, 1'b0, 1'b0, 1'b0);
+        known = 1'b1;
+      end else begin
+        expected = done;
+      end
+      agrees = !known || data[2] == expected;
+      ramping = 1'b0;
+      start_open = 1'b0;
+      known = 1'b1;
+      done = data[2];
+      return agrees;
+    endfunction
+  endclass
+
+  // =============================================================
   // Ramp step arithmetic
   // =============================================================
 
@@ -512,6 +600,7 @@
     bit flow_busy[FLOWS];
     bit flow_owner_known[FLOWS];
     bit thresholds_moving[FLOWS];
+    engine_completion completion[16];
 
     function new(int engines = 8);
       this.engines = engines;
@@ -526,6 +615,11 @@
         flow_owner_known[f] = 1'b1;
         thresholds_moving[f] = 1'b0;
       end
+      foreach (completion[e]) begin
+        if (completion[e] == null)
+          completion[e] = new;
+        completion[e].reset();
+      end
     endfunction
 
     function bit is_flow(logic [15:0] address, output int flow, output int offset);
@@ -588,7 +682,7 @@
       end
       if (is_engine(address, index, offset)) begin
         case (offset)
-          ENGINE_CONTROL:   return 32'h0000_1F03;
+          ENGINE_CONTROL:   return 32'h0000_1F07;
           THRESHOLD_TARGET: return 32'h00FF_00FF;
           default:          return 32'hFFFF_FFFF;
         endcase
@@ -688,6 +782,26 @@
       endcase
       return expected;
     endfunction
+
+    // Follows done through an answer to ENGINE_CONTROL. Returns 0, with
+    // the reason, when the answer breaks the rules of done.
+    function bit engine_answer(config_t request, config_t answered, output string problem);
+      int engine;
+      int offset;
+      bit expected;
+      problem = "";
+      if (!is_engine(request.address, engine, offset) || offset != ENGINE_CONTROL)
+        return 1'b1;
+      if (request.write) begin
+        completion[engine].write(request.data);
+        return 1'b1;
+      end
+      if (completion[engine].read(answered.data, expected))
+        return 1'b1;
+      problem = $sformatf("engine %0d reads ENGINE_CONTROL %h: busy %0d with done %0d, expected done %0d",
+                          engine, answered.data, answered.data[0], answered.data[2], expected);
+      return 1'b0;
+    endfunction
   endclass
 
 endpackage
--- a/tb/dubline_hao_tb.sv
+++ b/tb/dubline_hao_tb.sv
@@ -938,6 +938,9 @@
       follow_ramps(engines, tick, loop_source, far_source);
     join_none
 
+    // An engine shows the rates of its previous ramp until it takes the
+    // flow's active rates in the flow's next slot
+    core_cycles(ROUND_CYCLES);
     busy = 1;
     while (busy) begin
       busy = 0;
@@ -1068,7 +1071,7 @@
       setups.push_back(late_setup);
     end
 
-    config_write(REG_RAMP_TICK, 32'd64);
+    config_write(REG_RAMP_TICK, 32'(MIN_RAMP_TICK));
     set_drain(480);
     setup_flows(setups);
     for (int e = 0; e < engines - 1; e++) begin
@@ -1112,7 +1115,7 @@
         end
       end
     join_none
-    run_ramps(engines, 64, loop_source, far_source);
+    run_ramps(engines, MIN_RAMP_TICK, loop_source, far_source);
     core_cycles(1500);
     expect_counter(REG_UNDERRUNS, 0, "UNDERRUNS after the ramps up");
 
@@ -1137,7 +1140,7 @@
     fork
       far_hold_and_burst(far_flow);
     join_none
-    run_ramps(engines, 64, loop_source, far_source);
+    run_ramps(engines, MIN_RAMP_TICK, loop_source, far_source);
     core_cycles(1500);
     stop_polling();
     report::note($sformatf("%0d fill checks", poll_count));
@@ -1444,8 +1447,55 @@
     settle_and_check(1);
   endtask
 
+  // Engine 1 ends a one-step ramp of the far flow's egress rate, so that its
+  // done is set, and engine 0 is in the middle of a long ramp of the same
+  // rate when the core reset comes
+  task automatic ramps_before_reset(int flow);
+    rate_t rate;
+    longint start;
+    logic [31:0] data;
+    rate = rate_word(flow_table[flow].out_bytes);
+    config_write(REG_RAMP_TICK, 32'(MIN_RAMP_TICK));
+    for (int e = 0; e < 2; e++) begin
+      ramp_flow[e] = flow;
+      post_write(engine_address(e, IN_TARGET), 32'h0);
+      post_write(engine_address(e, IN_STEP), 32'h0);
+      post_write(engine_address(e, OUT_TARGET), rate + ((e == 1) ? 1 : 1000));
+      post_write(engine_address(e, OUT_STEP), 32'h1);
+      post_write(engine_address(e, THRESHOLD_TARGET),
+                 {8'h0, 8'(flow_table[flow].high), 8'h0, 8'(flow_table[flow].low)});
+    end
+    config_sync();
+
+    start_engine(1);
+    config_sync();
+    start = env::core_cycle;
+    data = 32'h1;
+    while (data[0] && env::core_cycle - start < 4 * MIN_RAMP_TICK) begin
+      core_cycles(ROUND_CYCLES);
+      config_read(engine_address(1, ENGINE_CONTROL), data);
+    end
+    config_expect(engine_address(1, ENGINE_CONTROL), 32'h0000_1F07,
+                  {19'h0, 5'(flow), 5'h0, done_next(1'b0, 1'b1, 1'b0, 1'b0, 1'b0), 2'b00},
+                  "engine 1 after a one-step ramp");
+    env::registers.flow_busy[flow] = 0;
+    env::registers.thresholds_moving[flow] = 0;
+
+    start_engine(0);
+    config_sync();
+    core_cycles(2 * MIN_RAMP_TICK);
+    config_expect(engine_address(0, ENGINE_CONTROL), 32'h0000_1F07, {19'h0, 5'(flow), 8'h1},
+                  "engine 0 in a long ramp");
+    config_read(engine_address(0, OUT_RATE_NOW), data);
+    if (data <= rate + 1 || data >= rate + 1000)
+      report::fail($sformatf("engine 0 egress rate %h is not inside its ramp from %h to %h", data,
+                             rate + 1, rate + 1000));
+  endtask
+
   // The word on the ltx pins when the core reset asserts, with tready low,
   // must stay until taken, and the far end keeps sending on its old credit.
+  // The second reset meets a ramp, and its first requests read
+  // ENGINE_CONTROL.
   task automatic test_reset_core();
     flow_setup_t loop_setups[$];
     flow_setup_t far_setups[$];
@@ -1461,6 +1511,7 @@
     int lost;
     int old_credit_first;
     int old_credit_cells;
+    int controls[2];
     far_flow = 31;
     for (int f = 0; f < 31; f++) begin
       loop_setups.push_back(line_flow(f, 8 * f, 8, 2, 4, 8, 0.6));
@@ -1484,6 +1535,9 @@
     core_cycles(3000);
 
     for (int event_index = 0; event_index < 2; event_index++) begin
+      if (event_index == 1)
+        ramps_before_reset(far_flow);
+
       // Far end saves up credit, then spends it through the reset
       env::far_hold[far_flow] = 1;
       core_cycles(300);
@@ -1503,6 +1557,8 @@
         rst_core_n = 1'b1;
       end else begin
         pulse_reset(0, reference[event_index], offsets[event_index], 20 * env::lrx_ns + 0.37);
+        config_post(engine_address(1, ENGINE_CONTROL), 0, 32'h0, controls[1]);
+        config_post(engine_address(0, ENGINE_CONTROL), 0, 32'h0, controls[0]);
       end
       config_post(REG_RAMP_TICK, 0, 32'h0, id);
       while (!env::core_ready)
@@ -1516,6 +1572,13 @@
         if (!env::results.exists(lost) || !env::results[lost].dropped)
           report::fail("a request sampled in the core reset was answered");
         env::results.delete(lost);
+      end else begin
+        for (int e = 1; e >= 0; e--) begin
+          config_wait(controls[e], answer);
+          if ((answer.data & 32'h0000_1F07) != {29'h0, done_next(1'b1, 1'b0, 1'b0, 1'b0, 1'b1), 2'b00})
+            report::fail($sformatf("engine %0d reads ENGINE_CONTROL %h first after the core reset", e,
+                                   answer.data));
+        end
       end
 
       // Restart, where cells sent on the old credit die in Idle or Flush
@@ -1825,10 +1888,13 @@
     longint started;
     longint took;
     logic [31:0] data;
+    int period;
+    bit done;
 
     // Flow 14 runs a slow ramp on engine 0
     far_flow(14, 24, 128, 95, 110, 120, 64.0);
-    config_write(REG_RAMP_TICK, 32'd200);
+    period = MIN_RAMP_TICK;
+    config_write(REG_RAMP_TICK, 32'(period));
     post_write(engine_address(0, IN_TARGET), 32'h0);
     post_write(engine_address(0, IN_STEP), 32'h0);
     post_write(engine_address(0, OUT_TARGET), rate_word(74.0));
@@ -1839,21 +1905,21 @@
     env::registers.thresholds_moving[14] = 1;
     config_write(engine_address(0, ENGINE_CONTROL), 32'h0000_0E01);
     started = env::core_cycle;
-    config_expect(engine_address(0, ENGINE_CONTROL), 32'h0000_1F03, 32'h0000_0E01, "engine 0 after start");
+    config_expect(engine_address(0, ENGINE_CONTROL), 32'h0000_1F07, 32'h0000_0E01, "engine 0 after start");
 
     // Second engine on the same flow
     config_write_error(engine_address(1, ENGINE_CONTROL), 32'h0000_0E01, 0);
-    config_expect(engine_address(1, ENGINE_CONTROL), 32'h0000_0003, 32'h0000_0002,
+    config_expect(engine_address(1, ENGINE_CONTROL), 32'h0000_0007, 32'h0000_0002,
                   "engine 1 started on a flow that engine 0 owns");
 
     // Start of the busy engine on another flow
     config_write(engine_address(0, ENGINE_CONTROL), 32'h0000_0D01);
-    config_expect(engine_address(0, ENGINE_CONTROL), 32'h0000_1F03, 32'h0000_0E03,
+    config_expect(engine_address(0, ENGINE_CONTROL), 32'h0000_1F07, 32'h0000_0E03,
                   "engine 0 started again while busy");
 
     // Start on a flow whose egress is disabled
     config_write(engine_address(2, ENGINE_CONTROL), 32'h0000_0F01);
-    config_expect(engine_address(2, ENGINE_CONTROL), 32'h0000_0003, 32'h0000_0002,
+    config_expect(engine_address(2, ENGINE_CONTROL), 32'h0000_0007, 32'h0000_0002,
                   "engine 2 started on a disabled flow");
 
     // Writes to the flow under the ramp are refused
@@ -1863,24 +1929,38 @@
 
     // Clearing rejected leaves the ramp running
     config_write(engine_address(1, ENGINE_CONTROL), 32'h0);
-    config_expect(engine_address(1, ENGINE_CONTROL), 32'h0000_0003, 32'h0, "engine 1 after clear");
+    config_expect(engine_address(1, ENGINE_CONTROL), 32'h0000_0007, 32'h0, "engine 1 after clear");
     config_write(engine_address(0, ENGINE_CONTROL), 32'h0);
-    config_expect(engine_address(0, ENGINE_CONTROL), 32'h0000_1F03, 32'h0000_0E01, "engine 0 after clear");
+    config_expect(engine_address(0, ENGINE_CONTROL), 32'h0000_1F07, 32'h0000_0E01, "engine 0 after clear");
     config_write(engine_address(2, ENGINE_CONTROL), 32'h0);
 
-    // Ten steps of 200 cycles
+    // Ten steps
     data = 32'h1;
     while (data[0]) begin
       core_cycles(50);
       config_read(engine_address(0, ENGINE_CONTROL), data);
-      if (env::core_cycle - started > 6000) begin
+      if (env::core_cycle - started > 20 * period) begin
         report::fail("engine 0 did not finish a ten-step ramp");
         break;
       end
     end
     took = env::core_cycle - started;
-    if (took < 9 * 200 || took > 11 * 200 + 300)
-      report::fail($sformatf("ten ticks of 200 cycles took %0d cycles", took));
+    if (took < 9 * period || took > 11 * period + 300)
+      report::fail($sformatf("ten ticks of %0d cycles took %0d cycles", period, took));
+
+    // After the fall, a rejected start and a write with bit 2 clear leave done
+    done = done_next(1'b0, 1'b1, 1'b0, 1'b0, 1'b0);
+    config_expect(engine_address(0, ENGINE_CONTROL), 32'h0000_1F07, {19'h0, 5'd14, 5'h0, done, 2'b00},
+                  "engine 0 after its ramp");
+    config_write(engine_address(0, ENGINE_CONTROL), 32'h0000_0F01);
+    expect_control(0, 0, 1, done, "engine 0 started on a disabled flow after its ramp");
+    config_write(engine_address(0, ENGINE_CONTROL), 32'h0);
+    expect_control(0, 0, 0, done, "engine 0 after rejected was cleared");
+
+    // Bit 2 of a rejected start still clears done
+    done = done_next(done, 1'b0, 1'b0, 1'b1, 1'b0);
+    config_write(engine_address(0, ENGINE_CONTROL), 32'h0000_0F05);
+    expect_control(0, 0, 1, done, "engine 0 started with bit 2 set on a disabled flow");
     config_expect(engine_address(0, OUT_RATE_NOW), 32'hFFFF_FFFF, rate_word(74.0), "OUT_RATE_NOW");
     config_expect(flow_address(14, THRESHOLDS), 32'h00FF_FFFF, 32'h007E_6E64, "THRESHOLDS after ramp");
     env::registers.flow_busy[14] = 0;
@@ -1889,7 +1969,8 @@
     flow_table[14].low = 100;
     flow_table[14].high = 126;
 
-    // RAMP_TICK below 64 acts as 64
+    // RAMP_TICK below the floor acts as the floor
+    period = tick_period(1);
     config_write(REG_RAMP_TICK, 32'd1);
     config_expect(REG_RAMP_TICK, 32'hFFFF, 32'd1, "RAMP_TICK");
     post_write(engine_address(0, OUT_TARGET), rate_word(64.0));
@@ -1897,16 +1978,27 @@
     env::registers.flow_busy[14] = 1;
     config_write(engine_address(0, ENGINE_CONTROL), 32'h0000_0E01);
     started = env::core_cycle;
+
+    // A start rejected during the ramp, cleared only after the fall
+    config_write(engine_address(0, ENGINE_CONTROL), 32'h0000_0E01);
+    expect_control(0, 1, 1, done_next(done, 1'b0, 1'b1, 1'b0, 1'b0), "engine 0 started again while busy");
     data = 32'h1;
     while (data[0]) begin
       core_cycles(16);
       config_read(engine_address(0, ENGINE_CONTROL), data);
-      if (env::core_cycle - started > 4000)
+      if (env::core_cycle - started > 20 * period)
         break;
     end
     took = env::core_cycle - started;
-    if (took < 9 * MIN_RAMP_TICK || took > 11 * MIN_RAMP_TICK + 300)
+    if (took < 9 * period || took > 11 * period + 300)
       report::fail($sformatf("ten ticks with RAMP_TICK 1 took %0d cycles", took));
+    done = done_next(1'b0, 1'b1, 1'b0, 1'b0, 1'b0);
+    expect_control(0, 0, 1, done, "engine 0 after a ramp in which a start was rejected");
+    config_write(engine_address(0, ENGINE_CONTROL), 32'h0);
+    expect_control(0, 0, 0, done, "engine 0 after rejected was cleared");
+    done = done_next(done, 1'b0, 1'b0, 1'b1, 1'b0);
+    config_write(engine_address(0, ENGINE_CONTROL), 32'h4);
+    expect_control(0, 0, 0, done, "engine 0 after a write of done");
     env::registers.flow_busy[14] = 0;
     config_write(flow_address(14, OUT_RATE), rate_word(64.0));
     config_write(REG_RAMP_TICK, 32'd1024);
@@ -2008,18 +2100,24 @@
 
   // Lowering high waits for a cell played out without owing credit, and
   // THRESHOLDS shows the old high until then. Flow 9 plays a cell every 16
-  // rounds, so the wait is long enough to be seen.
+  // rounds, so the wait is long enough to be seen. Once the new high shows,
+  // busy falls at the next tick. The ramp takes up to a tick to its step,
+  // 16 rounds to the cell and a tick to the fall, and is given twice that.
   task automatic check_lowering();
     int low;
     int start_level;
     int high;
     int waits;
+    int rounds;
+    int words;
+    longint word_seen;
+    longint lowered;
     logic [31:0] data;
     far_flow(9, 100, 16, 0, 4, 8, 2.0);
     far_send_cells(9, 6, 0);
     core_cycles(2 * ROUND_CYCLES);
     ramp_flow[0] = 9;
-    config_write(REG_RAMP_TICK, 32'd64);
+    config_write(REG_RAMP_TICK, 32'(MIN_RAMP_TICK));
     post_write(engine_address(0, IN_TARGET), 32'h0);
     post_write(engine_address(0, IN_STEP), 32'h0);
     post_write(engine_address(0, OUT_TARGET), rate_word(2.0));
@@ -2027,18 +2125,35 @@
     post_write(engine_address(0, THRESHOLD_TARGET), {8'h0, 8'd7, 8'h0, 8'd0});
     start_engine(0);
     config_sync();
+    words = env::egress_order.count[1][9];
+    word_seen = -1;
+    lowered = -1;
     waits = 0;
+    rounds = 2 * (2 * MIN_RAMP_TICK / ROUND_CYCLES + 16);
     data = 32'h1;
-    while (data[0] && waits < 40) begin
+    while (data[0] && waits < rounds) begin
       core_cycles(ROUND_CYCLES);
       config_read(engine_address(0, ENGINE_CONTROL), data);
       read_thresholds(9, low, start_level, high);
-      if (data[0] && high != 8)
-        report::fail($sformatf("flow 9 shows high %0d while its lowering to 7 waits", high));
+      if (word_seen < 0 && env::egress_order.count[1][9] != words)
+        word_seen = env::core_cycle;
+      if (lowered < 0 && high == 7)
+        lowered = env::core_cycle;
+      if ((lowered < 0 && high != 8) || (lowered >= 0 && high != 7))
+        report::fail($sformatf("flow 9 shows high %0d while it is lowered from 8 to 7", high));
       waits++;
     end
     if (data[0] || high != 7)
       report::fail($sformatf("flow 9 high %0d, engine busy %0d after the lowering", high, data[0]));
+
+    // The cell reaches ltx a few cycles after its serve, and each poll
+    // takes about two rounds
+    if (word_seen < 0 || lowered < word_seen - 3 * ROUND_CYCLES)
+      report::fail($sformatf("flow 9 showed high 7 at cycle %0d, before its next word at %0d", lowered,
+                             word_seen));
+    if (env::core_cycle - lowered > MIN_RAMP_TICK + 3 * ROUND_CYCLES)
+      report::fail($sformatf("engine 0 idle %0d cycles after flow 9 showed high 7",
+                             env::core_cycle - lowered));
     report::note($sformatf("lowering of high waited %0d rounds", waits));
     env::registers.flow_busy[9] = 0;
     env::registers.thresholds_moving[9] = 0;
@@ -2165,7 +2280,7 @@
     logic [31:0] data;
     engine = env::engines - 1;
     ramp_flow[engine] = 8;
-    config_write(REG_RAMP_TICK, 32'd64);
+    config_write(REG_RAMP_TICK, 32'(MIN_RAMP_TICK));
     post_write(engine_address(engine, IN_TARGET), 32'h0);
     post_write(engine_address(engine, IN_STEP), 32'h0);
     post_write(engine_address(engine, OUT_TARGET), 32'h0);
@@ -2173,7 +2288,7 @@
     post_write(engine_address(engine, THRESHOLD_TARGET), {8'h0, 8'd7, 8'h0, 8'd0});
     start_engine(engine);
     config_sync();
-    core_cycles(8 * 64);
+    core_cycles(8 * MIN_RAMP_TICK);
     read_thresholds(8, low, start_level, high);
     config_read(engine_address(engine, ENGINE_CONTROL), data);
     if (high != 4 || !data[0])
@@ -2277,7 +2392,7 @@
     int engines;
     int owner;
     engines = env::engines;
-    config_write(REG_RAMP_TICK, 32'd64);
+    config_write(REG_RAMP_TICK, 32'(MIN_RAMP_TICK));
     set_drain(992);
     for (int pass = 0; pass < 2; pass++) begin
       setups.delete();
@@ -2330,7 +2445,7 @@
           config_write(engine_address(e, ENGINE_CONTROL), 32'h0);
         end
       end
-      run_ramps(engines, 64, no_source, no_source, started);
+      run_ramps(engines, MIN_RAMP_TICK, no_source, no_source, started);
       for (int e = 0; e < engines; e++) begin
         post_write(flow_address(sweep_flow(pass, e), FLOW_CONTROL), 32'h0);
         flow_used[sweep_flow(pass, e)] = 0;
@@ -2341,7 +2456,7 @@
     set_drain(480);
   endtask
 
-  // The configuration test runs in three parts, each in a process of its
+  // The configuration test runs in four parts, each in a process of its
   // own (see the test selection at the end)
   task automatic test_config_registers();
     check_reset_values();
@@ -2479,6 +2594,312 @@
   endtask
 
   // -------------------------------------------------------------
+  // Tick floor and the done bit
+  // -------------------------------------------------------------
+
+  localparam int FLOOR_STEPS  = 12;
+  localparam int PROBE_NONE   = 0;
+  localparam int PROBE_START  = 1;
+  localparam int PROBE_CLEAR  = 2;
+  localparam int SWEEP_MARGIN = 8;
+
+  int    tick_flow;
+  rate_t tick_rate;
+  int    fall_period;
+  int    fall_phase;
+
+  task automatic expect_control(int engine, bit busy, bit rejected, bit done, string what);
+    config_expect(engine_address(engine, ENGINE_CONTROL), 32'h0000_0007, {29'h0, done, rejected, busy},
+                  what);
+  endtask
+
+  // Engine 0 moves the egress rate of tick_flow by one LSB a step and
+  // leaves the ingress rate and the thresholds where they are
+  task automatic program_lsb_ramp(rate_t target);
+    ramp_flow[0] = tick_flow;
+    post_write(engine_address(0, IN_TARGET), 32'h0);
+    post_write(engine_address(0, IN_STEP), 32'h0);
+    post_write(engine_address(0, OUT_TARGET), target);
+    post_write(engine_address(0, OUT_STEP), 32'h1);
+    post_write(engine_address(0, THRESHOLD_TARGET),
+               {8'h0, 8'(flow_table[tick_flow].high), 8'h0, 8'(flow_table[tick_flow].low)});
+    config_sync();
+  endtask
+
+  task automatic wait_engine_idle(int limit);
+    longint start;
+    logic [31:0] data;
+    start = env::core_cycle;
+    data = 32'h1;
+    while (data[0]) begin
+      core_cycles(ROUND_CYCLES);
+      config_read(engine_address(0, ENGINE_CONTROL), data);
+      if (env::core_cycle - start > limit) begin
+        report::fail($sformatf("engine 0 still busy %0d cycles into a ramp", limit));
+        break;
+      end
+    end
+    env::registers.flow_busy[tick_flow] = 0;
+    env::registers.thresholds_moving[tick_flow] = 0;
+  endtask
+
+  // A ramp of FLOOR_STEPS steps, read back to back with three requests in
+  // flight. Every sixteenth read is of ENGINE_CONTROL and the others are of
+  // OUT_RATE_NOW. The answer cycle of every rate read bounds the steps
+  // before and after it, and every whole number of cycles that fits all
+  // the bounds is a possible tick period. The first step is left out,
+  // because a tick that comes before the engine has taken its rates is
+  // kept until it has.
+  task automatic check_tick_period(int ramp_tick, bit up);
+    longint times[$];
+    int     steps[$];
+    int     ids[$];
+    bit     control[$];
+    longint low_bound[FLOOR_STEPS + 1];
+    longint high_bound[FLOOR_STEPS + 1];
+    int     fits[$];
+    int     expected;
+    int     reads;
+    int     busy_reads;
+    int     step;
+    int     id;
+    longint start;
+    longint latest;
+    longint earliest;
+    rate_t  target;
+    config_t answer;
+
+    expected = tick_period(ramp_tick);
+    config_write(REG_RAMP_TICK, 32'(ramp_tick));
+    config_expect(REG_RAMP_TICK, 32'hFFFF, 32'(ramp_tick), "RAMP_TICK");
+    target = up ? tick_rate + FLOOR_STEPS : tick_rate - FLOOR_STEPS;
+    program_lsb_ramp(target);
+    start_engine(0);
+    config_sync();
+    expect_control(0, 1, 0, done_next(1'b1, 1'b0, 1'b1, 1'b0, 1'b0), "engine 0 after its start");
+    core_cycles(ROUND_CYCLES);
+
+    // Reads until a read after the last step
+    start = env::core_cycle;
+    reads = 0;
+    busy_reads = 0;
+    step = 0;
+    while (step < FLOOR_STEPS || ids.size() > 0) begin
+      while (step < FLOOR_STEPS && ids.size() < 4) begin
+        control.push_back(reads % 16 == 15);
+        config_post(engine_address(0, control[$] ? ENGINE_CONTROL : OUT_RATE_NOW), 0, 32'h0, id);
+        ids.push_back(id);
+        reads++;
+      end
+      while (!env::results.exists(ids[0]))
+        @(posedge clk_core);
+      answer = env::results[ids[0]].answer;
+      if (control[0]) begin
+        if (answer.data[0]) begin
+          busy_reads++;
+          if (answer.data[2] != done_next(1'b1, 1'b0, 1'b1, 1'b0, 1'b0))
+            report::fail($sformatf("engine 0 reads done %0d after step %0d of %0d", answer.data[2],
+                                   step, FLOOR_STEPS));
+        end
+      end else begin
+        step = up ? int'(answer.data - tick_rate) : int'(tick_rate - answer.data);
+        if (step < 0 || step > FLOOR_STEPS || (steps.size() > 0 && step < steps[$]))
+          report::fail($sformatf("OUT_RATE_NOW %h in a ramp of %0d steps from %h", answer.data,
+                                 FLOOR_STEPS, tick_rate));
+        times.push_back(env::results[ids[0]].cycle);
+        steps.push_back(step);
+      end
+      env::results.delete(ids[0]);
+      void'(ids.pop_front());
+      void'(control.pop_front());
+      if (env::core_cycle - start > (FLOOR_STEPS + 4) * expected + 2000) begin
+        report::fail($sformatf("ramp of %0d steps with RAMP_TICK %0d did not end", FLOOR_STEPS,
+                               ramp_tick));
+        break;
+      end
+    end
+    wait_engine_idle(4 * expected);
+    expect_control(0, 0, 0, done_next(1'b0, 1'b1, 1'b0, 1'b0, 1'b0), "engine 0 after its ramp");
+    if (busy_reads == 0)
+      report::fail("no ENGINE_CONTROL read while engine 0 ramped");
+    tick_rate = target;
+
+    // Bounds of the steps from the second
+    for (int k = 2; k <= FLOOR_STEPS; k++) begin
+      low_bound[k] = -1;
+      high_bound[k] = -1;
+      foreach (times[i]) begin
+        if (steps[i] < k)
+          low_bound[k] = times[i];
+        else if (high_bound[k] < 0)
+          high_bound[k] = times[i];
+      end
+      if (low_bound[k] < 0 || high_bound[k] < 0)
+        report::fail($sformatf("RAMP_TICK %0d: no read on one side of step %0d", ramp_tick, k));
+    end
+    for (int period = 1; period <= 4 * expected; period++) begin
+      latest = low_bound[2];
+      earliest = high_bound[2];
+      for (int k = 3; k <= FLOOR_STEPS; k++) begin
+        if (low_bound[k] - (k - 2) * period > latest)
+          latest = low_bound[k] - (k - 2) * period;
+        if (high_bound[k] - (k - 2) * period < earliest)
+          earliest = high_bound[k] - (k - 2) * period;
+      end
+      if (latest < earliest)
+        fits.push_back(period);
+    end
+    if (fits.size() == 0)
+      report::fail($sformatf("RAMP_TICK %0d: no tick period fits the steps", ramp_tick));
+    else if (fits.size() != 1 || fits[0] != expected)
+      report::fail($sformatf("RAMP_TICK %0d: tick periods %0d to %0d fit the steps, expected %0d",
+                             ramp_tick, fits[0], fits[$], expected));
+    else
+      report::note($sformatf("RAMP_TICK %0d: tick period %0d cycles, from %0d reads", ramp_tick,
+                             fits[0], times.size()));
+  endtask
+
+  task automatic check_tick_floor();
+    int values[6] = '{0, 63, 64, 255, 256, 257};
+    foreach (values[i])
+      check_tick_period(values[i], i % 2 == 0);
+  endtask
+
+  // One pass of a one-step ramp that starts at fall_phase of the tick
+  // period. The period is a whole number of rounds, so busy falls the same
+  // number of cycles after every start. The probe, a start or a clearing
+  // write, is sent offset cycles after the start, and ENGINE_CONTROL is
+  // read after the fall. Without a probe, reads one at a time bound the
+  // fall instead.
+  task automatic fall_pass(int probe, int offset, output logic [31:0] data, output int last_busy,
+                           output int first_idle);
+    longint start;
+    int sent;
+    int id;
+    config_t answer;
+
+    tick_rate = tick_rate ^ 32'h1;
+    program_lsb_ramp(tick_rate);
+    do
+      @(negedge clk_core);
+    while (env::core_cycle % fall_period != fall_phase);
+    start = env::core_cycle;
+    start_engine(0);
+    last_busy = -1;
+    first_idle = -1;
+
+    if (probe == PROBE_NONE) begin
+      core_cycles(2 * ROUND_CYCLES);
+      while (first_idle < 0 && env::core_cycle - start < 3 * fall_period) begin
+        @(negedge clk_core);
+        sent = int'(env::core_cycle - start);
+        config_post(engine_address(0, ENGINE_CONTROL), 0, 32'h0, id);
+        config_wait(id, answer);
+        if (answer.data[0])
+          last_busy = sent;
+        else if (last_busy >= 0)
+          first_idle = sent;
+      end
+      config_sync();
+      wait_engine_idle(3 * fall_period);
+      config_read(engine_address(0, ENGINE_CONTROL), data);
+      return;
+    end
+
+    while (env::core_cycle < start + offset)
+      @(negedge clk_core);
+    if (probe == PROBE_START)
+      config_post(engine_address(0, ENGINE_CONTROL), 1, {19'h0, 5'(tick_flow), 7'h0, 1'b1}, id);
+    else
+      config_post(engine_address(0, ENGINE_CONTROL), 1, 32'h4, id);
+    config_wait(id, answer);
+    config_sync();
+    core_cycles(2 * ROUND_CYCLES);
+    config_read(engine_address(0, ENGINE_CONTROL), data);
+    wait_engine_idle(3 * fall_period);
+  endtask
+
+  // A start sent in the cycle in which busy falls still sees busy and is
+  // rejected, so the last offset at which a start is rejected is the cycle
+  // of the fall. Clearing writes one cycle before it, in it and after it
+  // must then leave done as the rules give it.
+  task automatic check_done_meets_fall();
+    logic [31:0] data;
+    int last_busy;
+    int first_idle;
+    int low;
+    int high;
+    int middle;
+    int fall;
+    bit done;
+    string where[3] = '{"before", "in", "after"};
+
+    fall_period = tick_period(MIN_RAMP_TICK);
+    config_write(REG_RAMP_TICK, 32'(MIN_RAMP_TICK));
+    fall_phase = int'((env::core_cycle + 2 * ROUND_CYCLES) % fall_period);
+
+    // Fall bounded by reads
+    fall_pass(PROBE_NONE, 0, data, last_busy, first_idle);
+    if (last_busy < 0 || first_idle < 0) begin
+      report::fail("engine 0 did not end a one-step ramp");
+      return;
+    end
+    if (data[2:0] != {done_next(1'b0, 1'b1, 1'b0, 1'b0, 1'b0), 2'b00})
+      report::fail($sformatf("engine 0 reads ENGINE_CONTROL %h after a one-step ramp", data));
+
+    // Starts around the fall
+    low = last_busy - SWEEP_MARGIN;
+    high = first_idle + SWEEP_MARGIN;
+    fall_pass(PROBE_START, low, data, last_busy, first_idle);
+    if (!data[1])
+      report::fail($sformatf("start %0d cycles after a ramp's start, before its fall, was accepted", low));
+    fall_pass(PROBE_START, high, data, last_busy, first_idle);
+    if (data[1])
+      report::fail($sformatf("start %0d cycles after a ramp's start, after its fall, was rejected", high));
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      fall_pass(PROBE_START, middle, data, last_busy, first_idle);
+      if (data[1]) begin
+        low = middle;
+        if (data[2:0] != {done_next(1'b0, 1'b1, 1'b0, 1'b0, 1'b0), 2'b10})
+          report::fail($sformatf("engine 0 reads ENGINE_CONTROL %h after a start at the fall was rejected",
+                                 data));
+      end else begin
+        high = middle;
+        if (data[2:0] != {done_next(1'b1, 1'b0, 1'b1, 1'b0, 1'b0), 2'b01})
+          report::fail($sformatf("engine 0 reads ENGINE_CONTROL %h after a start past the fall",
+                                 data));
+      end
+    end
+    fall = low;
+    report::note($sformatf("busy falls %0d cycles after the start of a one-step ramp, as writes see it",
+                           fall));
+
+    // Clearing writes before, in and after the cycle of the fall
+    for (int i = 0; i < 3; i++) begin
+      fall_pass(PROBE_CLEAR, fall - 1 + i, data, last_busy, first_idle);
+      case (i)
+        0: done = done_next(done_next(1'b0, 1'b0, 1'b0, 1'b1, 1'b0), 1'b1, 1'b0, 1'b0, 1'b0);
+        1: done = done_next(1'b0, 1'b1, 1'b0, 1'b1, 1'b0);
+        default: done = done_next(done_next(1'b0, 1'b1, 1'b0, 1'b0, 1'b0), 1'b0, 1'b0, 1'b1, 1'b0);
+      endcase
+      if (data[2:0] != {done, 2'b00})
+        report::fail($sformatf("engine 0 reads ENGINE_CONTROL %h after a clearing write %s the cycle of the fall, expected done %0d",
+                               data, where[i], done));
+    end
+  endtask
+
+  task automatic test_config_ticks();
+    set_drain(480);
+    tick_flow = 6;
+    far_flow(tick_flow, 0, 16, 2, 4, 8, 64.0);
+    tick_rate = rate_word(64.0);
+    check_tick_floor();
+    check_done_meets_fall();
+    config_write(REG_RAMP_TICK, 32'd1024);
+  endtask
+
+  // -------------------------------------------------------------
   // Fill correction against a far end off by 200 ppm
   // -------------------------------------------------------------
 
@@ -2830,7 +3251,7 @@
   // =============================================================
 
   // Each test runs in a process of its own, and the configuration test in
-  // three chained ones. Verilator inlines every task into the process that
+  // four chained ones. Verilator inlines every task into the process that
   // calls it, and one process holding every test takes minutes to compile.
   bit bench_ready = 0;
   int config_part = 0;
@@ -2893,6 +3314,12 @@
   initial begin
     wait (config_part == 2);
     test_config_limits();
+    config_part = 3;
+  end
+
+  initial begin
+    wait (config_part == 3);
+    test_config_ticks();
     end_test();
   end
 
--- a/tb/fabric_model.sv
+++ b/tb/fabric_model.sv
@@ -43,6 +43,7 @@
     config_t answer;
     pending_t head;
     header_t header;
+    string problem;
     header = cell_header(fabric_cell);
     answer = config_t'(cell_payload(fabric_cell));
     env::answers_seen++;
@@ -80,6 +81,8 @@
       if (head.request.write && answer.data != 0)
         report::fail($sformatf("answer to write %h carries data %h", answer.address, answer.data));
     end
+    if (!env::registers.engine_answer(head.request, answer, problem))
+      report::fail(problem);
     env::results[head.id] = '{done: 1, dropped: 0, answer: answer, cycle: env::core_cycle};
   endfunction
 
