// ==========================================================================
// vte_tile_tb.sv
// Self-checking testbench of one VTE tile
// ==========================================================================

`timescale 1ns/1ps

module vte_tile_tb;

  // ================================================================ sizes ==
  localparam int SCAN_WIDTH      = vte_tile_pkg::SCAN_CHAINS;
  localparam int SLICE_BEATS     = 768;
  localparam int SET_SLICES      = 36;
  localparam int WEIGHT_BEATS    = 2 * SET_SLICES * SLICE_BEATS;
  localparam int MAX_TOKEN_BEATS = 128 * 12;
  localparam int MAX_PLAN        = 1024;
  localparam int MAX_CREDITS     = 4096;
  localparam int SLICE_BUFFERS   = 2;
  localparam int RESULT_WINDOW   = 4;

  // ================================================================ ports ==
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  scan_en = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  logic [SCAN_WIDTH-1:0] scan_out;
  logic                  wgt_valid = 1'b0;
  logic                  tok_valid = 1'b0;
  logic                  tok_last = 1'b0;
  logic                  cfg_valid = 1'b0;
  logic [127:0]          wgt_data = '0;
  logic                  wgt_credit;
  logic                  res_valid;
  logic [31:0]           res_data;
  logic                  res_last;
  logic                  res_credit = 1'b0;
  logic                  sts_busy;

  vte_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .wgt_valid  (wgt_valid),
    .tok_valid  (tok_valid),
    .tok_last   (tok_last),
    .cfg_valid  (cfg_valid),
    .wgt_data   (wgt_data),
    .wgt_credit (wgt_credit),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_last   (res_last),
    .res_credit (res_credit),
    .sts_busy   (sts_busy)
  );

  // =============================================================== clocks ==
  real period_ns = 0.7407;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // =============================================================== checks ==
  int     errors = 0;
  string  test_name = "workload";
  logic   checks_armed = 1'b0;
  longint watchdog_cycles = 400000;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("ERROR watchdog: run %s still going after %0d cycles", test_name, cycle);
      errors++;
      finish_run();
    end
  end

  logic [31:0] random_state = 32'h8765_4321;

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

  string        case_name;
  int           case_tokens;
  int           case_final_tokens;
  int           case_plan_length;
  longint       case_cycles;
  logic [127:0] case_config;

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
    if (meta[10] != 1) begin
      fail($sformatf("case %s is not a case of one tile", name));
    end
    case_tokens       = int'(meta[0]);
    case_final_tokens = int'(meta[11]);
    case_plan_length  = int'(meta[12]);
    case_config       = {meta[35], meta[34], meta[33], meta[32]};

    case_cycles = 20000;
    for (int layer = 0; layer < int'(meta[1]); layer++) begin
      t = int'(meta[40 + layer]);
      work = (13824 * t + 12 * t * t) * 16 / vte_tile_pkg::LANES;
      case_cycles += 2 * ((work > 36 * SLICE_BEATS) ? work : 36 * SLICE_BEATS);
    end
  endtask

  // ==================================================== downstream bus ==
  // One beat a cycle on wgt_data: a frame start first, then a token, then a
  // weight. A slice is begun only while a slice buffer is free, and its
  // beats may have gaps. Tokens go only to an idle tile.
  int      weight_plan [$];
  int      weight_beat = 0;
  int      free_buffers = SLICE_BUFFERS;
  int      weight_gap_percent = 0;
  int      token_gap_percent = 0;
  longint  slices_queued = 0;

  logic [127:0] token_queue [$];
  logic         cfg_request = 1'b0;

  always @(posedge clk) begin
    logic send_token;
    logic send_weight;

    send_token  = 1'b0;
    send_weight = 1'b0;
    cfg_valid <= 1'b0;
    tok_valid <= 1'b0;
    tok_last  <= 1'b0;
    wgt_valid <= 1'b0;

    if (!rst_n) begin
      // nothing is sent during reset
    end else if (cfg_request) begin
      cfg_valid   <= 1'b1;
      wgt_data    <= case_config;
      cfg_request = 1'b0;
    end else begin
      if (token_queue.size() > 0 && !sts_busy && (token_gap_percent == 0 || draw(100) >= token_gap_percent)) begin
        send_token = 1'b1;
      end else if (weight_plan.size() > 0 && (weight_beat > 0 || free_buffers > 0) &&
                   (weight_gap_percent == 0 || draw(100) >= weight_gap_percent)) begin
        send_weight = 1'b1;
      end
    end

    if (send_token) begin
      tok_valid <= 1'b1;
      tok_last  <= (token_queue.size() == 1);
      wgt_data  <= token_queue.pop_front();
    end

    if (send_weight) begin
      wgt_valid <= 1'b1;
      wgt_data  <= weight_mem[weight_plan[0] * SLICE_BEATS + weight_beat];
      if (weight_beat == 0) begin
        free_buffers = free_buffers - 1;
      end
      weight_beat = weight_beat + 1;
      if (weight_beat == SLICE_BEATS) begin
        weight_beat = 0;
        void'(weight_plan.pop_front());
      end
    end
  end

  // Slice credits, and the time of each since the weight order began
  int      credits_seen = 0;
  realtime credit_time [0:MAX_CREDITS-1];

  always @(posedge clk) begin
    if (rst_n && wgt_credit === 1'b1) begin
      if (credits_seen < MAX_CREDITS) begin
        credit_time[credits_seen] = $realtime;
      end
      credits_seen = credits_seen + 1;
      free_buffers = free_buffers + 1;
      if (free_buffers > SLICE_BUFFERS) begin
        fail("slice credit with no slice buffer in use");
      end
    end
  end

  task automatic queue_weights();
    for (int n = 0; n < case_plan_length; n++) begin
      weight_plan.push_back(int'(plan_mem[n]));
    end
    slices_queued += case_plan_length;
  endtask

  task automatic queue_tokens();
    for (int n = 0; n < case_tokens * 12; n++) begin
      token_queue.push_back(token_mem[n]);
    end
  endtask

  task automatic wait_tokens_sent();
    longint limit;
    limit = cycle + 50000;
    while (token_queue.size() > 0 && cycle < limit) begin
      @(posedge clk);
    end
    if (token_queue.size() > 0) begin
      fail("token beats never sent: the tile stayed busy");
    end
    @(posedge clk);
  endtask

  task automatic send_config();
    cfg_request = 1'b1;
    wait (cfg_request == 1'b0);
    @(posedge clk);
  endtask

  // ============================================================= results ==
  // The east edge grants one word per credit and keeps at most
  // RESULT_WINDOW credits outstanding.
  logic [31:0] expect_words [$];
  int          outstanding = 0;
  int          credit_percent = 100;
  int          credit_hold = 0;
  longint      words_taken = 0;
  realtime     last_word_time = 0.0;

  always @(posedge clk) begin
    logic [31:0] expected;

    if (rst_n && res_valid === 1'b1) begin
      last_word_time = $realtime;
      if (outstanding == 0) begin
        fail("result word sent without a credit");
      end else begin
        outstanding = outstanding - 1;
      end
      if (expect_words.size() == 0) begin
        fail($sformatf("result word %0d not expected: %08h", words_taken, res_data));
      end else begin
        expected = expect_words.pop_front();
        if (res_data !== expected || res_last !== (expect_words.size() == 0)) begin
          fail($sformatf("result word %0d of %s (token %0d, byte %0d): got %08h last %0b, model %08h last %0b",
                         words_taken, case_name, words_taken / 48, 4 * (words_taken % 48), res_data, res_last,
                         expected, expect_words.size() == 0));
        end
      end
      words_taken++;
    end

    res_credit <= 1'b0;
    if (credit_hold > 0) begin
      credit_hold = credit_hold - 1;
    end else if (rst_n && outstanding < RESULT_WINDOW &&
                 (credit_percent >= 100 || draw(100) < credit_percent)) begin
      res_credit <= 1'b1;
      outstanding = outstanding + 1;
    end
  end

  task automatic queue_results();
    logic [127:0] beat;
    for (int n = 0; n < case_final_tokens * 12; n++) begin
      beat = expect_mem[n];
      for (int k = 0; k < 4; k++) begin
        expect_words.push_back(beat[32 * k +: 32]);
      end
    end
  endtask

  task automatic wait_results();
    longint limit;
    limit = cycle + case_cycles;
    while (expect_words.size() > 0 && cycle < limit) begin
      @(posedge clk);
    end
    if (expect_words.size() > 0) begin
      fail($sformatf("case %s: %0d result words missing after %0d cycles", case_name, expect_words.size(),
                     case_cycles));
    end
  endtask

  task automatic wait_idle();
    longint limit;
    limit = cycle + 100;
    while (sts_busy !== 1'b0 && cycle < limit) begin
      @(posedge clk);
    end
    if (sts_busy !== 1'b0) begin
      fail("sts_busy still high 100 cycles after the last result word");
    end
  endtask

  // ============================================================= monitors ==
  always @(posedge clk) begin
    if (checks_armed && rst_n) begin
      if ($isunknown({wgt_credit, res_valid, sts_busy})) begin
        fail("unknown value on wgt_credit, res_valid or sts_busy");
      end
      if (res_valid && $isunknown({res_data, res_last})) begin
        fail("unknown value on a valid result word");
      end
    end
  end

  // ============================================================== frames ==
  int token_delay = 0;

  task automatic start_case(input string name);
    longint limit;
    load_case(name);
    queue_weights();
    repeat (token_delay) @(posedge clk);
    queue_tokens();
    wait_tokens_sent();
    send_config();
    queue_results();
    limit = cycle + 100;
    while (sts_busy !== 1'b1 && cycle < limit) begin
      @(posedge clk);
    end
    if (sts_busy !== 1'b1) begin
      fail("sts_busy did not rise after the frame start");
    end
  endtask

  task automatic run_case(input string name);
    start_case(name);
    wait_results();
    wait_idle();
  endtask

  task automatic reset_tile(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    weight_plan.delete();
    weight_beat = 0;
    free_buffers = SLICE_BUFFERS;
    credits_seen = 0;
    slices_queued = 0;
    token_queue.delete();
    expect_words.delete();
    outstanding = 0;
    cfg_request = 1'b0;
    #0.2;
    rst_n = 1'b1;
    @(posedge clk);
  endtask

  // ================================================================ runs ==
  // Sustained workload: a three-layer frame from five tokens (5, 3 and 2
  // tokens, merges in the first two layers) gives the power windows from
  // its first layer and is checked against the model; a 64-token frame then
  // measures a projection as the spacing of the slice credits of K_0 and V_0.
  task automatic test_workload();
    longint base;
    real proj;
    realtime frame_start;

    watchdog_cycles = 500000 * 16 / vte_tile_pkg::LANES;
    base = slices_queued;
    frame_start = $realtime;
    run_case("tile_t5_l3");
    $display("FIGURE cycles %0d", longint'((last_word_time - frame_start) / period_ns));

    // Credit k marks the end of slice k. The MLP window spans F1_10 to
    // F2_(0,1); the attention window spans the last head's attention and
    // output projection, where the merge unit runs.
    $display("FIGURE mlp_from_ns %0d", longint'(credit_time[base + 21]));
    $display("FIGURE mlp_to_ns %0d", longint'(credit_time[base + 25]));
    $display("FIGURE attn_from_ns %0d", longint'(credit_time[base + 10]));
    $display("FIGURE attn_to_ns %0d", longint'(credit_time[base + 11]));

    base = slices_queued;
    start_case("tile_t64");
    wait (credits_seen >= base + 2);
    proj = (credit_time[base + 1] - credit_time[base]) / period_ns;
    $display("FIGURE proj_cycles %0d", longint'(proj + 0.5));
    $display("FIGURE lanes %0d", vte_tile_pkg::LANES);
    expect_words.delete();
  endtask

  // One case, with optional gaps on the bus and sparse result credits
  task automatic test_frame();
    string name;
    int gaps;
    int credits;
    if (!$value$plusargs("case=%s", name)) begin
      name = "tile_t1";
    end
    if ($value$plusargs("gaps=%d", gaps)) begin
      weight_gap_percent = gaps;
      token_gap_percent = gaps;
    end
    void'($value$plusargs("token_delay=%d", token_delay));
    if ($value$plusargs("credits=%d", credits)) begin
      credit_percent = credits;
    end
    load_case(name);
    watchdog_cycles = case_cycles + 100000;
    run_case(name);
  endtask

  // A core reset in mid-frame, then a frame from a clean start
  task automatic test_reset();
    watchdog_cycles = 300000 * 16 / vte_tile_pkg::LANES;
    start_case("tile_t3");
    wait (credits_seen >= 14);
    repeat (123) @(posedge clk);
    reset_tile(5);
    if (sts_busy !== 1'b0) begin
      fail("sts_busy high after a reset");
    end
    credit_percent = 30;
    run_case("tile_t2");
  endtask

  // ================================================================ main ==
  initial begin
    void'($value$plusargs("test=%s", test_name));
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    checks_armed = 1'b1;

    case (test_name)
      "workload": test_workload();
      "frame":    test_frame();
      "reset":    test_reset();
      default:    fail({"unknown test ", test_name});
    endcase

    repeat (10) @(posedge clk);
    if (expect_words.size() > 0) begin
      fail($sformatf("%0d result words still expected", expect_words.size()));
    end
    finish_run();
  end

endmodule
