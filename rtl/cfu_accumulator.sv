// Chunk accumulator with one adder in a loop that interleaves the rows of two pairs.
module cfu_accumulator #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        first_next,      // the row entering in the next cycle starts from zero
  input  logic        hold_next,       // the row entering in the next cycle keeps its sum, four lanes
  input  logic [31:0] term,
  output logic [31:0] sum
);

  // A row's slot comes round every four cycles, the length of the four-stage adder. At
  // four lanes a chunk takes two of those rounds.
  localparam int ADDER_STAGES = 4;

  logic [31:0] partial;
  logic [31:0] addend;

  // One copy of the flag per four bits keeps the select off the adder's input path.
  logic [7:0] first;

  always_ff @(posedge clk) begin
    first <= {8{first_next}};
  end

  for (genvar k = 0; k < 8; k++) begin : g_partial
    assign partial[4*k+3:4*k] = first[k] ? 4'd0 : sum[4*k+3:4*k];
  end

  // At four lanes the half-sum adder puts out a row's first half-chunk alone, one round
  // ahead of the chunk sum. Its term is forced to -0.0 then, which leaves the partial sum
  // exactly as it was, a -0.0 included.
  if (LANES == 4) begin : g_hold
    logic [7:0] hold;

    always_ff @(posedge clk) begin
      hold <= {8{hold_next}};
    end

    for (genvar k = 0; k < 8; k++) begin : g_addend
      assign addend[4*k+3:4*k] = hold[k] ? ((k == 7) ? 4'b1000 : 4'b0000) : term[4*k+3:4*k];
    end
  end else begin : g_term
    assign addend = term;
  end

  cfu_fp_add #(
    .STAGES(ADDER_STAGES)
  ) u_add (
    .clk(clk),
    .en (1'b1),
    .a  (partial),
    .b  (addend),
    .y  (sum)
  );

endmodule
