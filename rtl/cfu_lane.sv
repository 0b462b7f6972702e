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
  logic             hop_select_phase; // copy of hop_phase for the operand selects
  logic             hop_tap_phase;    // copy of hop_phase for the entry taps
  logic [3:0]       hop_pivot_phase;  // copies of hop_phase for the pivot read, one a byte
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
    hop_select_phase <= phase;
    hop_tap_phase <= phase;
    hop_pivot_phase <= {4{phase}};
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
  logic [3:0]       lane_tap;         // one copy for each byte of the entry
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
      lane_read <= hop_read;
    end
  end

  always_ff @(posedge clk) begin
    if (hop_tap_phase) begin
      lane_tap <= {4{hop_valid && (hop_k == hop_column)}};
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

  // One-hot selects are registered a cycle ahead, one copy for each byte of the operand,
  // so that the read data passes a single AND-OR level on its way into the multiplier.
  logic [3:0] take_low;               // even row from the low half
  logic [3:0] take_high;              // even row of a diagonal pass from the high half
  logic [3:0] take_hold;              // odd row
  logic [3:0] square_low;
  logic [3:0] square_high;
  logic [3:0] take_pivot;
  logic       split;

  assign split = hop_diagonal && hop_high;

  always_ff @(posedge clk) begin
    take_low <= {4{hop_select_phase && !split}};
    take_high <= {4{hop_select_phase && split}};
    take_hold <= {4{!hop_select_phase}};
    square_low <= {4{hop_select_phase && hop_diagonal && !hop_high}};
    square_high <= {4{hop_select_phase && split}};
    take_pivot <= {4{!(hop_select_phase && hop_diagonal)}};
  end

  logic [63:0] word;
  logic [31:0] odd_hold;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] pivot_value;

  if (LANES == 4) begin : g_half_select
    logic [7:0] take_upper;           // second half chunk, macro LANE + 4, one a byte

    always_ff @(posedge clk) begin
      take_upper <= {8{hop_read[0]}};
    end

    for (genvar k = 0; k < 8; k++) begin : g_byte
      assign word[8*k +: 8] = take_upper[k] ? read_word_high[8*k +: 8] : read_word_low[8*k +: 8];
    end
  end else begin : g_word
    assign word = read_word_low;
  end

  // The macro output is valid for one cycle only, so the odd row is held for the second.
  // The hold register is loaded on every lane clock and read only in the cycle after a
  // read, so it needs no enable.
  always_ff @(posedge gated_clk) begin
    odd_hold <= word[63:32];
  end

  for (genvar k = 0; k < 4; k++) begin : g_operand
    assign operand_a[8*k +: 8] = ({8{take_low[k]}} & word[8*k +: 8]) |
                                 ({8{take_high[k]}} & word[32 + 8*k +: 8]) |
                                 ({8{take_hold[k]}} & odd_hold[8*k +: 8]);
    assign operand_b[8*k +: 8] = ({8{square_low[k]}} & word[8*k +: 8]) |
                                 ({8{square_high[k]}} & word[32 + 8*k +: 8]) |
                                 ({8{take_pivot[k]}} & pivot_value[8*k +: 8]);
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

  for (genvar k = 0; k < 4; k++) begin : g_pivot_byte
    always_ff @(posedge clk) begin
      if (hop_pivot_phase[k]) begin
        pivot_value[8*k +: 8] <= pivot[{hop_column[0], hop_read}][8*k +: 8];
      end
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

  for (genvar k = 0; k < 4; k++) begin : g_entry
    assign entry[8*k +: 8] = lane_tap[k] ? operand_a[8*k +: 8] : 8'd0;
  end

endmodule
