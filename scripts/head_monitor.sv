// Register head of the nonzero FIFO (release 4.0): cases reached and slot checks, for scripts/head_cases.py
module head_monitor;

  import diaspore_pkg::*;

  localparam int R = FIFO_HEAD;
  localparam int PTR_BITS = FIFO_ADDR_BITS + 1;
  localparam int SHADOW = 1 << PTR_BITS;
  localparam int CASES = 6;
  localparam int MAX_ERRORS = 10;

  // case numbers, in the order of the report
  localparam int STALL_SHORT = 0;
  localparam int STALL_FULL = 1;
  localparam int TOKEN_FULL = 2;
  localparam int BACKLOG_DRAINED = 3;
  localparam int LOAD_WITH_ACCEPT = 4;
  localparam int LOAD_WITH_WAITING = 5;

  string case_names [CASES] = '{"stall_r_minus_1", "stall_r", "token_at_r", "backlog_drained", "load_with_accept",
                                "load_with_waiting"};

  int handle;
  string path;
  longint unsigned cycles;
  int case_count [CASES];
  int case_first [CASES];
  int errors;

  // entries by number since the last reset
  longint written;
  longint read;
  longint head_end;
  longint refill_entry;
  longint held [R];
  logic [NZ_BITS-1:0] shadow [SHADOW];
  int slot_loads;
  int captures;

  int stall_run;
  bit stall_valid;
  bit backlog_open;
  int backlog_peak;
  int episode_peak;
  int loads;
  bit load_accept_seen;
  bit load_waiting_seen;

  initial begin
    handle = 0;
    if ($value$plusargs("head_cases=%s", path)) begin
      handle = $fopen(path, "w");
      if (handle == 0) $fatal(1, "head_monitor: cannot open %s", path);
    end
    foreach (case_count[c]) begin
      case_count[c] = 0;
      case_first[c] = -1;
    end
    errors = 0;
    cycles = 0;
    slot_loads = 0;
    captures = 0;
    loads = 0;
    episode_peak = 0;
    clear();
  end

  function automatic void clear();
    written = 0;
    read = 0;
    head_end = 0;
    refill_entry = -1;
    foreach (held[s]) held[s] = -1;
    stall_run = 0;
    stall_valid = 1'b1;
    backlog_open = 1'b0;
    backlog_peak = 0;
    load_accept_seen = 1'b0;
    load_waiting_seen = 1'b0;
  endfunction

  function automatic void reach(int which);
    if (case_count[which] == 0) case_first[which] = diaspore_spmm_tb.core_cycle;
    case_count[which]++;
  endfunction

  function automatic void flag(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $error("head_monitor: bench cycle %0d: %s", diaspore_spmm_tb.core_cycle, message);
  endfunction

  // Slot s takes entry. A slot may be reloaded only once its entry has left for the capture register,
  // at an earlier edge or at this one.
  function automatic void load_slot(int s, longint entry, logic [NZ_BITS-1:0] word, bit capture_now,
                                    int capture_slot, string source);
    slot_loads++;
    if (s >= R) begin
      flag($sformatf("slot %0d loaded from the %s, but the head has %0d slots", s, source, R));
      return;
    end
    if (entry < 0) begin
      flag($sformatf("slot %0d loaded from the %s with no entry on its way", s, source));
      return;
    end
    if (held[s] >= 0 && !(held[s] < read || (capture_now && capture_slot == s && held[s] == read)))
      flag($sformatf("slot %0d reloaded from the %s with entry %0d, but its entry %0d is not yet captured",
                     s, source, entry, held[s]));
    if (word !== shadow[entry % SHADOW])
      flag($sformatf("slot %0d loaded from the %s with %h, entry %0d was written as %h", s, source, word, entry,
                     shadow[entry % SHADOW]));
    held[s] = entry;
  endfunction

  // Values are read in the active region of the edge, before any flop of the edge updates.
  always @(posedge diaspore_spmm_tb.dut.core_clk) begin : sample
    bit capture_now;
    int capture_slot;
    int level;
    bit fill_accept;
    bit nz_accept;
    bit loaded [R];

    if (diaspore_spmm_tb.dut.u_nz_fifo.rst !== 1'b0 || diaspore_spmm_tb.dut.core_rst_n !== 1'b1) begin
      clear();
    end else begin
      cycles++;
      capture_now = diaspore_spmm_tb.dut.u_nz_fifo.capture === 1'b1;
      capture_slot = int'(diaspore_spmm_tb.dut.u_nz_fifo.read_slot_q);
      level = int'(diaspore_spmm_tb.dut.u_nz_fifo.level);
      fill_accept = diaspore_spmm_tb.dut.fill_valid === 1'b1 && diaspore_spmm_tb.dut.fill_ready === 1'b1;
      nz_accept = diaspore_spmm_tb.dut.nz_valid === 1'b1 && diaspore_spmm_tb.dut.nz_ready === 1'b1;

      // the entry in the input register is known from this edge, wherever it goes
      if (diaspore_spmm_tb.dut.u_nz_fifo.input_valid_q === 1'b1)
        shadow[written % SHADOW] = diaspore_spmm_tb.dut.u_nz_fifo.input_data_q;

      // capture: the slot read must hold the next entry, as written
      if (capture_now) begin
        captures++;
        if (capture_slot >= R)
          flag($sformatf("capture of entry %0d from slot %0d, but the head has %0d slots", read, capture_slot, R));
        else if (held[capture_slot] != read)
          flag($sformatf("capture of entry %0d from slot %0d, which holds entry %0d", read, capture_slot,
                         held[capture_slot]));
        else if (diaspore_spmm_tb.dut.u_nz_fifo.head_data_q[capture_slot] !== shadow[read % SHADOW])
          flag($sformatf("capture of entry %0d from slot %0d gives %h, written as %h", read, capture_slot,
                         diaspore_spmm_tb.dut.u_nz_fifo.head_data_q[capture_slot], shadow[read % SHADOW]));
      end

      // slot loads at this edge, from the input register and from the refill read a cycle ago
      foreach (loaded[s]) loaded[s] = 1'b0;
      if (diaspore_spmm_tb.dut.u_nz_fifo.refill_q === 1'b1) begin
        load_slot(int'(diaspore_spmm_tb.dut.u_nz_fifo.refill_slot_q), refill_entry,
                  diaspore_spmm_tb.dut.u_nz_fifo.macro_data, capture_now, capture_slot, "macros");
        loaded[int'(diaspore_spmm_tb.dut.u_nz_fifo.refill_slot_q)] = 1'b1;
      end
      if (diaspore_spmm_tb.dut.u_nz_fifo.to_head === 1'b1) begin
        if (loaded[int'(diaspore_spmm_tb.dut.u_nz_fifo.head_slot_q)])
          flag($sformatf("slot %0d loaded from the input register and the macros at one edge",
                         diaspore_spmm_tb.dut.u_nz_fifo.head_slot_q));
        load_slot(int'(diaspore_spmm_tb.dut.u_nz_fifo.head_slot_q), written,
                  diaspore_spmm_tb.dut.u_nz_fifo.input_data_q, capture_now, capture_slot, "input register");
      end

      // entry numbers move after the checks of this edge
      refill_entry = -1;
      if (diaspore_spmm_tb.dut.u_nz_fifo.refill === 1'b1) refill_entry = head_end;
      if (diaspore_spmm_tb.dut.u_nz_fifo.to_head === 1'b1 || diaspore_spmm_tb.dut.u_nz_fifo.refill === 1'b1)
        head_end++;
      if (diaspore_spmm_tb.dut.u_nz_fifo.input_valid_q === 1'b1) written++;
      if (capture_now) read++;

      // stalls of R-1 and R cycles with nz_valid high throughout
      if (diaspore_spmm_tb.dut.u_nz_fifo.stall === 1'b1) begin
        stall_run++;
        stall_valid &= diaspore_spmm_tb.dut.nz_valid === 1'b1;
      end else begin
        if (stall_valid && stall_run == R - 1) reach(STALL_SHORT);
        if (stall_valid && stall_run == R) reach(STALL_FULL);
        stall_run = 0;
        stall_valid = 1'b1;
      end

      // a pass-end token while the FIFO holds exactly R entries
      if (diaspore_spmm_tb.dut.u_issue.token === 1'b1 && level == R) reach(TOKEN_FULL);

      // words went to the macros, and all came back
      if (diaspore_spmm_tb.dut.u_nz_fifo.backlog === 1'b1) begin
        backlog_open = 1'b1;
        if (level > backlog_peak) backlog_peak = level;
      end else if (backlog_open) begin
        reach(BACKLOG_DRAINED);
        if (backlog_peak > episode_peak) episode_peak = backlog_peak;
        backlog_open = 1'b0;
        backlog_peak = 0;
      end

      // fill beats of a load while the next pass's chunks come in or wait, once per load
      if (diaspore_spmm_tb.dut.u_xtile.load_start === 1'b1) begin
        loads++;
        load_accept_seen = 1'b0;
        load_waiting_seen = 1'b0;
      end
      if (fill_accept && nz_accept && !load_accept_seen) begin
        reach(LOAD_WITH_ACCEPT);
        load_accept_seen = 1'b1;
      end
      if (fill_accept && level > 0 && !load_waiting_seen) begin
        reach(LOAD_WITH_WAITING);
        load_waiting_seen = 1'b1;
      end
    end
  end

  final begin
    if (handle != 0) begin
      $fwrite(handle, "head R %0d cycles %0d slot_loads %0d captures %0d loads %0d peak_level %0d errors %0d\n", R,
              cycles, slot_loads, captures, loads, episode_peak, errors);
      foreach (case_count[c])
        $fwrite(handle, "case %s count %0d first %0d\n", case_names[c], case_count[c], case_first[c]);
      $fwrite(handle, "end\n");
      $fclose(handle);
    end
  end

endmodule

bind diaspore_spmm_tb head_monitor u_head_monitor ();
