// Vector testbench of the FP32 adder or multiplier, with random clock-enable gaps.
module fp_binary_tb;

  parameter bit MULTIPLY = 1'b0;
  parameter int STAGES = 3;            // adder only, the multiplier has three
  parameter int A_COPIES = 1;          // multiplier only, every copy gets the same operand

  logic        clk = 1'b0;
  logic        en = 1'b0;
  logic [31:0] a = 32'd0;
  logic [31:0] b = 32'd0;
  logic [31:0] y;

  always #5 clk = ~clk;

  if (MULTIPLY) begin : g_multiply
    cfu_fp_mul #(.A_COPIES(A_COPIES)) u_dut (.clk(clk), .en(en), .a({A_COPIES{a}}), .b(b), .y(y));
  end else begin : g_add
    cfu_fp_add #(.STAGES(STAGES)) u_dut (.clk(clk), .en(en), .a(a), .b(b), .y(y));
  end

  // PIPELINE SCOREBOARD

  // Entry 0 is the vector presented at the last enabled edge, the last entry is due at the output.
  localparam int DEPTH = MULTIPLY ? 3 : STAGES;

  logic        in_flight [DEPTH];
  logic [95:0] expected [DEPTH];

  string       path;
  int          handle;
  int          fields;
  int          seed = 1;
  logic        subtract;
  logic [31:0] next_a;
  logic [31:0] next_b;
  logic [31:0] next_y;
  logic        have_vector;
  int          read_count = 0;
  int          checked = 0;
  int          failed = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    void'($value$plusargs("seed=%d", seed));
    // +subtract negates b, as the callers of the adder do for a - b
    subtract = $test$plusargs("subtract");
    void'($urandom(seed));
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    for (int stage = 0; stage < DEPTH; stage++) begin
      in_flight[stage] = 1'b0;
    end

    have_vector = 1'b1;
    while (have_vector || in_flight.or()) begin
      @(negedge clk);

      // outcome of the edge just past
      if (en) begin
        if (in_flight[DEPTH-1]) begin
          checked++;
          if (y !== expected[DEPTH-1][31:0]) begin
            failed++;
            if (failed <= 10) begin
              $display("MISMATCH a %08h b %08h: got %08h, expected %08h",
                       expected[DEPTH-1][95:64], expected[DEPTH-1][63:32], y, expected[DEPTH-1][31:0]);
            end
          end
        end
      end

      // next inputs, with about one cycle in eight held
      if ($urandom_range(7) == 0) begin
        en = 1'b0;
        a = $urandom();
        b = $urandom();
      end else begin
        fields = have_vector ? $fscanf(handle, "%h %h %h\n", next_a, next_b, next_y) : 0;
        have_vector = fields == 3;
        en = 1'b1;
        a = have_vector ? next_a : $urandom();
        b = have_vector ? next_b ^ {subtract, 31'd0} : $urandom();
        for (int stage = DEPTH - 1; stage > 0; stage--) begin
          in_flight[stage] = in_flight[stage-1];
          expected[stage] = expected[stage-1];
        end
        in_flight[0] = have_vector;
        expected[0] = {next_a, next_b, next_y};
        read_count += have_vector ? 1 : 0;
      end
    end

    $fclose(handle);
    $display("%s: %0d vectors from %s", MULTIPLY ? "cfu_fp_mul" : $sformatf("cfu_fp_add, %0d stages", STAGES),
             read_count, path);
    $display("%0d passed, %0d failed", checked - failed, failed);
    if (checked == 0 || failed != 0) begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

endmodule
