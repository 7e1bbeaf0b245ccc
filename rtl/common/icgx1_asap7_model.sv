// ==========================================================================
// icgx1_asap7_model.sv
// Simulation model of the kit's ICGx1 clock gate
// ==========================================================================

// The kit ships no Verilog for the LVT clock gate, so simulation uses this
// latch-and-AND model. Synthesis takes the cell from its Liberty view and
// never reads this file.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
