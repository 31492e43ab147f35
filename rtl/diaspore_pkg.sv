`ifndef DIASPORE_LANES
`define DIASPORE_LANES 2
`endif

package diaspore_pkg;

  // RHS lanes: 1 or 2, chosen by trial synthesis
  parameter int LANES = `DIASPORE_LANES;

  parameter int SLOTS = 4;
  parameter int ROW_BITS = 24;
  parameter int COL_BITS = 8;
  parameter int INC_BITS = 8;
  parameter int X_BITS = 32 * LANES;

  // port widths
  parameter int NZ_BITS = 192;
  parameter int FILL_BITS = 128;
  parameter int RES_BITS = 240;

  // stall copies taken by the datapath
  parameter int DP_STALL_COPIES = 8;

  // nonzero FIFO
  parameter int FIFO_DEPTH = 128;
  parameter int FIFO_ADDR_BITS = 7;

  // chunk control carried alongside the datapath from the x read onwards
  typedef struct packed {
    logic                     pass_end;
    logic                     carry_open;
    logic [SLOTS-1:0]         flags;
    logic [ROW_BITS-1:0]      row0;
    logic [SLOTS-2:0][INC_BITS-1:0] inc;
  } chunk_ctrl_t;

endpackage
