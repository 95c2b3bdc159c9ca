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

  // Completed cell
  output logic         cell_next,
  output logic         cell_valid,
  output logic [4:0]   cell_flow,
  output logic [255:0] cell_data
);

  localparam int FLOWS = dubline_pkg::FLOWS;

  logic         clear;
  logic         merge_valid;
  logic [247:0] residue_read;
  logic [4:0]   residue_count_read;

  logic [5:0]   byte_total;
  logic         complete;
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

  always_ff @(posedge clk_core) begin
    if (clear) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= word_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    residue_read       <= residue_data[word_flow];
    residue_count_read <= residue_count[word_flow];
  end

  // ===========================================================
  // Merge stage
  // ===========================================================

  // Byte count after the word
  assign byte_total = 6'(residue_count_read) + 6'(word_last_byte) + 6'd1;
  assign complete = byte_total[5];

  // Word rotated up by the residue length
  assign rotate_stage[0] = word_data;

  for (genvar s = 0; s < 5; s++) begin : g_rotate
    localparam int SHIFT = 8 << s;
    assign rotate_stage[s+1] = residue_count_read[s]
                             ? {rotate_stage[s][255-SHIFT:0], rotate_stage[s][255:256-SHIFT]}
                             : rotate_stage[s];
  end

  // Residue bytes first, then the word
  always_comb begin
    merged = rotate_stage[5];
    for (int i = 0; i < 31; i++) begin
      if (5'(i) < residue_count_read) begin
        merged[8*i +: 8] = residue_read[8*i +: 8];
      end
    end
  end

  // A completed cell leaves the rotated word's low bytes as the new residue
  assign residue_next = complete ? rotate_stage[5][247:0] : merged[247:0];

  // ===========================================================
  // Residue banks, one clock gate per flow
  // ===========================================================

  for (genvar f = 0; f < FLOWS; f++) begin : g_bank
    logic [4:0]   count;
    logic [247:0] data;

    assign bank_enable[f] = clear | (merge_valid & (word_flow == 5'(f)));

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
        count <= byte_total[4:0];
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

  assign cell_next = merge_valid & complete;

  always_ff @(posedge clk_core) begin
    if (clear) begin
      cell_valid <= 1'b0;
    end else begin
      cell_valid <= cell_next;
    end
  end

  // Loaded every cycle, since the cell store reads it only after cell_valid
  always_ff @(posedge clk_core) begin
    cell_flow <= word_flow;
    cell_data <= merged;
  end

endmodule
