// Macro wrappers behind their clock gates, against the macro models
`timescale 1ns/1ps
module tb_macro_gating;
  import diaspore_pkg::*;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  int errors = 0;

  always #0.5 clk = ~clk;

  task automatic check(string what, logic [63:0] got, logic [63:0] expected);
    if ($isunknown(got) && !$isunknown(expected)) begin
      $display("ERROR %s is X, expected %h", what, expected);
      errors++;
    end else if (got !== expected) begin
      $display("ERROR %s is %h, expected %h", what, got, expected);
      errors++;
    end
  endtask

  // FIFO slice
  logic                      fifo_write;
  logic [FIFO_ADDR_BITS-1:0] fifo_write_addr;
  logic [63:0]               fifo_write_data;
  logic                      fifo_read;
  logic [FIFO_ADDR_BITS-1:0] fifo_read_addr;
  logic [63:0]               fifo_read_data;

  fifo_ram u_fifo (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (fifo_write),
    .write_addr   (fifo_write_addr),
    .write_data   (fifo_write_data),
    .read_enable  (fifo_read),
    .read_addr    (fifo_read_addr),
    .read_data    (fifo_read_data)
  );

  // x copy
  logic              x_enable;
  logic              x_write;
  logic [7:0]        x_addr;
  logic [X_BITS-1:0] x_write_data;
  logic [X_BITS-1:0] x_read_data;

  x_ram u_x (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (x_enable),
    .write      (x_write),
    .addr       (x_addr),
    .write_data (x_write_data),
    .read_data  (x_read_data)
  );

  task automatic cycle();
    @(posedge clk);
    #0.1;
  endtask

  initial begin
    fifo_write = 1'b0;
    fifo_read = 1'b0;
    fifo_write_addr = '0;
    fifo_read_addr = '0;
    fifo_write_data = '0;
    x_enable = 1'b0;
    x_write = 1'b0;
    x_addr = '0;
    x_write_data = '0;
    cycle();

    // write one word into each macro, then read it
    fifo_write = 1'b1;
    fifo_write_addr = 7'd5;
    fifo_write_data = 64'h0123_4567_89ab_cdef;
    x_enable = 1'b1;
    x_write = 1'b1;
    x_addr = 8'd7;
    x_write_data = X_BITS'(64'hfeed_c0de_1234_5678);
    cycle();
    fifo_write = 1'b0;
    fifo_read = 1'b1;
    fifo_read_addr = 7'd5;
    x_write = 1'b0;
    cycle();
    check("fifo_ram: read word", fifo_read_data, 64'h0123_4567_89ab_cdef);
    check("x_ram: read word", 64'(x_read_data), 64'(X_BITS'(64'hfeed_c0de_1234_5678)));

    // no access for five cycles, with the addresses and a write elsewhere moving
    fifo_read = 1'b0;
    x_enable = 1'b0;
    for (int i = 0; i < 5; i++) begin
      fifo_read_addr = 7'(i);
      x_addr = 8'(i);
      fifo_write = (i == 2);
      fifo_write_addr = 7'd9;
      fifo_write_data = '1;
      cycle();
    end
    fifo_write = 1'b0;
    check("fifo_ram: kept word after 5 idle cycles", fifo_read_data, 64'h0123_4567_89ab_cdef);
    check("x_ram: kept word after 5 idle cycles", 64'(x_read_data), 64'(X_BITS'(64'hfeed_c0de_1234_5678)));

    // scan_en opens the gates: a clocked cycle without a read gives X
    scan_en = 1'b1;
    cycle();
    scan_en = 1'b0;
    if (!$isunknown(fifo_read_data)) begin
      $display("ERROR fifo_ram: a clocked cycle without a read gives %h, expected X", fifo_read_data);
      errors++;
    end
    if (!$isunknown(x_read_data)) begin
      $display("ERROR x_ram: a clocked cycle without a read gives %h, expected X", x_read_data);
      errors++;
    end

    // a write cycle of the x copy gives X as well
    x_enable = 1'b1;
    fifo_read = 1'b1;
    fifo_read_addr = 7'd9;
    cycle();
    check("fifo_ram: word written during the idle cycles", fifo_read_data, '1);
    x_write = 1'b1;
    cycle();
    x_enable = 1'b0;
    x_write = 1'b0;
    fifo_read = 1'b0;
    if (!$isunknown(x_read_data)) begin
      $display("ERROR x_ram: a write cycle gives %h, expected X", x_read_data);
      errors++;
    end

    if (errors == 0) $display("MACRO_GATING PASS");
    else $display("MACRO_GATING FAIL: %0d errors", errors);
    $finish;
  end

endmodule
