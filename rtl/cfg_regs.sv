// Register block on cfg_clk: AXI4-Lite slave, descriptor staging and commit, interrupt status.
// A write is taken when address and data are both valid and no response is waiting, and a read when its address
// is valid and no read data is waiting. Both answer one cycle later. Core state and counters are read directly
// over the timed 1 ns crossing, and events cross as toggles in both directions.
module cfg_regs
  import diaspore_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // address bits [1:0], data byte 3 and its strobe are not used by any register
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic        irq,

  input  logic        core_rst,
  input  logic        core_pending,
  input  logic        core_loading,
  input  logic        core_pass_open,
  input  logic [7:0]  fifo_level,
  input  logic [31:0] chunks_accepted,
  input  logic [31:0] results_emitted,
  input  logic [31:0] result_stall_cycles,
  input  logic [31:0] load_cycles,
  input  logic        load_done_toggle,
  input  logic        pass_done_toggle,

  output logic        commit_toggle,
  output logic [23:0] pass_chunks,
  output logic [23:0] start_row,
  output logic [8:0]  load_rows
);

  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CTRL = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] IRQ_STATUS = 10'h003;
  localparam logic [9:0] PASS_CHUNKS = 10'h004;
  localparam logic [9:0] START_ROW = 10'h005;
  localparam logic [9:0] LOAD_ROWS = 10'h006;
  localparam logic [9:0] COMMIT = 10'h007;
  localparam logic [9:0] CHUNKS_ACCEPTED = 10'h008;
  localparam logic [9:0] RESULTS_EMITTED = 10'h009;
  localparam logic [9:0] RESULT_STALL_CYCLES = 10'h00A;
  localparam logic [9:0] LOAD_CYCLES = 10'h00B;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  logic        write_ready_q;
  logic        write_fire;
  logic [9:0]  write_index;
  logic        bvalid_q;
  logic [1:0]  bresp_next;
  logic        bresp_clk;
  logic        read_ready_q;
  logic        read_fire;
  logic [9:0]  read_index;
  logic        rvalid_q;
  logic [31:0] rdata_next;
  logic [1:0]  rresp_next;
  logic        rdata_clk;

  logic [1:0]  ctrl_q;
  logic        ctrl_clk;
  logic [1:0]  irq_status_q;
  logic [1:0]  irq_event;
  logic [1:0]  irq_clear;
  logic        irq_q;
  logic [2:0]  chunks_clk;
  logic [2:0]  start_row_clk;
  logic [1:0]  load_rows_clk;
  logic        commit_toggle_q;
  logic        commit_flight_q;
  logic        commit_ok;
  logic        pending;
  logic        load_seen_q;
  logic        pass_seen_q;

  // handshakes
  assign axi_awready = write_ready_q & ~rst;
  assign axi_wready = write_ready_q & ~rst;
  assign axi_bvalid = bvalid_q & ~rst;
  assign axi_arready = read_ready_q & ~rst;
  assign axi_rvalid = rvalid_q & ~rst;

  assign write_fire = axi_awready & axi_awvalid & axi_wvalid;
  assign write_index = axi_awaddr[11:2];
  assign read_fire = axi_arready & axi_arvalid;
  assign read_index = axi_araddr[11:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ready_q <= 1'b0;
      bvalid_q <= 1'b0;
      read_ready_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      write_ready_q <= axi_awvalid & axi_wvalid & ~write_ready_q & ~bvalid_q;
      read_ready_q <= axi_arvalid & ~read_ready_q & ~rvalid_q;
      if (write_fire) begin
        bvalid_q <= 1'b1;
      end else if (axi_bready) begin
        bvalid_q <= 1'b0;
      end
      if (read_fire) begin
        rvalid_q <= 1'b1;
      end else if (axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  // write response
  assign pending = commit_flight_q | core_pending;
  assign commit_ok = ~pending & (load_rows <= 9'd256) & ~core_rst;

  always_comb begin
    if (write_index > LOAD_CYCLES) begin
      bresp_next = DECERR;
    end else if ((write_index == COMMIT) & ~commit_ok) begin
      bresp_next = SLVERR;
    end else begin
      bresp_next = OKAY;
    end
  end

  clock_gate u_gate_bresp (
    .clk         (clk),
    .enable      (write_fire),
    .test_enable (scan_en),
    .gated_clk   (bresp_clk)
  );

  always_ff @(posedge bresp_clk) begin
    axi_bresp <= bresp_next;
  end

  // control register
  clock_gate u_gate_ctrl (
    .clk         (clk),
    .enable      (rst | (write_fire & (write_index == CTRL) & axi_wstrb[0])),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      ctrl_q <= '0;
    end else begin
      ctrl_q <= axi_wdata[1:0];
    end
  end

  // descriptor staging, one gate per written byte
  for (genvar b = 0; b < 3; b++) begin : g_stage_byte
    logic [7:0] chunks_byte_q;
    logic [7:0] start_row_byte_q;

    clock_gate u_gate_chunks (
      .clk         (clk),
      .enable      (rst | (write_fire & (write_index == PASS_CHUNKS) & axi_wstrb[b])),
      .test_enable (scan_en),
      .gated_clk   (chunks_clk[b])
    );

    always_ff @(posedge chunks_clk[b]) begin
      if (rst) begin
        chunks_byte_q <= '0;
      end else begin
        chunks_byte_q <= axi_wdata[8*b +: 8];
      end
    end

    assign pass_chunks[8*b +: 8] = chunks_byte_q;

    clock_gate u_gate_start_row (
      .clk         (clk),
      .enable      (rst | (write_fire & (write_index == START_ROW) & axi_wstrb[b])),
      .test_enable (scan_en),
      .gated_clk   (start_row_clk[b])
    );

    always_ff @(posedge start_row_clk[b]) begin
      if (rst) begin
        start_row_byte_q <= '0;
      end else begin
        start_row_byte_q <= axi_wdata[8*b +: 8];
      end
    end

    assign start_row[8*b +: 8] = start_row_byte_q;
  end

  for (genvar b = 0; b < 2; b++) begin : g_load_byte
    localparam int WIDTH = b == 0 ? 8 : 1;
    logic [WIDTH-1:0] load_rows_byte_q;

    clock_gate u_gate_load_rows (
      .clk         (clk),
      .enable      (rst | (write_fire & (write_index == LOAD_ROWS) & axi_wstrb[b])),
      .test_enable (scan_en),
      .gated_clk   (load_rows_clk[b])
    );

    always_ff @(posedge load_rows_clk[b]) begin
      if (rst) begin
        load_rows_byte_q <= '0;
      end else begin
        load_rows_byte_q <= axi_wdata[8*b +: WIDTH];
      end
    end

    assign load_rows[8*b +: WIDTH] = load_rows_byte_q;
  end

  // commit
  // The core copies the staging registers in the core cycle after the toggle flips, before the next cfg edge can
  // change them, so they need no second copy. The pending slot is the core's own bit, which shows one cfg cycle
  // after the commit; the flight bit covers that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_toggle_q <= 1'b0;
      commit_flight_q <= 1'b0;
    end else begin
      commit_flight_q <= write_fire & (write_index == COMMIT) & commit_ok;
      if (write_fire & (write_index == COMMIT) & commit_ok) begin
        commit_toggle_q <= ~commit_toggle_q;
      end
    end
  end

  assign commit_toggle = commit_toggle_q;

  // core events
  always_ff @(posedge clk) begin
    load_seen_q <= load_done_toggle;
    pass_seen_q <= pass_done_toggle;
  end

  assign irq_event[0] = (load_done_toggle != load_seen_q) & ~rst & ~core_rst;
  assign irq_event[1] = (pass_done_toggle != pass_seen_q) & ~rst & ~core_rst;
  assign irq_clear = {2{write_fire & (write_index == IRQ_STATUS) & axi_wstrb[0]}} & axi_wdata[1:0];

  // interrupt status, a new event wins over the clear
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status_q <= '0;
      irq_q <= 1'b0;
    end else begin
      irq_status_q <= irq_event | (irq_status_q & ~irq_clear);
      irq_q <= |(irq_status_q & ctrl_q);
    end
  end

  assign irq = irq_q;

  // read data
  always_comb begin
    rresp_next = OKAY;
    rdata_next = '0;
    case (read_index)
      ID: rdata_next = {24'h535041, 8'(LANES)};
      CTRL: rdata_next = {30'd0, ctrl_q};
      STATUS: rdata_next = {16'd0, fifo_level, 4'd0, core_rst, core_pass_open, core_loading, pending};
      IRQ_STATUS: rdata_next = {30'd0, irq_status_q};
      PASS_CHUNKS: rdata_next = {8'd0, pass_chunks};
      START_ROW: rdata_next = {8'd0, start_row};
      LOAD_ROWS: rdata_next = {23'd0, load_rows};
      COMMIT: rdata_next = '0;
      CHUNKS_ACCEPTED: rdata_next = chunks_accepted;
      RESULTS_EMITTED: rdata_next = results_emitted;
      RESULT_STALL_CYCLES: rdata_next = result_stall_cycles;
      LOAD_CYCLES: rdata_next = load_cycles;
      default: rresp_next = DECERR;
    endcase
  end

  clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (read_fire),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    axi_rdata <= rdata_next;
    axi_rresp <= rresp_next;
  end

endmodule
