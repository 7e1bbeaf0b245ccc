// ==========================================================================
// vte_top_pkg.sv
// Top sizes and register map
// ==========================================================================

package vte_top_pkg;

  parameter int TILES = 6;

  // Chip-level chains: tile pair chains, then the top's own
  parameter int TOP_SCAN_CHAINS  = 1;
  parameter int SCAN_CHAINS      = 3 * vte_tile_pkg::SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Register map
  parameter logic [15:0] ADDR_ID         = 16'h0000;
  parameter logic [15:0] ADDR_LANES      = 16'h0004;
  parameter logic [15:0] ADDR_CONTROL    = 16'h0008;
  parameter logic [15:0] ADDR_STATUS     = 16'h000C;
  parameter logic [15:0] ADDR_TOKENS     = 16'h0010;
  parameter logic [15:0] ADDR_LAYERS     = 16'h0014;
  parameter logic [15:0] ADDR_MERGE      = 16'h0018;
  parameter logic [15:0] ADDR_SHIFT_QKV  = 16'h001C;
  parameter logic [15:0] ADDR_SHIFT_ATTN = 16'h0020;
  parameter logic [15:0] ADDR_SHIFT_MLP  = 16'h0024;

  parameter logic [31:0] ID_VALUE = 32'h5654_4531;

endpackage
