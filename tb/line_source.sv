// =============================================================
// line_source.sv
// Line receive stimulus from per-flow byte streams
// =============================================================

`timescale 1ns / 1ps

module line_source
  import dubline_model::*;
  import dubline_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         valid,
  output logic [255:0] data,
  output logic [31:0]  keep,
  output logic [4:0]   dest
);

  random_source random;
  packer_model  packer;
  int           packed_cells[FLOWS];
  int           edges_since_reset;

  initial begin
    random = new(longint'(env::seed) * 7 + 1);
    packer = new;
    foreach (packed_cells[f])
      packed_cells[f] = 0;
    edges_since_reset = 0;
    valid = 1'b0;
    data = '0;
    keep = '0;
    dest = '0;
  end

  // Realign every stream to a cell boundary for the first word that the
  // block can take after a reset, since the reset clears the residues.
  function automatic void realign();
    int cell_number;
    for (int f = 0; f < FLOWS; f++) begin
      env::source_index[f] = (env::source_index[f] + CELL_BYTES - 1) / CELL_BYTES * CELL_BYTES;
      cell_number = int'(env::source_index[f] / CELL_BYTES);
      packed_cells[f] = cell_number;
      env::ingress_order.announce_resume(0, f, cell_number);
      env::egress_order.announce_resume(0, f, cell_number);
    end
  endfunction

  // The model packs every offered word, and each cell it completes must be
  // the next cell of the stream that the trackers expect.
  function automatic void pack(int flow, logic [255:0] word, logic [31:0] keep);
    payload_t cells[$];
    packer.push(flow, word, keep, cells);
    foreach (cells[i]) begin
      if (cells[i] != stream_cell(0, flow, packed_cells[flow]))
        report::fail($sformatf("line source: packed cell %0d of flow %0d is not its stream cell",
                               packed_cells[flow], flow));
      packed_cells[flow]++;
    end
  endfunction

  function automatic int pick_flow();
    int flow;
    if (env::source_single_flow >= 0)
      return env::source_single_flow;
    for (int i = 1; i <= FLOWS; i++) begin
      flow = (env::source_last_flow + i) % FLOWS;
      if (env::source_flow_on[flow] && env::source_credit[flow] >= CELL_BYTES)
        return flow;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    int flow;
    int count;
    logic [255:0] word;

    env::lrx_cycle++;

    // Reset edges
    if (!rst_n) begin
      edges_since_reset = 0;
    end else if (edges_since_reset < env::reset_edges) begin
      edges_since_reset++;
      if (edges_since_reset == env::reset_edges - 1) begin
        packer.clear();
        realign();
      end
    end
    env::lrx_ready = rst_n && edges_since_reset >= env::reset_edges - 1;

    // Rate credit
    for (int f = 0; f < FLOWS; f++)
      if (env::source_on && env::source_flow_on[f])
        env::source_credit[f] += env::source_rate[f];

    // Next word
    flow = -1;
    if (env::source_on && env::source_words_left != 0)
      flow = pick_flow();
    for (int b = 0; b < 32; b++)
      word[8*b +: 8] = 8'(random.next());

    if (flow >= 0) begin
      count = (env::source_smallest >= CELL_BYTES) ? CELL_BYTES :
              random.range(env::source_smallest, CELL_BYTES);
      for (int b = 0; b < count; b++)
        word[8*b +: 8] = stream_byte(0, flow, env::source_index[flow] + b);
      env::source_index[flow] += count;
      env::source_credit[flow] -= count;
      env::source_last_flow = flow;
      if (env::source_words_left > 0)
        env::source_words_left--;
      env::source_words++;
      if (env::source_first_cycle < 0)
        env::source_first_cycle = env::lrx_cycle;
      env::source_last_cycle = env::lrx_cycle;
      pack(flow, word, (count == 32) ? 32'hFFFF_FFFF : ((32'd1 << count) - 32'd1));
      valid <= 1'b1;
      data <= word;
      keep <= (count == 32) ? 32'hFFFF_FFFF : ((32'd1 << count) - 32'd1);
      dest <= 5'(flow);
    end else if (env::source_on && random.chance(env::source_empty_percent)) begin
      valid <= 1'b1;
      data <= word;
      keep <= '0;
      dest <= 5'(random.range(0, FLOWS - 1));
    end else begin
      valid <= 1'b0;
      data <= word;
      keep <= 32'(random.next());
      dest <= 5'(random.range(0, FLOWS - 1));
    end
  end

endmodule
