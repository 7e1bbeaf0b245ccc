// ==========================================================================
// vte_key_sum.sv
// Head-summed keys from the K projection output
// ==========================================================================

module vte_key_sum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         k_valid,
  input  logic [1:0]   k_head,
  input  logic [6:0]   k_token,
  input  logic [1:0]   k_word,
  input  logic [127:0] k_data,
  output logic [3:0]   ks_ce,
  output logic         ks_we,
  output logic [7:0]   ks_addr,
  output logic [127:0] ks_wdata,
  input  logic [127:0] ks_rdata [4],
  output logic         busy
);

  localparam int DEPTH = 3;

  // ------------------------------------------------------------------------
  // Word queue
  // ------------------------------------------------------------------------

  // Each K word is read and written back as two key-sum words. Reads go out
  // on even cycles, and each sum is registered when its data returns and
  // written two cycles later, on an odd cycle, so one word takes four cycles
  // of the port. Three entries hold back-to-back bursts of two words
  // arriving at one word in four cycles.
  logic         entry_valid [DEPTH];
  logic         entry_first [DEPTH];
  logic [6:0]   entry_token [DEPTH];
  logic [1:0]   entry_word  [DEPTH];
  logic [127:0] entry_data  [DEPTH];

  logic [1:0] write_pointer;
  logic [1:0] issue_pointer;
  logic       issue_half;
  logic       phase;
  logic       issue;
  logic       retire;

  logic       stage_valid [3];
  logic [1:0] stage_entry [3];
  logic       stage_half  [3];

  logic [DEPTH-1:0] issue_entry;
  logic [DEPTH-1:0] retire_entry;
  logic             issue_ready;
  logic             issue_first;
  logic [6:0]       issue_token;
  logic [1:0]       issue_word;
  logic [6:0]       return_token;
  logic [1:0]       return_word;
  logic             fetch_first;
  logic [1:0]       fetch_bank;

  function automatic logic [1:0] next_entry(input logic [1:0] pointer);
    return (pointer == 2'(DEPTH - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  assign issue  = phase && issue_ready;
  assign retire = stage_valid[2] && stage_half[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      issue_pointer <= '0;
      issue_half    <= 1'b0;
      phase         <= 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        entry_valid[e] <= 1'b0;
      end
    end else begin
      phase <= !phase;

      if (issue) begin
        issue_half <= !issue_half;
        if (issue_half) begin
          issue_pointer <= next_entry(issue_pointer);
        end
      end

      for (int e = 0; e < DEPTH; e++) begin
        if (retire && retire_entry[e]) begin
          entry_valid[e] <= 1'b0;
        end
        if (k_valid && 2'(e) == write_pointer) begin
          entry_valid[e] <= 1'b1;
        end
      end
      if (k_valid) begin
        write_pointer <= next_entry(write_pointer);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (k_valid && 2'(e) == write_pointer) begin
        entry_first[e] <= (k_head == 2'd0);
        entry_token[e] <= k_token;
        entry_word[e]  <= k_word;
        entry_data[e]  <= k_data;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Entry selection
  // ------------------------------------------------------------------------

  always_comb begin
    issue_ready  = 1'b0;
    issue_first  = 1'b0;
    issue_token  = '0;
    issue_word   = '0;
    return_token = '0;
    return_word  = '0;
    fetch_first  = 1'b0;
    fetch_bank   = '0;
    for (int e = 0; e < DEPTH; e++) begin
      issue_entry[e]  = (issue_pointer == 2'(e));
      retire_entry[e] = (stage_entry[2] == 2'(e));
      if (issue_entry[e]) begin
        issue_ready = entry_valid[e];
        issue_first = entry_first[e];
        issue_token = entry_token[e];
        issue_word  = entry_word[e];
      end
      if (retire_entry[e]) begin
        return_token = entry_token[e];
        return_word  = entry_word[e];
      end
      if (stage_entry[1] == 2'(e)) begin
        fetch_first = entry_first[e];
        fetch_bank  = {entry_token[e][0], entry_word[e][1]};
      end
    end
  end

  // ------------------------------------------------------------------------
  // Read latency
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= issue;
      stage_valid[1] <= stage_valid[0];
      stage_valid[2] <= stage_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    stage_entry[0] <= issue_pointer;
    stage_half[0]  <= issue_half;
    for (int s = 1; s < 3; s++) begin
      stage_entry[s] <= stage_entry[s-1];
      stage_half[s]  <= stage_half[s-1];
    end
  end

  // ------------------------------------------------------------------------
  // Sums
  // ------------------------------------------------------------------------

  // Key-sum word 2*k_word+half of token t sits in bank 2*t[0]+k_word[1] at
  // address {t[6:1], k_word[0], half}. The bank select and the choice of
  // addend are registered a cycle before the data returns, so the sum is an
  // AND-OR of the returning words and one adder. A key sum holds at most
  // three INT8 keys (-384 to 381), so each channel is summed on ten bits and
  // written sign-extended. Each channel has its own copy of the bank select
  // and of the load and write flags, so that none of them fans out across
  // the whole word.
  logic [1:0]   return_bank;
  logic [3:0]   lane_select [8];
  logic [7:0]   lane_load;
  logic [7:0]   write_lanes;
  logic [5:0]   addend_select;
  logic [63:0]  addend;
  logic [9:0]   returned [8];
  logic [9:0]   sums [8];
  logic [1:0]   write_delay;
  logic [9:0]   write_sum [8];
  logic [1:0]   write_bank;
  logic [7:0]   write_address;

  assign return_bank = {return_token[0], return_word[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_load   <= '0;
      write_lanes <= '0;
    end else begin
      lane_load   <= {8{stage_valid[1]}};
      write_lanes <= {8{write_delay[0]}};
    end
  end

  // Head 0 starts the sums, so its reads are left out
  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      for (int k = 0; k < 8; k++) begin
        for (int b = 0; b < 4; b++) begin
          lane_select[k][b] <= !fetch_first && (fetch_bank == 2'(b));
        end
      end
      for (int e = 0; e < DEPTH; e++) begin
        addend_select[2*e]   <= (stage_entry[1] == 2'(e)) && !stage_half[1];
        addend_select[2*e+1] <= (stage_entry[1] == 2'(e)) && stage_half[1];
      end
    end
  end

  always_comb begin
    addend = '0;
    for (int e = 0; e < DEPTH; e++) begin
      addend = addend | ({64{addend_select[2*e]}} & entry_data[e][63:0])
                      | ({64{addend_select[2*e+1]}} & entry_data[e][127:64]);
    end
    for (int k = 0; k < 8; k++) begin
      returned[k] = '0;
      for (int b = 0; b < 4; b++) begin
        returned[k] = returned[k] | ({10{lane_select[k][b]}} & ks_rdata[b][16*k +: 10]);
      end
      sums[k] = returned[k] + {{2{addend[8*k+7]}}, addend[8*k +: 8]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_delay <= '0;
    end else begin
      write_delay <= {write_delay[0], stage_valid[2]};
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      write_bank    <= return_bank;
      write_address <= {return_token[6:1], return_word[0], stage_half[2]};
    end
    for (int k = 0; k < 8; k++) begin
      if (lane_load[k]) begin
        write_sum[k] <= sums[k];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Requests
  // ------------------------------------------------------------------------

  // The chip enables and the write enable come straight from registers,
  // because the memory fans them out to its write buses. A read goes out in
  // the phase after the head entry is valid, so its bank is registered one
  // cycle ahead, from the entry or from the word arriving then. The write
  // data is gated by the copies of the write flag.
  logic       head_valid;
  logic       head_first;
  logic [1:0] head_bank;
  logic       reading;
  logic [3:0] read_ce;
  logic [3:0] write_ce;

  always_comb begin
    head_valid = issue_ready || (k_valid && write_pointer == issue_pointer);
    head_first = issue_ready ? issue_first : (k_head == 2'd0);
    head_bank  = issue_ready ? {issue_token[0], issue_word[1]} : {k_token[0], k_word[1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading  <= 1'b0;
      read_ce  <= '0;
      write_ce <= '0;
    end else begin
      reading <= !phase && head_valid && !head_first;
      for (int b = 0; b < 4; b++) begin
        read_ce[b]  <= !phase && head_valid && !head_first && (head_bank == 2'(b));
        write_ce[b] <= write_delay[0] && (write_bank == 2'(b));
      end
    end
  end

  assign ks_ce = read_ce | write_ce;
  assign ks_we = write_delay[1];

  always_comb begin
    ks_addr = '0;
    if (write_delay[1]) begin
      ks_addr = write_address;
    end
    if (reading) begin
      ks_addr = {issue_token[6:1], issue_word[0], issue_half};
    end
    for (int k = 0; k < 8; k++) begin
      ks_wdata[16*k +: 16] = write_lanes[k] ? {{6{write_sum[k][9]}}, write_sum[k]} : 16'd0;
    end
  end

  assign busy = entry_valid[0] || entry_valid[1] || entry_valid[2] || (write_delay != '0);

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

  // Queue overflow
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(stage_valid[2] && write_delay[0]));
      assert (reading == (issue && !issue_first));
      assert (!(reading && write_delay[1]));
    end
    for (int e = 0; e < DEPTH; e++) begin
      if (rst_n && reset_seen && k_valid && write_pointer == 2'(e)) begin
        assert (!entry_valid[e] || (retire && retire_entry[e]));
      end
    end
  end
`endif

endmodule
