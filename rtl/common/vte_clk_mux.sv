// ==========================================================================
// vte_clk_mux.sv
// Clock multiplexer on kit cells
// ==========================================================================

// The kit has no multiplexer cell, so the select is decoded by an inverter
// and the clocks are combined in one AND-OR cell. Constraints name the pins of
// u_mux (A1 for clk0, B1 for clk1, Y for the output).
module vte_clk_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  INVx2_ASAP7_75t_L u_sel_inv (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk0),
    .A2 (sel_n),
    .B1 (clk1),
    .B2 (sel),
    .Y  (clk_out)
  );

endmodule
