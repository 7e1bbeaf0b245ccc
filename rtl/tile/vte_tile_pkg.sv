// ==========================================================================
// vte_tile_pkg.sv
// Tile sizes and configuration fields
// ==========================================================================

package vte_tile_pkg;

  // MAC lanes per row: 4, nearest the cell estimate (8 and 16 also build)
  parameter int LANES = 4;

  // Model sizes
  parameter int CHANNELS  = 192;
  parameter int HEADS     = 3;
  parameter int HEAD_DIM  = 64;
  parameter int HIDDEN    = 768;
  parameter int MAX_TOKENS = 128;
  parameter int MAX_LAYERS = 12;
  parameter int MAX_MERGE  = 16;
  parameter int SLICE_BEATS = 768;

  // Words of a 128-bit beat consumed per MAC cycle
  parameter int SUBS = 16 / LANES;

  // ------------------------------------------------------------------------
  // Bank numbering
  // ------------------------------------------------------------------------

  // Physical banks: set s bank k is 6*s + k (k < 3 even tokens, k >= 3 odd)
  parameter int BANKS   = 28;
  parameter int BANK_Q  = 12;
  parameter int BANK_K  = 14;
  parameter int BANK_V  = 16;
  parameter int BANK_KS = 18;
  parameter int BANK_W  = 22;

  // Pair codes name an even bank and its odd partner, which share an address
  parameter logic [3:0] CODE_SET0 = 4'd0;
  parameter logic [3:0] CODE_SET1 = 4'd3;
  parameter logic [3:0] CODE_Q    = 4'd6;
  parameter logic [3:0] CODE_K    = 4'd7;
  parameter logic [3:0] CODE_V    = 4'd8;
  parameter logic [3:0] CODE_KS   = 4'd9;

  function automatic logic [4:0] pair_bank(input logic [3:0] code, input logic parity);
    logic [4:0] even;
    logic [4:0] offset;
    case (code)
      4'd0:    even = 5'd0;
      4'd1:    even = 5'd1;
      4'd2:    even = 5'd2;
      4'd3:    even = 5'd6;
      4'd4:    even = 5'd7;
      4'd5:    even = 5'd8;
      4'd6:    even = 5'd12;
      4'd7:    even = 5'd14;
      4'd8:    even = 5'd16;
      4'd9:    even = 5'd18;
      default: even = 5'd19;
    endcase
    if (code < 4'd6) begin
      offset = 5'd3;
    end else if (code < 4'd9) begin
      offset = 5'd1;
    end else begin
      offset = 5'd2;
    end
    return parity ? even + offset : even;
  endfunction

  // ------------------------------------------------------------------------
  // Result tags, carried from the operand fetch to the vector unit
  // ------------------------------------------------------------------------

  typedef enum logic [2:0] {
    KIND_QKV     = 3'd0,
    KIND_OUT     = 3'd1,
    KIND_FC1     = 3'd2,
    KIND_PARTIAL = 3'd3,
    KIND_FC2     = 3'd4,
    KIND_SCORE   = 3'd5,
    KIND_SUM     = 3'd6
  } result_kind_t;

  typedef struct packed {
    result_kind_t kind;
    logic [1:0]   rows;
    logic [3:0]   code;
    logic [7:0]   addr;
    logic [6:0]   position;
    logic         word_first;
    logic         word_last;
  } result_tag_t;

  parameter int TAG_WIDTH = 26;

  // Copy commands of the token stream
  parameter logic [1:0] COPY_LOAD  = 2'd0;
  parameter logic [1:0] COPY_AVG   = 2'd1;
  parameter logic [1:0] COPY_STORE = 2'd2;

  // Scan chains per tile
  parameter int SCAN_CHAINS = 13;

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
