// =============================================================
// egress_fifo.sv
// Egress word FIFO from the core to the line transmit clock
// =============================================================

module egress_fifo (
  // Core domain, write side
  input  logic         clk_core,
  input  logic         reset_core,
  input  logic         ltx_reset_core,
  input  logic         egress_write,
  input  logic [255:0] egress_data,
  input  logic [4:0]   egress_flow,
  output logic [6:0]   egress_free,
  input  logic         scan_enable,

  // Line transmit domain, read side
  input  logic         clk_ltx,
  input  logic         reset_ltx,
  input  logic         core_reset_ltx,
  output logic         word_available,
  input  logic         read_request,
  output logic         read_valid,
  output logic [255:0] read_data,
  output logic [4:0]   read_flow
);

  // ===========================================================
  // Write side
  // ===========================================================

  logic       hold_core;
  logic [7:0] hold_core_history;
  logic       clear_write_pointer;
  logic       write;
  logic [6:0] write_binary;
  logic [6:0] write_binary_next;
  logic [6:0] write_gray;
  logic [6:0] read_gray_core;
  logic [6:0] read_binary_core;
  logic [6:0] level_next;
  logic [4:0] flow_array [64];
  logic [5:0] read_address;
  logic [6:0] read_gray;

  // Words are taken and discarded while the read side is in reset.
  // The write pointer is cleared on the ninth edge of a hold, so that in a
  // core reset the line transmit side has stopped reading it first.
  assign hold_core = reset_core | ltx_reset_core;

  always_ff @(posedge clk_core) begin
    hold_core_history <= {hold_core_history[6:0], hold_core};
  end

  assign clear_write_pointer = hold_core & (&hold_core_history);
  assign write = egress_write & !hold_core;
  assign write_binary_next = write_binary + 7'(write);

  always_ff @(posedge clk_core) begin
    if (clear_write_pointer) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Flow of each entry, one clock gate per entry
  for (genvar i = 0; i < 64; i++) begin : g_flow
    logic       flow_write;
    logic       flow_clock;
    logic [4:0] flow;

    assign flow_write = write & (write_binary[5:0] == 6'(i));

    clock_gate u_flow_gate (
      .clk         (clk_core),
      .enable      (flow_write),
      .test_enable (scan_enable),
      .gated_clk   (flow_clock)
    );

    always_ff @(posedge flow_clock) begin
      flow <= egress_flow;
    end

    assign flow_array[i] = flow;
  end

  // Free entries seen by the core, counting this cycle's write
  sync_bits #(
    .WIDTH (7)
  ) u_read_pointer_sync (
    .clk      (clk_core),
    .data_in  (read_gray),
    .data_out (read_gray_core)
  );

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      read_binary_core[i] = ^(read_gray_core >> i);
    end
  end

  assign level_next = write_binary_next - read_binary_core;

  always_ff @(posedge clk_core) begin
    if (hold_core) begin
      egress_free <= 7'd64;
    end else begin
      egress_free <= 7'd64 - level_next;
    end
  end

  // ===========================================================
  // Lanes, TDATA bits 64i to 64i+63
  // ===========================================================

  regfile_64x64 u_lane_0 (
    .write_clock   (clk_core),
    .write_enable  (write),
    .write_address (write_binary[5:0]),
    .write_data    (egress_data[63:0]),
    .read_clock    (clk_ltx),
    .read_enable   (read_request),
    .read_address  (read_address),
    .read_data     (read_data[63:0])
  );

  regfile_64x64 u_lane_1 (
    .write_clock   (clk_core),
    .write_enable  (write),
    .write_address (write_binary[5:0]),
    .write_data    (egress_data[127:64]),
    .read_clock    (clk_ltx),
    .read_enable   (read_request),
    .read_address  (read_address),
    .read_data     (read_data[127:64])
  );

  regfile_64x64 u_lane_2 (
    .write_clock   (clk_core),
    .write_enable  (write),
    .write_address (write_binary[5:0]),
    .write_data    (egress_data[191:128]),
    .read_clock    (clk_ltx),
    .read_enable   (read_request),
    .read_address  (read_address),
    .read_data     (read_data[191:128])
  );

  regfile_64x64 u_lane_3 (
    .write_clock   (clk_core),
    .write_enable  (write),
    .write_address (write_binary[5:0]),
    .write_data    (egress_data[255:192]),
    .read_clock    (clk_ltx),
    .read_enable   (read_request),
    .read_address  (read_address),
    .read_data     (read_data[255:192])
  );

  // ===========================================================
  // Read side
  // ===========================================================

  logic       hold_ltx;
  logic [2:0] hold_ltx_history;
  logic       clear_read_pointer;
  logic [6:0] write_gray_ltx;
  logic [6:0] write_binary_ltx;
  logic [6:0] read_binary;
  logic [6:0] read_binary_next;
  logic [6:0] level;
  logic       lead_done;

  sync_bits #(
    .WIDTH (7)
  ) u_write_pointer_sync (
    .clk      (clk_ltx),
    .data_in  (write_gray),
    .data_out (write_gray_ltx)
  );

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      write_binary_ltx[i] = ^(write_gray_ltx >> i);
    end
  end

  // The read pointer is cleared on the fourth edge of a hold, after the
  // core side has gone to discard mode in a line transmit reset.
  assign hold_ltx = reset_ltx | core_reset_ltx;

  always_ff @(posedge clk_ltx) begin
    hold_ltx_history <= {hold_ltx_history[1:0], hold_ltx};
  end

  assign clear_read_pointer = hold_ltx & (&hold_ltx_history);
  assign read_binary_next = read_binary + 7'(read_request);

  always_ff @(posedge clk_ltx) begin
    if (clear_read_pointer) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  assign read_address = read_binary[5:0];

  // No word is offered after a reset until 32 have been held
  assign level = write_binary_ltx - read_binary;

  always_ff @(posedge clk_ltx) begin
    if (hold_ltx) begin
      lead_done <= 1'b0;
    end else if (level >= 7'd32) begin
      lead_done <= 1'b1;
    end
  end

  assign word_available = lead_done & (level != 7'd0) & !hold_ltx;

  // Flow of the word read, aligned with the lane data
  always_ff @(posedge clk_ltx) begin
    if (hold_ltx) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_request;
    end
  end

  always_ff @(posedge clk_ltx) begin
    if (read_request) begin
      read_flow <= flow_array[read_address];
    end
  end

endmodule
