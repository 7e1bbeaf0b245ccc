// ==========================================================================
// vte_tile_mem.sv
// Tile SRAM banks, request merging and read networks
// ==========================================================================

module vte_tile_mem
  import vte_tile_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Ownership
  input  logic             residual_set,
  input  logic             engine_owns_ks,
  input  logic             stream_owns_im,
  input  logic             frame_busy,

  // MAC operand fetch
  input  logic [1:0]       fetch_row_ce,
  input  logic [3:0]       fetch_row_code,
  input  logic [BANKS-1:0] fetch_row_banks,
  input  logic [7:0]       fetch_row_addr,
  input  logic             fetch_shared_ce,
  input  logic [4:0]       fetch_shared_bank,
  input  logic [BANKS-1:0] fetch_shared_banks,
  input  logic [7:0]       fetch_shared_addr,
  input  logic [1:0]       fetch_partial_ce,
  input  logic [3:0]       fetch_partial_code,
  input  logic [BANKS-1:0] fetch_partial_banks,
  input  logic [7:0]       fetch_partial_addr,
  output logic [127:0]     row_operand [2],
  output logic [127:0]     shared_operand,
  output logic [127:0]     partial_operand [2],

  // Token and weight beats
  input  logic [BANKS-1:0] beat_banks,
  input  logic [7:0]       beat_token_addr,
  input  logic [7:0]       beat_weight_addr,
  input  logic [127:0]     beat_data,

  // Vector unit
  input  logic [1:0]       vector_rd_ce,
  input  logic [3:0]       vector_rd_code,
  input  logic [BANKS-1:0] vector_rd_banks,
  input  logic [7:0]       vector_rd_addr,
  output logic [127:0]     vector_rdata [2],
  input  logic [BANKS-1:0] vector_wr_banks,
  input  logic [7:0]       vector_wr_addr,
  input  logic [127:0]     vector_wdata [2],

  // Merge unit
  input  logic [3:0]       ks_ce,
  input  logic             ks_we,
  input  logic [7:0]       ks_addr,
  input  logic [127:0]     ks_wdata,
  output logic [127:0]     ks_rdata [4],
  input  logic [5:0]       wk_ce,
  input  logic             wk_we,
  input  logic [7:0]       wk_addr,
  input  logic [127:0]     wk_wdata,
  output logic [127:0]     wk_rdata [6],
  input  logic             merge_im_ce,
  input  logic             merge_im_we,
  input  logic [6:0]       merge_im_addr,
  input  logic [63:0]      merge_im_wdata,

  // Token stream
  input  logic             stream_im_ce,
  input  logic             stream_im_we,
  input  logic [6:0]       stream_im_addr,
  input  logic [63:0]      stream_im_wdata,
  output logic [63:0]      im_rdata
);

  localparam int SOURCES = 8;

  // ------------------------------------------------------------------------
  // Requests by source
  // ------------------------------------------------------------------------

  logic [BANKS-1:0] hit_row;
  logic [BANKS-1:0] hit_shared;
  logic [BANKS-1:0] hit_partial;
  logic [BANKS-1:0] hit_beat;
  logic [BANKS-1:0] hit_vector_rd;
  logic [BANKS-1:0] hit_vector_wr;
  logic [BANKS-1:0] hit_ks;
  logic [BANKS-1:0] hit_wk;
  logic [3:0]       ks_owned;
  logic             working_set;

  assign working_set = ~residual_set;
  assign ks_owned    = engine_owns_ks ? 4'b0000 : ks_ce;

  // The engine's requesters send their banks decoded from registers
  always_comb begin
    hit_row       = fetch_row_banks;
    hit_shared    = fetch_shared_banks;
    hit_partial   = fetch_partial_banks;
    hit_vector_rd = vector_rd_banks;
    hit_vector_wr = vector_wr_banks;
    hit_beat      = beat_banks;
    hit_ks     = '0;
    hit_ks[BANK_KS +: 4] = ks_owned;
    hit_wk     = '0;
    if (working_set) begin
      hit_wk[6 +: 6] = wk_ce;
    end else begin
      hit_wk[0 +: 6] = wk_ce;
    end
  end

  // ------------------------------------------------------------------------
  // Bank requests
  // ------------------------------------------------------------------------

  // The merge unit's request is the default of each bank, taken whenever no
  // engine source hits it, so its late signals pass one multiplexer only.
  logic [BANKS-1:0]   bank_ce;
  logic [BANKS-1:0]   bank_we;
  logic [7:0]         bank_addr [BANKS];
  logic [SOURCES-1:0] bank_sources [BANKS];
  logic [BANKS-1:0]   engine_hit;
  logic [BANKS-1:0]   merge_hit;
  logic [7:0]         engine_addr [BANKS];
  logic [7:0]         merge_addr [BANKS];
  logic               merge_we [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_sources[b] = {hit_wk[b], hit_ks[b], hit_vector_wr[b], hit_vector_rd[b],
                         hit_beat[b], hit_partial[b], hit_shared[b], hit_row[b]};
      engine_hit[b] = hit_row[b] | hit_shared[b] | hit_partial[b] | hit_beat[b]
                    | hit_vector_rd[b] | hit_vector_wr[b];
      merge_hit[b]  = hit_ks[b] | hit_wk[b];
      engine_addr[b] = ({8{hit_row[b]}}       & fetch_row_addr)
                     | ({8{hit_shared[b]}}    & fetch_shared_addr)
                     | ({8{hit_partial[b]}}   & fetch_partial_addr)
                     | ({8{hit_beat[b]}}      & (b < 12 ? beat_token_addr : beat_weight_addr))
                     | ({8{hit_vector_rd[b]}} & vector_rd_addr)
                     | ({8{hit_vector_wr[b]}} & vector_wr_addr);
      if (b >= BANK_KS && b < BANK_W) begin
        merge_addr[b] = ks_addr;
        merge_we[b]   = ks_we;
      end else if (b < 12) begin
        merge_addr[b] = wk_addr;
        merge_we[b]   = wk_we;
      end else begin
        merge_addr[b] = '0;
        merge_we[b]   = 1'b0;
      end
      bank_ce[b] = engine_hit[b] | merge_hit[b];
      if (engine_hit[b]) begin
        bank_we[b]   = hit_beat[b] | hit_vector_wr[b];
        bank_addr[b] = engine_addr[b];
      end else begin
        bank_we[b]   = merge_we[b];
        bank_addr[b] = merge_addr[b];
      end
    end
  end

`ifndef SYNTHESIS
  // The simulator can start from random state with the reset
  // released, so the checks wait until a reset has been seen.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // One access per bank and cycle
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int b = 0; b < BANKS; b++) begin
        assert ((bank_sources[b] & (bank_sources[b] - 1'b1)) == '0)
          else $error("bank %0d has two requests in one cycle", b);
      end
    end
  end
`endif

  // ------------------------------------------------------------------------
  // Write buses, one register for the banks of each bus
  // ------------------------------------------------------------------------

  // Buses: 0-3 token sets (set, parity), 4-5 Q/K/V by parity, 6-7 key sums
  // by parity, 8 weights
  localparam int BUSES = 9;

  logic [BUSES-1:0] bus_load;
  logic [127:0]     bus_data_d [BUSES];
  logic [127:0]     bus_data_q [BUSES];
  logic [2:0]       bus_writers [BUSES];

  // A bus register loads only for a writer, so its data multiplexer is
  // steered by registered signals alone: the vector unit's write, then
  // the frame state, since token beats are written only while the tile is
  // idle and the merge unit writes only while a frame runs.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int q = 0; q < 2; q++) begin
        automatic int bus = 2 * s + q;
        automatic logic beat_write;
        automatic logic vector_write;
        automatic logic merge_write;
        beat_write   = |hit_beat[6*s + 3*q +: 3];
        vector_write = |hit_vector_wr[6*s + 3*q +: 3];
        merge_write  = wk_we & (|hit_wk[6*s + 3*q +: 3]);
        bus_writers[bus] = {merge_write, vector_write, beat_write};
        bus_load[bus]    = beat_write | vector_write | merge_write;
        if (vector_write) begin
          bus_data_d[bus] = vector_wdata[q];
        end else if (frame_busy) begin
          bus_data_d[bus] = wk_wdata;
        end else begin
          bus_data_d[bus] = beat_data;
        end
      end
    end
    for (int q = 0; q < 2; q++) begin
      automatic logic vector_write;
      automatic logic merge_write;
      vector_write = hit_vector_wr[BANK_Q + q] | hit_vector_wr[BANK_K + q] | hit_vector_wr[BANK_V + q];
      bus_writers[4 + q] = {2'b00, vector_write};
      bus_load[4 + q]    = vector_write;
      bus_data_d[4 + q]  = vector_wdata[q];
      vector_write = |hit_vector_wr[BANK_KS + 2*q +: 2];
      merge_write  = ks_we & (|hit_ks[BANK_KS + 2*q +: 2]);
      bus_writers[6 + q] = {1'b0, merge_write, vector_write};
      bus_load[6 + q]    = vector_write | merge_write;
      bus_data_d[6 + q]  = vector_write ? vector_wdata[q] : ks_wdata;
    end
    bus_writers[8] = {2'b00, |hit_beat[BANK_W +: 6]};
    bus_load[8]    = |hit_beat[BANK_W +: 6];
    bus_data_d[8]  = beat_data;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int bus = 0; bus < BUSES; bus++) begin
        assert ((bus_writers[bus] & (bus_writers[bus] - 1'b1)) == '0)
          else $error("write bus %0d has two writers in one cycle", bus);
      end
      for (int bus = 0; bus < 4; bus++) begin
        assert (frame_busy ? !bus_writers[bus][0] : !bus_writers[bus][2])
          else $error("write bus %0d: a token beat in a frame or a merge write between frames", bus);
      end
    end
  end
`endif

  for (genvar bus = 0; bus < BUSES; bus++) begin : g_bus
    logic         bus_clk;
    logic [127:0] data_q;

    vte_clk_gate u_bus_gate (
      .clk         (clk),
      .enable      (bus_load[bus]),
      .test_enable (scan_en),
      .gated_clk   (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
      data_q <= bus_data_d[bus];
    end

    assign bus_data_q[bus] = data_q;
  end

  // ------------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------------

  logic [127:0] bank_rdata [BANKS];

  function automatic int bus_of(input int bank);
    int bus;
    if (bank < 12) begin
      bus = 2 * (bank / 6) + ((bank % 6) / 3);
    end else if (bank < BANK_KS) begin
      bus = 4 + (bank % 2);
    end else if (bank < BANK_W) begin
      bus = 6 + (bank - BANK_KS) / 2;
    end else begin
      bus = 8;
    end
    return bus;
  endfunction

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    vte_sram_256x128 u_sram (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .ce      (bank_ce[b]),
      .we      (bank_we[b]),
      .addr    (bank_addr[b]),
      .wdata_q (bus_data_q[bus_of(b)]),
      .rdata   (bank_rdata[b])
    );
  end

  // Importance memory
  logic        im_ce;
  logic        im_we;
  logic [6:0]  im_addr;
  logic [63:0] im_wdata;
  logic        merge_im_owned;

  assign merge_im_owned = merge_im_ce & ~stream_owns_im;
  assign im_ce    = merge_im_owned | stream_im_ce;
  assign im_we    = (merge_im_owned & merge_im_we) | (stream_im_ce & stream_im_we);
  assign im_addr  = ({7{merge_im_owned}} & merge_im_addr) | ({7{stream_im_ce}} & stream_im_addr);
  assign im_wdata = ({64{merge_im_owned}} & merge_im_wdata) | ({64{stream_im_ce}} & stream_im_wdata);

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(merge_im_owned && stream_im_ce))
        else $error("importance memory has two requests in one cycle");
    end
  end
`endif

  vte_sram_128x64 u_importance (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce      (im_ce),
    .we      (im_we),
    .addr    (im_addr),
    .wdata   (im_wdata),
    .rdata   (im_rdata)
  );

  // ------------------------------------------------------------------------
  // Read networks, registered once beside the banks
  // ------------------------------------------------------------------------

  // Request fields are delayed to the cycle before the bank registers hold
  // the read data, then decoded into one select per candidate bank.
  localparam int READ_DELAY = 3;

  // Selects are kept once per row and half word to bound their fanout
  localparam int HALVES    = 2;
  localparam int HALF_BITS = 128 / HALVES;

  // Candidate banks of the shared operand lie along the whole south row,
  // K at its west end, the weights in the middle and V to the east. Each
  // half of the row has its own network register, and the operand is the
  // register of the half that was read. The selects are kept once per
  // quarter word.
  localparam int SHARED_BANKS = 10;
  localparam int SHARED_HALF  = SHARED_BANKS / 2;
  localparam int QUARTERS     = 4;
  localparam int QUARTER_BITS = 128 / QUARTERS;

  // West K0, K1, W0, W1, W2, then east W3, W4, W5, V0, V1
  function automatic int shared_candidate(input int index);
    int bank;
    case (index)
      0:       bank = BANK_K;
      1:       bank = BANK_K + 1;
      8:       bank = BANK_V;
      9:       bank = BANK_V + 1;
      default: bank = BANK_W + index - 2;
    endcase
    return bank;
  endfunction

  logic [1:0] row_valid     [READ_DELAY];
  logic [3:0] row_code      [READ_DELAY-1];
  logic       shared_valid  [READ_DELAY];
  logic [4:0] shared_bank   [READ_DELAY-1];
  logic [1:0] partial_valid [READ_DELAY];
  logic [3:0] partial_code  [READ_DELAY-1];
  logic [1:0] vector_valid  [READ_DELAY];
  logic [3:0] vector_code   [READ_DELAY-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < READ_DELAY; d++) begin
        row_valid[d]     <= '0;
        shared_valid[d]  <= 1'b0;
        partial_valid[d] <= '0;
        vector_valid[d]  <= '0;
      end
    end else begin
      row_valid[0]     <= fetch_row_ce;
      shared_valid[0]  <= fetch_shared_ce;
      partial_valid[0] <= fetch_partial_ce;
      vector_valid[0]  <= vector_rd_ce;
      for (int d = 1; d < READ_DELAY; d++) begin
        row_valid[d]     <= row_valid[d-1];
        shared_valid[d]  <= shared_valid[d-1];
        partial_valid[d] <= partial_valid[d-1];
        vector_valid[d]  <= vector_valid[d-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    row_code[0]     <= fetch_row_code;
    shared_bank[0]  <= fetch_shared_bank;
    partial_code[0] <= fetch_partial_code;
    vector_code[0]  <= vector_rd_code;
    for (int d = 1; d < READ_DELAY - 1; d++) begin
      row_code[d]     <= row_code[d-1];
      shared_bank[d]  <= shared_bank[d-1];
      partial_code[d] <= partial_code[d-1];
      vector_code[d]  <= vector_code[d-1];
    end
  end

  // One-hot selects: row operands from the token sets and Q, K, V (codes
  // 0-8), partial sums from the key-sum banks (codes 9-10), vector reads
  // from the token sets (codes 0-5)
  logic [8:0]              row_pick     [2][HALVES];
  logic [1:0]              partial_pick [2][HALVES];
  logic [5:0]              vector_pick  [2][HALVES];
  logic [SHARED_BANKS-1:0] shared_pick  [QUARTERS];
  logic                    shared_east;

  always_ff @(posedge clk) begin
    for (int h = 0; h < HALVES; h++) begin
      for (int q = 0; q < 2; q++) begin
        for (int code = 0; code < 9; code++) begin
          row_pick[q][h][code] <= row_code[READ_DELAY-2] == 4'(code);
        end
        for (int code = 0; code < 2; code++) begin
          partial_pick[q][h][code] <= partial_code[READ_DELAY-2] == 4'(CODE_KS + code);
        end
        for (int code = 0; code < 6; code++) begin
          vector_pick[q][h][code] <= vector_code[READ_DELAY-2] == 4'(code);
        end
      end
    end
    for (int k = 0; k < QUARTERS; k++) begin
      for (int c = 0; c < SHARED_BANKS; c++) begin
        shared_pick[k][c] <= shared_bank[READ_DELAY-2] == 5'(shared_candidate(c));
      end
    end
    shared_east <= 1'b0;
    for (int c = SHARED_HALF; c < SHARED_BANKS; c++) begin
      if (shared_bank[READ_DELAY-2] == 5'(shared_candidate(c))) begin
        shared_east <= 1'b1;
      end
    end
  end

  logic [127:0] row_select     [2];
  logic [127:0] partial_select [2];
  logic [127:0] vector_select  [2];
  logic [127:0] shared_select [2];

  always_comb begin
    for (int h = 0; h < HALVES; h++) begin
      for (int q = 0; q < 2; q++) begin
        row_select[q][HALF_BITS*h +: HALF_BITS]     = '0;
        partial_select[q][HALF_BITS*h +: HALF_BITS] = '0;
        vector_select[q][HALF_BITS*h +: HALF_BITS]  = '0;
        for (int code = 0; code < 9; code++) begin
          row_select[q][HALF_BITS*h +: HALF_BITS] |=
            {HALF_BITS{row_pick[q][h][code]}}
            & bank_rdata[pair_bank(4'(code), q[0])][HALF_BITS*h +: HALF_BITS];
        end
        for (int code = 0; code < 2; code++) begin
          partial_select[q][HALF_BITS*h +: HALF_BITS] |=
            {HALF_BITS{partial_pick[q][h][code]}}
            & bank_rdata[pair_bank(4'(CODE_KS + code), q[0])][HALF_BITS*h +: HALF_BITS];
        end
        for (int code = 0; code < 6; code++) begin
          vector_select[q][HALF_BITS*h +: HALF_BITS] |=
            {HALF_BITS{vector_pick[q][h][code]}}
            & bank_rdata[pair_bank(4'(code), q[0])][HALF_BITS*h +: HALF_BITS];
        end
      end
    end
    for (int side = 0; side < 2; side++) begin
      for (int k = 0; k < QUARTERS; k++) begin
        shared_select[side][QUARTER_BITS*k +: QUARTER_BITS] = '0;
        for (int c = SHARED_HALF * side; c < SHARED_HALF * (side + 1); c++) begin
          shared_select[side][QUARTER_BITS*k +: QUARTER_BITS] |=
            {QUARTER_BITS{shared_pick[k][c]}}
            & bank_rdata[shared_candidate(c)][QUARTER_BITS*k +: QUARTER_BITS];
        end
      end
    end
  end

  for (genvar q = 0; q < 2; q++) begin : g_network
    logic         row_clk;
    logic         partial_clk;
    logic         vector_clk;

    vte_clk_gate u_row_gate (
      .clk         (clk),
      .enable      (row_valid[READ_DELAY-1][q]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    vte_clk_gate u_partial_gate (
      .clk         (clk),
      .enable      (partial_valid[READ_DELAY-1][q]),
      .test_enable (scan_en),
      .gated_clk   (partial_clk)
    );

    vte_clk_gate u_vector_gate (
      .clk         (clk),
      .enable      (vector_valid[READ_DELAY-1][q]),
      .test_enable (scan_en),
      .gated_clk   (vector_clk)
    );

    logic [127:0] row_q;
    logic [127:0] partial_q;
    logic [127:0] vector_q;

    always_ff @(posedge row_clk) begin
      row_q <= row_select[q];
    end

    always_ff @(posedge partial_clk) begin
      partial_q <= partial_select[q];
    end

    always_ff @(posedge vector_clk) begin
      vector_q <= vector_select[q];
    end

    assign row_operand[q]     = row_q;
    assign partial_operand[q] = partial_q;
    assign vector_rdata[q]    = vector_q;
  end

  logic [127:0] shared_half [2];
  logic         shared_side;

  for (genvar side = 0; side < 2; side++) begin : g_shared
    logic         half_clk;
    logic [127:0] half_q;

    vte_clk_gate u_half_gate (
      .clk         (clk),
      .enable      (shared_valid[READ_DELAY-1] && shared_east == side[0]),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      half_q <= shared_select[side];
    end

    assign shared_half[side] = half_q;
  end

  always_ff @(posedge clk) begin
    if (shared_valid[READ_DELAY-1]) begin
      shared_side <= shared_east;
    end
  end

  assign shared_operand = shared_side ? shared_half[1] : shared_half[0];

  // Merge unit reads straight from the bank registers
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ks_rdata[k] = bank_rdata[BANK_KS + k];
    end
    for (int k = 0; k < 6; k++) begin
      wk_rdata[k] = working_set ? bank_rdata[6 + k] : bank_rdata[k];
    end
  end

endmodule
