// x tile: four copies of the x rows (one per slot), the fill path and the two x read stages.
// A chunk presented by the issue stage reads each copy at its slot's column. The values and control ride one
// register stage beside the read and are captured together with the x data in the xd stage. While the stall is
// high both stages hold and each copy reads again at the held column. During a tile load every accepted fill beat
// is written into all four copies in the next cycle, at rows counted from 0.
module xtile
  import diaspore_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           rst_pin_n,
  input  logic                           scan_en,
  input  logic                           stall,

  input  logic                           issue_valid,
  input  logic [SLOTS-1:0][COL_BITS-1:0] issue_col,
  input  logic [SLOTS-1:0][31:0]         issue_value,
  input  chunk_ctrl_t                    issue_ctrl,

  input  logic                           load_start,
  input  logic [8:0]                     load_rows,
  output logic                           load_done,

  input  logic [X_BITS-1:0]              fill_data,
  input  logic                           fill_valid,
  output logic                           fill_ready,

  output logic                           xd_valid,
  output logic [SLOTS-1:0][31:0]         xd_value,
  output logic [SLOTS-1:0][X_BITS-1:0]   xd_x,
  output chunk_ctrl_t                    xd_ctrl
);

  logic                           load_active_q;
  logic                           fill_ready_q;
  logic                           fill_accept;
  logic                           fill_write_q;
  logic [X_BITS-1:0]              fill_data_q;
  logic [8:0]                     rows_left_q;
  logic [7:0]                     fill_row_q;
  logic                           rows_more;
  logic                           fill_clk;
  logic                           rows_clk;
  logic                           fill_row_clk;

  logic                           stage_clk;
  logic                           read_valid_q;
  logic [SLOTS-1:0][COL_BITS-1:0] read_col_q;
  logic [SLOTS-1:0][31:0]         read_value_q;
  chunk_ctrl_t                    read_ctrl_q;
  logic                           xd_valid_q;

  logic                           ram_enable;
  logic [SLOTS-1:0][7:0]          ram_addr;
  logic [SLOTS-1:0][X_BITS-1:0]   ram_data;

  // fill handshake
  assign fill_ready = fill_ready_q & ~rst;
  assign fill_accept = fill_valid & fill_ready;
  assign load_done = fill_write_q & (rows_left_q == 9'd0);

  // Rows are offered only once the read stage is empty, so no write lands under a held re-read.
  assign rows_more = (rows_left_q > 9'd1) | ((rows_left_q == 9'd1) & ~fill_accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_ready_q <= 1'b0;
      fill_write_q <= 1'b0;
      load_active_q <= 1'b0;
    end else begin
      fill_ready_q <= load_active_q & ~read_valid_q & rows_more;
      fill_write_q <= fill_accept;
      if (load_start) begin
        load_active_q <= 1'b1;
      end else if (load_done) begin
        load_active_q <= 1'b0;
      end
    end
  end

  clock_gate u_gate_fill (
    .clk         (clk),
    .enable      (fill_accept),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data_q <= fill_data;
  end

  clock_gate u_gate_rows (
    .clk         (clk),
    .enable      (load_start | fill_accept),
    .test_enable (scan_en),
    .gated_clk   (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    if (load_start) begin
      rows_left_q <= load_rows;
    end else begin
      rows_left_q <= rows_left_q - 1'b1;
    end
  end

  clock_gate u_gate_fill_row (
    .clk         (clk),
    .enable      (load_start | fill_write_q),
    .test_enable (scan_en),
    .gated_clk   (fill_row_clk)
  );

  always_ff @(posedge fill_row_clk) begin
    if (load_start) begin
      fill_row_q <= '0;
    end else begin
      fill_row_q <= fill_row_q + 1'b1;
    end
  end

  // x copies
  assign ram_enable = fill_write_q | (stall ? read_valid_q : issue_valid);

  for (genvar s = 0; s < SLOTS; s++) begin : g_copy
    always_comb begin
      if (fill_write_q) begin
        ram_addr[s] = fill_row_q;
      end else if (stall) begin
        ram_addr[s] = read_col_q[s];
      end else begin
        ram_addr[s] = issue_col[s];
      end
    end

    x_ram u_ram (
      .clk        (clk),
      .enable     (ram_enable),
      .write      (fill_write_q),
      .addr       (ram_addr[s]),
      .write_data (fill_data_q),
      .read_data  (ram_data[s])
    );
  end

  // read and capture stages
  clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    read_col_q <= issue_col;
    read_value_q <= issue_value;
    read_ctrl_q <= issue_ctrl;
    xd_value <= read_value_q;
    xd_ctrl <= read_ctrl_q;
    xd_x <= ram_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
      xd_valid_q <= 1'b0;
    end else if (~stall) begin
      read_valid_q <= issue_valid;
      xd_valid_q <= read_valid_q;
    end
  end

  assign xd_valid = xd_valid_q;

  // checks
  // The pin also disables the checks, because the registered reset is
  // still unknown at the first edge after power-up.
  assert property (@(posedge clk) disable iff (rst || !rst_pin_n) fill_write_q |-> stall & ~read_valid_q);

endmodule
