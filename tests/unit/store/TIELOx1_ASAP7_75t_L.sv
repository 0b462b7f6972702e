// Behavioural model of the kit's TIELOx1 tie cell for our simulations.
module TIELOx1_ASAP7_75t_L (
  output logic L
);

  assign L = 1'b0;

endmodule
