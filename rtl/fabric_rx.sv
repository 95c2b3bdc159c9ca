// =============================================================
// fabric_rx.sv
// Fabric receive port register and header decode
// =============================================================

module fabric_rx
  import dubline_pkg::*;
(
  input  logic         clk_core,
  input  logic         reset_core,

  // Port
  input  logic         fab_rx_valid,
  input  logic [319:0] fab_rx_cell,

  // Data cells
  output logic         data_valid,
  output logic [31:0]  data_hot,
  output logic [255:0] data_payload,

  // Configuration requests
  output logic         request_valid,
  output logic [63:0]  request_payload,

  // Credit returns
  output logic         rx_credit_valid,
  output logic         rx_credit_absolute,
  output logic [4:0]   rx_credit_flow,
  output logic [7:0]   rx_credit_count
);

  logic         port_valid;
  logic [319:0] port_cell;
  logic [1:0]   cell_type;

  logic [31:0]  flow_decoded;

  // Port register
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= fab_rx_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    port_cell <= fab_rx_cell;
  end

  // The flow of a data cell is decoded at the port, and is zero when no
  // data cell is present
  assign flow_decoded = 32'd1 << fab_rx_cell[FLOW_MSB:FLOW_LSB];

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      data_hot <= 32'd0;
    end else if (fab_rx_valid & (fab_rx_cell[TYPE_MSB:TYPE_LSB] == CELL_DATA)) begin
      data_hot <= flow_decoded;
    end else begin
      data_hot <= 32'd0;
    end
  end

  // Header decode
  assign cell_type = port_cell[TYPE_MSB:TYPE_LSB];

  assign data_valid   = port_valid & (cell_type == CELL_DATA);
  assign data_payload = port_cell[CELL_BITS-1:0];

  assign request_valid   = port_valid & (cell_type == CELL_CONFIG);
  assign request_payload = port_cell[63:0];

  // Credit fields are taken from every cell type
  assign rx_credit_valid    = port_valid & port_cell[CREDIT_VALID_BIT];
  assign rx_credit_absolute = port_cell[CREDIT_ABSOLUTE_BIT];
  assign rx_credit_flow     = port_cell[CREDIT_FLOW_MSB:CREDIT_FLOW_LSB];
  assign rx_credit_count    = port_cell[CREDIT_COUNT_MSB:CREDIT_COUNT_LSB];

endmodule
