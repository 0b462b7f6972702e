// Adder tree node that also carries the input entry A(i,j) one register per level.
module cfu_tree_node (
  input  logic        clk,
  input  logic [31:0] left,
  input  logic [31:0] right,
  input  logic [31:0] entry_left,
  input  logic [31:0] entry_right,
  output logic [31:0] sum,
  output logic [31:0] entry
);

  cfu_fp_add u_add (
    .clk(clk),
    .en (1'b1),
    .a  (left),
    .b  (right),
    .y  (sum)
  );

  // At most one lane taps the entry, the others give zero.
  always_ff @(posedge clk) begin
    entry <= entry_left | entry_right;
  end

endmodule
