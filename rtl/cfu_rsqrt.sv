// Reciprocal square root by a seed table and two Newton steps on one multiplier and one adder.
module cfu_rsqrt (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [31:0] x,
  output logic        done,
  output logic [31:0] r,
  output logic        error
);

  // SEQUENCE

  // Operations by cycle after start, each three cycles long:
  //   0: a = x * y      3: b = a * y      6: c = 1.5 - b/2      9: y = c * y
  //  12: a = x * y     15: b = a * y     18: c = 1.5 - b/2     21: y = c * y
  // The operand selects are registered one cycle ahead, so that no phase decode
  // sits in front of the multiplier's first stage.

  logic       busy;
  logic [4:0] phase;       // cycles since start
  logic       select_sum;  // multiplier takes the adder result (phases 9 and 21)
  logic       select_x;    // multiplier takes x for the second step (phase 12)

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      phase <= 5'd0;
      select_sum <= 1'b0;
      select_x <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      phase <= 5'd1;
      select_sum <= 1'b0;
      select_x <= 1'b0;
    end else if (busy) begin
      busy <= phase != 5'd23;
      phase <= phase + 5'd1;
      select_sum <= (phase == 5'd8) || (phase == 5'd20);
      select_x <= phase == 5'd11;
    end
  end

  // SEED

  logic [9:0]  table_entry;
  logic [7:0]  seed_exponent;
  logic [31:0] seed;

  cfu_rsqrt_seed u_seed (
    .index ({~x[23], x[22:17]}),
    .seed  (table_entry)
  );

  assign seed_exponent = 8'd190 - 8'((9'(x[30:23]) + 9'd1) >> 1);
  assign seed = {1'b0, seed_exponent, table_entry[8:0], 14'd0};

  // OPERANDS

  logic [31:0] held_x;
  logic [31:0] estimate;
  logic [31:0] product;
  logic [31:0] sum;
  logic [31:0] multiply_a;
  logic [31:0] multiply_b;
  logic        pipeline_enable;

  assign multiply_a = start ? x : select_sum ? sum : product;
  assign multiply_b = start ? seed : select_x ? held_x : estimate;
  assign pipeline_enable = start || busy;

  always_ff @(posedge clk) begin
    if (start) begin
      held_x <= x;
      estimate <= seed;
    end else if (select_x) begin
      estimate <= product;
    end
  end

  // b/2 is an exact exponent decrement of a value near 1. It follows the multiply rules, so a
  // result below the normal range flushes to zero and infinity or NaN passes unchanged.
  logic [7:0]  product_exponent;
  logic [7:0]  half_exponent;
  logic [22:0] half_fraction;
  logic [31:0] negative_half;

  assign product_exponent = product[30:23];
  assign half_exponent = (product_exponent == 8'hFF) ? 8'hFF : (product_exponent >= 8'd2) ? product_exponent - 8'd1 : 8'd0;
  assign half_fraction = (product_exponent >= 8'd2) ? product[22:0] : 23'd0;
  assign negative_half = {~product[31], half_exponent, half_fraction};

  cfu_fp_mul u_multiply (
    .clk (clk),
    .en  (pipeline_enable),
    .a   (multiply_a),
    .b   (multiply_b),
    .y   (product)
  );

  cfu_fp_add u_add (
    .clk (clk),
    .en  (pipeline_enable),
    .a   (32'h3FC0_0000),
    .b   (negative_half),
    .y   (sum)
  );

  // SPECIAL CASES

  logic not_positive;
  logic positive_infinity;
  logic held_not_positive;
  logic held_infinity;

  assign not_positive = x[31] || (x[30:23] == 8'd0) || ((x[30:23] == 8'hFF) && (x[22:0] != 23'd0));
  assign positive_infinity = (x == 32'h7F80_0000);

  always_ff @(posedge clk) begin
    if (start) begin
      held_not_positive <= not_positive;
      held_infinity <= positive_infinity;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      error <= 1'b0;
    end else begin
      done <= busy && (phase == 5'd23);
      error <= busy && (phase == 5'd23) && held_not_positive;
    end
  end

  assign r = held_not_positive ? 32'h7FC0_0000 : held_infinity ? 32'd0 : product;

  // Starts must be at least 25 cycles apart.
  assert property (@(posedge clk) disable iff (rst) start |-> !busy && !done)
    else $error("cfu_rsqrt: start while the previous operation is in flight");

endmodule
