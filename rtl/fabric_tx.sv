// =============================================================
// fabric_tx.sv
// Fabric transmit cell choice, header and port register
// =============================================================

module fabric_tx
  import dubline_pkg::*;
(
  input  logic         clk_core,
  input  logic         reset_core,

  // Released data cell
  input  logic         released_valid,
  input  logic [4:0]   released_flow,
  input  logic [255:0] released_data,

  // Configuration answer
  input  logic         answer_valid,
  input  logic [63:0]  answer_payload,
  output logic         answer_ready,

  // Credit return
  input  logic         return_valid,
  input  logic         return_absolute,
  input  logic [4:0]   return_flow,
  input  logic [7:0]   return_count,
  output logic         return_ready,

  // Port
  output logic         fab_tx_valid,
  output logic [319:0] fab_tx_cell
);

  logic         send_answer;
  logic [1:0]   cell_type;
  logic [4:0]   cell_flow;
  logic [255:0] payload;
  logic [63:0]  header;

  // Data first, then an answer, then a credit-only cell
  assign send_answer = answer_valid & !released_valid;
  assign answer_ready = send_answer;

  // Every cell sent carries the pending return, and a return alone is
  // enough to send a cell, so a valid return is always taken.
  assign return_ready = return_valid;

  always_comb begin
    if (released_valid) begin
      cell_type = CELL_DATA;
      cell_flow = released_flow;
      payload = released_data;
    end else if (answer_valid) begin
      cell_type = CELL_CONFIG;
      cell_flow = '0;
      payload = {192'd0, answer_payload};
    end else begin
      cell_type = CELL_CREDIT;
      cell_flow = '0;
      payload = '0;
    end
  end

  // Header fields
  always_comb begin
    header = '0;
    header[TYPE_MSB-256:TYPE_LSB-256] = cell_type;
    header[FLOW_MSB-256:FLOW_LSB-256] = cell_flow;
    header[CREDIT_VALID_BIT-256] = return_valid;
    header[CREDIT_ABSOLUTE_BIT-256] = return_valid & return_absolute;
    header[CREDIT_FLOW_MSB-256:CREDIT_FLOW_LSB-256] = return_valid ? return_flow : 5'd0;
    header[CREDIT_COUNT_MSB-256:CREDIT_COUNT_LSB-256] = return_valid ? return_count : 8'd0;
  end

  // Port register
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      fab_tx_valid <= 1'b0;
    end else begin
      fab_tx_valid <= released_valid | answer_valid | return_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    fab_tx_cell <= {header, payload};
  end

endmodule
