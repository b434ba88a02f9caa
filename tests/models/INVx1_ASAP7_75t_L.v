// Simulation model of the kit's inverter, written for the project's own simulations
module INVx1_ASAP7_75t_L (
  input  A,
  output Y
);
  assign Y = ~A;
endmodule
