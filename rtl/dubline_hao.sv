// =============================================================
// dubline_hao.sv
// Hitless ODUflex resize controller, top level
// =============================================================

module dubline_hao #(
  parameter int RAMP_ENGINES = 4
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_lrx,
  input  logic         rst_lrx_n,
  input  logic         clk_ltx,
  input  logic         rst_ltx_n,

  // Line receive
  input  logic         lrx_tvalid,
  input  logic [255:0] lrx_tdata,
  input  logic [31:0]  lrx_tkeep,
  input  logic [4:0]   lrx_tdest,

  // Line transmit
  output logic         ltx_tvalid,
  input  logic         ltx_tready,
  output logic [255:0] ltx_tdata,
  output logic [31:0]  ltx_tkeep,
  output logic [4:0]   ltx_tdest,

  // Fabric
  output logic         fab_tx_valid,
  output logic [319:0] fab_tx_cell,
  input  logic         fab_rx_valid,
  input  logic [319:0] fab_rx_cell,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ===========================================================
  // Resets
  // ===========================================================

  logic reset_core;
  logic reset_lrx;
  logic reset_ltx;
  logic lrx_reset_core;
  logic ltx_reset_core;
  logic core_reset_lrx;
  logic core_reset_ltx;

  sync_reset u_reset_core (
    .clk        (clk_core),
    .reset_n_in (rst_core_n),
    .test_mode  (test_mode),
    .reset_out  (reset_core)
  );

  sync_reset u_reset_lrx (
    .clk        (clk_lrx),
    .reset_n_in (rst_lrx_n),
    .test_mode  (test_mode),
    .reset_out  (reset_lrx)
  );

  sync_reset u_reset_ltx (
    .clk        (clk_ltx),
    .reset_n_in (rst_ltx_n),
    .test_mode  (test_mode),
    .reset_out  (reset_ltx)
  );

  // Resets of the other domains, both edges synchronized
  sync_bits #(
    .WIDTH (1)
  ) u_lrx_reset_core (
    .clk      (clk_core),
    .data_in  (reset_lrx),
    .data_out (lrx_reset_core)
  );

  sync_bits #(
    .WIDTH (1)
  ) u_ltx_reset_core (
    .clk      (clk_core),
    .data_in  (reset_ltx),
    .data_out (ltx_reset_core)
  );

  sync_bits #(
    .WIDTH (1)
  ) u_core_reset_lrx (
    .clk      (clk_lrx),
    .data_in  (reset_core),
    .data_out (core_reset_lrx)
  );

  sync_bits #(
    .WIDTH (1)
  ) u_core_reset_ltx (
    .clk      (clk_ltx),
    .data_in  (reset_core),
    .data_out (core_reset_ltx)
  );

  // ===========================================================
  // Ingress
  // ===========================================================

  logic         word_valid;
  logic [255:0] word_data;
  logic [4:0]   word_last_byte;
  logic [4:0]   word_flow;
  logic [31:0]  word_flow_hot;

  logic         cell_next;
  logic         cell_valid;
  logic [4:0]   cell_flow;
  logic [31:0]  cell_flow_hot;
  logic [255:0] cell_data;

  logic [31:0]  flow_has_cell;
  logic         release_grant;
  logic [4:0]   release_flow;
  logic [31:0]  release_hot;
  logic         released_valid;
  logic [4:0]   released_flow;
  logic [255:0] released_data;

  logic         rx_credit_valid;
  logic         rx_credit_absolute;
  logic [4:0]   rx_credit_flow;
  logic [7:0]   rx_credit_count;
  logic [4:0]   round_slot;
  logic [31:0]  ingress_enable;
  logic [31:0]  pacer_bank;
  logic [31:0]  pacer_written;
  logic         pacer_rate_write;
  logic [5:0]   pacer_rate_address;
  logic [31:0]  pacer_rate_data;
  logic         pacer_rate_read_valid;
  logic [4:0]   pacer_rate_read_flow;
  logic [31:0]  pacer_rate_read_data;
  logic         ingress_drop;
  logic [4:0]   status_flow;
  logic [7:0]   status_fabric_credit;
  logic [1:0]   status_stored_cells;
  logic         answer_valid;
  logic [63:0]  answer_payload;
  logic         answer_ready;
  logic         return_valid;
  logic         return_absolute;
  logic [4:0]   return_flow;
  logic [7:0]   return_count;
  logic         return_ready;

  line_rx u_line_rx (
    .clk_lrx        (clk_lrx),
    .reset_lrx      (reset_lrx),
    .core_reset_lrx (core_reset_lrx),
    .lrx_tvalid     (lrx_tvalid),
    .lrx_tdata      (lrx_tdata),
    .lrx_tkeep      (lrx_tkeep),
    .lrx_tdest      (lrx_tdest),
    .clk_core       (clk_core),
    .reset_core     (reset_core),
    .lrx_reset_core (lrx_reset_core),
    .scan_enable    (scan_en),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_last_byte (word_last_byte),
    .word_flow      (word_flow),
    .word_flow_hot  (word_flow_hot)
  );

  packer u_packer (
    .clk_core       (clk_core),
    .reset_core     (reset_core),
    .lrx_reset_core (lrx_reset_core),
    .scan_enable    (scan_en),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_last_byte (word_last_byte),
    .word_flow      (word_flow),
    .word_flow_hot  (word_flow_hot),
    .cell_next      (cell_next),
    .cell_valid     (cell_valid),
    .cell_flow      (cell_flow),
    .cell_flow_hot  (cell_flow_hot),
    .cell_data      (cell_data)
  );

  cell_store u_cell_store (
    .clk_core            (clk_core),
    .reset_core          (reset_core),
    .ingress_enable      (ingress_enable),
    .cell_valid          (cell_valid),
    .cell_flow           (cell_flow),
    .cell_flow_hot       (cell_flow_hot),
    .cell_data           (cell_data),
    .ingress_drop        (ingress_drop),
    .flow_has_cell       (flow_has_cell),
    .release_grant       (release_grant),
    .release_flow        (release_flow),
    .release_hot         (release_hot),
    .released_valid      (released_valid),
    .released_flow       (released_flow),
    .released_data       (released_data),
    .status_flow         (status_flow),
    .status_stored_cells (status_stored_cells)
  );

  pacer u_pacer (
    .clk_core              (clk_core),
    .reset_core            (reset_core),
    .round_slot            (round_slot),
    .ingress_enable        (ingress_enable),
    .pacer_bank            (pacer_bank),
    .pacer_written         (pacer_written),
    .pacer_rate_write      (pacer_rate_write),
    .pacer_rate_address    (pacer_rate_address),
    .pacer_rate_data       (pacer_rate_data),
    .pacer_rate_read_valid (pacer_rate_read_valid),
    .pacer_rate_read_flow  (pacer_rate_read_flow),
    .pacer_rate_read_data  (pacer_rate_read_data),
    .rx_credit_valid       (rx_credit_valid),
    .rx_credit_absolute    (rx_credit_absolute),
    .rx_credit_flow        (rx_credit_flow),
    .rx_credit_count       (rx_credit_count),
    .flow_has_cell         (flow_has_cell),
    .cell_next             (cell_next),
    .release_grant         (release_grant),
    .release_flow          (release_flow),
    .release_hot           (release_hot),
    .status_flow           (status_flow),
    .status_fabric_credit  (status_fabric_credit)
  );

  fabric_tx u_fabric_tx (
    .clk_core        (clk_core),
    .reset_core      (reset_core),
    .released_valid  (released_valid),
    .released_flow   (released_flow),
    .released_data   (released_data),
    .answer_valid    (answer_valid),
    .answer_payload  (answer_payload),
    .answer_ready    (answer_ready),
    .return_valid    (return_valid),
    .return_absolute (return_absolute),
    .return_flow     (return_flow),
    .return_count    (return_count),
    .return_ready    (return_ready),
    .fab_tx_valid    (fab_tx_valid),
    .fab_tx_cell     (fab_tx_cell)
  );

  // ===========================================================
  // Egress and control
  // ===========================================================

  logic         egress_write;
  logic [255:0] egress_data;
  logic [4:0]   egress_flow;
  logic [6:0]   egress_free;

  logic         word_available;
  logic         read_request;
  logic         read_valid;
  logic [255:0] read_data;
  logic [4:0]   read_flow;

  egress_control #(
    .RAMP_ENGINES (RAMP_ENGINES)
  ) u_egress_control (
    .clk_core              (clk_core),
    .reset_core            (reset_core),
    .scan_enable           (scan_en),
    .fab_rx_valid          (fab_rx_valid),
    .fab_rx_cell           (fab_rx_cell),
    .rx_credit_valid       (rx_credit_valid),
    .rx_credit_absolute    (rx_credit_absolute),
    .rx_credit_flow        (rx_credit_flow),
    .rx_credit_count       (rx_credit_count),
    .round_slot            (round_slot),
    .ingress_enable        (ingress_enable),
    .pacer_bank            (pacer_bank),
    .pacer_written         (pacer_written),
    .pacer_rate_write      (pacer_rate_write),
    .pacer_rate_address    (pacer_rate_address),
    .pacer_rate_data       (pacer_rate_data),
    .pacer_rate_read_valid (pacer_rate_read_valid),
    .pacer_rate_read_flow  (pacer_rate_read_flow),
    .pacer_rate_read_data  (pacer_rate_read_data),
    .ingress_drop          (ingress_drop),
    .status_flow           (status_flow),
    .status_fabric_credit  (status_fabric_credit),
    .status_stored_cells   (status_stored_cells),
    .answer_valid          (answer_valid),
    .answer_payload        (answer_payload),
    .answer_ready          (answer_ready),
    .return_valid          (return_valid),
    .return_absolute       (return_absolute),
    .return_flow           (return_flow),
    .return_count          (return_count),
    .return_ready          (return_ready),
    .egress_write          (egress_write),
    .egress_data           (egress_data),
    .egress_flow           (egress_flow),
    .egress_free           (egress_free)
  );

  egress_fifo u_egress_fifo (
    .clk_core       (clk_core),
    .reset_core     (reset_core),
    .ltx_reset_core (ltx_reset_core),
    .egress_write   (egress_write),
    .egress_data    (egress_data),
    .egress_flow    (egress_flow),
    .egress_free    (egress_free),
    .scan_enable    (scan_en),
    .clk_ltx        (clk_ltx),
    .reset_ltx      (reset_ltx),
    .core_reset_ltx (core_reset_ltx),
    .word_available (word_available),
    .read_request   (read_request),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .read_flow      (read_flow)
  );

  line_tx u_line_tx (
    .clk_ltx        (clk_ltx),
    .reset_ltx      (reset_ltx),
    .core_reset_ltx (core_reset_ltx),
    .scan_enable    (scan_en),
    .word_available (word_available),
    .read_request   (read_request),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .read_flow      (read_flow),
    .ltx_tready     (ltx_tready),
    .ltx_tvalid     (ltx_tvalid),
    .ltx_tdata      (ltx_tdata),
    .ltx_tkeep      (ltx_tkeep),
    .ltx_tdest      (ltx_tdest)
  );

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
