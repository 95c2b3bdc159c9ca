// =============================================================
// pacer.sv
// Ingress sigma-delta, fabric credit and release arbiter
// =============================================================

module pacer (
  input  logic        clk_core,
  input  logic        reset_core,
  input  logic [4:0]  round_slot,
  input  logic [31:0] ingress_enable,

  // Rate table
  input  logic [31:0] pacer_bank,
  input  logic        pacer_rate_write,
  input  logic [5:0]  pacer_rate_address,
  input  logic [31:0] pacer_rate_data,
  output logic        pacer_rate_read_valid,
  output logic [4:0]  pacer_rate_read_flow,
  output logic [31:0] pacer_rate_read_data,

  // Credit returns from the fabric
  input  logic        rx_credit_valid,
  input  logic        rx_credit_absolute,
  input  logic [4:0]  rx_credit_flow,
  input  logic [7:0]  rx_credit_count,

  // Release
  input  logic [31:0] flow_has_cell,
  input  logic        cell_next,
  output logic        release_grant,
  output logic [4:0]  release_flow,

  // Status
  input  logic [4:0]  status_flow,
  output logic [7:0]  status_fabric_credit
);

  localparam int FLOWS = dubline_pkg::FLOWS;

  logic [19:0] fraction        [FLOWS];
  logic [5:0]  pacing_credit   [FLOWS];
  logic [7:0]  fabric_credit   [FLOWS];

  // ===========================================================
  // Rate table read, one slot ahead
  // ===========================================================

  logic [4:0]  read_flow;
  logic [63:0] read_word;

  assign read_flow = round_slot + 5'd1;

  regfile_64x64 u_rate_table (
    .write_clock   (clk_core),
    .write_enable  (pacer_rate_write),
    .write_address (pacer_rate_address),
    .write_data    ({32'd0, pacer_rate_data}),
    .read_clock    (clk_core),
    .read_enable   (!reset_core),
    .read_address  ({read_flow, pacer_bank[read_flow]}),
    .read_data     (read_word)
  );

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      pacer_rate_read_valid <= 1'b0;
    end else begin
      pacer_rate_read_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    pacer_rate_read_flow <= read_flow;
  end

  assign pacer_rate_read_data = read_word[31:0];

  // ===========================================================
  // Sigma-delta step
  // ===========================================================

  // The word read in slot f is registered and applied in the next cycle,
  // to keep the macro output off the adder chain.
  logic        update_valid;
  logic [4:0]  update_flow;
  logic [31:0] update_rate;

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= pacer_rate_read_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    update_flow <= pacer_rate_read_flow;
    update_rate <= pacer_rate_read_data;
  end

  logic [20:0] fraction_sum;
  logic [12:0] increment;
  logic [12:0] rate_ceiling;
  logic [5:0]  credit_cap;
  logic        update_release;
  logic [13:0] credit_sum;
  logic [5:0]  update_credit;

  assign fraction_sum = {1'b0, fraction[update_flow]} + {1'b0, update_rate[19:0]};
  assign increment = {1'b0, update_rate[31:20]} + 13'(fraction_sum[20]);

  // Cap at ceil(rate) + 2 cells and at 63
  assign rate_ceiling = {1'b0, update_rate[31:20]} + 13'(update_rate[19:0] != 20'd0);
  assign credit_cap = (rate_ceiling > 13'd61) ? 6'd63 : 6'(rate_ceiling + 13'd2);

  assign update_release = release_grant & (release_flow == update_flow);
  assign credit_sum = 14'(pacing_credit[update_flow]) - 14'(update_release) + 14'(increment);
  assign update_credit = (credit_sum > 14'(credit_cap)) ? credit_cap : 6'(credit_sum);

  // ===========================================================
  // Fabric credit update
  // ===========================================================

  // A return and a release of one flow in one cycle: the release is taken
  // from the returned balance, and an absolute return of 0 stays 0.
  logic       return_release;
  logic [8:0] return_sum;
  logic [7:0] returned_credit;

  assign return_release = release_grant & (release_flow == rx_credit_flow);
  assign return_sum = 9'(fabric_credit[rx_credit_flow]) + 9'(rx_credit_count) - 9'(return_release);

  always_comb begin
    if (rx_credit_absolute) begin
      returned_credit = rx_credit_count - 8'(return_release & (rx_credit_count != 8'd0));
    end else if (return_sum[8]) begin
      returned_credit = 8'd255;
    end else begin
      returned_credit = return_sum[7:0];
    end
  end

  // ===========================================================
  // Per-flow state
  // ===========================================================

  logic [FLOWS-1:0] ready;
  logic [FLOWS-1:0] grant_onehot;

  for (genvar f = 0; f < FLOWS; f++) begin : g_flow
    logic flow_update;
    logic flow_return;

    assign flow_update = update_valid & (update_flow == 5'(f));
    assign flow_return = rx_credit_valid & (rx_credit_flow == 5'(f));
    assign ready[f] = flow_has_cell[f] & (pacing_credit[f] != 6'd0) & (fabric_credit[f] != 8'd0);

    // Disabled flows hold no fraction and no pacing credit
    always_ff @(posedge clk_core) begin
      if (reset_core | !ingress_enable[f]) begin
        fraction[f] <= '0;
      end else if (flow_update) begin
        fraction[f] <= fraction_sum[19:0];
      end
    end

    always_ff @(posedge clk_core) begin
      if (reset_core | !ingress_enable[f]) begin
        pacing_credit[f] <= '0;
      end else if (flow_update) begin
        pacing_credit[f] <= update_credit;
      end else if (grant_onehot[f]) begin
        pacing_credit[f] <= pacing_credit[f] - 6'd1;
      end
    end

    always_ff @(posedge clk_core) begin
      if (reset_core) begin
        fabric_credit[f] <= '0;
      end else if (flow_return) begin
        fabric_credit[f] <= returned_credit;
      end else if (grant_onehot[f]) begin
        fabric_credit[f] <= fabric_credit[f] - 8'd1;
      end
    end
  end

  // ===========================================================
  // Release arbiter
  // ===========================================================

  // Round robin from the flow after the last grant. No grant is made when
  // the packer writes the cell store in the next cycle.
  logic [FLOWS-1:0] above_last;
  logic [FLOWS-1:0] ready_above;
  logic [FLOWS-1:0] first_above;
  logic [FLOWS-1:0] first_ready;
  logic [FLOWS-1:0] pick;

  assign ready_above = ready & above_last;
  assign first_above = ready_above & (~ready_above + 32'd1);
  assign first_ready = ready & (~ready + 32'd1);
  assign pick = (ready_above != '0) ? first_above : first_ready;

  assign release_grant = (ready != '0) & !cell_next;
  assign grant_onehot = release_grant ? pick : '0;

  always_comb begin
    release_flow = '0;
    for (int i = 0; i < FLOWS; i++) begin
      if (pick[i]) begin
        release_flow = release_flow | 5'(i);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      above_last <= '1;
    end else if (release_grant) begin
      above_last <= ~(pick | (pick - 32'd1));
    end
  end

  // ===========================================================
  // Status
  // ===========================================================

  always_ff @(posedge clk_core) begin
    status_fabric_credit <= fabric_credit[status_flow];
  end

endmodule
