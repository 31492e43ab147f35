// Unit testbench of fp_mul and fp_add against the vectors of fp_vectors.py.
module tb_fp_units;

  localparam int MAX_VECTORS = 1 << 20;
  localparam int LATENCY = 4;

  logic        clk = 1'b0;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] product;
  logic [31:0] sum;
  logic [31:0] vectors [4 * MAX_VECTORS];
  string       path;
  string       line;
  int          file;
  int          fields;
  int          count;
  int          passed;
  int          failed;

  fp_mul u_mul (.clk(clk), .a(a), .b(b), .y(product));
  fp_add u_add (.clk(clk), .a(a), .b(b), .y(sum));

  always #5 clk = ~clk;

  task automatic check(input string name, input int index, input logic [31:0] got, input logic [31:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %s %08x %08x: got %08x, expected %08x", name, vectors[4 * index], vectors[4 * index + 1], got, want);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    count = 0;
    while (!$feof(file) && count < MAX_VECTORS) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() > 0 && line.substr(0, 1) != "//") begin
        fields = $sscanf(line, "%h %h %h %h", vectors[4 * count], vectors[4 * count + 1], vectors[4 * count + 2], vectors[4 * count + 3]);
        if (fields == 4) begin
          count++;
        end
      end
    end
    $fclose(file);
    if (count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
    passed = 0;
    failed = 0;

    for (int step = 0; step < count + LATENCY; step++) begin
      if (step < count) begin
        a = vectors[4 * step];
        b = vectors[4 * step + 1];
      end
      @(posedge clk);
      #1;
      if (step >= LATENCY - 1 && step - (LATENCY - 1) < count) begin
        check("mul", step - (LATENCY - 1), product, vectors[4 * (step - (LATENCY - 1)) + 2]);
        check("add", step - (LATENCY - 1), sum, vectors[4 * (step - (LATENCY - 1)) + 3]);
      end
    end

    $display("fp units: %0d vectors", count);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != 2 * count) begin
      $fatal(1, "fp unit check failed");
    end
    $finish;
  end

endmodule
