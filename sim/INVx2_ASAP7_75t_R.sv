// Behavioural model of the ASAP7 inverter for our own simulations
module INVx2_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule
