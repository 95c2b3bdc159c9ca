// =============================================================
// line_rx.sv
// Line receive port register and clock-crossing FIFO
// =============================================================

module line_rx (
  // Line receive domain
  input  logic         clk_lrx,
  input  logic         reset_lrx,
  input  logic         core_reset_lrx,
  input  logic         lrx_tvalid,
  input  logic [255:0] lrx_tdata,
  input  logic [31:0]  lrx_tkeep,
  input  logic [4:0]   lrx_tdest,

  // Core domain
  input  logic         clk_core,
  input  logic         reset_core,
  input  logic         lrx_reset_core,
  input  logic         scan_enable,
  output logic         word_valid,
  output logic [255:0] word_data,
  output logic [4:0]   word_last_byte,
  output logic [4:0]   word_flow,
  output logic [31:0]  word_flow_hot
);

  // ===========================================================
  // Line receive domain
  // ===========================================================

  logic         port_valid;
  logic [255:0] port_data;
  logic [31:0]  port_keep;
  logic [4:0]   port_flow;
  logic [4:0]   port_last_byte;

  logic         hold_lrx;
  logic [2:0]   hold_history;
  logic         clear_write_pointer;
  logic         write;
  logic [2:0]   write_gray;
  logic [2:0]   write_binary;
  logic [2:0]   write_binary_next;
  logic [3:0]   entry_write;
  logic [3:0]   entry_clock;

  logic [255:0] entry_data      [4];
  logic [4:0]   entry_last_byte [4];
  logic [4:0]   entry_flow      [4];

  // Port register
  always_ff @(posedge clk_lrx) begin
    if (reset_lrx) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= lrx_tvalid;
    end
  end

  always_ff @(posedge clk_lrx) begin
    port_data <= lrx_tdata;
    port_keep <= lrx_tkeep;
    port_flow <= lrx_tdest;
  end

  // Index of the last byte, since TKEEP is contiguous from byte 0
  always_comb begin
    port_last_byte = '0;
    for (int i = 1; i < 32; i++) begin
      if (port_keep[i]) begin
        port_last_byte = 5'(i);
      end
    end
  end

  // Writer side of the reset handshake
  // The write pointer is cleared only on the fourth edge of a hold, after
  // the core side has seen the reset and stopped comparing against it.
  assign hold_lrx = reset_lrx | core_reset_lrx;

  always_ff @(posedge clk_lrx) begin
    hold_history <= {hold_history[1:0], hold_lrx};
  end

  assign clear_write_pointer = hold_lrx & (&hold_history);

  // Write pointer, held in Gray code
  // Words without bytes are not written. The writer never tests full.
  assign write = port_valid & port_keep[0] & !hold_lrx;

  assign write_binary[2] = write_gray[2];
  assign write_binary[1] = write_binary[2] ^ write_gray[1];
  assign write_binary[0] = write_binary[1] ^ write_gray[0];
  assign write_binary_next = write_binary + 3'd1;

  always_ff @(posedge clk_lrx) begin
    if (clear_write_pointer) begin
      write_gray <= '0;
    end else if (write) begin
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Entries, one clock gate each
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic [255:0] data;
    logic [4:0]   last_byte;
    logic [4:0]   flow;

    assign entry_write[i] = write & (write_binary[1:0] == 2'(i));

    clock_gate u_entry_gate (
      .clk         (clk_lrx),
      .enable      (entry_write[i]),
      .test_enable (scan_enable),
      .gated_clk   (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      data      <= port_data;
      last_byte <= port_last_byte;
      flow      <= port_flow;
    end

    assign entry_data[i]      = data;
    assign entry_last_byte[i] = last_byte;
    assign entry_flow[i]      = flow;
  end

  // ===========================================================
  // Core domain
  // ===========================================================

  logic [2:0] write_gray_core;
  logic       hold_core;
  logic [2:0] read_binary;
  logic [2:0] read_gray;
  logic       word_ready;
  logic       read;
  logic [4:0] read_flow;
  logic       word_clock;

  sync_bits #(
    .WIDTH (3)
  ) u_write_pointer_sync (
    .clk      (clk_core),
    .data_in  (write_gray),
    .data_out (write_gray_core)
  );

  // Read pointer, cleared at once since it never leaves the domain
  assign hold_core = reset_core | lrx_reset_core;
  assign read_gray = read_binary ^ (read_binary >> 1);
  assign word_ready = write_gray_core != read_gray;

  // At most one word every two cycles, the packer rate
  assign read = word_ready & !word_valid & !hold_core;

  always_ff @(posedge clk_core) begin
    if (hold_core) begin
      read_binary <= '0;
    end else if (read) begin
      read_binary <= read_binary + 3'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (hold_core) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read;
    end
  end

  // Word register, held until the next read
  clock_gate u_word_gate (
    .clk         (clk_core),
    .enable      (read),
    .test_enable (scan_enable),
    .gated_clk   (word_clock)
  );

  // The one-hot flow selects the packer's residue banks
  assign read_flow = entry_flow[read_binary[1:0]];

  always_ff @(posedge word_clock) begin
    word_data      <= entry_data[read_binary[1:0]];
    word_last_byte <= entry_last_byte[read_binary[1:0]];
    word_flow      <= read_flow;
    word_flow_hot  <= 32'd1 << read_flow;
  end

endmodule
