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
  input  logic [31:0] pacer_written,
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
  output logic [31:0] release_hot,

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

  logic [4:0]       read_flow;
  logic [63:0]      read_word;
  logic [FLOWS-1:0] read_hot;
  logic             read_written;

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

  // The macro keeps its words through a core reset, so a flow's word
  // reads as 0 until its first flip. The flag is registered beside the
  // macro read, and only an AND follows the macro output.
  always_ff @(posedge clk_core) begin
    read_written <= pacer_written[read_flow];
  end

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      pacer_rate_read_valid <= 1'b0;
    end else begin
      pacer_rate_read_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    pacer_rate_read_flow <= read_flow;
    read_hot             <= 32'd1 << read_flow;
  end

  assign pacer_rate_read_data = read_word[31:0] & {32{read_written}};

  // ===========================================================
  // Sigma-delta step
  // ===========================================================

  // The word read in slot f is registered and applied in the next cycle,
  // to keep the macro output off the adder chain.
  logic             update_valid;
  logic [FLOWS-1:0] update_hot;
  logic [31:0]      update_rate;
  logic [19:0]      fraction_ahead;
  logic [19:0]      fraction_read;
  logic [5:0]       credit_select;

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= pacer_rate_read_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    update_hot  <= read_hot;
    update_rate <= pacer_rate_read_data;
  end

  // The fraction is read with the rate word, a cycle ahead, since only the
  // flow's own step writes it. A flow disabled in that cycle reads as zero,
  // as its register will.
  always_comb begin
    fraction_ahead = '0;
    for (int f = 0; f < FLOWS; f++) begin
      fraction_ahead = fraction_ahead | (fraction[f] & {20{read_hot[f] & ingress_enable[f]}});
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      fraction_read <= '0;
    end else begin
      fraction_read <= fraction_ahead;
    end
  end

  always_comb begin
    credit_select = '0;
    for (int f = 0; f < FLOWS; f++) begin
      credit_select = credit_select | (pacing_credit[f] & {6{update_hot[f]}});
    end
  end

  logic [20:0] fraction_sum;
  logic [12:0] rate_ceiling;
  logic [5:0]  credit_cap;
  logic [13:0] credit_base;
  logic [13:0] credit_sum;
  logic [13:0] credit_less;
  logic [5:0]  update_credit;
  logic [5:0]  update_credit_less;
  logic        update_nonzero;
  logic        update_less_nonzero;

  assign fraction_sum = {1'b0, fraction_read} + {1'b0, update_rate[19:0]};

  // Cap at ceil(rate) + 2 cells and at 63
  assign rate_ceiling = {1'b0, update_rate[31:20]} + 13'(update_rate[19:0] != 20'd0);
  assign credit_cap = (rate_ceiling > 13'd61) ? 6'd63 : 6'(rate_ceiling + 13'd2);

  // New credit without and with a release of the same flow in this cycle.
  // The grant comes late, so it only picks between the two in each flow,
  // and the fraction carry is added last.
  assign credit_base = 14'(credit_select) + 14'(update_rate[31:20]);
  assign credit_sum = credit_base + 14'(fraction_sum[20]);
  assign credit_less = credit_base - 14'(!fraction_sum[20]);
  assign update_credit = (credit_sum > 14'(credit_cap)) ? credit_cap : 6'(credit_sum);
  assign update_credit_less = (credit_less > 14'(credit_cap)) ? credit_cap : 6'(credit_less);

  // The cap is at least 2, so a capped credit is zero only when its sum is
  assign update_nonzero = credit_sum != '0;
  assign update_less_nonzero = credit_less != '0;

  // ===========================================================
  // Fabric credit update
  // ===========================================================

  // A return and a release of one flow in one cycle: the release is taken
  // from the returned balance, and an absolute return of 0 stays 0.
  logic [8:0] count_less;
  logic [8:0] return_sum;
  logic [8:0] return_less;
  logic [7:0] returned_credit;
  logic [7:0] returned_credit_less;
  logic       returned_nonzero;
  logic       returned_less_nonzero;

  // A count of 0 wraps to all ones, which still takes one from the balance
  assign count_less = 9'(rx_credit_count) - 9'd1;
  assign return_sum = 9'(fabric_credit[rx_credit_flow]) + 9'(rx_credit_count);
  assign return_less = 9'(fabric_credit[rx_credit_flow]) + count_less;

  always_comb begin
    if (rx_credit_absolute) begin
      returned_credit = rx_credit_count;
      returned_credit_less = rx_credit_count - 8'(rx_credit_count != 8'd0);
    end else begin
      returned_credit = return_sum[8] ? 8'd255 : return_sum[7:0];
      returned_credit_less = return_less[8] ? 8'd255 : return_less[7:0];
    end
  end

  assign returned_nonzero = returned_credit != '0;
  assign returned_less_nonzero = returned_credit_less != '0;

  // ===========================================================
  // Per-flow state
  // ===========================================================

  logic [FLOWS-1:0] ready;

  for (genvar f = 0; f < FLOWS; f++) begin : g_flow
    logic flow_update;
    logic flow_return;
    logic pacing_nonzero;
    logic fabric_nonzero;

    assign flow_update = update_valid & update_hot[f];
    assign flow_return = rx_credit_valid & (rx_credit_flow == 5'(f));
    assign ready[f] = flow_has_cell[f] & pacing_nonzero & fabric_nonzero;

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
      end else if (release_hot[f]) begin
        pacing_credit[f] <= flow_update ? update_credit_less : pacing_credit[f] - 6'd1;
      end else if (flow_update) begin
        pacing_credit[f] <= update_credit;
      end
    end

    // Flags of a nonzero credit, kept with each credit so that the
    // arbiter starts from registers. A release leaves at least one cell.
    always_ff @(posedge clk_core) begin
      if (reset_core | !ingress_enable[f]) begin
        pacing_nonzero <= 1'b0;
      end else if (release_hot[f]) begin
        pacing_nonzero <= flow_update ? update_less_nonzero : (pacing_credit[f][5:1] != '0);
      end else if (flow_update) begin
        pacing_nonzero <= update_nonzero;
      end
    end

    always_ff @(posedge clk_core) begin
      if (reset_core) begin
        fabric_credit[f] <= '0;
      end else if (release_hot[f]) begin
        fabric_credit[f] <= flow_return ? returned_credit_less : fabric_credit[f] - 8'd1;
      end else if (flow_return) begin
        fabric_credit[f] <= returned_credit;
      end
    end

    always_ff @(posedge clk_core) begin
      if (reset_core) begin
        fabric_nonzero <= 1'b0;
      end else if (release_hot[f]) begin
        fabric_nonzero <= flow_return ? returned_less_nonzero : (fabric_credit[f][7:1] != '0);
      end else if (flow_return) begin
        fabric_nonzero <= returned_nonzero;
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
  logic [FLOWS-1:0] above_less;
  logic [FLOWS-1:0] ready_less;
  logic [FLOWS-1:0] first_above;
  logic [FLOWS-1:0] first_ready;
  logic [FLOWS-1:0] pick;
  logic [FLOWS-1:0] above_pick;

  assign ready_above = ready & above_last;
  assign above_less = ready_above - 32'd1;
  assign ready_less = ready - 32'd1;
  assign first_above = ready_above & ~above_less;
  assign first_ready = ready & ~ready_less;
  assign pick = (ready_above != '0) ? first_above : first_ready;

  // Flows above the pick, found from the same decrement as the pick
  assign above_pick = (ready_above != '0) ? ~(ready_above ^ above_less) : ~(ready ^ ready_less);

  assign release_grant = (ready != '0) & !cell_next;
  assign release_hot = cell_next ? '0 : pick;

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
      above_last <= above_pick;
    end
  end

  // ===========================================================
  // Status
  // ===========================================================

  always_ff @(posedge clk_core) begin
    status_fabric_credit <= fabric_credit[status_flow];
  end

endmodule
