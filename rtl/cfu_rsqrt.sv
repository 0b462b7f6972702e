// Reciprocal square root by a seed table and two Newton steps on one multiplier and one adder.
module cfu_rsqrt (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [31:0] x,
  input  logic [3:0][31:0] x_seed,     // copies of x, one for each quarter of the seed table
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

  logic        busy;
  logic [4:0]  phase;      // cycles since start
  logic [3:0]  select_sum; // multiplier takes the adder result (phases 9 and 21), one copy per byte
  logic [7:0]  select_x;   // multiplier takes x for the second step (phase 12), as for idle
  logic [23:0] idle;       // copies of !busy: a nibble of each operand select, a byte of each hold register

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      idle <= '1;
      phase <= 5'd0;
      select_sum <= '0;
      select_x <= '0;
    end else if (start) begin
      busy <= 1'b1;
      idle <= '0;
      phase <= 5'd1;
      select_sum <= '0;
      select_x <= '0;
    end else if (busy) begin
      busy <= phase != 5'd23;
      idle <= {24{phase == 5'd23}};
      phase <= phase + 5'd1;
      select_sum <= {4{(phase == 5'd8) || (phase == 5'd20)}};
      select_x <= {8{phase == 5'd11}};
    end
  end

  // SEED

  // The table is looked up in quarters by the top two index bits, each quarter from its
  // own copy of x, so that no index bit drives the whole table.
  logic [9:0]  table_quarter [4];
  logic [1:0]  quarter_low;             // quarter select for entry bits 4:0
  logic [1:0]  quarter_high;            // quarter select for entry bits 9:5
  logic [9:0]  table_entry;
  logic [7:0]  seed_exponent;
  logic [31:0] seed;

  for (genvar k = 0; k < 4; k++) begin : g_seed
    cfu_rsqrt_seed u_seed (
      .index ({2'(k), x_seed[k][21:17]}),
      .seed  (table_quarter[k])
    );
  end

  assign quarter_low = {~x_seed[3][23], x_seed[3][22]};
  assign quarter_high = {~x_seed[2][23], x_seed[2][22]};
  assign table_entry = {table_quarter[quarter_high][9:5], table_quarter[quarter_low][4:0]};
  assign seed_exponent = 8'd190 - 8'((9'(x_seed[2][30:23]) + 9'd1) >> 1);
  assign seed = {1'b0, seed_exponent, table_entry[8:0], 14'd0};

  // OPERANDS

  // A start never meets a busy unit, so the operand selects and hold registers take x and
  // the seed in every idle cycle instead of on start. That leaves start with a few loads,
  // and the idle copies share the 128 operand bits.
  logic [31:0] held_x;
  logic [31:0] estimate;
  logic [1:0][31:0] product;          // copies for the operands and for the halving and result
  logic [31:0] sum;
  logic [31:0] multiply_a;
  logic [31:0] multiply_b;
  logic        pipeline_enable;

  assign pipeline_enable = start || busy;

  for (genvar g = 0; g < 4; g++) begin : g_operand_byte
    for (genvar n = 0; n < 2; n++) begin : g_nibble
      assign multiply_a[8*g+4*n+3:8*g+4*n] = idle[2*g+n] ? x[8*g+4*n+3:8*g+4*n] :
                                             select_sum[g] ? sum[8*g+4*n+3:8*g+4*n] : product[0][8*g+4*n+3:8*g+4*n];
      assign multiply_b[8*g+4*n+3:8*g+4*n] = idle[8+2*g+n] ? seed[8*g+4*n+3:8*g+4*n] :
                                             select_x[g] ? held_x[8*g+4*n+3:8*g+4*n] : estimate[8*g+4*n+3:8*g+4*n];
    end

    always_ff @(posedge clk) begin
      if (idle[16+g]) begin
        held_x[8*g+7:8*g] <= x[8*g+7:8*g];
      end
    end

    always_ff @(posedge clk) begin
      if (idle[20+g]) begin
        estimate[8*g+7:8*g] <= seed[8*g+7:8*g];
      end else if (select_x[4+g]) begin
        estimate[8*g+7:8*g] <= product[0][8*g+7:8*g];
      end
    end
  end

  // b/2 is an exact exponent decrement of a value near 1. It follows the multiply rules, so a
  // result below the normal range flushes to zero and infinity or NaN passes unchanged.
  logic [7:0]  product_exponent;
  logic [7:0]  half_exponent;
  logic [22:0] half_fraction;
  logic [31:0] negative_half;

  assign product_exponent = product[1][30:23];
  assign half_exponent = (product_exponent == 8'hFF) ? 8'hFF : (product_exponent >= 8'd2) ? product_exponent - 8'd1 : 8'd0;
  assign half_fraction = (product_exponent >= 8'd2) ? product[1][22:0] : 23'd0;
  assign negative_half = {~product[1][31], half_exponent, half_fraction};

  cfu_fp_mul #(
    .COPIES(2)
  ) u_multiply (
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

  assign r = held_not_positive ? 32'h7FC0_0000 : held_infinity ? 32'd0 : product[1];

  // Starts must be at least 25 cycles apart.
  assert property (@(posedge clk) disable iff (rst) start |-> !busy && !done)
    else $error("cfu_rsqrt: start while the previous operation is in flight");

endmodule
