// Chunk accumulator with one adder in a loop that interleaves the rows of two pairs.
module cfu_accumulator #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        first_next,      // the row entering in the next cycle starts from zero
  input  logic [31:0] term,
  output logic [31:0] sum
);

  // A row gets a new chunk every four cycles at eight lanes and every eight at four.
  localparam int LOOP = 32 / LANES;

  logic [31:0] feedback;
  logic [31:0] partial;

  cfu_delay #(
    .WIDTH(32),
    .DEPTH(LOOP - 3)
  ) u_loop (
    .clk(clk),
    .rst(1'b0),
    .d  (sum),
    .q  (feedback)
  );

  // One copy of the flag per byte keeps the select off the adder's input path.
  logic [3:0] first;

  always_ff @(posedge clk) begin
    first <= {4{first_next}};
  end

  for (genvar k = 0; k < 4; k++) begin : g_partial
    assign partial[8*k+7:8*k] = first[k] ? 8'd0 : feedback[8*k+7:8*k];
  end

  cfu_fp_add u_add (
    .clk(clk),
    .en (1'b1),
    .a  (partial),
    .b  (term),
    .y  (sum)
  );

endmodule
