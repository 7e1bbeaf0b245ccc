// ==========================================================================
// vte_tb.sv
// Self-checking testbench of the VTE top
// ==========================================================================

`timescale 1ns/1ps

// ============================================================ slice probe ==
// The sign-off bench may not look inside the design, so the probe is built
// only with BENCH_PROBES defined, as the long runs are.
`ifdef BENCH_PROBES

package vte_tb_pkg;

  int           slice_write_tile [$];
  realtime      slice_write_time [$];
  logic [127:0] slice_write_data [$];

endpackage

// Bound into every 256x128 macro. Only the weight banks of the six tiles
// record their writes, with the data written. The tile and bank are read
// from the instance path, which the tiles keep in the netlists too.
module vte_tb_slice_probe (
  input logic         clk,
  input logic         ce_in,
  input logic         we_in,
  input logic [127:0] wd_in
);

  int tile = -1;
  int bank = -1;

  function automatic int index_after(input string path, input string key);
    int at;
    int value;
    at = -1;
    for (int n = 0; n + key.len() <= path.len() && at < 0; n++) begin
      if (path.substr(n, n + key.len() - 1) == key) begin
        at = n + key.len();
      end
    end
    if (at < 0) begin
      return -1;
    end

    // A bracket or an escaped form may stand between name and index
    while (at < path.len() && path[at] != "." && (path[at] < "0" || path[at] > "9")) begin
      at++;
    end
    value = -1;
    while (at < path.len() && path[at] >= "0" && path[at] <= "9") begin
      value = (value < 0 ? 0 : 10 * value) + int'(path[at] - "0");
      at++;
    end
    return value;
  endfunction

  initial begin
    tile = index_after($sformatf("%m"), "u_tile");
    bank = index_after($sformatf("%m"), "g_bank");
  end

  always @(posedge clk) begin
    if (tile >= 0 && tile < 6 && bank >= vte_tile_pkg::BANK_W && ce_in === 1'b1 && we_in === 1'b1) begin
      vte_tb_pkg::slice_write_tile.push_back(tile);
      vte_tb_pkg::slice_write_time.push_back($realtime);
      vte_tb_pkg::slice_write_data.push_back(wd_in);
    end
  end

endmodule

bind fakeram_256x128 vte_tb_slice_probe u_slice_probe (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in),
  .wd_in (wd_in)
);

`endif

// ================================================================ bench ==
module vte_tb;

  // ================================================================ sizes ==
  localparam int TILES            = 6;
  localparam int SCAN_WIDTH       = vte_top_pkg::SCAN_CHAINS;
  localparam int SLICE_BEATS      = 768;
  localparam int SET_SLICES       = 36;
  localparam int WEIGHT_BEATS     = 2 * SET_SLICES * SLICE_BEATS;
  localparam int MAX_TOKEN_BEATS  = TILES * 128 * 12;
  localparam int MAX_PLAN         = 1024;
  localparam int MAX_SLICE_TIMES  = 4096;
  localparam real REG_PERIOD_NS   = 10.0;

  // Register map
  localparam logic [15:0] ADDR_ID         = 16'h0000;
  localparam logic [15:0] ADDR_LANES      = 16'h0004;
  localparam logic [15:0] ADDR_CONTROL    = 16'h0008;
  localparam logic [15:0] ADDR_STATUS     = 16'h000C;
  localparam logic [15:0] ADDR_TOKENS     = 16'h0010;
  localparam logic [15:0] ADDR_LAYERS     = 16'h0014;
  localparam logic [15:0] ADDR_MERGE      = 16'h0018;
  localparam logic [15:0] ADDR_SHIFT_QKV  = 16'h001C;
  localparam logic [15:0] ADDR_SHIFT_ATTN = 16'h0020;
  localparam logic [15:0] ADDR_SHIFT_MLP  = 16'h0024;

  localparam logic [31:0] ID_VALUE  = 32'h5654_4531;
  localparam logic [31:0] START     = 32'h1;
  localparam logic [31:0] CLEAR_ERR = 32'h2;

  // ================================================================ ports ==
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  wgt_tvalid = 1'b0;
  logic                  wgt_tready;
  logic [127:0]          wgt_tdata = '0;
  logic                  wgt_tlast = 1'b0;
  logic                  tok_tvalid = 1'b0;
  logic                  tok_tready;
  logic [127:0]          tok_tdata = '0;
  logic                  tok_tlast = 1'b0;
  logic [2:0]            tok_tdest = '0;
  logic                  res_tvalid;
  logic                  res_tready = 1'b0;
  logic [127:0]          res_tdata;
  logic                  res_tlast;
  logic [2:0]            res_tid;
  logic                  reg_clk = 1'b0;
  logic                  reg_rst_n = 1'b0;
  logic                  reg_req = 1'b0;
  logic                  reg_write = 1'b0;
  logic [15:0]           reg_addr = '0;
  logic [31:0]           reg_wdata = '0;
  logic                  reg_ack;
  logic [31:0]           reg_rdata;
  logic                  test_mode = 1'b0;
  logic                  scan_en = 1'b0;
  logic                  scan_clk_top = 1'b0;
  logic                  scan_clk_p0 = 1'b0;
  logic                  scan_clk_p1 = 1'b0;
  logic                  scan_clk_p2 = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  logic [SCAN_WIDTH-1:0] scan_out;

  vte_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .wgt_tvalid   (wgt_tvalid),
    .wgt_tready   (wgt_tready),
    .wgt_tdata    (wgt_tdata),
    .wgt_tlast    (wgt_tlast),
    .tok_tvalid   (tok_tvalid),
    .tok_tready   (tok_tready),
    .tok_tdata    (tok_tdata),
    .tok_tlast    (tok_tlast),
    .tok_tdest    (tok_tdest),
    .res_tvalid   (res_tvalid),
    .res_tready   (res_tready),
    .res_tdata    (res_tdata),
    .res_tlast    (res_tlast),
    .res_tid      (res_tid),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_clk_top (scan_clk_top),
    .scan_clk_p0  (scan_clk_p0),
    .scan_clk_p1  (scan_clk_p1),
    .scan_clk_p2  (scan_clk_p2),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // =============================================================== clocks ==
  real period_ns = 0.7407;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The register clock starts off the core clock's grid
  initial begin
    #3.3;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // =============================================================== checks ==
  int errors = 0;
  string test_name = "workload";
  logic checks_armed = 1'b0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  task automatic finish_run();
`ifdef BENCH_PROBES
    broadcast_report();
`endif
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog, in core cycles
  longint watchdog_cycles = 400000;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("ERROR watchdog: run %s still going after %0d cycles", test_name, cycle);
      errors++;
      finish_run();
    end
  end

  // Simple generator, so that every simulator draws the same stream
  logic [31:0] random_state = 32'h1234_5678;

  function automatic int unsigned draw(input int unsigned range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % range;
  endfunction

  // ============================================================ case data ==
  logic [31:0]  meta       [0:63];
  logic [15:0]  plan_mem   [0:MAX_PLAN-1];
  logic [127:0] token_mem  [0:MAX_TOKEN_BEATS-1];
  logic [127:0] expect_mem [0:MAX_TOKEN_BEATS-1];
  logic [127:0] weight_mem [0:WEIGHT_BEATS-1];

  string case_name;
  int    case_tokens;
  int    case_final_tokens;
  int    case_plan_length;
  longint case_cycles;

  initial begin
    $readmemh("tests/cases/weights.hex", weight_mem);
  end

  task automatic load_case(input string name);
    int t;
    longint work;
    case_name = name;
    $readmemh({"tests/cases/", name, "/meta.hex"}, meta);
    $readmemh({"tests/cases/", name, "/plan.hex"}, plan_mem);
    $readmemh({"tests/cases/", name, "/tokens.hex"}, token_mem);
    $readmemh({"tests/cases/", name, "/expect.hex"}, expect_mem);
    if (meta[10] != TILES) begin
      fail($sformatf("case %s is not a case of the top", name));
    end
    case_tokens       = int'(meta[0]);
    case_final_tokens = int'(meta[11]);
    case_plan_length  = int'(meta[12]);

    // Cycle bound: each layer at most its weight stream or its computation,
    // which scales with the lanes, doubled
    case_cycles = 20000;
    for (int layer = 0; layer < int'(meta[1]); layer++) begin
      t = int'(meta[40 + layer]);
      work = (13824 * t + 12 * t * t) * 16 / vte_tile_pkg::LANES;
      case_cycles += 2 * ((work > 36 * SLICE_BEATS) ? work : 36 * SLICE_BEATS);
    end
  endtask

  // ======================================================= weight stream ==
  // The source keeps a beat valid until it is taken, and may idle between
  // beats. slice_time holds when the first beat of each slice was taken,
  // counted from the last restart of the weight order.
  int      weight_plan [$];
  logic    weight_restart = 1'b0;
  int      weight_beat = 0;
  int      weight_gap_percent = 0;
  int      slices_queued = 0;
  int      slices_begun = 0;
  longint  weight_beats_taken = 0;
  realtime slice_time [0:MAX_SLICE_TIMES-1];
  longint  weight_hold_at = -1;
  realtime weight_release_time = 0.0;

  always @(posedge clk) begin
    if (wgt_tvalid && wgt_tready) begin
      weight_beats_taken++;
      if (weight_beat == 0 && slices_begun < MAX_SLICE_TIMES) begin
        slice_time[slices_begun] = $realtime;
      end
      if (weight_beat == 0) begin
        slices_begun++;
      end
      weight_beat++;
      if (weight_beat == SLICE_BEATS) begin
        weight_beat = 0;
        void'(weight_plan.pop_front());
      end
    end

    if (weight_restart || !(wgt_tvalid && !wgt_tready)) begin
      weight_restart = 1'b0;
      if (weight_plan.size() > 0 && weight_beats_taken != weight_hold_at &&
          (weight_gap_percent == 0 || draw(100) >= weight_gap_percent)) begin
        wgt_tvalid <= 1'b1;
        wgt_tdata  <= weight_mem[weight_plan[0] * SLICE_BEATS + weight_beat];
        wgt_tlast  <= (weight_beat == SLICE_BEATS - 1);
      end else begin
        wgt_tvalid <= 1'b0;
      end
    end
  end

  task automatic queue_weights();
    for (int n = 0; n < case_plan_length; n++) begin
      weight_plan.push_back(int'(plan_mem[n]));
    end
    slices_queued += case_plan_length;
  endtask

`ifdef BENCH_PROBES
  // ===================================================== weight broadcast ==
  // With the slice probes, every weight beat taken at the port is followed
  // to its slice buffer write in each tile. All six tiles must write it in one cycle, at most
  // BROADCAST_CYCLES after the edge at which the input register captured it,
  // which is the edge of the handshake. Beats in flight at a core reset or
  // in test mode are dropped, together with any write that follows them.
  localparam int BROADCAST_CYCLES = 6;

  typedef struct {
    realtime      taken;
    logic [127:0] data;
    int           writes;
    realtime      written;
  } broadcast_beat_t;

  broadcast_beat_t broadcast_queue [$];
  int              broadcast_next [TILES];
  longint          broadcast_beats = 0;
  int              broadcast_cycles_min = 0;
  int              broadcast_cycles_max = 0;
  int              broadcast_tile_max [TILES];

  initial begin
    for (int tile = 0; tile < TILES; tile++) begin
      broadcast_next[tile] = 0;
      broadcast_tile_max[tile] = 0;
    end
  end

  function automatic int cycles_between(input realtime from, input realtime to);
    return $rtoi((to - from) / period_ns + 0.5);
  endfunction

  function automatic void broadcast_flush();
    broadcast_queue.delete();
    vte_tb_pkg::slice_write_tile.delete();
    vte_tb_pkg::slice_write_time.delete();
    vte_tb_pkg::slice_write_data.delete();
    for (int tile = 0; tile < TILES; tile++) begin
      broadcast_next[tile] = 0;
    end
  endfunction

  function automatic void broadcast_report();
    if (broadcast_beats > 0) begin
      $display("weight broadcast: %0d beats, all six tiles in one cycle, %0d to %0d cycles after capture",
               broadcast_beats, broadcast_cycles_min, broadcast_cycles_max);
      $display("weight broadcast: tiles 2 and 5, farthest from the input register, at most %0d and %0d cycles",
               broadcast_tile_max[2], broadcast_tile_max[5]);
    end
  endfunction

  // Capture edges
  always @(posedge clk) begin
    broadcast_beat_t beat;
    if (wgt_tvalid && wgt_tready) begin
      beat.taken   = $realtime;
      beat.data    = wgt_tdata;
      beat.writes  = 0;
      beat.written = 0.0;
      broadcast_queue.push_back(beat);
    end
  end

  // Broadcast monitor, between edges, once the probes have recorded
  always @(negedge clk) begin
    int writer;
    realtime write_time;
    logic [127:0] write_data;
    int latency;

    if (!checks_armed || !rst_n || test_mode) begin
      broadcast_flush();
    end else begin
      while (vte_tb_pkg::slice_write_tile.size() > 0) begin
        writer = vte_tb_pkg::slice_write_tile.pop_front();
        write_time = vte_tb_pkg::slice_write_time.pop_front();
        write_data = vte_tb_pkg::slice_write_data.pop_front();
        if (broadcast_next[writer] >= broadcast_queue.size()) begin
          fail($sformatf("tile %0d wrote a slice buffer with no weight beat in flight", writer));
        end else begin
          latency = cycles_between(broadcast_queue[broadcast_next[writer]].taken, write_time);
          if (write_data !== broadcast_queue[broadcast_next[writer]].data) begin
            fail($sformatf("tile %0d wrote %032h for the weight beat %032h", writer, write_data,
                           broadcast_queue[broadcast_next[writer]].data));
          end
          if (broadcast_queue[broadcast_next[writer]].writes == 0) begin
            broadcast_queue[broadcast_next[writer]].written = write_time;
          end else if (cycles_between(broadcast_queue[broadcast_next[writer]].written, write_time) != 0) begin
            fail($sformatf("tile %0d wrote the weight beat taken at %0.3f ns in another cycle than the other tiles",
                           writer, broadcast_queue[broadcast_next[writer]].taken));
          end
          broadcast_queue[broadcast_next[writer]].writes++;
          if (latency > broadcast_tile_max[writer]) begin
            broadcast_tile_max[writer] = latency;
          end
          broadcast_next[writer]++;
        end
      end

      // Beats written by every tile
      while (broadcast_queue.size() > 0 && broadcast_queue[0].writes == TILES) begin
        latency = cycles_between(broadcast_queue[0].taken, broadcast_queue[0].written);
        if (latency > BROADCAST_CYCLES) begin
          fail($sformatf("weight beat taken at %0.3f ns written %0d cycles after its capture, over %0d",
                         broadcast_queue[0].taken, latency, BROADCAST_CYCLES));
        end
        if (broadcast_beats == 0 || latency < broadcast_cycles_min) begin
          broadcast_cycles_min = latency;
        end
        if (latency > broadcast_cycles_max) begin
          broadcast_cycles_max = latency;
        end
        broadcast_beats++;
        void'(broadcast_queue.pop_front());
        for (int tile = 0; tile < TILES; tile++) begin
          broadcast_next[tile]--;
        end
      end

      // A beat that some tile has not written in time
      if (broadcast_queue.size() > 0 &&
          $realtime - broadcast_queue[0].taken > (BROADCAST_CYCLES + 0.5) * period_ns) begin
        fail($sformatf("weight beat taken at %0.3f ns not written by all six tiles within %0d cycles (%0d did)",
                       broadcast_queue[0].taken, BROADCAST_CYCLES, broadcast_queue[0].writes));
        broadcast_flush();
      end
    end
  end
`endif

  // ======================================================== token stream ==
  typedef struct {
    logic [127:0] data;
    logic [2:0]   dest;
    logic         last;
  } token_beat_t;

  token_beat_t token_queue [$];
  logic        token_restart = 1'b0;
  int          token_gap_percent = 0;
  int          tokens_taken [0:7];

  initial begin
    for (int n = 0; n < 8; n++) begin
      tokens_taken[n] = 0;
    end
  end

  always @(posedge clk) begin
    if (tok_tvalid && tok_tready) begin
      tokens_taken[tok_tdest]++;
      void'(token_queue.pop_front());
    end

    if (token_restart || !(tok_tvalid && !tok_tready)) begin
      token_restart = 1'b0;
      if (token_queue.size() > 0 && (token_gap_percent == 0 || draw(100) >= token_gap_percent)) begin
        tok_tvalid <= 1'b1;
        tok_tdata  <= token_queue[0].data;
        tok_tdest  <= token_queue[0].dest;
        tok_tlast  <= token_queue[0].last;
      end else begin
        tok_tvalid <= 1'b0;
      end
    end
  end

  // Each tile's beats in order; interleaved puts the tiles beat by beat
  task automatic queue_tokens(input bit interleaved);
    token_beat_t beat;
    int per_tile;
    per_tile = case_tokens * 12;
    if (!interleaved) begin
      for (int tile = 0; tile < TILES; tile++) begin
        for (int n = 0; n < per_tile; n++) begin
          beat.data = token_mem[tile * per_tile + n];
          beat.dest = 3'(tile);
          beat.last = (n == per_tile - 1);
          token_queue.push_back(beat);
        end
      end
    end else begin
      for (int n = 0; n < per_tile; n++) begin
        for (int tile = 0; tile < TILES; tile++) begin
          beat.data = token_mem[tile * per_tile + n];
          beat.dest = 3'(tile);
          beat.last = (n == per_tile - 1);
          token_queue.push_back(beat);
        end
      end
    end
  endtask

  task automatic queue_token_raw(input logic [127:0] data, input int dest, input bit last);
    token_beat_t beat;
    beat.data = data;
    beat.dest = 3'(dest);
    beat.last = last;
    token_queue.push_back(beat);
  endtask

  task automatic wait_tokens_taken();
    longint limit;
    limit = cycle + 200000;
    while (token_queue.size() > 0 && cycle < limit) begin
      @(posedge clk);
    end
    if (token_queue.size() > 0) begin
      fail($sformatf("%0d token beats never taken", token_queue.size()));
    end
  endtask

  // ============================================================= results ==
  typedef struct {
    logic [127:0] data;
    logic [2:0]   tid;
    logic         last;
  } result_beat_t;

  result_beat_t expect_queue [$];
  int           result_ready_percent = 100;
  longint       results_taken = 0;
  longint       stall_at [$];
  int           stall_length [$];
  int           stall_left = 0;
  realtime      first_result_time = 0.0;
  realtime      last_result_time = 0.0;
  logic         result_held = 1'b0;
  logic [131:0] result_held_beat;

  always @(posedge clk) begin
    result_beat_t expected;

    // In test mode the result port carries scan data
    if (res_tvalid && res_tready && !test_mode) begin
      if (results_taken == 0) begin
        first_result_time = $realtime;
      end
      last_result_time = $realtime;
      results_taken++;
      if (expect_queue.size() == 0) begin
        fail($sformatf("result beat %0d not expected: tile %0d data %032h", results_taken - 1, res_tid, res_tdata));
      end else begin
        expected = expect_queue.pop_front();
        if (res_tdata !== expected.data || res_tid !== expected.tid || res_tlast !== expected.last) begin
          fail($sformatf("result beat %0d of %s: got tile %0d last %0b %032h, model tile %0d last %0b %032h",
                         results_taken - 1, case_name, res_tid, res_tlast, res_tdata,
                         expected.tid, expected.last, expected.data));
        end
      end
    end

    // A result beat that was offered must stay until it is taken
    if (result_held && rst_n && !test_mode) begin
      if (!res_tvalid || {res_tid, res_tlast, res_tdata} !== result_held_beat) begin
        fail("result beat withdrawn or changed before it was taken");
      end
    end
    result_held      <= res_tvalid && !res_tready && rst_n && !test_mode;
    result_held_beat <= {res_tid, res_tlast, res_tdata};

    // Back-pressure: long stalls before given beats, else a random share
    // of cycles
    if (stall_left > 0) begin
      stall_left = stall_left - 1;
      res_tready <= 1'b0;
    end else if (stall_at.size() > 0 && results_taken == stall_at[0]) begin
      void'(stall_at.pop_front());
      stall_left = stall_length.pop_front() - 1;
      res_tready <= 1'b0;
    end else begin
      res_tready <= (result_ready_percent >= 100) || (draw(100) < result_ready_percent);
    end
  end

  // Stalls in ascending order of the beat they come before
  task automatic add_stall(input longint beat, input int cycles);
    stall_at.push_back(beat);
    stall_length.push_back(cycles);
  endtask

  task automatic queue_results();
    result_beat_t beat;
    int per_tile;
    per_tile = case_final_tokens * 12;
    for (int tile = 0; tile < TILES; tile++) begin
      for (int n = 0; n < per_tile; n++) begin
        beat.data = expect_mem[tile * per_tile + n];
        beat.tid  = 3'(tile);
        beat.last = (n == per_tile - 1);
        expect_queue.push_back(beat);
      end
    end
  endtask

  task automatic wait_results();
    longint limit;
    limit = cycle + case_cycles;
    while (expect_queue.size() > 0 && cycle < limit) begin
      @(posedge clk);
    end
    if (expect_queue.size() > 0) begin
      fail($sformatf("case %s: %0d result beats missing after %0d cycles", case_name, expect_queue.size(),
                     case_cycles));
    end
  endtask

  // ============================================================= monitors ==
  // A reset that falls on a clock edge leaves that edge's sampling open, so
  // the reset checks start 10 ps after the reset falls.
  logic rst_n_settled = 1'b0;

  always @(rst_n) begin
    rst_n_settled <= #0.01 rst_n;
  end

  // No handshake while the core reset is asserted, and at most one beat on
  // the downstream bus in a cycle.
  always @(posedge clk) begin
    if (!rst_n && !rst_n_settled && ((wgt_tvalid && wgt_tready) || (tok_tvalid && tok_tready) || (res_tvalid && res_tready))) begin
      fail("stream handshake completed while rst_n is asserted");
    end
    if (!rst_n && !rst_n_settled && reg_ack) begin
      fail("reg_ack high while rst_n is asserted");
    end
    if (wgt_tvalid && wgt_tready && tok_tvalid && tok_tready) begin
      fail("weight and token beat taken in the same cycle");
    end
  end

  // A token beat for tile 6 or 7 is always taken, and tokens come before
  // weights, so no weight beat is taken once such a beat has waited a
  // cycle. The first cycle is left free for the ready registers.
  logic dropped_waiting = 1'b0;

  always @(posedge clk) begin
    if (rst_n && dropped_waiting && tok_tvalid && tok_tdest >= 3'd6 && wgt_tvalid && wgt_tready) begin
      fail($sformatf("weight beat taken while a beat for tile %0d waits", tok_tdest));
    end
    dropped_waiting <= rst_n && tok_tvalid && tok_tdest >= 3'd6 && !tok_tready;
  end

  // The stream outputs and reg_ack fall with rst_n, before any clock edge
  always @(negedge rst_n) begin
    #0.05;
    if (!checks_armed) begin
      // power-on reset
    end else if (wgt_tready !== 1'b0 || tok_tready !== 1'b0 || res_tvalid !== 1'b0) begin
      fail("wgt_tready, tok_tready or res_tvalid still high after rst_n fell");
    end
    if (reg_ack !== 1'b0) begin
      fail("reg_ack still high after rst_n fell");
    end
  end

  always @(posedge reg_clk) begin
    if (!rst_n && !rst_n_settled && reg_ack) begin
      fail("reg_ack high on reg_clk while rst_n is asserted");
    end
  end

  // The design does not reset in shift, so neither reset may be asserted
  // while scan_en is high.
  always @(scan_en or rst_n or reg_rst_n) begin
    if (scan_en === 1'b1 && (rst_n !== 1'b1 || reg_rst_n !== 1'b1)) begin
      fail($sformatf("rst_n %b and reg_rst_n %b while scan_en is high", rst_n, reg_rst_n));
      finish_run();
    end
  end

  // No unknown control output once both resets have been released

  always @(posedge clk) begin
    if (checks_armed && rst_n && reg_rst_n) begin
      if ($isunknown({wgt_tready, tok_tready, res_tvalid, reg_ack})) begin
        fail("unknown value on wgt_tready, tok_tready, res_tvalid or reg_ack");
      end
      if (res_tvalid && $isunknown({res_tdata, res_tlast, res_tid})) begin
        fail("unknown value on a valid result beat");
      end
    end
  end

  // ======================================================== register port ==
  int reg_timeout = 3000;

  task automatic reg_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(posedge reg_clk);
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= addr;
    reg_wdata <= wdata;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < reg_timeout);
    if (waited >= reg_timeout) begin
      fail($sformatf("no reg_ack for %s of 0x%04h", write ? "write" : "read", addr));
    end
    rdata = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < reg_timeout);
    if (waited >= reg_timeout) begin
      fail($sformatf("reg_ack stuck high after 0x%04h", addr));
    end
  endtask

  // A read whose acknowledge the host holds: reg_req stays high
  task automatic hold_acknowledged_read(input logic [15:0] addr);
    int waited;
    @(posedge reg_clk);
    reg_req   <= 1'b1;
    reg_write <= 1'b0;
    reg_addr  <= addr;
    reg_wdata <= READ_WDATA;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < reg_timeout);
    if (waited >= reg_timeout) begin
      fail($sformatf("no reg_ack for read of 0x%04h", addr));
    end
  endtask

  task automatic reg_write_word(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  // reg_wdata is not used by a read, so reads drive all ones on it
  localparam logic [31:0] READ_WDATA = 32'hFFFF_FFFF;

  task automatic reg_read_word(input logic [15:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, READ_WDATA, data);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read_word(addr, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register 0x%04h reads %08h, expected %08h under mask %08h", what, addr, data,
                     value, mask));
    end
  endtask

  task automatic read_status(output logic busy, output logic error, output logic [5:0] tiles,
                             output logic [15:0] frames);
    logic [31:0] data;
    reg_read_word(ADDR_STATUS, data);
    busy   = data[0];
    error  = data[1];
    tiles  = data[13:8];
    frames = data[31:16];
  endtask

  // ============================================================== frames ==
  task automatic write_frame_registers();
    reg_write_word(ADDR_TOKENS, meta[0]);
    reg_write_word(ADDR_LAYERS, meta[1]);
    reg_write_word(ADDR_MERGE, meta[2]);
    reg_write_word(ADDR_SHIFT_QKV, meta[3] | (meta[4] << 8) | (meta[5] << 16));
    reg_write_word(ADDR_SHIFT_ATTN, meta[6] | (meta[7] << 8));
    reg_write_word(ADDR_SHIFT_MLP, meta[8] | (meta[9] << 8));
  endtask

  // Registers, tokens and weights of a case, then START
  task automatic start_case(input string name, input bit interleaved);
    load_case(name);
    write_frame_registers();
    queue_weights();
    queue_tokens(interleaved);
    wait_tokens_taken();
    reg_write_word(ADDR_CONTROL, START);
    queue_results();
  endtask

  task automatic wait_idle();
    logic busy, error;
    logic [5:0] tiles;
    logic [15:0] frames;
    int polls;
    polls = 0;
    do begin
      read_status(busy, error, tiles, frames);
      polls++;
    end while (busy && polls < 100);
    if (busy) begin
      fail("BUSY still high after the last result beat");
    end
  endtask

  task automatic run_case(input string name);
    start_case(name, 1'b0);
    wait_results();
    wait_idle();
  endtask

  // ============================================================== resets ==
  // Both streams start again from their first beat after a core reset, as a
  // source that is reset with the core would. Called while rst_n is low, so
  // the beats on the ports may change without a handshake.
  task automatic flush_streams();
    weight_restart = 1'b1;
    token_restart = 1'b1;
    weight_plan.delete();
    weight_beat = 0;
    slices_begun = 0;
    slices_queued = 0;
    token_queue.delete();
    expect_queue.delete();
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #0.2;
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    checks_armed = 1'b1;
  endtask

  // ================================================================ runs ==
  // Throughput: a 64-token frame measures a projection. The last beat of
  // slice 0 (K_0) is held back until LayerNorm 1 has long finished, so K_0
  // starts when that beat is taken, and the first beat of slice 2 (Q_0) is
  // taken when K_0 frees its buffer. The span between the two is the K_0
  // projection of 64 tokens plus a few cycles of bus latency; it came within
  // 11 cycles of the V_0 projection measured between the first beats of
  // slices 2 and 3, and saves one projection of simulation.

  // LayerNorm 1 of 64 tokens, at four channels a cycle whatever LANES is,
  // ends about 12,300 cycles after START
  localparam int LAYERNORM_WAIT = 15000;

  task automatic test_throughput();
    real proj;
    logic [31:0] lanes;

    watchdog_cycles = LAYERNORM_WAIT + 160000 * 16 / vte_tile_pkg::LANES;
    load_case("top_t64");
    write_frame_registers();
    weight_hold_at = SLICE_BEATS - 1;
    queue_weights();
    queue_tokens(1'b0);
    wait_tokens_taken();
    reg_write_word(ADDR_CONTROL, START);
    repeat (LAYERNORM_WAIT) @(posedge clk);
    weight_hold_at = -1;
    wait (weight_beats_taken == SLICE_BEATS);
    weight_release_time = $realtime;
    wait (slices_begun >= 3);
    proj = (slice_time[2] - weight_release_time) / period_ns;
    $display("FIGURE proj_cycles %0d", longint'(proj + 0.5));
    reg_read_word(ADDR_LANES, lanes);
    $display("FIGURE lanes %0d", lanes[4:0]);
    if (!(lanes[4:0] inside {5'd4, 5'd6, 5'd8, 5'd12, 5'd16})) begin
      fail($sformatf("LANES reads %0d", lanes[4:0]));
    end
    expect_queue.delete();
  endtask

  // Sustained workload, the power windows and every check that needs a
  // whole frame. The checked frame (+case, top_t4 by default) has four
  // tokens and one merge, so the merge unit runs on every tile and the
  // result length (three tokens) differs from the token count.
  //
  // rst_n alone first cuts a one-token frame in mid-traffic, 300 ps after
  // an edge, with a register write raised during the reset. Tokens and
  // weights of the checked frame, both with gaps, are presented in the first
  // cycle after the reset, with a partial load cut by tok_tlast for every
  // tile and beats for tiles 6 and 7, which are dropped. START is written
  // while weights and beats for tile 6 are pending. During the frame: START
  // while busy, reg_rst_n alone in mid-request with an access in its first
  // cycle, register writes held for the next frame, and the next frame's
  // tokens for tile 0, which wait until tile 0 is idle. The results see
  // stalls of res_tready before the first beat, inside and at both ends of
  // a tile's beats and before the last beat, with res_tready high between
  // them, so that the result credits run ahead of the tiles. A second frame
  // (+next, top_t2 by default) follows with no reset between, and its
  // results see random stalls: a result length, credits or a drain state
  // left over from the first frame shows in them. Its two tokens keep both
  // MAC rows busy in the MLP, which gives the power window.
  logic pending_done;

  task automatic test_workload();
    string name;
    string next;
    int second_slices;
    int second_beats;
    logic [31:0] frame_tokens;
    int per_tile;
    realtime frame_start;
    logic busy, error;
    logic [5:0] tiles;
    logic [15:0] frames;

    if (!$value$plusargs("case=%s", name)) begin
      name = "top_t4";
    end
    if (!$value$plusargs("next=%s", next)) begin
      next = "top_t2";
    end
    load_case(next);
    watchdog_cycles = 60000 + case_cycles;
    load_case(name);
    watchdog_cycles += case_cycles;
    frame_tokens = meta[0];
    per_tile = case_final_tokens * 12;

    // A frame cut by a core reset 300 ps after an edge, as in the failing
    // case of the review
    start_case("top_t1", 1'b0);
    wait (slices_begun >= 2);
    repeat (37) @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    pending_done = 1'b0;
    fork
      begin
        reg_write_word(ADDR_TOKENS, frame_tokens);
        pending_done = 1'b1;
      end
    join_none
    repeat (38) @(posedge clk);
    flush_streams();
    weight_gap_percent = 30;
    token_gap_percent = 25;
    load_case(name);
    queue_weights();
    for (int tile = 0; tile < TILES; tile++) begin
      for (int n = 0; n <= (tile * 5) % 7; n++) begin
        queue_token_raw({4{32'hDEAD_0000 | (tile << 8) | n}}, (tile + 3) % TILES, n == (tile * 5) % 7);
      end
    end
    queue_token_raw({4{32'h0606_0606}}, 6, 1'b0);
    queue_token_raw({4{32'h0707_0707}}, 7, 1'b1);
    queue_tokens(1'b1);
    repeat (2) @(posedge clk);
    #0.25;
    rst_n = 1'b1;

    // The pending write is served after the reset, the rest are reset values
    wait (pending_done);
    reg_expect(ADDR_TOKENS, 32'hFF, frame_tokens, "write pending across a core reset");
    reg_expect(ADDR_LAYERS, 32'hF, 32'd12, "LAYERS after a core reset");
    reg_expect(ADDR_MERGE, 32'h1F, 32'd16, "MERGE after a core reset");
    reg_expect(ADDR_SHIFT_QKV, 32'h1F1F1F, 32'h070707, "SHIFT_QKV after a core reset");
    reg_expect(ADDR_SHIFT_ATTN, 32'h1F1F, 32'h0707, "SHIFT_ATTN after a core reset");
    reg_expect(ADDR_SHIFT_MLP, 32'h1F1F, 32'h0707, "SHIFT_MLP after a core reset");
    reg_expect(ADDR_STATUS, 32'hFFFF_3F03, 32'h0, "STATUS after a core reset");
    reg_write_word(ADDR_LAYERS, meta[1]);
    reg_write_word(ADDR_MERGE, meta[2]);
    reg_write_word(ADDR_SHIFT_QKV, meta[3] | (meta[4] << 8) | (meta[5] << 16));
    reg_write_word(ADDR_SHIFT_ATTN, meta[6] | (meta[7] << 8));
    reg_write_word(ADDR_SHIFT_MLP, meta[8] | (meta[9] << 8));
    wait_tokens_taken();

    // Frame start, token and weight valid together
    for (int n = 0; n < 400; n++) begin
      queue_token_raw({4{32'(n)}}, 6, n == 399);
    end
    repeat (3) @(posedge clk);
    frame_start = $realtime;
    reg_write_word(ADDR_CONTROL, START);
    queue_results();
    wait_tokens_taken();
    if (tokens_taken[6] != 401 || tokens_taken[7] != 1) begin
      fail("beats for tiles 6 and 7 were not all taken");
    end

    // During the frame
    read_status(busy, error, tiles, frames);
    if (!busy || tiles !== 6'h3F || error) begin
      fail($sformatf("STATUS during a frame: BUSY %0b ERROR %0b tiles %02h", busy, error, tiles));
    end
    reg_write_word(ADDR_CONTROL, START);
    reg_expect(ADDR_STATUS, 32'h3, 32'h3, "START while busy");
    reg_reset_in_request();
    reg_write_word(ADDR_TOKENS, 32'd1);
    reg_write_word(ADDR_MERGE, 32'd5);
    add_stall(0, 300);
    add_stall(per_tile - 16, 1000);
    add_stall(per_tile - 1, 200);
    add_stall(per_tile, 200);
    add_stall(3 * per_tile - 1, 150);
    add_stall(TILES * per_tile - 1, 250);

    // The next frame's tokens wait for tile 0
    load_case(next);
    tokens_taken[0] = 0;
    queue_tokens(1'b0);
    load_case(name);
    wait (tokens_taken[0] > 0 || results_taken > 0);
    if (tokens_taken[0] > 0 && results_taken == 0) begin
      fail("token beat for tile 0 taken while tile 0 runs a frame");
    end
    wait_results();
    wait_idle();
    $display("FIGURE cycles %0d", longint'((last_result_time - frame_start) / period_ns));

    // Slice k of the layer is done when the first beat of slice k+2 is taken.
    // The attention window spans the last head's attention and output
    // projection, where the merge unit runs.
    $display("FIGURE attn_from_ns %0d", longint'(slice_time[10 + 2]));
    $display("FIGURE attn_to_ns %0d", longint'(slice_time[11 + 2]));

    reg_expect(ADDR_STATUS, 32'hFFFF_3F03, 32'h0001_0002, "STATUS after the frame");
    reg_expect(ADDR_TOKENS, 32'hFF, 32'd1, "TOKENS written during the frame");
    reg_expect(ADDR_MERGE, 32'h1F, 32'd5, "MERGE written during the frame");
    reg_expect(ADDR_SHIFT_ATTN, 32'h1F1F, meta[6] | (meta[7] << 8), "SHIFT_ATTN kept across reg_rst_n");

    // Second frame, with no reset after the first. A result length left
    // over from the frame before, or result credits still held for tile 5,
    // stop its drain where the two frames end with different token counts.
    reg_write_word(ADDR_CONTROL, CLEAR_ERR);
    load_case(next);
    write_frame_registers();
    second_slices = slices_begun;
    queue_weights();
    wait_tokens_taken();
    reg_write_word(ADDR_CONTROL, START);
    result_ready_percent = 60;
    queue_results();
    // A long stall inside each of the first two tiles' beats: the buffer
    // must hold every word that the router has given credit for.
    second_beats = case_final_tokens * 12;
    add_stall(results_taken + second_beats / 2, 1000);
    add_stall(results_taken + second_beats + second_beats / 2, 1000);
    wait_results();
    wait_idle();
    reg_expect(ADDR_STATUS, 32'hFFFF_3F03, 32'h0002_0000, "STATUS after the second frame");

    // The power window is the second frame's MLP, F1_10 to F2_(0,1) of its
    // layer, counted from the frame's first slice.
    $display("FIGURE mlp_from_ns %0d", longint'(slice_time[second_slices + 21 + 2]));
    $display("FIGURE mlp_to_ns %0d", longint'(slice_time[second_slices + 25 + 2]));
  endtask

  // reg_rst_n alone while a read waits for its acknowledge, a request
  // raised during the reset, and an access in the first cycle after it.
  // The core registers keep their values.
  task automatic reg_reset_in_request();
    logic [31:0] tokens;
    reg_read_word(ADDR_TOKENS, tokens);
    @(posedge reg_clk);
    reg_req   <= 1'b1;
    reg_write <= 1'b0;
    reg_addr  <= ADDR_STATUS;
    @(posedge reg_clk);
    #1.7;
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    repeat (2) @(posedge reg_clk);
    if (reg_ack !== 1'b0) begin
      fail("reg_ack high during reg_rst_n");
    end
    reg_req  = 1'b1;
    reg_addr = ADDR_ID;
    repeat (4) @(posedge reg_clk);
    if (reg_ack !== 1'b0) begin
      fail("request acknowledged during reg_rst_n");
    end
    reg_req = 1'b0;
    #3.1;
    reg_rst_n = 1'b1;
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "first access after reg_rst_n");
    reg_expect(ADDR_TOKENS, 32'hFF, tokens, "TOKENS kept across reg_rst_n");
  endtask

  // reg_rst_n alone in mid-frame, twice: the frame goes on taking weights,
  // and a write in the first cycle after the reset is performed.
  task automatic test_reg_reset();
    int begun;
    logic busy, error;
    logic [5:0] tiles;
    logic [15:0] frames;

    watchdog_cycles = 200000 * 16 / vte_tile_pkg::LANES;
    start_case("top_t1", 1'b0);
    expect_queue.delete();
    wait (slices_begun >= 4);
    reg_reset_in_request();
    begun = slices_begun;
    #0.9;
    reg_rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    #2.2;
    reg_rst_n = 1'b1;
    reg_write_word(ADDR_MERGE, 32'd7);
    reg_expect(ADDR_MERGE, 32'h1F, 32'd7, "write after reg_rst_n");
    read_status(busy, error, tiles, frames);
    if (!busy || tiles !== 6'h3F) begin
      fail("the frame stopped at reg_rst_n");
    end
    wait (slices_begun >= begun + 2);
  endtask

  // Every register: reset values, write and read back, read-only and
  // unmapped addresses, ERROR on START with a bad setting or while busy,
  // and writes taken during a frame.
  task automatic test_registers();
    logic busy, error;
    logic [5:0] tiles;
    logic [15:0] frames;

    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_expect(ADDR_LANES, 32'h1F, 32'(vte_tile_pkg::LANES), "LANES");
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after reset");
    reg_expect(ADDR_TOKENS, 32'hFF, 32'd128, "TOKENS after reset");
    reg_expect(ADDR_LAYERS, 32'hF, 32'd12, "LAYERS after reset");
    reg_expect(ADDR_MERGE, 32'h1F, 32'd16, "MERGE after reset");
    reg_expect(ADDR_SHIFT_QKV, 32'h1F1F1F, 32'h070707, "SHIFT_QKV after reset");
    reg_expect(ADDR_SHIFT_ATTN, 32'h1F1F, 32'h0707, "SHIFT_ATTN after reset");
    reg_expect(ADDR_SHIFT_MLP, 32'h1F1F, 32'h0707, "SHIFT_MLP after reset");

    // Read and write registers, two patterns each, each read twice so
    // that a read that changes a register is seen
    reg_write_word(ADDR_TOKENS, 32'hFFFF_FF55);
    reg_write_word(ADDR_LAYERS, 32'hFFFF_FFFA);
    reg_write_word(ADDR_MERGE, 32'hFFFF_FFF5);
    reg_write_word(ADDR_SHIFT_QKV, 32'hFF15_0A15);
    reg_write_word(ADDR_SHIFT_ATTN, 32'hFFFF_0A15);
    reg_write_word(ADDR_SHIFT_MLP, 32'hFFFF_150A);
    for (int pass = 0; pass < 2; pass++) begin
      reg_expect(ADDR_TOKENS, 32'hFF, 32'h55, "TOKENS");
      reg_expect(ADDR_LAYERS, 32'hF, 32'hA, "LAYERS");
      reg_expect(ADDR_MERGE, 32'h1F, 32'h15, "MERGE");
      reg_expect(ADDR_SHIFT_QKV, 32'h1F1F1F, 32'h150A15, "SHIFT_QKV");
      reg_expect(ADDR_SHIFT_ATTN, 32'h1F1F, 32'h0A15, "SHIFT_ATTN");
      reg_expect(ADDR_SHIFT_MLP, 32'h1F1F, 32'h150A, "SHIFT_MLP");
    end
    reg_write_word(ADDR_TOKENS, 32'h0000_00AA);
    reg_write_word(ADDR_LAYERS, 32'h0000_0005);
    reg_write_word(ADDR_MERGE, 32'h0000_000A);
    reg_write_word(ADDR_SHIFT_QKV, 32'h000A_150A);
    reg_write_word(ADDR_SHIFT_ATTN, 32'h0000_150A);
    reg_write_word(ADDR_SHIFT_MLP, 32'h0000_0A15);
    for (int pass = 0; pass < 2; pass++) begin
      reg_expect(ADDR_TOKENS, 32'hFF, 32'hAA, "TOKENS");
      reg_expect(ADDR_LAYERS, 32'hF, 32'h5, "LAYERS");
      reg_expect(ADDR_MERGE, 32'h1F, 32'hA, "MERGE");
      reg_expect(ADDR_SHIFT_QKV, 32'h1F1F1F, 32'h0A150A, "SHIFT_QKV");
      reg_expect(ADDR_SHIFT_ATTN, 32'h1F1F, 32'h150A, "SHIFT_ATTN");
      reg_expect(ADDR_SHIFT_MLP, 32'h1F1F, 32'h0A15, "SHIFT_MLP");
    end

    // Read-only registers ignore writes
    reg_write_word(ADDR_ID, 32'h0);
    reg_write_word(ADDR_LANES, 32'h0);
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_expect(ADDR_LANES, 32'h1F, 32'(vte_tile_pkg::LANES), "LANES after a write");
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a write");

    // Unmapped addresses read 0 and ignore writes
    check_unmapped(16'h0028);
    check_unmapped(16'h002C);
    check_unmapped(16'h0040);
    check_unmapped(16'h0110);
    check_unmapped(16'h8010);
    check_unmapped(16'hFFFC);
    check_unmapped(16'h0012);
    reg_expect(ADDR_TOKENS, 32'hFF, 32'hAA, "TOKENS after unmapped writes");

    // START with one setting out of range: nothing starts, ERROR is set
    reg_write_word(ADDR_TOKENS, 32'd1);
    reg_write_word(ADDR_LAYERS, 32'd1);
    reg_write_word(ADDR_MERGE, 32'd0);
    check_bad_start(ADDR_TOKENS, 32'd0, "TOKENS = 0");
    check_bad_start(ADDR_TOKENS, 32'd129, "TOKENS = 129");
    check_bad_start(ADDR_TOKENS, 32'd170, "TOKENS = 170");
    check_bad_start(ADDR_LAYERS, 32'd0, "LAYERS = 0");
    check_bad_start(ADDR_LAYERS, 32'd13, "LAYERS = 13");
    check_bad_start(ADDR_MERGE, 32'd17, "MERGE = 17");
    check_bad_start(ADDR_MERGE, 32'd31, "MERGE = 31");

    // START at the upper end of every range, which starts a frame, then
    // START while busy and register writes held for the next start. The
    // frame is left running without tokens or weights: the workload run
    // checks frame results.
    reg_write_word(ADDR_TOKENS, 32'd128);
    reg_write_word(ADDR_LAYERS, 32'd12);
    reg_write_word(ADDR_MERGE, 32'd16);
    reg_write_word(ADDR_CONTROL, START);
    read_status(busy, error, tiles, frames);
    if (!busy || tiles !== 6'h3F || error) begin
      fail($sformatf("STATUS during a frame: BUSY %0b ERROR %0b tiles %02h", busy, error, tiles));
    end
    reg_write_word(ADDR_CONTROL, START);
    read_status(busy, error, tiles, frames);
    if (!error || !busy || frames !== 16'd0) begin
      fail("START while busy did not set ERROR alone");
    end
    load_case("top_t2");
    write_frame_registers();
    reg_expect(ADDR_TOKENS, 32'hFF, meta[0], "TOKENS written during a frame");
    reg_expect(ADDR_MERGE, 32'h1F, meta[2], "MERGE written during a frame");
    reg_write_word(ADDR_CONTROL, CLEAR_ERR);
    reg_expect(ADDR_STATUS, 32'h3, 32'h1, "STATUS after clearing ERROR during a frame");
  endtask

  task automatic check_unmapped(input logic [15:0] addr);
    reg_write_word(addr, 32'hFFFF_FFFF);
    reg_expect(addr, 32'hFFFF_FFFF, 32'h0, "unmapped address");
  endtask

  task automatic check_bad_start(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [31:0] keep;
    reg_read_word(addr, keep);
    reg_write_word(addr, value);
    reg_write_word(ADDR_CONTROL, START);
    repeat (20) @(posedge clk);
    reg_expect(ADDR_STATUS, 32'hFFFF_3F03, 32'h2, {"START with ", what});
    reg_write_word(ADDR_CONTROL, CLEAR_ERR);
    reg_expect(ADDR_STATUS, 32'h3, 32'h0, {"clearing ERROR after ", what});
    reg_write_word(addr, keep);
  endtask

  // Core reset at every phase of a register write. The reset falls at steps
  // that sweep from the rise of reg_req to well after reg_ack falls. A write
  // whose acknowledge the host saw before the reset is undone by the reset
  // and must not be performed again; any other is performed after it.
  task automatic test_reset_handshake();
    realtime request_time;
    realtime ack_time;
    realtime reset_time;
    realtime step;
    logic [31:0] value;
    logic [31:0] data;
    int long_reset;

    watchdog_cycles = 200000 * 16 / vte_tile_pkg::LANES;
    step = 1.73;
    for (int k = 0; k < 48; k++) begin
      value = 32'(1 + k);
      long_reset = (k % 3 == 2) ? 1 : 0;
      ack_time = 0.0;
      @(posedge reg_clk);
      request_time = $realtime;
      reset_time = request_time + k * step;
      fork
        begin
          reg_req   <= 1'b1;
          reg_write <= 1'b1;
          reg_addr  <= ADDR_TOKENS;
          reg_wdata <= value;
          do @(posedge reg_clk); while (reg_ack !== 1'b1);
          ack_time = $realtime;
          reg_req <= 1'b0;
          do @(posedge reg_clk); while (reg_ack !== 1'b0);
        end
        begin
          #(reset_time - $realtime + 0.01);
          rst_n = 1'b0;
          if (long_reset) begin
            #(3.0 * REG_PERIOD_NS);
          end else begin
            #4.0;
          end
          rst_n = 1'b1;
        end
      join
      repeat (2) @(posedge reg_clk);
      if (ack_time > 0.0 && ack_time < reset_time) begin
        reg_expect(ADDR_TOKENS, 32'hFF, 32'd128, $sformatf("write acknowledged before a core reset (step %0d)", k));
      end else begin
        reg_expect(ADDR_TOKENS, 32'hFF, value, $sformatf("write pending across a core reset (step %0d)", k));
      end
    end

    // A request raised during a long core reset waits for its end
    #1.1;
    rst_n = 1'b0;
    fork
      reg_write_word(ADDR_MERGE, 32'd9);
      begin
        #(12.0 * REG_PERIOD_NS);
        if (reg_ack !== 1'b0) begin
          fail("request acknowledged during a core reset");
        end
        rst_n = 1'b1;
      end
    join
    reg_expect(ADDR_MERGE, 32'h1F, 32'd9, "request raised during a core reset");
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after the resets");
  endtask

  // reg_rdata across a core reset near the acknowledge. A write of TOKENS
  // leaves the old value 0x80 on reg_rdata; a second write is taken at
  // edge 0, and rst_n falls after one edge of a sweep from the second to the
  // eighth. reg_rdata may change only at an edge at which reg_ack is seen
  // high: in particular when rst_n falls after the last edge before reg_ack
  // rises, or after the edge at which it rises but before the host can see
  // it, the response of the write that the reset undoes is never shown, and
  // reg_rdata holds 0x80 until the write, performed once after the reset,
  // is acknowledged with 0x80, the reset value of TOKENS. Each edge is swept
  // with a reset 3 ns after it for 20 core cycles, and with a short one
  // 0.2 ns after it for four core cycles, which ends before the next edge.
  // The short one also meets a START: performed once after the reset, it
  // starts a frame on the reset configuration and leaves ERROR clear.
  task automatic reset_response_at(input int e, input realtime delay, input int core_cycles,
                                   input logic [15:0] addr, input logic [31:0] wdata,
                                   output logic [31:0] shown, output int ack_edge);
    logic seen_ack;
    int   edges;
    shown    = reg_rdata;
    seen_ack = 1'b0;
    ack_edge = -1;
    @(posedge reg_clk);
    reg_req   <= 1'b1;
    reg_write <= 1'b1;
    reg_addr  <= addr;
    reg_wdata <= wdata;
    fork
      begin
        // edge 0 takes the request
        @(posedge reg_clk);
        edges = 0;
        while (!seen_ack && edges < reg_timeout) begin
          @(posedge reg_clk);
          edges++;
          if (reg_ack === 1'b1) begin
            seen_ack = 1'b1;
            ack_edge = edges;
            shown    = reg_rdata;
          end else if (reg_rdata !== shown) begin
            fail($sformatf("rst_n after edge %0d: reg_rdata changed from %08h to %08h at edge %0d with reg_ack low",
                           e, shown, reg_rdata, edges));
            shown = reg_rdata;
          end
        end
        reg_req <= 1'b0;
        do begin
          @(posedge reg_clk);
          if (reg_ack !== 1'b1 && reg_rdata !== shown) begin
            fail($sformatf("rst_n after edge %0d: reg_rdata changed from %08h to %08h after the acknowledge",
                           e, shown, reg_rdata));
            shown = reg_rdata;
          end
        end while (reg_ack !== 1'b0);
      end
      begin
        repeat (e + 1) @(posedge reg_clk);
        #(delay);
        rst_n = 1'b0;
        repeat (core_cycles) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
      end
    join
    if (!seen_ack) begin
      fail($sformatf("rst_n after edge %0d: the write of 0x%04h was never acknowledged", e, addr));
    end
  endtask

  task automatic test_reset_response();
    logic [31:0] shown;
    logic [31:0] old_value;
    int          ack_edge;
    realtime     delay;
    int          core_cycles;
    logic        busy, error;
    logic [5:0]  tiles;
    logic [15:0] frames;

    watchdog_cycles = 400000 * 16 / vte_tile_pkg::LANES;
    for (int short_reset = 0; short_reset <= 1; short_reset++) begin
      delay       = short_reset ? 0.2 : 3.0;
      core_cycles = short_reset ? 4 : 20;
      for (int e = 2; e <= 8; e++) begin
        reg_write_word(ADDR_TOKENS, 32'h80);
        reg_write_word(ADDR_TOKENS, 32'h21);
        old_value = reg_rdata;
        if (old_value !== 32'h80) begin
          fail($sformatf("edge %0d: write of TOKENS acknowledged with %08h, expected 00000080", e, old_value));
        end
        reset_response_at(e, delay, core_cycles, ADDR_TOKENS, 32'h42, shown, ack_edge);
        if (ack_edge < 0) begin
          // reported by reset_response_at
        end else if (ack_edge <= e) begin
          // The host saw the acknowledge before the reset: the response of
          // the write stands.
          if (shown !== 32'h21) begin
            fail($sformatf("rst_n after edge %0d: write acknowledged at edge %0d with %08h, expected 00000021",
                           e, ack_edge, shown));
          end
        end else if (shown !== 32'h80) begin
          fail($sformatf("rst_n after edge %0d (%0d core cycles): write performed after the reset acknowledged with %08h, expected 00000080",
                         e, core_cycles, shown));
        end
        $display("reset response: rst_n after edge %0d for %0d core cycles, acknowledged at edge %0d with %08h",
                 e, core_cycles, ack_edge, shown);
        repeat (2) @(posedge reg_clk);
        if (ack_edge > e) begin
          reg_expect(ADDR_TOKENS, 32'hFF, 32'h42, $sformatf("TOKENS after the reset at edge %0d", e));
        end
      end
    end

    // START met by a short reset: one frame, and ERROR stays clear. The
    // frame has no data and is ended by a long reset.
    for (int e = 2; e <= 8; e++) begin
      reset_response_at(e, 0.2, 4, ADDR_CONTROL, START, shown, ack_edge);
      repeat (2) @(posedge reg_clk);
      read_status(busy, error, tiles, frames);
      if (error !== 1'b0) begin
        fail($sformatf("START met by a reset after edge %0d: ERROR set", e));
      end
      if (ack_edge > e && busy !== 1'b1) begin
        fail($sformatf("START met by a reset after edge %0d: no frame after the reset", e));
      end
      $display("reset response: START with rst_n after edge %0d, acknowledged at edge %0d, busy %0b error %0b",
               e, ack_edge, busy, error);
      #1.1;
      rst_n = 1'b0;
      repeat (20) @(posedge clk);
      #0.2;
      rst_n = 1'b1;
      repeat (2) @(posedge reg_clk);
    end
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after the resets");
  endtask

  // Any case as one frame, or as several back to back, for long runs. With
  // +reset_at=N a first frame is cut by rst_n once N result beats are
  // taken, while words are still on the upstream bus.
  task automatic test_frame();
    string name;
    int frames;
    int reset_at;
    if (!$value$plusargs("case=%s", name)) begin
      name = "top_t1";
    end
    if (!$value$plusargs("frames=%d", frames)) begin
      frames = 1;
    end
    load_case(name);
    watchdog_cycles = (frames + 1) * (case_cycles + 100000);
    if ($value$plusargs("reset_at=%d", reset_at)) begin
      start_case(name, 1'b0);
      wait (results_taken >= reset_at);
      #0.3;
      rst_n = 1'b0;
      repeat (10) @(posedge clk);
      flush_streams();
      #0.2;
      rst_n = 1'b1;
      repeat (5) @(posedge clk);
    end
    for (int n = 0; n < frames; n++) begin
      run_case(name);
    end
    reg_expect(ADDR_STATUS, 32'hFFFF_0000, 32'(frames) << 16, "frames completed");
  endtask

  // ============================================================ test mode ==
  localparam real SCAN_PERIOD_NS = 4.0;

  // One shift period: scan_clk_top rises at 0 ns and each pair clock 1 ns
  // after the one before, each high for half the period. scan_clk_p2 falls
  // 1 ns into the next period, or in set_test_mode after the last one.
  task automatic shift_cycle();
    scan_clk_top = 1'b1;
    #1.0;
    scan_clk_p2 = 1'b0;
    scan_clk_p0 = 1'b1;
    #1.0;
    scan_clk_top = 1'b0;
    scan_clk_p1  = 1'b1;
    #1.0;
    scan_clk_p0 = 1'b0;
    scan_clk_p2 = 1'b1;
    #1.0;
    scan_clk_p1 = 1'b0;
  endtask

  // Every scan clock is low from 1 ns on. The branch multiplexers switch
  // while clk and reg_clk are low too, so no branch sees an extra edge.
  task automatic set_test_mode(input logic test, input logic shift);
    #1.0;
    scan_clk_p2 = 1'b0;
    #SCAN_PERIOD_NS;
    @(negedge reg_clk);
    @(negedge clk);
    #0.05;
    test_mode = test;
    scan_en   = shift;
    #SCAN_PERIOD_NS;
  endtask

  // One period of scan_clk_top, which every branch carries in capture
  task automatic capture_cycle();
    scan_clk_top = 1'b1;
    #(SCAN_PERIOD_NS / 2.0);
    scan_clk_top = 1'b0;
    #(SCAN_PERIOD_NS / 2.0);
  endtask

  // The tester's core reset, given in capture. The edges after the release
  // also raise the reset synchronizer's own flops, so the return to func
  // gives no second reset. After shift every domain holds chain data, so
  // the reset that closes a scan test takes reg_rst_n low too.
  task automatic capture_reset(input logic both_domains = 1'b0);
    rst_n = 1'b0;
    if (both_domains) begin
      reg_rst_n = 1'b0;
    end
    repeat (8) capture_cycle();
    flush_streams();
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) capture_cycle();
  endtask

  // One shift period on the pair clocks alone, with scan_clk_top held low
  task automatic pair_shift_cycle();
    #1.0;
    scan_clk_p2 = 1'b0;
    scan_clk_p0 = 1'b1;
    #1.0;
    scan_clk_p1 = 1'b1;
    #1.0;
    scan_clk_p0 = 1'b0;
    scan_clk_p2 = 1'b1;
    #1.0;
    scan_clk_p1 = 1'b0;
  endtask

  // Core cycles, counted only in func, where the top runs on clk
  longint func_cycle = 0;

  always @(posedge clk) begin
    if (!test_mode) begin
      func_cycle <= func_cycle + 1;
    end
  end

  task automatic start_test_frame(input string stage);
    logic busy, error;
    logic [5:0] tiles;
    logic [15:0] frames;

    reg_write_word(ADDR_TOKENS, 32'd1);
    reg_write_word(ADDR_LAYERS, 32'd1);
    reg_write_word(ADDR_MERGE, 32'd0);
    reg_write_word(ADDR_CONTROL, START);
    read_status(busy, error, tiles, frames);
    if (!busy || tiles !== 6'h3F) begin
      fail($sformatf("STATUS before %s: BUSY %0b tiles %02h", stage, busy, tiles));
    end
  endtask

  // A running frame is ended by a core reset in capture, which leaves every
  // tile idle and the registers at their reset values. In a second frame
  // the tiles run on their pair clocks in shift, and the frame is then cut
  // by a shift with every shift clock running and a capture. The reset in
  // capture that ends a test brings the design back.
  localparam int PAIR_EDGES = 1000;

  task automatic test_test_mode();
    longint v_start;
    longint q_start;
    longint v_cycles;
    longint q_cycles;
    int ready_edge;

    // Test mode bypasses the reset synchronizers, so the register port's
    // view of the core reset follows rst_n itself: an acknowledge that the
    // host still holds falls with rst_n and shows again as soon as rst_n
    // rises, before any edge of scan_clk_top.
    start_test_frame("the reset in capture");
    hold_acknowledged_read(ADDR_TOKENS);
    set_test_mode(1'b1, 1'b0);
    if (reg_ack !== 1'b1) begin
      fail("reg_ack lost on entering capture");
    end
    rst_n = 1'b0;
    repeat (2) capture_cycle();
    rst_n = 1'b1;
    #1.0;
    if (reg_ack !== 1'b1) begin
      fail("reg_ack did not follow rst_n in capture, where the reset synchronizers are bypassed");
    end
    reg_req = 1'b0;

    // The core's synchronizer is bypassed too, so the core leaves reset at
    // the first edge of scan_clk_top after rst_n rises, and a token beat
    // that waits across the release is offered tok_tready after the second
    // or third edge. The beat is for tile 7, which drops it.
    rst_n = 1'b0;
    repeat (8) capture_cycle();
    flush_streams();
    queue_token_raw({4{32'h0707_0707}}, 7, 1'b1);
    repeat (2) @(posedge clk);
    rst_n = 1'b1;
    ready_edge = 0;
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      capture_cycle();
      if (ready_edge == 0 && tok_tready === 1'b1) begin
        ready_edge = edge_count;
      end
    end
    if (ready_edge == 0 || ready_edge > 3) begin
      fail($sformatf("tok_tready first high after capture edge %0d of the release, not the second or third", ready_edge));
    end
    set_test_mode(1'b0, 1'b0);
    repeat (10) @(posedge clk);
    reg_expect(ADDR_STATUS, 32'hFFFF_3F03, 32'h0, "STATUS after a reset in capture");
    reg_expect(ADDR_TOKENS, 32'hFF, 32'd128, "TOKENS after a reset in capture");

    // Every pair branch carries its own shift clock. While a one-token frame
    // runs Q_0, with both slice buffers full, the tiles get PAIR_EDGES edges
    // of their pair clocks in shift and the top's clock stands, so the top's
    // registers keep their state, in the netlist too. Q_0 then ends that
    // many core cycles sooner than V_0 took: slice k ends when the first
    // beat of slice k+2 is taken.
    start_case("top_t1", 1'b0);
    expect_queue.delete();
    wait (slices_begun >= 3);
    v_start = func_cycle;
    wait (slices_begun >= 4);
    q_start = func_cycle;
    v_cycles = q_start - v_start;
    repeat (SLICE_BEATS + 200) @(posedge clk);
    set_test_mode(1'b1, 1'b1);
    repeat (PAIR_EDGES) pair_shift_cycle();
    set_test_mode(1'b0, 1'b0);
    wait (slices_begun >= 5);
    q_cycles = func_cycle - q_start;
    $display("V_0 took %0d core cycles, Q_0 %0d core cycles and %0d pair clock edges", v_cycles, q_cycles,
             PAIR_EDGES);
    if (q_cycles + PAIR_EDGES > v_cycles + 2 || q_cycles + PAIR_EDGES < v_cycles - 2) begin
      fail("a tile pair missed its shift clock");
    end

    // Shift and capture, then the closing reset. While every shift clock
    // runs, the top's scan flops shift their chains' contents onto the
    // tiles' port inputs, and a capture takes whatever the chains held; the
    // tiles' functional assertions (a weight and a token beat in one cycle,
    // say) do not hold from the first shift edge until the reset in capture
    // has cleared the design, so they are switched off for that time. The
    // RTL has no chains and runs the same window with them off.
    $assertoff;
    set_test_mode(1'b1, 1'b1);
    repeat (12) shift_cycle();
    set_test_mode(1'b1, 1'b0);
    capture_cycle();
    capture_reset(1'b1);
    set_test_mode(1'b0, 1'b0);
    $asserton;
    repeat (10) @(posedge clk);
    reg_expect(ADDR_STATUS, 32'hFFFF_3F03, 32'h0, "STATUS after shift, capture and reset");
    reg_expect(ADDR_TOKENS, 32'hFF, 32'd128, "TOKENS after shift, capture and reset");
    reg_write_word(ADDR_MERGE, 32'd9);
    reg_expect(ADDR_MERGE, 32'h1F, 32'd9, "write after the test");
  endtask

  // ================================================================ main ==
  initial begin
    void'($value$plusargs("test=%s", test_name));
    power_on_reset();

    case (test_name)
      "workload":        test_workload();
      "throughput":      test_throughput();
      "registers":       test_registers();
      "reg_reset":       test_reg_reset();
      "reset_handshake": test_reset_handshake();
      "reset_response":  test_reset_response();
      "frame":           test_frame();
      "test_mode":       test_test_mode();
      default:           fail({"unknown test ", test_name});
    endcase

    repeat (10) @(posedge clk);
    if (expect_queue.size() > 0) begin
      fail($sformatf("%0d result beats still expected", expect_queue.size()));
    end
    finish_run();
  end

endmodule
