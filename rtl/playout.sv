// =============================================================
// playout.sv
// Egress rate loop and cell playout to the FIFO
// =============================================================

module playout
  import dubline_pkg::*;
(
  input  logic        clk_core,
  input  logic        reset_core,
  input  logic        scan_enable,

  // Flow round
  input  logic [4:0]  round_slot,
  input  logic [4:0]  next_slot,
  input  logic [31:0] slot_hot,

  // Rate table write port
  input  logic [31:0] playout_bank,
  input  logic [31:0] playout_written,
  input  logic        rate_write,
  input  logic [5:0]  rate_write_address,
  input  logic [31:0] rate_write_data,

  // Active rate read in each slot
  output logic        rate_read_valid,
  output logic [4:0]  rate_read_flow,
  output logic [31:0] rate_read_data,

  // Flow state from the reassembly
  input  logic [31:0] flow_run,
  input  logic [31:0] flow_idle,
  input  logic [31:0] fill_nonzero,
  input  logic [31:0] fill_over_one,
  input  logic [1:0]  rate_class,

  // Serve requests
  input  logic        serve_block,
  output logic        serve_valid,
  output logic [31:0] serve_hot,
  output logic [31:0] served_hot,

  // Egress FIFO
  output logic        egress_write,
  output logic [4:0]  egress_flow,
  input  logic [6:0]  egress_free
);

  localparam logic [1:0] CLASS_SLOW = 2'd1;
  localparam logic [1:0] CLASS_FAST = 2'd2;

  // One cell of allowance, 32 bytes in Q12.20
  localparam int CELL_BIT = 25;

  // ===========================================================
  // Rate table
  // ===========================================================

  logic [63:0] table_read_data;
  logic        read_written;
  logic [31:0] table_rate;
  logic [31:0] update_hot;
  logic        update_slower;
  logic [19:0] update_fraction;

  regfile_64x64 u_rate_table (
    .write_clock   (clk_core),
    .write_enable  (rate_write),
    .write_address (rate_write_address),
    .write_data    ({32'd0, rate_write_data}),
    .read_clock    (clk_core),
    .read_enable   (1'b1),
    .read_address  ({next_slot, playout_bank[next_slot]}),
    .read_data     (table_read_data)
  );

  // The macro keeps its words through a core reset, so a flow's word
  // reads as 0 until its first flip. The flag is registered beside the
  // macro read, and only an AND follows the macro output.
  always_ff @(posedge clk_core) begin
    read_written <= playout_written[next_slot];
  end

  assign table_rate = table_read_data[31:0] & {32{read_written}};

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      rate_read_valid <= 1'b0;
      update_hot      <= 32'd0;
    end else begin
      rate_read_valid <= 1'b1;
      update_hot      <= slot_hot;
    end
  end

  // The fill correction, one part in 4096 of the rate, is selected by
  // the class as the word arrives and added with the word in the next
  // cycle
  always_ff @(posedge clk_core) begin
    rate_read_flow  <= round_slot;
    rate_read_data  <= table_rate;
    update_slower   <= (rate_class == CLASS_SLOW);
    update_fraction <= ((rate_class == CLASS_SLOW) | (rate_class == CLASS_FAST)) ? table_rate[31:12] : 20'd0;
  end

  // ===========================================================
  // Allowance
  // ===========================================================

  // The slot's rate is added in two steps: the sum in the cycle after the
  // word and the allowance are registered, and the saturated value written
  // in the next. A cell served in any of these three cycles takes its 32
  // bytes after the saturation, because the slot write replaces the serve
  // path's decrement.
  logic [31:0] allowance [FLOWS];
  logic [31:0] allowance_ready;
  logic [31:0] allowance_twice;
  logic        last_valid;
  logic [31:0] last_hot;
  logic [31:0] slot_allowance;
  logic [31:0] update_allowance;
  logic        slot_serve;
  logic        update_serve;
  logic        sum_serve;
  logic [1:0]  sum_served;
  logic [33:0] correction;
  logic [33:0] allowance_sum;
  logic [33:0] sum;
  logic [31:0] sum_hot;
  logic        sum_idle;
  logic        write_serve;
  logic [31:0] saturated;
  logic [6:0]  saturated_cells;
  logic [6:0]  update_cells;
  logic [CELL_BIT-1:0] update_bytes;
  logic [6:0]  served_cells;

  always_comb begin
    slot_allowance = '0;
    served_cells = '0;
    for (int i = 0; i < FLOWS; i++) begin
      slot_allowance = slot_allowance | (allowance[i] & {32{slot_hot[i]}});
      served_cells = served_cells | (allowance[i][31:CELL_BIT] & {7{last_hot[i]}});
    end
  end

  // The allowance is read in the slot, a cycle before the sum
  assign slot_serve = ((served_hot & slot_hot) != 32'd0);
  assign sum_serve = ((served_hot & update_hot) != 32'd0);

  always_ff @(posedge clk_core) begin
    update_allowance <= slot_allowance;
    update_serve     <= slot_serve;
  end

  // A subtraction is the inverted operand with a carry in
  assign correction = update_slower ? ~{14'd0, update_fraction} : {14'd0, update_fraction};
  assign allowance_sum = {2'd0, update_allowance} + {2'd0, rate_read_data} + correction +
                         {33'd0, update_slower};

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      sum_hot <= 32'd0;
    end else begin
      sum_hot <= update_hot;
    end
  end

  always_ff @(posedge clk_core) begin
    sum        <= allowance_sum;
    sum_served <= 2'(update_serve) + 2'(sum_serve);
  end

  // A serve in the cycle of the write comes last, as a choice between
  // two differences formed before it is known
  assign sum_idle        = ((flow_idle & sum_hot) != 32'd0);
  assign write_serve     = ((served_hot & sum_hot) != 32'd0);
  assign saturated       = (sum[33:32] != 2'd0) ? 32'hFFFF_FFFF : sum[31:0];
  assign saturated_cells = saturated[31:CELL_BIT] - 7'(sum_served);

  always_comb begin
    if (sum_idle) begin
      update_cells = 7'd0;
    end else if (write_serve) begin
      update_cells = saturated_cells - 7'd1;
    end else begin
      update_cells = saturated_cells;
    end
  end

  assign update_bytes = sum_idle ? '0 : saturated[CELL_BIT-1:0];

  for (genvar f = 0; f < FLOWS; f++) begin : flow

    logic                 update_here;
    logic                 serve_here;
    logic                 bytes_clock;
    logic [31-CELL_BIT:0] cells_register;
    logic [CELL_BIT-1:0]  bytes_register;

    // Flows in Flush or Fill keep their allowance, and Idle clears it
    assign update_here = sum_hot[f] & (flow_run[f] | flow_idle[f]);
    assign serve_here  = served_hot[f];

    always_ff @(posedge clk_core) begin
      if (update_here) begin
        cells_register <= update_cells;
      end else if (serve_here) begin
        cells_register <= served_cells - 7'd1;
      end
    end

    // The fraction changes once a round, on a gated clock
    clock_gate u_bytes_gate (
      .clk         (clk_core),
      .enable      (update_here),
      .test_enable (scan_enable),
      .gated_clk   (bytes_clock)
    );

    always_ff @(posedge bytes_clock) begin
      bytes_register <= update_bytes;
    end

    assign allowance[f] = {cells_register, bytes_register};
    assign allowance_ready[f] = (cells_register != 7'd0);
    assign allowance_twice[f] = (cells_register[31-CELL_BIT:1] != 6'd0);

  end

  // ===========================================================
  // Round-robin service
  // ===========================================================

  logic [31:0] ready;
  logic [31:0] ready_upper;
  logic [31:0] upper_above;
  logic [31:0] ready_above;
  logic        upper_any;
  logic [31:0] upper_mask;
  logic [6:0]  committed;
  logic [6:0]  committed_written;
  logic        room;
  logic [4:0]  last_flow;

  function automatic logic [31:0] above_lowest(input logic [31:0] bits);
    logic [31:0] spread;
    spread = bits << 1;
    for (int shift = 1; shift < 32; shift = shift * 2) begin
      spread = spread | (spread << shift);
    end
    return spread;
  endfunction

  // The flow served in the previous cycle still counts that cell in its
  // fill and allowance, which both fall at the end of this cycle.
  for (genvar f = 0; f < FLOWS; f++) begin : ready_flag
    assign ready[f] = flow_run[f] & (served_hot[f] ? allowance_twice[f] & fill_over_one[f] :
                                                     allowance_ready[f] & fill_nonzero[f]);
  end

  // Lowest ready flow at or above the mask, else the lowest ready flow.
  // Both picks are formed at once and chosen at the end.
  assign ready_upper = ready & upper_mask;
  assign upper_above = above_lowest(ready_upper);
  assign ready_above = above_lowest(ready);
  assign upper_any   = (ready_upper != 32'd0);
  assign serve_hot   = upper_any ? ready_upper & ~upper_above : ready & ~ready_above;

  assign room = committed < egress_free;
  assign serve_valid = (ready != 32'd0) & room & !serve_block;

  // Flows above the one served come first next time
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      upper_mask <= 32'hFFFF_FFFF;
    end else if (serve_valid) begin
      upper_mask <= upper_any ? upper_above : ready_above;
    end
  end

  // ===========================================================
  // Words to the egress FIFO
  // ===========================================================

  // The buffer is read in the cycle after the serve and its word goes
  // to the FIFO in the cycle after that. The served flow is also kept
  // as a copy that is zero without a serve, for the per-flow selects.
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      last_valid   <= 1'b0;
      last_hot     <= 32'd0;
      served_hot   <= 32'd0;
      egress_write <= 1'b0;
    end else begin
      last_valid   <= serve_valid;
      last_hot     <= serve_hot;
      served_hot   <= (room & !serve_block) ? serve_hot : 32'd0;
      egress_write <= last_valid;
    end
  end

  always_comb begin
    last_flow = '0;
    for (int i = 0; i < FLOWS; i++) begin
      last_flow = last_flow | (5'(i) & {5{last_hot[i]}});
    end
  end

  always_ff @(posedge clk_core) begin
    egress_flow <= last_flow;
  end

  // Words committed and not yet counted in egress_free
  assign committed_written = committed - 7'(egress_write);

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      committed <= 7'd0;
    end else if (serve_valid) begin
      committed <= committed_written + 7'd1;
    end else begin
      committed <= committed_written;
    end
  end

endmodule
