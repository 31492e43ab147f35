// Unit testbench of datapath against the beats of datapath_vectors.py, with random res_ready and stalls
module tb_datapath;
  import diaspore_pkg::*;

  localparam int MAX_ITEMS = 1 << 16;

  logic                         clk = 1'b0;
  logic                         rst;
  logic [DP_STALL_COPIES-1:0]   stall;
  logic                         res_ready;
  logic                         res_ready_q;
  logic                         xd_valid;
  logic [SLOTS-1:0][31:0]       xd_value;
  logic [SLOTS-1:0][X_BITS-1:0] xd_x;
  chunk_ctrl_t                  xd_ctrl;
  logic [RES_BITS-1:0]          res_data;
  logic                         res_valid;
  logic                         split_hold_next;
  logic                         pass_done;
  logic [2:0]                   results_count;

  datapath u_dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .stall           (stall),
    .res_ready_q     (res_ready_q),
    .xd_valid        (xd_valid),
    .xd_value        (xd_value),
    .xd_x            (xd_x),
    .xd_ctrl         (xd_ctrl),
    .res_data        (res_data),
    .res_valid       (res_valid),
    .split_hold_next (split_hold_next),
    .pass_done       (pass_done),
    .results_count   (results_count)
  );

  always #5 clk = ~clk;

  // stimulus and expected beats
  logic                         item_valid [MAX_ITEMS];
  logic [53:0]                  item_ctrl [MAX_ITEMS];
  logic [SLOTS-1:0][31:0]       item_value [MAX_ITEMS];
  logic [SLOTS-1:0][X_BITS-1:0] item_x [MAX_ITEMS];
  logic [RES_BITS-1:0]          expect_beat [MAX_ITEMS];
  int                           item_count;
  int                           beat_count;
  int                           pass_end_count;

  task automatic read_files(input string chunks_path, input string expect_path);
    int    file;
    int    fields;
    string line;
    logic [3:0]        valid_word;
    logic [53:0]       ctrl_word;
    logic [31:0]       value_word [SLOTS];
    logic [X_BITS-1:0] x_word [SLOTS];

    file = $fopen(chunks_path, "r");
    if (file == 0) $fatal(1, "cannot open %s", chunks_path);
    item_count = 0;
    pass_end_count = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() > 2 && line.substr(0, 1) != "//") begin
        fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h", valid_word, ctrl_word, value_word[0],
                         value_word[1], value_word[2], value_word[3], x_word[0], x_word[1], x_word[2],
                         x_word[3]);
        if (fields != 10) $fatal(1, "bad chunk line: %s", line);
        item_ctrl[item_count] = ctrl_word;
        for (int slot = 0; slot < SLOTS; slot++) begin
          item_value[item_count][slot] = value_word[slot];
          item_x[item_count][slot] = x_word[slot];
        end
        item_valid[item_count] = valid_word[0];
        if (valid_word[0] && item_ctrl[item_count][53]) pass_end_count++;
        item_count++;
      end
    end
    $fclose(file);

    file = $fopen(expect_path, "r");
    if (file == 0) $fatal(1, "cannot open %s", expect_path);
    beat_count = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() > 2 && line.substr(0, 1) != "//") begin
        fields = $sscanf(line, "%h", expect_beat[beat_count]);
        if (fields != 1) $fatal(1, "bad beat line: %s", line);
        beat_count++;
      end
    end
    $fclose(file);
    if (item_count == 0 || beat_count == 0) $fatal(1, "empty vector files");
  endtask

  // checking
  int received;
  int passed;
  int failed;
  int pass_done_seen;
  int seed;

  function automatic int valid_slots(input logic [RES_BITS-1:0] beat);
    int count = 0;
    for (int slot = 0; slot < 4; slot++) count += int'(beat[60 * slot + 58]);
    return count;
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      if (res_valid) begin
        if (received < beat_count && res_data === expect_beat[received] && int'(results_count) == valid_slots(res_data)) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("FAIL beat %0d: got %060x count %0d", received, res_data, results_count);
            $display("            expected %060x", expect_beat[received]);
          end
        end
        received++;
      end else if (results_count != 3'd0) begin
        failed++;
        $display("FAIL results_count %0d without a beat", results_count);
      end
      if (pass_done) pass_done_seen++;
    end else if (res_valid || pass_done) begin
      failed++;
      $display("FAIL output active in reset");
    end
  end

  // port rule
  // A beat may only leave in a cycle after one with res_ready high.
  int   rule_failures;
  int   held_beats;
  int   repeated_holds;
  logic hold_seen;

  always @(posedge clk) begin
    hold_seen <= !rst && split_hold_next;
    if (!rst) begin
      if (res_valid && !res_ready_q) begin
        rule_failures++;
        failed++;
      end
      if (res_valid && stall[DP_STALL_COPIES-1]) held_beats++;
      if (split_hold_next && hold_seen) repeated_holds++;
    end
  end

  assert property (@(posedge clk) disable iff (rst) res_valid |-> $past(res_ready))
    else $error("res_valid without res_ready in the cycle before");

  assert property (@(posedge clk) disable iff (rst) (LANES == 1) |-> !split_hold_next)
    else $error("split_hold_next at one lane");

  // stall and res_ready, registered as in the stall unit and at the port
  int  other_percent;
  int  ready_low_percent;
  logic other_stall;

  always @(posedge clk) begin
    other_stall = $urandom_range(99) < other_percent;
    res_ready_q <= res_ready;
    res_ready <= $urandom_range(99) >= ready_low_percent;
    stall <= rst ? '0 : {DP_STALL_COPIES{~res_ready | split_hold_next | other_stall}};
  end

  // x data register, held while stalled as in xtile
  int position;

  always @(posedge clk) begin
    if (rst) begin
      position <= 0;
    end else if (!stall[0] && position < item_count) begin
      position <= position + 1;
    end
  end

  always_comb begin
    if (!rst && position < item_count) begin
      xd_valid = item_valid[position];
      xd_ctrl = item_ctrl[position];
      xd_value = item_value[position];
      xd_x = item_x[position];
    end else begin
      xd_valid = 1'b0;
      xd_ctrl = '0;
      xd_value = '0;
      xd_x = '0;
    end
  end

  initial begin
    string chunks_path;
    string expect_path;
    int    cycles;
    if (!$value$plusargs("chunks=%s", chunks_path)) $fatal(1, "no +chunks=FILE");
    if (!$value$plusargs("expect=%s", expect_path)) $fatal(1, "no +expect=FILE");
    if (!$value$plusargs("stall=%d", other_percent)) other_percent = 20;
    if (!$value$plusargs("ready_low=%d", ready_low_percent)) ready_low_percent = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    read_files(chunks_path, expect_path);
    received = 0;
    passed = 0;
    failed = 0;
    rule_failures = 0;
    held_beats = 0;
    repeated_holds = 0;
    pass_done_seen = 0;
    rst = 1'b1;
    res_ready = 1'b1;
    res_ready_q = 1'b1;
    stall = '0;
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;

    cycles = 0;
    while ((position < item_count || received < beat_count) && cycles < 50 * item_count + 1000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (100) @(posedge clk);

    if (received != beat_count) begin
      failed++;
      $display("FAIL %0d beats received, %0d expected", received, beat_count);
    end
    if (pass_done_seen != pass_end_count) begin
      failed++;
      $display("FAIL %0d pass_done pulses, %0d pass-end chunks", pass_done_seen, pass_end_count);
    end
    if (rule_failures != 0) $display("FAIL %0d beats without res_ready in the cycle before", rule_failures);
    $display("datapath: %0d items, %0d beats, %0d pass ends, %0d cycles, other stall %0d%%, res_ready low %0d%%",
             item_count, beat_count, pass_end_count, cycles, other_percent, ready_low_percent);
    $display("split: %0d first beats sent in a held cycle, %0d holds repeated for res_ready", held_beats, repeated_holds);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != beat_count) $fatal(1, "datapath check failed");
    $finish;
  end

endmodule
