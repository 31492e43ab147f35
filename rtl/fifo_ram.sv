// One 64-bit slice of the nonzero FIFO
module fifo_ram
  import diaspore_pkg::*;
(
  input  logic                      clk,
  input  logic                      write_enable,
  input  logic [FIFO_ADDR_BITS-1:0] write_addr,
  input  logic [63:0]               write_data,
  input  logic                      read_enable,
  input  logic [FIFO_ADDR_BITS-1:0] read_addr,
  output logic [63:0]               read_data
);

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_addr),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .wclk      (clk),
    .rclk      (clk)
  );

endmodule
