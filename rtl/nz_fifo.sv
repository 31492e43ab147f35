// Nonzero FIFO with its input register and read capture register.
// An accepted beat sits one cycle in the input register and is written into the three macros in the next cycle.
// The read side is a two-stage pipe (macro read, capture) that moves when the stall is low and the capture
// register is empty or taken by the issue stage. A held read repeats its address so the macro output stays valid,
// and an entry is freed only when its word moves into the capture register.
module nz_fifo
  import diaspore_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    rst_pin_n,
  input  logic                    scan_en,
  input  logic                    stall,

  input  logic [NZ_BITS-1:0]      nz_data,
  input  logic                    nz_valid,
  output logic                    nz_ready,
  output logic                    accepted,

  input  logic                    take,
  output logic                    chunk_valid,
  output logic [NZ_BITS-1:0]      chunk_data,

  output logic [FIFO_ADDR_BITS:0] level,
  output logic                    empty
);

  localparam int PTR_BITS = FIFO_ADDR_BITS + 1;
  localparam int WORDS = NZ_BITS / 64;

  logic                 ready_q;
  logic                 accept;
  logic                 input_valid_q;
  logic [NZ_BITS-1:0]   input_data_q;
  logic                 input_clk;

  logic [PTR_BITS-1:0]  write_ptr_q;
  logic                 write_ptr_clk;

  logic [PTR_BITS-1:0]  read_ptr_q;
  logic [PTR_BITS-1:0]  read_ptr_next;
  logic                 read_ptr_clk;
  logic                 ram_valid_q;
  logic                 ram_valid_next;
  logic                 ram_move;
  logic                 capture_open;
  logic                 capture;
  logic [NZ_BITS-1:0]   ram_data;
  logic                 capture_clk;
  logic                 capture_valid_q;
  logic [NZ_BITS-1:0]   capture_data_q;

  // input register
  assign accept = nz_valid & nz_ready;
  assign nz_ready = ready_q & ~rst;
  assign accepted = input_valid_q;

  clock_gate u_gate_input (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data_q <= nz_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= accept;
    end
  end

  // write pointer
  clock_gate u_gate_write_ptr (
    .clk         (clk),
    .enable      (input_valid_q | rst),
    .test_enable (scan_en),
    .gated_clk   (write_ptr_clk)
  );

  always_ff @(posedge write_ptr_clk) begin
    if (rst) begin
      write_ptr_q <= '0;
    end else begin
      write_ptr_q <= write_ptr_q + 1'b1;
    end
  end

  // read pipe control
  assign capture_open = ~capture_valid_q | take;
  assign capture = ~stall & capture_open & ram_valid_q;
  assign ram_move = ~stall & (capture_open | ~ram_valid_q);
  assign read_ptr_next = capture ? read_ptr_q + 1'b1 : read_ptr_q;
  assign ram_valid_next = ram_move ? (read_ptr_next != write_ptr_q) : ram_valid_q;

  clock_gate u_gate_read_ptr (
    .clk         (clk),
    .enable      (capture | rst),
    .test_enable (scan_en),
    .gated_clk   (read_ptr_clk)
  );

  always_ff @(posedge read_ptr_clk) begin
    if (rst) begin
      read_ptr_q <= '0;
    end else begin
      read_ptr_q <= read_ptr_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_valid_q <= 1'b0;
    end else begin
      ram_valid_q <= ram_valid_next;
    end
  end

  // macros
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    fifo_ram u_ram (
      .clk          (clk),
      .write_enable (input_valid_q),
      .write_addr   (write_ptr_q[FIFO_ADDR_BITS-1:0]),
      .write_data   (input_data_q[64*w +: 64]),
      .read_enable  (ram_valid_next),
      .read_addr    (read_ptr_next[FIFO_ADDR_BITS-1:0]),
      .read_data    (ram_data[64*w +: 64])
    );
  end

  // capture register
  clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data_q <= ram_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid_q <= 1'b0;
    end else if (~stall & capture_open) begin
      capture_valid_q <= ram_valid_q;
    end
  end

  assign chunk_valid = capture_valid_q;
  assign chunk_data = capture_data_q;

  // occupancy and ready
  assign level = write_ptr_q - read_ptr_q;
  assign empty = (level == '0) & ~input_valid_q & ~capture_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ({1'b0, level} + input_valid_q) <= (PTR_BITS + 1)'(FIFO_DEPTH - 2);
    end
  end

  // checks
  // The pin also disables the checks, because the registered reset is
  // still unknown at the first edge after power-up.
  assert property (@(posedge clk) disable iff (rst || !rst_pin_n) input_valid_q |-> level < (FIFO_ADDR_BITS + 1)'(FIFO_DEPTH));
  assert property (@(posedge clk) disable iff (rst || !rst_pin_n) take |-> capture_valid_q & ~stall);

endmodule
