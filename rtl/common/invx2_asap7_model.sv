// ==========================================================================
// invx2_asap7_model.sv
// Simulation model of the kit's INVx2 cell
// ==========================================================================

// The kit ships Verilog only for its RVT cells, so simulation of the LVT
// cell uses this model. Synthesis takes the cell from its Liberty view.
module INVx2_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule
