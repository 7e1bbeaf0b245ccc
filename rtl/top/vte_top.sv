// ==========================================================================
// vte_top.sv
// VTE top: six tiles, buses, registers, test control
// ==========================================================================

module vte_top
  import vte_top_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   wgt_tvalid,
  output logic                   wgt_tready,
  input  logic [127:0]           wgt_tdata,
  input  logic                   wgt_tlast,
  input  logic                   tok_tvalid,
  output logic                   tok_tready,
  input  logic [127:0]           tok_tdata,
  input  logic                   tok_tlast,
  input  logic [2:0]             tok_tdest,
  output logic                   res_tvalid,
  input  logic                   res_tready,
  output logic [127:0]           res_tdata,
  output logic                   res_tlast,
  output logic [2:0]             res_tid,
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic                   scan_clk_top,
  input  logic                   scan_clk_p0,
  input  logic                   scan_clk_p1,
  input  logic                   scan_clk_p2,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int K = vte_tile_pkg::SCAN_CHAINS;

  // ------------------------------------------------------------------------
  // Clocks and core reset
  // ------------------------------------------------------------------------

  logic       clk_top;
  logic [2:0] clk_pair;
  logic [2:0] clk_stage;
  logic       clk_reg;
  logic       rst_core_n;

  vte_clk_ctrl u_clk_ctrl (
    .clk           (clk),
    .reg_clk       (reg_clk),
    .scan_clk_top  (scan_clk_top),
    .scan_clk_pair ({scan_clk_p2, scan_clk_p1, scan_clk_p0}),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .clk_top       (clk_top),
    .clk_pair      (clk_pair),
    .clk_stage     (clk_stage),
    .clk_reg       (clk_reg)
  );

  vte_rst_sync u_rst_sync (
    .clk        (clk_top),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_n)
  );

  // Tile resets, one register per column
  logic [2:0] tile_rst_n;

  always_ff @(posedge clk_top) begin
    for (int c = 0; c < 3; c++) begin
      tile_rst_n[c] <= rst_core_n;
    end
  end

  // ------------------------------------------------------------------------
  // Register port and registers
  // ------------------------------------------------------------------------

  logic                     access_valid;
  logic                     access_write;
  logic [15:0]              access_addr;
  logic [31:0]              access_wdata;
  logic [31:0]              access_rdata;
  logic [5:0]               tile_busy;
  logic                     frame_done;
  logic                     frame_start;
  vte_tile_pkg::frame_cfg_t frame_cfg;

  vte_reg_port u_reg_port (
    .clk_reg      (clk_reg),
    .reg_rst_n    (reg_rst_n),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk_top),
    .rst_core_n   (rst_core_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  vte_reg_block u_reg_block (
    .clk          (clk_top),
    .rst_core_n   (rst_core_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .tile_busy    (tile_busy),
    .frame_done   (frame_done),
    .frame_start  (frame_start),
    .frame_cfg    (frame_cfg)
  );

  // ------------------------------------------------------------------------
  // Downstream bus
  // ------------------------------------------------------------------------

  logic [5:0]        tile_wgt_valid;
  logic [5:0]        tile_tok_valid;
  logic [5:0]        tile_tok_last;
  logic [5:0]        tile_cfg_valid;
  logic [2:0][127:0] column_data;
  logic [5:0]        tile_wgt_credit;
  logic [5:0]        tile_sts_busy;

  vte_dn_bus u_dn_bus (
    .clk             (clk_top),
    .rst_n           (rst_n),
    .rst_core_n      (rst_core_n),
    .wgt_tvalid      (wgt_tvalid),
    .wgt_tready      (wgt_tready),
    .wgt_tdata       (wgt_tdata),
    .tok_tvalid      (tok_tvalid),
    .tok_tready      (tok_tready),
    .tok_tdata       (tok_tdata),
    .tok_tlast       (tok_tlast),
    .tok_tdest       (tok_tdest),
    .frame_start     (frame_start),
    .frame_cfg       (frame_cfg),
    .tile_wgt_valid  (tile_wgt_valid),
    .tile_tok_valid  (tile_tok_valid),
    .tile_tok_last   (tile_tok_last),
    .tile_cfg_valid  (tile_cfg_valid),
    .column_data     (column_data),
    .tile_wgt_credit (tile_wgt_credit),
    .tile_sts_busy   (tile_sts_busy),
    .tile_busy       (tile_busy)
  );

  // ------------------------------------------------------------------------
  // Result router
  // ------------------------------------------------------------------------

  logic [5:0]       tile_res_valid;
  logic [5:0][31:0] tile_res_data;
  logic [5:0]       tile_res_last;
  logic [5:0]       tile_res_credit;

  vte_res_router u_res_router (
    .clk             (clk_top),
    .rst_n           (rst_n),
    .rst_core_n      (rst_core_n),
    .frame_start     (frame_start),
    .frame_cfg       (frame_cfg),
    .frame_done      (frame_done),
    .tile_res_valid  (tile_res_valid),
    .tile_res_data   (tile_res_data),
    .tile_res_last   (tile_res_last),
    .tile_res_credit (tile_res_credit),
    .res_tvalid      (res_tvalid),
    .res_tready      (res_tready),
    .res_tdata       (res_tdata),
    .res_tlast       (res_tlast),
    .res_tid         (res_tid)
  );

  // ------------------------------------------------------------------------
  // Tiles
  // ------------------------------------------------------------------------

  // Chip chain k*K+i runs through a scan input stage of the top, then
  // chain i of tile k, then of tile k+3.
  logic [2:0][K-1:0] pair_scan;

  // Scan input stages: one plain register per tile-pair scan input, beside
  // its north pin, on its pair's clock branch (scan_clk_pk in shift,
  // scan_clk_top in capture, clk in function), which reaches them through a
  // multiplexer of their own. The stage holds the last bit
  // of its chain's load; in capture it takes scan_in, which the protocol
  // holds low, and the tester masks that bit on unload. It has no reset and
  // stays off the top's own chain.
  logic [K-1:0] scan_stage_p0_q;
  logic [K-1:0] scan_stage_p1_q;
  logic [K-1:0] scan_stage_p2_q;

  always_ff @(posedge clk_stage[0]) scan_stage_p0_q <= scan_in[0*K +: K];
  always_ff @(posedge clk_stage[1]) scan_stage_p1_q <= scan_in[1*K +: K];
  always_ff @(posedge clk_stage[2]) scan_stage_p2_q <= scan_in[2*K +: K];

  vte_tile u_tile0 (
    .clk        (clk_pair[0]),
    .rst_n      (tile_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_stage_p0_q),
    .scan_out   (pair_scan[0]),
    .wgt_valid  (tile_wgt_valid[0]),
    .tok_valid  (tile_tok_valid[0]),
    .tok_last   (tile_tok_last[0]),
    .cfg_valid  (tile_cfg_valid[0]),
    .wgt_data   (column_data[0]),
    .wgt_credit (tile_wgt_credit[0]),
    .res_valid  (tile_res_valid[0]),
    .res_data   (tile_res_data[0]),
    .res_last   (tile_res_last[0]),
    .res_credit (tile_res_credit[0]),
    .sts_busy   (tile_sts_busy[0])
  );

  vte_tile u_tile1 (
    .clk        (clk_pair[1]),
    .rst_n      (tile_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_stage_p1_q),
    .scan_out   (pair_scan[1]),
    .wgt_valid  (tile_wgt_valid[1]),
    .tok_valid  (tile_tok_valid[1]),
    .tok_last   (tile_tok_last[1]),
    .cfg_valid  (tile_cfg_valid[1]),
    .wgt_data   (column_data[1]),
    .wgt_credit (tile_wgt_credit[1]),
    .res_valid  (tile_res_valid[1]),
    .res_data   (tile_res_data[1]),
    .res_last   (tile_res_last[1]),
    .res_credit (tile_res_credit[1]),
    .sts_busy   (tile_sts_busy[1])
  );

  vte_tile u_tile2 (
    .clk        (clk_pair[2]),
    .rst_n      (tile_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_stage_p2_q),
    .scan_out   (pair_scan[2]),
    .wgt_valid  (tile_wgt_valid[2]),
    .tok_valid  (tile_tok_valid[2]),
    .tok_last   (tile_tok_last[2]),
    .cfg_valid  (tile_cfg_valid[2]),
    .wgt_data   (column_data[2]),
    .wgt_credit (tile_wgt_credit[2]),
    .res_valid  (tile_res_valid[2]),
    .res_data   (tile_res_data[2]),
    .res_last   (tile_res_last[2]),
    .res_credit (tile_res_credit[2]),
    .sts_busy   (tile_sts_busy[2])
  );

  vte_tile u_tile3 (
    .clk        (clk_pair[0]),
    .rst_n      (tile_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (pair_scan[0]),
    .scan_out   (scan_out[0*K +: K]),
    .wgt_valid  (tile_wgt_valid[3]),
    .tok_valid  (tile_tok_valid[3]),
    .tok_last   (tile_tok_last[3]),
    .cfg_valid  (tile_cfg_valid[3]),
    .wgt_data   (column_data[0]),
    .wgt_credit (tile_wgt_credit[3]),
    .res_valid  (tile_res_valid[3]),
    .res_data   (tile_res_data[3]),
    .res_last   (tile_res_last[3]),
    .res_credit (tile_res_credit[3]),
    .sts_busy   (tile_sts_busy[3])
  );

  vte_tile u_tile4 (
    .clk        (clk_pair[1]),
    .rst_n      (tile_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (pair_scan[1]),
    .scan_out   (scan_out[1*K +: K]),
    .wgt_valid  (tile_wgt_valid[4]),
    .tok_valid  (tile_tok_valid[4]),
    .tok_last   (tile_tok_last[4]),
    .cfg_valid  (tile_cfg_valid[4]),
    .wgt_data   (column_data[1]),
    .wgt_credit (tile_wgt_credit[4]),
    .res_valid  (tile_res_valid[4]),
    .res_data   (tile_res_data[4]),
    .res_last   (tile_res_last[4]),
    .res_credit (tile_res_credit[4]),
    .sts_busy   (tile_sts_busy[4])
  );

  vte_tile u_tile5 (
    .clk        (clk_pair[2]),
    .rst_n      (tile_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (pair_scan[2]),
    .scan_out   (scan_out[2*K +: K]),
    .wgt_valid  (tile_wgt_valid[5]),
    .tok_valid  (tile_tok_valid[5]),
    .tok_last   (tile_tok_last[5]),
    .cfg_valid  (tile_cfg_valid[5]),
    .wgt_data   (column_data[2]),
    .wgt_credit (tile_wgt_credit[5]),
    .res_valid  (tile_res_valid[5]),
    .res_data   (tile_res_data[5]),
    .res_last   (tile_res_last[5]),
    .res_credit (tile_res_credit[5]),
    .sts_busy   (tile_sts_busy[5])
  );

  // The top's own chains are stitched by the layout flow
  assign scan_out[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS] = '0;

endmodule
