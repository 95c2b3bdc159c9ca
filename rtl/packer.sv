// =============================================================
// packer.sv
// Per-flow residues and byte packing into cells
// =============================================================

module packer (
  input  logic         clk_core,
  input  logic         reset_core,
  input  logic         lrx_reset_core,
  input  logic         scan_enable,

  // Line word, held for two cycles from word_valid
  input  logic         word_valid,
  input  logic [255:0] word_data,
  input  logic [4:0]   word_last_byte,
  input  logic [4:0]   word_flow,
  input  logic [31:0]  word_flow_hot,

  // Completed cell
  output logic         cell_next,
  output logic         cell_valid,
  output logic [4:0]   cell_flow,
  output logic [31:0]  cell_flow_hot,
  output logic [255:0] cell_data
);

  localparam int FLOWS = dubline_pkg::FLOWS;
  localparam int LANES = 8;

  logic         clear;
  logic         merge_valid;

  logic [247:0] residue_select;
  logic [4:0]   count_select;
  logic [5:0]   byte_total;
  logic [30:0]  residue_below;

  logic [247:0] residue_read;
  logic [30:0]  residue_mask;
  logic         complete;
  logic [4:0]   count_next;
  logic [4:0]   rotate_count [LANES];

  logic [255:0] rotate_stage [6];
  logic [255:0] merged;
  logic [247:0] residue_next;

  logic [FLOWS-1:0] bank_enable;
  logic [FLOWS-1:0] bank_clock;
  logic [247:0]     residue_data  [FLOWS];
  logic [4:0]       residue_count [FLOWS];

  // Residues are dropped in a core reset and while the line side is in reset
  assign clear = reset_core | lrx_reset_core;

  // ===========================================================
  // Read stage
  // ===========================================================

  always_comb begin
    residue_select = '0;
    count_select = '0;
    for (int f = 0; f < FLOWS; f++) begin
      residue_select = residue_select | (residue_data[f] & {248{word_flow_hot[f]}});
      count_select = count_select | (residue_count[f] & {5{word_flow_hot[f]}});
    end
  end

  // Byte count after the word, and the residue bytes that lead the cell
  assign byte_total = 6'(count_select) + 6'(word_last_byte) + 6'd1;

  always_comb begin
    for (int i = 0; i < 31; i++) begin
      residue_below[i] = 5'(i) < count_select;
    end
  end

  always_ff @(posedge clk_core) begin
    if (clear) begin
      merge_valid <= 1'b0;
      cell_next   <= 1'b0;
    end else begin
      merge_valid <= word_valid;
      cell_next   <= word_valid & byte_total[5];
    end
  end

  always_ff @(posedge clk_core) begin
    residue_read <= residue_select;
    residue_mask <= residue_below;
    complete     <= byte_total[5];
    count_next   <= byte_total[4:0];
  end

  // One copy of the rotate count per lane of 32 bits. The copies are kept
  // apart in synthesis, since one register would drive 256 selects per bit.
  for (genvar q = 0; q < LANES; q++) begin : g_lane
    logic [4:0] count;

    (* keep *)
    always_ff @(posedge clk_core) begin
      count <= count_select;
    end

    assign rotate_count[q] = count;
  end

  // ===========================================================
  // Merge stage
  // ===========================================================

  // Word rotated up by the residue length
  assign rotate_stage[0] = word_data;

  for (genvar s = 0; s < 5; s++) begin : g_rotate
    localparam int SHIFT = 8 << s;
    logic [255:0] shifted;

    assign shifted = {rotate_stage[s][255-SHIFT:0], rotate_stage[s][255:256-SHIFT]};

    for (genvar q = 0; q < LANES; q++) begin : g_lane
      assign rotate_stage[s+1][32*q +: 32] = rotate_count[q][s] ? shifted[32*q +: 32] : rotate_stage[s][32*q +: 32];
    end
  end

  // Residue bytes first, then the word. A completed cell keeps none of
  // the old residue.
  always_comb begin
    merged = rotate_stage[5];
    residue_next = rotate_stage[5][247:0];
    for (int i = 0; i < 31; i++) begin
      if (residue_mask[i]) begin
        merged[8*i +: 8] = residue_read[8*i +: 8];
      end
      if (residue_mask[i] & !complete) begin
        residue_next[8*i +: 8] = residue_read[8*i +: 8];
      end
    end
  end

  // ===========================================================
  // Residue banks, one clock gate per flow
  // ===========================================================

  for (genvar f = 0; f < FLOWS; f++) begin : g_bank
    logic [4:0]   count;
    logic [247:0] data;

    assign bank_enable[f] = clear | (merge_valid & word_flow_hot[f]);

    clock_gate u_bank_gate (
      .clk         (clk_core),
      .enable      (bank_enable[f]),
      .test_enable (scan_enable),
      .gated_clk   (bank_clock[f])
    );

    always_ff @(posedge bank_clock[f]) begin
      if (clear) begin
        count <= '0;
      end else begin
        count <= count_next;
      end
    end

    always_ff @(posedge bank_clock[f]) begin
      data <= residue_next;
    end

    assign residue_count[f] = count;
    assign residue_data[f]  = data;
  end

  // ===========================================================
  // Cell register
  // ===========================================================

  always_ff @(posedge clk_core) begin
    if (clear) begin
      cell_valid <= 1'b0;
    end else begin
      cell_valid <= cell_next;
    end
  end

  // Loaded every cycle, since the cell store reads it only after cell_valid
  always_ff @(posedge clk_core) begin
    cell_flow     <= word_flow;
    cell_flow_hot <= word_flow_hot;
    cell_data     <= merged;
  end

endmodule
