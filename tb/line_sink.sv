// =============================================================
// line_sink.sv
// Line transmit receiver, word checks and measurements
// =============================================================

`timescale 1ns / 1ps

module line_sink
  import dubline_model::*;
  import dubline_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_core_n,
  input  logic         valid,
  input  logic [255:0] data,
  input  logic [31:0]  keep,
  input  logic [4:0]   dest,
  output logic         ready
);

  random_source random;
  int  low_left;
  bit  lead_counting;
  bit  lead_after_core;
  bit  core_was_low;
  int  core_tail_words;
  int  tail_quiet;

  initial begin
    random = new(longint'(env::seed) * 11 + 3);
    low_left = 0;
    lead_counting = 0;
    lead_after_core = 0;
    core_was_low = 0;
    core_tail_words = -1;
    tail_quiet = 0;
    ready = 1'b0;
  end

  function automatic void take_word();
    bit origin;
    int flow;
    int cell_number;
    if (!stream_decode(data, origin, flow, cell_number)) begin
      report::fail($sformatf("ltx: word for flow %0d is not a cell of any stream (bytes 0-3 %h)",
                             dest, data[31:0]));
      return;
    end
    if (flow != int'(dest))
      report::fail($sformatf("ltx: tdest %0d carries cell %0d of flow %0d", dest, cell_number, flow));
    env::egress_order.accept(origin, flow, cell_number);
    env::ltx_words++;
    if (env::burst_cell_marks[origin][flow].exists(cell_number))
      env::burst_cells_delivered++;
  endfunction

  always @(posedge clk) begin
    env::ltx_cycle++;

    // Transfers and lead
    if (rst_n) begin
      if (valid && ready) begin
        take_word();
        if (core_tail_words >= 0)
          core_tail_words++;
      end
      if (valid && !lead_counting && env::ltx_lead_armed) begin
        lead_counting = 1;
        env::ltx_lead_words = 0;
      end
      if (lead_counting) begin
        if (!valid) begin
          report::fail($sformatf("ltx: tvalid fell after %0d words of the 32-word lead",
                                 env::ltx_lead_words));
          lead_counting = 0;
          env::ltx_lead_armed = 0;
        end else if (ready) begin
          env::ltx_lead_words++;
          if (env::ltx_lead_words >= EGRESS_LEAD_WORDS) begin
            lead_counting = 0;
            env::ltx_lead_armed = 0;
          end
        end
      end
      if (env::ltx_no_gap && !env::ltx_lead_armed && ready && !valid)
        report::fail("ltx: no word in a cycle with tready high after the lead");
      if (env::ltx_window_on && ready) begin
        env::ltx_window_cycles++;
        if (valid)
          env::ltx_window_words++;
      end
    end else begin
      lead_counting = 0;
      env::ltx_lead_armed = 1;
    end

    // Words that finish after a core reset, then the lead again
    if (!rst_core_n && !core_was_low) begin
      core_tail_words = 0;
      tail_quiet = 0;
      lead_counting = 0;
      env::ltx_lead_armed = 0;
    end
    core_was_low = !rst_core_n;
    // The tail ends once tvalid has stayed low for four cycles
    if (core_tail_words >= 0) begin
      if (core_tail_words > 2)
        report::fail($sformatf("ltx: %0d words after a core reset, at most the one on the pins and one more",
                               core_tail_words));
      tail_quiet = valid ? 0 : tail_quiet + 1;
      if (tail_quiet >= 4 && rst_n) begin
        core_tail_words = -1;
        env::ltx_lead_armed = 1;
      end
    end

    // Ready for the next cycle
    if (env::ready_forced_low) begin
      ready <= 1'b0;
    end else if (env::ready_percent >= 100) begin
      ready <= 1'b1;
    end else if (low_left > 0) begin
      low_left--;
      ready <= 1'b0;
    end else if (env::ready_low_stretch > 0 && random.chance(3)) begin
      low_left = random.range(1, env::ready_low_stretch);
      ready <= 1'b0;
    end else begin
      ready <= random.chance(env::ready_percent);
    end
  end

endmodule
