// =============================================================
// dubline_hao_tb.sv
// Self-checking top-level testbench of dubline_hao
// =============================================================

`timescale 1ns / 1ps

module dubline_hao_tb;

  import dubline_model::*;
  import dubline_tb_pkg::*;

  // =============================================================
  // Pins
  // =============================================================

  logic         clk_core;
  logic         clk_lrx;
  logic         clk_ltx;
  logic         rst_core_n;
  logic         rst_lrx_n;
  logic         rst_ltx_n;
  logic         lrx_tvalid;
  logic [255:0] lrx_tdata;
  logic [31:0]  lrx_tkeep;
  logic [4:0]   lrx_tdest;
  logic         ltx_tvalid;
  logic         ltx_tready;
  logic [255:0] ltx_tdata;
  logic [31:0]  ltx_tkeep;
  logic [4:0]   ltx_tdest;
  logic         fab_tx_valid;
  logic [319:0] fab_tx_cell;
  logic         fab_rx_valid;
  logic [319:0] fab_rx_cell;
  logic [15:0]  scan_out;
  logic         test_mode = 1'b0;

  dubline_hao dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_lrx      (clk_lrx),
    .rst_lrx_n    (rst_lrx_n),
    .clk_ltx      (clk_ltx),
    .rst_ltx_n    (rst_ltx_n),
    .lrx_tvalid   (lrx_tvalid),
    .lrx_tdata    (lrx_tdata),
    .lrx_tkeep    (lrx_tkeep),
    .lrx_tdest    (lrx_tdest),
    .ltx_tvalid   (ltx_tvalid),
    .ltx_tready   (ltx_tready),
    .ltx_tdata    (ltx_tdata),
    .ltx_tkeep    (ltx_tkeep),
    .ltx_tdest    (ltx_tdest),
    .fab_tx_valid (fab_tx_valid),
    .fab_tx_cell  (fab_tx_cell),
    .fab_rx_valid (fab_rx_valid),
    .fab_rx_cell  (fab_rx_cell),
    .test_mode    (test_mode),
    .scan_en      (1'b0),
    .scan_in      (16'h0),
    .scan_out     (scan_out)
  );

  line_source u_source (
    .clk   (clk_lrx),
    .rst_n (rst_lrx_n),
    .valid (lrx_tvalid),
    .data  (lrx_tdata),
    .keep  (lrx_tkeep),
    .dest  (lrx_tdest)
  );

  line_sink u_sink (
    .clk        (clk_ltx),
    .rst_n      (rst_ltx_n),
    .rst_core_n (rst_core_n),
    .valid      (ltx_tvalid),
    .data       (ltx_tdata),
    .keep       (ltx_tkeep),
    .dest       (ltx_tdest),
    .ready      (ltx_tready)
  );

  fabric_model u_fabric (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .tx_valid (fab_tx_valid),
    .tx_cell  (fab_tx_cell),
    .rx_valid (fab_rx_valid),
    .rx_cell  (fab_rx_cell)
  );

  protocol_checks u_checks (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .fab_rx_valid (fab_rx_valid),
    .fab_rx_cell  (fab_rx_cell),
    .fab_tx_valid (fab_tx_valid),
    .clk_ltx      (clk_ltx),
    .rst_ltx_n    (rst_ltx_n),
    .ltx_tvalid   (ltx_tvalid),
    .ltx_tready   (ltx_tready),
    .ltx_tdata    (ltx_tdata),
    .ltx_tkeep    (ltx_tkeep),
    .ltx_tdest    (ltx_tdest)
  );

  // =============================================================
  // Clocks
  // =============================================================

  // Each edge time is accumulated in real time and only the delay to it is
  // rounded to the 1 ps step, so the mean frequencies stay exact.
  initial begin
    realtime next_edge;
    clk_core = 1'b0;
    next_edge = 0.311;
    forever begin
      #(next_edge - $realtime);
      clk_core = ~clk_core;
      next_edge += env::core_ns / 2.0;
    end
  end

  initial begin
    realtime next_edge;
    clk_lrx = 1'b0;
    next_edge = 0.737;
    forever begin
      #(next_edge - $realtime);
      clk_lrx = ~clk_lrx;
      next_edge += env::lrx_ns / 2.0 / (1.0 + env::lrx_ppm * 1.0e-6);
    end
  end

  initial begin
    realtime next_edge;
    clk_ltx = 1'b0;
    next_edge = 1.529;
    forever begin
      #(next_edge - $realtime);
      clk_ltx = ~clk_ltx;
      next_edge += env::ltx_ns / 2.0;
    end
  end

  // =============================================================
  // Run control
  // =============================================================

  string   test_name;
  real     watchdog_us;
  bit      poll_stop;
  int      poll_mode;
  int      poll_flows[$];
  longint  poll_count;
  int      poll_fill_low;
  int      poll_fill_high;
  random_source test_random;

  typedef struct {
    int  flow;
    int  start;
    int  size;
    int  low;
    int  start_level;
    int  high;
    real in_cells;
    real out_bytes;
    bit  ingress;
    bit  egress;
    bit  far;
  } flow_setup_t;

  flow_setup_t flow_table[FLOWS];
  bit          flow_used[FLOWS];
  int          drain_cycles;

  initial begin
    real period;
    int  value;
    env::init();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", value))
      env::seed = value;
    if ($value$plusargs("max_errors=%d", value))
      report::max_errors = value;
    if ($value$plusargs("period_ns=%f", period))
      env::core_ns = period;
    test_random = new(longint'(env::seed) * 13 + 5);
    watchdog_us = (test_name == "credit") ? 400.0 : 200.0;
    drain_cycles = 1024;
    poll_stop = 1;
    poll_count = 0;
    foreach (flow_used[f])
      flow_used[f] = 0;
  end

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    report::fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_us));
    report::finish();
  end

  // =============================================================
  // Waits
  // =============================================================

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic ltx_cycles(int count);
    repeat (count) @(posedge clk_ltx);
  endtask

  task automatic lrx_cycles(int count);
    repeat (count) @(posedge clk_lrx);
  endtask

  // Waits until nothing moves on the fabric or the line transmit side
  task automatic wait_quiet(int quiet_cycles, int limit);
    longint activity;
    longint last;
    int still;
    int spent;
    still = 0;
    spent = 0;
    last = -1;
    while (still < quiet_cycles) begin
      @(posedge clk_core);
      spent++;
      activity = env::ltx_words + env::fab_tx_data_cells + env::fab_rx_data_cells +
                 env::answers_seen;
      if (activity == last && env::queued_count == 0)
        still++;
      else
        still = 0;
      last = activity;
      if (spent > limit) begin
        report::fail("traffic did not come to rest");
        return;
      end
    end
  endtask

  // =============================================================
  // Configuration access
  // =============================================================

  task automatic config_post(logic [15:0] address, bit write, logic [31:0] data, output int id,
                             input bit check = 1);
    pending_t item;
    int flow;
    int offset;
    id = env::next_id++;
    item.id = id;
    item.request = make_request(address, write, data, 8'(id));
    item.expected = env::registers.answer(item.request, item.data_mask, item.error_known);
    if (write && env::registers.is_flow(address, flow, offset) && offset == FLOW_CONTROL && !data[1])
      env::flush_start[flow] = -1;
    item.check = check;
    item.carries_credit = 0;
    item.credit_flow = 0;
    item.credit_count = 0;
    item.credit_absolute = 0;
    env::to_send.push_back(item);
  endtask

  task automatic config_wait(int id, output config_t answer);
    longint start;
    start = env::core_cycle;
    while (!env::results.exists(id)) begin
      @(posedge clk_core);
      if (env::core_cycle - start > 20000) begin
        report::fail($sformatf("no answer to configuration request %0d", id));
        answer = '0;
        return;
      end
    end
    if (env::results[id].dropped && !env::drops_expected)
      report::fail($sformatf("configuration request %0d was not answered", id));
    answer = env::results[id].answer;
    env::results.delete(id);
  endtask

  task automatic config_write(logic [15:0] address, logic [31:0] data);
    int id;
    config_t answer;
    config_post(address, 1, data, id);
    config_wait(id, answer);
  endtask

  task automatic config_read(logic [15:0] address, output logic [31:0] data);
    int id;
    config_t answer;
    config_post(address, 0, 32'h0, id);
    config_wait(id, answer);
    data = answer.data;
  endtask

  // Write whose error bit the caller states
  task automatic config_write_error(logic [15:0] address, logic [31:0] data, bit error);
    int id;
    config_t answer;
    config_post(address, 1, data, id, 0);
    config_wait(id, answer);
    if (answer.error != error)
      report::fail($sformatf("write %h = %h: error %0d, expected %0d", address, data,
                             answer.error, error));
  endtask

  task automatic config_expect(logic [15:0] address, logic [31:0] mask, logic [31:0] expected,
                               string what);
    logic [31:0] data;
    config_read(address, data);
    if ((data & mask) != (expected & mask))
      report::fail($sformatf("%s: read %h = %h, expected %h under %h", what, address, data,
                             expected, mask));
  endtask

  int posted[$];

  task automatic config_sync();
    longint start;
    start = env::core_cycle;
    while (env::to_send.size() > 0 || env::outstanding.size() > 0) begin
      @(posedge clk_core);
      if (env::core_cycle - start > 50000) begin
        report::fail("configuration requests not answered");
        return;
      end
    end
    foreach (posted[i]) begin
      if (!env::results.exists(posted[i]) || env::results[posted[i]].dropped)
        report::fail($sformatf("configuration request %0d was not answered", posted[i]));
      env::results.delete(posted[i]);
    end
    posted.delete();
  endtask

  task automatic post_write(logic [15:0] address, logic [31:0] data);
    int id;
    config_post(address, 1, data, id);
    posted.push_back(id);
  endtask

  task automatic read_counter(logic [15:0] address, output int count);
    logic [31:0] data;
    config_read(address, data);
    count = int'(data[15:0]);
  endtask

  task automatic expect_counter(logic [15:0] address, int expected, string name);
    int count;
    read_counter(address, count);
    if (count != expected)
      report::fail($sformatf("%s is %0d, expected %0d", name, count, expected));
  endtask

  task automatic read_status(int flow, output int fill, output int credit, output int stored,
                             output int state);
    logic [31:0] data;
    config_read(flow_address(flow, FLOW_STATUS), data);
    fill = int'(data[7:0]);
    credit = int'(data[15:8]);
    stored = int'(data[17:16]);
    state = int'(data[19:18]);
  endtask

  task automatic read_thresholds(int flow, output int low, output int start_level,
                                 output int high);
    logic [31:0] data;
    config_read(flow_address(flow, THRESHOLDS), data);
    low = int'(data[7:0]);
    start_level = int'(data[15:8]);
    high = int'(data[23:16]);
  endtask

  task automatic grant(int flow, int count, bit absolute);
    env::grants.push_back('{due: 0, flow: flow, absolute: absolute, count: count});
  endtask

  // =============================================================
  // Flow setup
  // =============================================================

  function automatic flow_setup_t line_flow(int flow, int start, int size, int low, int start_level,
                                            int high, real bytes_per_line_cycle);
    flow_setup_t setup;
    setup.flow = flow;
    setup.start = start;
    setup.size = size;
    setup.low = low;
    setup.start_level = start_level;
    setup.high = high;
    setup.out_bytes = env::bytes_per_round(bytes_per_line_cycle);
    setup.in_cells = setup.out_bytes / CELL_BYTES * (1.0 + 1.0 / 1024.0);
    setup.ingress = 1;
    setup.egress = 1;
    setup.far = 0;
    return setup;
  endfunction

  task automatic set_drain(int cycles);
    drain_cycles = cycles;
    config_write(REG_DRAIN_CYCLES, 32'(cycles));
    env::drain_cycles = cycles;
  endtask

  // Egress first, then ingress once every region is in Fill and its
  // absolute credit has gone out.
  task automatic setup_flows(flow_setup_t setups[$]);
    int fill;
    int credit;
    int stored;
    int state;
    foreach (setups[i]) begin
      flow_setup_t s;
      s = setups[i];
      flow_table[s.flow] = s;
      flow_used[s.flow] = 1;
      env::set_far_mode(s.flow, s.far);
      post_write(flow_address(s.flow, REGION), {16'h0, 8'(s.size), 8'(s.start)});
      post_write(flow_address(s.flow, THRESHOLDS), {8'h0, 8'(s.high), 8'(s.start_level), 8'(s.low)});
      post_write(flow_address(s.flow, OUT_RATE), rate_word(s.out_bytes));
      post_write(flow_address(s.flow, IN_RATE), rate_word(s.in_cells));
      if (s.egress)
        post_write(flow_address(s.flow, FLOW_CONTROL), 32'h2);
    end
    config_sync();
    core_cycles(drain_cycles + 4 * env::fabric_delay + 64);
    foreach (setups[i]) begin
      if (!setups[i].egress)
        continue;
      read_status(setups[i].flow, fill, credit, stored, state);
      if (state != STATE_FILL && state != STATE_RUN)
        report::fail($sformatf("flow %0d in state %0d after Flush, expected Fill", setups[i].flow,
                               state));
    end
    foreach (setups[i])
      if (setups[i].ingress)
        post_write(flow_address(setups[i].flow, FLOW_CONTROL), {30'h0, setups[i].egress, 1'b1});
    config_sync();
  endtask

  // =============================================================
  // Fill checks
  // =============================================================

  // Mode 0 checks that no fill exceeds high. Mode 1 also holds a flow in
  // Run between low and one cell above the upper correction mark, which
  // a stalled playout leaves within a few hundred cycles.
  task automatic fill_poller();
    int index;
    int flow;
    int fill;
    int credit;
    int stored;
    int state;
    int low;
    int start_level;
    int high;
    int high_after;
    int ignore;
    int mark;
    index = 0;
    while (!poll_stop) begin
      if (poll_flows.size() == 0) begin
        core_cycles(16);
        continue;
      end
      flow = poll_flows[index % poll_flows.size()];
      index++;
      read_thresholds(flow, low, start_level, high);
      read_status(flow, fill, credit, stored, state);
      read_thresholds(flow, ignore, ignore, high_after);
      if (high_after > high)
        high = high_after;
      poll_count++;
      if (fill < poll_fill_low)
        poll_fill_low = fill;
      if (fill > poll_fill_high)
        poll_fill_high = fill;
      core_cycles(24);
      if (fill > high)
        report::fail($sformatf("flow %0d fill %0d above high %0d", flow, fill, high));
      if (poll_mode == 1 && state == STATE_RUN) begin
        mark = (start_level + high) / 2;
        if (fill < low || fill > mark + 1)
          report::fail($sformatf("flow %0d fill %0d outside %0d to %0d in Run", flow, fill, low,
                                 mark + 1));
      end
    end
  endtask

  task automatic start_polling(int flows[$], int mode);
    poll_flows = flows;
    poll_mode = mode;
    poll_stop = 0;
    poll_fill_low = BUFFER_CELLS;
    poll_fill_high = 0;
    fork
      fill_poller();
    join_none
  endtask

  task automatic stop_polling();
    poll_stop = 1;
    core_cycles(200);
  endtask

  // =============================================================
  // End of traffic
  // =============================================================

  // At rest, every cell of a line stream is delivered, counted missing by an
  // announced gap, held in its region or stored at ingress, and the credit
  // that the far end holds plus the fill equals high.
  task automatic settle_and_check(bit conservation);
    int fill;
    int credit;
    int stored;
    int state;
    int low;
    int start_level;
    int high;
    int accounted;
    int far_credit;
    region_model region;
    env::source_on = 0;
    for (int f = 0; f < FLOWS; f++)
      env::far_send[f] = 0;
    wait_quiet(800, 60000);
    for (int f = 0; f < FLOWS; f++) begin
      if (!flow_used[f])
        continue;
      read_status(f, fill, credit, stored, state);
      read_thresholds(f, low, start_level, high);
      if (low != flow_table[f].low || start_level != flow_table[f].start_level ||
          high != flow_table[f].high)
        report::fail($sformatf("flow %0d thresholds %0d %0d %0d, configured %0d %0d %0d", f, low,
                               start_level, high, flow_table[f].low, flow_table[f].start_level,
                               flow_table[f].high));
      if (credit != env::ingress_credit[f].balance)
        report::fail($sformatf("flow %0d fabric credit %0d, the far end granted %0d", f, credit,
                               env::ingress_credit[f].balance));
      if (flow_table[f].egress && flow_table[f].out_bytes > 0.0 && state == STATE_RUN)
        report::fail($sformatf("flow %0d still in Run at rest with fill %0d", f, fill));
      if (flow_table[f].egress && state == STATE_FILL && fill > 0 && fill >= start_level)
        report::fail($sformatf("flow %0d in Fill at rest with fill %0d, start level %0d", f, fill,
                               start_level));
      if (flow_table[f].egress && (state == STATE_FILL || state == STATE_RUN)) begin
        region = new;
        region.fill = fill;
        region.high = high;
        far_credit = env::far_mode[f] ? env::far_credit[f].balance : env::ingress_credit[f].balance;
        if (far_credit != region.credit_at_rest())
          report::fail($sformatf("flow %0d at rest: far end credit %0d + fill %0d, high %0d",
                                 f, far_credit, fill, high));
      end
      if (conservation && env::loop_mode[f] && flow_table[f].egress) begin
        accounted = env::egress_order.count[0][f] + env::egress_order.missing[0][f] + fill + stored;
        if (accounted != env::source_cells(f))
          report::fail($sformatf("flow %0d: %0d cells offered, %0d delivered, %0d missing, %0d held, %0d stored",
                                 f, env::source_cells(f), env::egress_order.count[0][f],
                                 env::egress_order.missing[0][f], fill, stored));
      end
      if (conservation && env::far_mode[f] && flow_table[f].egress) begin
        accounted = env::egress_order.count[1][f] + env::egress_order.missing[1][f] + fill +
                    env::far_dropped[f];
        if (accounted != env::far_next_cell[f])
          report::fail($sformatf("flow %0d: far end sent %0d cells, %0d delivered, %0d missing, %0d held, %0d dropped in Idle",
                                 f, env::far_next_cell[f], env::egress_order.count[1][f],
                                 env::egress_order.missing[1][f], fill, env::far_dropped[f]));
      end
    end
  endtask

  task automatic expect_no_drops(bit underruns);
    expect_counter(REG_INGRESS_DROPS, 0, "INGRESS_DROPS");
    expect_counter(REG_EGRESS_DISABLED_DROPS, 0, "EGRESS_DISABLED_DROPS");
    expect_counter(REG_EGRESS_OVERFLOW_DROPS, 0, "EGRESS_OVERFLOW_DROPS");
    if (underruns)
      expect_counter(REG_UNDERRUNS, 0, "UNDERRUNS");
  endtask

  // =============================================================
  // Resets
  // =============================================================

  task automatic wait_reset_ready();
    while (!(env::core_ready && env::lrx_ready && rst_ltx_n))
      @(posedge clk_core);
    core_cycles(4);
  endtask

  // Reset pin low for hold_ns, asserted offset_ns after an edge of the
  // chosen reference clock, so the phase against the other clocks varies.
  task automatic pulse_reset(int which, int reference, real offset_ns, real hold_ns);
    case (reference)
      0: @(posedge clk_core);
      1: @(posedge clk_lrx);
      default: @(posedge clk_ltx);
    endcase
    #(offset_ns);
    case (which)
      0: rst_core_n = 1'b0;
      1: rst_lrx_n = 1'b0;
      default: rst_ltx_n = 1'b0;
    endcase
    #(hold_ns);
    case (which)
      0: rst_core_n = 1'b1;
      1: rst_lrx_n = 1'b1;
      default: rst_ltx_n = 1'b1;
    endcase
  endtask

  // Leaves a word on the ltx pins with tready low
  task automatic word_waiting();
    while (!(ltx_tvalid && !ltx_tready)) begin
      env::ready_forced_low = 0;
      @(negedge clk_ltx);
      if (ltx_tvalid) begin
        env::ready_forced_low = 1;
        @(posedge clk_ltx);
        @(negedge clk_ltx);
      end
    end
  endtask

  task automatic release_ready_later(int cycles);
    fork
      begin
        ltx_cycles(cycles);
        env::ready_forced_low = 0;
      end
    join_none
  endtask

  task automatic initial_reset();
    rst_core_n = 1'b0;
    rst_lrx_n = 1'b0;
    rst_ltx_n = 1'b0;
    #(50.3);
    rst_lrx_n = 1'b1;
    #(7.6);
    rst_ltx_n = 1'b1;
    #(3.3);
    rst_core_n = 1'b1;
    wait_reset_ready();
  endtask

  task automatic read_engine_count();
    int id;
    config_t answer;
    config_post(REG_ENGINE_COUNT, 0, 32'h0, id, 0);
    config_wait(id, answer);
    env::engines = int'(answer.data[3:0]);
    env::registers.engines = env::engines;
    if (answer.error || answer.data[31:4] != 0 || env::engines < 4 || env::engines > 12)
      report::fail($sformatf("ENGINE_COUNT reads %h", answer.data));
  endtask

  // =============================================================
  // Tests
  // =============================================================

  // -------------------------------------------------------------
  // Workload: every flow at full line load, one 64-cell burst
  // -------------------------------------------------------------

  task automatic full_load_flows(int count, int size, int low, int start_level, int high);
    flow_setup_t setups[$];
    for (int f = 0; f < count; f++)
      setups.push_back(line_flow(f, size * f, size, low, start_level, high,
                                 real'(CELL_BYTES) / count));
    setup_flows(setups);
  endtask

  task automatic start_source(int flows[$], real bytes_per_line_cycle, int smallest);
    env::source_smallest = smallest;
    env::source_words_left = -1;
    env::source_single_flow = -1;
    foreach (flows[i]) begin
      env::source_rate[flows[i]] = bytes_per_line_cycle;
      env::source_credit[flows[i]] = CELL_BYTES;
      env::source_flow_on[flows[i]] = 1;
    end
    env::source_on = 1;
  endtask

  // Holds the loop's data cells until 64 wait and the bound allows a full
  // burst, then lets them go back to back.
  task automatic fabric_burst(int cells, bit tag);
    env::hold_data = 1;
    while (env::held_count < cells || env::bucket > 0)
      @(posedge clk_core);
    if (tag)
      env::burst_tag_remaining = cells;
    env::hold_data = 0;
    while (env::held_count > 0)
      @(posedge clk_core);
  endtask

  task automatic wait_lead();
    longint start;
    start = env::core_cycle;
    while (env::ltx_lead_armed) begin
      @(posedge clk_core);
      if (env::core_cycle - start > 20000) begin
        report::fail("ltx never reached its 32-word lead");
        return;
      end
    end
  endtask

  task automatic test_workload();
    int all[$];
    longint window_cycles;
    longint taken;
    int fill;
    int credit;
    int stored;
    int state;
    int figure;

    set_drain(480);
    full_load_flows(FLOWS, 8, 3, 5, 8);
    for (int f = 0; f < FLOWS; f++)
      all.push_back(f);
    start_source(all, 1.0, CELL_BYTES);

    // Window opens after the lead and a settling time
    wait_lead();
    ltx_cycles(400);
    env::ltx_no_gap = 1;
    env::ltx_window_on = 1;
    core_cycles(3000);
    fabric_burst(2 * BURST_ALLOWANCE, 1);
    core_cycles(4000);
    env::ltx_window_on = 0;
    expect_no_drops(1);
    env::source_on = 0;
    env::ltx_no_gap = 0;
    window_cycles = env::source_last_cycle - env::source_first_cycle + 1;

    settle_and_check(1);
    taken = 0;
    for (int f = 0; f < FLOWS; f++) begin
      read_status(f, fill, credit, stored, state);
      taken += env::egress_order.count[0][f] + fill + stored;
    end
    if (env::burst_last_cycle - env::burst_first_cycle + 1 != 2 * BURST_ALLOWANCE)
      report::fail($sformatf("fabric burst spread over %0d cycles",
                             env::burst_last_cycle - env::burst_first_cycle + 1));

    figure = int'(taken * 1000 / window_cycles);
    $display("FIGURE line_rx_words_per_kcycle %0d", figure);
    figure = int'(env::ltx_window_words * 1000 / env::ltx_window_cycles);
    $display("FIGURE line_tx_words_per_kcycle %0d", figure);
    figure = int'(longint'(env::burst_cells_delivered) * 1000 /
                  (env::burst_last_cycle - env::burst_first_cycle + 1));
    $display("FIGURE fabric_rx_cells_per_kcycle %0d", figure);
    report::note($sformatf("line rx %0d words in %0d cycles, line tx %0d words in %0d cycles, burst %0d of %0d cells",
                           taken, window_cycles, env::ltx_window_words, env::ltx_window_cycles,
                           env::burst_cells_delivered, env::burst_cells));
  endtask

  // -------------------------------------------------------------
  // Random tready: every word once and in order
  // -------------------------------------------------------------

  task automatic test_random_ready();
    flow_setup_t setups[$];
    int flows[$];
    int start;
    int size;
    start = 0;
    for (int i = 0; i < 16; i++) begin
      size = (i % 2 == 0) ? 13 : 19;
      setups.push_back(line_flow(2 * i, start, size, 2, 5, size, 0.875));
      flows.push_back(2 * i);
      start += size;
    end
    set_drain(480);
    setup_flows(setups);
    env::ready_percent = 70;
    env::ready_low_stretch = 12;
    env::source_empty_percent = 5;
    start_source(flows, 0.875, 8);

    // Long stalls fill the egress FIFO and then the regions up to high
    for (int stall = 0; stall < 4; stall++) begin
      core_cycles(2500);
      env::ready_forced_low = 1;
      ltx_cycles(test_random.range(150, 300));
      env::ready_forced_low = 0;
    end
    core_cycles(2000);
    expect_no_drops(0);
    settle_and_check(1);
    report::note($sformatf("%0d words on ltx", env::ltx_words));
  endtask

  // -------------------------------------------------------------
  // Line clock at +20 and -20 ppm, starts at every slot phase
  // -------------------------------------------------------------

  task automatic test_ppm();
    flow_setup_t setups[$];
    int order[4] = '{0, 8, 16, 24};
    longint first;
    int segment_words;
    for (int i = 0; i < 4; i++)
      setups.push_back(line_flow(order[i], 64 * i, 64, 8, 16, 60, real'(CELL_BYTES)));
    set_drain(480);
    setup_flows(setups);
    segment_words = 200;

    // Segment s starts 513 s core cycles after the first, so the start
    // moves one cycle against the round from one segment to the next, and
    // flows 0, 8, 16 and 24 in turn cover all 32 phases of their slots.
    first = env::core_cycle + 100;
    for (int s = 0; s < 32; s++) begin
      while (env::core_cycle < first + 513 * s)
        @(posedge clk_core);
      env::lrx_ppm = (s < 16) ? 20.0 : -20.0;
      env::source_single_flow = order[s % 4];
      env::source_words_left = segment_words;
      env::source_on = 1;
    end
    while (env::source_words_left != 0)
      @(posedge clk_core);
    core_cycles(400);
    expect_counter(REG_INGRESS_DROPS, 0, "INGRESS_DROPS");
    env::source_single_flow = -1;
    settle_and_check(1);
    expect_no_drops(0);
  endtask

  // -------------------------------------------------------------
  // Ramps on every engine, up and down
  // -------------------------------------------------------------

  ramp_model ramps[12];
  rate_t     ramp_start_in[12];
  rate_t     ramp_start_out[12];
  int        ramp_start_low[12];
  int        ramp_start_high[12];
  int        ramp_flow[12];
  bit        ramp_running;

  function automatic rate_t step_for(rate_t from, rate_t to, int steps);
    rate_t distance;
    distance = (from > to) ? from - to : to - from;
    return (distance + rate_t'(steps) - 1) / rate_t'(steps);
  endfunction

  task automatic program_ramp(int engine, int flow, rate_t in_now, rate_t out_now, rate_t in_target,
                              rate_t out_target, int low_now, int high_now, int low_target,
                              int high_target, int steps);
    ramp_model model;
    model = new;
    model.in_rate = in_now;
    model.out_rate = out_now;
    model.in_target = in_target;
    model.out_target = out_target;
    model.in_step = step_for(in_now, in_target, steps);
    model.out_step = step_for(out_now, out_target, steps);
    model.low = low_now;
    model.high = high_now;
    model.low_target = low_target;
    model.high_target = high_target;
    ramps[engine] = model;
    ramp_start_in[engine] = in_now;
    ramp_start_out[engine] = out_now;
    ramp_start_low[engine] = low_now;
    ramp_start_high[engine] = high_now;
    ramp_flow[engine] = flow;
    post_write(engine_address(engine, IN_TARGET), in_target);
    post_write(engine_address(engine, IN_STEP), model.in_step);
    post_write(engine_address(engine, OUT_TARGET), out_target);
    post_write(engine_address(engine, OUT_STEP), model.out_step);
    post_write(engine_address(engine, THRESHOLD_TARGET), {8'h0, 8'(high_target), 8'h0, 8'(low_target)});
  endtask

  // Line rates of the ramped flows follow the model's steps, as the
  // mapper and the far end follow the resize.
  task automatic follow_ramps(int engines, int tick, bit loop_source[12], bit far_source[12]);
    bit busy;
    busy = 1;
    while (busy && ramp_running) begin
      core_cycles(tick);
      busy = 0;
      for (int e = 0; e < engines; e++) begin
        ramps[e].tick();
        if (!ramps[e].done())
          busy = 1;
        if (loop_source[e])
          env::source_rate[ramp_flow[e]] = rate_value(ramps[e].out_rate) /
                                           (ROUND_CYCLES * env::core_ns / env::lrx_ns);
        if (far_source[e])
          env::far_rate[ramp_flow[e]] = rate_value(ramps[e].out_rate) / (CELL_BYTES * ROUND_CYCLES);
      end
    end
  endtask

  task automatic start_engine(int engine);
    env::registers.flow_busy[ramp_flow[engine]] = 1;
    env::registers.thresholds_moving[ramp_flow[engine]] = 1;
    post_write(engine_address(engine, ENGINE_CONTROL), {19'h0, 5'(ramp_flow[engine]), 7'h0, 1'b1});
  endtask

  // Starts every engine, checks its steps while busy and its end state
  task automatic run_ramps(int engines, int tick, bit loop_source[12], bit far_source[12],
                           input bit started_before[12] = '{default: 0});
    longint started;
    longint finished;
    logic [31:0] data;
    bit busy;
    int ticks;
    int low;
    int start_level;
    int high;

    for (int e = 0; e < engines; e++)
      if (!started_before[e])
        start_engine(e);
    config_sync();
    started = env::core_cycle;
    ramp_running = 1;
    fork
      follow_ramps(engines, tick, loop_source, far_source);
    join_none

    // An engine shows the rates of its previous ramp until it takes the
    // flow's active rates in the flow's next slot
    core_cycles(ROUND_CYCLES);
    busy = 1;
    while (busy) begin
      busy = 0;
      for (int e = 0; e < engines; e++) begin
        config_read(engine_address(e, ENGINE_CONTROL), data);
        if (data[1])
          report::fail($sformatf("engine %0d rejected its start on flow %0d", e, ramp_flow[e]));
        if (int'(data[12:8]) != ramp_flow[e])
          report::fail($sformatf("engine %0d reads flow %0d, started on %0d", e, data[12:8],
                                 ramp_flow[e]));
        core_cycles(8);
        if (!data[0])
          continue;
        busy = 1;
        config_read(engine_address(e, IN_RATE_NOW), data);
        if (!ramp_model::on_path(ramp_start_in[e], ramps[e].in_target, ramps[e].in_step, data))
          report::fail($sformatf("engine %0d ingress rate %h is not a step from %h to %h by %h",
                                 e, data, ramp_start_in[e], ramps[e].in_target, ramps[e].in_step));
        config_read(engine_address(e, OUT_RATE_NOW), data);
        if (!ramp_model::on_path(ramp_start_out[e], ramps[e].out_target, ramps[e].out_step, data))
          report::fail($sformatf("engine %0d egress rate %h is not a step from %h to %h by %h",
                                 e, data, ramp_start_out[e], ramps[e].out_target, ramps[e].out_step));
      end
      if (env::core_cycle - started > 40 * tick + 8000) begin
        report::fail("ramp engines still busy");
        break;
      end
    end
    finished = env::core_cycle;
    ramp_running = 0;

    // End state
    ticks = 0;
    for (int e = 0; e < engines; e++) begin
      ramp_model copy;
      copy = new;
      copy.in_rate = ramp_start_in[e];
      copy.out_rate = ramp_start_out[e];
      copy.in_target = ramps[e].in_target;
      copy.out_target = ramps[e].out_target;
      copy.in_step = ramps[e].in_step;
      copy.out_step = ramps[e].out_step;
      copy.low = ramp_start_low[e];
      copy.high = ramp_start_high[e];
      copy.low_target = ramps[e].low_target;
      copy.high_target = ramps[e].high_target;
      if (copy.ticks_needed() > ticks)
        ticks = copy.ticks_needed();
      config_expect(engine_address(e, IN_RATE_NOW), 32'hFFFF_FFFF, ramps[e].in_target,
                    "IN_RATE_NOW after the ramp");
      config_expect(engine_address(e, OUT_RATE_NOW), 32'hFFFF_FFFF, ramps[e].out_target,
                    "OUT_RATE_NOW after the ramp");
      read_thresholds(ramp_flow[e], low, start_level, high);
      if (low != ramps[e].low_target || high != ramps[e].high_target ||
          start_level != flow_table[ramp_flow[e]].start_level)
        report::fail($sformatf("flow %0d thresholds %0d %0d %0d after the ramp, expected %0d %0d %0d",
                               ramp_flow[e], low, start_level, high, ramps[e].low_target,
                               flow_table[ramp_flow[e]].start_level, ramps[e].high_target));
      flow_table[ramp_flow[e]].low = low;
      flow_table[ramp_flow[e]].high = high;
      env::registers.flow_busy[ramp_flow[e]] = 0;
      env::registers.value[flow_address(ramp_flow[e], THRESHOLDS)] =
        {8'h0, 8'(high), 8'(start_level), 8'(low)};
      env::registers.thresholds_moving[ramp_flow[e]] = 0;
    end
    report::note($sformatf("ramps done in %0d cycles, %0d ticks of %0d", finished - started, ticks,
                           tick));
    if (finished - started < longint'(ticks - 1) * tick)
      report::fail($sformatf("ramps of %0d ticks done after %0d cycles", ticks, finished - started));
    if (finished - started > longint'(ticks + 2) * tick + 600)
      report::fail($sformatf("ramps of %0d ticks took %0d cycles", ticks, finished - started));
  endtask

  task automatic far_hold_and_burst(int flow);
    while (ramp_running) begin
      env::far_hold[flow] = 1;
      core_cycles(test_random.range(10, 40));
      env::far_hold[flow] = 0;
      env::far_burst[flow] = 1;
      core_cycles(test_random.range(10, 30));
    end
    env::far_hold[flow] = 0;
    env::far_burst[flow] = 0;
  endtask

  task automatic test_ramp();
    flow_setup_t setups[$];
    flow_setup_t far_setup;
    flow_setup_t late_setup;
    int engines;
    int size;
    int far_flow;
    int poll[$];
    int late[4] = '{3, 7, 11, 15};
    bit loop_source[12];
    bit far_source[12];
    real low_rate[12];
    real high_rate[12];
    rate_t in_now[12];
    rate_t out_now[12];

    // Ramped flows spread over the flow numbers, each at its own rate
    engines = env::engines;
    size = (BUFFER_CELLS - 32) / engines;
    if (size > 24)
      size = 24;
    for (int e = 0; e < engines; e++) begin
      ramp_flow[e] = (4 * e + 1) % 31;
      low_rate[e] = 1.2 + 0.1 * e;
      high_rate[e] = 2.0 + 0.1 * e;
      loop_source[e] = e < engines - 1;
      far_source[e] = e == engines - 1;
      if (e < engines - 1)
        setups.push_back(line_flow(ramp_flow[e], size * e, size, 3, 6, 12, low_rate[e]));
      poll.push_back(ramp_flow[e]);
    end
    far_flow = ramp_flow[engines - 1];
    far_setup = line_flow(far_flow, size * (engines - 1), size, 2, 6, 12, 0.0);
    far_setup.out_bytes = 64.0;
    far_setup.in_cells = 0.0;
    far_setup.ingress = 0;
    far_setup.far = 1;
    setups.push_back(far_setup);

    // Four flows whose rates are written only while the engines step
    for (int i = 0; i < 4; i++) begin
      late_setup = line_flow(late[i], BUFFER_CELLS - 8 * (i + 1), 8, 1, 3, 8, 0.0);
      setups.push_back(late_setup);
    end

    config_write(REG_RAMP_TICK, 32'(MIN_RAMP_TICK));
    set_drain(480);
    setup_flows(setups);
    for (int e = 0; e < engines - 1; e++) begin
      env::source_rate[ramp_flow[e]] = low_rate[e];
      env::source_credit[ramp_flow[e]] = CELL_BYTES;
      env::source_flow_on[ramp_flow[e]] = 1;
    end
    env::source_smallest = CELL_BYTES;
    env::source_words_left = -1;
    env::source_on = 1;
    env::far_rate[far_flow] = 64.0 / (CELL_BYTES * ROUND_CYCLES);
    env::far_send[far_flow] = 1;
    core_cycles(2500);
    start_polling(poll, 0);

    // Up, while the rate writes of the late flows meet the engines' writes
    for (int e = 0; e < engines - 1; e++)
      program_ramp(e, ramp_flow[e], rate_word(setups[e].in_cells), rate_word(setups[e].out_bytes),
                   rate_word(setups[e].in_cells * high_rate[e] / low_rate[e]),
                   rate_word(env::bytes_per_round(high_rate[e])), 3, 12, 4, 16, 16);
    program_ramp(engines - 1, far_flow, 0, rate_word(64.0), 0, rate_word(96.0), 2, 12, 3, 16, 16);
    config_sync();
    fork
      begin
        for (int i = 0; i < 4; i++) begin
          late_setup = line_flow(late[i], 0, 0, 0, 0, 0, 0.5);
          env::source_rate[late[i]] = 0.5;
          env::source_credit[late[i]] = 0.0;
          env::source_flow_on[late[i]] = 1;
          flow_table[late[i]].in_cells = late_setup.in_cells;
          flow_table[late[i]].out_bytes = late_setup.out_bytes;
        end
        core_cycles(100);
        for (int i = 0; i < 4; i++) begin
          post_write(flow_address(late[i], OUT_RATE), rate_word(flow_table[late[i]].out_bytes));
          if (i < 2)
            core_cycles(8);
          post_write(flow_address(late[i], IN_RATE), rate_word(flow_table[late[i]].in_cells));
          if (i < 2)
            core_cycles(8);
        end
      end
    join_none
    run_ramps(engines, MIN_RAMP_TICK, loop_source, far_source);
    core_cycles(1500);
    expect_counter(REG_UNDERRUNS, 0, "UNDERRUNS after the ramps up");

    // Rates nudged off the engines' last steps, so that each engine must
    // take its start from the flow's active rates
    for (int e = 0; e < engines; e++) begin
      in_now[e] = (e < engines - 1) ? ramps[e].in_target + rate_t'(16 * (e + 1)) : 0;
      out_now[e] = ramps[e].out_target + rate_t'(8 * (e + 1));
      post_write(flow_address(ramp_flow[e], IN_RATE), in_now[e]);
      post_write(flow_address(ramp_flow[e], OUT_RATE), out_now[e]);
    end
    config_sync();
    core_cycles(2 * ROUND_CYCLES);

    // Down, with the far end holding its credit and spending it in bursts
    for (int e = 0; e < engines - 1; e++)
      program_ramp(e, ramp_flow[e], in_now[e], out_now[e], rate_word(setups[e].in_cells),
                   rate_word(setups[e].out_bytes), 4, 16, 3, 12, 16);
    program_ramp(engines - 1, far_flow, 0, out_now[engines - 1], 0, rate_word(32.0), 3, 16, 2, 8, 16);
    config_sync();
    ramp_running = 1;
    fork
      far_hold_and_burst(far_flow);
    join_none
    run_ramps(engines, MIN_RAMP_TICK, loop_source, far_source);
    core_cycles(1500);
    stop_polling();
    report::note($sformatf("%0d fill checks", poll_count));
    expect_no_drops(0);
    settle_and_check(1);
    check_move_meets_cell();
  endtask

  // -------------------------------------------------------------
  // Lowering of high that meets a cell
  // -------------------------------------------------------------

  // Ramp of one flow's high, with low and the rates held
  task automatic move_high(int engine, int flow, int target);
    post_write(engine_address(engine, THRESHOLD_TARGET), {8'h0, 8'(target), 8'h0, 8'(flow_table[flow].low)});
    ramp_flow[engine] = flow;
    start_engine(engine);
  endtask

  // Peak fill over a few reads spread across a round
  task automatic peak_fill(int flow, output int peak);
    int fill;
    int credit;
    int stored;
    int state;
    peak = 0;
    for (int i = 0; i < 4; i++) begin
      read_status(flow, fill, credit, stored, state);
      if (state != STATE_RUN)
        report::fail($sformatf("flow %0d in state %0d while it plays out", flow, state));
      if (fill > peak)
        peak = fill;
      core_cycles(7);
    end
  endtask

  // A cell that meets a lowering of high in one cycle is compared with the
  // new high. Flows 20 to 23 each receive and play out two cells a round,
  // so the fill holds and credit is owed in every slot, and their cells keep
  // one offset from the flow's own slot. Each pass raises high to 12 cells
  // above the peak fill and lowers it to 6, a cell a tick. The offset moves
  // by one cycle a pass, so in one of the 16 passes every lowering meets a
  // cell, one of them with 8 or 9 cells of headroom.
  task automatic check_move_meets_cell();
    flow_setup_t setups[$];
    flow_setup_t setup;
    int peak[FLOWS];
    int target;
    logic [31:0] data;

    for (int f = 0; f < FLOWS; f++) begin
      if (flow_used[f])
        post_write(flow_address(f, FLOW_CONTROL), 32'h0);
      flow_used[f] = 0;
    end
    config_sync();
    config_write(REG_UNDERRUNS, 32'h0);
    for (int f = 20; f < 24; f++) begin
      setup = line_flow(f, 32 * (f - 20), 32, 1, 4, 16, 0.0);
      setup.out_bytes = 64.0;
      setup.in_cells = 0.0;
      setup.ingress = 0;
      setup.far = 1;
      setups.push_back(setup);
    end
    config_write(REG_RAMP_TICK, 32'(MIN_RAMP_TICK));
    setup_flows(setups);
    for (int e = 0; e < 4; e++) begin
      post_write(engine_address(e, IN_TARGET), 32'h0);
      post_write(engine_address(e, IN_STEP), 32'h0);
      post_write(engine_address(e, OUT_TARGET), rate_word(64.0));
      post_write(engine_address(e, OUT_STEP), 32'h0);
    end
    config_sync();
    for (int f = 20; f < 24; f++) begin
      env::far_rate[f] = 2.0 / ROUND_CYCLES;
      env::far_phase[f] = f % 16;
      env::far_send[f] = 1;
    end
    core_cycles(20 * ROUND_CYCLES);

    for (int pass = 0; pass < 16; pass++) begin
      for (int f = 20; f < 24; f++)
        env::far_phase[f] = (pass + f) % 16;
      core_cycles(4 * ROUND_CYCLES);
      for (int f = 20; f < 24; f++)
        peak_fill(f, peak[f]);

      // Up to 12 above the peak fill, then down to 6
      for (int step = 0; step < 2; step++) begin
        for (int f = 20; f < 24; f++)
          move_high(f - 20, f, peak[f] + ((step == 0) ? 12 : 6));
        config_sync();
        core_cycles(9 * MIN_RAMP_TICK);
        for (int f = 20; f < 24; f++) begin
          target = peak[f] + ((step == 0) ? 12 : 6);
          config_read(engine_address(f - 20, ENGINE_CONTROL), data);
          if (data[0])
            report::fail($sformatf("engine %0d still busy moving flow %0d high to %0d", f - 20, f,
                                   target));
          env::registers.flow_busy[f] = 0;
          env::registers.thresholds_moving[f] = 0;
          flow_table[f].high = target;
          env::registers.value[flow_address(f, THRESHOLDS)] =
            {8'h0, 8'(target), 8'(flow_table[f].start_level), 8'(flow_table[f].low)};
          config_expect(flow_address(f, THRESHOLDS), 32'h00FF_FFFF,
                        env::registers.value[flow_address(f, THRESHOLDS)], "THRESHOLDS after a move");
        end
      end
    end

    expect_no_drops(1);
    for (int f = 20; f < 24; f++) begin
      env::far_send[f] = 0;
      env::far_phase[f] = -1;
    end
    settle_and_check(1);
  endtask

  // -------------------------------------------------------------
  // Release reads against packer writes, an unconfigured flow
  // -------------------------------------------------------------

  int granted[FLOWS];
  bit granting;

  task automatic grant_completed(int first, int last);
    int count;
    for (int f = first; f <= last; f++) begin
      count = env::source_cells(f) - granted[f];
      if (count > 255)
        count = 255;
      if (count > 0) begin
        grant(f, count, 0);
        granted[f] += count;
      end
    end
  endtask

  task automatic test_collision();
    flow_setup_t setups[$];
    flow_setup_t setup;
    int all[$];
    longint counts[FLOWS];
    for (int f = 0; f < 16; f++)
      setups.push_back(line_flow(f, 16 * f, 16, 2, 5, 12, 1.0));
    for (int f = 16; f < 31; f++) begin
      setup = line_flow(f, 0, 0, 0, 0, 0, 1.0);
      setup.in_cells = 4.0;
      setup.egress = 0;
      setup.far = 1;
      setups.push_back(setup);
    end
    foreach (granted[f])
      granted[f] = 0;
    set_drain(480);
    setup_flows(setups);
    for (int f = 0; f < FLOWS; f++)
      all.push_back(f);
    start_source(all, 1.0, CELL_BYTES);

    // Far end grants in bunches, so that the stored cells of 15 flows are
    // released back to back while the packer writes at full line rate. A
    // flow completes a cell every 75.5 cycles, so with a grant every 70 no
    // flow ever needs a third slot.
    granting = 1;
    fork
      begin
        while (granting) begin
          core_cycles(70);
          grant_completed(16, 30);
        end
      end
    join_none
    for (int round = 0; round < 8; round++) begin
      core_cycles(1400);
      env::hold_all = 1;
      core_cycles(test_random.range(60, 120));
      env::hold_all = 0;
    end
    expect_counter(REG_UNDERRUNS, 0, "UNDERRUNS");
    env::source_on = 0;
    core_cycles(400);
    granting = 0;
    core_cycles(200);
    grant_completed(16, 30);
    core_cycles(200);
    expect_counter(REG_INGRESS_DROPS, env::source_cells(31), "INGRESS_DROPS (flow 31 only)");
    expect_counter(REG_EGRESS_DISABLED_DROPS, 0, "EGRESS_DISABLED_DROPS");
    expect_counter(REG_EGRESS_OVERFLOW_DROPS, 0, "EGRESS_OVERFLOW_DROPS");
    settle_and_check(1);
    for (int f = 16; f < 31; f++)
      if (env::far_rx_cells[f] != env::source_cells(f))
        report::fail($sformatf("flow %0d: %0d cells offered, %0d reached the far end", f,
                               env::source_cells(f), env::far_rx_cells[f]));
    if (env::ingress_order.count[0][31] != 0)
      report::fail("cells of the unconfigured flow left on the fabric");

    // Two cells wait on each far flow, and disabling ingress discards them
    for (int f = 0; f < FLOWS; f++) begin
      env::source_flow_on[f] = f >= 16 && f < 31;
      env::source_rate[f] = 0.0;
      env::source_credit[f] = (f >= 16 && f < 31) ? 2 * CELL_BYTES : 0.0;
    end
    env::source_on = 1;
    core_cycles(300);
    env::source_on = 0;
    for (int f = 16; f < 31; f++) begin
      counts[f] = env::far_rx_cells[f];
      expect_status(f, 0, 2, "two cells with no fabric credit");
      post_write(flow_address(f, FLOW_CONTROL), 32'h0);
    end
    config_sync();
    core_cycles(2 * ROUND_CYCLES);
    for (int f = 16; f < 31; f++) begin
      expect_status(f, 0, 0, "ingress disabled");
      post_write(flow_address(f, FLOW_CONTROL), 32'h1);
      grant(f, 3, 0);
    end
    config_sync();
    core_cycles(300);
    for (int f = 16; f < 31; f++) begin
      expect_status(f, 3, 0, "a grant of 3 with nothing stored");
      if (env::far_rx_cells[f] != counts[f])
        report::fail($sformatf("flow %0d released discarded cells", f));
    end
  endtask

  // -------------------------------------------------------------
  // Resets of one domain in mid-traffic
  // -------------------------------------------------------------

  task automatic loaded_flows(int count, real bytes_per_line_cycle, int low, int start_level,
                              int high);
    flow_setup_t setups[$];
    int flows[$];
    for (int f = 0; f < count; f++) begin
      setups.push_back(line_flow(f, 8 * f, 8, low, start_level, high, bytes_per_line_cycle));
      flows.push_back(f);
    end
    set_drain(480);
    setup_flows(setups);
  endtask

  // Full words first, so that the word sampled on the first edge of the
  // reset is a whole cell that must never appear, then words of 16 to 32
  // bytes, which the reset leaves as residues to be cleared.
  task automatic test_reset_lrx();
    int flows[$];
    int flow;
    int cell_number;
    bit origin;
    for (int f = 0; f < FLOWS; f++)
      flows.push_back(f);
    loaded_flows(FLOWS, 0.5625, 2, 6, 8);
    start_source(flows, 0.5625, CELL_BYTES);
    core_cycles(3000);
    start_polling(flows, 0);

    do begin
      @(posedge clk_lrx);
      #0.4;
    end while (!lrx_tvalid);
    if (stream_decode(lrx_tdata, origin, flow, cell_number)) begin
      env::ingress_order.forbid(0, flow, cell_number);
      env::egress_order.forbid(0, flow, cell_number);
    end else begin
      report::fail("line source word before the reset is not a whole cell");
    end
    rst_lrx_n = 1'b0;
    #(20 * env::lrx_ns + 0.41);
    rst_lrx_n = 1'b1;
    core_cycles(3000);

    env::source_smallest = 16;
    pulse_reset(1, 2, 1.377, 20 * env::lrx_ns + 0.29);
    core_cycles(3000);
    stop_polling();
    expect_no_drops(1);
    settle_and_check(1);
  endtask

  task automatic test_reset_ltx();
    int flows[$];
    real offsets[2] = '{0.377, 0.9};
    int reference[2] = '{0, 1};
    int holds[2] = '{200, 60};
    for (int f = 0; f < FLOWS; f++)
      flows.push_back(f);
    loaded_flows(FLOWS, 0.6, 2, 4, 8);
    start_source(flows, 0.6, CELL_BYTES);
    core_cycles(3000);
    start_polling(flows, 1);
    for (int event_index = 0; event_index < 2; event_index++) begin
      word_waiting();
      env::announce_gap_all(0, 1);
      release_ready_later(6);
      pulse_reset(2, reference[event_index], offsets[event_index],
                  holds[event_index] * env::ltx_ns + 0.53);
      core_cycles(3000);
    end
    stop_polling();
    expect_no_drops(1);
    settle_and_check(1);
  endtask

  // -------------------------------------------------------------
  // Rate words never written since power-up or a core reset
  // -------------------------------------------------------------

  rate_table_model in_rates;
  rate_table_model out_rates;

  // Flow enabled both ways before any rate write. Cells wait at both ends
  // for three rounds, then an engine ramps from the active words, which
  // must read 0 whatever the rate RAMs held.
  task automatic check_unwritten_flow(int flow, int engine);
    int fill;
    int credit;
    int stored;
    int state;
    longint released;
    int returns;
    longint start;
    rate_t in_first;
    rate_t out_first;
    rate_t in_now;
    rate_t out_now;
    rate_t in_seen;
    rate_t out_seen;
    longint finished;
    ramp_model ramp;

    // Flow with egress and ingress enabled and no rate write
    env::set_far_mode(flow, 1);
    post_write(flow_address(flow, REGION), 32'h0000_1400);
    post_write(flow_address(flow, THRESHOLDS), 32'h000A_0201);
    post_write(flow_address(flow, FLOW_CONTROL), 32'h3);
    config_sync();
    core_cycles(flush_cycles(64) + 4 * env::fabric_delay + 64);

    // Cells at both ends, none of which may move at rate 0
    released = env::far_rx_cells[flow];
    returns = env::relative_seen[flow];
    grant(flow, 4, 0);
    far_send_cells(flow, 3, 0);
    source_words(flow, 2);
    core_cycles(3 * ROUND_CYCLES);
    read_status(flow, fill, credit, stored, state);
    if (fill != 3 || stored != 2 || credit != 4 || state != STATE_RUN)
      report::fail($sformatf("flow %0d enabled before any rate write: fill %0d, stored %0d, credit %0d, state %0d, expected 3, 2, 4 and Run at rate 0",
                             flow, fill, stored, credit, state));
    if (env::far_rx_cells[flow] != released)
      report::fail($sformatf("flow %0d released %0d cells with its ingress rate never written", flow,
                             env::far_rx_cells[flow] - released));
    if (env::relative_seen[flow] != returns)
      report::fail($sformatf("flow %0d played out and returned credit with its egress rate never written",
                             flow));

    // Ramp from the active words
    ramp = new;
    ramp.in_rate = in_rates.active(flow);
    ramp.out_rate = out_rates.active(flow);
    ramp.in_target = 5;
    ramp.in_step = 1;
    ramp.out_target = 7;
    ramp.out_step = 1;
    ramp.low = 1;
    ramp.high = 10;
    ramp.low_target = 1;
    ramp.high_target = 10;
    ramp.tick();
    in_first = ramp.in_rate;
    out_first = ramp.out_rate;
    post_write(engine_address(engine, IN_TARGET), 32'd5);
    post_write(engine_address(engine, IN_STEP), 32'd1);
    post_write(engine_address(engine, OUT_TARGET), 32'd7);
    post_write(engine_address(engine, OUT_STEP), 32'd1);
    post_write(engine_address(engine, THRESHOLD_TARGET), 32'h000A_0001);
    config_sync();
    ramp_flow[engine] = flow;
    start_engine(engine);
    config_sync();

    // First step, the first reading other than 0 and 0
    start = env::core_cycle;
    in_seen = 0;
    out_seen = 0;
    while ((in_seen == 0 && out_seen == 0) && env::core_cycle - start < 3 * MIN_RAMP_TICK) begin
      config_read(engine_address(engine, IN_RATE_NOW), in_now);
      config_read(engine_address(engine, OUT_RATE_NOW), out_now);
      if (in_now != 0 || out_now != 0) begin
        in_seen = in_now;
        out_seen = out_now;
      end
    end
    if (in_seen != in_first || out_seen != out_first)
      report::fail($sformatf("flow %0d, engine %0d: IN_RATE_NOW %h and OUT_RATE_NOW %h after the first step, expected %h and %h from unwritten rate words",
                             flow, engine, in_seen, out_seen, in_first, out_first));
    wait_idle(engine, 8 * MIN_RAMP_TICK, finished);
    env::registers.flow_busy[flow] = 0;
    env::registers.thresholds_moving[flow] = 0;
    env::far_send[flow] = 0;

    // The core reset that follows discards the two stored cells
    env::ingress_order.announce_resume(0, flow, env::source_cells(flow));
    env::egress_order.announce_resume(0, flow, env::source_cells(flow));
  endtask

  task automatic core_reset_alone();
    env::announce_gap_all(1, 1);
    env::registers.reset();
    in_rates.reset();
    out_rates.reset();
    pulse_reset(0, 0, 0.3, 16 * env::lrx_ns + 0.37);
    while (!env::core_ready)
      @(posedge clk_core);
    core_cycles(4);
  endtask

  // Flow 10 after power-up on engine 0, then flow 14, whose rates were
  // written and made active before a core reset, on engine 3
  task automatic check_unwritten_rates();
    in_rates = new;
    out_rates = new;
    config_write(REG_RAMP_TICK, 32'(MIN_RAMP_TICK));
    set_drain(64);
    check_unwritten_flow(10, 0);

    // Both banks of flow 14 written and made active in turn
    for (int i = 0; i < 2; i++) begin
      post_write(flow_address(14, IN_RATE), 32'h0034_5678 + 32'(i));
      post_write(flow_address(14, OUT_RATE), 32'h0234_5678 + 32'(i));
      config_sync();
      in_rates.write(14, 32'h0034_5678 + 32'(i));
      out_rates.write(14, 32'h0234_5678 + 32'(i));
      in_rates.flip(14);
      out_rates.flip(14);
      core_cycles(4 * ROUND_CYCLES);
    end
    core_reset_alone();
    config_write(REG_RAMP_TICK, 32'(MIN_RAMP_TICK));
    set_drain(64);
    check_unwritten_flow(14, 3);
    core_reset_alone();
  endtask

  // Engine 1 ends a one-step ramp of the far flow's egress rate, so that its
  // done is set, and engine 0 is in the middle of a long ramp of the same
  // rate when the core reset comes
  task automatic ramps_before_reset(int flow);
    rate_t rate;
    longint start;
    logic [31:0] data;
    rate = rate_word(flow_table[flow].out_bytes);
    config_write(REG_RAMP_TICK, 32'(MIN_RAMP_TICK));
    for (int e = 0; e < 2; e++) begin
      ramp_flow[e] = flow;
      post_write(engine_address(e, IN_TARGET), 32'h0);
      post_write(engine_address(e, IN_STEP), 32'h0);
      post_write(engine_address(e, OUT_TARGET), rate + ((e == 1) ? 1 : 1000));
      post_write(engine_address(e, OUT_STEP), 32'h1);
      post_write(engine_address(e, THRESHOLD_TARGET),
                 {8'h0, 8'(flow_table[flow].high), 8'h0, 8'(flow_table[flow].low)});
    end
    config_sync();

    start_engine(1);
    config_sync();
    start = env::core_cycle;
    data = 32'h1;
    while (data[0] && env::core_cycle - start < 4 * MIN_RAMP_TICK) begin
      core_cycles(ROUND_CYCLES);
      config_read(engine_address(1, ENGINE_CONTROL), data);
    end
    config_expect(engine_address(1, ENGINE_CONTROL), 32'h0000_1F07,
                  {19'h0, 5'(flow), 5'h0, done_next(1'b0, 1'b1, 1'b0, 1'b0, 1'b0), 2'b00},
                  "engine 1 after a one-step ramp");
    env::registers.flow_busy[flow] = 0;
    env::registers.thresholds_moving[flow] = 0;

    start_engine(0);
    config_sync();
    core_cycles(2 * MIN_RAMP_TICK);
    config_expect(engine_address(0, ENGINE_CONTROL), 32'h0000_1F07, {19'h0, 5'(flow), 8'h1},
                  "engine 0 in a long ramp");
    config_read(engine_address(0, OUT_RATE_NOW), data);
    if (data <= rate + 1 || data >= rate + 1000)
      report::fail($sformatf("engine 0 egress rate %h is not inside its ramp from %h to %h", data,
                             rate + 1, rate + 1000));
  endtask

  // The word on the ltx pins when the core reset asserts, with tready low,
  // must stay until taken, and the far end keeps sending on its old credit.
  // The second reset meets a ramp, and its first requests read
  // ENGINE_CONTROL.
  task automatic test_reset_core();
    flow_setup_t loop_setups[$];
    flow_setup_t far_setups[$];
    flow_setup_t far_setup;
    int flows[$];
    int poll[$];
    int id;
    config_t answer;
    real offsets[2] = '{0.29, 1.61};
    int reference[2] = '{1, 2};
    int far_flow;
    int absolutes;
    int lost;
    int old_credit_first;
    int old_credit_cells;
    int controls[2];
    far_flow = 31;
    for (int f = 0; f < 31; f++) begin
      loop_setups.push_back(line_flow(f, 8 * f, 8, 2, 4, 8, 0.6));
      flows.push_back(f);
    end
    far_setup = line_flow(far_flow, 248, 8, 2, 4, 8, 0.0);
    far_setup.out_bytes = 16.0;
    far_setup.in_cells = 0.0;
    far_setup.ingress = 0;
    far_setup.far = 1;
    far_setups.push_back(far_setup);
    poll = flows;
    poll.push_back(far_flow);

    check_unwritten_rates();
    set_drain(480);
    setup_flows(far_setups);
    setup_flows(loop_setups);
    env::far_rate[far_flow] = 16.0 / (CELL_BYTES * ROUND_CYCLES);
    env::far_send[far_flow] = 1;
    start_source(flows, 0.6, CELL_BYTES);
    core_cycles(3000);

    for (int event_index = 0; event_index < 2; event_index++) begin
      if (event_index == 1)
        ramps_before_reset(far_flow);

      // Far end saves up credit, then spends it through the reset
      env::far_hold[far_flow] = 1;
      core_cycles(300);

      word_waiting();
      env::announce_gap_all(1, 1);
      env::registers.reset();
      absolutes = env::far_absolute_seen[far_flow];
      if (event_index == 0) begin
        // A request sampled on the first edge of the reset is not taken
        @(negedge clk_core);
        config_post(REG_RAMP_TICK, 0, 32'h0, lost);
        @(posedge clk_core);
        #0.3;
        rst_core_n = 1'b0;
        #(20 * env::lrx_ns + 0.37);
        rst_core_n = 1'b1;
      end else begin
        pulse_reset(0, reference[event_index], offsets[event_index], 20 * env::lrx_ns + 0.37);
        config_post(engine_address(1, ENGINE_CONTROL), 0, 32'h0, controls[1]);
        config_post(engine_address(0, ENGINE_CONTROL), 0, 32'h0, controls[0]);
      end
      config_post(REG_RAMP_TICK, 0, 32'h0, id);
      while (!env::core_ready)
        @(posedge clk_core);
      old_credit_first = env::far_next_cell[far_flow];
      env::far_hold[far_flow] = 0;
      ltx_cycles(20);
      env::ready_forced_low = 0;
      config_wait(id, answer);
      if (event_index == 0) begin
        if (!env::results.exists(lost) || !env::results[lost].dropped)
          report::fail("a request sampled in the core reset was answered");
        env::results.delete(lost);
      end else begin
        for (int e = 1; e >= 0; e--) begin
          config_wait(controls[e], answer);
          if ((answer.data & 32'h0000_1F07) != {29'h0, done_next(1'b1, 1'b0, 1'b0, 1'b0, 1'b1), 2'b00})
            report::fail($sformatf("engine %0d reads ENGINE_CONTROL %h first after the core reset", e,
                                   answer.data));
        end
      end

      // Restart, where cells sent on the old credit die in Idle or Flush
      set_drain(480);
      setup_flows(far_setups);
      if (env::far_absolute_seen[far_flow] < absolutes + 2 || env::far_absolute_count[far_flow] != 8)
        report::fail($sformatf("flow %0d: %0d absolute credits after the restart, the last %0d",
                               far_flow, env::far_absolute_seen[far_flow] - absolutes,
                               env::far_absolute_count[far_flow]));
      old_credit_cells = env::far_cells_at_absolute[far_flow] - old_credit_first;
      report::note($sformatf("far end sent %0d cells on its old credit", old_credit_cells));
      expect_counter(REG_EGRESS_DISABLED_DROPS, old_credit_cells, "EGRESS_DISABLED_DROPS");
      setup_flows(loop_setups);
      start_polling(poll, 0);
      core_cycles(3000);
      stop_polling();
      expect_counter(REG_EGRESS_OVERFLOW_DROPS, 0, "EGRESS_OVERFLOW_DROPS");
    end
    settle_and_check(1);
  endtask

  // -------------------------------------------------------------
  // Configuration: registers, answers, conflicts, counters
  // -------------------------------------------------------------

  function automatic void all_addresses(ref logic [15:0] addresses[$]);
    addresses.push_back(REG_RAMP_TICK);
    addresses.push_back(REG_DRAIN_CYCLES);
    addresses.push_back(REG_ENGINE_COUNT);
    for (int a = REG_INGRESS_DROPS; a <= REG_CONFIG_DROPS; a++)
      addresses.push_back(16'(a));
    for (int f = 0; f < FLOWS; f++)
      for (int o = 0; o <= FLOW_STATUS; o++)
        addresses.push_back(flow_address(f, o));
    for (int e = 0; e < env::engines; e++)
      for (int o = 0; o <= OUT_RATE_NOW; o++)
        addresses.push_back(engine_address(e, o));
  endfunction

  task automatic check_reset_values();
    logic [15:0] addresses[$];
    int ids[$];
    int id;
    config_t answer;
    all_addresses(addresses);
    foreach (addresses[i]) begin
      config_post(addresses[i], 0, 32'h0, id);
      ids.push_back(id);
    end
    foreach (ids[i]) begin
      config_wait(ids[i], answer);
      if (answer.data != (env::registers.reset_value(addresses[i]) & env::registers.read_mask(addresses[i])))
        report::fail($sformatf("reset value of %h is %h", addresses[i], answer.data));
    end
  endtask

  task automatic check_access();
    logic [15:0] addresses[$];
    logic [15:0] unmapped[$];
    logic [31:0] pattern;
    int id;
    access_e kind;
    int index;
    int offset;

    // Unmapped addresses answer with error
    unmapped = '{16'h0000, 16'h0004, 16'h000F, 16'h0015, 16'h00FF, 16'h0106, 16'h010F, 16'h02FE,
                 16'h0300, 16'h03FF, 16'h0408, 16'h040F, 16'(16'h0400 + 16 * env::engines),
                 16'h0500, 16'h1000, 16'h8001, 16'hFFFF};
    foreach (unmapped[i]) begin
      config_post(unmapped[i], 0, 32'h0, id);
      posted.push_back(id);
      config_post(unmapped[i], 1, 32'hFFFF_FFFF, id);
      posted.push_back(id);
    end
    config_sync();

    // Write a pattern everywhere that a write has no side effect, read back
    all_addresses(addresses);
    foreach (addresses[i]) begin
      kind = env::registers.access(addresses[i]);
      pattern = 32'hA5C3_96F0 ^ {addresses[i], addresses[i]};
      if (addresses[i] == REG_RAMP_TICK || addresses[i] == REG_DRAIN_CYCLES)
        pattern = 32'hFFFF_0000 | pattern;
      if (env::registers.is_flow(addresses[i], index, offset) && offset == FLOW_CONTROL)
        pattern = pattern & 32'hFFFF_FFFC;
      if (env::registers.is_engine(addresses[i], index, offset) && offset == ENGINE_CONTROL)
        pattern = pattern & 32'hFFFF_FFFE;
      if (kind == ACCESS_CLEAR)
        continue;
      config_post(addresses[i], 1, pattern, id);
      posted.push_back(id);
      config_post(addresses[i], 0, 32'h0, id);
      posted.push_back(id);
    end
    config_sync();

    // ENGINE_CONTROL writes without start leave the flow field alone
    for (int e = 0; e < env::engines; e++)
      config_expect(engine_address(e, ENGINE_CONTROL), 32'hFFFF_FFFF, 32'h0,
                    "ENGINE_CONTROL after a write without start");
    config_write(REG_RAMP_TICK, 32'd1024);
    set_drain(480);
    for (int f = 0; f < FLOWS; f++) begin
      post_write(flow_address(f, REGION), 32'h0);
      post_write(flow_address(f, THRESHOLDS), 32'h0);
    end
    config_sync();

    // REGION and THRESHOLDS only while egress is disabled
    config_write(flow_address(3, FLOW_CONTROL), 32'h2);
    config_write(flow_address(3, REGION), 32'h0000_0810);
    config_write(flow_address(3, THRESHOLDS), 32'h0004_0201);
    config_expect(flow_address(3, REGION), 32'hFFFF_FFFF, 32'h0, "REGION after a refused write");
    config_write(flow_address(3, FLOW_CONTROL), 32'h0);
    config_write(flow_address(3, REGION), 32'h0000_0810);
    config_expect(flow_address(3, REGION), 32'hFFFF_FFFF, 32'h0000_0810, "REGION");
    config_write(flow_address(3, REGION), 32'h0);
  endtask

  // Egress-only far flow used for counter and state checks
  task automatic far_flow(int flow, int start, int size, int low, int start_level, int high,
                          real out_bytes);
    flow_setup_t setups[$];
    flow_setup_t setup;
    setup = line_flow(flow, start, size, low, start_level, high, 0.0);
    setup.out_bytes = out_bytes;
    setup.in_cells = 0.0;
    setup.ingress = 0;
    setup.far = 1;
    setups.push_back(setup);
    setup_flows(setups);
  endtask

  function automatic void far_start_cells(int flow, int count, bit ignore_credit);
    env::far_ignore_credit[flow] = ignore_credit;
    env::far_quota[flow] = count;
    env::far_burst[flow] = 1;
    env::far_rate[flow] = 1.0;
    env::far_send[flow] = 1;
  endfunction

  task automatic far_send_cells(int flow, int count, bit ignore_credit);
    far_start_cells(flow, count, ignore_credit);
    while (env::far_quota[flow] > 0)
      @(posedge clk_core);
    env::far_send[flow] = 0;
    env::far_burst[flow] = 0;
    core_cycles(100);
  endtask

  task automatic check_counters();
    int fill;
    int credit;
    int stored;
    int state;
    longint first;
    longint second;
    int count_before;

    // Forty cells through the egress FIFO, past its 32-word lead
    far_flow(8, 248, 8, 0, 1, 8, 256.0);
    far_send_cells(8, 40, 0);
    core_cycles(300);
    if (env::egress_order.count[1][8] != 40)
      report::fail($sformatf("flow 8 delivered %0d of 40 cells", env::egress_order.count[1][8]));

    // Ingress drop: three cells of a flow whose ingress is disabled
    env::source_single_flow = 9;
    env::source_words_left = 3;
    env::source_on = 1;
    core_cycles(200);
    env::source_on = 0;
    env::source_single_flow = -1;
    env::ingress_order.announce_gap(0, 9);
    expect_counter(REG_INGRESS_DROPS, 3, "INGRESS_DROPS");
    config_write(REG_INGRESS_DROPS, 32'h1234);
    expect_counter(REG_INGRESS_DROPS, 0, "INGRESS_DROPS after clear");

    // Data for every idle flow is dropped
    for (int f = 0; f < FLOWS; f++) begin
      if (f == 8)
        continue;
      env::set_far_mode(f, 1);
      env::egress_order.next_cell[1][f] = env::far_next_cell[f] + 1;
      env::far_dropped[f]++;
      far_start_cells(f, 1, 1);
    end
    for (int f = 0; f < FLOWS; f++)
      while (f != 8 && env::far_quota[f] > 0)
        @(posedge clk_core);
    for (int f = 0; f < FLOWS; f++) begin
      env::far_send[f] = 0;
      env::far_burst[f] = 0;
      env::far_ignore_credit[f] = 0;
    end
    core_cycles(100);
    for (int f = 0; f < FLOWS; f++)
      if (f != 8)
        config_expect(flow_address(f, FLOW_STATUS), 32'h000C_00FF, 32'h0,
                      $sformatf("flow %0d status after a cell in Idle", f));
    expect_counter(REG_EGRESS_DISABLED_DROPS, FLOWS - 1, "EGRESS_DISABLED_DROPS");
    config_write(REG_EGRESS_DISABLED_DROPS, 32'h0);
    expect_counter(REG_EGRESS_DISABLED_DROPS, 0, "EGRESS_DISABLED_DROPS after clear");

    // Overflow: nine cells against high 7 with no playout, then the seven
    // stored and seven more played out through the wrap of a 7-cell region
    far_flow(11, 0, 7, 0, 7, 7, 0.0);
    far_send_cells(11, 9, 1);
    read_status(11, fill, credit, stored, state);
    if (fill != 7 || state != STATE_RUN)
      report::fail($sformatf("flow 11 fill %0d state %0d after overflow, expected 7 and Run", fill, state));
    expect_counter(REG_EGRESS_OVERFLOW_DROPS, 2, "EGRESS_OVERFLOW_DROPS");
    config_write(REG_EGRESS_OVERFLOW_DROPS, 32'h0);
    expect_counter(REG_EGRESS_OVERFLOW_DROPS, 0, "EGRESS_OVERFLOW_DROPS after clear");
    config_write(flow_address(11, OUT_RATE), rate_word(64.0));
    core_cycles(400);
    env::egress_order.announce_gap(1, 11);
    far_send_cells(11, 7, 0);
    core_cycles(400);
    if (env::egress_order.count[1][11] != 14)
      report::fail($sformatf("flow 11 delivered %0d of 14 stored cells", env::egress_order.count[1][11]));
    config_write(flow_address(11, FLOW_CONTROL), 32'h0);
    env::registers.egress_enabled[11] = 0;
    read_status(11, fill, credit, stored, state);
    if (fill != 0 || state != STATE_IDLE)
      report::fail($sformatf("flow 11 fill %0d state %0d after disable", fill, state));
    flow_used[11] = 0;
    config_write(REG_UNDERRUNS, 32'h0);

    // Underrun: two cells played out, then none
    far_flow(12, 8, 8, 0, 2, 4, 64.0);
    far_send_cells(12, 2, 0);
    core_cycles(400);
    read_status(12, fill, credit, stored, state);
    if (fill != 0 || state != STATE_FILL)
      report::fail($sformatf("flow 12 fill %0d state %0d after underrun, expected 0 and Fill", fill, state));
    expect_counter(REG_UNDERRUNS, 1, "UNDERRUNS");
    config_write(REG_UNDERRUNS, 32'h0);
    expect_counter(REG_UNDERRUNS, 0, "UNDERRUNS after clear");
    check_empty_run();

    // Flush lasts DRAIN_CYCLES between the two absolute credits
    set_drain(500);
    env::set_far_mode(13, 1);
    post_write(flow_address(13, REGION), 32'h0000_0810);
    post_write(flow_address(13, THRESHOLDS), 32'h0006_0201);
    config_sync();
    count_before = env::far_absolute_seen[13];
    config_write(flow_address(13, FLOW_CONTROL), 32'h2);
    first = env::core_cycle;
    state = STATE_IDLE;
    while (state == STATE_IDLE && env::core_cycle - first < 2 * ROUND_CYCLES)
      read_status(13, fill, credit, stored, state);
    if (state != STATE_FLUSH)
      report::fail($sformatf("flow 13 in state %0d after egress enable, expected Flush", state));
    while (env::far_absolute_seen[13] < count_before + 1)
      @(posedge clk_core);
    first = env::far_absolute_cycle[13];
    if (env::far_absolute_count[13] != 0)
      report::fail($sformatf("absolute credit %0d on entry to Flush", env::far_absolute_count[13]));
    while (env::far_absolute_seen[13] < count_before + 2)
      @(posedge clk_core);
    second = env::far_absolute_cycle[13];
    if (env::far_absolute_count[13] != 6)
      report::fail($sformatf("absolute credit %0d on entry to Fill, high is 6", env::far_absolute_count[13]));
    if (second - first < flush_cycles(500) - 8 || second - first > flush_cycles(500) + 40)
      report::fail($sformatf("Flush lasted %0d cycles with DRAIN_CYCLES 500", second - first));
    flow_table[13] = line_flow(13, 16, 8, 1, 2, 6, 0.0);
    flow_table[13].ingress = 0;
    flow_table[13].far = 1;
    flow_used[13] = 1;
    set_drain(480);
  endtask

  // With start_level 0 a flow enters Run with no cell stored, and its
  // allowance grows until it saturates. The playout still waits for a
  // cell, so each of three cells sent rounds apart leaves once and ends
  // in an underrun.
  task automatic check_empty_run();
    int fill;
    int credit;
    int stored;
    int state;
    far_flow(10, 32, 8, 0, 0, 4, 64.0);
    core_cycles(70 * ROUND_CYCLES);
    read_status(10, fill, credit, stored, state);
    if (fill != 0 || state != STATE_RUN)
      report::fail($sformatf("flow 10 fill %0d state %0d with start level 0, expected 0 and Run",
                             fill, state));
    for (int i = 0; i < 3; i++) begin
      far_send_cells(10, 1, 0);
      core_cycles(4 * ROUND_CYCLES);
    end
    if (env::egress_order.count[1][10] != 3)
      report::fail($sformatf("flow 10 delivered %0d words for 3 cells", env::egress_order.count[1][10]));
    read_status(10, fill, credit, stored, state);
    if (fill != 0 || state != STATE_RUN)
      report::fail($sformatf("flow 10 fill %0d state %0d after three underruns", fill, state));
    expect_counter(REG_UNDERRUNS, 3, "UNDERRUNS with start level 0");
    config_write(REG_UNDERRUNS, 32'h0);
    config_write(flow_address(10, FLOW_CONTROL), 32'h0);
    flow_used[10] = 0;
  endtask

  task automatic check_conflicts();
    longint started;
    longint took;
    logic [31:0] data;
    int period;
    bit done;

    // Flow 14 runs a slow ramp on engine 0
    far_flow(14, 24, 128, 95, 110, 120, 64.0);
    period = MIN_RAMP_TICK;
    config_write(REG_RAMP_TICK, 32'(period));
    post_write(engine_address(0, IN_TARGET), 32'h0);
    post_write(engine_address(0, IN_STEP), 32'h0);
    post_write(engine_address(0, OUT_TARGET), rate_word(74.0));
    post_write(engine_address(0, OUT_STEP), rate_word(1.0));
    post_write(engine_address(0, THRESHOLD_TARGET), 32'h007E_0064);
    config_sync();
    env::registers.flow_busy[14] = 1;
    env::registers.thresholds_moving[14] = 1;
    config_write(engine_address(0, ENGINE_CONTROL), 32'h0000_0E01);
    started = env::core_cycle;
    config_expect(engine_address(0, ENGINE_CONTROL), 32'h0000_1F07, 32'h0000_0E01, "engine 0 after start");

    // Second engine on the same flow
    config_write_error(engine_address(1, ENGINE_CONTROL), 32'h0000_0E01, 0);
    config_expect(engine_address(1, ENGINE_CONTROL), 32'h0000_0007, 32'h0000_0002,
                  "engine 1 started on a flow that engine 0 owns");

    // Start of the busy engine on another flow
    config_write(engine_address(0, ENGINE_CONTROL), 32'h0000_0D01);
    config_expect(engine_address(0, ENGINE_CONTROL), 32'h0000_1F07, 32'h0000_0E03,
                  "engine 0 started again while busy");

    // Start on a flow whose egress is disabled
    config_write(engine_address(2, ENGINE_CONTROL), 32'h0000_0F01);
    config_expect(engine_address(2, ENGINE_CONTROL), 32'h0000_0007, 32'h0000_0002,
                  "engine 2 started on a disabled flow");

    // Writes to the flow under the ramp are refused
    config_write_error(flow_address(14, IN_RATE), 32'h0010_0000, 1);
    config_write_error(flow_address(14, OUT_RATE), 32'h0010_0000, 1);
    config_write_error(flow_address(14, THRESHOLDS), 32'h0004_0201, 1);

    // Clearing rejected leaves the ramp running
    config_write(engine_address(1, ENGINE_CONTROL), 32'h0);
    config_expect(engine_address(1, ENGINE_CONTROL), 32'h0000_0007, 32'h0, "engine 1 after clear");
    config_write(engine_address(0, ENGINE_CONTROL), 32'h0);
    config_expect(engine_address(0, ENGINE_CONTROL), 32'h0000_1F07, 32'h0000_0E01, "engine 0 after clear");
    config_write(engine_address(2, ENGINE_CONTROL), 32'h0);

    // Ten steps
    data = 32'h1;
    while (data[0]) begin
      core_cycles(50);
      config_read(engine_address(0, ENGINE_CONTROL), data);
      if (env::core_cycle - started > 20 * period) begin
        report::fail("engine 0 did not finish a ten-step ramp");
        break;
      end
    end
    took = env::core_cycle - started;
    if (took < 9 * period || took > 11 * period + 300)
      report::fail($sformatf("ten ticks of %0d cycles took %0d cycles", period, took));

    // After the fall, a rejected start and a write with bit 2 clear leave done
    done = done_next(1'b0, 1'b1, 1'b0, 1'b0, 1'b0);
    config_expect(engine_address(0, ENGINE_CONTROL), 32'h0000_1F07, {19'h0, 5'd14, 5'h0, done, 2'b00},
                  "engine 0 after its ramp");
    config_write(engine_address(0, ENGINE_CONTROL), 32'h0000_0F01);
    expect_control(0, 0, 1, done, "engine 0 started on a disabled flow after its ramp");
    config_write(engine_address(0, ENGINE_CONTROL), 32'h0);
    expect_control(0, 0, 0, done, "engine 0 after rejected was cleared");

    // Bit 2 of a rejected start still clears done
    done = done_next(done, 1'b0, 1'b0, 1'b1, 1'b0);
    config_write(engine_address(0, ENGINE_CONTROL), 32'h0000_0F05);
    expect_control(0, 0, 1, done, "engine 0 started with bit 2 set on a disabled flow");
    config_expect(engine_address(0, OUT_RATE_NOW), 32'hFFFF_FFFF, rate_word(74.0), "OUT_RATE_NOW");
    config_expect(flow_address(14, THRESHOLDS), 32'h00FF_FFFF, 32'h007E_6E64, "THRESHOLDS after ramp");
    env::registers.flow_busy[14] = 0;
    env::registers.value[flow_address(14, THRESHOLDS)] = 32'h007E_6E64;
    env::registers.thresholds_moving[14] = 0;
    flow_table[14].low = 100;
    flow_table[14].high = 126;

    // RAMP_TICK below the floor acts as the floor
    period = tick_period(1);
    config_write(REG_RAMP_TICK, 32'd1);
    config_expect(REG_RAMP_TICK, 32'hFFFF, 32'd1, "RAMP_TICK");
    post_write(engine_address(0, OUT_TARGET), rate_word(64.0));
    config_sync();
    env::registers.flow_busy[14] = 1;
    config_write(engine_address(0, ENGINE_CONTROL), 32'h0000_0E01);
    started = env::core_cycle;

    // A start rejected during the ramp, cleared only after the fall
    config_write(engine_address(0, ENGINE_CONTROL), 32'h0000_0E01);
    expect_control(0, 1, 1, done_next(done, 1'b0, 1'b1, 1'b0, 1'b0), "engine 0 started again while busy");
    data = 32'h1;
    while (data[0]) begin
      core_cycles(16);
      config_read(engine_address(0, ENGINE_CONTROL), data);
      if (env::core_cycle - started > 20 * period)
        break;
    end
    took = env::core_cycle - started;
    if (took < 9 * period || took > 11 * period + 300)
      report::fail($sformatf("ten ticks with RAMP_TICK 1 took %0d cycles", took));
    done = done_next(1'b0, 1'b1, 1'b0, 1'b0, 1'b0);
    expect_control(0, 0, 1, done, "engine 0 after a ramp in which a start was rejected");
    config_write(engine_address(0, ENGINE_CONTROL), 32'h0);
    expect_control(0, 0, 0, done, "engine 0 after rejected was cleared");
    done = done_next(done, 1'b0, 1'b0, 1'b1, 1'b0);
    config_write(engine_address(0, ENGINE_CONTROL), 32'h4);
    expect_control(0, 0, 0, done, "engine 0 after a write of done");
    env::registers.flow_busy[14] = 0;
    config_write(flow_address(14, OUT_RATE), rate_word(64.0));
    config_write(REG_RAMP_TICK, 32'd1024);
  endtask

  // Four answers wait while released cells hold fab_tx, and the rest drop
  task automatic check_answer_queue();
    flow_setup_t setups[$];
    flow_setup_t setup;
    pending_t item;
    int ids[$];
    int answered;
    int dropped_by_block;
    int fill;
    int credit;
    int stored;
    int state;
    for (int f = 16; f < FLOWS; f++) begin
      setup = line_flow(f, 0, 0, 0, 0, 0, 0.0);
      setup.in_cells = 4.0;
      setup.egress = 0;
      setup.far = 1;
      setups.push_back(setup);
    end
    setup_flows(setups);
    for (int f = 16; f < FLOWS; f++) begin
      env::source_credit[f] = 2 * CELL_BYTES;
      env::source_rate[f] = 0.0;
      env::source_flow_on[f] = 1;
    end
    env::source_smallest = CELL_BYTES;
    env::source_words_left = -1;
    env::source_on = 1;
    core_cycles(400);
    env::source_on = 0;
    read_status(20, fill, credit, stored, state);
    if (stored != 2)
      report::fail($sformatf("flow 20 stores %0d cells with no fabric credit, expected 2", stored));

    env::outstanding_limit = 1000;
    env::drops_expected = 1;
    for (int i = 0; i < 40; i++) begin
      item.id = env::next_id++;
      item.request = make_request(REG_DRAIN_CYCLES, 0, 32'h0, 8'(item.id));
      item.expected = env::registers.answer(item.request, item.data_mask, item.error_known);
      item.check = 1;
      item.carries_credit = i < 16;
      item.credit_flow = 16 + i;
      item.credit_count = 2;
      item.credit_absolute = 0;
      env::to_send.push_back(item);
      ids.push_back(item.id);
    end
    core_cycles(1500);
    while (env::outstanding.size() > 0) begin
      item = env::outstanding.pop_front();
      env::results[item.id] = '{done: 1, dropped: 1, answer: '0, cycle: env::core_cycle};
    end
    answered = 0;
    foreach (ids[i]) begin
      if (env::results.exists(ids[i]) && !env::results[ids[i]].dropped)
        answered++;
      env::results.delete(ids[i]);
    end
    env::outstanding_limit = 3;
    env::drops_expected = 0;
    read_counter(REG_CONFIG_DROPS, dropped_by_block);
    report::note($sformatf("%0d of 40 requests answered during a release burst", answered));
    if (dropped_by_block != 40 - answered)
      report::fail($sformatf("CONFIG_DROPS %0d with %0d of 40 requests answered", dropped_by_block,
                             answered));
    if (answered < ANSWER_QUEUE || dropped_by_block == 0)
      report::fail($sformatf("%0d answers during a release burst, expected at least four and a drop",
                             answered));
    config_write(REG_CONFIG_DROPS, 32'h0);
    expect_counter(REG_CONFIG_DROPS, 0, "CONFIG_DROPS after clear");
    for (int f = 16; f < FLOWS; f++)
      if (env::far_rx_cells[f] != 2)
        report::fail($sformatf("flow %0d: %0d cells released on a grant of 2", f, env::far_rx_cells[f]));
  endtask

  // Flows 0 to 7 wait in Fill with fills of 1 to 8 cells
  task automatic check_status();
    int fill;
    int credit;
    int stored;
    int state;
    for (int f = 0; f < 8; f++)
      far_flow(f, 152 + 12 * f, 12, 0, 12, 12, 32.0);
    for (int f = 0; f < 8; f++)
      far_send_cells(f, f + 1, 0);
    for (int f = 0; f < 8; f++) begin
      read_status(f, fill, credit, stored, state);
      if (fill != f + 1 || state != STATE_FILL || credit != 0 || stored != 0)
        report::fail($sformatf("flow %0d status fill %0d credit %0d stored %0d state %0d, expected %0d 0 0 Fill",
                               f, fill, credit, stored, state, f + 1));
    end
  endtask

  // Lowering high waits for a cell played out without owing credit, and
  // THRESHOLDS shows the old high until then. Flow 9 plays a cell every 16
  // rounds, so the wait is long enough to be seen. Once the new high shows,
  // busy falls at the next tick. The ramp takes up to a tick to its step,
  // 16 rounds to the cell and a tick to the fall, and is given twice that.
  task automatic check_lowering();
    int low;
    int start_level;
    int high;
    int waits;
    int rounds;
    int words;
    longint word_seen;
    longint lowered;
    logic [31:0] data;
    far_flow(9, 100, 16, 0, 4, 8, 2.0);
    far_send_cells(9, 6, 0);
    core_cycles(2 * ROUND_CYCLES);
    ramp_flow[0] = 9;
    config_write(REG_RAMP_TICK, 32'(MIN_RAMP_TICK));
    post_write(engine_address(0, IN_TARGET), 32'h0);
    post_write(engine_address(0, IN_STEP), 32'h0);
    post_write(engine_address(0, OUT_TARGET), rate_word(2.0));
    post_write(engine_address(0, OUT_STEP), 32'h0);
    post_write(engine_address(0, THRESHOLD_TARGET), {8'h0, 8'd7, 8'h0, 8'd0});
    start_engine(0);
    config_sync();
    words = env::egress_order.count[1][9];
    word_seen = -1;
    lowered = -1;
    waits = 0;
    rounds = 2 * (2 * MIN_RAMP_TICK / ROUND_CYCLES + 16);
    data = 32'h1;
    while (data[0] && waits < rounds) begin
      core_cycles(ROUND_CYCLES);
      config_read(engine_address(0, ENGINE_CONTROL), data);
      read_thresholds(9, low, start_level, high);
      if (word_seen < 0 && env::egress_order.count[1][9] != words)
        word_seen = env::core_cycle;
      if (lowered < 0 && high == 7)
        lowered = env::core_cycle;
      if ((lowered < 0 && high != 8) || (lowered >= 0 && high != 7))
        report::fail($sformatf("flow 9 shows high %0d while it is lowered from 8 to 7", high));
      waits++;
    end
    if (data[0] || high != 7)
      report::fail($sformatf("flow 9 high %0d, engine busy %0d after the lowering", high, data[0]));

    // The cell reaches ltx a few cycles after its serve, and each poll
    // takes about two rounds
    if (word_seen < 0 || lowered < word_seen - 3 * ROUND_CYCLES)
      report::fail($sformatf("flow 9 showed high 7 at cycle %0d, before its next word at %0d", lowered,
                             word_seen));
    if (env::core_cycle - lowered > MIN_RAMP_TICK + 3 * ROUND_CYCLES)
      report::fail($sformatf("engine 0 idle %0d cycles after flow 9 showed high 7",
                             env::core_cycle - lowered));
    report::note($sformatf("lowering of high waited %0d rounds", waits));
    env::registers.flow_busy[9] = 0;
    env::registers.thresholds_moving[9] = 0;
    env::registers.value[flow_address(9, THRESHOLDS)] = {8'h0, 8'd7, 8'd4, 8'd0};
    flow_table[9].high = 7;
    config_write(flow_address(9, OUT_RATE), rate_word(64.0));
    flow_table[9].out_bytes = 64.0;
    config_write(REG_RAMP_TICK, 32'd1024);
  endtask

  // A ramp whose last step lowers high by one owed cell ends at the next
  // round boundary, so busy falls a round or two after THRESHOLDS shows
  // the new high and long before the next tick. Flow 10 plays out and
  // receives two cells a round, so credit is owed in every slot.
  task automatic check_lowering_ends();
    int low;
    int start_level;
    int high;
    longint started;
    longint lowered;
    longint finished;
    logic [31:0] data;
    far_flow(10, 32, 24, 2, 6, 16, 64.0);
    env::far_rate[10] = 2.0 / ROUND_CYCLES;
    env::far_quota[10] = -1;
    env::far_send[10] = 1;
    core_cycles(40 * ROUND_CYCLES);
    ramp_flow[0] = 10;
    config_write(REG_RAMP_TICK, 32'd1024);
    post_write(engine_address(0, IN_TARGET), 32'h0);
    post_write(engine_address(0, IN_STEP), 32'h0);
    post_write(engine_address(0, OUT_TARGET), rate_word(64.0));
    post_write(engine_address(0, OUT_STEP), 32'h0);
    post_write(engine_address(0, THRESHOLD_TARGET), {8'h0, 8'd15, 8'h0, 8'd2});
    start_engine(0);
    config_sync();
    started = env::core_cycle;
    lowered = -1;
    finished = -1;
    while (finished < 0 && env::core_cycle - started < 3000) begin
      read_thresholds(10, low, start_level, high);
      if (lowered < 0 && high == 15)
        lowered = env::core_cycle;
      config_read(engine_address(0, ENGINE_CONTROL), data);
      if (!data[0])
        finished = env::core_cycle;
    end

    // The two may change between the reads of one poll
    if (lowered < 0) begin
      read_thresholds(10, low, start_level, high);
      if (high == 15)
        lowered = env::core_cycle;
    end
    report::note($sformatf("flow 10 high lowered at %0d, engine idle at %0d", lowered, finished));
    if (lowered < 0 || finished < 0 || finished - lowered > 4 * ROUND_CYCLES)
      report::fail($sformatf("flow 10: high lowered to 15 at cycle %0d, engine idle at %0d",
                             lowered, finished));
    env::registers.flow_busy[10] = 0;
    env::registers.thresholds_moving[10] = 0;
    env::registers.value[flow_address(10, THRESHOLDS)] = {8'h0, 8'd15, 8'd6, 8'd2};
    flow_table[10].high = 15;

    // Drain and disable
    env::far_send[10] = 0;
    core_cycles(20 * ROUND_CYCLES);
    config_write(flow_address(10, FLOW_CONTROL), 32'h0);
    config_write(REG_UNDERRUNS, 32'h0);
    flow_used[10] = 0;
  endtask

  // Every flow, in a region of four cells with high 3 and no playout,
  // keeps three of five cells sent without credit
  task automatic check_overflow_all();
    flow_setup_t setups[$];
    flow_setup_t setup;
    int fill;
    int credit;
    int stored;
    int state;
    for (int f = 0; f < FLOWS; f++) begin
      post_write(flow_address(f, FLOW_CONTROL), 32'h0);
      flow_used[f] = 0;
    end
    config_sync();
    for (int f = 0; f < FLOWS; f++) begin
      setup = line_flow(f, 4 * f, 4, 0, 3, 3, 0.0);
      setup.out_bytes = 0.0;
      setup.in_cells = 0.0;
      setup.ingress = 0;
      setup.far = 1;
      setups.push_back(setup);
      env::egress_order.announce_gap(1, f);
    end
    setup_flows(setups);
    for (int f = 0; f < FLOWS; f++)
      far_start_cells(f, 5, 1);
    for (int f = 0; f < FLOWS; f++)
      while (env::far_quota[f] > 0)
        @(posedge clk_core);
    for (int f = 0; f < FLOWS; f++) begin
      env::far_send[f] = 0;
      env::far_burst[f] = 0;
      env::far_ignore_credit[f] = 0;
    end
    core_cycles(100);
    for (int f = 0; f < FLOWS; f++) begin
      read_status(f, fill, credit, stored, state);
      if (fill != 3 || state != STATE_RUN)
        report::fail($sformatf("flow %0d fill %0d state %0d after five cells against high 3", f,
                               fill, state));
    end
    expect_counter(REG_EGRESS_OVERFLOW_DROPS, 2 * FLOWS, "EGRESS_OVERFLOW_DROPS");
    config_write(REG_EGRESS_OVERFLOW_DROPS, 32'h0);
  endtask

  // high stops at size, so an engine whose high target lies above size
  // stays busy
  task automatic check_high_limit();
    int engine;
    int low;
    int start_level;
    int high;
    logic [31:0] data;
    engine = env::engines - 1;
    ramp_flow[engine] = 8;
    config_write(REG_RAMP_TICK, 32'(MIN_RAMP_TICK));
    post_write(engine_address(engine, IN_TARGET), 32'h0);
    post_write(engine_address(engine, IN_STEP), 32'h0);
    post_write(engine_address(engine, OUT_TARGET), 32'h0);
    post_write(engine_address(engine, OUT_STEP), 32'h0);
    post_write(engine_address(engine, THRESHOLD_TARGET), {8'h0, 8'd7, 8'h0, 8'd0});
    start_engine(engine);
    config_sync();
    core_cycles(8 * MIN_RAMP_TICK);
    read_thresholds(8, low, start_level, high);
    config_read(engine_address(engine, ENGINE_CONTROL), data);
    if (high != 4 || !data[0])
      report::fail($sformatf("flow 8 high %0d and engine busy %0d with a target of 7 above size 4",
                             high, data[0]));
    config_write(REG_RAMP_TICK, 32'd1024);
  endtask

  // The sweep's threshold moves touch no other flow
  task automatic check_untouched();
    int low;
    int start_level;
    int high;
    int fill;
    int credit;
    int stored;
    int state;
    for (int f = 0; f < FLOWS; f++) begin
      if (!flow_used[f] || !flow_table[f].egress)
        continue;
      read_thresholds(f, low, start_level, high);
      read_status(f, fill, credit, stored, state);
      if (low != flow_table[f].low || start_level != flow_table[f].start_level ||
          high != flow_table[f].high)
        report::fail($sformatf("flow %0d thresholds %0d %0d %0d after ramps on other flows, configured %0d %0d %0d",
                               f, low, start_level, high, flow_table[f].low,
                               flow_table[f].start_level, flow_table[f].high));
      if (f < 8 && fill != f + 1)
        report::fail($sformatf("flow %0d fill %0d after ramps on other flows, expected %0d", f, fill,
                               f + 1));
    end
  endtask

  // In test mode the resets bypass their synchronizers. Line words sent
  // during a line receive reset are dropped, tvalid falls in a line
  // transmit reset, and a request on the first edge after a core reset is
  // taken.
  task automatic check_test_mode();
    int id;
    config_t answer;
    test_mode = 1'b1;
    env::reset_edges = 1;
    core_cycles(4);

    // Line receive
    rst_lrx_n = 1'b0;
    lrx_cycles(2);
    source_words(9, 4);
    rst_lrx_n = 1'b1;
    lrx_cycles(4);
    expect_counter(REG_INGRESS_DROPS, 0, "INGRESS_DROPS after words in a test-mode reset");
    source_words(9, 2);
    expect_counter(REG_INGRESS_DROPS, 2, "INGRESS_DROPS after the test-mode reset");

    // Line transmit
    config_write(flow_address(9, OUT_RATE), rate_word(256.0));
    core_cycles(200);
    env::egress_order.announce_gap(1, 9);
    far_start_cells(9, 40, 0);
    core_cycles(60);
    word_waiting();
    env::egress_order.announce_gap(1, 9);
    release_ready_later(6);
    pulse_reset(2, 0, 0.41, 20 * env::ltx_ns);
    far_send_cells(9, 40, 0);
    core_cycles(300);

    // Core
    env::registers.reset();
    rst_core_n = 1'b0;
    #(20 * env::lrx_ns);
    @(negedge clk_core);
    config_post(REG_RAMP_TICK, 0, 32'h0, id);
    env::inject_in_reset = 1;
    @(posedge clk_core);
    #0.3;
    rst_core_n = 1'b1;
    env::inject_in_reset = 0;
    config_wait(id, answer);
    core_cycles(4);
    test_mode = 1'b0;
    env::reset_edges = RESET_EDGES;
  endtask

  // Every engine, twice, with targets and steps whose bits take both values
  // in every position, rates finishing after the thresholds and then
  // before them. Half the engines start first, and each of the others is
  // started on the flows of its two neighbours, which must be refused.
  // The second of these starts also carries bit 2, which clears done
  // although the start is refused. Regions overlap, since no cell flows.
  function automatic int sweep_flow(int pass, int engine);
    return (pass == 0) ? 16 + engine : 31 - engine;
  endfunction

  task automatic check_engine_bits();
    flow_setup_t setups[$];
    flow_setup_t setup;
    bit no_source[12];
    bit started[12];
    rate_t in_now;
    rate_t out_now;
    int engines;
    int owner;
    logic [31:0] control;
    logic [31:0] in_last;
    logic [31:0] out_last;
    bit done;
    engines = env::engines;
    config_write(REG_RAMP_TICK, 32'(MIN_RAMP_TICK));
    set_drain(992);
    for (int pass = 0; pass < 2; pass++) begin
      setups.delete();
      for (int e = 0; e < engines; e++) begin
        setup = line_flow(sweep_flow(pass, e), 0, 255, 0, 0, 0, 0.0);
        setup.low = (pass == 0) ? 250 : 8;
        setup.start_level = setup.low;
        setup.high = setup.low;
        in_now = 32'h1234_5678 ^ (32'h1111_1111 * e);
        out_now = 32'h0F1E_2D3C ^ (32'h0101_0101 * e);
        if (pass == 1) begin
          in_now = ~in_now;
          out_now = ~out_now;
        end
        setup.in_cells = rate_value(in_now);
        setup.out_bytes = rate_value(out_now);
        setup.ingress = 0;
        setup.far = 1;
        setups.push_back(setup);
        no_source[e] = 0;
      end
      setup_flows(setups);
      for (int e = 0; e < engines; e++) begin
        in_now = rate_word(setups[e].in_cells);
        out_now = rate_word(setups[e].out_bytes);
        if (pass == 0)
          program_ramp(e, sweep_flow(pass, e), in_now, out_now, in_now ^ 32'hA5A5_0F0F,
                       out_now ^ 32'h5A5A_F0F0, 250, 250, 255, 255, 8);
        else
          program_ramp(e, sweep_flow(pass, e), in_now, out_now, in_now ^ 32'hA5A5_0F0F,
                       out_now ^ 32'h5A5A_F0F0, 8, 8, 0, 16, 2);
      end
      config_sync();

      // Refused starts on flows that a busy engine owns
      for (int e = 0; e < engines; e++) begin
        started[e] = (e % 2) == pass;
        if (started[e])
          start_engine(e);
      end
      config_sync();
      for (int e = 0; e < engines; e++) begin
        if (started[e])
          continue;

        // Engines of the second pass hold done from their first ramp
        config_read(engine_address(e, ENGINE_CONTROL), control);
        done = control[2];
        if (pass == 1 && control[2:0] != {done_next(1'b0, 1'b1, 1'b0, 1'b0, 1'b0), 2'b00})
          report::fail($sformatf("engine %0d reads ENGINE_CONTROL %h after its first ramp", e, control));
        config_read(engine_address(e, IN_RATE_NOW), in_last);
        config_read(engine_address(e, OUT_RATE_NOW), out_last);

        for (int side = 0; side < 2; side++) begin
          owner = (side == 0) ? (e + 1) % engines : (e + engines - 1) % engines;
          done = done_next(done, 1'b0, 1'b0, side == 1, 1'b0);
          config_write_error(engine_address(e, ENGINE_CONTROL),
                             {19'h0, 5'(sweep_flow(pass, owner)), 5'h0, side == 1, 1'b0, 1'b1}, 0);
          expect_control(e, 0, 1, done, $sformatf("engine %0d started on the flow of busy engine %0d%s", e,
                                                  owner, (side == 1) ? " with bit 2 set" : ""));
          config_expect(engine_address(owner, ENGINE_CONTROL), 32'h0000_1F07,
                        {19'h0, 5'(sweep_flow(pass, owner)), 8'h01},
                        $sformatf("engine %0d after engine %0d was refused its flow", owner, e));
          config_write(engine_address(e, ENGINE_CONTROL), 32'h0);
        end

        // The refused engine took no step
        config_expect(engine_address(e, IN_RATE_NOW), 32'hFFFF_FFFF, in_last,
                      $sformatf("engine %0d IN_RATE_NOW after refused starts", e));
        config_expect(engine_address(e, OUT_RATE_NOW), 32'hFFFF_FFFF, out_last,
                      $sformatf("engine %0d OUT_RATE_NOW after refused starts", e));
      end
      run_ramps(engines, MIN_RAMP_TICK, no_source, no_source, started);
      for (int e = 0; e < engines; e++) begin
        post_write(flow_address(sweep_flow(pass, e), FLOW_CONTROL), 32'h0);
        flow_used[sweep_flow(pass, e)] = 0;
      end
      config_sync();
    end
    config_write(REG_RAMP_TICK, 32'd1024);
    set_drain(480);
  endtask

  // The configuration test runs in five parts, each in a process of its
  // own (see the test selection at the end)
  task automatic test_config_registers();
    check_reset_values();
    check_access();
    check_counters();
    check_conflicts();
    check_lowering();
    check_lowering_ends();
  endtask

  task automatic test_config_engines();
    check_status();
    check_engine_bits();
    check_untouched();
    check_answer_queue();
    settle_and_check(1);
  endtask

  // A serve that meets the disabling of its flow's egress sends its word
  // and counts no underrun. Every flow holds one cell in Fill, which takes
  // it to Run at its next slot, where it gains the allowance of one cell, so
  // the playout chooses it at a fixed phase. The write that disables it is
  // moved one core cycle later in each pass, so that the flow has no word
  // while the write comes before the choice, a word and no underrun when
  // the write meets it, and a word and an underrun after. The flows take
  // their turns two rounds apart, and only the sum of their underruns is
  // read, so a pass must count one for each flow that had a word in the
  // pass before as well.
  localparam int DISABLE_PASSES  = 10;
  localparam int DISABLE_FIRST   = -3;
  localparam int DISABLE_SPACING = 2 * ROUND_CYCLES;

  task automatic check_disable_meets_serve();
    flow_setup_t setups[$];
    flow_setup_t setup;
    int offset;
    int underruns;
    int expected;
    int meetings;
    int words_before[FLOWS];
    bit word[FLOWS];
    bit word_before[FLOWS];

    for (int f = 0; f < FLOWS; f++) begin
      if (flow_used[f])
        post_write(flow_address(f, FLOW_CONTROL), 32'h0);
      flow_used[f] = 0;
    end
    config_sync();
    set_drain(64);
    for (int f = 0; f < FLOWS; f++) begin
      setup = line_flow(f, 8 * f, 8, 0, 1, 4, 0.0);
      setup.out_bytes = 32.0;
      setup.in_cells = 0.0;
      setup.ingress = 0;
      setup.far = 1;
      setups.push_back(setup);
      env::egress_order.announce_gap(1, f);
      word_before[f] = 0;
    end
    setup_flows(setups);
    config_write(REG_UNDERRUNS, 32'h0);

    for (int pass = 0; pass < DISABLE_PASSES; pass++) begin
      offset = DISABLE_FIRST + pass;
      for (int f = 0; f < FLOWS; f++)
        words_before[f] = env::egress_order.count[1][f];

      // Each flow's cell 8 cycles after its slot, its disabling write a
      // round after the slot plus the offset
      while (env::core_cycle % ROUND_CYCLES != 0)
        @(posedge clk_core);
      for (int cycle = 0; cycle < (FLOWS + 1) * DISABLE_SPACING; cycle++) begin
        for (int f = 0; f < FLOWS; f++) begin
          if (cycle == f * DISABLE_SPACING + f + 8) begin
            env::raw_cells.push_back(make_cell(make_header(TYPE_DATA, f),
                                               stream_cell(1, f, env::far_next_cell[f])));
            env::far_next_cell[f]++;
          end
          if (cycle == f * DISABLE_SPACING + ROUND_CYCLES + f + offset)
            post_write(flow_address(f, FLOW_CONTROL), 32'h0);
        end
        @(posedge clk_core);
      end
      config_sync();
      core_cycles(200);

      // Outcome
      read_counter(REG_UNDERRUNS, underruns);
      expected = 0;
      meetings = 0;
      for (int f = 0; f < FLOWS; f++) begin
        word[f] = (env::egress_order.count[1][f] != words_before[f]);
        if (word_before[f] && !word[f])
          report::fail($sformatf("flow %0d: no word with the disabling write at %0d, a word at %0d",
                                 f, offset, offset - 1));
        if ((pass == 0 && word[f]) || (pass == DISABLE_PASSES - 1 && !word[f]))
          report::fail($sformatf("flow %0d: the sweep of the disabling write from %0d to %0d does not span its serve",
                                 f, DISABLE_FIRST, DISABLE_FIRST + DISABLE_PASSES - 1));
        if (word[f] && word_before[f])
          expected++;
        if (word[f] && !word_before[f])
          meetings++;
        word_before[f] = word[f];
      end
      if (meetings > 0)
        report::note($sformatf("disabling write at %0d met the serve of %0d flows", offset, meetings));
      if (underruns != expected)
        report::fail($sformatf("UNDERRUNS %0d with the disabling write at %0d, expected %0d", underruns,
                               offset, expected));

      // Egress on again
      for (int f = 0; f < FLOWS; f++) begin
        if (!word[f])
          env::egress_order.announce_gap(1, f);
        post_write(flow_address(f, FLOW_CONTROL), 32'h2);
      end
      config_write(REG_UNDERRUNS, 32'h0);
      config_sync();
      core_cycles(flush_cycles(64) + 4 * ROUND_CYCLES);
    end

    for (int f = 0; f < FLOWS; f++)
      post_write(flow_address(f, FLOW_CONTROL), 32'h0);
    config_sync();
    config_write(REG_EGRESS_DISABLED_DROPS, 32'h0);
    set_drain(480);
  endtask

  task automatic test_config_limits();
    check_disable_meets_serve();
    check_overflow_all();
    check_high_limit();
    check_test_mode();
  endtask

  // -------------------------------------------------------------
  // Tick floor and the done bit
  // -------------------------------------------------------------

  localparam int FLOOR_STEPS  = 12;
  localparam int PROBE_NONE   = 0;
  localparam int PROBE_START  = 1;
  localparam int PROBE_CLEAR  = 2;
  localparam int SWEEP_MARGIN = 8;

  int    tick_flow;
  rate_t tick_rate;
  int    fall_period;
  int    fall_phase;

  task automatic expect_control(int engine, bit busy, bit rejected, bit done, string what);
    config_expect(engine_address(engine, ENGINE_CONTROL), 32'h0000_0007, {29'h0, done, rejected, busy},
                  what);
  endtask

  // Engine 0 moves the egress rate of tick_flow by one LSB a step and
  // leaves the ingress rate and the thresholds where they are
  task automatic program_lsb_ramp(rate_t target);
    ramp_flow[0] = tick_flow;
    post_write(engine_address(0, IN_TARGET), 32'h0);
    post_write(engine_address(0, IN_STEP), 32'h0);
    post_write(engine_address(0, OUT_TARGET), target);
    post_write(engine_address(0, OUT_STEP), 32'h1);
    post_write(engine_address(0, THRESHOLD_TARGET),
               {8'h0, 8'(flow_table[tick_flow].high), 8'h0, 8'(flow_table[tick_flow].low)});
    config_sync();
  endtask

  task automatic wait_engine_idle(int limit);
    longint start;
    logic [31:0] data;
    start = env::core_cycle;
    data = 32'h1;
    while (data[0]) begin
      core_cycles(ROUND_CYCLES);
      config_read(engine_address(0, ENGINE_CONTROL), data);
      if (env::core_cycle - start > limit) begin
        report::fail($sformatf("engine 0 still busy %0d cycles into a ramp", limit));
        break;
      end
    end
    env::registers.flow_busy[tick_flow] = 0;
    env::registers.thresholds_moving[tick_flow] = 0;
  endtask

  // A ramp of FLOOR_STEPS steps, read back to back with three requests in
  // flight. Every sixteenth read is of ENGINE_CONTROL and the others are of
  // OUT_RATE_NOW. The answer cycle of every rate read bounds the steps
  // before and after it, and every whole number of cycles that fits all
  // the bounds is a possible tick period. The first step is left out,
  // because a tick that comes before the engine has taken its rates is
  // kept until it has.
  task automatic check_tick_period(int ramp_tick, bit up);
    longint times[$];
    int     steps[$];
    int     ids[$];
    bit     control[$];
    longint low_bound[FLOOR_STEPS + 1];
    longint high_bound[FLOOR_STEPS + 1];
    int     fits[$];
    int     expected;
    int     reads;
    int     busy_reads;
    int     step;
    int     id;
    longint start;
    longint latest;
    longint earliest;
    rate_t  target;
    config_t answer;

    expected = tick_period(ramp_tick);
    config_write(REG_RAMP_TICK, 32'(ramp_tick));
    config_expect(REG_RAMP_TICK, 32'hFFFF, 32'(ramp_tick), "RAMP_TICK");
    target = up ? tick_rate + FLOOR_STEPS : tick_rate - FLOOR_STEPS;
    program_lsb_ramp(target);
    start_engine(0);
    config_sync();
    expect_control(0, 1, 0, done_next(1'b1, 1'b0, 1'b1, 1'b0, 1'b0), "engine 0 after its start");
    core_cycles(ROUND_CYCLES);

    // Reads until a read after the last step
    start = env::core_cycle;
    reads = 0;
    busy_reads = 0;
    step = 0;
    while (step < FLOOR_STEPS || ids.size() > 0) begin
      while (step < FLOOR_STEPS && ids.size() < 4) begin
        control.push_back(reads % 16 == 15);
        config_post(engine_address(0, control[$] ? ENGINE_CONTROL : OUT_RATE_NOW), 0, 32'h0, id);
        ids.push_back(id);
        reads++;
      end
      while (!env::results.exists(ids[0]))
        @(posedge clk_core);
      answer = env::results[ids[0]].answer;
      if (control[0]) begin
        if (answer.data[0]) begin
          busy_reads++;
          if (answer.data[2] != done_next(1'b1, 1'b0, 1'b1, 1'b0, 1'b0))
            report::fail($sformatf("engine 0 reads done %0d after step %0d of %0d", answer.data[2],
                                   step, FLOOR_STEPS));
        end
      end else begin
        step = up ? int'(answer.data - tick_rate) : int'(tick_rate - answer.data);
        if (step < 0 || step > FLOOR_STEPS || (steps.size() > 0 && step < steps[$]))
          report::fail($sformatf("OUT_RATE_NOW %h in a ramp of %0d steps from %h", answer.data,
                                 FLOOR_STEPS, tick_rate));
        times.push_back(env::results[ids[0]].cycle);
        steps.push_back(step);
      end
      env::results.delete(ids[0]);
      void'(ids.pop_front());
      void'(control.pop_front());
      if (env::core_cycle - start > (FLOOR_STEPS + 4) * expected + 2000) begin
        report::fail($sformatf("ramp of %0d steps with RAMP_TICK %0d did not end", FLOOR_STEPS,
                               ramp_tick));
        break;
      end
    end
    wait_engine_idle(4 * expected);
    expect_control(0, 0, 0, done_next(1'b0, 1'b1, 1'b0, 1'b0, 1'b0), "engine 0 after its ramp");
    if (busy_reads == 0)
      report::fail("no ENGINE_CONTROL read while engine 0 ramped");
    tick_rate = target;

    // Bounds of the steps from the second
    for (int k = 2; k <= FLOOR_STEPS; k++) begin
      low_bound[k] = -1;
      high_bound[k] = -1;
      foreach (times[i]) begin
        if (steps[i] < k)
          low_bound[k] = times[i];
        else if (high_bound[k] < 0)
          high_bound[k] = times[i];
      end
      if (low_bound[k] < 0 || high_bound[k] < 0)
        report::fail($sformatf("RAMP_TICK %0d: no read on one side of step %0d", ramp_tick, k));
    end
    for (int period = 1; period <= 4 * expected; period++) begin
      latest = low_bound[2];
      earliest = high_bound[2];
      for (int k = 3; k <= FLOOR_STEPS; k++) begin
        if (low_bound[k] - (k - 2) * period > latest)
          latest = low_bound[k] - (k - 2) * period;
        if (high_bound[k] - (k - 2) * period < earliest)
          earliest = high_bound[k] - (k - 2) * period;
      end
      if (latest < earliest)
        fits.push_back(period);
    end
    if (fits.size() == 0)
      report::fail($sformatf("RAMP_TICK %0d: no tick period fits the steps", ramp_tick));
    else if (fits.size() != 1 || fits[0] != expected)
      report::fail($sformatf("RAMP_TICK %0d: tick periods %0d to %0d fit the steps, expected %0d",
                             ramp_tick, fits[0], fits[$], expected));
    else
      report::note($sformatf("RAMP_TICK %0d: tick period %0d cycles, from %0d reads", ramp_tick,
                             fits[0], times.size()));
  endtask

  task automatic check_tick_floor();
    int values[6] = '{0, 63, 64, 255, 256, 257};
    foreach (values[i])
      check_tick_period(values[i], i % 2 == 0);
  endtask

  // One pass of a one-step ramp that starts at fall_phase of the tick
  // period. The period is a whole number of rounds, so busy falls the same
  // number of cycles after every start. The probe, a start or a clearing
  // write, is sent offset cycles after the start, and ENGINE_CONTROL is
  // read after the fall. Without a probe, reads one at a time bound the
  // fall instead.
  task automatic fall_pass(int probe, int offset, output logic [31:0] data, output int last_busy,
                           output int first_idle);
    longint start;
    int sent;
    int id;
    config_t answer;

    tick_rate = tick_rate ^ 32'h1;
    program_lsb_ramp(tick_rate);
    do
      @(negedge clk_core);
    while (env::core_cycle % fall_period != fall_phase);
    start = env::core_cycle;
    start_engine(0);
    last_busy = -1;
    first_idle = -1;

    if (probe == PROBE_NONE) begin
      core_cycles(2 * ROUND_CYCLES);
      while (first_idle < 0 && env::core_cycle - start < 3 * fall_period) begin
        @(negedge clk_core);
        sent = int'(env::core_cycle - start);
        config_post(engine_address(0, ENGINE_CONTROL), 0, 32'h0, id);
        config_wait(id, answer);
        if (answer.data[0])
          last_busy = sent;
        else if (last_busy >= 0)
          first_idle = sent;
      end
      config_sync();
      wait_engine_idle(3 * fall_period);
      config_read(engine_address(0, ENGINE_CONTROL), data);
      return;
    end

    while (env::core_cycle < start + offset)
      @(negedge clk_core);
    if (probe == PROBE_START)
      config_post(engine_address(0, ENGINE_CONTROL), 1, {19'h0, 5'(tick_flow), 7'h0, 1'b1}, id);
    else
      config_post(engine_address(0, ENGINE_CONTROL), 1, 32'h4, id);
    config_wait(id, answer);
    config_sync();
    core_cycles(2 * ROUND_CYCLES);
    config_read(engine_address(0, ENGINE_CONTROL), data);
    wait_engine_idle(3 * fall_period);
  endtask

  // A start sent in the cycle in which busy falls still sees busy and is
  // rejected, so the last offset at which a start is rejected is the cycle
  // of the fall. Clearing writes one cycle before it, in it and after it
  // must then leave done as the rules give it.
  task automatic check_done_meets_fall();
    logic [31:0] data;
    int last_busy;
    int first_idle;
    int low;
    int high;
    int middle;
    int fall;
    bit done;
    string where[3] = '{"before", "in", "after"};

    fall_period = tick_period(MIN_RAMP_TICK);
    config_write(REG_RAMP_TICK, 32'(MIN_RAMP_TICK));
    fall_phase = int'((env::core_cycle + 2 * ROUND_CYCLES) % fall_period);

    // Fall bounded by reads
    fall_pass(PROBE_NONE, 0, data, last_busy, first_idle);
    if (last_busy < 0 || first_idle < 0) begin
      report::fail("engine 0 did not end a one-step ramp");
      return;
    end
    if (data[2:0] != {done_next(1'b0, 1'b1, 1'b0, 1'b0, 1'b0), 2'b00})
      report::fail($sformatf("engine 0 reads ENGINE_CONTROL %h after a one-step ramp", data));

    // Starts around the fall
    low = last_busy - SWEEP_MARGIN;
    high = first_idle + SWEEP_MARGIN;
    fall_pass(PROBE_START, low, data, last_busy, first_idle);
    if (!data[1])
      report::fail($sformatf("start %0d cycles after a ramp's start, before its fall, was accepted", low));
    fall_pass(PROBE_START, high, data, last_busy, first_idle);
    if (data[1])
      report::fail($sformatf("start %0d cycles after a ramp's start, after its fall, was rejected", high));
    while (high - low > 1) begin
      middle = (low + high) / 2;
      fall_pass(PROBE_START, middle, data, last_busy, first_idle);
      if (data[1]) begin
        low = middle;
        if (data[2:0] != {done_next(1'b0, 1'b1, 1'b0, 1'b0, 1'b0), 2'b10})
          report::fail($sformatf("engine 0 reads ENGINE_CONTROL %h after a start at the fall was rejected",
                                 data));
      end else begin
        high = middle;
        if (data[2:0] != {done_next(1'b1, 1'b0, 1'b1, 1'b0, 1'b0), 2'b01})
          report::fail($sformatf("engine 0 reads ENGINE_CONTROL %h after a start past the fall",
                                 data));
      end
    end
    fall = low;
    report::note($sformatf("busy falls %0d cycles after the start of a one-step ramp, as writes see it",
                           fall));

    // Clearing writes before, in and after the cycle of the fall
    for (int i = 0; i < 3; i++) begin
      fall_pass(PROBE_CLEAR, fall - 1 + i, data, last_busy, first_idle);
      case (i)
        0: done = done_next(done_next(1'b0, 1'b0, 1'b0, 1'b1, 1'b0), 1'b1, 1'b0, 1'b0, 1'b0);
        1: done = done_next(1'b0, 1'b1, 1'b0, 1'b1, 1'b0);
        default: done = done_next(done_next(1'b0, 1'b1, 1'b0, 1'b0, 1'b0), 1'b0, 1'b0, 1'b1, 1'b0);
      endcase
      if (data[2:0] != {done, 2'b00})
        report::fail($sformatf("engine 0 reads ENGINE_CONTROL %h after a clearing write %s the cycle of the fall, expected done %0d",
                               data, where[i], done));
    end
  endtask

  task automatic test_config_ticks();
    set_drain(480);
    tick_flow = 6;
    far_flow(tick_flow, 0, 16, 2, 4, 8, 64.0);
    tick_rate = rate_word(64.0);
    check_tick_floor();
    check_done_meets_fall();
    config_write(REG_RAMP_TICK, 32'd1024);
  endtask

  // -------------------------------------------------------------
  // Fill correction against a far end off by 200 ppm
  // -------------------------------------------------------------

  task automatic test_fill_tracking();
    int flow;
    int poll[$];
    flow = 5;
    set_drain(480);
    far_flow(flow, 0, 64, 8, 8, 48, env::bytes_per_round(real'(CELL_BYTES)));
    env::far_rate[flow] = flow_table[flow].out_bytes / (CELL_BYTES * ROUND_CYCLES);
    env::far_ppm[flow] = -200.0;
    env::far_send[flow] = 1;
    poll.push_back(flow);
    start_polling(poll, 0);
    core_cycles(16000);
    env::far_ppm[flow] = 200.0;
    core_cycles(12000);
    stop_polling();
    expect_no_drops(1);
    report::note($sformatf("fill %0d to %0d over %0d reads, far end waited for credit in %0d cycles",
                           poll_fill_low, poll_fill_high, poll_count, env::far_waiting_cycles[flow]));
    settle_and_check(1);
  endtask

  // -------------------------------------------------------------
  // Fabric credit on ingress release
  // -------------------------------------------------------------

  task automatic source_words(int flow, int count);
    env::source_single_flow = flow;
    env::source_words_left = count;
    env::source_smallest = CELL_BYTES;
    env::source_on = 1;
    while (env::source_words_left != 0)
      @(posedge clk_core);
    env::source_on = 0;
    env::source_single_flow = -1;
    core_cycles(300);
  endtask

  task automatic expect_status(int flow, int credit_expected, int stored_expected, string what);
    int fill;
    int credit;
    int stored;
    int state;
    read_status(flow, fill, credit, stored, state);
    if (credit != credit_expected || stored != stored_expected)
      report::fail($sformatf("%s: flow %0d credit %0d stored %0d, expected %0d and %0d", what, flow,
                             credit, stored, credit_expected, stored_expected));
  endtask

  // Cells that a flow with cells always waiting releases in a number of
  // rounds, starting with full pacing credit
  function automatic int paced_releases(rate_t rate, int rounds, logic [19:0] fraction);
    pacer_model pacer;
    int released;
    pacer = new;
    pacer.fraction = fraction;
    pacer.credit = pacing_cap(rate);
    released = 0;
    for (int r = 0; r < rounds; r++) begin
      released += pacer.credit;
      pacer.credit = 0;
      pacer.slot(rate, 1);
    end
    return released + pacer.credit;
  endfunction

  // Three cells on every flow with no fabric credit: two are stored and the
  // third is dropped, and a grant of two releases the first two in order
  task automatic check_two_slots();
    int first[FLOWS];
    longint counts[FLOWS];
    for (int f = 0; f < FLOWS; f++)
      post_write(flow_address(f, FLOW_CONTROL), 32'h0);
    config_sync();
    core_cycles(2 * ROUND_CYCLES);
    for (int f = 0; f < FLOWS; f++) begin
      grant(f, 0, 1);
      post_write(flow_address(f, FLOW_CONTROL), 32'h1);
    end
    config_sync();
    config_write(REG_INGRESS_DROPS, 32'h0);

    for (int f = 0; f < FLOWS; f++) begin
      first[f] = env::source_cells(f);
      counts[f] = env::far_rx_cells[f];
      env::ingress_order.gaps_free[0][f] = 0;
      env::ingress_order.announce_resume(0, f, first[f]);
      env::source_flow_on[f] = 1;
      env::source_rate[f] = 0.0;
      env::source_credit[f] = 3 * CELL_BYTES;
    end
    env::source_smallest = CELL_BYTES;
    env::source_words_left = -1;
    env::source_single_flow = -1;
    env::source_on = 1;
    core_cycles(300);
    env::source_on = 0;
    core_cycles(50);
    for (int f = 0; f < FLOWS; f++)
      expect_status(f, 0, 2, "three cells with no fabric credit");
    expect_counter(REG_INGRESS_DROPS, FLOWS, "INGRESS_DROPS after three cells on every flow");

    // Pacing at a tenth of a cell a round may hold the second cell for ten
    // rounds
    for (int f = 0; f < FLOWS; f++)
      grant(f, 2, 0);
    core_cycles(24 * ROUND_CYCLES);
    for (int f = 0; f < FLOWS; f++) begin
      if (env::far_rx_cells[f] != counts[f] + 2 || env::ingress_order.next_cell[0][f] != first[f] + 2)
        report::fail($sformatf("flow %0d released %0d cells on a grant of 2, up to cell %0d from %0d",
                               f, env::far_rx_cells[f] - counts[f],
                               env::ingress_order.next_cell[0][f] - 1, first[f]));
      env::ingress_order.gaps_free[0][f] = 1;
    end
  endtask

  task automatic test_credit();
    flow_setup_t setups[$];
    flow_setup_t setup;
    int flow;
    int paced;
    int fewest;
    int most;
    longint released;
    longint enabled;
    longint started;
    int burst;
    longint counts[FLOWS];
    int flows[$];
    int rounds;
    rate_t rate;
    cell_t reserved_cell;

    flow = 20;
    for (int f = 20; f <= 21; f++) begin
      setup = line_flow(f, 0, 0, 0, 0, 0, 0.0);
      setup.in_cells = (f == 20) ? 2.0 : 0.5;
      setup.egress = 0;
      setup.far = 1;
      setups.push_back(setup);
    end
    set_drain(480);
    setup_flows(setups);
    env::ingress_order.gaps_free[0][flow] = 1;

    // No credit, so nothing leaves and two cells wait
    source_words(flow, 5);
    if (env::far_rx_cells[flow] != 0)
      report::fail($sformatf("%0d cells left with no fabric credit", env::far_rx_cells[flow]));
    expect_status(flow, 0, 2, "no credit");
    expect_counter(REG_INGRESS_DROPS, 3, "INGRESS_DROPS");

    // A grant of three lets exactly three go
    grant(flow, 3, 0);
    core_cycles(200);
    expect_status(flow, 1, 0, "after a grant of 3");
    source_words(flow, 4);
    if (env::far_rx_cells[flow] != 3)
      report::fail($sformatf("%0d cells left on a grant of 3", env::far_rx_cells[flow]));
    expect_status(flow, 0, 2, "grant spent");
    expect_counter(REG_INGRESS_DROPS, 4, "INGRESS_DROPS");

    // Disabling ingress discards the stored cells
    config_write(flow_address(flow, FLOW_CONTROL), 32'h0);
    core_cycles(2 * ROUND_CYCLES);
    expect_status(flow, 0, 0, "ingress disabled");
    config_write(flow_address(flow, FLOW_CONTROL), 32'h1);

    // Absolute returns replace the balance
    grant(flow, 10, 0);
    core_cycles(100);
    expect_status(flow, 10, 0, "after adding 10");
    grant(flow, 1, 1);
    core_cycles(100);
    expect_status(flow, 1, 0, "after absolute 1");
    source_words(flow, 3);
    if (env::far_rx_cells[flow] != 4)
      report::fail($sformatf("%0d cells left in all, expected 4", env::far_rx_cells[flow]));
    expect_status(flow, 0, 2, "absolute 1 spent");

    // Saturation at 255, then absolute again
    config_write(flow_address(flow, FLOW_CONTROL), 32'h0);
    grant(flow, 200, 0);
    grant(flow, 200, 0);
    core_cycles(100);
    expect_status(flow, 255, 0, "after adding 400");
    grant(flow, 5, 1);
    core_cycles(100);
    expect_status(flow, 5, 0, "after absolute 5");

    // A reserved cell type still carries its credit return
    reserved_cell = make_cell(add_credit(make_header(TYPE_RESERVED, 0), flow, 7, 0), '0);
    env::raw_cells.push_back(reserved_cell);
    core_cycles(50);
    expect_status(flow, 12, 0, "after a reserved cell carrying 7");

    // Pacing: flow 21 at 0.5 cells a round with ample fabric credit
    flow = 21;
    env::ingress_order.gaps_free[0][flow] = 1;
    grant(flow, 255, 1);
    core_cycles(300);
    rate = rate_word(0.5);
    released = env::far_rx_cells[flow];
    env::source_single_flow = flow;
    env::source_words_left = -1;
    env::source_on = 1;
    rounds = 80;
    started = env::core_cycle;
    while (env::far_rx_cells[flow] == released)
      @(posedge clk_core);
    core_cycles(24);
    burst = int'(env::far_rx_cells[flow] - released);
    if (burst < pacing_cap(rate) || burst > pacing_cap(rate) + 1)
      report::fail($sformatf("flow 21 released %0d cells at once after idling, its pacing cap is %0d",
                             burst, pacing_cap(rate)));
    core_cycles(ROUND_CYCLES * rounds - int'(env::core_cycle - started));
    env::source_on = 0;
    env::source_single_flow = -1;
    paced = int'(env::far_rx_cells[flow] - released);
    fewest = paced_releases(rate, rounds - 1, 20'h0);
    most = paced_releases(rate, rounds + 1, 20'hFFFFF);
    report::note($sformatf("flow 21 released %0d cells in %0d rounds at 0.5, model %0d to %0d", paced,
                           rounds, fewest, most));
    if (paced < fewest || paced > most)
      report::fail($sformatf("flow 21 released %0d cells in %0d rounds, the pacer allows %0d to %0d",
                             paced, rounds, fewest, most));
    core_cycles(300);

    // Disabling ingress clears the pacing credit and the fraction, so at an
    // eighth of a cell a round the first cell after re-enabling waits for
    // the eighth slot. The first case disables with full credit and no
    // cells, the second seven rounds after a release, near a carry.
    config_write(flow_address(flow, IN_RATE), rate_word(0.125));
    grant(flow, 255, 1);
    core_cycles(32 * ROUND_CYCLES);
    for (int restart = 0; restart < 2; restart++) begin
      if (restart == 1) begin
        env::source_single_flow = flow;
        env::source_words_left = -1;
        env::source_on = 1;
        core_cycles(4 * ROUND_CYCLES);
        released = env::far_rx_cells[flow];
        while (env::far_rx_cells[flow] == released)
          @(posedge clk_core);
        core_cycles(7 * ROUND_CYCLES - 16);
      end
      config_write(flow_address(flow, FLOW_CONTROL), 32'h0);
      core_cycles(2 * ROUND_CYCLES);
      config_write(flow_address(flow, FLOW_CONTROL), 32'h1);
      enabled = env::core_cycle;
      released = env::far_rx_cells[flow];
      env::source_single_flow = flow;
      env::source_words_left = 2;
      env::source_on = 1;
      while (env::far_rx_cells[flow] == released && env::core_cycle - enabled < 20 * ROUND_CYCLES)
        @(posedge clk_core);
      env::source_on = 0;
      env::source_single_flow = -1;
      report::note($sformatf("first cell %0d cycles after ingress was enabled again at 0.125",
                             env::core_cycle - enabled));
      if (env::core_cycle - enabled < 6 * ROUND_CYCLES || env::core_cycle - enabled > 19 * ROUND_CYCLES / 2)
        report::fail($sformatf("first cell %0d cycles after ingress was enabled at 0.125 a round",
                               env::core_cycle - enabled));
      core_cycles(300);
    end

    // Every flow paced at its own rate, with ample fabric credit and cells
    // always waiting
    setups.delete();
    for (int f = 0; f < FLOWS; f++) begin
      setup = line_flow(f, 0, 0, 0, 0, 0, 0.0);
      setup.in_cells = 0.1 + 0.0075 * f;
      setup.egress = 0;
      setup.far = 1;
      setups.push_back(setup);
      env::ingress_order.gaps_free[0][f] = 1;
    end
    setup_flows(setups);
    check_two_slots();
    for (int f = 0; f < FLOWS; f++)
      grant(f, 255, 1);
    core_cycles(32 * ROUND_CYCLES);
    for (int f = 0; f < FLOWS; f++) begin
      counts[f] = env::far_rx_cells[f];
      env::source_flow_on[f] = 0;
    end
    all_flows_list(flows);
    start_source(flows, 1.0, CELL_BYTES);
    rounds = 60;
    core_cycles(ROUND_CYCLES * rounds);
    env::source_on = 0;
    core_cycles(100);
    for (int f = 0; f < FLOWS; f++) begin
      rate = rate_word(setups[f].in_cells);
      paced = int'(env::far_rx_cells[f] - counts[f]);
      fewest = paced_releases(rate, rounds - 1, 20'h0);
      most = paced_releases(rate, rounds + 4, 20'hFFFFF);
      if (paced < fewest || paced > most)
        report::fail($sformatf("flow %0d released %0d cells in %0d rounds, the pacer allows %0d to %0d",
                               f, paced, rounds, fewest, most));
    end
    config_write(REG_INGRESS_DROPS, 32'h0);
    check_flush_returns();
  endtask

  // -------------------------------------------------------------
  // Absolute returns of Flush and Fill
  // -------------------------------------------------------------

  localparam int STALE_FLOW = 17;
  localparam int LONG_FLOW  = 18;
  localparam int MOVE_FLOW  = 19;

  longint absolute_cycles[$];
  int     absolute_counts[$];
  int     return_latency;

  // Absolute returns of a flow on fab_tx from a point of the log on,
  // until count have left or limit cycles have passed
  task automatic collect_absolutes(int flow, int first, int count, int limit);
    longint start;
    int index;
    absolute_cycles.delete();
    absolute_counts.delete();
    start = env::core_cycle;
    index = first;
    while (absolute_cycles.size() < count) begin
      while (index < env::absolute_log_flow.size() && absolute_cycles.size() < count) begin
        if (env::absolute_log_flow[index] == flow) begin
          absolute_cycles.push_back(env::absolute_log_cycle[index]);
          absolute_counts.push_back(env::absolute_log_count[index]);
        end
        index++;
      end
      if (absolute_cycles.size() >= count || env::core_cycle - start >= limit)
        break;
      core_cycles(8);
      #0.1;
    end
  endtask

  // Egress enabled, then the absolute 0 and the absolute of Fill exactly
  // one flush apart
  task automatic flush_once(int flow, int drain, string what, output bit complete);
    int first;
    first = env::absolute_log_flow.size();
    config_write(flow_address(flow, FLOW_CONTROL), 32'h2);
    collect_absolutes(flow, first, 2, flush_cycles(drain) + 40 * ROUND_CYCLES);
    complete = 0;
    if (absolute_cycles.size() == 0) begin
      report::fail($sformatf("%s: flow %0d returned no absolute credit after egress was enabled", what,
                             flow));
      return;
    end
    if (absolute_counts[0] != 0) begin
      report::fail($sformatf("%s: flow %0d returned absolute %0d before any absolute 0", what, flow,
                             absolute_counts[0]));
      return;
    end
    if (absolute_cycles.size() < 2) begin
      report::fail($sformatf("%s: flow %0d returned no absolute credit of Fill", what, flow));
      return;
    end
    foreach (absolute_cycles[i])
      if ((absolute_cycles[i] - env::round_origin - flow) % ROUND_CYCLES != RETURN_LATENCY)
        report::fail($sformatf("%s: flow %0d absolute %0d left %0d cycles after the end of a slot of the flow, expected %0d",
                               what, flow, absolute_counts[i],
                               (absolute_cycles[i] - env::round_origin - flow) % ROUND_CYCLES,
                               RETURN_LATENCY));
    if (absolute_cycles[1] - absolute_cycles[0] != flush_cycles(drain))
      report::fail($sformatf("%s: flow %0d absolute %0d left %0d cycles after the absolute 0, a flush of DRAIN_CYCLES %0d is %0d",
                             what, flow, absolute_counts[1], absolute_cycles[1] - absolute_cycles[0],
                             drain, flush_cycles(drain)));
    complete = 1;
  endtask

  // One stale data cell of the far end arrives offset cycles after the
  // absolute 0 left, for every offset up to a round past the flush. The
  // model says which are dropped, and the first stored offset gives the
  // block's own share of the round trip.
  task automatic check_stale_sweep(int drain);
    int fill;
    int credit;
    int stored;
    int state;
    int dropped;
    int first_stored;
    int enable_min;
    int enable_max;
    int latency;
    bit complete;
    string what;
    set_drain(drain);
    first_stored = -1;
    enable_min = 1000;
    enable_max = 0;
    for (int offset = 1; offset <= flush_cycles(drain) + 3; offset++) begin
      what = $sformatf("DRAIN_CYCLES %0d, stale cell %0d cycles after the absolute 0", drain, offset);
      config_write(flow_address(STALE_FLOW, FLOW_CONTROL), 32'h0);
      core_cycles(2 * ROUND_CYCLES);
      env::stale_due = -1;
      env::stale_arrival = -1;
      env::stale_offset = offset;
      env::stale_flow = STALE_FLOW;
      flush_once(STALE_FLOW, drain, what, complete);
      if (!complete)
        continue;
      latency = int'(absolute_cycles[0] - env::control_arrival[STALE_FLOW]);
      if (latency < enable_min)
        enable_min = latency;
      if (latency > enable_max)
        enable_max = latency;
      core_cycles(16);
      if (env::stale_arrival != absolute_cycles[0] + offset)
        report::fail($sformatf("%s: the cell arrived at %0d, the absolute 0 left at %0d", what,
                               env::stale_arrival, absolute_cycles[0]));
      read_status(STALE_FLOW, fill, credit, stored, state);
      read_counter(REG_EGRESS_DISABLED_DROPS, dropped);
      config_write(REG_EGRESS_DISABLED_DROPS, 32'h0);
      if (fill + dropped != 1)
        report::fail($sformatf("%s: fill %0d and %0d dropped", what, fill, dropped));
      if (fill == 1 && first_stored < 0)
        first_stored = offset;
      if (dropped != int'(stale_cell_dropped(drain, offset)))
        report::fail($sformatf("%s: %s, expected %s with a block latency of %0d", what,
                               outcome_name(dropped), outcome_name(!dropped), DRAIN_MARGIN));
      if (stale_cell_dropped(drain, offset) && fill + absolute_counts[1] != flow_table[STALE_FLOW].high)
        report::fail($sformatf("%s: fill %0d and absolute credit %0d of Fill, high %0d", what, fill,
                               absolute_counts[1], flow_table[STALE_FLOW].high));
    end
    report::note($sformatf("DRAIN_CYCLES %0d: stale cells stored from %0d cycles after the absolute 0, block latency %0d; enable to absolute 0 %0d to %0d cycles",
                           drain, first_stored, flush_cycles(drain) - first_stored, enable_min,
                           enable_max));
    config_write(flow_address(STALE_FLOW, FLOW_CONTROL), 32'h0);
  endtask

  function automatic string outcome_name(bit dropped);
    return dropped ? "dropped" : "stored";
  endfunction

  // Slot of a flow's owed return against the round counter, which runs
  // from the first edge at which the block takes a transfer
  task automatic measure_return_latency(int flow);
    int seen;
    longint start;
    return_latency = ROUND_CYCLES;
    seen = env::relative_seen[flow];
    start = env::core_cycle;
    while (env::relative_seen[flow] < seen + 4 && env::core_cycle - start < 40 * ROUND_CYCLES) begin
      @(posedge clk_core);
      #0.1;
      if (env::relative_seen[flow] != seen && env::relative_cycle[flow] == env::core_cycle) begin
        seen = env::relative_seen[flow];
        latency_sample(flow);
      end
    end
    report::note($sformatf("owed return of flow %0d leaves %0d cycles after the end of its slot; judging takes %0d",
                           flow, return_latency, DRAIN_MARGIN - return_latency));
    if (return_latency != RETURN_LATENCY)
      report::fail($sformatf("owed return of flow %0d left %0d cycles after its slot, expected %0d", flow,
                             return_latency, RETURN_LATENCY));
  endtask

  function automatic void latency_sample(int flow);
    int latency;
    latency = int'((env::relative_cycle[flow] - env::round_origin - flow) % ROUND_CYCLES);
    if (latency < return_latency)
      return_latency = latency;
  endfunction

  // Threshold moves of an engine meet the entry to Flush and to Fill.
  // The engine waits held while egress is disabled, and is released at a
  // fixed phase of the ramp tick, so that its one step falls in the same
  // slot in every pass. Egress is enabled one round later in each pass,
  // so the step meets every round from before Flush to after Fill. High
  // and low rise by one in one pass and fall back in the next.
  localparam int MOVE_FIRST = -3;
  localparam int MOVE_LAST  = 9;

  task automatic check_move_meets_flush(int drain);
    int fill;
    int credit;
    int stored;
    int state;
    int low;
    int start_level;
    int high;
    int high_target;
    int low_target;
    longint base;
    longint finished;
    bit enabled;
    bit released;
    bit complete;
    bit flushed;
    string what;
    set_drain(drain);
    for (int pass = MOVE_FIRST; pass <= MOVE_LAST; pass++) begin
      high_target = (flow_table[MOVE_FLOW].high == 21) ? 22 : 21;
      low_target = (flow_table[MOVE_FLOW].low == 2) ? 3 : 2;
      what = $sformatf("DRAIN_CYCLES %0d, high %0d to %0d enabled %0d rounds after the release", drain,
                       flow_table[MOVE_FLOW].high, high_target, pass);
      post_write(engine_address(0, THRESHOLD_TARGET), {8'h0, 8'(high_target), 8'h0, 8'(low_target)});
      ramp_flow[0] = MOVE_FLOW;
      env::registers.flow_busy[MOVE_FLOW] = 1;
      env::registers.thresholds_moving[MOVE_FLOW] = 1;
      post_write(engine_address(0, ENGINE_CONTROL), {19'h0, 5'(MOVE_FLOW), 8'h09});
      config_sync();
      config_write(flow_address(MOVE_FLOW, FLOW_CONTROL), 32'h0);
      env::registers.thresholds_moving[MOVE_FLOW] = 1;
      env::egress_order.announce_gap(1, MOVE_FLOW);

      // Release and enable at their phases of the tick
      base = (env::core_cycle / MIN_RAMP_TICK + 2) * MIN_RAMP_TICK;
      enabled = 0;
      released = 0;
      while (!enabled || !released) begin
        @(negedge clk_core);
        if (!released && env::core_cycle == base) begin
          post_write(engine_address(0, ENGINE_CONTROL), {19'h0, 5'(MOVE_FLOW), 8'h00});
          released = 1;
        end
        if (!enabled && env::core_cycle == base + ROUND_CYCLES * pass) begin
          enabled = 1;
          flushed = 0;
          fork
            begin
              flush_once(MOVE_FLOW, drain, what, complete);
              flushed = 1;
            end
          join_none
        end
      end
      config_sync();
      wait (flushed);

      // Move done, then the far end's credit against the region at rest
      wait_idle(0, 8 * MIN_RAMP_TICK, finished);
      env::registers.flow_busy[MOVE_FLOW] = 0;
      env::registers.thresholds_moving[MOVE_FLOW] = 0;
      flow_table[MOVE_FLOW].high = high_target;
      flow_table[MOVE_FLOW].low = low_target;
      env::registers.value[flow_address(MOVE_FLOW, THRESHOLDS)] =
        {8'h0, 8'(high_target), 8'(flow_table[MOVE_FLOW].start_level), 8'(low_target)};
      env::far_send[MOVE_FLOW] = 0;
      core_cycles(14 * ROUND_CYCLES);
      read_status(MOVE_FLOW, fill, credit, stored, state);
      read_thresholds(MOVE_FLOW, low, start_level, high);
      if (high != high_target || low != low_target)
        report::fail($sformatf("%s: low %0d and high %0d after the move", what, low, high));
      if (env::far_credit[MOVE_FLOW].balance + fill != high)
        report::fail($sformatf("%s: far end holds %0d cells of credit with fill %0d and high %0d", what,
                               env::far_credit[MOVE_FLOW].balance, fill, high));
      env::far_send[MOVE_FLOW] = 1;
    end
  endtask

  // DRAIN_CYCLES at the top of its range
  task automatic check_long_flush();
    int values[3] = '{65535, 65505, 65504};
    bit complete;
    post_write(flow_address(LONG_FLOW, REGION), 32'h0000_06FA);
    post_write(flow_address(LONG_FLOW, THRESHOLDS), 32'h0006_0201);
    config_sync();
    foreach (values[i]) begin
      set_drain(values[i]);
      config_write(flow_address(LONG_FLOW, FLOW_CONTROL), 32'h0);
      core_cycles(2 * ROUND_CYCLES);
      flush_once(LONG_FLOW, values[i], $sformatf("DRAIN_CYCLES %0d", values[i]), complete);
      if (complete)
        report::note($sformatf("DRAIN_CYCLES %0d: Flush of %0d cycles", values[i],
                               absolute_cycles[1] - absolute_cycles[0]));
    end
    config_write(flow_address(LONG_FLOW, FLOW_CONTROL), 32'h0);
  endtask

  task automatic check_flush_returns();
    int fabric_delay;

    // Stale cells against the flush
    env::set_far_mode(STALE_FLOW, 1);
    flow_table[STALE_FLOW] = line_flow(STALE_FLOW, 100, 40, 2, 4, 20, 0.0);
    post_write(flow_address(STALE_FLOW, FLOW_CONTROL), 32'h0);
    post_write(flow_address(STALE_FLOW, REGION), 32'h0000_2864);
    post_write(flow_address(STALE_FLOW, THRESHOLDS), 32'h0014_0402);
    post_write(flow_address(STALE_FLOW, OUT_RATE), rate_word(64.0));
    config_sync();
    check_stale_sweep(32);
    check_stale_sweep(64);
    check_stale_sweep(96);

    // Moves against the flush, with a round trip of 9 cycles
    fabric_delay = env::fabric_delay;
    env::fabric_delay = 8;
    env::set_far_mode(MOVE_FLOW, 1);
    flow_table[MOVE_FLOW] = line_flow(MOVE_FLOW, 150, 100, 2, 4, 21, 0.0);
    config_write(REG_RAMP_TICK, 32'(MIN_RAMP_TICK));
    post_write(flow_address(MOVE_FLOW, FLOW_CONTROL), 32'h0);
    post_write(flow_address(MOVE_FLOW, REGION), 32'h0000_6496);
    post_write(flow_address(MOVE_FLOW, THRESHOLDS), 32'h0015_0402);
    post_write(flow_address(MOVE_FLOW, IN_RATE), 32'h0);
    post_write(flow_address(MOVE_FLOW, OUT_RATE), rate_word(32.0));
    post_write(engine_address(0, IN_TARGET), 32'h0);
    post_write(engine_address(0, IN_STEP), 32'h1);
    post_write(engine_address(0, OUT_TARGET), rate_word(32.0));
    post_write(engine_address(0, OUT_STEP), 32'h1);
    post_write(flow_address(MOVE_FLOW, FLOW_CONTROL), 32'h2);
    config_sync();
    env::far_rate[MOVE_FLOW] = 1.0 / ROUND_CYCLES;
    env::far_phase[MOVE_FLOW] = -1;
    env::far_ignore_credit[MOVE_FLOW] = 0;
    env::far_quota[MOVE_FLOW] = -1;
    env::far_burst[MOVE_FLOW] = 0;
    env::far_send[MOVE_FLOW] = 1;
    core_cycles(flush_cycles(480) + 16 * ROUND_CYCLES);
    measure_return_latency(MOVE_FLOW);
    check_move_meets_flush(32);
    check_move_meets_flush(64);
    env::far_send[MOVE_FLOW] = 0;
    config_write(flow_address(MOVE_FLOW, FLOW_CONTROL), 32'h0);
    env::fabric_delay = fabric_delay;

    check_long_flush();
    set_drain(480);
  endtask

  function automatic void all_flows_list(ref int flows[$]);
    for (int f = 0; f < FLOWS; f++)
      flows.push_back(f);
  endfunction

  // -------------------------------------------------------------
  // Densest legal fabric bursts at full line load
  // -------------------------------------------------------------

  task automatic test_burst();
    int all[$];
    bit illegal;
    int value;
    illegal = $value$plusargs("illegal_burst=%d", value) && value != 0;
    set_drain(480);
    full_load_flows(FLOWS, 8, 3, 5, 8);
    for (int f = 0; f < FLOWS; f++)
      all.push_back(f);
    start_source(all, 1.0, CELL_BYTES);
    wait_lead();
    ltx_cycles(200);
    env::ltx_no_gap = 1;
    if (illegal) begin
      env::shaper_on = 0;
      env::illegal_idle_after = 2 * BURST_ALLOWANCE;
      fabric_burst(4 * BURST_ALLOWANCE, 0);
      env::shaper_on = 1;
    end
    for (int burst = 0; burst < 3; burst++) begin
      core_cycles(1000);
      fabric_burst(2 * BURST_ALLOWANCE, 0);
      while (env::held_count > 0 || env::bucket > 0)
        @(posedge clk_core);
    end
    core_cycles(1500);
    expect_no_drops(1);
    env::ltx_no_gap = 0;
    settle_and_check(1);
  endtask

  // -------------------------------------------------------------
  // Ramp hold
  // -------------------------------------------------------------

  // Engine 0 ramps flow 24, which plays a cell every 32 rounds, engine 1
  // ramps flow 25 beside it, engine 2 takes the sweep on flow 26 and engine
  // 3 the starts with bit 3 on flow 27. Flows 8 to 23 hold ingress cells
  // for the answer bursts. Only flow 24 receives cells.
  localparam int LOWERING_FLOW = 24;
  localparam int SIDE_FLOW     = 25;
  localparam int SWEEP_FLOW    = 26;
  localparam int START_FLOW    = 27;
  localparam int BURST_FIRST   = 8;
  localparam int BURST_LAST    = 23;
  localparam int SWEEP_FIRST   = -80;
  localparam int SWEEP_LAST    = 32;
  localparam int READ_PHASE    = 112;
  localparam int RELEASE_PHASE = 176;
  localparam int PHASE_MARGIN  = 24;
  localparam int MID_STEPS     = 6;
  localparam int SIDE_STEPS    = 12;
  localparam int HELD_TICKS    = 6;
  localparam int START_STEPS   = 3;

  int          hold_phase;
  int          hold_boundary;
  int          sweep_steps;
  rate_t       active_in[FLOWS];
  rate_t       active_out[FLOWS];
  longint      stream_cycles[$];
  logic [31:0] stream_values[$];

  // Waits, at a falling edge, for the cycle offset cycles after the phase
  // at which a step shows in the answers. A request posted then reaches
  // the block a fixed number of cycles later.
  task automatic wait_tick_offset(int offset);
    int phase;
    phase = (hold_phase + offset + 4 * MIN_RAMP_TICK) % MIN_RAMP_TICK;
    do
      @(negedge clk_core);
    while (int'(env::core_cycle % MIN_RAMP_TICK) != phase);
  endtask

  task automatic control_write_at(int engine, logic [31:0] data, int offset);
    wait_tick_offset(offset);
    config_write(engine_address(engine, ENGINE_CONTROL), data);
  endtask

  task automatic expect_engine(int engine, bit busy, bit rejected, bit done, bit hold, string what);
    config_expect(engine_address(engine, ENGINE_CONTROL), 32'h0000_1F0F,
                  {19'h0, 5'(ramp_flow[engine]), 4'h0, hold, done, rejected, busy}, what);
  endtask

  // Reads one register back to back, three requests in flight, until the
  // cycle given, and keeps the cycle and data of each answer
  task automatic read_stream(logic [15:0] address, longint end_cycle);
    int ids[$];
    int id;
    stream_cycles.delete();
    stream_values.delete();
    while (env::core_cycle < end_cycle || ids.size() > 0) begin
      while (env::core_cycle < end_cycle && ids.size() < 3) begin
        config_post(address, 0, 32'h0, id);
        ids.push_back(id);
      end
      while (!env::results.exists(ids[0]))
        @(posedge clk_core);
      stream_cycles.push_back(env::results[ids[0]].cycle);
      stream_values.push_back(env::results[ids[0]].answer.data);
      env::results.delete(ids[0]);
      void'(ids.pop_front());
    end
  endtask

  // Ramp of one LSB a step on both rates, so that the ingress rate counts
  // the steps, with low moving by low_move cells and high by high_move
  task automatic lsb_ramp(int engine, int flow, int steps, int low_move, int high_move);
    program_ramp(engine, flow, active_in[flow], active_out[flow], active_in[flow] + rate_t'(steps),
                 active_out[flow] - rate_t'(steps), flow_table[flow].low, flow_table[flow].high,
                 flow_table[flow].low + low_move, flow_table[flow].high + high_move, steps);
    config_sync();
  endtask

  // Steps an engine has taken, from its ingress rate. The egress rate and,
  // if asked, the thresholds must show the same number of whole steps.
  task automatic read_steps(int engine, bit thresholds, output int steps);
    logic [31:0] in_now;
    logic [31:0] out_now;
    int low;
    int start_level;
    int high;
    ramp_model expected;
    config_read(engine_address(engine, IN_RATE_NOW), in_now);
    config_read(engine_address(engine, OUT_RATE_NOW), out_now);
    steps = int'(in_now - ramp_start_in[engine]);
    if (steps < 0 || steps > 1000) begin
      report::fail($sformatf("engine %0d ingress rate %h is not a step of its ramp from %h", engine,
                             in_now, ramp_start_in[engine]));
      return;
    end
    expected = new ramps[engine];
    expected.held = 1'b0;
    for (int s = 0; s < steps; s++)
      expected.tick();
    if (in_now != expected.in_rate || out_now != expected.out_rate)
      report::fail($sformatf("engine %0d rates %h and %h are not %0d whole steps from %h and %h", engine,
                             in_now, out_now, steps, ramp_start_in[engine], ramp_start_out[engine]));
    if (thresholds) begin
      read_thresholds(ramp_flow[engine], low, start_level, high);
      if (low != expected.low || high != expected.high)
        report::fail($sformatf("engine %0d: flow %0d low %0d high %0d after %0d steps, expected %0d and %0d",
                               engine, ramp_flow[engine], low, high, steps, expected.low, expected.high));
    end
  endtask

  // Waits until the engine is idle and returns the cycle of the read that
  // saw it so
  task automatic wait_idle(int engine, int limit, output longint finished);
    longint start;
    logic [31:0] data;
    start = env::core_cycle;
    data = 32'h1;
    while (data[0]) begin
      config_read(engine_address(engine, ENGINE_CONTROL), data);
      if (env::core_cycle - start > limit) begin
        report::fail($sformatf("engine %0d still busy %0d cycles on", engine, limit));
        break;
      end
      if (data[0])
        core_cycles(16);
    end
    finished = env::core_cycle;
  endtask

  // The ramp's flow is free again, at the end state of the ramp
  task automatic ramp_over(int engine);
    int flow;
    ramp_model final_state;
    flow = ramp_flow[engine];
    final_state = new ramps[engine];
    final_state.held = 1'b0;
    for (int s = 0; s < 100000 && !final_state.done(); s++)
      final_state.tick();
    config_expect(engine_address(engine, IN_RATE_NOW), 32'hFFFF_FFFF, final_state.in_rate,
                  $sformatf("engine %0d IN_RATE_NOW after its ramp", engine));
    config_expect(engine_address(engine, OUT_RATE_NOW), 32'hFFFF_FFFF, final_state.out_rate,
                  $sformatf("engine %0d OUT_RATE_NOW after its ramp", engine));
    flow_table[flow].low = final_state.low;
    flow_table[flow].high = final_state.high;
    active_in[flow] = final_state.in_rate;
    active_out[flow] = final_state.out_rate;
    env::registers.flow_busy[flow] = 0;
    env::registers.thresholds_moving[flow] = 0;
    env::registers.value[flow_address(flow, THRESHOLDS)] =
      {8'h0, 8'(final_state.high), 8'(flow_table[flow].start_level), 8'(final_state.low)};
    config_expect(flow_address(flow, THRESHOLDS), 32'h00FF_FFFF,
                  env::registers.value[flow_address(flow, THRESHOLDS)],
                  $sformatf("flow %0d THRESHOLDS after the ramp of engine %0d", flow, engine));
  endtask

  task automatic hold_setup();
    flow_setup_t setups[$];
    flow_setup_t setup;
    for (int f = 0; f < FLOWS; f++) begin
      if (flow_used[f])
        post_write(flow_address(f, FLOW_CONTROL), 32'h0);
      flow_used[f] = 0;
      env::source_flow_on[f] = 0;
    end
    config_sync();
    set_drain(480);
    config_write(REG_RAMP_TICK, 32'(MIN_RAMP_TICK));

    setup = line_flow(LOWERING_FLOW, 0, 16, 0, 4, 12, 0.0);
    setup.out_bytes = 1.0;
    setup.in_cells = 0.0;
    setups.push_back(setup);
    setup = line_flow(SIDE_FLOW, 16, 32, 0, 16, 16, 0.0);
    setup.out_bytes = 4.0;
    setup.in_cells = 0.5;
    setups.push_back(setup);
    setup = line_flow(SWEEP_FLOW, 48, 200, 0, 200, 200, 0.0);
    setup.out_bytes = 8.0;
    setup.in_cells = 0.25;
    setups.push_back(setup);
    setup = line_flow(START_FLOW, 248, 8, 0, 4, 8, 0.0);
    setup.out_bytes = 2.0;
    setup.in_cells = 0.125;
    setups.push_back(setup);
    foreach (setups[i]) begin
      setups[i].ingress = 0;
      setups[i].far = 1;
      active_in[setups[i].flow] = rate_word(setups[i].in_cells);
      active_out[setups[i].flow] = rate_word(setups[i].out_bytes);
    end
    for (int f = BURST_FIRST; f <= BURST_LAST; f++) begin
      setup = line_flow(f, 0, 0, 0, 0, 0, 0.0);
      setup.in_cells = 4.0;
      setup.egress = 0;
      setup.far = 1;
      setups.push_back(setup);
    end
    setup_flows(setups);
    for (int f = BURST_FIRST; f <= BURST_LAST; f++)
      env::ingress_order.announce_resume(0, f, env::source_cells(f));
  endtask

  // Two ingress cells wait on each burst flow, with no fabric credit
  task automatic fill_burst_flows();
    for (int f = BURST_FIRST; f <= BURST_LAST; f++) begin
      env::source_credit[f] = 2 * CELL_BYTES;
      env::source_rate[f] = 0.0;
      env::source_flow_on[f] = 1;
    end
    env::source_smallest = CELL_BYTES;
    env::source_words_left = -1;
    env::source_single_flow = -1;
    env::source_on = 1;
    core_cycles(400);
    env::source_on = 0;
    for (int f = BURST_FIRST; f <= BURST_LAST; f++)
      expect_status(f, 0, 2, "two cells for the answer bursts");
  endtask

  // Bit 3 reads back on idle engines, a start with bit 3 that is refused
  // still sets it, and bits 0 to 2 act as in release 1.2
  task automatic check_hold_bits();
    logic [31:0] first;
    for (int e = 0; e < env::engines; e++) begin
      config_read(engine_address(e, ENGINE_CONTROL), first);
      config_write(engine_address(e, ENGINE_CONTROL), 32'h8);
      config_expect(engine_address(e, ENGINE_CONTROL), 32'hFFFF_FFFF,
                    {first[31:4], 1'b1, first[2], 2'b00}, $sformatf("engine %0d after a write of hold", e));
      config_write(engine_address(e, ENGINE_CONTROL), 32'hC);
      config_expect(engine_address(e, ENGINE_CONTROL), 32'hFFFF_FFFF, {first[31:4], 4'b1000},
                    $sformatf("engine %0d after a write of hold and done", e));
      config_write(engine_address(e, ENGINE_CONTROL), 32'h0000_0F09);
      config_expect(engine_address(e, ENGINE_CONTROL), 32'h0000_000F, 32'h0000_000A,
                    $sformatf("engine %0d after a start with bit 3 on a disabled flow", e));
      config_write(engine_address(e, ENGINE_CONTROL), 32'h0000_0F01);
      config_expect(engine_address(e, ENGINE_CONTROL), 32'h0000_000F, 32'h0000_0002,
                    $sformatf("engine %0d after a start without bit 3 on a disabled flow", e));
      config_write(engine_address(e, ENGINE_CONTROL), 32'h8);
      config_write(engine_address(e, ENGINE_CONTROL), 32'h0);
      config_expect(engine_address(e, ENGINE_CONTROL), 32'h0000_000F, 32'h0,
                    $sformatf("engine %0d after hold was cleared", e));
    end
  endtask

  // Requests that follow a read of a held engine at once must not gain
  // bit 3, and writes to it are answered with 0. The answers are checked
  // against the model as they come.
  task automatic check_held_reads(int engine, int other);
    logic [15:0] control;
    control = engine_address(engine, ENGINE_CONTROL);
    config_write(control, 32'h8);
    post_read(control);
    post_read(REG_RAMP_TICK);
    post_read(control);
    config_sync();
    post_read(control);
    post_read(engine_address(engine, IN_TARGET));
    post_read(engine_address(engine, THRESHOLD_TARGET));
    config_sync();
    post_read(control);
    post_read(engine_address(other, ENGINE_CONTROL));
    post_read(REG_DRAIN_CYCLES);
    config_sync();
    post_read(control);
    post_write(control, 32'h8);
    post_read(engine_address(engine, OUT_STEP));
    config_sync();
    post_read(control);
    post_write(REG_DRAIN_CYCLES, 32'(drain_cycles));
    post_read(REG_RAMP_TICK);
    config_sync();
    post_write(control, 32'h8);
    post_read(REG_RAMP_TICK);
    post_read(control);
    config_sync();
  endtask

  task automatic post_read(logic [15:0] address);
    int id;
    config_post(address, 0, 32'h0, id);
    posted.push_back(id);
  endtask

  // Four requests wait for their answers behind a release burst of two
  // cells on each burst flow, so that their answers wait in the entries
  // while the later ones read the held engine. The requests follow the
  // first four grants on fab_rx and the other grants follow them, which
  // keeps the releases back to back. A read is taken to have reached its
  // entry while an earlier answer waited if it was posted more than a
  // quiet answer time before that answer left.
  task automatic check_held_answers(int engine, int other, int pass);
    logic [15:0] addresses[$];
    int ids[$];
    longint sent[$];
    longint answered[$];
    int id;
    int quiet;
    int meetings;
    longint start;
    config_t answer;

    start = env::core_cycle;
    config_post(REG_RAMP_TICK, 0, 32'h0, id);
    while (!env::results.exists(id))
      @(posedge clk_core);
    quiet = int'(env::results[id].cycle - start);
    config_wait(id, answer);

    if (pass == 0)
      addresses = '{REG_RAMP_TICK, engine_address(engine, ENGINE_CONTROL), REG_DRAIN_CYCLES,
                    engine_address(engine, ENGINE_CONTROL)};
    else
      addresses = '{engine_address(engine, IN_TARGET), engine_address(other, ENGINE_CONTROL),
                    engine_address(engine, ENGINE_CONTROL), REG_RAMP_TICK};
    fill_burst_flows();
    env::outstanding_limit = ANSWER_QUEUE;
    @(negedge clk_core);
    for (int f = BURST_FIRST; f < BURST_FIRST + 4; f++)
      grant(f, 2, 0);
    @(negedge clk_core);
    foreach (addresses[i]) begin
      config_post(addresses[i], 0, 32'h0, id);
      ids.push_back(id);
      sent.push_back(env::core_cycle);
    end
    @(negedge clk_core);
    for (int f = BURST_FIRST + 4; f <= BURST_LAST; f++)
      grant(f, 2, 0);
    foreach (ids[i]) begin
      while (!env::results.exists(ids[i]))
        @(posedge clk_core);
      answered.push_back(env::results[ids[i]].cycle);
      config_wait(ids[i], answer);
    end
    env::outstanding_limit = 3;

    meetings = 0;
    foreach (addresses[j])
      for (int i = 0; i < j; i++)
        if (addresses[j] == engine_address(engine, ENGINE_CONTROL) &&
            addresses[i] != engine_address(engine, ENGINE_CONTROL) && sent[j] + quiet < answered[i])
          meetings++;
    report::note($sformatf("answer burst %0d: quiet answer in %0d cycles, answers after %0d %0d %0d %0d",
                           pass, quiet, answered[0] - sent[0], answered[1] - sent[1], answered[2] - sent[2],
                           answered[3] - sent[3]));
    report::note($sformatf("answer burst %0d: %0d reads of the held engine met a waiting answer", pass,
                           meetings));
    if (meetings == 0)
      report::fail($sformatf("answer burst %0d: no read of the held engine met a waiting answer", pass));
  endtask

  // The cycle, modulo the tick period, at which the sweep engine's steps
  // show in the answers
  task automatic find_step_phase();
    logic [31:0] data;
    longint start;
    int first_new;
    start = env::core_cycle;
    config_read(engine_address(2, IN_RATE_NOW), data);
    while (data != ramp_start_in[2] + 1 && env::core_cycle - start < 4 * MIN_RAMP_TICK)
      config_read(engine_address(2, IN_RATE_NOW), data);
    read_stream(engine_address(2, IN_RATE_NOW), env::core_cycle + MIN_RAMP_TICK + 32);
    first_new = -1;
    foreach (stream_values[i])
      if (first_new < 0 && stream_values[i] != stream_values[0])
        first_new = i;
    if (first_new <= 0) begin
      report::fail("no step of engine 2 in a tick period of reads");
      hold_phase = 0;
      return;
    end
    hold_phase = int'(stream_cycles[first_new] % MIN_RAMP_TICK);
    report::note($sformatf("steps show in the answers between cycles %0d and %0d of the tick period",
                           int'(stream_cycles[first_new - 1] % MIN_RAMP_TICK), hold_phase));
  endtask

  // One pass of the sweep. Engine 2 is held on entry and on exit. It is
  // released mid-period and must take one step at the next tick, not at
  // once, and is held again offset cycles from the tick after that.
  // Returns the steps taken at that tick.
  task automatic sweep_pass(int offset, output int went);
    int steps;
    int after;
    logic [31:0] data;
    control_write_at(2, 32'h0, RELEASE_PHASE);
    config_read(engine_address(2, IN_RATE_NOW), data);
    if (int'(data - ramp_start_in[2]) != sweep_steps)
      report::fail($sformatf("engine 2 stepped at once on its release, %0d steps after %0d",
                             int'(data - ramp_start_in[2]), sweep_steps));
    wait_tick_offset(READ_PHASE);
    read_steps(2, 1, steps);
    if (steps != sweep_steps + 1)
      report::fail($sformatf("engine 2 took %0d steps at the tick after its release", steps - sweep_steps));
    control_write_at(2, 32'h8, offset);
    wait_tick_offset(READ_PHASE);
    read_steps(2, 1, after);
    went = after - steps;
    if (went < 0 || went > 1)
      report::fail($sformatf("engine 2 took %0d steps at the tick of a hold write at offset %0d", went,
                             offset));
    wait_tick_offset(READ_PHASE);
    read_steps(2, 1, sweep_steps);
    if (sweep_steps != after)
      report::fail($sformatf("engine 2 took %0d steps while held", sweep_steps - after));
    expect_engine(2, 1, 0, 0, 1, "engine 2 held in mid-ramp");
  endtask

  // A release in the cycle before the step would begin is in time for it,
  // a release in that cycle is not, and the step comes at the next tick
  task automatic release_pass(int offset, bit in_time);
    int first;
    int second;
    int held;
    control_write_at(2, 32'h0, offset);
    wait_tick_offset(READ_PHASE);
    read_steps(2, 1, first);
    wait_tick_offset(READ_PHASE);
    read_steps(2, 1, second);
    control_write_at(2, 32'h8, RELEASE_PHASE);
    wait_tick_offset(READ_PHASE);
    read_steps(2, 1, held);
    if (first - sweep_steps != int'(in_time) || second - first != 1 || held != second)
      report::fail($sformatf("release at offset %0d: steps %0d, %0d and %0d held, expected %0d, 1 and 0",
                             offset, first - sweep_steps, second - first, held - second, in_time));
    sweep_steps = held;
  endtask

  // Engine 2 ramps flow 26 in 200 steps, which outlast the test. The hold
  // write is moved across the tick to find the last cycle, as writes see
  // it, at which it stops the step.
  task automatic check_hold_sweep();
    int low;
    int high;
    int middle;
    int went;
    lsb_ramp(2, SWEEP_FLOW, 200, 200, 0);
    start_engine(2);
    config_sync();
    find_step_phase();

    control_write_at(2, 32'h8, READ_PHASE);
    wait_tick_offset(READ_PHASE);
    read_steps(2, 1, sweep_steps);
    low = SWEEP_FIRST;
    high = SWEEP_LAST;
    sweep_pass(low, went);
    if (went != 0)
      report::fail($sformatf("a hold write %0d cycles before the step showed did not stop it", -low));
    sweep_pass(high, went);
    if (went != 1)
      report::fail($sformatf("a hold write %0d cycles after the step showed stopped it", high));
    while (high - low > 1) begin
      middle = (low + high) / 2;
      sweep_pass(middle, went);
      if (went == 0)
        low = middle;
      else
        high = middle;
    end
    hold_boundary = low;
    report::note($sformatf("a hold write stops the step up to offset %0d, and the step begins at %0d",
                           low, high));

    release_pass(hold_boundary, 1);
    release_pass(hold_boundary + 1, 0);
  endtask

  // hold set in the cycle in which the last step begins lets the ramp end
  // with done set and hold kept. One cycle earlier it stops the last step,
  // busy stays, and the ramp ends at the tick after the release.
  task automatic check_hold_last_step();
    int steps;
    longint finished;
    longint released;
    for (int pass = 0; pass < 2; pass++) begin
      lsb_ramp(1, SIDE_FLOW, 2, 2, 0);
      wait_tick_offset(READ_PHASE);
      start_engine(1);
      config_sync();
      wait_tick_offset(READ_PHASE);
      read_steps(1, 1, steps);
      if (steps != 1)
        report::fail($sformatf("engine 1 took %0d steps at the first tick of its ramp", steps));
      control_write_at(1, 32'h8, hold_boundary + 1 - pass);
      wait_tick_offset(READ_PHASE);
      read_steps(1, 1, steps);
      if (pass == 0) begin
        if (steps != 2)
          report::fail($sformatf("engine 1 took %0d steps with hold set as its last step began", steps));
        expect_engine(1, 0, 0, 1, 1, "engine 1 after hold was set as its last step began");
      end else begin
        if (steps != 1)
          report::fail($sformatf("engine 1 took %0d steps with hold set before its last step", steps));
        expect_engine(1, 1, 0, 0, 1, "engine 1 held before its last step");
        wait_tick_offset(READ_PHASE);
        read_steps(1, 1, steps);
        if (steps != 1)
          report::fail($sformatf("engine 1 took %0d steps, held before its last", steps));
        expect_engine(1, 1, 0, 0, 1, "engine 1 held before its last step, a tick on");
        control_write_at(1, 32'h0, RELEASE_PHASE);
        released = env::core_cycle;
        read_steps(1, 1, steps);
        if (steps != 1)
          report::fail($sformatf("engine 1 took its last step at once on its release"));
        wait_idle(1, 2 * MIN_RAMP_TICK, finished);
        if (finished - released < MIN_RAMP_TICK - RELEASE_PHASE - PHASE_MARGIN ||
            finished - released > MIN_RAMP_TICK - RELEASE_PHASE + 4 * ROUND_CYCLES)
          report::fail($sformatf("engine 1 ended %0d cycles after its release before its last step",
                                 finished - released));
        expect_engine(1, 0, 0, 1, 0, "engine 1 after its release before the last step");
      end
      ramp_over(1);
      config_write(engine_address(1, ENGINE_CONTROL), 32'h0);
    end
  endtask

  // Engine 0 ramps flow 24 in six steps, whose first lowers high from 12
  // to 11. Started just after a cell is played, that lowering waits about
  // three ticks for the next one, and hold is set as soon as the first
  // step shows. Engine 1 ramps flow 25 meanwhile.
  task automatic check_hold_mid_ramp();
    int fill;
    int credit;
    int stored;
    int state;
    int first_fill;
    int steps;
    int side_before;
    int side_after;
    int low;
    int start_level;
    int high;
    int reads;
    bit waited;
    bit lowered;
    bit played;
    longint start;
    longint side_start;
    longint finished;
    longint next_step;
    logic [31:0] data;

    far_send_cells(LOWERING_FLOW, 8, 0);
    lsb_ramp(0, LOWERING_FLOW, MID_STEPS, 2, -1);
    lsb_ramp(1, SIDE_FLOW, SIDE_STEPS, 0, 0);
    read_status(LOWERING_FLOW, first_fill, credit, stored, state);
    fill = first_fill;
    start = env::core_cycle;
    while (fill == first_fill && env::core_cycle - start < 3000)
      read_status(LOWERING_FLOW, fill, credit, stored, state);
    if (fill != first_fill - 1 || state != STATE_RUN)
      report::fail($sformatf("flow 24 fill %0d state %0d, expected a cell played from %0d in Run", fill,
                             state, first_fill));

    start_engine(1);
    start_engine(0);
    config_sync();
    side_start = env::core_cycle;
    data = ramp_start_in[0];
    start = env::core_cycle;
    while (data != ramp_start_in[0] + 1 && env::core_cycle - start < 2 * MIN_RAMP_TICK)
      config_read(engine_address(0, IN_RATE_NOW), data);
    config_write(engine_address(0, ENGINE_CONTROL), 32'h8);
    read_steps(1, 0, side_before);

    // Held: the rates stay, low stays at its first step, and high falls
    // to 11 only when the waiting lowering completes
    waited = 0;
    lowered = 0;
    played = 0;
    reads = 0;
    start = env::core_cycle;
    while (env::core_cycle - start < HELD_TICKS * MIN_RAMP_TICK) begin
      expect_engine(0, 1, 0, 0, 1, "engine 0 held in mid-ramp");
      read_steps(0, 0, steps);
      if (steps != 1)
        report::fail($sformatf("engine 0 took %0d steps, held after its first", steps));
      read_thresholds(LOWERING_FLOW, low, start_level, high);
      if (low != 1 || start_level != 4 || (high != 12 && high != 11) || (lowered && high != 11))
        report::fail($sformatf("flow 24 thresholds %0d %0d %0d while held after the first step", low,
                               start_level, high));
      if (high == 12)
        waited = 1;
      if (high == 11)
        lowered = 1;
      read_status(LOWERING_FLOW, fill, credit, stored, state);
      if (fill < first_fill - 1)
        played = 1;
      if (reads == 2)
        check_held_reads(0, 1);
      reads++;
      core_cycles(40);
    end
    read_steps(1, 0, side_after);
    if (!waited || !lowered || !played)
      report::fail($sformatf("flow 24 while engine 0 was held: high 12 seen %0d, high 11 seen %0d, cell played %0d",
                             waited, lowered, played));
    if (side_after - side_before < HELD_TICKS - 1)
      report::fail($sformatf("engine 1 took %0d steps in %0d ticks while engine 0 was held",
                             side_after - side_before, HELD_TICKS));
    report::note($sformatf("engine 0 held %0d ticks with a lowering waiting, engine 1 took %0d steps",
                           HELD_TICKS, side_after - side_before));

    // Released mid-period: the next step at the next tick, not at once
    wait_tick_offset(RELEASE_PHASE);
    config_write(engine_address(0, ENGINE_CONTROL), 32'h0);
    next_step = env::core_cycle + (hold_phase - env::core_cycle % MIN_RAMP_TICK + 2 * MIN_RAMP_TICK) % MIN_RAMP_TICK;
    read_stream(engine_address(0, IN_RATE_NOW), next_step + PHASE_MARGIN + 16);
    foreach (stream_values[i]) begin
      steps = int'(stream_values[i] - ramp_start_in[0]);
      if ((stream_cycles[i] < next_step - PHASE_MARGIN && steps != 1) ||
          (stream_cycles[i] > next_step + PHASE_MARGIN && steps != 2) || steps < 1 || steps > 2)
        report::fail($sformatf("engine 0 at %0d steps in cycle %0d, released to step at the tick near %0d",
                               steps, stream_cycles[i], next_step));
    end
    wait_idle(0, MID_STEPS * MIN_RAMP_TICK, finished);
    if (finished < next_step + (MID_STEPS - 2) * MIN_RAMP_TICK - PHASE_MARGIN ||
        finished > next_step + (MID_STEPS - 2) * MIN_RAMP_TICK + 4 * ROUND_CYCLES + 64)
      report::fail($sformatf("engine 0 ended %0d cycles after its first step past the hold, expected %0d steps later",
                             finished - next_step, MID_STEPS - 2));
    expect_engine(0, 0, 0, 1, 0, "engine 0 at the end of its held ramp");
    ramp_over(0);

    wait_idle(1, SIDE_STEPS * MIN_RAMP_TICK, finished);
    if (finished - side_start < (SIDE_STEPS - 1) * MIN_RAMP_TICK ||
        finished - side_start > (SIDE_STEPS + 1) * MIN_RAMP_TICK + 4 * ROUND_CYCLES + 64)
      report::fail($sformatf("engine 1 took %0d cycles for %0d steps beside a held engine",
                             finished - side_start, SIDE_STEPS));
    expect_engine(1, 0, 0, 1, 0, "engine 1 after its ramp beside a held engine");
    ramp_over(1);
    config_write(flow_address(LOWERING_FLOW, FLOW_CONTROL), 32'h0);
  endtask

  // Rates and thresholds of an engine's ramp against a model that follows it
  task automatic expect_ramp(int engine, ramp_model follow, string what);
    int low;
    int start_level;
    int high;
    config_expect(engine_address(engine, IN_RATE_NOW), 32'hFFFF_FFFF, follow.in_rate, what);
    config_expect(engine_address(engine, OUT_RATE_NOW), 32'hFFFF_FFFF, follow.out_rate, what);
    read_thresholds(ramp_flow[engine], low, start_level, high);
    if (low != follow.low || high != follow.high)
      report::fail($sformatf("%s: flow %0d low %0d high %0d, expected %0d and %0d", what,
                             ramp_flow[engine], low, high, follow.low, follow.high));
  endtask

  // An accepted start with bit 3 takes the flow's active rates and waits.
  // A refused start on the busy engine sets or clears hold as well. The
  // model ticks once a tick period, with hold as the last write left it.
  task automatic check_hold_start();
    longint released;
    longint finished;
    logic [31:0] start_word;
    ramp_model follow;
    active_in[START_FLOW] = active_in[START_FLOW] + 32'h0000_0300;
    active_out[START_FLOW] = active_out[START_FLOW] - 32'h0000_0500;
    post_write(flow_address(START_FLOW, IN_RATE), active_in[START_FLOW]);
    post_write(flow_address(START_FLOW, OUT_RATE), active_out[START_FLOW]);
    config_sync();
    core_cycles(2 * ROUND_CYCLES);
    lsb_ramp(3, START_FLOW, START_STEPS, 1, 0);
    follow = new ramps[3];
    start_word = {19'h0, 5'(START_FLOW), 8'h09};

    // Started with bit 3
    wait_tick_offset(READ_PHASE);
    env::registers.flow_busy[START_FLOW] = 1;
    env::registers.thresholds_moving[START_FLOW] = 1;
    config_write(engine_address(3, ENGINE_CONTROL), start_word);
    follow.held = hold_next(1'b0, 1'b1, start_word[3], 1'b0);
    expect_engine(3, 1, 0, 0, 1, "engine 3 after a start with bit 3");
    for (int t = 0; t < 3; t++) begin
      wait_tick_offset(READ_PHASE);
      follow.tick();
      expect_ramp(3, follow, "engine 3 started with bit 3");
    end

    // Released, then held and released by two refused starts
    control_write_at(3, 32'h0, RELEASE_PHASE);
    follow.held = hold_next(follow.held, 1'b1, 1'b0, 1'b0);
    released = env::core_cycle;
    wait_tick_offset(READ_PHASE);
    follow.tick();
    expect_ramp(3, follow, "engine 3 a tick after its release");
    config_write(engine_address(3, ENGINE_CONTROL), start_word);
    follow.held = hold_next(follow.held, 1'b1, start_word[3], 1'b0);
    expect_engine(3, 1, 1, 0, 1, "engine 3 after a refused start with bit 3");
    wait_tick_offset(READ_PHASE);
    follow.tick();
    expect_ramp(3, follow, "engine 3 held by a refused start");
    config_write(engine_address(3, ENGINE_CONTROL), {start_word[31:4], 4'h1});
    follow.held = hold_next(follow.held, 1'b1, 1'b0, 1'b0);
    expect_engine(3, 1, 1, 0, 0, "engine 3 after a refused start without bit 3");
    wait_tick_offset(READ_PHASE);
    follow.tick();
    expect_ramp(3, follow, "engine 3 released by a refused start");
    config_write(engine_address(3, ENGINE_CONTROL), 32'h0);
    wait_idle(3, 2 * MIN_RAMP_TICK, finished);
    if (finished - released < (START_STEPS + 1) * MIN_RAMP_TICK - RELEASE_PHASE - PHASE_MARGIN ||
        finished - released > (START_STEPS + 1) * MIN_RAMP_TICK - RELEASE_PHASE + 4 * ROUND_CYCLES)
      report::fail($sformatf("engine 3 ended %0d cycles after its release, with one tick held",
                             finished - released));
    expect_engine(3, 0, 0, 1, 0, "engine 3 at the end of its ramp");
    ramp_over(3);
  endtask

  // A core reset with engine 2 held in mid-ramp. The first request after
  // it reads engine 2, and a ramp started after it steps at every tick.
  task automatic check_hold_reset();
    int steps;
    int ids[$];
    int id;
    longint started;
    longint finished;
    config_t answer;
    read_steps(2, 1, steps);
    if (steps != sweep_steps)
      report::fail($sformatf("engine 2 took %0d steps while held through the other tests",
                             steps - sweep_steps));
    expect_engine(2, 1, 0, 0, 1, "engine 2 held before the core reset");
    report::note($sformatf("engine 2 held at step %0d of 200 for the core reset", steps));

    env::registers.reset();
    pulse_reset(0, 0, 0.29, 20 * env::lrx_ns + 0.37);
    for (int e = 2; e < env::engines + 2; e++) begin
      config_post(engine_address(e % env::engines, ENGINE_CONTROL), 0, 32'h0, id);
      ids.push_back(id);
    end
    foreach (ids[i]) begin
      config_wait(ids[i], answer);
      if (answer.data != 0)
        report::fail($sformatf("engine %0d reads ENGINE_CONTROL %h after the core reset",
                               (i + 2) % env::engines, answer.data));
    end
    wait_reset_ready();

    // A new ramp on engine 2 is not held
    for (int f = 0; f < FLOWS; f++)
      flow_used[f] = 0;
    set_drain(480);
    config_write(REG_RAMP_TICK, 32'(MIN_RAMP_TICK));
    far_flow(SWEEP_FLOW, 48, 200, 0, 200, 200, 8.0);
    active_in[SWEEP_FLOW] = rate_word(0.0);
    active_out[SWEEP_FLOW] = rate_word(8.0);
    lsb_ramp(2, SWEEP_FLOW, 2, 0, 0);
    start_engine(2);
    config_sync();
    started = env::core_cycle;
    wait_idle(2, 4 * MIN_RAMP_TICK, finished);
    if (finished - started > 3 * MIN_RAMP_TICK + 4 * ROUND_CYCLES)
      report::fail($sformatf("a two-step ramp after the core reset took %0d cycles", finished - started));
    expect_engine(2, 0, 0, 1, 0, "engine 2 after a ramp that followed the core reset");
    ramp_over(2);
  endtask

  // Every flow in Run with no cell stored, as start level 0 leaves it,
  // must wait for a cell. check_empty_run covers flow 10 only, and a
  // fault that lets one other flow be served from an empty region shows
  // in no other test. The 32 cells make the 32-word lead after the core
  // reset, so every flow's word reaches ltx.
  task automatic check_empty_flows();
    flow_setup_t setups[$];
    flow_setup_t setup;
    int fill;
    int credit;
    int stored;
    int state;
    longint words[FLOWS];
    for (int f = 0; f < FLOWS; f++) begin
      if (flow_used[f])
        post_write(flow_address(f, FLOW_CONTROL), 32'h0);
      flow_used[f] = 0;
    end
    config_sync();
    for (int f = 0; f < FLOWS; f++) begin
      setup = line_flow(f, 8 * f, 8, 0, 0, 4, 0.0);
      setup.out_bytes = 64.0;
      setup.in_cells = 0.0;
      setup.ingress = 0;
      setup.far = 1;
      setups.push_back(setup);
      env::egress_order.announce_gap(1, f);
    end
    setup_flows(setups);
    config_write(REG_UNDERRUNS, 32'h0);
    core_cycles(8 * ROUND_CYCLES);
    for (int f = 0; f < FLOWS; f++) begin
      read_status(f, fill, credit, stored, state);
      if (fill != 0 || state != STATE_RUN)
        report::fail($sformatf("flow %0d fill %0d state %0d with start level 0 and no cell, expected 0 and Run",
                               f, fill, state));
      words[f] = env::egress_order.count[1][f];
    end
    expect_counter(REG_UNDERRUNS, 0, "UNDERRUNS with every flow in Run and empty");

    // One cell each, which leaves once and ends in an underrun
    for (int f = 0; f < FLOWS; f++)
      far_start_cells(f, 1, 0);
    core_cycles(8 * ROUND_CYCLES);
    for (int f = 0; f < FLOWS; f++) begin
      env::far_send[f] = 0;
      env::far_burst[f] = 0;
      if (env::egress_order.count[1][f] != words[f] + 1)
        report::fail($sformatf("flow %0d delivered %0d words for one cell", f,
                               env::egress_order.count[1][f] - words[f]));
    end
    expect_counter(REG_UNDERRUNS, FLOWS, "UNDERRUNS after one cell on every empty flow");
    config_write(REG_UNDERRUNS, 32'h0);
    for (int f = 0; f < FLOWS; f++) begin
      post_write(flow_address(f, FLOW_CONTROL), 32'h0);
      flow_used[f] = 0;
    end
    config_sync();
  endtask

  task automatic test_config_hold();
    hold_setup();
    check_hold_bits();
    check_held_reads(0, 1);
    config_write(engine_address(0, ENGINE_CONTROL), 32'h0);
    check_hold_sweep();
    check_held_reads(2, 1);
    check_held_answers(2, 1, 0);
    check_held_answers(2, 3, 1);
    check_hold_last_step();
    check_hold_mid_ramp();
    check_hold_start();
    check_hold_reset();
    check_empty_flows();
  endtask

  // =============================================================
  // Test selection
  // =============================================================

  // Each test runs in a process of its own, and the configuration test in
  // five chained ones. Verilator inlines every task into the process that
  // calls it, and one process holding every test takes minutes to compile.
  bit bench_ready = 0;
  int config_part = 0;

  task automatic end_test();
    $display("FIGURE cycles %0d", env::core_cycle);
    report::finish();
  endtask

  initial begin
    #0;
    initial_reset();
    read_engine_count();
    report::note($sformatf("test %s, seed %0d, %0d ramp engines, clk_core %0.6f ns", test_name,
                           env::seed, env::engines, env::core_ns));
    case (test_name)
      "workload", "random_ready", "ppm", "ramp", "collision", "reset_lrx", "reset_ltx",
      "reset_core", "config", "fill_tracking", "credit", "burst": bench_ready = 1;
      default: report::fail($sformatf("unknown test %s", test_name));
    endcase
  end

`define BENCH_TEST(NAME) \
  initial begin \
    wait (bench_ready); \
    if (test_name == `"NAME`") begin \
      test_``NAME(); \
      end_test(); \
    end \
  end

  `BENCH_TEST(workload)
  `BENCH_TEST(random_ready)
  `BENCH_TEST(ppm)
  `BENCH_TEST(ramp)
  `BENCH_TEST(collision)
  `BENCH_TEST(reset_lrx)
  `BENCH_TEST(reset_ltx)
  `BENCH_TEST(reset_core)
  `BENCH_TEST(fill_tracking)
  `BENCH_TEST(credit)
  `BENCH_TEST(burst)

`undef BENCH_TEST

  initial begin
    wait (bench_ready);
    if (test_name == "config") begin
      test_config_registers();
      config_part = 1;
    end
  end

  initial begin
    wait (config_part == 1);
    test_config_engines();
    config_part = 2;
  end

  initial begin
    wait (config_part == 2);
    test_config_limits();
    config_part = 3;
  end

  initial begin
    wait (config_part == 3);
    test_config_ticks();
    config_part = 4;
  end

  initial begin
    wait (config_part == 4);
    test_config_hold();
    end_test();
  end

endmodule
