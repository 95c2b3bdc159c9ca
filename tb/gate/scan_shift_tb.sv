// =============================================================
// scan_shift_tb.sv
// Scan shift through every chain of the netlist
// =============================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS     = 16;
  localparam int MARGIN     = 256;
  localparam int MIN_WINDOW = 64;
  localparam int MAX_CYCLES = 16384;

  // =============================================================
  // Pins
  // =============================================================

  logic         clk_scan = 1'b0;
  logic [15:0]  scan_in  = '0;
  logic [15:0]  scan_out;
  logic         ltx_tvalid;
  logic [255:0] ltx_tdata;
  logic [31:0]  ltx_tkeep;
  logic [4:0]   ltx_tdest;
  logic         fab_tx_valid;
  logic [319:0] fab_tx_cell;

  // Shift mode: one test clock on all three clock pins, resets inactive
  dubline_hao dut (
    .clk_core     (clk_scan),
    .rst_core_n   (1'b1),
    .clk_lrx      (clk_scan),
    .rst_lrx_n    (1'b1),
    .clk_ltx      (clk_scan),
    .rst_ltx_n    (1'b1),
    .lrx_tvalid   (1'b0),
    .lrx_tdata    (256'h0),
    .lrx_tkeep    (32'h0),
    .lrx_tdest    (5'h0),
    .ltx_tvalid   (ltx_tvalid),
    .ltx_tready   (1'b0),
    .ltx_tdata    (ltx_tdata),
    .ltx_tkeep    (ltx_tkeep),
    .ltx_tdest    (ltx_tdest),
    .fab_tx_valid (fab_tx_valid),
    .fab_tx_cell  (fab_tx_cell),
    .fab_rx_valid (1'b0),
    .fab_rx_cell  (320'h0),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // 200 MHz test clock
  always #2.5 clk_scan = ~clk_scan;

  // =============================================================
  // Chain list
  // =============================================================

  // One line per chain: chain number, length, domain
  int    expected_length [CHAINS];
  string domain          [CHAINS];

  task automatic read_chains(input string path);
    int    file;
    int    fields;
    int    chain;
    int    length;
    string name;
    int    seen [CHAINS];

    foreach (seen[c]) begin
      seen[c] = 0;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open chain list %s", path);
      $finish;
    end
    for (int line = 0; line < CHAINS; line++) begin
      fields = $fscanf(file, "%d %d %s\n", chain, length, name);
      if (fields != 3 || chain < 0 || chain >= CHAINS || seen[chain] != 0 || length < 1) begin
        $display("FAIL chain list line %0d not understood", line + 1);
        $finish;
      end
      seen[chain] = 1;
      expected_length[chain] = length;
      domain[chain] = name;
    end
    $fclose(file);
  endtask

  // =============================================================
  // Shift
  // =============================================================

  // A pattern bit enters at a falling edge and is captured at the next
  // rising one, so a chain of n flops returns it n samples later.
  logic [CHAINS-1:0] pattern_in  [MAX_CYCLES];
  logic [CHAINS-1:0] pattern_out [MAX_CYCLES];
  logic [63:0]       random_state = 64'h9E37_79B9_7F4A_7C15;
  int                cycles;

  function automatic logic [63:0] next_random(input logic [63:0] state);
    logic [63:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

  // =============================================================
  // Length search
  // =============================================================

  // Find every delay and polarity at which the chain's output repeats
  // its input over at least MIN_WINDOW samples.
  task automatic measure(input int chain, output int length, output int inverted, output int hits);
    logic expected_bit;
    int   agree;

    length   = -1;
    inverted = 0;
    hits     = 0;
    for (int delay = 0; delay <= cycles - MIN_WINDOW; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        agree = 1;
        for (int n = delay; n < cycles && agree != 0; n++) begin
          expected_bit = pattern_in[n - delay][chain] ^ polarity[0];
          if (pattern_out[n][chain] !== expected_bit) begin
            agree = 0;
          end
        end
        if (agree != 0) begin
          hits++;
          length   = delay;
          inverted = polarity;
        end
      end
    end
  endtask

  // =============================================================
  // Test
  // =============================================================

  function automatic string column(input string text, input int width);
    string padded;
    padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  initial begin
    string path;
    int    longest;
    int    failures;
    int    length;
    int    inverted;
    int    hits;
    string verdict;
    string found;
    string polarity;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL no +chains=FILE given");
      $finish;
    end
    read_chains(path);

    longest = 0;
    foreach (expected_length[c]) begin
      if (expected_length[c] > longest) begin
        longest = expected_length[c];
      end
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL longest chain %0d exceeds the pattern store", longest);
      $finish;
    end

    for (int n = 0; n < cycles; n++) begin
      @(negedge clk_scan);
      random_state = next_random(random_state);
      scan_in = random_state[CHAINS-1:0];
      pattern_in[n] = scan_in;
      #1;
      pattern_out[n] = scan_out;
    end

    $display("chain  domain    flops  measured  inverted  result");
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      measure(c, length, inverted, hits);
      verdict = "ok";
      if (hits != 1 || length != expected_length[c] || inverted != expected_length[c] % 2) begin
        verdict = "FAIL";
        failures++;
      end
      found    = $sformatf("%0d", length);
      polarity = inverted != 0 ? "yes" : "no";
      if (hits != 1) begin
        found    = hits == 0 ? "none" : "several";
        polarity = "-";
      end
      $display("%s%s%s%s%s%s", column($sformatf("%0d", c), 7), column(domain[c], 10),
               column($sformatf("%0d", expected_length[c]), 7), column(found, 10),
               column(polarity, 10), verdict);
    end
    $display("shifted %0d cycles at 200 MHz, longest chain %0d", cycles, longest);
    $display("SCAN_SHIFT %s %0d of %0d chains failed", failures == 0 ? "PASS" : "FAIL", failures, CHAINS);
    $finish;
  end

endmodule
