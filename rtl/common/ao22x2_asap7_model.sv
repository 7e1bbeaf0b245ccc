// ==========================================================================
// ao22x2_asap7_model.sv
// Simulation model of the kit's AO22x2 cell
// ==========================================================================

// The kit ships Verilog only for its RVT cells, so simulation of the LVT
// cell uses this model. Synthesis takes the cell from its Liberty view.
module AO22x2_ASAP7_75t_L (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
