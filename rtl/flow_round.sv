// =============================================================
// flow_round.sv
// Thirty-two cycle flow round counter
// =============================================================

module flow_round (
  input  logic        clk_core,
  input  logic        reset_core,
  output logic [4:0]  round_slot,
  output logic [4:0]  next_slot,
  output logic        round_last,
  output logic [31:0] slot_hot,
  output logic [31:0] next_hot,
  output logic [31:0] next_limit_hot,
  output logic [31:0] next_region_hot
);

  // Slot number
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      round_slot <= 5'd0;
      next_slot  <= 5'd1;
      round_last <= 1'b0;
    end else begin
      round_slot <= next_slot;
      next_slot  <= next_slot + 5'd1;
      round_last <= (next_slot == 5'd31);
    end
  end

  // One-hot copies, one for each group of per-flow selects. Each copy
  // rotates on its own bits, so that synthesis keeps the copies apart.
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      slot_hot        <= 32'h0000_0001;
      next_hot        <= 32'h0000_0002;
      next_limit_hot  <= 32'h0000_0002;
      next_region_hot <= 32'h0000_0002;
    end else begin
      slot_hot        <= {slot_hot[30:0], slot_hot[31]};
      next_hot        <= {next_hot[30:0], next_hot[31]};
      next_limit_hot  <= {next_limit_hot[30:0], next_limit_hot[31]};
      next_region_hot <= {next_region_hot[30:0], next_region_hot[31]};
    end
  end

endmodule
