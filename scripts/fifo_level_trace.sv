// Nonzero FIFO level, macro enables and port activity at every rising edge of core_clk, for scripts/fifo_level_trace.py
module fifo_level_trace;

  timeunit 1ns;
  timeprecision 1ps;

  int handle;
  string path;

  initial begin
    handle = 0;
    if ($value$plusargs("fifo_trace=%s", path)) begin
      handle = $fopen(path, "w");
      if (handle == 0) $fatal(1, "fifo_level_trace: cannot open %s", path);
      $fwrite(handle, "time_ps bench_cycle level fifo_wen fifo_ren x_ce nz_accept fill_accept res_valid axi core_rst_n cfg_rst_n\n");
    end
  end

  // Sampled in the active region of the edge, before the flops of the edge
  // update, so each line holds what the FIFO and the macros act on at that
  // edge. The enables print one bit per macro, g_word[2] or g_copy[3] first.
  // The bench's own cycle count goes with each edge, because its FIGURE
  // lines are in that count.
  always @(posedge diaspore_spmm_tb.dut.core_clk) begin
    if (handle != 0)
      $fwrite(handle, "%0d %0d %0d %b%b%b %b%b%b %b%b%b%b %b %b %b %b %b %b\n",
              longint'($realtime * 1000.0),
              diaspore_spmm_tb.core_cycle,
              diaspore_spmm_tb.dut.u_nz_fifo.level,
              diaspore_spmm_tb.dut.u_nz_fifo.g_word[2].u_ram.write_enable,
              diaspore_spmm_tb.dut.u_nz_fifo.g_word[1].u_ram.write_enable,
              diaspore_spmm_tb.dut.u_nz_fifo.g_word[0].u_ram.write_enable,
              diaspore_spmm_tb.dut.u_nz_fifo.g_word[2].u_ram.read_enable,
              diaspore_spmm_tb.dut.u_nz_fifo.g_word[1].u_ram.read_enable,
              diaspore_spmm_tb.dut.u_nz_fifo.g_word[0].u_ram.read_enable,
              diaspore_spmm_tb.dut.u_xtile.g_copy[3].u_ram.enable,
              diaspore_spmm_tb.dut.u_xtile.g_copy[2].u_ram.enable,
              diaspore_spmm_tb.dut.u_xtile.g_copy[1].u_ram.enable,
              diaspore_spmm_tb.dut.u_xtile.g_copy[0].u_ram.enable,
              diaspore_spmm_tb.dut.nz_valid & diaspore_spmm_tb.dut.nz_ready,
              diaspore_spmm_tb.dut.fill_valid & diaspore_spmm_tb.dut.fill_ready,
              diaspore_spmm_tb.dut.res_valid,
              diaspore_spmm_tb.dut.axi_awvalid | diaspore_spmm_tb.dut.axi_wvalid | diaspore_spmm_tb.dut.axi_bvalid
                | diaspore_spmm_tb.dut.axi_arvalid | diaspore_spmm_tb.dut.axi_rvalid,
              diaspore_spmm_tb.dut.core_rst_n,
              diaspore_spmm_tb.dut.cfg_rst_n);
  end

  final begin
    if (handle != 0) $fclose(handle);
  end

endmodule

// The testbench stays the only top, so the simulator's usual command line runs it.
bind diaspore_spmm_tb fifo_level_trace u_fifo_level_trace ();
