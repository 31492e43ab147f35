// Scan flush of a stitched netlist in shift mode
`timescale 1ns/1ps

`ifndef SCAN_TOP
`define SCAN_TOP diaspore_spmm
`endif
`ifndef SCAN_CHAINS
`define SCAN_CHAINS 16
`endif
`ifndef SCAN_TABLE
`define SCAN_TABLE "chains.hex"
`endif

module scan_flush_tb;
  localparam int CHAINS = `SCAN_CHAINS;
  localparam int WINDOW = 96;
  localparam real HALF_PERIOD = 2.5;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // The netlist runs without delays. A flop whose clock passes more buffers
  // than its neighbour's can take the neighbour's new value in the same time
  // step, which shows here as a chain too short, never as a pass.
  `SCAN_TOP dut (
    .core_clk  (core_clk),
    .cfg_clk   (cfg_clk),
    .core_rst_n(1'b1),
    .cfg_rst_n (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Both test clocks from one source
  always begin
    #(HALF_PERIOD);
    core_clk = ~core_clk;
    cfg_clk = ~cfg_clk;
  end

  // Chain table: {inverted, length} per chain
  logic [31:0] table_words [CHAINS];
  int length [CHAINS];
  bit inverted [CHAINS];
  bit history [CHAINS][$];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int longest;
  int failures;

  initial begin
    $readmemh(`SCAN_TABLE, table_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_words[chain]) || table_words[chain][30:0] == 0) begin
        $display("chain %0d: no length in %s", chain, `SCAN_TABLE);
        $display("SCAN FLUSH FAIL");
        $error("chain table");
        $finish;
      end
      length[chain] = table_words[chain][30:0];
      inverted[chain] = table_words[chain][31];
      if (length[chain] > longest)
        longest = length[chain];
    end

    // Shift: bit t enters before edge t and leaves a chain of n flops after edge t+n-1
    for (int cycle = 0; cycle < longest + WINDOW - 1; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = $urandom_range(1, 0);
        scan_in[chain] = value;
        history[chain].push_back(value);
      end

      @(posedge core_clk);
      @(negedge core_clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        logic expected;
        entered = cycle - length[chain] + 1;
        if (entered < 0 || checked[chain] >= WINDOW)
          continue;
        expected = history[chain][entered] ^ inverted[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 4)
            $display("chain %0d: cycle %0d scan_out %b, expected %b (bit %0d shifted in)",
                     chain, cycle, scan_out[chain], expected, entered);
        end
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, output %s, %0d bits checked, %0d wrong",
               chain, length[chain], inverted[chain] ? "inverted" : "true",
               checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] != WINDOW)
        failures++;
    end

    if (failures == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $display("SCAN FLUSH FAIL");
      $error("%0d of %0d chains do not shift", failures, CHAINS);
    end
    $finish;
  end
endmodule
