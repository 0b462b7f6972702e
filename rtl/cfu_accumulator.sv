// Chunk accumulator with one adder in a loop that interleaves the rows of two pairs.
module cfu_accumulator #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        first_next,      // the row entering in the next cycle starts from zero
  input  logic [31:0] term,
  output logic [31:0] sum
);

  // A row gets a new chunk every four cycles at eight lanes and every eight at four. The
  // four adder stages fill the loop at eight lanes, so only four lanes need a delay.
  localparam int LOOP = 32 / LANES;
  localparam int ADDER_STAGES = 4;

  logic [31:0] feedback;
  logic [31:0] partial;

  if (LOOP > ADDER_STAGES) begin : g_loop
    cfu_delay #(
      .WIDTH(32),
      .DEPTH(LOOP - ADDER_STAGES)
    ) u_loop (
      .clk(clk),
      .rst(1'b0),
      .d  (sum),
      .q  (feedback)
    );
  end else begin : g_direct
    assign feedback = sum;
  end

  // One copy of the flag per four bits keeps the select off the adder's input path.
  logic [7:0] first;

  always_ff @(posedge clk) begin
    first <= {8{first_next}};
  end

  for (genvar k = 0; k < 8; k++) begin : g_partial
    assign partial[4*k+3:4*k] = first[k] ? 4'd0 : feedback[4*k+3:4*k];
  end

  cfu_fp_add #(
    .STAGES(ADDER_STAGES)
  ) u_add (
    .clk(clk),
    .en (1'b1),
    .a  (partial),
    .b  (term),
    .y  (sum)
  );

endmodule
