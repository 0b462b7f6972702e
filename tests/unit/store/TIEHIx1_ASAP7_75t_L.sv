// Behavioural model of the kit's TIEHIx1 tie cell for our simulations.
module TIEHIx1_ASAP7_75t_L (
  output logic H
);

  assign H = 1'b1;

endmodule
