// =============================================================
// cell_store.sv
// Two stored cells per flow in the 64x256 SRAM
// =============================================================

module cell_store (
  input  logic         clk_core,
  input  logic         reset_core,
  input  logic [31:0]  ingress_enable,

  // Completed cells from the packer
  input  logic         cell_valid,
  input  logic [4:0]   cell_flow,
  input  logic [31:0]  cell_flow_hot,
  input  logic [255:0] cell_data,
  output logic         ingress_drop,

  // Release grant from the pacer
  output logic [31:0]  flow_has_cell,
  input  logic         release_grant,
  input  logic [4:0]   release_flow,
  input  logic [31:0]  release_hot,

  // Released cell, valid in the cycle after its read
  output logic         released_valid,
  output logic [4:0]   released_flow,
  output logic [255:0] released_data,

  // Status
  input  logic [4:0]   status_flow,
  output logic [1:0]   status_stored_cells
);

  localparam int FLOWS = dubline_pkg::FLOWS;

  logic [FLOWS-1:0] head_slot;
  logic [1:0]       stored [FLOWS];
  logic [FLOWS-1:0] flow_write;
  logic [FLOWS-1:0] next_slot;
  logic [FLOWS-1:0] occupied;

  logic             write;
  logic             write_slot;
  logic             read_pending;
  logic [5:0]       read_address;
  logic [4:0]       read_flow;
  logic [5:0]       address;

  // ===========================================================
  // Slot state
  // ===========================================================

  // Disabling a flow discards its stored cells
  for (genvar f = 0; f < FLOWS; f++) begin : g_flow
    // A cell is kept when its flow is enabled and has a free slot. A slot
    // granted for release in this cycle is read only in the next, so it is
    // not free yet.
    assign flow_write[f] = cell_valid & cell_flow_hot[f] & ingress_enable[f] & (stored[f] != 2'd2);
    assign next_slot[f] = head_slot[f] ^ stored[f][0];
    assign flow_has_cell[f] = ingress_enable[f] & occupied[f];

    always_ff @(posedge clk_core) begin
      if (reset_core | !ingress_enable[f]) begin
        stored[f] <= 2'd0;
      end else begin
        stored[f] <= stored[f] + 2'(flow_write[f]) - 2'(release_hot[f]);
      end
    end

    always_ff @(posedge clk_core) begin
      if (reset_core) begin
        head_slot[f] <= 1'b0;
      end else if (release_hot[f]) begin
        head_slot[f] <= !head_slot[f];
      end
    end

    // Flag of a stored cell, so that the release arbiter starts from a
    // register. A release is granted only with a cell stored.
    always_ff @(posedge clk_core) begin
      if (reset_core | !ingress_enable[f]) begin
        occupied[f] <= 1'b0;
      end else if (release_hot[f]) begin
        occupied[f] <= stored[f][1] | flow_write[f];
      end else begin
        occupied[f] <= (stored[f] != 2'd0) | flow_write[f];
      end
    end
  end

  assign write = flow_write != '0;
  assign write_slot = (next_slot & cell_flow_hot) != '0;

  // The drop pulse is registered on its way to the counters
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      ingress_drop <= 1'b0;
    end else begin
      ingress_drop <= cell_valid & !write;
    end
  end

  // ===========================================================
  // SRAM port
  // ===========================================================

  // The pacer grants no release in a cycle whose next cycle carries a
  // packer cell, so a write and a read never meet on the port.
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= release_grant;
    end
  end

  always_ff @(posedge clk_core) begin
    read_address <= {release_flow, (head_slot & release_hot) != '0};
    read_flow    <= release_flow;
  end

  assign address = cell_valid ? {cell_flow, write_slot} : read_address;

  sram_64x256 u_sram (
    .clk          (clk_core),
    .enable       (write | read_pending),
    .write_enable (write),
    .address      (address),
    .write_data   (cell_data),
    .read_data    (released_data)
  );

  // Read data stage
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      released_valid <= 1'b0;
    end else begin
      released_valid <= read_pending;
    end
  end

  always_ff @(posedge clk_core) begin
    released_flow <= read_flow;
  end

  // ===========================================================
  // Status
  // ===========================================================

  always_ff @(posedge clk_core) begin
    status_stored_cells <= stored[status_flow];
  end

endmodule
