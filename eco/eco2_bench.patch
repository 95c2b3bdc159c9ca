--- a/model/dubline_model.sv
+++ b/model/dubline_model.sv
@@ -446,6 +446,16 @@
     return done;
   endfunction
 
+  // hold after one core cycle. Every write to ENGINE_CONTROL sets it to
+  // bit 3, whatever becomes of a start in the same write.
+  function automatic bit hold_next(bit hold, bit control_write, bit written, bit core_reset);
+    if (core_reset)
+      return 1'b0;
+    if (control_write)
+      return written;
+    return hold;
+  endfunction
+
   // done of one engine, followed through the answers to its ENGINE_CONTROL
   // requests in the order in which the block handles them. A busy read
   // shows done 0, and the idle read after it shows what the fall left. A
@@ -527,6 +537,7 @@
     int high;
     int low_target;
     int high_target;
+    bit held;
 
     static function rate_t toward(rate_t now, rate_t target, rate_t step);
       if (now < target)
@@ -563,7 +574,10 @@
       return (distance % step) == 0;
     endfunction
 
+    // A held engine drops the tick
     function void tick();
+      if (held)
+        return;
       in_rate = toward(in_rate, in_target, in_step);
       out_rate = toward(out_rate, out_target, out_step);
       low = cell_toward(low, low_target);
@@ -600,6 +614,7 @@
     bit flow_busy[FLOWS];
     bit flow_owner_known[FLOWS];
     bit thresholds_moving[FLOWS];
+    bit hold[16];
     engine_completion completion[16];
 
     function new(int engines = 8);
@@ -619,6 +634,7 @@
         if (completion[e] == null)
           completion[e] = new;
         completion[e].reset();
+        hold[e] = hold_next(1'b1, 1'b0, 1'b0, 1'b1);
       end
     endfunction
 
@@ -682,7 +698,7 @@
       end
       if (is_engine(address, index, offset)) begin
         case (offset)
-          ENGINE_CONTROL:   return 32'h0000_1F07;
+          ENGINE_CONTROL:   return 32'h0000_1F0F;
           THRESHOLD_TARGET: return 32'h00FF_00FF;
           default:          return 32'hFFFF_FFFF;
         endcase
@@ -752,6 +768,12 @@
         expected.data = stored(request.address) & read_mask(request.address);
         if (volatile_read(request.address))
           data_mask = 32'h0;
+
+        // hold follows the writes alone, so it is known in every read
+        if (engine_register && engine_offset == ENGINE_CONTROL) begin
+          expected.data[3] = hold[engine];
+          data_mask = 32'h0000_0008;
+        end
         return expected;
       end
 
@@ -772,6 +794,8 @@
           end
           if (!expected.error && !(engine_register && engine_offset == ENGINE_CONTROL))
             value[request.address] = request.data;
+          if (engine_register && engine_offset == ENGINE_CONTROL)
+            hold[engine] = hold_next(hold[engine], 1'b1, request.data[3], 1'b0);
           if (flow_register && flow_offset == FLOW_CONTROL) begin
             if (!request.data[1])
               thresholds_moving[flow] = 1'b0;
--- a/tb/dubline_hao_tb.sv
+++ b/tb/dubline_hao_tb.sv
@@ -2481,7 +2481,7 @@
     set_drain(480);
   endtask
 
-  // The configuration test runs in four parts, each in a process of its
+  // The configuration test runs in five parts, each in a process of its
   // own (see the test selection at the end)
   task automatic test_config_registers();
     check_reset_values();
@@ -3271,12 +3271,848 @@
     settle_and_check(1);
   endtask
 
+  // -------------------------------------------------------------
+  // Ramp hold
+  // -------------------------------------------------------------
+
+  // Engine 0 ramps flow 24, which plays a cell every 32 rounds, engine 1
+  // ramps flow 25 beside it, engine 2 takes the sweep on flow 26 and engine
+  // 3 the starts with bit 3 on flow 27. Flows 8 to 23 hold ingress cells
+  // for the answer bursts. Only flow 24 receives cells.
+  localparam int LOWERING_FLOW = 24;
+  localparam int SIDE_FLOW     = 25;
+  localparam int SWEEP_FLOW    = 26;
+  localparam int START_FLOW    = 27;
+  localparam int BURST_FIRST   = 8;
+  localparam int BURST_LAST    = 23;
+  localparam int SWEEP_FIRST   = -80;
+  localparam int SWEEP_LAST    = 32;
+  localparam int READ_PHASE    = 112;
+  localparam int RELEASE_PHASE = 176;
+  localparam int PHASE_MARGIN  = 24;
+  localparam int MID_STEPS     = 6;
+  localparam int SIDE_STEPS    = 12;
+  localparam int HELD_TICKS    = 6;
+  localparam int START_STEPS   = 3;
+
+  int          hold_phase;
+  int          hold_boundary;
+  int          sweep_steps;
+  rate_t       active_in[FLOWS];
+  rate_t       active_out[FLOWS];
+  longint      stream_cycles[$];
+  logic [31:0] stream_values[$];
+
+  // Waits, at a falling edge, for the cycle offset cycles after the phase
+  // at which a step shows in the answers. A request posted then reaches
+  // the block a fixed number of cycles later.
+  task automatic wait_tick_offset(int offset);
+    int phase;
+    phase = (hold_phase + offset + 4 * MIN_RAMP_TICK) % MIN_RAMP_TICK;
+    do
+      @(negedge clk_core);
+    while (int'(env::core_cycle % MIN_RAMP_TICK) != phase);
+  endtask
+
+  task automatic control_write_at(int engine, logic [31:0] data, int offset);
+    wait_tick_offset(offset);
+    config_write(engine_address(engine, ENGINE_CONTROL), data);
+  endtask
+
+  task automatic expect_engine(int engine, bit busy, bit rejected, bit done, bit hold, string what);
+    config_expect(engine_address(engine, ENGINE_CONTROL), 32'h0000_1F0F,
+                  {19'h0, 5'(ramp_flow[engine]), 4'h0, hold, done, rejected, busy}, what);
+  endtask
+
+  // Reads one register back to back, three requests in flight, until the
+  // cycle given, and keeps the cycle and data of each answer
+  task automatic read_stream(logic [15:0] address, longint end_cycle);
+    int ids[$];
+    int id;
+    stream_cycles.delete();
+    stream_values.delete();
+    while (env::core_cycle < end_cycle || ids.size() > 0) begin
+      while (env::core_cycle < end_cycle && ids.size() < 3) begin
+        config_post(address, 0, 32'h0, id);
+        ids.push_back(id);
+      end
+      while (!env::results.exists(ids[0]))
+        @(posedge clk_core);
+      stream_cycles.push_back(env::results[ids[0]].cycle);
+      stream_values.push_back(env::results[ids[0]].answer.data);
+      env::results.delete(ids[0]);
+      void'(ids.pop_front());
+    end
+  endtask
+
+  // Ramp of one LSB a step on both rates, so that the ingress rate counts
+  // the steps, with low moving by low_move cells and high by high_move
+  task automatic lsb_ramp(int engine, int flow, int steps, int low_move, int high_move);
+    program_ramp(engine, flow, active_in[flow], active_out[flow], active_in[flow] + rate_t'(steps),
+                 active_out[flow] - rate_t'(steps), flow_table[flow].low, flow_table[flow].high,
+                 flow_table[flow].low + low_move, flow_table[flow].high + high_move, steps);
+    config_sync();
+  endtask
+
+  // Steps an engine has taken, from its ingress rate. The egress rate and,
+  // if asked, the thresholds must show the same number of whole steps.
+  task automatic read_steps(int engine, bit thresholds, output int steps);
+    logic [31:0] in_now;
+    logic [31:0] out_now;
+    int low;
+    int start_level;
+    int high;
+    ramp_model expected;
+    config_read(engine_address(engine, IN_RATE_NOW), in_now);
+    config_read(engine_address(engine, OUT_RATE_NOW), out_now);
+    steps = int'(in_now - ramp_start_in[engine]);
+    if (steps < 0 || steps > 1000) begin
+      report::fail($sformatf("engine %0d ingress rate %h is not a step of its ramp from %h", engine,
+                             in_now, ramp_start_in[engine]));
+      return;
+    end
+    expected = new ramps[engine];
+    expected.held = 1'b0;
+    for (int s = 0; s < steps; s++)
+      expected.tick();
+    if (in_now != expected.in_rate || out_now != expected.out_rate)
+      report::fail($sformatf("engine %0d rates %h and %h are not %0d whole steps from %h and %h", engine,
+                             in_now, out_now, steps, ramp_start_in[engine], ramp_start_out[engine]));
+    if (thresholds) begin
+      read_thresholds(ramp_flow[engine], low, start_level, high);
+      if (low != expected.low || high != expected.high)
+        report::fail($sformatf("engine %0d: flow %0d low %0d high %0d after %0d steps, expected %0d and %0d",
+                               engine, ramp_flow[engine], low, high, steps, expected.low, expected.high));
+    end
+  endtask
+
+  // Waits until the engine is idle and returns the cycle of the read that
+  // saw it so
+  task automatic wait_idle(int engine, int limit, output longint finished);
+    longint start;
+    logic [31:0] data;
+    start = env::core_cycle;
+    data = 32'h1;
+    while (data[0]) begin
+      config_read(engine_address(engine, ENGINE_CONTROL), data);
+      if (env::core_cycle - start > limit) begin
+        report::fail($sformatf("engine %0d still busy %0d cycles on", engine, limit));
+        break;
+      end
+      if (data[0])
+        core_cycles(16);
+    end
+    finished = env::core_cycle;
+  endtask
+
+  // The ramp's flow is free again, at the end state of the ramp
+  task automatic ramp_over(int engine);
+    int flow;
+    ramp_model final_state;
+    flow = ramp_flow[engine];
+    final_state = new ramps[engine];
+    final_state.held = 1'b0;
+    for (int s = 0; s < 100000 && !final_state.done(); s++)
+      final_state.tick();
+    config_expect(engine_address(engine, IN_RATE_NOW), 32'hFFFF_FFFF, final_state.in_rate,
+                  $sformatf("engine %0d IN_RATE_NOW after its ramp", engine));
+    config_expect(engine_address(engine, OUT_RATE_NOW), 32'hFFFF_FFFF, final_state.out_rate,
+                  $sformatf("engine %0d OUT_RATE_NOW after its ramp", engine));
+    flow_table[flow].low = final_state.low;
+    flow_table[flow].high = final_state.high;
+    active_in[flow] = final_state.in_rate;
+    active_out[flow] = final_state.out_rate;
+    env::registers.flow_busy[flow] = 0;
+    env::registers.thresholds_moving[flow] = 0;
+    env::registers.value[flow_address(flow, THRESHOLDS)] =
+      {8'h0, 8'(final_state.high), 8'(flow_table[flow].start_level), 8'(final_state.low)};
+    config_expect(flow_address(flow, THRESHOLDS), 32'h00FF_FFFF,
+                  env::registers.value[flow_address(flow, THRESHOLDS)],
+                  $sformatf("flow %0d THRESHOLDS after the ramp of engine %0d", flow, engine));
+  endtask
+
+  task automatic hold_setup();
+    flow_setup_t setups[$];
+    flow_setup_t setup;
+    for (int f = 0; f < FLOWS; f++) begin
+      if (flow_used[f])
+        post_write(flow_address(f, FLOW_CONTROL), 32'h0);
+      flow_used[f] = 0;
+      env::source_flow_on[f] = 0;
+    end
+    config_sync();
+    set_drain(480);
+    config_write(REG_RAMP_TICK, 32'(MIN_RAMP_TICK));
+
+    setup = line_flow(LOWERING_FLOW, 0, 16, 0, 4, 12, 0.0);
+    setup.out_bytes = 1.0;
+    setup.in_cells = 0.0;
+    setups.push_back(setup);
+    setup = line_flow(SIDE_FLOW, 16, 32, 0, 16, 16, 0.0);
+    setup.out_bytes = 4.0;
+    setup.in_cells = 0.5;
+    setups.push_back(setup);
+    setup = line_flow(SWEEP_FLOW, 48, 200, 0, 200, 200, 0.0);
+    setup.out_bytes = 8.0;
+    setup.in_cells = 0.25;
+    setups.push_back(setup);
+    setup = line_flow(START_FLOW, 248, 8, 0, 4, 8, 0.0);
+    setup.out_bytes = 2.0;
+    setup.in_cells = 0.125;
+    setups.push_back(setup);
+    foreach (setups[i]) begin
+      setups[i].ingress = 0;
+      setups[i].far = 1;
+      active_in[setups[i].flow] = rate_word(setups[i].in_cells);
+      active_out[setups[i].flow] = rate_word(setups[i].out_bytes);
+    end
+    for (int f = BURST_FIRST; f <= BURST_LAST; f++) begin
+      setup = line_flow(f, 0, 0, 0, 0, 0, 0.0);
+      setup.in_cells = 4.0;
+      setup.egress = 0;
+      setup.far = 1;
+      setups.push_back(setup);
+    end
+    setup_flows(setups);
+    for (int f = BURST_FIRST; f <= BURST_LAST; f++)
+      env::ingress_order.announce_resume(0, f, env::source_cells(f));
+  endtask
+
+  // Two ingress cells wait on each burst flow, with no fabric credit
+  task automatic fill_burst_flows();
+    for (int f = BURST_FIRST; f <= BURST_LAST; f++) begin
+      env::source_credit[f] = 2 * CELL_BYTES;
+      env::source_rate[f] = 0.0;
+      env::source_flow_on[f] = 1;
+    end
+    env::source_smallest = CELL_BYTES;
+    env::source_words_left = -1;
+    env::source_single_flow = -1;
+    env::source_on = 1;
+    core_cycles(400);
+    env::source_on = 0;
+    for (int f = BURST_FIRST; f <= BURST_LAST; f++)
+      expect_status(f, 0, 2, "two cells for the answer bursts");
+  endtask
+
+  // Bit 3 reads back on idle engines, a start with bit 3 that is refused
+  // still sets it, and bits 0 to 2 act as in release 1.2
+  task automatic check_hold_bits();
+    logic [31:0] first;
+    for (int e = 0; e < env::engines; e++) begin
+      config_read(engine_address(e, ENGINE_CONTROL), first);
+      config_write(engine_address(e, ENGINE_CONTROL), 32'h8);
+      config_expect(engine_address(e, ENGINE_CONTROL), 32'hFFFF_FFFF,
+                    {first[31:4], 1'b1, first[2], 2'b00}, $sformatf("engine %0d after a write of hold", e));
+      config_write(engine_address(e, ENGINE_CONTROL), 32'hC);
+      config_expect(engine_address(e, ENGINE_CONTROL), 32'hFFFF_FFFF, {first[31:4], 4'b1000},
+                    $sformatf("engine %0d after a write of hold and done", e));
+      config_write(engine_address(e, ENGINE_CONTROL), 32'h0000_0F09);
+      config_expect(engine_address(e, ENGINE_CONTROL), 32'h0000_000F, 32'h0000_000A,
+                    $sformatf("engine %0d after a start with bit 3 on a disabled flow", e));
+      config_write(engine_address(e, ENGINE_CONTROL), 32'h0000_0F01);
+      config_expect(engine_address(e, ENGINE_CONTROL), 32'h0000_000F, 32'h0000_0002,
+                    $sformatf("engine %0d after a start without bit 3 on a disabled flow", e));
+      config_write(engine_address(e, ENGINE_CONTROL), 32'h8);
+      config_write(engine_address(e, ENGINE_CONTROL), 32'h0);
+      config_expect(engine_address(e, ENGINE_CONTROL), 32'h0000_000F, 32'h0,
+                    $sformatf("engine %0d after hold was cleared", e));
+    end
+  endtask
+
+  // Requests that follow a read of a held engine at once must not gain
+  // bit 3, and writes to it are answered with 0. The answers are checked
+  // against the model as they come.
+  task automatic check_held_reads(int engine, int other);
+    logic [15:0] control;
+    control = engine_address(engine, ENGINE_CONTROL);
+    config_write(control, 32'h8);
+    post_read(control);
+    post_read(REG_RAMP_TICK);
+    post_read(control);
+    config_sync();
+    post_read(control);
+    post_read(engine_address(engine, IN_TARGET));
+    post_read(engine_address(engine, THRESHOLD_TARGET));
+    config_sync();
+    post_read(control);
+    post_read(engine_address(other, ENGINE_CONTROL));
+    post_read(REG_DRAIN_CYCLES);
+    config_sync();
+    post_read(control);
+    post_write(control, 32'h8);
+    post_read(engine_address(engine, OUT_STEP));
+    config_sync();
+    post_read(control);
+    post_write(REG_DRAIN_CYCLES, 32'(drain_cycles));
+    post_read(REG_RAMP_TICK);
+    config_sync();
+    post_write(control, 32'h8);
+    post_read(REG_RAMP_TICK);
+    post_read(control);
+    config_sync();
+  endtask
+
+  task automatic post_read(logic [15:0] address);
+    int id;
+    config_post(address, 0, 32'h0, id);
+    posted.push_back(id);
+  endtask
+
+  // Four requests wait for their answers behind a release burst of two
+  // cells on each burst flow, so that their answers wait in the entries
+  // while the later ones read the held engine. The requests follow the
+  // first four grants on fab_rx and the other grants follow them, which
+  // keeps the releases back to back. A read is taken to have reached its
+  // entry while an earlier answer waited if it was posted more than a
+  // quiet answer time before that answer left.
+  task automatic check_held_answers(int engine, int other, int pass);
+    logic [15:0] addresses[$];
+    int ids[$];
+    longint sent[$];
+    longint answered[$];
+    int id;
+    int quiet;
+    int meetings;
+    longint start;
+    config_t answer;
+
+    start = env::core_cycle;
+    config_post(REG_RAMP_TICK, 0, 32'h0, id);
+    while (!env::results.exists(id))
+      @(posedge clk_core);
+    quiet = int'(env::results[id].cycle - start);
+    config_wait(id, answer);
+
+    if (pass == 0)
+      addresses = '{REG_RAMP_TICK, engine_address(engine, ENGINE_CONTROL), REG_DRAIN_CYCLES,
+                    engine_address(engine, ENGINE_CONTROL)};
+    else
+      addresses = '{engine_address(engine, IN_TARGET), engine_address(other, ENGINE_CONTROL),
+                    engine_address(engine, ENGINE_CONTROL), REG_RAMP_TICK};
+    fill_burst_flows();
+    env::outstanding_limit = ANSWER_QUEUE;
+    @(negedge clk_core);
+    for (int f = BURST_FIRST; f < BURST_FIRST + 4; f++)
+      grant(f, 2, 0);
+    @(negedge clk_core);
+    foreach (addresses[i]) begin
+      config_post(addresses[i], 0, 32'h0, id);
+      ids.push_back(id);
+      sent.push_back(env::core_cycle);
+    end
+    @(negedge clk_core);
+    for (int f = BURST_FIRST + 4; f <= BURST_LAST; f++)
+      grant(f, 2, 0);
+    foreach (ids[i]) begin
+      while (!env::results.exists(ids[i]))
+        @(posedge clk_core);
+      answered.push_back(env::results[ids[i]].cycle);
+      config_wait(ids[i], answer);
+    end
+    env::outstanding_limit = 3;
+
+    meetings = 0;
+    foreach (addresses[j])
+      for (int i = 0; i < j; i++)
+        if (addresses[j] == engine_address(engine, ENGINE_CONTROL) &&
+            addresses[i] != engine_address(engine, ENGINE_CONTROL) && sent[j] + quiet < answered[i])
+          meetings++;
+    report::note($sformatf("answer burst %0d: quiet answer in %0d cycles, answers after %0d %0d %0d %0d",
+                           pass, quiet, answered[0] - sent[0], answered[1] - sent[1], answered[2] - sent[2],
+                           answered[3] - sent[3]));
+    report::note($sformatf("answer burst %0d: %0d reads of the held engine met a waiting answer", pass,
+                           meetings));
+    if (meetings == 0)
+      report::fail($sformatf("answer burst %0d: no read of the held engine met a waiting answer", pass));
+  endtask
+
+  // The cycle, modulo the tick period, at which the sweep engine's steps
+  // show in the answers
+  task automatic find_step_phase();
+    logic [31:0] data;
+    longint start;
+    int first_new;
+    start = env::core_cycle;
+    config_read(engine_address(2, IN_RATE_NOW), data);
+    while (data != ramp_start_in[2] + 1 && env::core_cycle - start < 4 * MIN_RAMP_TICK)
+      config_read(engine_address(2, IN_RATE_NOW), data);
+    read_stream(engine_address(2, IN_RATE_NOW), env::core_cycle + MIN_RAMP_TICK + 32);
+    first_new = -1;
+    foreach (stream_values[i])
+      if (first_new < 0 && stream_values[i] != stream_values[0])
+        first_new = i;
+    if (first_new <= 0) begin
+      report::fail("no step of engine 2 in a tick period of reads");
+      hold_phase = 0;
+      return;
+    end
+    hold_phase = int'(stream_cycles[first_new] % MIN_RAMP_TICK);
+    report::note($sformatf("steps show in the answers between cycles %0d and %0d of the tick period",
+                           int'(stream_cycles[first_new - 1] % MIN_RAMP_TICK), hold_phase));
+  endtask
+
+  // One pass of the sweep. Engine 2 is held on entry and on exit. It is
+  // released mid-period and must take one step at the next tick, not at
+  // once, and is held again offset cycles from the tick after that.
+  // Returns the steps taken at that tick.
+  task automatic sweep_pass(int offset, output int went);
+    int steps;
+    int after;
+    logic [31:0] data;
+    control_write_at(2, 32'h0, RELEASE_PHASE);
+    config_read(engine_address(2, IN_RATE_NOW), data);
+    if (int'(data - ramp_start_in[2]) != sweep_steps)
+      report::fail($sformatf("engine 2 stepped at once on its release, %0d steps after %0d",
+                             int'(data - ramp_start_in[2]), sweep_steps));
+    wait_tick_offset(READ_PHASE);
+    read_steps(2, 1, steps);
+    if (steps != sweep_steps + 1)
+      report::fail($sformatf("engine 2 took %0d steps at the tick after its release", steps - sweep_steps));
+    control_write_at(2, 32'h8, offset);
+    wait_tick_offset(READ_PHASE);
+    read_steps(2, 1, after);
+    went = after - steps;
+    if (went < 0 || went > 1)
+      report::fail($sformatf("engine 2 took %0d steps at the tick of a hold write at offset %0d", went,
+                             offset));
+    wait_tick_offset(READ_PHASE);
+    read_steps(2, 1, sweep_steps);
+    if (sweep_steps != after)
+      report::fail($sformatf("engine 2 took %0d steps while held", sweep_steps - after));
+    expect_engine(2, 1, 0, 0, 1, "engine 2 held in mid-ramp");
+  endtask
+
+  // A release in the cycle before the step would begin is in time for it,
+  // a release in that cycle is not, and the step comes at the next tick
+  task automatic release_pass(int offset, bit in_time);
+    int first;
+    int second;
+    int held;
+    control_write_at(2, 32'h0, offset);
+    wait_tick_offset(READ_PHASE);
+    read_steps(2, 1, first);
+    wait_tick_offset(READ_PHASE);
+    read_steps(2, 1, second);
+    control_write_at(2, 32'h8, RELEASE_PHASE);
+    wait_tick_offset(READ_PHASE);
+    read_steps(2, 1, held);
+    if (first - sweep_steps != int'(in_time) || second - first != 1 || held != second)
+      report::fail($sformatf("release at offset %0d: steps %0d, %0d and %0d held, expected %0d, 1 and 0",
+                             offset, first - sweep_steps, second - first, held - second, in_time));
+    sweep_steps = held;
+  endtask
+
+  // Engine 2 ramps flow 26 in 200 steps, which outlast the test. The hold
+  // write is moved across the tick to find the last cycle, as writes see
+  // it, at which it stops the step.
+  task automatic check_hold_sweep();
+    int low;
+    int high;
+    int middle;
+    int went;
+    lsb_ramp(2, SWEEP_FLOW, 200, 200, 0);
+    start_engine(2);
+    config_sync();
+    find_step_phase();
+
+    control_write_at(2, 32'h8, READ_PHASE);
+    wait_tick_offset(READ_PHASE);
+    read_steps(2, 1, sweep_steps);
+    low = SWEEP_FIRST;
+    high = SWEEP_LAST;
+    sweep_pass(low, went);
+    if (went != 0)
+      report::fail($sformatf("a hold write %0d cycles before the step showed did not stop it", -low));
+    sweep_pass(high, went);
+    if (went != 1)
+      report::fail($sformatf("a hold write %0d cycles after the step showed stopped it", high));
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      sweep_pass(middle, went);
+      if (went == 0)
+        low = middle;
+      else
+        high = middle;
+    end
+    hold_boundary = low;
+    report::note($sformatf("a hold write stops the step up to offset %0d, and the step begins at %0d",
+                           low, high));
+
+    release_pass(hold_boundary, 1);
+    release_pass(hold_boundary + 1, 0);
+  endtask
+
+  // hold set in the cycle in which the last step begins lets the ramp end
+  // with done set and hold kept. One cycle earlier it stops the last step,
+  // busy stays, and the ramp ends at the tick after the release.
+  task automatic check_hold_last_step();
+    int steps;
+    longint finished;
+    longint released;
+    for (int pass = 0; pass < 2; pass++) begin
+      lsb_ramp(1, SIDE_FLOW, 2, 2, 0);
+      wait_tick_offset(READ_PHASE);
+      start_engine(1);
+      config_sync();
+      wait_tick_offset(READ_PHASE);
+      read_steps(1, 1, steps);
+      if (steps != 1)
+        report::fail($sformatf("engine 1 took %0d steps at the first tick of its ramp", steps));
+      control_write_at(1, 32'h8, hold_boundary + 1 - pass);
+      wait_tick_offset(READ_PHASE);
+      read_steps(1, 1, steps);
+      if (pass == 0) begin
+        if (steps != 2)
+          report::fail($sformatf("engine 1 took %0d steps with hold set as its last step began", steps));
+        expect_engine(1, 0, 0, 1, 1, "engine 1 after hold was set as its last step began");
+      end else begin
+        if (steps != 1)
+          report::fail($sformatf("engine 1 took %0d steps with hold set before its last step", steps));
+        expect_engine(1, 1, 0, 0, 1, "engine 1 held before its last step");
+        wait_tick_offset(READ_PHASE);
+        read_steps(1, 1, steps);
+        if (steps != 1)
+          report::fail($sformatf("engine 1 took %0d steps, held before its last", steps));
+        expect_engine(1, 1, 0, 0, 1, "engine 1 held before its last step, a tick on");
+        control_write_at(1, 32'h0, RELEASE_PHASE);
+        released = env::core_cycle;
+        read_steps(1, 1, steps);
+        if (steps != 1)
+          report::fail($sformatf("engine 1 took its last step at once on its release"));
+        wait_idle(1, 2 * MIN_RAMP_TICK, finished);
+        if (finished - released < MIN_RAMP_TICK - RELEASE_PHASE - PHASE_MARGIN ||
+            finished - released > MIN_RAMP_TICK - RELEASE_PHASE + 4 * ROUND_CYCLES)
+          report::fail($sformatf("engine 1 ended %0d cycles after its release before its last step",
+                                 finished - released));
+        expect_engine(1, 0, 0, 1, 0, "engine 1 after its release before the last step");
+      end
+      ramp_over(1);
+      config_write(engine_address(1, ENGINE_CONTROL), 32'h0);
+    end
+  endtask
+
+  // Engine 0 ramps flow 24 in six steps, whose first lowers high from 12
+  // to 11. Started just after a cell is played, that lowering waits about
+  // three ticks for the next one, and hold is set as soon as the first
+  // step shows. Engine 1 ramps flow 25 meanwhile.
+  task automatic check_hold_mid_ramp();
+    int fill;
+    int credit;
+    int stored;
+    int state;
+    int first_fill;
+    int steps;
+    int side_before;
+    int side_after;
+    int low;
+    int start_level;
+    int high;
+    int reads;
+    bit waited;
+    bit lowered;
+    bit played;
+    longint start;
+    longint side_start;
+    longint finished;
+    longint next_step;
+    logic [31:0] data;
+
+    far_send_cells(LOWERING_FLOW, 8, 0);
+    lsb_ramp(0, LOWERING_FLOW, MID_STEPS, 2, -1);
+    lsb_ramp(1, SIDE_FLOW, SIDE_STEPS, 0, 0);
+    read_status(LOWERING_FLOW, first_fill, credit, stored, state);
+    fill = first_fill;
+    start = env::core_cycle;
+    while (fill == first_fill && env::core_cycle - start < 3000)
+      read_status(LOWERING_FLOW, fill, credit, stored, state);
+    if (fill != first_fill - 1 || state != STATE_RUN)
+      report::fail($sformatf("flow 24 fill %0d state %0d, expected a cell played from %0d in Run", fill,
+                             state, first_fill));
+
+    start_engine(1);
+    start_engine(0);
+    config_sync();
+    side_start = env::core_cycle;
+    data = ramp_start_in[0];
+    start = env::core_cycle;
+    while (data != ramp_start_in[0] + 1 && env::core_cycle - start < 2 * MIN_RAMP_TICK)
+      config_read(engine_address(0, IN_RATE_NOW), data);
+    config_write(engine_address(0, ENGINE_CONTROL), 32'h8);
+    read_steps(1, 0, side_before);
+
+    // Held: the rates stay, low stays at its first step, and high falls
+    // to 11 only when the waiting lowering completes
+    waited = 0;
+    lowered = 0;
+    played = 0;
+    reads = 0;
+    start = env::core_cycle;
+    while (env::core_cycle - start < HELD_TICKS * MIN_RAMP_TICK) begin
+      expect_engine(0, 1, 0, 0, 1, "engine 0 held in mid-ramp");
+      read_steps(0, 0, steps);
+      if (steps != 1)
+        report::fail($sformatf("engine 0 took %0d steps, held after its first", steps));
+      read_thresholds(LOWERING_FLOW, low, start_level, high);
+      if (low != 1 || start_level != 4 || (high != 12 && high != 11) || (lowered && high != 11))
+        report::fail($sformatf("flow 24 thresholds %0d %0d %0d while held after the first step", low,
+                               start_level, high));
+      if (high == 12)
+        waited = 1;
+      if (high == 11)
+        lowered = 1;
+      read_status(LOWERING_FLOW, fill, credit, stored, state);
+      if (fill < first_fill - 1)
+        played = 1;
+      if (reads == 2)
+        check_held_reads(0, 1);
+      reads++;
+      core_cycles(40);
+    end
+    read_steps(1, 0, side_after);
+    if (!waited || !lowered || !played)
+      report::fail($sformatf("flow 24 while engine 0 was held: high 12 seen %0d, high 11 seen %0d, cell played %0d",
+                             waited, lowered, played));
+    if (side_after - side_before < HELD_TICKS - 1)
+      report::fail($sformatf("engine 1 took %0d steps in %0d ticks while engine 0 was held",
+                             side_after - side_before, HELD_TICKS));
+    report::note($sformatf("engine 0 held %0d ticks with a lowering waiting, engine 1 took %0d steps",
+                           HELD_TICKS, side_after - side_before));
+
+    // Released mid-period: the next step at the next tick, not at once
+    wait_tick_offset(RELEASE_PHASE);
+    config_write(engine_address(0, ENGINE_CONTROL), 32'h0);
+    next_step = env::core_cycle + (hold_phase - env::core_cycle % MIN_RAMP_TICK + 2 * MIN_RAMP_TICK) % MIN_RAMP_TICK;
+    read_stream(engine_address(0, IN_RATE_NOW), next_step + PHASE_MARGIN + 16);
+    foreach (stream_values[i]) begin
+      steps = int'(stream_values[i] - ramp_start_in[0]);
+      if ((stream_cycles[i] < next_step - PHASE_MARGIN && steps != 1) ||
+          (stream_cycles[i] > next_step + PHASE_MARGIN && steps != 2) || steps < 1 || steps > 2)
+        report::fail($sformatf("engine 0 at %0d steps in cycle %0d, released to step at the tick near %0d",
+                               steps, stream_cycles[i], next_step));
+    end
+    wait_idle(0, MID_STEPS * MIN_RAMP_TICK, finished);
+    if (finished < next_step + (MID_STEPS - 2) * MIN_RAMP_TICK - PHASE_MARGIN ||
+        finished > next_step + (MID_STEPS - 2) * MIN_RAMP_TICK + 4 * ROUND_CYCLES + 64)
+      report::fail($sformatf("engine 0 ended %0d cycles after its first step past the hold, expected %0d steps later",
+                             finished - next_step, MID_STEPS - 2));
+    expect_engine(0, 0, 0, 1, 0, "engine 0 at the end of its held ramp");
+    ramp_over(0);
+
+    wait_idle(1, SIDE_STEPS * MIN_RAMP_TICK, finished);
+    if (finished - side_start < (SIDE_STEPS - 1) * MIN_RAMP_TICK ||
+        finished - side_start > (SIDE_STEPS + 1) * MIN_RAMP_TICK + 4 * ROUND_CYCLES + 64)
+      report::fail($sformatf("engine 1 took %0d cycles for %0d steps beside a held engine",
+                             finished - side_start, SIDE_STEPS));
+    expect_engine(1, 0, 0, 1, 0, "engine 1 after its ramp beside a held engine");
+    ramp_over(1);
+    config_write(flow_address(LOWERING_FLOW, FLOW_CONTROL), 32'h0);
+  endtask
+
+  // Rates and thresholds of an engine's ramp against a model that follows it
+  task automatic expect_ramp(int engine, ramp_model follow, string what);
+    int low;
+    int start_level;
+    int high;
+    config_expect(engine_address(engine, IN_RATE_NOW), 32'hFFFF_FFFF, follow.in_rate, what);
+    config_expect(engine_address(engine, OUT_RATE_NOW), 32'hFFFF_FFFF, follow.out_rate, what);
+    read_thresholds(ramp_flow[engine], low, start_level, high);
+    if (low != follow.low || high != follow.high)
+      report::fail($sformatf("%s: flow %0d low %0d high %0d, expected %0d and %0d", what,
+                             ramp_flow[engine], low, high, follow.low, follow.high));
+  endtask
+
+  // An accepted start with bit 3 takes the flow's active rates and waits.
+  // A refused start on the busy engine sets or clears hold as well. The
+  // model ticks once a tick period, with hold as the last write left it.
+  task automatic check_hold_start();
+    longint released;
+    longint finished;
+    logic [31:0] start_word;
+    ramp_model follow;
+    active_in[START_FLOW] = active_in[START_FLOW] + 32'h0000_0300;
+    active_out[START_FLOW] = active_out[START_FLOW] - 32'h0000_0500;
+    post_write(flow_address(START_FLOW, IN_RATE), active_in[START_FLOW]);
+    post_write(flow_address(START_FLOW, OUT_RATE), active_out[START_FLOW]);
+    config_sync();
+    core_cycles(2 * ROUND_CYCLES);
+    lsb_ramp(3, START_FLOW, START_STEPS, 1, 0);
+    follow = new ramps[3];
+    start_word = {19'h0, 5'(START_FLOW), 8'h09};
+
+    // Started with bit 3
+    wait_tick_offset(READ_PHASE);
+    env::registers.flow_busy[START_FLOW] = 1;
+    env::registers.thresholds_moving[START_FLOW] = 1;
+    config_write(engine_address(3, ENGINE_CONTROL), start_word);
+    follow.held = hold_next(1'b0, 1'b1, start_word[3], 1'b0);
+    expect_engine(3, 1, 0, 0, 1, "engine 3 after a start with bit 3");
+    for (int t = 0; t < 3; t++) begin
+      wait_tick_offset(READ_PHASE);
+      follow.tick();
+      expect_ramp(3, follow, "engine 3 started with bit 3");
+    end
+
+    // Released, then held and released by two refused starts
+    control_write_at(3, 32'h0, RELEASE_PHASE);
+    follow.held = hold_next(follow.held, 1'b1, 1'b0, 1'b0);
+    released = env::core_cycle;
+    wait_tick_offset(READ_PHASE);
+    follow.tick();
+    expect_ramp(3, follow, "engine 3 a tick after its release");
+    config_write(engine_address(3, ENGINE_CONTROL), start_word);
+    follow.held = hold_next(follow.held, 1'b1, start_word[3], 1'b0);
+    expect_engine(3, 1, 1, 0, 1, "engine 3 after a refused start with bit 3");
+    wait_tick_offset(READ_PHASE);
+    follow.tick();
+    expect_ramp(3, follow, "engine 3 held by a refused start");
+    config_write(engine_address(3, ENGINE_CONTROL), {start_word[31:4], 4'h1});
+    follow.held = hold_next(follow.held, 1'b1, 1'b0, 1'b0);
+    expect_engine(3, 1, 1, 0, 0, "engine 3 after a refused start without bit 3");
+    wait_tick_offset(READ_PHASE);
+    follow.tick();
+    expect_ramp(3, follow, "engine 3 released by a refused start");
+    config_write(engine_address(3, ENGINE_CONTROL), 32'h0);
+    wait_idle(3, 2 * MIN_RAMP_TICK, finished);
+    if (finished - released < (START_STEPS + 1) * MIN_RAMP_TICK - RELEASE_PHASE - PHASE_MARGIN ||
+        finished - released > (START_STEPS + 1) * MIN_RAMP_TICK - RELEASE_PHASE + 4 * ROUND_CYCLES)
+      report::fail($sformatf("engine 3 ended %0d cycles after its release, with one tick held",
+                             finished - released));
+    expect_engine(3, 0, 0, 1, 0, "engine 3 at the end of its ramp");
+    ramp_over(3);
+  endtask
+
+  // A core reset with engine 2 held in mid-ramp. The first request after
+  // it reads engine 2, and a ramp started after it steps at every tick.
+  task automatic check_hold_reset();
+    int steps;
+    int ids[$];
+    int id;
+    longint started;
+    longint finished;
+    config_t answer;
+    read_steps(2, 1, steps);
+    if (steps != sweep_steps)
+      report::fail($sformatf("engine 2 took %0d steps while held through the other tests",
+                             steps - sweep_steps));
+    expect_engine(2, 1, 0, 0, 1, "engine 2 held before the core reset");
+    report::note($sformatf("engine 2 held at step %0d of 200 for the core reset", steps));
+
+    env::registers.reset();
+    pulse_reset(0, 0, 0.29, 20 * env::lrx_ns + 0.37);
+    for (int e = 2; e < env::engines + 2; e++) begin
+      config_post(engine_address(e % env::engines, ENGINE_CONTROL), 0, 32'h0, id);
+      ids.push_back(id);
+    end
+    foreach (ids[i]) begin
+      config_wait(ids[i], answer);
+      if (answer.data != 0)
+        report::fail($sformatf("engine %0d reads ENGINE_CONTROL %h after the core reset",
+                               (i + 2) % env::engines, answer.data));
+    end
+    wait_reset_ready();
+
+    // A new ramp on engine 2 is not held
+    for (int f = 0; f < FLOWS; f++)
+      flow_used[f] = 0;
+    set_drain(480);
+    config_write(REG_RAMP_TICK, 32'(MIN_RAMP_TICK));
+    far_flow(SWEEP_FLOW, 48, 200, 0, 200, 200, 8.0);
+    active_in[SWEEP_FLOW] = rate_word(0.0);
+    active_out[SWEEP_FLOW] = rate_word(8.0);
+    lsb_ramp(2, SWEEP_FLOW, 2, 0, 0);
+    start_engine(2);
+    config_sync();
+    started = env::core_cycle;
+    wait_idle(2, 4 * MIN_RAMP_TICK, finished);
+    if (finished - started > 3 * MIN_RAMP_TICK + 4 * ROUND_CYCLES)
+      report::fail($sformatf("a two-step ramp after the core reset took %0d cycles", finished - started));
+    expect_engine(2, 0, 0, 1, 0, "engine 2 after a ramp that followed the core reset");
+    ramp_over(2);
+  endtask
+
+  // Every flow in Run with no cell stored, as start level 0 leaves it,
+  // must wait for a cell. check_empty_run covers flow 10 only, and a
+  // fault that lets one other flow be served from an empty region shows
+  // in no other test. The 32 cells make the 32-word lead after the core
+  // reset, so every flow's word reaches ltx.
+  task automatic check_empty_flows();
+    flow_setup_t setups[$];
+    flow_setup_t setup;
+    int fill;
+    int credit;
+    int stored;
+    int state;
+    longint words[FLOWS];
+    for (int f = 0; f < FLOWS; f++) begin
+      if (flow_used[f])
+        post_write(flow_address(f, FLOW_CONTROL), 32'h0);
+      flow_used[f] = 0;
+    end
+    config_sync();
+    for (int f = 0; f < FLOWS; f++) begin
+      setup = line_flow(f, 8 * f, 8, 0, 0, 4, 0.0);
+      setup.out_bytes = 64.0;
+      setup.in_cells = 0.0;
+      setup.ingress = 0;
+      setup.far = 1;
+      setups.push_back(setup);
+      env::egress_order.announce_gap(1, f);
+    end
+    setup_flows(setups);
+    config_write(REG_UNDERRUNS, 32'h0);
+    core_cycles(8 * ROUND_CYCLES);
+    for (int f = 0; f < FLOWS; f++) begin
+      read_status(f, fill, credit, stored, state);
+      if (fill != 0 || state != STATE_RUN)
+        report::fail($sformatf("flow %0d fill %0d state %0d with start level 0 and no cell, expected 0 and Run",
+                               f, fill, state));
+      words[f] = env::egress_order.count[1][f];
+    end
+    expect_counter(REG_UNDERRUNS, 0, "UNDERRUNS with every flow in Run and empty");
+
+    // One cell each, which leaves once and ends in an underrun
+    for (int f = 0; f < FLOWS; f++)
+      far_start_cells(f, 1, 0);
+    core_cycles(8 * ROUND_CYCLES);
+    for (int f = 0; f < FLOWS; f++) begin
+      env::far_send[f] = 0;
+      env::far_burst[f] = 0;
+      if (env::egress_order.count[1][f] != words[f] + 1)
+        report::fail($sformatf("flow %0d delivered %0d words for one cell", f,
+                               env::egress_order.count[1][f] - words[f]));
+    end
+    expect_counter(REG_UNDERRUNS, FLOWS, "UNDERRUNS after one cell on every empty flow");
+    config_write(REG_UNDERRUNS, 32'h0);
+    for (int f = 0; f < FLOWS; f++) begin
+      post_write(flow_address(f, FLOW_CONTROL), 32'h0);
+      flow_used[f] = 0;
+    end
+    config_sync();
+  endtask
+
+  task automatic test_config_hold();
+    hold_setup();
+    check_hold_bits();
+    check_held_reads(0, 1);
+    config_write(engine_address(0, ENGINE_CONTROL), 32'h0);
+    check_hold_sweep();
+    check_held_reads(2, 1);
+    check_held_answers(2, 1, 0);
+    check_held_answers(2, 3, 1);
+    check_hold_last_step();
+    check_hold_mid_ramp();
+    check_hold_start();
+    check_hold_reset();
+    check_empty_flows();
+  endtask
+
   // =============================================================
   // Test selection
   // =============================================================
 
   // Each test runs in a process of its own, and the configuration test in
-  // four chained ones. Verilator inlines every task into the process that
+  // five chained ones. Verilator inlines every task into the process that
   // calls it, and one process holding every test takes minutes to compile.
   bit bench_ready = 0;
   int config_part = 0;
@@ -3345,6 +4181,12 @@
   initial begin
     wait (config_part == 3);
     test_config_ticks();
+    config_part = 4;
+  end
+
+  initial begin
+    wait (config_part == 4);
+    test_config_hold();
     end_test();
   end
 
