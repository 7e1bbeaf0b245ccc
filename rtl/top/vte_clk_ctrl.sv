// ==========================================================================
// vte_clk_ctrl.sv
// Clock branch multiplexers for the three modes
// ==========================================================================

// In capture (test_mode high, scan_en low) every branch takes scan_clk_top,
// so capture runs on one clock. test_mode and scan_en change only while every
// scan clock is low.
module vte_clk_ctrl (
  input  logic       clk,
  input  logic       reg_clk,
  input  logic       scan_clk_top,
  input  logic [2:0] scan_clk_pair,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       clk_top,
  output logic [2:0] clk_pair,
  output logic [2:0] clk_stage,
  output logic       clk_reg
);

  logic [2:0] scan_clk_branch;

  // Top branch
  vte_clk_mux u_clk_mux_top (
    .clk0    (clk),
    .clk1    (scan_clk_top),
    .sel     (test_mode),
    .clk_out (clk_top)
  );

  // Tile pair branches
  vte_clk_mux u_scan_mux_p0 (
    .clk0    (scan_clk_top),
    .clk1    (scan_clk_pair[0]),
    .sel     (scan_en),
    .clk_out (scan_clk_branch[0])
  );

  vte_clk_mux u_clk_mux_p0 (
    .clk0    (clk),
    .clk1    (scan_clk_branch[0]),
    .sel     (test_mode),
    .clk_out (clk_pair[0])
  );

  vte_clk_mux u_scan_mux_p1 (
    .clk0    (scan_clk_top),
    .clk1    (scan_clk_pair[1]),
    .sel     (scan_en),
    .clk_out (scan_clk_branch[1])
  );

  vte_clk_mux u_clk_mux_p1 (
    .clk0    (clk),
    .clk1    (scan_clk_branch[1]),
    .sel     (test_mode),
    .clk_out (clk_pair[1])
  );

  vte_clk_mux u_scan_mux_p2 (
    .clk0    (scan_clk_top),
    .clk1    (scan_clk_pair[2]),
    .sel     (scan_en),
    .clk_out (scan_clk_branch[2])
  );

  vte_clk_mux u_clk_mux_p2 (
    .clk0    (clk),
    .clk1    (scan_clk_branch[2]),
    .sel     (test_mode),
    .clk_out (clk_pair[2])
  );

  // Scan input stages of each pair: the pair's branch through a
  // multiplexer of its own, so that the tree builds the stages' leaves apart
  // from the tiles' clock pins
  vte_clk_mux u_clk_mux_s0 (
    .clk0    (clk),
    .clk1    (scan_clk_branch[0]),
    .sel     (test_mode),
    .clk_out (clk_stage[0])
  );

  vte_clk_mux u_clk_mux_s1 (
    .clk0    (clk),
    .clk1    (scan_clk_branch[1]),
    .sel     (test_mode),
    .clk_out (clk_stage[1])
  );

  vte_clk_mux u_clk_mux_s2 (
    .clk0    (clk),
    .clk1    (scan_clk_branch[2]),
    .sel     (test_mode),
    .clk_out (clk_stage[2])
  );

  // Register port branch
  vte_clk_mux u_clk_mux_reg (
    .clk0    (reg_clk),
    .clk1    (scan_clk_top),
    .sel     (test_mode),
    .clk_out (clk_reg)
  );

endmodule
