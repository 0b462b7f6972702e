// Vector testbench of the reciprocal square root, starts 25 to 28 cycles apart.
module rsqrt_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        start = 1'b0;
  logic [31:0] x = 32'd0;
  logic        done;
  logic [31:0] r;
  logic        error;

  always #5 clk = ~clk;

  cfu_rsqrt u_dut (
    .clk   (clk),
    .rst   (rst),
    .start (start),
    .x     (x),
    .x_seed({4{x}}),
    .done  (done),
    .r     (r),
    .error (error)
  );

  string       path;
  int          handle;
  int          seed = 1;
  logic [31:0] vector_x;
  logic [31:0] vector_r;
  logic [31:0] vector_error;
  int          checked = 0;
  int          failed = 0;
  int          gap;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    while ($fscanf(handle, "%h %h %h\n", vector_x, vector_r, vector_error) == 3) begin
      start = 1'b1;
      x = vector_x;
      @(negedge clk);
      start = 1'b0;
      x = $urandom();

      // done must rise exactly 24 edges after the start edge
      for (int cycle = 1; cycle < 24; cycle++) begin
        if (done) begin
          $fatal(1, "done %0d cycles after start for x %08h", cycle, vector_x);
        end
        @(negedge clk);
      end
      checked++;
      if (!done || (r !== vector_r) || (error !== vector_error[0])) begin
        failed++;
        if (failed <= 10) begin
          $display("MISMATCH x %08h: done %b r %08h error %b, expected r %08h error %0d", vector_x, done, r, error, vector_r, vector_error);
        end
      end

      gap = $urandom_range(3);
      for (int cycle = 0; cycle <= gap; cycle++) begin
        @(negedge clk);
        if (done || error) begin
          $fatal(1, "done or error held after the result for x %08h", vector_x);
        end
      end
    end

    $fclose(handle);
    $display("cfu_rsqrt: %0d vectors from %s", checked, path);
    $display("%0d passed, %0d failed", checked - failed, failed);
    if (checked == 0 || failed != 0) begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
