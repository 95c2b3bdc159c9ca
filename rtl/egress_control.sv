// =============================================================
// egress_control.sv
// Fabric receive, reassembly, playout, ramp and configuration
// =============================================================

module egress_control #(
  parameter int RAMP_ENGINES = 8
) (
  input  logic         clk_core,
  input  logic         reset_core,
  input  logic         scan_enable,

  // Fabric receive port
  input  logic         fab_rx_valid,
  input  logic [319:0] fab_rx_cell,

  // Received credit returns
  output logic         rx_credit_valid,
  output logic         rx_credit_absolute,
  output logic [4:0]   rx_credit_flow,
  output logic [7:0]   rx_credit_count,

  // Ingress control
  output logic [4:0]   round_slot,
  output logic [31:0]  ingress_enable,
  output logic [31:0]  pacer_bank,
  output logic [31:0]  pacer_written,
  output logic         pacer_rate_write,
  output logic [5:0]   pacer_rate_address,
  output logic [31:0]  pacer_rate_data,
  input  logic         pacer_rate_read_valid,
  input  logic [4:0]   pacer_rate_read_flow,
  input  logic [31:0]  pacer_rate_read_data,
  input  logic         ingress_drop,

  // Ingress status
  output logic [4:0]   status_flow,
  input  logic [7:0]   status_fabric_credit,
  input  logic [1:0]   status_stored_cells,

  // Configuration answers
  output logic         answer_valid,
  output logic [63:0]  answer_payload,
  input  logic         answer_ready,

  // Credit returns to send
  output logic         return_valid,
  output logic         return_absolute,
  output logic [4:0]   return_flow,
  output logic [7:0]   return_count,
  input  logic         return_ready,

  // Egress FIFO
  output logic         egress_write,
  output logic [255:0] egress_data,
  output logic [4:0]   egress_flow,
  input  logic [6:0]   egress_free
);

  // ===========================================================
  // Internal connections
  // ===========================================================

  logic         data_valid;
  logic [31:0]  data_hot;
  logic [255:0] data_payload;
  logic         request_valid;
  logic [63:0]  request_payload;

  logic [4:0]   next_slot;
  logic         round_last;
  logic [31:0]  slot_hot;
  logic [31:0]  next_hot;
  logic [31:0]  next_limit_hot;
  logic [31:0]  next_region_hot;

  logic [31:0]  egress_enable;
  logic [15:0]  ramp_tick;
  logic [15:0]  drain_cycles;
  logic         region_write;
  logic         threshold_write;
  logic [4:0]   config_flow;
  logic [23:0]  config_data;
  logic         config_ready;

  logic         status_request;
  logic         status_valid;
  logic [7:0]   status_start;
  logic [7:0]   status_size;
  logic [7:0]   status_low;
  logic [7:0]   status_start_level;
  logic [7:0]   status_high;
  logic [7:0]   status_fill;
  logic [1:0]   status_state;

  logic [4:0]   query_flow;
  logic         query_owned;
  logic         rate_request;
  logic         rate_table;
  logic [4:0]   rate_flow;
  logic [31:0]  rate_data;
  logic         rate_grant;
  logic         engine_write;
  logic [3:0]   engine_index;
  logic [2:0]   engine_offset;
  logic [31:0]  engine_data;
  logic [RAMP_ENGINES-1:0] engine_read_hot;
  logic [7:0]   engine_read_field;
  logic [31:0]  engine_read_data;

  logic         move_valid;
  logic [7:0]   move_low;
  logic [7:0]   move_high;
  logic         move_done;
  logic         move_at_target;

  logic [31:0]  playout_bank;
  logic [31:0]  playout_written;
  logic         playout_rate_write;
  logic [5:0]   playout_rate_address;
  logic [31:0]  playout_rate_data;
  logic         playout_read_valid;
  logic [4:0]   playout_read_flow;
  logic [31:0]  playout_read_data;

  logic         serve_block;
  logic         serve_valid;
  logic [31:0]  serve_hot;
  logic [31:0]  served_hot;
  logic [31:0]  flow_run;
  logic [31:0]  flow_idle;
  logic [31:0]  fill_nonzero;
  logic [31:0]  fill_over_one;
  logic [1:0]   rate_class;

  logic         disabled_drop;
  logic         overflow_drop;
  logic         underrun;

  // ===========================================================
  // Units
  // ===========================================================

  fabric_rx u_fabric_rx (
    .clk_core           (clk_core),
    .reset_core         (reset_core),
    .fab_rx_valid       (fab_rx_valid),
    .fab_rx_cell        (fab_rx_cell),
    .data_valid         (data_valid),
    .data_hot           (data_hot),
    .data_payload       (data_payload),
    .request_valid      (request_valid),
    .request_payload    (request_payload),
    .rx_credit_valid    (rx_credit_valid),
    .rx_credit_absolute (rx_credit_absolute),
    .rx_credit_flow     (rx_credit_flow),
    .rx_credit_count    (rx_credit_count)
  );

  flow_round u_flow_round (
    .clk_core        (clk_core),
    .reset_core      (reset_core),
    .round_slot      (round_slot),
    .next_slot       (next_slot),
    .round_last      (round_last),
    .slot_hot        (slot_hot),
    .next_hot        (next_hot),
    .next_limit_hot  (next_limit_hot),
    .next_region_hot (next_region_hot)
  );

  // The playout word goes to the FIFO straight from the buffer outputs
  reassembly u_reassembly (
    .clk_core           (clk_core),
    .reset_core         (reset_core),
    .scan_enable        (scan_enable),
    .cell_valid         (data_valid),
    .cell_hot           (data_hot),
    .cell_payload       (data_payload),
    .egress_enable      (egress_enable),
    .drain_cycles       (drain_cycles),
    .region_write       (region_write),
    .threshold_write    (threshold_write),
    .config_flow        (config_flow),
    .config_data        (config_data),
    .config_ready       (config_ready),
    .status_request     (status_request),
    .status_flow        (status_flow),
    .status_valid       (status_valid),
    .status_start       (status_start),
    .status_size        (status_size),
    .status_low         (status_low),
    .status_start_level (status_start_level),
    .status_high        (status_high),
    .status_fill        (status_fill),
    .status_state       (status_state),
    .round_slot         (round_slot),
    .slot_hot           (slot_hot),
    .next_hot           (next_hot),
    .next_limit_hot     (next_limit_hot),
    .next_region_hot    (next_region_hot),
    .move_valid         (move_valid),
    .move_low           (move_low),
    .move_high          (move_high),
    .move_done          (move_done),
    .move_at_target     (move_at_target),
    .serve_block        (serve_block),
    .serve_valid        (serve_valid),
    .serve_hot          (serve_hot),
    .served_hot         (served_hot),
    .flow_run           (flow_run),
    .flow_idle          (flow_idle),
    .fill_nonzero       (fill_nonzero),
    .fill_over_one      (fill_over_one),
    .rate_class         (rate_class),
    .read_data          (egress_data),
    .return_valid       (return_valid),
    .return_absolute    (return_absolute),
    .return_flow        (return_flow),
    .return_count       (return_count),
    .return_ready       (return_ready),
    .disabled_drop      (disabled_drop),
    .overflow_drop      (overflow_drop),
    .underrun           (underrun)
  );

  playout u_playout (
    .clk_core           (clk_core),
    .reset_core         (reset_core),
    .scan_enable        (scan_enable),
    .round_slot         (round_slot),
    .next_slot          (next_slot),
    .slot_hot           (slot_hot),
    .playout_bank       (playout_bank),
    .playout_written    (playout_written),
    .rate_write         (playout_rate_write),
    .rate_write_address (playout_rate_address),
    .rate_write_data    (playout_rate_data),
    .rate_read_valid    (playout_read_valid),
    .rate_read_flow     (playout_read_flow),
    .rate_read_data     (playout_read_data),
    .flow_run           (flow_run),
    .flow_idle          (flow_idle),
    .fill_nonzero       (fill_nonzero),
    .fill_over_one      (fill_over_one),
    .rate_class         (rate_class),
    .serve_block        (serve_block),
    .serve_valid        (serve_valid),
    .serve_hot          (serve_hot),
    .served_hot         (served_hot),
    .egress_write       (egress_write),
    .egress_flow        (egress_flow),
    .egress_free        (egress_free)
  );

  ramp #(
    .RAMP_ENGINES (RAMP_ENGINES)
  ) u_ramp (
    .clk_core             (clk_core),
    .reset_core           (reset_core),
    .scan_enable          (scan_enable),
    .next_slot            (next_slot),
    .round_last           (round_last),
    .ramp_tick            (ramp_tick),
    .egress_enable        (egress_enable),
    .pacer_read_valid     (pacer_rate_read_valid),
    .pacer_read_flow      (pacer_rate_read_flow),
    .pacer_read_data      (pacer_rate_read_data),
    .playout_read_valid   (playout_read_valid),
    .playout_read_flow    (playout_read_flow),
    .playout_read_data    (playout_read_data),
    .engine_write         (engine_write),
    .engine_index         (engine_index),
    .engine_offset        (engine_offset),
    .engine_data          (engine_data),
    .engine_read_hot      (engine_read_hot),
    .engine_read_field    (engine_read_field),
    .engine_read_data     (engine_read_data),
    .rate_request         (rate_request),
    .rate_table           (rate_table),
    .rate_flow            (rate_flow),
    .rate_data            (rate_data),
    .rate_grant           (rate_grant),
    .query_flow           (query_flow),
    .query_owned          (query_owned),
    .move_valid           (move_valid),
    .move_low             (move_low),
    .move_high            (move_high),
    .move_done            (move_done),
    .move_at_target       (move_at_target),
    .pacer_bank           (pacer_bank),
    .pacer_written        (pacer_written),
    .pacer_rate_write     (pacer_rate_write),
    .pacer_rate_address   (pacer_rate_address),
    .pacer_rate_data      (pacer_rate_data),
    .playout_bank         (playout_bank),
    .playout_written      (playout_written),
    .playout_rate_write   (playout_rate_write),
    .playout_rate_address (playout_rate_address),
    .playout_rate_data    (playout_rate_data)
  );

  config_agent #(
    .RAMP_ENGINES (RAMP_ENGINES)
  ) u_config (
    .clk_core             (clk_core),
    .reset_core           (reset_core),
    .request_valid        (request_valid),
    .request_payload      (request_payload),
    .ingress_drop         (ingress_drop),
    .disabled_drop        (disabled_drop),
    .overflow_drop        (overflow_drop),
    .underrun             (underrun),
    .ingress_enable       (ingress_enable),
    .egress_enable        (egress_enable),
    .ramp_tick            (ramp_tick),
    .drain_cycles         (drain_cycles),
    .status_flow          (status_flow),
    .status_request       (status_request),
    .status_valid         (status_valid),
    .status_start         (status_start),
    .status_size          (status_size),
    .status_low           (status_low),
    .status_start_level   (status_start_level),
    .status_high          (status_high),
    .status_fill          (status_fill),
    .status_state         (status_state),
    .status_fabric_credit (status_fabric_credit),
    .status_stored_cells  (status_stored_cells),
    .region_write         (region_write),
    .threshold_write      (threshold_write),
    .config_flow          (config_flow),
    .config_data          (config_data),
    .config_ready         (config_ready),
    .query_flow           (query_flow),
    .query_owned          (query_owned),
    .rate_request         (rate_request),
    .rate_table           (rate_table),
    .rate_flow            (rate_flow),
    .rate_data            (rate_data),
    .rate_grant           (rate_grant),
    .engine_write         (engine_write),
    .engine_index         (engine_index),
    .engine_offset        (engine_offset),
    .engine_data          (engine_data),
    .engine_read_hot      (engine_read_hot),
    .engine_read_field    (engine_read_field),
    .engine_read_data     (engine_read_data),
    .answer_valid         (answer_valid),
    .answer_payload       (answer_payload),
    .answer_ready         (answer_ready)
  );

endmodule
