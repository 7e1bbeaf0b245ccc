// ==========================================================================
// vte_tile_pkg.sv
// Tile sizes and configuration fields
// ==========================================================================

package vte_tile_pkg;

  // MAC lanes per row: 16 planned, 4 and 8 also built
  parameter int LANES = 16;

  // Model sizes
  parameter int CHANNELS  = 192;
  parameter int HEADS     = 3;
  parameter int HEAD_DIM  = 64;
  parameter int HIDDEN    = 768;
  parameter int MAX_TOKENS = 128;
  parameter int MAX_LAYERS = 12;
  parameter int MAX_MERGE  = 16;
  parameter int SLICE_BEATS = 768;

  // Scan chains per tile
  parameter int SCAN_CHAINS = 8;

  // Frame configuration, carried by the configuration beat
  typedef struct packed {
    logic [4:0] shift_fc2;
    logic [4:0] shift_fc1;
    logic [4:0] shift_o;
    logic [4:0] shift_score;
    logic [4:0] shift_v;
    logic [4:0] shift_k;
    logic [4:0] shift_q;
    logic [4:0] merge;
    logic [3:0] layers;
    logic [7:0] tokens;
  } frame_cfg_t;

  function automatic frame_cfg_t unpack_cfg(input logic [127:0] word);
    frame_cfg_t cfg;
    cfg.tokens      = word[7:0];
    cfg.layers      = word[11:8];
    cfg.merge       = word[20:16];
    cfg.shift_q     = word[28:24];
    cfg.shift_k     = word[36:32];
    cfg.shift_v     = word[44:40];
    cfg.shift_score = word[52:48];
    cfg.shift_o     = word[60:56];
    cfg.shift_fc1   = word[68:64];
    cfg.shift_fc2   = word[76:72];
    return cfg;
  endfunction

endpackage
