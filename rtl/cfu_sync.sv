// Three-flop synchronizer for a level or toggle from another clock domain.
module cfu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_q;
  logic [WIDTH-1:0] second_q;
  logic [WIDTH-1:0] third_q;

  // No reset and no logic between the stages, to keep the full cycle for resolution.
  always_ff @(posedge clk) begin
    first_q <= d;
    second_q <= first_q;
    third_q <= second_q;
  end

  assign q = third_q;

endmodule
