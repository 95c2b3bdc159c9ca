// =============================================================
// ramp.sv
// Ramp engines, rate table writes and bank bits
// =============================================================

module ramp
  import dubline_pkg::*;
#(
  parameter int RAMP_ENGINES = 8
) (
  input  logic        clk_core,
  input  logic        reset_core,
  input  logic        scan_enable,

  // Flow round
  input  logic [4:0]  next_slot,
  input  logic        round_last,

  // Configuration
  input  logic [15:0] ramp_tick,
  input  logic [31:0] egress_enable,

  // Active words read by the two rate loops
  input  logic        pacer_read_valid,
  input  logic [4:0]  pacer_read_flow,
  input  logic [31:0] pacer_read_data,
  input  logic        playout_read_valid,
  input  logic [4:0]  playout_read_flow,
  input  logic [31:0] playout_read_data,

  // Engine registers
  input  logic        engine_write,
  input  logic [3:0]  engine_index,
  input  logic [2:0]  engine_offset,
  input  logic [31:0] engine_data,
  input  logic [RAMP_ENGINES-1:0] engine_read_hot,
  input  logic [7:0]  engine_read_field,
  output logic [31:0] engine_read_data,

  // Rate writes of the configuration agent
  input  logic        rate_request,
  input  logic        rate_table,
  input  logic [4:0]  rate_flow,
  input  logic [31:0] rate_data,
  output logic        rate_grant,
  input  logic [4:0]  query_flow,
  output logic        query_owned,

  // Threshold moves, for the flow of next_slot
  output logic        move_valid,
  output logic [7:0]  move_low,
  output logic [7:0]  move_high,
  input  logic        move_done,
  input  logic        move_at_target,

  // Rate tables
  output logic [31:0] pacer_bank,
  output logic [31:0] pacer_written,
  output logic        pacer_rate_write,
  output logic [5:0]  pacer_rate_address,
  output logic [31:0] pacer_rate_data,
  output logic [31:0] playout_bank,
  output logic [31:0] playout_written,
  output logic        playout_rate_write,
  output logic [5:0]  playout_rate_address,
  output logic [31:0] playout_rate_data
);

  localparam int REQUESTERS = RAMP_ENGINES + 1;

  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] SAMPLE  = 3'd1;
  localparam logic [2:0] RUN     = 3'd2;
  localparam logic [2:0] REQUEST = 3'd3;
  localparam logic [2:0] COMPUTE = 3'd4;
  localparam logic [2:0] WRITE   = 3'd5;
  localparam logic [2:0] STEP    = 3'd6;

  localparam int MINIMUM_TICK = 256;

  // Each reach test is the sign of one three-operand sum: rate + step -
  // target for a rising rate and target + step - rate for a falling one.
  // The tests and both moved rates are formed as the operands are
  // selected, and the next cycle only picks one.
  function automatic logic [1:0] step_choice(input logic [31:0] rate,
                                             input logic [31:0] target,
                                             input logic [31:0] increment);
    logic rising;
    logic rising_short;
    logic falling_short;
    rising        = rate < target;
    rising_short  = 1'(({2'd0, rate} + {2'd0, increment} - {2'd0, target}) >> 33);
    falling_short = 1'(({2'd0, target} + {2'd0, increment} - {2'd0, rate}) >> 33);
    return {!rising & falling_short, rising & rising_short};
  endfunction

  // Neither choice means the target is reached
  function automatic logic [31:0] step_rate(input logic [31:0] rate_up,
                                            input logic [31:0] rate_down,
                                            input logic [31:0] target,
                                            input logic [1:0]  choice);
    return (rate_up & {32{choice[0]}}) | (rate_down & {32{choice[1]}}) |
           (target & {32{choice == 2'b00}});
  endfunction

  // The gated engine registers clear one cycle into a core reset. Their
  // clock gate enables take this local copy and not the far end of the
  // reset tree.
  logic reset_delayed;

  always_ff @(posedge clk_core) begin
    reset_delayed <= reset_core;
  end

  // ===========================================================
  // Ramp tick
  // ===========================================================

  logic [15:0] tick_count;
  logic [15:0] tick_period;
  logic        tick;

  assign tick_period = (ramp_tick < 16'(MINIMUM_TICK)) ? 16'(MINIMUM_TICK) : ramp_tick;
  assign tick = (tick_count >= tick_period - 16'd1);

  always_ff @(posedge clk_core) begin
    if (reset_core | tick) begin
      tick_count <= 16'd0;
    end else begin
      tick_count <= tick_count + 16'd1;
    end
  end

  // ===========================================================
  // Engine registers seen by the shared logic
  // ===========================================================

  logic [2:0]  engine_state [RAMP_ENGINES];
  logic [4:0]  engine_flow  [RAMP_ENGINES];
  logic [31:0] in_target    [RAMP_ENGINES];
  logic [31:0] in_step      [RAMP_ENGINES];
  logic [31:0] out_target   [RAMP_ENGINES];
  logic [31:0] out_step     [RAMP_ENGINES];
  logic [7:0]  low_target   [RAMP_ENGINES];
  logic [7:0]  high_target  [RAMP_ENGINES];
  logic [31:0] in_rate_now  [RAMP_ENGINES];
  logic [31:0] out_rate_now [RAMP_ENGINES];
  logic [6:0]  control_bits [RAMP_ENGINES];
  logic        engine_done  [RAMP_ENGINES];
  logic        engine_hold  [RAMP_ENGINES];
  logic [RAMP_ENGINES-1:0] busy;
  logic [RAMP_ENGINES-1:0] owns_query;
  logic [RAMP_ENGINES-1:0] owns_start;
  logic [RAMP_ENGINES-1:0] requesting;
  logic [RAMP_ENGINES-1:0] move_match;

  logic [4:0] start_flow;
  logic       start_allowed;

  assign start_flow = engine_data[12:8];
  assign start_allowed = (owns_start == '0) & egress_enable[start_flow];
  assign query_owned = (owns_query != '0);

  // ===========================================================
  // Write-port arbiter
  // ===========================================================

  // Engines are requesters 0 to RAMP_ENGINES-1 and the configuration
  // agent is the last one. One grant a cycle, round robin.
  logic [REQUESTERS-1:0] arbiter_request;
  logic [REQUESTERS-1:0] arbiter_upper;
  logic [REQUESTERS-1:0] arbiter_candidates;
  logic [REQUESTERS-1:0] arbiter_above;
  logic [REQUESTERS-1:0] arbiter_mask;
  logic [REQUESTERS-1:0] grant_hot;

  function automatic logic [REQUESTERS-1:0] above_lowest(input logic [REQUESTERS-1:0] bits);
    logic [REQUESTERS-1:0] spread;
    spread = bits << 1;
    for (int shift = 1; shift < REQUESTERS; shift = shift * 2) begin
      spread = spread | (spread << shift);
    end
    return spread;
  endfunction

  assign arbiter_request = {rate_request, requesting};
  assign arbiter_upper = arbiter_request & arbiter_mask;
  assign arbiter_candidates = (arbiter_upper != '0) ? arbiter_upper : arbiter_request;
  assign arbiter_above = above_lowest(arbiter_candidates);
  assign grant_hot = arbiter_candidates & ~arbiter_above;
  assign rate_grant = grant_hot[RAMP_ENGINES];

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      arbiter_mask <= '1;
    end else if (arbiter_request != '0) begin
      arbiter_mask <= arbiter_above;
    end
  end

  // ===========================================================
  // Step of the granted requester
  // ===========================================================

  // The grant is registered, the granted engine's operands are selected
  // and tested in the next cycle, and the step is computed into the table
  // write registers in the one after. A configuration write takes the
  // same two cycles.
  logic [RAMP_ENGINES-1:0] issue_engine;
  logic                    issue_config;
  logic                    issue_table;
  logic [4:0]              issue_config_flow;
  logic [31:0]             issue_config_data;
  logic [4:0]              issue_engine_flow;
  logic [31:0]             issue_in_rate;
  logic [31:0]             issue_in_target;
  logic [31:0]             issue_in_step;
  logic [31:0]             issue_out_rate;
  logic [31:0]             issue_out_target;
  logic [31:0]             issue_out_step;
  logic                    write_engine;
  logic                    write_config;
  logic                    write_table;
  logic [4:0]              write_flow;
  logic [31:0]             operand_in_up;
  logic [31:0]             operand_in_down;
  logic [31:0]             operand_in_target;
  logic [31:0]             operand_out_up;
  logic [31:0]             operand_out_down;
  logic [31:0]             operand_out_target;
  logic [1:0]              operand_in_choice;
  logic [1:0]              operand_out_choice;
  logic [31:0]             step_in_rate;
  logic [31:0]             step_out_rate;
  logic                    step_final;

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      issue_engine <= '0;
      issue_config <= 1'b0;
    end else begin
      issue_engine <= grant_hot[RAMP_ENGINES-1:0];
      issue_config <= rate_grant;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rate_grant) begin
      issue_table       <= rate_table;
      issue_config_flow <= rate_flow;
      issue_config_data <= rate_data;
    end
  end

  always_comb begin
    issue_engine_flow = '0;
    issue_in_rate     = '0;
    issue_in_target   = '0;
    issue_in_step     = '0;
    issue_out_rate    = '0;
    issue_out_target  = '0;
    issue_out_step    = '0;
    for (int e = 0; e < RAMP_ENGINES; e++) begin
      issue_engine_flow = issue_engine_flow | (engine_flow[e]  & {5{issue_engine[e]}});
      issue_in_rate     = issue_in_rate     | (in_rate_now[e]  & {32{issue_engine[e]}});
      issue_in_target   = issue_in_target   | (in_target[e]    & {32{issue_engine[e]}});
      issue_in_step     = issue_in_step     | (in_step[e]      & {32{issue_engine[e]}});
      issue_out_rate    = issue_out_rate    | (out_rate_now[e] & {32{issue_engine[e]}});
      issue_out_target  = issue_out_target  | (out_target[e]   & {32{issue_engine[e]}});
      issue_out_step    = issue_out_step    | (out_step[e]     & {32{issue_engine[e]}});
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      write_engine <= 1'b0;
      write_config <= 1'b0;
    end else begin
      write_engine <= (issue_engine != '0);
      write_config <= issue_config;
    end
  end

  // The configuration data stays in its issue register until written
  always_ff @(posedge clk_core) begin
    write_table        <= issue_table;
    write_flow         <= issue_config ? issue_config_flow : issue_engine_flow;
    operand_in_up      <= issue_in_rate + issue_in_step;
    operand_in_down    <= issue_in_rate - issue_in_step;
    operand_in_target  <= issue_in_target;
    operand_out_up     <= issue_out_rate + issue_out_step;
    operand_out_down   <= issue_out_rate - issue_out_step;
    operand_out_target <= issue_out_target;
    operand_in_choice  <= step_choice(issue_in_rate, issue_in_target, issue_in_step);
    operand_out_choice <= step_choice(issue_out_rate, issue_out_target, issue_out_step);
  end

  assign step_in_rate  = step_rate(operand_in_up, operand_in_down, operand_in_target, operand_in_choice);
  assign step_out_rate = step_rate(operand_out_up, operand_out_down, operand_out_target, operand_out_choice);
  assign step_final    = (operand_in_choice == 2'b00) & (operand_out_choice == 2'b00);

  // ===========================================================
  // Bank bits and table writes
  // ===========================================================

  // A write goes to the shadow word as seen in the cycle of the write.
  // Its flip waits for the round boundary after that cycle, so a word
  // becomes active only once it has been written. The tables keep their
  // words through a core reset, so a flow's active word counts as written
  // only from its first flip after the reset, and reads as 0 before it.
  logic        pacer_issue;
  logic        playout_issue;
  logic [31:0] pacer_flip;
  logic [31:0] playout_flip;
  logic [31:0] write_decoded;
  logic [31:0] pacer_bank_next;
  logic [31:0] playout_bank_next;

  assign pacer_issue = write_engine | (write_config & !write_table);
  assign playout_issue = write_engine | (write_config & write_table);
  assign write_decoded = 32'd1 << write_flow;
  assign pacer_bank_next = round_last ? pacer_bank ^ pacer_flip : pacer_bank;
  assign playout_bank_next = round_last ? playout_bank ^ playout_flip : playout_bank;

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      pacer_bank      <= 32'd0;
      playout_bank    <= 32'd0;
      pacer_written   <= 32'd0;
      playout_written <= 32'd0;
      pacer_flip      <= 32'd0;
      playout_flip    <= 32'd0;
    end else begin
      pacer_bank      <= pacer_bank_next;
      playout_bank    <= playout_bank_next;
      pacer_written   <= pacer_written | (round_last ? pacer_flip : 32'd0);
      playout_written <= playout_written | (round_last ? playout_flip : 32'd0);
      pacer_flip      <= (round_last ? 32'd0 : pacer_flip) | (pacer_issue ? write_decoded : 32'd0);
      playout_flip    <= (round_last ? 32'd0 : playout_flip) | (playout_issue ? write_decoded : 32'd0);
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      pacer_rate_write   <= 1'b0;
      playout_rate_write <= 1'b0;
    end else begin
      pacer_rate_write   <= pacer_issue;
      playout_rate_write <= playout_issue;
    end
  end

  always_ff @(posedge clk_core) begin
    pacer_rate_address   <= {write_flow, !pacer_bank_next[write_flow]};
    pacer_rate_data      <= write_config ? issue_config_data : step_in_rate;
    playout_rate_address <= {write_flow, !playout_bank_next[write_flow]};
    playout_rate_data    <= write_config ? issue_config_data : step_out_rate;
  end

  // ===========================================================
  // Threshold moves
  // ===========================================================

  // The move is prepared one cycle before the reassembly reads the flow,
  // and its result returns two cycles after that.
  logic [4:0]              move_flow;
  logic [RAMP_ENGINES-1:0] move_engine;
  logic [RAMP_ENGINES-1:0] result_engine;
  logic [7:0]              match_low;
  logic [7:0]              match_high;

  assign move_flow = next_slot + 5'd1;

  always_comb begin
    match_low = '0;
    match_high = '0;
    for (int e = 0; e < RAMP_ENGINES; e++) begin
      match_low = match_low | (low_target[e] & {8{move_match[e]}});
      match_high = match_high | (high_target[e] & {8{move_match[e]}});
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      move_valid    <= 1'b0;
      move_engine   <= '0;
      result_engine <= '0;
    end else begin
      move_valid    <= (move_match != '0);
      move_engine   <= move_match;
      result_engine <= move_engine;
    end
  end

  always_ff @(posedge clk_core) begin
    move_low  <= match_low;
    move_high <= match_high;
  end

  // ===========================================================
  // Engines
  // ===========================================================

  for (genvar e = 0; e < RAMP_ENGINES; e++) begin : engine

    logic        selected;
    logic        write_control;
    logic        write_in_target;
    logic        write_in_step;
    logic        write_out_target;
    logic        write_out_step;
    logic        write_thresholds;
    logic        start;
    logic        writing;
    logic        written;
    logic        pacer_sample;
    logic        playout_sample;
    logic        in_sampled;
    logic        out_sampled;
    logic        tick_pending;
    logic        flip_wait;
    logic        move_wait;
    logic        rates_final;
    logic        thresholds_final;
    logic        rejected;
    logic        ramp_end;
    logic        done_clear;
    logic        result_here;
    logic [31:0] register_data;
    logic        in_target_clock;
    logic        in_step_clock;
    logic        out_target_clock;
    logic        out_step_clock;
    logic        thresholds_clock;
    logic        in_rate_clock;
    logic        out_rate_clock;
    logic [31:0] in_target_register;
    logic [31:0] in_step_register;
    logic [31:0] out_target_register;
    logic [31:0] out_step_register;
    logic [7:0]  low_target_register;
    logic [7:0]  high_target_register;
    logic [31:0] in_rate_register;
    logic [31:0] out_rate_register;

    assign selected         = engine_write & (engine_index == 4'(e));
    assign write_control    = selected & (engine_offset == 3'd0);
    assign write_in_target  = selected & (engine_offset == 3'd1);
    assign write_in_step    = selected & (engine_offset == 3'd2);
    assign write_out_target = selected & (engine_offset == 3'd3);
    assign write_out_step   = selected & (engine_offset == 3'd4);
    assign write_thresholds = selected & (engine_offset == 3'd5);
    assign start            = write_control & engine_data[0];
    assign writing          = (engine_state[e] == WRITE);
    assign result_here      = move_done & result_engine[e];

    assign busy[e]       = (engine_state[e] != IDLE);
    assign owns_query[e] = busy[e] & (engine_flow[e] == query_flow);
    assign owns_start[e] = busy[e] & (engine_flow[e] == start_flow);
    assign requesting[e] = (engine_state[e] == REQUEST);
    assign move_match[e] = (engine_state[e] == STEP) & move_wait & (engine_flow[e] == move_flow);

    // Active rates, taken in the flow's first slot after the start
    assign pacer_sample   = (engine_state[e] == SAMPLE) & !in_sampled & pacer_read_valid &
                            (pacer_read_flow == engine_flow[e]);
    assign playout_sample = (engine_state[e] == SAMPLE) & !out_sampled & playout_read_valid &
                            (playout_read_flow == engine_flow[e]);

    // Control
    always_ff @(posedge clk_core) begin
      if (reset_core) begin
        engine_state[e] <= IDLE;
        engine_flow[e]  <= 5'd0;
        rejected        <= 1'b0;
      end else begin
        if (start & !busy[e] & start_allowed) begin
          engine_state[e] <= SAMPLE;
          engine_flow[e]  <= start_flow;
          rejected        <= 1'b0;
        end else if (start) begin
          rejected <= 1'b1;
        end else if (write_control) begin
          rejected <= 1'b0;
        end

        case (engine_state[e])
          SAMPLE: begin
            if ((in_sampled | pacer_sample) & (out_sampled | playout_sample)) begin
              engine_state[e] <= RUN;
            end
          end
          RUN: begin
            if (tick_pending & !engine_hold[e]) begin
              engine_state[e] <= REQUEST;
            end
          end
          REQUEST: begin
            if (grant_hot[e]) begin
              engine_state[e] <= COMPUTE;
            end
          end
          COMPUTE: begin
            engine_state[e] <= WRITE;
          end
          WRITE: begin
            engine_state[e] <= STEP;
          end
          STEP: begin
            if (!flip_wait & !move_wait) begin
              engine_state[e] <= (rates_final & thresholds_final) ? IDLE : RUN;
            end
          end
          default: begin
          end
        endcase
      end
    end

    // Completion flag
    // A clearing write in the cycle in which busy falls leaves done set,
    // so that no completion is lost. An accepted start needs an idle
    // engine and cannot meet the fall.
    assign ramp_end   = (engine_state[e] == STEP) & !flip_wait & !move_wait & rates_final & thresholds_final;
    assign done_clear = (start & !busy[e] & start_allowed) | (write_control & engine_data[2]);

    always_ff @(posedge clk_core) begin
      if (reset_core) begin
        engine_done[e] <= 1'b0;
      end else if (ramp_end) begin
        engine_done[e] <= 1'b1;
      end else if (done_clear) begin
        engine_done[e] <= 1'b0;
      end
    end

    // Hold, written by every write to ENGINE_CONTROL
    always_ff @(posedge clk_core) begin
      if (reset_core) begin
        engine_hold[e] <= 1'b0;
      end else if (write_control) begin
        engine_hold[e] <= engine_data[3];
      end
    end

    // A tick that comes during a step is kept for the next one. A held
    // engine drops it in the run state, so it resumes at the next tick.
    always_ff @(posedge clk_core) begin
      if (reset_core | !busy[e]) begin
        in_sampled   <= 1'b0;
        out_sampled  <= 1'b0;
        tick_pending <= 1'b0;
        flip_wait    <= 1'b0;
        move_wait    <= 1'b0;
      end else begin
        in_sampled  <= in_sampled | pacer_sample;
        out_sampled <= out_sampled | playout_sample;

        if (tick) begin
          tick_pending <= 1'b1;
        end else if ((engine_state[e] == RUN) & tick_pending) begin
          tick_pending <= 1'b0;
        end

        if (writing) begin
          flip_wait <= 1'b1;
        end else if (round_last) begin
          flip_wait <= 1'b0;
        end

        if (writing) begin
          move_wait <= 1'b1;
        end else if (result_here) begin
          move_wait <= 1'b0;
        end
      end
    end

    // The step's rates are taken back from the table write registers
    always_ff @(posedge clk_core) begin
      if (reset_core) begin
        written <= 1'b0;
      end else begin
        written <= writing;
      end
    end

    always_ff @(posedge clk_core) begin
      if (writing) begin
        rates_final <= step_final;
      end
    end

    always_ff @(posedge clk_core) begin
      if (result_here) begin
        thresholds_final <= move_at_target;
      end
    end

    // Registers written by configuration, on gated clocks
    assign register_data = reset_delayed ? 32'd0 : engine_data;

    clock_gate u_in_target_gate (
      .clk         (clk_core),
      .enable      (reset_delayed | write_in_target),
      .test_enable (scan_enable),
      .gated_clk   (in_target_clock)
    );

    clock_gate u_in_step_gate (
      .clk         (clk_core),
      .enable      (reset_delayed | write_in_step),
      .test_enable (scan_enable),
      .gated_clk   (in_step_clock)
    );

    clock_gate u_out_target_gate (
      .clk         (clk_core),
      .enable      (reset_delayed | write_out_target),
      .test_enable (scan_enable),
      .gated_clk   (out_target_clock)
    );

    clock_gate u_out_step_gate (
      .clk         (clk_core),
      .enable      (reset_delayed | write_out_step),
      .test_enable (scan_enable),
      .gated_clk   (out_step_clock)
    );

    clock_gate u_thresholds_gate (
      .clk         (clk_core),
      .enable      (reset_delayed | write_thresholds),
      .test_enable (scan_enable),
      .gated_clk   (thresholds_clock)
    );

    always_ff @(posedge in_target_clock) begin
      in_target_register <= register_data;
    end

    always_ff @(posedge in_step_clock) begin
      in_step_register <= register_data;
    end

    always_ff @(posedge out_target_clock) begin
      out_target_register <= register_data;
    end

    always_ff @(posedge out_step_clock) begin
      out_step_register <= register_data;
    end

    always_ff @(posedge thresholds_clock) begin
      low_target_register  <= register_data[7:0];
      high_target_register <= register_data[23:16];
    end

    // Rates of the last step
    clock_gate u_in_rate_gate (
      .clk         (clk_core),
      .enable      (reset_delayed | pacer_sample | written),
      .test_enable (scan_enable),
      .gated_clk   (in_rate_clock)
    );

    clock_gate u_out_rate_gate (
      .clk         (clk_core),
      .enable      (reset_delayed | playout_sample | written),
      .test_enable (scan_enable),
      .gated_clk   (out_rate_clock)
    );

    always_ff @(posedge in_rate_clock) begin
      if (reset_delayed) begin
        in_rate_register <= 32'd0;
      end else if (written) begin
        in_rate_register <= pacer_rate_data;
      end else begin
        in_rate_register <= pacer_read_data;
      end
    end

    always_ff @(posedge out_rate_clock) begin
      if (reset_delayed) begin
        out_rate_register <= 32'd0;
      end else if (written) begin
        out_rate_register <= playout_rate_data;
      end else begin
        out_rate_register <= playout_read_data;
      end
    end

    assign in_target[e]    = in_target_register;
    assign in_step[e]      = in_step_register;
    assign out_target[e]   = out_target_register;
    assign out_step[e]     = out_step_register;
    assign low_target[e]   = low_target_register;
    assign high_target[e]  = high_target_register;
    assign in_rate_now[e]  = in_rate_register;
    assign out_rate_now[e] = out_rate_register;
    assign control_bits[e] = {engine_flow[e], rejected, busy[e]};

  end

  // ===========================================================
  // Register reads
  // ===========================================================

  // done and hold are read beside control_bits and not inside it,
  // because the netlist names the flops of control_bits by their bit
  // positions.
  always_comb begin
    engine_read_data = 32'd0;
    for (int e = 0; e < RAMP_ENGINES; e++) begin
      engine_read_data = engine_read_data |
        ({19'd0, control_bits[e][6:2], 6'd0, control_bits[e][1:0]} & {32{engine_read_hot[e] & engine_read_field[0]}}) |
        ({28'd0, engine_hold[e], engine_done[e], 2'd0} & {32{engine_read_hot[e] & engine_read_field[0]}}) |
        (in_target[e]                                  & {32{engine_read_hot[e] & engine_read_field[1]}}) |
        (in_step[e]                                    & {32{engine_read_hot[e] & engine_read_field[2]}}) |
        (out_target[e]                                 & {32{engine_read_hot[e] & engine_read_field[3]}}) |
        (out_step[e]                                   & {32{engine_read_hot[e] & engine_read_field[4]}}) |
        ({8'd0, high_target[e], 8'd0, low_target[e]}   & {32{engine_read_hot[e] & engine_read_field[5]}}) |
        (in_rate_now[e]                                & {32{engine_read_hot[e] & engine_read_field[6]}}) |
        (out_rate_now[e]                               & {32{engine_read_hot[e] & engine_read_field[7]}});
    end
  end

endmodule
