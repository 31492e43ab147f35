// Unit testbench of datapath: drives the chunks of datapath_vectors.py at the x data register with a
// random stall and compares every result beat, its count and the pass-done pulses.
module tb_datapath;
  import diaspore_pkg::*;

  localparam int MAX_ITEMS = 1 << 16;

  logic                         clk = 1'b0;
  logic                         rst;
  logic [DP_STALL_COPIES-1:0]   stall;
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
  int stall_percent;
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

  // driving: the x data register holds while stalled, as in xtile
  int  position;
  logic stall_next;

  initial begin
    string chunks_path;
    string expect_path;
    if (!$value$plusargs("chunks=%s", chunks_path)) $fatal(1, "no +chunks=FILE");
    if (!$value$plusargs("expect=%s", expect_path)) $fatal(1, "no +expect=FILE");
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 20;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    read_files(chunks_path, expect_path);
    received = 0;
    passed = 0;
    failed = 0;
    pass_done_seen = 0;
    position = 0;
    rst = 1'b1;
    stall = '0;
    xd_valid = 1'b0;
    xd_value = '0;
    xd_x = '0;
    xd_ctrl = '0;
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;

    while (position < item_count) begin
      xd_valid = item_valid[position];
      xd_ctrl = item_ctrl[position];
      xd_value = item_value[position];
      xd_x = item_x[position];
      @(posedge clk);
      if (!stall[0]) position++;
      stall_next = ($urandom_range(99) < stall_percent) | split_hold_next;
      #1;
      stall = {DP_STALL_COPIES{stall_next}};
    end
    xd_valid = 1'b0;
    repeat (200) begin
      @(posedge clk);
      stall_next = ($urandom_range(99) < stall_percent) | split_hold_next;
      #1;
      stall = {DP_STALL_COPIES{stall_next}};
    end

    if (received != beat_count) begin
      failed++;
      $display("FAIL %0d beats received, %0d expected", received, beat_count);
    end
    if (pass_done_seen != pass_end_count) begin
      failed++;
      $display("FAIL %0d pass_done pulses, %0d pass-end chunks", pass_done_seen, pass_end_count);
    end
    $display("datapath: %0d items, %0d beats, %0d pass ends, stall %0d%%", item_count, beat_count, pass_end_count, stall_percent);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != beat_count) $fatal(1, "datapath check failed");
    $finish;
  end

endmodule
