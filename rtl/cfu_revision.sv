// Revision field of ID, one pair of kit tie cells per bit.
module cfu_revision #(
  parameter logic [3:0] REVISION = 4'd0
) (
  output logic [3:0] revision
);

  // Both tie cells of a bit are kept, and the one not selected is left open, so that a
  // metal-only change can move the bit to it.
  /* verilator lint_off UNUSEDSIGNAL */
  for (genvar i = 0; i < 4; i++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_L u_high (
      .H(high)
    );

    TIELOx1_ASAP7_75t_L u_low (
      .L(low)
    );

    if (REVISION[i]) begin : g_select
      assign revision[i] = high;
    end else begin : g_select
      assign revision[i] = low;
    end
  end
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
