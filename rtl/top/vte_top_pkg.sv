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

  // Downstream beat types
  typedef enum logic [1:0] {
    BEAT_WEIGHT = 2'd0,
    BEAT_TOKEN  = 2'd1,
    BEAT_CONFIG = 2'd2
  } beat_type_t;

  // Configuration beat layout
  function automatic logic [127:0] pack_cfg(input vte_tile_pkg::frame_cfg_t cfg);
    logic [127:0] word;
    word        = '0;
    word[7:0]   = cfg.tokens;
    word[11:8]  = cfg.layers;
    word[20:16] = cfg.merge;
    word[28:24] = cfg.shift_q;
    word[36:32] = cfg.shift_k;
    word[44:40] = cfg.shift_v;
    word[52:48] = cfg.shift_score;
    word[60:56] = cfg.shift_o;
    word[68:64] = cfg.shift_fc1;
    word[76:72] = cfg.shift_fc2;
    return word;
  endfunction

endpackage
