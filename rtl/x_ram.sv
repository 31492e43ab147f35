// One copy of the x tile, 256 rows of LANES x 32 bits
module x_ram
  import diaspore_pkg::*;
(
  input  logic              clk,
  input  logic              enable,
  input  logic              write,
  input  logic [7:0]        addr,
  input  logic [X_BITS-1:0] write_data,
  output logic [X_BITS-1:0] read_data
);

  if (LANES == 1) begin : g_one_lane
    fakeram7_256x32 u_macro (
      .rd_out  (read_data),
      .wd_in   (write_data),
      .addr_in (addr),
      .we_in   (write),
      .ce_in   (enable),
      .clk     (clk)
    );
  end else begin : g_two_lanes
    fakeram_256x64 u_macro (
      .rd_out  (read_data),
      .wd_in   (write_data),
      .addr_in (addr),
      .we_in   (write),
      .ce_in   (enable),
      .clk     (clk)
    );
  end

endmodule
