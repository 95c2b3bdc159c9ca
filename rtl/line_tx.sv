// =============================================================
// line_tx.sv
// Line transmit output, skid and stage registers
// =============================================================

module line_tx (
  input  logic         clk_ltx,
  input  logic         reset_ltx,
  input  logic         core_reset_ltx,
  input  logic         scan_enable,

  // Egress FIFO read
  input  logic         word_available,
  output logic         read_request,
  input  logic         read_valid,
  input  logic [255:0] read_data,
  input  logic [4:0]   read_flow,

  // Port
  input  logic         ltx_tready,
  output logic         ltx_tvalid,
  output logic [255:0] ltx_tdata,
  output logic [31:0]  ltx_tkeep,
  output logic [4:0]   ltx_tdest
);

  // The output, skid and stage registers form a queue of three words in
  // that order, with no gaps. A read is issued only when the queue can take
  // its word without knowing this cycle's ltx_tready, which costs the third
  // register but keeps one word per cycle.

  logic         skid_valid;
  logic [255:0] skid_data;
  logic [4:0]   skid_flow;
  logic         stage_valid;
  logic [255:0] stage_data;
  logic [4:0]   stage_flow;

  logic         push;
  logic         pop;
  logic         stage_kept;
  logic [1:0]   queued;
  logic [2:0]   total;
  logic         output_load;
  logic         skid_load;
  logic         stage_load;
  logic         output_clock;
  logic         skid_clock;
  logic         stage_clock;

  // ===========================================================
  // Queue control
  // ===========================================================

  // In a core reset the stage register and any word in flight are dropped,
  // while the output and skid registers finish their words.
  assign push = read_valid & !core_reset_ltx;
  assign stage_kept = stage_valid & !core_reset_ltx;
  assign pop = ltx_tvalid & ltx_tready;

  assign queued = 2'(ltx_tvalid) + 2'(skid_valid) + 2'(stage_valid);
  assign read_request = word_available & ((3'(queued) + 3'(read_valid)) <= 3'd2);

  assign total = 3'(ltx_tvalid) + 3'(skid_valid) + 3'(stage_kept) + 3'(push) - 3'(pop);

  // Load enables, straight from ltx_tready. A new word goes to the first
  // register left free after this cycle's transfer.
  assign output_load = (pop & (skid_valid | push)) | (push & !ltx_tvalid);
  assign skid_load = (pop & stage_kept)
                   | (push & ltx_tvalid & !skid_valid & !pop)
                   | (push & skid_valid & !stage_kept & pop);
  assign stage_load = (push & skid_valid & !stage_kept & !pop)
                    | (push & stage_kept & pop);

  // ===========================================================
  // Registers
  // ===========================================================

  always_ff @(posedge clk_ltx) begin
    if (reset_ltx) begin
      ltx_tvalid  <= 1'b0;
      ltx_tkeep   <= '0;
      skid_valid  <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      ltx_tvalid  <= total >= 3'd1;
      ltx_tkeep   <= {32{total >= 3'd1}};
      skid_valid  <= total >= 3'd2;
      stage_valid <= total >= 3'd3;
    end
  end

  // Data registers on gated clocks, so ltx_tready reaches three gate
  // enables and no wide hold mux
  clock_gate u_output_gate (
    .clk         (clk_ltx),
    .enable      (output_load),
    .test_enable (scan_enable),
    .gated_clk   (output_clock)
  );

  clock_gate u_skid_gate (
    .clk         (clk_ltx),
    .enable      (skid_load),
    .test_enable (scan_enable),
    .gated_clk   (skid_clock)
  );

  clock_gate u_stage_gate (
    .clk         (clk_ltx),
    .enable      (stage_load),
    .test_enable (scan_enable),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge output_clock) begin
    ltx_tdata <= skid_valid ? skid_data : read_data;
    ltx_tdest <= skid_valid ? skid_flow : read_flow;
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= stage_kept ? stage_data : read_data;
    skid_flow <= stage_kept ? stage_flow : read_flow;
  end

  always_ff @(posedge stage_clock) begin
    stage_data <= read_data;
    stage_flow <= read_flow;
  end

endmodule
