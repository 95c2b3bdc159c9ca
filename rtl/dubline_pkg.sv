// =============================================================
// dubline_pkg.sv
// Shared sizes and fabric cell header fields
// =============================================================

package dubline_pkg;

  // Sizes
  localparam int FLOWS        = 32;
  localparam int FLOW_BITS    = 5;
  localparam int CELL_BYTES   = 32;
  localparam int CELL_BITS    = 256;
  localparam int HEADER_BITS  = 64;
  localparam int FABRIC_BITS  = 320;
  localparam int RATE_BITS    = 32;
  localparam int RATE_FRACTION_BITS = 20;
  localparam int BUFFER_CELLS = 256;

  // Cell types
  localparam logic [1:0] CELL_DATA   = 2'd0;
  localparam logic [1:0] CELL_CONFIG = 2'd1;
  localparam logic [1:0] CELL_CREDIT = 2'd2;

  // Header fields, as bit positions within the 320-bit cell
  localparam int TYPE_MSB            = 319;
  localparam int TYPE_LSB            = 318;
  localparam int FLOW_MSB            = 317;
  localparam int FLOW_LSB            = 313;
  localparam int CREDIT_VALID_BIT    = 312;
  localparam int CREDIT_ABSOLUTE_BIT = 311;
  localparam int CREDIT_FLOW_MSB     = 310;
  localparam int CREDIT_FLOW_LSB     = 306;
  localparam int CREDIT_COUNT_MSB    = 305;
  localparam int CREDIT_COUNT_LSB    = 298;

endpackage
