// =============================================================
// dubline_tb_pkg.sv
// Testbench state, stream trackers and random source
// =============================================================

`timescale 1ns / 1ps

package dubline_tb_pkg;

  import dubline_model::*;

  // =============================================================
  // Random numbers
  // =============================================================

  class random_source;
    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 64'h1;
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    // Uniform in low to high, both included
    function int range(int low, int high);
      logic [63:0] value;
      value = next();
      return low + int'(value[62:31] % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // =============================================================
  // Errors and finish
  // =============================================================

  class report;
    static int errors = 0;
    static int max_errors = 1;
    static bit finished = 0;

    static function void fail(string message);
      errors++;
      $display("[%0.1f ns] ERROR %s", $realtime, message);
      if (errors >= max_errors && !finished) begin
        finished = 1;
        $display("BENCH FAIL (%0d errors)", errors);
        $finish;
      end
    endfunction

    static function void note(string message);
      $display("[%0.1f ns] %s", $realtime, message);
    endfunction

    static function void finish();
      if (finished)
        return;
      finished = 1;
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    endfunction
  endclass

  // =============================================================
  // Cell order per stream
  // =============================================================

  // One tracker checks the order of cells of every (origin, flow) stream at
  // one point: on ltx, or among the block's fabric data cells. A gap is legal
  // only where a test has announced it, either as one jump to an exact cell
  // (resume) or as one jump of any length (gap_once).
  class stream_tracker;
    string name;
    int next_cell[2][FLOWS];
    int resume_cell[2][FLOWS];
    bit gap_once[2][FLOWS];
    bit gaps_free[2][FLOWS];
    int count[2][FLOWS];
    int missing[2][FLOWS];
    bit forbidden[2][FLOWS][int];

    function new(string name);
      this.name = name;
      for (int o = 0; o < 2; o++)
        for (int f = 0; f < FLOWS; f++) begin
          next_cell[o][f] = 0;
          resume_cell[o][f] = -1;
          gap_once[o][f] = 0;
          gaps_free[o][f] = 0;
          count[o][f] = 0;
          missing[o][f] = 0;
        end
    endfunction

    function void announce_gap(bit origin, int flow);
      gap_once[origin][flow] = 1;
    endfunction

    function void announce_resume(bit origin, int flow, int cell_number);
      resume_cell[origin][flow] = cell_number;
    endfunction

    // A cell that must never appear, such as one from a word sent in reset
    function void forbid(bit origin, int flow, int cell_number);
      forbidden[origin][flow][cell_number] = 1;
    endfunction

    function void accept(bit origin, int flow, int cell_number);
      int expected;
      expected = next_cell[origin][flow];
      if (forbidden[origin][flow].exists(cell_number))
        report::fail($sformatf("%s: origin %0d flow %0d cell %0d came from a word sent in reset",
                               name, origin, flow, cell_number));
      if (cell_number == expected) begin
        if (resume_cell[origin][flow] == cell_number)
          resume_cell[origin][flow] = -1;
      end else if (cell_number > expected && resume_cell[origin][flow] >= 0) begin
        if (cell_number != resume_cell[origin][flow])
          report::fail($sformatf("%s: origin %0d flow %0d cell %0d after %0d, expected %0d or resume at %0d",
                                 name, origin, flow, cell_number, expected - 1, expected,
                                 resume_cell[origin][flow]));
        missing[origin][flow] += cell_number - expected;
        resume_cell[origin][flow] = -1;
        gap_once[origin][flow] = 0;
      end else if (cell_number > expected && (gap_once[origin][flow] || gaps_free[origin][flow])) begin
        missing[origin][flow] += cell_number - expected;
        gap_once[origin][flow] = 0;
      end else begin
        report::fail($sformatf("%s: origin %0d flow %0d cell %0d, expected %0d (%s)",
                               name, origin, flow, cell_number, expected,
                               cell_number < expected ? "repeat or reorder" : "lost cells"));
      end
      next_cell[origin][flow] = cell_number + 1;
      count[origin][flow]++;
    endfunction
  endclass

  // =============================================================
  // Configuration requests
  // =============================================================

  typedef struct {
    int          id;
    config_t     request;
    config_t     expected;
    logic [31:0] data_mask;
    bit          error_known;
    bit          check;
    bit          carries_credit;
    int          credit_flow;
    int          credit_count;
    bit          credit_absolute;
  } pending_t;

  typedef struct {
    bit          done;
    bit          dropped;
    config_t     answer;
    longint      cycle;
  } result_t;

  // Far end credit events from the block, seen after the fabric delay
  typedef struct {
    longint due;
    int     flow;
    bit     absolute;
    int     count;
  } credit_event_t;

  typedef struct {
    longint ready;
    cell_t  fabric_cell;
  } timed_cell_t;

  // =============================================================
  // Shared state
  // =============================================================

  class env;
    // Clocks and time
    static real    core_ns = 0.941176;
    static real    lrx_ns = 2.222222;
    static real    ltx_ns = 2.222222;
    static real    lrx_ppm = 0.0;
    static longint core_cycle = 0;
    static longint lrx_cycle = 0;
    static longint ltx_cycle = 0;
    static int     seed = 1;
    static int     engines = 8;

    // Reset view: a transfer driven now is taken at the next edge
    static int     reset_edges = RESET_EDGES;
    static bit     inject_in_reset = 0;
    static bit     core_ready = 0;
    static bit     lrx_ready = 0;

    // Line source
    static bit     source_on = 0;
    static bit     source_flow_on[FLOWS];
    static real    source_rate[FLOWS];
    static real    source_credit[FLOWS];
    static longint source_index[FLOWS];
    static int     source_smallest = 32;
    static int     source_empty_percent = 0;
    static int     source_words_left = -1;
    static int     source_single_flow = -1;
    static longint source_words = 0;
    static longint source_first_cycle = -1;
    static longint source_last_cycle = -1;
    static int     source_last_flow = 0;

    // Line sink
    static int     ready_percent = 100;
    static bit     ready_forced_low = 0;
    static int     ready_low_stretch = 0;
    static bit     ltx_no_gap = 0;
    static bit     ltx_window_on = 0;
    static longint ltx_window_cycles = 0;
    static longint ltx_window_words = 0;
    static longint ltx_words = 0;
    static int     ltx_lead_words = 0;
    static bit     ltx_lead_armed = 1;

    // Fabric
    static int     fabric_delay = 16;
    static bit     loop_mode[FLOWS];
    static bit     far_mode[FLOWS];
    static bit     hold_data = 0;
    static bit     hold_all = 0;
    static bit     shaper_on = 1;
    static int     bucket = 0;
    static int     held_count = 0;
    static int     queued_count = 0;
    static int     illegal_idle_after = -1;
    static longint fab_rx_data_cells = 0;
    static longint fab_tx_data_cells = 0;
    static credit_account ingress_credit[FLOWS];
    static longint last_absolute_cycle[FLOWS];
    static longint flush_start[FLOWS];
    static int     drain_cycles = 1024;
    static int     burst_tag_remaining = 0;
    static longint burst_first_cycle = -1;
    static longint burst_last_cycle = -1;
    static int     burst_cells = 0;
    static bit     burst_cell_marks[2][FLOWS][int];
    static int     burst_cells_delivered = 0;

    // Far end
    static bit     far_send[FLOWS];
    static real    far_rate[FLOWS];
    static real    far_accumulated[FLOWS];
    static real    far_ppm[FLOWS];
    static credit_account far_credit[FLOWS];
    static bit     far_ignore_credit[FLOWS];
    static bit     far_hold[FLOWS];
    static bit     far_burst[FLOWS];
    static int     far_quota[FLOWS];
    static int     far_next_cell[FLOWS];
    static int     far_dropped[FLOWS];
    static longint far_absolute_cycle[FLOWS];
    static int     far_absolute_count[FLOWS];
    static int     far_absolute_seen[FLOWS];
    static int     far_cells_at_absolute[FLOWS];
    static int     far_waiting_cycles[FLOWS];
    static longint far_rx_cells[FLOWS];

    // Return timing at the ports
    static longint round_origin = 0;
    static longint relative_cycle[FLOWS];
    static int     relative_seen[FLOWS];
    static longint control_arrival[FLOWS];
    static longint absolute_log_cycle[$];
    static int     absolute_log_flow[$];
    static int     absolute_log_count[$];

    // One stale data cell, sent to arrive a set number of cycles after
    // the flow's absolute 0 leaves on fab_tx
    static int     stale_flow = -1;
    static int     stale_offset = 0;
    static longint stale_due = -1;
    static longint stale_arrival = -1;

    // Cycle of every 16 in which a far flow sends, or -1 for any
    static int     far_phase[FLOWS];

    // Configuration
    static register_map registers;
    static int     next_id = 0;
    static pending_t to_send[$];
    static pending_t outstanding[$];
    static result_t results[int];
    static int     outstanding_limit = 3;
    static bit     drops_expected = 0;
    static int     answers_seen = 0;
    static credit_event_t grants[$];
    static cell_t  raw_cells[$];

    // Trackers
    static stream_tracker ingress_order;
    static stream_tracker egress_order;

    static function void init();
      registers = new(8);
      ingress_order = new("fab_tx");
      egress_order = new("ltx");
      for (int f = 0; f < FLOWS; f++) begin
        source_flow_on[f] = 0;
        source_rate[f] = 0.0;
        source_credit[f] = 0.0;
        source_index[f] = 0;
        loop_mode[f] = 1;
        far_mode[f] = 0;
        ingress_credit[f] = new;
        last_absolute_cycle[f] = -1000;
        flush_start[f] = -1;
        far_send[f] = 0;
        far_rate[f] = 0.0;
        far_accumulated[f] = 0.0;
        far_ppm[f] = 0.0;
        far_credit[f] = new;
        far_ignore_credit[f] = 0;
        far_hold[f] = 0;
        far_burst[f] = 0;
        far_phase[f] = -1;
        far_quota[f] = -1;
        far_next_cell[f] = 0;
        far_dropped[f] = 0;
        far_absolute_cycle[f] = -1;
        far_absolute_count[f] = -1;
        far_absolute_seen[f] = 0;
        far_cells_at_absolute[f] = 0;
        far_waiting_cycles[f] = 0;
        far_rx_cells[f] = 0;
        relative_cycle[f] = -1;
        relative_seen[f] = 0;
        control_arrival[f] = -1;
      end
    endfunction

    // Cells of a flow's line stream offered in full so far
    static function int source_cells(int flow);
      return int'(source_index[flow] / CELL_BYTES);
    endfunction

    // Line rate in bytes per round for a given rate in bytes per clk_lrx cycle
    static function real bytes_per_round(real bytes_per_line_cycle);
      return bytes_per_line_cycle * ROUND_CYCLES * core_ns / lrx_ns;
    endfunction

    static function void set_far_mode(int flow, bit far_end);
      far_mode[flow] = far_end;
      loop_mode[flow] = !far_end;
    endfunction

    static function void announce_gap_all(bit ingress, bit egress);
      for (int f = 0; f < FLOWS; f++) begin
        if (ingress)
          ingress_order.announce_gap(0, f);
        if (egress) begin
          egress_order.announce_gap(0, f);
          egress_order.announce_gap(1, f);
        end
      end
    endfunction
  endclass

endpackage
