// FP32 adder in three or four pipeline stages, with subnormals flushed to zero.
module cfu_fp_add #(
  parameter int STAGES = 3,              // 4 splits the first stage after the swap
  parameter int COPIES = 1               // copies of the result register
) (
  input  logic                    clk,
  input  logic                    en,
  input  logic [31:0]             a,
  input  logic [31:0]             b,
  output logic [COPIES-1:0][31:0] y
);

  if ((STAGES != 3) && (STAGES != 4)) begin : g_stages_check
    $error("cfu_fp_add: STAGES must be 3 or 4");
  end

  // STAGE 1: CLASSIFY, SWAP, ALIGN

  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [23:0] significand_a;
  logic [23:0] significand_b;
  logic        nan_a;
  logic        nan_b;
  logic        infinity_a;
  logic        infinity_b;

  assign sign_a = a[31];
  assign sign_b = b[31];
  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign significand_a = (exponent_a == 8'd0) ? 24'd0 : {1'b1, a[22:0]};
  assign significand_b = (exponent_b == 8'd0) ? 24'd0 : {1'b1, b[22:0]};
  assign nan_a = (exponent_a == 8'hFF) && (a[22:0] != 23'd0);
  assign nan_b = (exponent_b == 8'hFF) && (b[22:0] != 23'd0);
  assign infinity_a = (exponent_a == 8'hFF) && (a[22:0] == 23'd0);
  assign infinity_b = (exponent_b == 8'hFF) && (b[22:0] == 23'd0);

  // magnitude order
  logic       b_larger;
  logic [7:0] difference_ab;
  logic [7:0] difference_ba;

  assign b_larger = b[30:0] > a[30:0];
  assign difference_ab = exponent_a - exponent_b;
  assign difference_ba = exponent_b - exponent_a;

  // swap
  logic        sign_large;
  logic [7:0]  exponent_large;
  logic [23:0] significand_large;
  logic [23:0] significand_small;
  logic [7:0]  shift;

  assign sign_large = b_larger ? sign_b : sign_a;
  assign exponent_large = b_larger ? exponent_b : exponent_a;
  assign significand_large = b_larger ? significand_b : significand_a;
  assign significand_small = b_larger ? significand_a : significand_b;
  assign shift = b_larger ? difference_ba : difference_ab;

  // special operands
  logic special;
  logic special_nan;
  logic special_sign;

  assign special = (exponent_a == 8'hFF) || (exponent_b == 8'hFF);
  assign special_nan = nan_a || nan_b || (infinity_a && infinity_b && (sign_a != sign_b));
  assign special_sign = infinity_a ? sign_a : sign_b;

  // swapped operands, registered in the four-stage adder
  logic        swap_sign;
  logic        swap_zero_sign;
  logic        swap_subtract;
  logic [7:0]  swap_exponent;
  logic [23:0] swap_significand_large;
  logic [23:0] swap_significand_small;
  logic [7:0]  swap_shift;
  logic        swap_special;
  logic        swap_special_nan;
  logic        swap_special_sign;

  if (STAGES == 4) begin : g_swap_rank
    always_ff @(posedge clk) begin
      if (en) begin
        swap_sign <= sign_large;
        swap_zero_sign <= sign_a && sign_b;
        swap_subtract <= sign_a != sign_b;
        swap_exponent <= exponent_large;
        swap_significand_large <= significand_large;
        swap_significand_small <= significand_small;
        swap_shift <= shift;
        swap_special <= special;
        swap_special_nan <= special_nan;
        swap_special_sign <= special_sign;
      end
    end
  end else begin : g_swap_wires
    assign swap_sign = sign_large;
    assign swap_zero_sign = sign_a && sign_b;
    assign swap_subtract = sign_a != sign_b;
    assign swap_exponent = exponent_large;
    assign swap_significand_large = significand_large;
    assign swap_significand_small = significand_small;
    assign swap_shift = shift;
    assign swap_special = special;
    assign swap_special_nan = special_nan;
    assign swap_special_sign = special_sign;
  end

  // align with guard, round and sticky bits
  logic [4:0]  shift_limited;
  logic [49:0] shifted;
  logic [26:0] aligned_small;

  assign shift_limited = (swap_shift > 8'd26) ? 5'd26 : swap_shift[4:0];
  assign shifted = {swap_significand_small, 26'd0} >> shift_limited;
  assign aligned_small = {shifted[49:24], shifted[23:0] != 24'd0};

  logic        stage1_sign;
  logic        stage1_zero_sign;
  logic [1:0]  stage1_subtract;          // one copy per half of the adder
  logic [7:0]  stage1_exponent;
  logic [23:0] stage1_significand_large;
  logic [26:0] stage1_aligned_small;
  logic        stage1_special;
  logic        stage1_special_nan;
  logic        stage1_special_sign;

  always_ff @(posedge clk) begin
    if (en) begin
      stage1_sign <= swap_sign;
      stage1_zero_sign <= swap_zero_sign;
      stage1_subtract <= {2{swap_subtract}};
      stage1_exponent <= swap_exponent;
      stage1_significand_large <= swap_significand_large;
      stage1_aligned_small <= aligned_small;
      stage1_special <= swap_special;
      stage1_special_nan <= swap_special_nan;
      stage1_special_sign <= swap_special_sign;
    end
  end

  // STAGE 2: ADD, COUNT LEADING ZEROS

  // A subtraction adds the inverted small operand with a carry in. Each copy of the
  // subtract flag inverts one half.
  logic [27:0] operand_large;
  logic [27:0] operand_small;
  logic [27:0] sum;
  logic [4:0]  leading_zeros;

  assign operand_large = {1'b0, stage1_significand_large, 3'b000};
  assign operand_small = {{14{stage1_subtract[1]}}, {14{stage1_subtract[0]}}} ^ {1'b0, stage1_aligned_small};
  assign sum = operand_large + operand_small + 28'(stage1_subtract[0]);

  always_comb begin
    leading_zeros = 5'd28;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      if (sum[bit_index]) begin
        leading_zeros = 5'(27 - bit_index);
      end
    end
  end

  logic        stage2_sign;
  logic        stage2_zero_sign;
  logic [7:0]  stage2_exponent;
  logic [27:0] stage2_sum;
  logic [4:0]  stage2_leading_zeros;     // exponent adjust
  logic [4:0]  stage2_shift [9];         // normalize shift, one copy per part of the result
  logic        stage2_special;
  logic        stage2_special_nan;
  logic        stage2_special_sign;

  always_ff @(posedge clk) begin
    if (en) begin
      stage2_sign <= stage1_sign;
      stage2_zero_sign <= stage1_zero_sign;
      stage2_exponent <= stage1_exponent;
      stage2_sum <= sum;
      stage2_leading_zeros <= leading_zeros;
      for (int part = 0; part < 9; part++) begin
        stage2_shift[part] <= leading_zeros;
      end
      stage2_special <= stage1_special;
      stage2_special_nan <= stage1_special_nan;
      stage2_special_sign <= stage1_special_sign;
    end
  end

  // STAGE 3: NORMALIZE, ROUND, PACK

  logic [27:0] normalized;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  exponent_result;
  logic        sum_zero;
  logic [31:0] result;

  // The upper result bits draw on more of the shifter, so their parts are narrower.
  localparam int PART_LOW [10] = '{0, 6, 11, 15, 19, 21, 22, 24, 26, 28};

  for (genvar part = 0; part < 9; part++) begin : g_normalize
    logic [27:0] sum_shifted;

    assign sum_shifted = stage2_sum << stage2_shift[part];
    assign normalized[PART_LOW[part+1]-1:PART_LOW[part]] = sum_shifted[PART_LOW[part+1]-1:PART_LOW[part]];
  end

  assign guard = normalized[3];
  assign sticky = normalized[2:0] != 3'd0;
  assign round_up = guard && (sticky || normalized[4]);
  assign rounded = {1'b0, normalized[27:4]} + 25'(round_up);
  assign exponent_result = 10'(stage2_exponent) + 10'd1 - 10'(stage2_leading_zeros) + 10'(rounded[24]);
  assign sum_zero = stage2_sum == 28'd0;

  always_comb begin
    if (stage2_special && stage2_special_nan) begin
      result = 32'h7FC0_0000;
    end else if (stage2_special) begin
      result = {stage2_special_sign, 8'hFF, 23'd0};
    end else if (sum_zero) begin
      result = {stage2_zero_sign, 31'd0};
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
