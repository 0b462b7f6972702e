// Reset synchronizer with asynchronous assertion and synchronous release.
module cfu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic [2:0] stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= 3'b111;
    end else begin
      stage_q <= {stage_q[1:0], 1'b0};
    end
  end

  assign rst = stage_q[2];

endmodule
