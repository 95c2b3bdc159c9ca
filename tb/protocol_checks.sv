// =============================================================
// protocol_checks.sv
// Port rules and the fabric burst bound
// =============================================================

`timescale 1ns / 1ps

module protocol_checks
  import dubline_model::*;
  import dubline_tb_pkg::*;
(
  input logic         clk_core,
  input logic         rst_core_n,
  input logic         fab_rx_valid,
  input logic [319:0] fab_rx_cell,
  input logic         fab_tx_valid,
  input logic         clk_ltx,
  input logic         rst_ltx_n,
  input logic         ltx_tvalid,
  input logic         ltx_tready,
  input logic [255:0] ltx_tdata,
  input logic [31:0]  ltx_tkeep,
  input logic [4:0]   ltx_tdest
);

  // =============================================================
  // Burst bound on fab_rx
  // =============================================================

  // Data cells in any window of n cycles number at most 32 + n/2. Counting
  // +1 for a data cell and -1 otherwise, floored at 0, gives a level that
  // exceeds 64 exactly when some window ending now breaks the bound.
  int  level;
  bit  over;

  initial begin
    level = 0;
    over = 0;
  end

  always @(posedge clk_core) begin
    if (fab_rx_valid && fab_rx_cell[319:318] == TYPE_DATA) begin
      level++;
    end else if (level > 0) begin
      level--;
    end
    if (level > 2 * BURST_ALLOWANCE && !over)
      report::fail($sformatf("fab_rx: %0d data cells over the burst bound of 32 + n/2",
                             level - 2 * BURST_ALLOWANCE));
    over = level > 2 * BURST_ALLOWANCE;
  end

  // =============================================================
  // Fabric transmit in reset
  // =============================================================

  int core_low_edges;
  bit core_released;

  initial begin
    core_low_edges = 0;
    core_released = 0;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_low_edges++;
      if (core_released && core_low_edges >= 2 && fab_tx_valid)
        report::fail("fab_tx_valid high during a core reset");
    end else begin
      core_low_edges = 0;
      core_released = 1;
    end
  end

  // =============================================================
  // Line transmit handshake
  // =============================================================

  logic         last_valid;
  logic         last_ready;
  logic [255:0] last_data;
  logic [31:0]  last_keep;
  logic [4:0]   last_dest;
  bit           last_in_reset;
  int           ltx_low_edges;
  int           ltx_high_edges;
  bit           ltx_released;

  initial begin
    last_valid = 0;
    last_ready = 0;
    last_in_reset = 1;
    ltx_low_edges = 0;
    ltx_high_edges = 0;
    ltx_released = 0;
  end

  always @(posedge clk_ltx) begin
    if (!rst_ltx_n) begin
      ltx_low_edges++;
      ltx_high_edges = 0;
    end else begin
      ltx_low_edges = 0;
      if (ltx_high_edges < 4)
        ltx_high_edges++;
      if (ltx_high_edges >= 2)
        ltx_released = 1;
    end

    if (ltx_released && (rst_ltx_n || ltx_low_edges >= 2)) begin
      if (ltx_tvalid && ltx_tkeep != 32'hFFFF_FFFF)
        report::fail($sformatf("ltx_tkeep %h with tvalid high", ltx_tkeep));
      if (!ltx_tvalid && ltx_tkeep != 32'h0)
        report::fail($sformatf("ltx_tkeep %h with tvalid low", ltx_tkeep));
    end

    // No word in reset, nor before the third edge after it
    if (ltx_released && !rst_ltx_n && ltx_low_edges >= 2 && ltx_tvalid)
      report::fail("ltx_tvalid high during a line transmit reset");
    if (ltx_released && rst_ltx_n && ltx_high_edges <= RESET_EDGES && ltx_tvalid)
      report::fail($sformatf("ltx_tvalid high on edge %0d after the line transmit reset",
                             ltx_high_edges));

    // A word once offered holds until taken
    if (!last_in_reset && rst_ltx_n && last_valid && !last_ready) begin
      if (!ltx_tvalid)
        report::fail("ltx_tvalid fell before tready");
      else if (ltx_tdata != last_data || ltx_tkeep != last_keep || ltx_tdest != last_dest)
        report::fail("ltx word changed before tready");
    end

    last_valid = ltx_tvalid;
    last_ready = ltx_tready;
    last_data = ltx_tdata;
    last_keep = ltx_tkeep;
    last_dest = ltx_tdest;
    last_in_reset = !rst_ltx_n;
  end

endmodule
