// One dot-product lane with its read select, pivot row, multiplier and product mask.
module cfu_lane #(
  parameter int LANES = 8,
  parameter int LANE = 0,
  localparam int RBITS = (LANES == 8) ? 3 : 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             phase,
  input  logic             issue_valid,
  input  logic             issue_diagonal,
  input  logic             issue_high,
  input  logic [5:0]       issue_column,
  input  logic [RBITS-1:0] issue_read,
  input  logic [63:0]      read_word_low,    // macro LANE
  input  logic [63:0]      read_word_high,   // macro LANE + 4, used at four lanes
  output logic [31:0]      product,
  output logic [31:0]      entry
);

  localparam int ENTRIES = 2 << RBITS;

  // CONTROL FROM THE SEQUENCER

  logic             hop_phase;
  logic             hop_pivot_phase;  // copy of hop_phase for the pivot read
  logic             hop_valid;
  logic             hop_diagonal;
  logic             hop_high;
  logic [5:0]       hop_column;
  logic [RBITS-1:0] hop_read;
  logic [5:0]       hop_k;            // column index of this lane in the read

  always_ff @(posedge clk) begin
    if (rst) begin
      hop_valid <= 1'b0;
    end else begin
      hop_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    hop_phase <= phase;
    hop_pivot_phase <= phase;
    hop_diagonal <= issue_diagonal;
    hop_high <= issue_high;
    hop_column <= issue_column;
    hop_read <= issue_read;
  end

  assign hop_k = 6'(hop_read * LANES + LANE);

  // CONTROL AT THE MULTIPLIER

  // Loaded in the read cycle and held for both rows of the pair.
  logic             even_row;
  logic             lane_valid;
  logic             lane_diagonal;
  logic             lane_parity;
  logic             lane_mask;
  logic             lane_tap;
  logic [RBITS-1:0] lane_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      even_row <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      even_row <= hop_phase;
      if (hop_phase) begin
        lane_valid <= hop_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hop_phase) begin
      lane_diagonal <= hop_diagonal;
      lane_parity <= hop_column[0];
      lane_mask <= !hop_valid || (hop_k >= hop_column);
      lane_tap <= hop_valid && (hop_k == hop_column);
      lane_read <= hop_read;
    end
  end

  // LANE CLOCK GATE

  logic [1:0] work_delay;
  logic       work;
  logic       gated_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      work_delay <= 2'b00;
    end else begin
      work_delay <= {work_delay[0], lane_valid};
    end
  end

  // The reset opens the gate so that it reaches the registers behind it.
  assign work = lane_valid || work_delay[1] || rst;

  cfu_clock_gate u_gate (
    .clk        (clk),
    .enable     (work),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // OPERAND SELECT

  // One-hot selects are registered a cycle ahead, two copies each, so that the read data
  // passes a single AND-OR level on its way into the multiplier.
  logic [1:0] take_low;               // even row from the low half
  logic [1:0] take_high;              // even row of a diagonal pass from the high half
  logic [1:0] take_hold;              // odd row
  logic [1:0] square_low;
  logic [1:0] square_high;
  logic [1:0] take_pivot;
  logic       split;

  assign split = hop_diagonal && hop_high;

  always_ff @(posedge clk) begin
    take_low <= {2{hop_phase && !split}};
    take_high <= {2{hop_phase && split}};
    take_hold <= {2{!hop_phase}};
    square_low <= {2{hop_phase && hop_diagonal && !hop_high}};
    square_high <= {2{hop_phase && split}};
    take_pivot <= {2{!(hop_phase && hop_diagonal)}};
  end

  logic [63:0] word;
  logic [31:0] odd_hold;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] pivot_value;

  if (LANES == 4) begin : g_half_select
    logic [1:0] take_upper;           // second half chunk, macro LANE + 4

    always_ff @(posedge clk) begin
      take_upper <= {2{hop_read[0]}};
    end

    for (genvar h = 0; h < 2; h++) begin : g_half
      assign word[32*h+31:32*h] = take_upper[h] ? read_word_high[32*h+31:32*h] : read_word_low[32*h+31:32*h];
    end
  end else begin : g_word
    assign word = read_word_low;
  end

  // The macro output is valid for one cycle only, so the odd row is held for the second.
  always_ff @(posedge gated_clk) begin
    if (even_row) begin
      odd_hold <= word[63:32];
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_operand
    assign operand_a[16*h+15:16*h] = ({16{take_low[h]}} & word[16*h+15:16*h]) |
                                     ({16{take_high[h]}} & word[16*h+47:16*h+32]) |
                                     ({16{take_hold[h]}} & odd_hold[16*h+15:16*h]);
    assign operand_b[16*h+15:16*h] = ({16{square_low[h]}} & word[16*h+15:16*h]) |
                                     ({16{square_high[h]}} & word[16*h+47:16*h+32]) |
                                     ({16{take_pivot[h]}} & pivot_value[16*h+15:16*h]);
  end

  // PIVOT ROW

  // The pivot value is chosen in the read cycle. A diagonal pass never loads the buffer
  // that a column in flight is using, so the early read sees the same value.
  logic [31:0] pivot [ENTRIES];

  always_ff @(posedge clk) begin
    if (lane_valid && lane_diagonal && even_row) begin
      pivot[{lane_parity, lane_read}] <= operand_a;
    end
  end

  always_ff @(posedge clk) begin
    if (hop_pivot_phase) begin
      pivot_value <= pivot[{hop_column[0], hop_read}];
    end
  end

  // MULTIPLY AND MASK

  logic [31:0] raw_product;
  logic [1:0]  mask_delay;
  logic [3:0]  mask_byte;              // one copy per byte of the product

  cfu_fp_mul u_multiply (
    .clk(gated_clk),
    .en (1'b1),
    .a  (operand_a),
    .b  (operand_b),
    .y  (raw_product)
  );

  always_ff @(posedge clk) begin
    mask_delay <= {mask_delay[0], lane_mask};
    mask_byte <= {4{mask_delay[1]}};
  end

  for (genvar k = 0; k < 4; k++) begin : g_mask
    assign product[8*k+7:8*k] = mask_byte[k] ? 8'd0 : raw_product[8*k+7:8*k];
  end

  assign entry = lane_tap ? operand_a : 32'd0;

endmodule
