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
  logic             return_first;
  logic [6:0]       return_token;
  logic [1:0]       return_word;
  logic [127:0]     return_data;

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
    return_first = 1'b0;
    return_token = '0;
    return_word  = '0;
    return_data  = '0;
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
        return_first = entry_first[e];
        return_token = entry_token[e];
        return_word  = entry_word[e];
        return_data  = entry_data[e];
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
  // address {t[6:1], k_word[0], half}.
  logic [1:0]   return_bank;
  logic [63:0]  addend;
  logic [127:0] previous;
  logic [127:0] sums;
  logic [1:0]   write_delay;
  logic [127:0] write_data;
  logic [1:0]   write_bank;
  logic [7:0]   write_address;

  assign return_bank = {return_token[0], return_word[1]};
  assign addend      = stage_half[2] ? return_data[127:64] : return_data[63:0];

  // Head 0 starts the sums, so its reads are left out
  assign previous = return_first ? '0 : ks_rdata[return_bank];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      sums[16*k +: 16] = previous[16*k +: 16] + {{8{addend[8*k+7]}}, addend[8*k +: 8]};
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
      write_data    <= sums;
      write_bank    <= return_bank;
      write_address <= {return_token[6:1], return_word[0], stage_half[2]};
    end
  end

  // ------------------------------------------------------------------------
  // Requests
  // ------------------------------------------------------------------------

  always_comb begin
    ks_ce    = '0;
    ks_we    = 1'b0;
    ks_addr  = '0;
    ks_wdata = '0;
    if (write_delay[1]) begin
      ks_ce[write_bank] = 1'b1;
      ks_we             = 1'b1;
      ks_addr           = write_address;
      ks_wdata          = write_data;
    end else if (issue && !issue_first) begin
      ks_ce[{issue_token[0], issue_word[1]}] = 1'b1;
      ks_addr                                = {issue_token[6:1], issue_word[0], issue_half};
    end
  end

  assign busy = entry_valid[0] || entry_valid[1] || entry_valid[2] || (write_delay != '0);

  // Queue overflow
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (rst_n && k_valid && write_pointer == 2'(e)) begin
        assert (!entry_valid[e] || (retire && retire_entry[e]));
      end
    end
  end

endmodule
