// Workload run of the testbench, with a VCD of the block over a window

module ir_drop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  diaspore_spmm_tb bench ();

  string vcd_file;
  real from_ns;
  real to_ns;

  // The run ends at the window's end, so that the VCD's last time stamp
  // closes the window. read_vcd takes its span from the first and last
  // time stamps, and $dumpoff would write every net as x.
  initial begin
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns) || to_ns <= from_ns)
        $fatal(1, "ir_drop_tb: +vcd needs +from_ns and +to_ns, with from_ns below to_ns");
      $dumpfile(vcd_file);
      #(from_ns);
      // Two levels take the pins of every cell, which read_vcd maps to the layout's instance pins.
      $dumpvars(2, bench.dut);
      #(to_ns - from_ns);
      $display("ir_drop_tb: VCD from %0.1f to %0.1f ns", from_ns, to_ns);
      $finish;
    end
  end

endmodule
