// The nonzero FIFO of 4.0 beside a changed copy (nz_fifo_mutant, written by head_proof.sh), both fed
// the same inputs in functional mode. The assertions relate the two copies register by register, where
// a register holds an entry that can still reach an output, and give the invariants of the head
// bookkeeping that the relation needs. The solver proves all of them together by induction.
module head_pair
  import diaspore_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               stall,
  input  logic [NZ_BITS-1:0] nz_data,
  input  logic               nz_valid,
  input  logic               take
);

  localparam int PTR_BITS = FIFO_ADDR_BITS + 1;
  localparam int WORDS = NZ_BITS / 64;

  // both copies
  logic                    gold_ready;
  logic                    mutant_ready;
  logic                    gold_accepted;
  logic                    mutant_accepted;
  logic                    gold_chunk_valid;
  logic                    mutant_chunk_valid;
  logic [NZ_BITS-1:0]      gold_chunk_data;
  logic [NZ_BITS-1:0]      mutant_chunk_data;
  logic [FIFO_ADDR_BITS:0] gold_level;
  logic [FIFO_ADDR_BITS:0] mutant_level;
  logic                    gold_empty;
  logic                    mutant_empty;

  // The pin stays low until the first reset edge, as at power-up, which
  // keeps the RTL's own checks off before it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
  end

  nz_fifo gold (
    .clk         (clk),
    .rst         (rst),
    .rst_pin_n   (reset_seen),
    .scan_en     (1'b0),
    .stall       (stall),
    .nz_data     (nz_data),
    .nz_valid    (nz_valid),
    .nz_ready    (gold_ready),
    .accepted    (gold_accepted),
    .take        (take),
    .chunk_valid (gold_chunk_valid),
    .chunk_data  (gold_chunk_data),
    .level       (gold_level),
    .empty       (gold_empty)
  );

  nz_fifo_mutant mutant (
    .clk         (clk),
    .rst         (rst),
    .rst_pin_n   (reset_seen),
    .scan_en     (1'b0),
    .stall       (stall),
    .nz_data     (nz_data),
    .nz_valid    (nz_valid),
    .nz_ready    (mutant_ready),
    .accepted    (mutant_accepted),
    .take        (take),
    .chunk_valid (mutant_chunk_valid),
    .chunk_data  (mutant_chunk_data),
    .level       (mutant_level),
    .empty       (mutant_empty)
  );

  clock_rules u_rules (
    .clk (clk),
    .rst (rst)
  );

  // The issue stage takes a chunk only when one is held and the pipe is not stalled.
  always_comb begin
    assume (!take || (gold_chunk_valid && !stall));
  end

  // head bookkeeping of 4.0
  // The counts are kept as narrow as the pointers, because the solver
  // handles 32-bit arithmetic far more slowly.
  localparam int SLOT_BITS = $clog2(FIFO_HEAD);
  localparam int COUNT_BITS = PTR_BITS + 1;

  function automatic logic [SLOT_BITS-1:0] slot_after(logic [SLOT_BITS-1:0] slot, logic [COUNT_BITS-1:0] steps);
    logic [SLOT_BITS-1:0] result;
    result = slot;
    for (int step = 0; step < FIFO_HEAD; step++) begin
      if (COUNT_BITS'(step) < steps) result = (result == SLOT_BITS'(FIFO_HEAD - 1)) ? '0 : result + 1'b1;
    end
    return result;
  endfunction

  logic [COUNT_BITS-1:0] head_count;
  logic [COUNT_BITS-1:0] backlog_count;
  logic [COUNT_BITS-1:0] level;
  logic [COUNT_BITS-1:0] live;

  assign head_count = COUNT_BITS'(PTR_BITS'(gold.head_end_q - gold.read_ptr_q));
  assign backlog_count = COUNT_BITS'(PTR_BITS'(gold.write_ptr_q - gold.head_end_q));
  assign level = COUNT_BITS'(gold.level);
  assign live = head_count - COUNT_BITS'(gold.refill_q);

  always_comb begin
    if (reset_seen) begin
      assert (!gold.input_valid_q || level < COUNT_BITS'(FIFO_DEPTH));
      assert (head_count <= COUNT_BITS'(FIFO_HEAD));
      assert (backlog_count <= level);
      assert (head_count + backlog_count == level);
      assert (level + COUNT_BITS'(gold.input_valid_q) <= COUNT_BITS'(FIFO_DEPTH));
      assert (!gold.ready_q || level + COUNT_BITS'(gold.input_valid_q) <= COUNT_BITS'(FIFO_DEPTH - 1));
      assert (backlog_count == '0 || head_count >= COUNT_BITS'(FIFO_HEAD - 1));
      assert (!gold.refill_q || head_count >= COUNT_BITS'(FIFO_HEAD - 1));
      assert (!gold.ram_valid_q || live >= COUNT_BITS'(1));
      assert (gold.read_slot_q < SLOT_BITS'(FIFO_HEAD));
      assert (gold.head_slot_q < SLOT_BITS'(FIFO_HEAD));
      assert (slot_after(gold.read_slot_q, head_count) == gold.head_slot_q);
      assert (!gold.refill_q || slot_after(gold.refill_slot_q, COUNT_BITS'(1)) == gold.head_slot_q);
    end
  end

  // outputs
  always_comb begin
    if (reset_seen) begin
      assert (gold_ready == mutant_ready);
      assert (gold_accepted == mutant_accepted);
      assert (gold_chunk_valid == mutant_chunk_valid);
      assert (!gold_chunk_valid || gold_chunk_data == mutant_chunk_data);
      assert (gold_level == mutant_level);
      assert (gold_empty == mutant_empty);
    end
  end

  // registers of the control
  always_comb begin
    if (reset_seen) begin
      assert (gold.ready_q == mutant.ready_q);
      assert (gold.input_valid_q == mutant.input_valid_q);
      assert (gold.write_ptr_q == mutant.write_ptr_q);
      assert (gold.read_ptr_q == mutant.read_ptr_q);
      assert (gold.read_slot_q == mutant.read_slot_q);
      assert (gold.ram_valid_q == mutant.ram_valid_q);
      assert (gold.capture_valid_q == mutant.capture_valid_q);
      assert (gold.head_end_q == mutant.head_end_q);
      assert (gold.head_slot_q == mutant.head_slot_q);
      assert (gold.refill_q == mutant.refill_q);
      assert (!gold.refill_q || gold.refill_slot_q == mutant.refill_slot_q);
    end
  end

  // entries on their way
  always_comb begin
    if (reset_seen) begin
      assert (!gold.input_valid_q || gold.input_data_q == mutant.input_data_q);
      assert (!gold.capture_valid_q || gold.capture_data_q == mutant.capture_data_q);
      assert (!gold.refill_q || gold.macro_data == mutant.macro_data);
    end
  end

  // Entry i of the head, counted from the read pointer, sits in slot
  // read_slot_q + i once it has landed. A refilled entry lands a cycle
  // after head_end_q moves past it.
  for (genvar index = 0; index < FIFO_HEAD; index++) begin : g_head_entry
    logic [SLOT_BITS-1:0] slot;

    assign slot = slot_after(gold.read_slot_q, COUNT_BITS'(index));

    always_comb begin
      if (reset_seen && COUNT_BITS'(index) < live) begin
        assert (gold.head_data_q[slot] == mutant.head_data_q[slot]);
      end
    end
  end

  // Entries from head_end_q up to the write pointer wait in the macros.
  for (genvar address = 0; address < FIFO_DEPTH; address++) begin : g_macro_entry
    logic [FIFO_ADDR_BITS-1:0] distance;
    logic                      waiting;

    assign distance = FIFO_ADDR_BITS'(address) - gold.head_end_q[FIFO_ADDR_BITS-1:0];
    assign waiting = COUNT_BITS'(distance) < backlog_count;

    for (genvar word = 0; word < WORDS; word++) begin : g_word
      always_comb begin
        if (reset_seen && waiting) begin
          assert (gold.g_word[word].u_ram.u_macro.words_q[address] == mutant.g_word[word].u_ram.u_macro.words_q[address]);
        end
      end
    end
  end

endmodule
