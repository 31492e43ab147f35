// Control outputs after both resets from an all-X start, in four states
`timescale 1ns/1ps

`ifndef RESET_TOP
`define RESET_TOP diaspore_spmm
`endif

module reset_xcheck_tb;
  localparam int RESET_EDGES = 4;
  localparam int CYCLES_AFTER = 24;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  wire nz_ready;
  wire fill_ready;
  wire [239:0] res_data;
  wire res_valid;
  wire axi_awready;
  wire axi_wready;
  wire [1:0] axi_bresp;
  wire axi_bvalid;
  wire axi_arready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rvalid;
  wire irq;
  wire [15:0] scan_out;

  // Quiet inputs: valids low, readies high, data and scan low
  `RESET_TOP dut (
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .nz_data    (192'd0),
    .nz_valid   (1'b0),
    .nz_ready   (nz_ready),
    .fill_data  (128'd0),
    .fill_valid (1'b0),
    .fill_ready (fill_ready),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_ready  (1'b1),
    .axi_awaddr (12'd0),
    .axi_awvalid(1'b0),
    .axi_awready(axi_awready),
    .axi_wdata  (32'd0),
    .axi_wstrb  (4'd0),
    .axi_wvalid (1'b0),
    .axi_wready (axi_wready),
    .axi_bresp  (axi_bresp),
    .axi_bvalid (axi_bvalid),
    .axi_bready (1'b1),
    .axi_araddr (12'd0),
    .axi_arvalid(1'b0),
    .axi_arready(axi_arready),
    .axi_rdata  (axi_rdata),
    .axi_rresp  (axi_rresp),
    .axi_rvalid (axi_rvalid),
    .axi_rready (1'b1),
    .irq        (irq),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // core_clk 1 ns, cfg_clk 2 ns, rising together on every other core edge
  always begin
    #0.5 core_clk = 1'b1;
    cfg_clk = ~cfg_clk;
    #0.5 core_clk = 1'b0;
  end

  // Each reset for its own minimum length, both from time 0
  int core_edges = 0;
  int cfg_edges = 0;
  always @(posedge core_clk) core_edges++;
  always @(posedge cfg_clk) cfg_edges++;
  always @(negedge core_clk) begin
    if (!core_rst_n && core_edges == RESET_EDGES) begin
      core_rst_n <= 1'b1;
      $display("%0.2f ns: core_rst_n released after %0d core edges", $realtime, core_edges);
    end
    if (!cfg_rst_n && cfg_edges == RESET_EDGES) begin
      cfg_rst_n <= 1'b1;
      $display("%0.2f ns: cfg_rst_n released after %0d cfg edges", $realtime, cfg_edges);
    end
  end

  // Samples from the release of each domain, a quarter cycle after every
  // core falling edge so that a release and a sample never share a time step
  int unknown_count = 0;
  int checks = 0;
  int cycles_after = 0;

  task automatic check(string name, logic value);
    checks++;
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 20)
        $display("%0.2f ns: %s is %b", $realtime, name, value);
    end
  endtask

  initial begin
    while (cycles_after < CYCLES_AFTER) begin
      @(negedge core_clk);
      #0.25;
      if (core_rst_n) begin
        check("nz_ready", nz_ready);
        check("fill_ready", fill_ready);
        check("res_valid", res_valid);
      end
      if (cfg_rst_n) begin
        check("irq", irq);
        check("axi_awready", axi_awready);
        check("axi_wready", axi_wready);
        check("axi_bvalid", axi_bvalid);
        check("axi_arready", axi_arready);
        check("axi_rvalid", axi_rvalid);
      end
      if (core_rst_n && cfg_rst_n)
        cycles_after++;
    end

    $display("%0d samples, %0d unknown", checks, unknown_count);
    if (unknown_count == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL");
      $error("%0d control output samples are unknown after reset", unknown_count);
    end
    $finish;
  end
endmodule
