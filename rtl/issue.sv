// Issue stage: turns captured chunks into the chunk stream of the x read, one per unstalled cycle.
// It holds the pending descriptor, counts the chunks of the open pass, keeps the row counter and the row-open bit,
// and ends each pass either by issuing the next pass's first chunk directly behind the last one (its slot-0 flag
// closes the old row) or by a pass-end token in an otherwise empty slot. A descriptor with LOAD_ROWS > 0 blocks
// the issue until the tile load has written its last row.
module issue
  import diaspore_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           rst_pin_n,
  input  logic                           cfg_rst,
  input  logic                           scan_en,
  input  logic                           stall,

  input  logic                           commit_toggle,
  input  logic [23:0]                    stage_chunks,
  input  logic [ROW_BITS-1:0]            stage_start_row,
  input  logic [8:0]                     stage_load_rows,

  input  logic                           chunk_valid,
  input  logic [NZ_BITS-1:0]             chunk_data,
  output logic                           take,

  output logic                           issue_valid,
  output logic [SLOTS-1:0][COL_BITS-1:0] issue_col,
  output logic [SLOTS-1:0][31:0]         issue_value,
  output chunk_ctrl_t                    issue_ctrl,

  output logic                           load_start,
  output logic [8:0]                     load_rows,
  input  logic                           load_done,

  output logic                           pending,
  output logic                           loading,
  output logic                           pass_open,
  output logic                           idle
);

  localparam int QUIET_LIMIT = 41;

  logic                          commit_seen_q;
  logic                          commit_event;
  logic                          pend_clk;
  logic                          pend_valid_q;
  logic [23:0]                   pend_chunks_q;
  logic [ROW_BITS-1:0]           pend_start_row_q;
  logic [8:0]                    pend_load_rows_q;
  logic                          pend_empty_q;
  logic                          pend_single_q;
  logic                          pend_double_q;
  logic                          pend_no_load_q;

  logic                          pass_open_q;
  logic                          end_pending_q;
  logic                          first_q;
  logic                          row_open_q;
  logic                          load_busy_q;
  logic [23:0]                   chunks_left_q;
  logic                          last_q;
  logic [ROW_BITS-1:0]           row_q;
  logic [5:0]                    quiet_q;
  logic                          quiet_full;
  logic                          count_clk;
  logic                          row_clk;
  logic                          quiet_clk;

  logic                          active;
  logic                          can_start;
  logic                          next_fits;
  logic                          merge;
  logic                          token;
  logic                          start;
  logic                          take_desc;
  logic                          run_issue;
  logic                          chunk;
  logic                          first;

  logic [SLOTS-1:0][INC_BITS-1:0] inc;
  logic [SLOTS-1:0]              inc_flags;
  logic [ROW_BITS-1:0]           base_row;
  logic [ROW_BITS-1:0]           row0;
  logic [ROW_BITS-1:0]           row3;
  logic [INC_BITS+1:0]           inc_total;

  // chunk fields
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign inc[s] = chunk_data[48*s+40 +: INC_BITS];
    assign inc_flags[s] = inc[s] != '0;
    assign issue_col[s] = chunk_data[48*s+32 +: COL_BITS];
    assign issue_value[s] = token ? 32'd0 : chunk_data[48*s +: 32];
  end

  // pending descriptor slot
  always_ff @(posedge clk) begin
    commit_seen_q <= commit_toggle;
  end

  assign commit_event = (commit_toggle != commit_seen_q) & ~rst & ~cfg_rst;

  clock_gate u_gate_pend (
    .clk         (clk),
    .enable      (commit_event),
    .test_enable (scan_en),
    .gated_clk   (pend_clk)
  );

  always_ff @(posedge pend_clk) begin
    pend_chunks_q <= stage_chunks;
    pend_start_row_q <= stage_start_row;
    pend_load_rows_q <= stage_load_rows;
    pend_empty_q <= stage_chunks == 24'd0;
    pend_single_q <= stage_chunks == 24'd1;
    pend_double_q <= stage_chunks == 24'd2;
    pend_no_load_q <= stage_load_rows == 9'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid_q <= 1'b0;
    end else if (commit_event) begin
      pend_valid_q <= 1'b1;
    end else if (take_desc) begin
      pend_valid_q <= 1'b0;
    end
  end

  // decision for this cycle
  assign active = ~stall;
  assign can_start = pend_valid_q & ~pass_open_q & ~load_busy_q;
  assign next_fits = chunk_valid & pend_no_load_q & ~pend_empty_q;
  assign merge = active & end_pending_q & can_start & next_fits;
  assign token = active & end_pending_q & ~merge;
  assign start = active & ~end_pending_q & can_start;
  assign take_desc = merge | start;
  assign run_issue = active & pass_open_q & ~load_busy_q & chunk_valid;
  assign chunk = merge | (start & next_fits) | run_issue;
  assign first = take_desc | first_q;

  assign take = chunk;
  assign issue_valid = chunk | token;
  assign load_start = take_desc & ~pend_no_load_q;
  assign load_rows = pend_load_rows_q;

  // rows
  assign base_row = take_desc ? pend_start_row_q : row_q;
  assign inc_total = (INC_BITS+2)'(inc[0]) + (INC_BITS+2)'(inc[1]) + (INC_BITS+2)'(inc[2]) + (INC_BITS+2)'(inc[3]);
  assign row0 = base_row + ROW_BITS'(inc[0]);
  assign row3 = base_row + ROW_BITS'(inc_total);

  always_comb begin
    issue_ctrl.pass_end = merge | token;
    issue_ctrl.carry_open = row_open_q;
    if (token) begin
      issue_ctrl.flags = 4'b0001;
      issue_ctrl.row0 = row_q;
      issue_ctrl.inc = '0;
    end else begin
      issue_ctrl.flags = {inc_flags[3:1], inc_flags[0] | first};
      issue_ctrl.row0 = row0;
      issue_ctrl.inc = inc[3:1];
    end
  end

  clock_gate u_gate_row (
    .clk         (clk),
    .enable      (chunk | take_desc),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (chunk) begin
      row_q <= row3;
    end else begin
      row_q <= pend_start_row_q;
    end
  end

  // pass chunk count
  clock_gate u_gate_count (
    .clk         (clk),
    .enable      (take_desc | run_issue),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (take_desc) begin
      chunks_left_q <= pend_chunks_q - 24'(chunk);
      last_q <= chunk ? pend_double_q : pend_single_q;
    end else begin
      chunks_left_q <= chunks_left_q - 1'b1;
      last_q <= chunks_left_q == 24'd2;
    end
  end

  // pass state
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_open_q <= 1'b0;
      end_pending_q <= 1'b0;
      first_q <= 1'b0;
    end else if (take_desc) begin
      pass_open_q <= ~pend_empty_q & ~(chunk & pend_single_q);
      end_pending_q <= chunk & pend_single_q;
      first_q <= ~chunk;
    end else if (run_issue) begin
      pass_open_q <= ~last_q;
      end_pending_q <= last_q;
      first_q <= 1'b0;
    end else if (token) begin
      end_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_open_q <= 1'b0;
    end else if (chunk) begin
      row_open_q <= 1'b1;
    end else if (token) begin
      row_open_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_busy_q <= 1'b0;
    end else if (load_start) begin
      load_busy_q <= 1'b1;
    end else if (load_done) begin
      load_busy_q <= 1'b0;
    end
  end

  // unstalled cycles without an issue, for the idle stall
  assign quiet_full = quiet_q == 6'(QUIET_LIMIT);

  clock_gate u_gate_quiet (
    .clk         (clk),
    .enable      (rst | (active & (issue_valid | ~quiet_full))),
    .test_enable (scan_en),
    .gated_clk   (quiet_clk)
  );

  always_ff @(posedge quiet_clk) begin
    if (rst | issue_valid) begin
      quiet_q <= '0;
    end else begin
      quiet_q <= quiet_q + 1'b1;
    end
  end

  // status
  assign pending = pend_valid_q;
  assign loading = load_busy_q;
  assign pass_open = pass_open_q | end_pending_q;
  assign idle = quiet_full & ~pend_valid_q & ~end_pending_q & ~load_busy_q;

  // checks
  // The pin also disables the checks, because the registered reset is
  // still unknown at the first edge after power-up.
  assert property (@(posedge clk) disable iff (rst || !rst_pin_n) commit_event |-> ~pend_valid_q);
  assert property (@(posedge clk) disable iff (rst || !rst_pin_n) ~(pass_open_q & end_pending_q));

endmodule
