// ==========================================================================
// vte_sram_128x64.sv
// 128x64 SRAM with pin registers and clock gate
// ==========================================================================

// Read data is valid three cycles after the request.
module vte_sram_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        ce_q;
  logic        we_q;
  logic [6:0]  addr_q;
  logic [63:0] wdata_q;
  logic        read_q;
  logic        enable_macro;
  logic        macro_clk;
  logic        output_clk;
  logic [63:0] macro_rdata;

  // Request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q   <= 1'b0;
      read_q <= 1'b0;
    end else begin
      ce_q   <= ce;
      read_q <= ce_q & ~we_q;
    end
  end

  always_ff @(posedge clk) begin
    we_q    <= we;
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  // Macro clock, never running in shift
  assign enable_macro = ce_q & ~scan_en;

  vte_clk_gate u_macro_gate (
    .clk         (clk),
    .enable      (enable_macro),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   (wdata_q),
    .clk     (macro_clk),
    .ce_in   (ce_q)
  );

  // Output register, loaded in the cycle after a read
  vte_clk_gate u_output_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rdata <= macro_rdata;
  end

endmodule
