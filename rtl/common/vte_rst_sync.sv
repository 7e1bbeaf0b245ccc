// ==========================================================================
// vte_rst_sync.sv
// Reset synchronizer with test bypass
// ==========================================================================

module vte_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta;
  logic sync;

  // Asynchronous assert, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // The tester drives the reset pin directly in shift and capture
  assign rst_sync_n = test_mode ? rst_n : sync;

endmodule
