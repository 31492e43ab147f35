// Output ports of diaspore_spmm at every rising edge of core_clk, for scripts/port_compare.py
module port_trace;

  int handle;
  longint unsigned cycle;
  string path;

  initial begin
    handle = 0;
    if ($value$plusargs("port_trace=%s", path)) begin
      handle = $fopen(path, "w");
      if (handle == 0) $fatal(1, "port_trace: cannot open %s", path);
      $fwrite(handle, "cycle nz_ready fill_ready res_data res_valid axi_awready axi_wready axi_bresp axi_bvalid ");
      $fwrite(handle, "axi_arready axi_rdata axi_rresp axi_rvalid irq scan_out\n");
    end
  end

  // Values are read in the active region of the edge, before any flop of the
  // edge updates, so each line holds what a receiver samples at that edge.
  // %h keeps x and z (a nibble that is only partly unknown prints X or Z).
  always @(posedge diaspore_spmm_tb.dut.core_clk) begin
    cycle++;
    if (handle != 0)
      $fwrite(handle, "%0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", cycle,
              diaspore_spmm_tb.dut.nz_ready,
              diaspore_spmm_tb.dut.fill_ready,
              diaspore_spmm_tb.dut.res_data,
              diaspore_spmm_tb.dut.res_valid,
              diaspore_spmm_tb.dut.axi_awready,
              diaspore_spmm_tb.dut.axi_wready,
              diaspore_spmm_tb.dut.axi_bresp,
              diaspore_spmm_tb.dut.axi_bvalid,
              diaspore_spmm_tb.dut.axi_arready,
              diaspore_spmm_tb.dut.axi_rdata,
              diaspore_spmm_tb.dut.axi_rresp,
              diaspore_spmm_tb.dut.axi_rvalid,
              diaspore_spmm_tb.dut.irq,
              diaspore_spmm_tb.dut.scan_out);
  end

  final begin
    if (handle != 0) $fclose(handle);
  end

endmodule

// The testbench stays the only top, so the simulator's usual command line runs it.
bind diaspore_spmm_tb port_trace u_port_trace ();
