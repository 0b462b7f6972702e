// FP32 multiplier in three pipeline stages, with subnormals flushed to zero.
module cfu_fp_mul #(
  parameter int A_COPIES = 1,              // copies of a, each feeding its share of the groups
  parameter int COPIES = 1                 // copies of the result register
) (
  input  logic                      clk,
  input  logic                      en,
  input  logic [A_COPIES-1:0][31:0] a,
  input  logic [31:0]               b,
  output logic [COPIES-1:0][31:0]   y
);

  localparam int GROUPS = 8;               // partial products of 24 x 3 bits
  localparam int GROUP_BITS = 24 / GROUPS;

  // STAGE 1: CLASSIFY, PARTIAL PRODUCTS, EXPONENT

  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic        zero_a;
  logic        zero_b;
  logic        high_a;
  logic        high_b;
  logic [A_COPIES-1:0][23:0] significand_a;
  logic [23:0] significand_b;

  assign exponent_a = a[0][30:23];
  assign exponent_b = b[30:23];
  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign high_a = exponent_a == 8'hFF;
  assign high_b = exponent_b == 8'hFF;
  assign significand_b = {1'b1, b[22:0]};

  for (genvar copy = 0; copy < A_COPIES; copy++) begin : g_copy
    assign significand_a[copy] = {1'b1, a[copy][22:0]};
  end

  // special operands
  logic nan_a;
  logic nan_b;
  logic special;
  logic special_nan;
  logic zero_result;

  assign nan_a = high_a && (a[0][22:0] != 23'd0);
  assign nan_b = high_b && (b[22:0] != 23'd0);
  assign special = high_a || high_b;
  assign special_nan = nan_a || nan_b || (high_a && zero_b) || (high_b && zero_a);
  assign zero_result = zero_a || zero_b;

  logic [GROUP_BITS + 23:0] partial [GROUPS];

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      partial[group] = significand_a[group * A_COPIES / GROUPS] * significand_b[group * GROUP_BITS +: GROUP_BITS];
    end
  end

  logic                     stage1_sign;
  logic [9:0]               stage1_exponent;
  logic [GROUP_BITS + 23:0] stage1_partial [GROUPS];
  logic                     stage1_special;
  logic                     stage1_special_nan;
  logic                     stage1_zero;

  always_ff @(posedge clk) begin
    if (en) begin
      stage1_sign <= a[0][31] ^ b[31];
      stage1_exponent <= 10'(exponent_a) + 10'(exponent_b) - 10'd127;
      stage1_partial <= partial;
      stage1_special <= special;
      stage1_special_nan <= special_nan;
      stage1_zero <= zero_result;
    end
  end

  // STAGE 2: SUM OF PARTIAL PRODUCTS, NORMALIZE

  logic [47:0] product;
  logic [9:0]  exponent_next;
  logic [23:0] significand;
  logic        guard;
  logic        sticky;

  always_comb begin
    product = 48'd0;
    for (int group = 0; group < GROUPS; group++) begin
      product = product + (48'(stage1_partial[group]) << (group * GROUP_BITS));
    end
  end

  assign exponent_next = stage1_exponent + 10'd1;
  assign significand = product[47] ? product[47:24] : product[46:23];
  assign guard = product[47] ? product[23] : product[22];
  assign sticky = product[47] ? (product[22:0] != 23'd0) : (product[21:0] != 22'd0);

  logic        stage2_sign;
  logic [9:0]  stage2_exponent;
  logic [23:0] stage2_significand;
  logic        stage2_guard;
  logic        stage2_sticky;
  logic        stage2_special;
  logic        stage2_special_nan;
  logic        stage2_zero;

  always_ff @(posedge clk) begin
    if (en) begin
      stage2_sign <= stage1_sign;
      stage2_exponent <= product[47] ? exponent_next : stage1_exponent;
      stage2_significand <= significand;
      stage2_guard <= guard;
      stage2_sticky <= sticky;
      stage2_special <= stage1_special;
      stage2_special_nan <= stage1_special_nan;
      stage2_zero <= stage1_zero;
    end
  end

  // STAGE 3: ROUND, PACK

  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  exponent_result;
  logic [31:0] result;

  assign round_up = stage2_guard && (stage2_sticky || stage2_significand[0]);
  assign rounded = {1'b0, stage2_significand} + 25'(round_up);
  assign exponent_result = stage2_exponent + 10'(rounded[24]);

  always_comb begin
    if (stage2_special && stage2_special_nan) begin
      result = 32'h7FC0_0000;
    end else if (stage2_special) begin
      result = {stage2_sign, 8'hFF, 23'd0};
    end else if (stage2_zero) begin
      result = {stage2_sign, 31'd0};
    end else if (exponent_result[9] || (exponent_result == 10'd0)) begin
      result = {stage2_sign, 31'd0};
    end else if (exponent_result >= 10'd255) begin
      result = {stage2_sign, 8'hFF, 23'd0};
    end else begin
      result = {stage2_sign, exponent_result[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      y <= {COPIES{result}};
    end
  end

endmodule
