// =============================================================
// four_state_tb.sv
// Control outputs known after reset, idle inputs
// =============================================================

`timescale 1ns / 1ps

module four_state_tb;

  localparam realtime CORE_NS      = 0.941176;
  localparam realtime LINE_NS      = 2.222222;
  localparam int      RESET_CYCLES = 40;
  localparam int      SETTLE       = 8;
  localparam int      CHECK_CYCLES = 600;

  // =============================================================
  // Pins
  // =============================================================

  logic         clk_core   = 1'b0;
  logic         clk_lrx    = 1'b0;
  logic         clk_ltx    = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_lrx_n  = 1'b0;
  logic         rst_ltx_n  = 1'b0;
  logic         ltx_tvalid;
  logic [255:0] ltx_tdata;
  logic [31:0]  ltx_tkeep;
  logic [4:0]   ltx_tdest;
  logic         fab_tx_valid;
  logic [319:0] fab_tx_cell;
  logic [15:0]  scan_out;

  // Idle inputs: valids low, sink ready, data and scan inputs unknown
  dubline_hao dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_lrx      (clk_lrx),
    .rst_lrx_n    (rst_lrx_n),
    .clk_ltx      (clk_ltx),
    .rst_ltx_n    (rst_ltx_n),
    .lrx_tvalid   (1'b0),
    .lrx_tdata    ({256{1'bx}}),
    .lrx_tkeep    ({32{1'bx}}),
    .lrx_tdest    ({5{1'bx}}),
    .ltx_tvalid   (ltx_tvalid),
    .ltx_tready   (1'b1),
    .ltx_tdata    (ltx_tdata),
    .ltx_tkeep    (ltx_tkeep),
    .ltx_tdest    (ltx_tdest),
    .fab_tx_valid (fab_tx_valid),
    .fab_tx_cell  (fab_tx_cell),
    .fab_rx_valid (1'b0),
    .fab_rx_cell  ({320{1'bx}}),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ({16{1'bx}}),
    .scan_out     (scan_out)
  );

  // =============================================================
  // Clocks
  // =============================================================

  // Functional periods, with the line clocks offset from the core clock
  // and from each other since all three are asynchronous.
  always #(CORE_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #0.37;
    forever #(LINE_NS / 2.0) clk_lrx = ~clk_lrx;
  end

  initial begin
    #1.13;
    forever #(LINE_NS / 2.0) clk_ltx = ~clk_ltx;
  end

  // =============================================================
  // SRAM models
  // =============================================================

  // Each macro model is read once before any write. A word that reads
  // as known would hide an X from unwritten SRAM, so the run fails.
  logic [255:0] probe_store;
  logic [127:0] probe_buffer;
  logic [63:0]  probe_table;

  fakeram7_64x256 u_probe_store (
    .clk     (clk_core),
    .ce_in   (1'b1),
    .we_in   (1'b0),
    .addr_in (6'd0),
    .wd_in   (256'h0),
    .rd_out  (probe_store)
  );

  fakeram_256x128 u_probe_buffer (
    .clk     (clk_core),
    .ce_in   (1'b1),
    .we_in   (1'b0),
    .addr_in (8'd0),
    .wd_in   (128'h0),
    .rd_out  (probe_buffer)
  );

  fakeregfile_64x64 u_probe_table (
    .wclk      (clk_core),
    .wen_in    (1'b0),
    .waddr_in  (6'd0),
    .wdata_in  (64'h0),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk_core),
    .ren_in    (1'b1),
    .raddr_in  (6'd0),
    .rdata_out (probe_table)
  );

  // =============================================================
  // Checks
  // =============================================================

  // Control outputs are sampled in the middle of their own clock's cycle.
  // The fabric header's type and credit_valid qualify a cell, so they
  // are checked only while fab_tx_valid is high.
  localparam int OUTPUTS      = 5;
  localparam int TVALID       = 0;
  localparam int TKEEP        = 1;
  localparam int FAB_VALID    = 2;
  localparam int CELL_TYPE    = 3;
  localparam int CREDIT_VALID = 4;

  logic    checking = 1'b0;
  string   names   [OUTPUTS];
  int      samples [OUTPUTS];
  int      unknown [OUTPUTS];
  realtime first   [OUTPUTS];

  function automatic void note(input int index, input logic known);
    samples[index]++;
    if (!known) begin
      if (unknown[index] == 0) begin
        first[index] = $realtime;
      end
      unknown[index]++;
    end
  endfunction

  always @(negedge clk_ltx) begin
    if (checking) begin
      note(TVALID, !$isunknown(ltx_tvalid));
      note(TKEEP, !$isunknown(ltx_tkeep));
    end
  end

  always @(negedge clk_core) begin
    if (checking) begin
      note(FAB_VALID, !$isunknown(fab_tx_valid));
      if (fab_tx_valid === 1'b1) begin
        note(CELL_TYPE, !$isunknown(fab_tx_cell[319:318]));
        note(CREDIT_VALID, !$isunknown(fab_tx_cell[312]));
      end
    end
  end

  // =============================================================
  // Test
  // =============================================================

  initial begin
    int failures;

    names[TVALID]       = "ltx_tvalid";
    names[TKEEP]        = "ltx_tkeep";
    names[FAB_VALID]    = "fab_tx_valid";
    names[CELL_TYPE]    = "fab_tx_cell type";
    names[CREDIT_VALID] = "fab_tx_cell credit_valid";
    for (int i = 0; i < OUTPUTS; i++) begin
      samples[i] = 0;
      unknown[i] = 0;
    end
    failures = 0;

    // All three resets from time zero, checked once the registers
    // have seen a few edges of the slowest clock
    repeat (SETTLE) @(posedge clk_lrx);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE) @(posedge clk_lrx);

    if (probe_store !== {256{1'bx}} || probe_buffer !== {128{1'bx}} || probe_table !== {64{1'bx}}) begin
      $display("FAIL an SRAM model reads known data before any write");
      failures++;
    end

    // All three resets released together
    #0.2;
    rst_core_n = 1'b1;
    rst_lrx_n  = 1'b1;
    rst_ltx_n  = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk_core);
    checking = 1'b0;

    $display("output                    samples  unknown  first unknown (ns)");
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] == 0) begin
        $display("%-24s  %7d  %7d", names[i], samples[i], 0);
      end else begin
        $display("%-24s  %7d  %7d  %.3f", names[i], samples[i], unknown[i], first[i]);
        failures++;
      end
    end
    if (samples[TVALID] == 0 || samples[FAB_VALID] == 0) begin
      $display("FAIL no samples taken");
      failures++;
    end
    $display("%0d core cycles checked after reset release, %0d fabric cells sent", CHECK_CYCLES, samples[CELL_TYPE]);
    $display("FOUR_STATE %s %0d failures", failures == 0 ? "PASS" : "FAIL", failures);
    $finish;
  end

endmodule
