// Event counters of the core, read by the register block
module core_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        chunk_accepted,
  input  logic [2:0]  results_count,
  input  logic        result_stalled,
  input  logic        load_stalled,
  output logic [31:0] chunks_accepted,
  output logic [31:0] results_emitted,
  output logic [31:0] result_stall_cycles,
  output logic [31:0] load_cycles
);

  logic chunks_clk;
  logic results_clk;
  logic result_stall_clk;
  logic load_clk;

  // accepted chunks
  clock_gate u_gate_chunks (
    .clk         (clk),
    .enable      (rst | chunk_accepted),
    .test_enable (scan_en),
    .gated_clk   (chunks_clk)
  );

  always_ff @(posedge chunks_clk) begin
    if (rst) begin
      chunks_accepted <= '0;
    end else begin
      chunks_accepted <= chunks_accepted + 1'b1;
    end
  end

  // result slots sent
  clock_gate u_gate_results (
    .clk         (clk),
    .enable      (rst | (results_count != 3'd0)),
    .test_enable (scan_en),
    .gated_clk   (results_clk)
  );

  always_ff @(posedge results_clk) begin
    if (rst) begin
      results_emitted <= '0;
    end else begin
      results_emitted <= results_emitted + 32'(results_count);
    end
  end

  // stall cycles by cause
  clock_gate u_gate_result_stall (
    .clk         (clk),
    .enable      (rst | result_stalled),
    .test_enable (scan_en),
    .gated_clk   (result_stall_clk)
  );

  always_ff @(posedge result_stall_clk) begin
    if (rst) begin
      result_stall_cycles <= '0;
    end else begin
      result_stall_cycles <= result_stall_cycles + 1'b1;
    end
  end

  clock_gate u_gate_load (
    .clk         (clk),
    .enable      (rst | load_stalled),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (rst) begin
      load_cycles <= '0;
    end else begin
      load_cycles <= load_cycles + 1'b1;
    end
  end

endmodule
