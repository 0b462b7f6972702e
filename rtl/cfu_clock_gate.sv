// Integrated clock gate with the scan enable as test enable.
module cfu_clock_gate #(
  parameter int DRIVE = 2                // 8 for a macro clock pin, 2 for a register group
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // A macro clock pin (25 fF) gets no clock tree behind its gate, so the gate itself must
  // meet the 60 ps slew limit. ICGx8DC gives about 27 ps at TT and 41 ps at SS there.
  if (DRIVE == 8) begin : g_strong
    ICGx8DC_ASAP7_75t_L u_icg (
      .CLK (clk),
      .ENA (enable),
      .SE  (test_enable),
      .GCLK(gated_clk)
    );
  end else begin : g_normal
    ICGx2_ASAP7_75t_L u_icg (
      .CLK (clk),
      .ENA (enable),
      .SE  (test_enable),
      .GCLK(gated_clk)
    );
  end

endmodule
