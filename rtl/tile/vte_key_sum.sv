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
  // on even cycles and their writes three cycles later on odd ones, so one
  // word takes four cycles of the port. Three entries hold back-to-back
  // bursts of two words arriving at one word in four cycles.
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

  function automatic logic [1:0] next_entry(input logic [1:0] pointer);
    return (pointer == 2'(DEPTH - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  assign issue  = phase && entry_valid[issue_pointer];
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

      if (retire) begin
        entry_valid[stage_entry[2]] <= 1'b0;
      end

      if (k_valid) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer              <= next_entry(write_pointer);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (k_valid) begin
      entry_first[write_pointer] <= (k_head == 2'd0);
      entry_token[write_pointer] <= k_token;
      entry_word[write_pointer]  <= k_word;
      entry_data[write_pointer]  <= k_data;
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
  // Requests
  // ------------------------------------------------------------------------

  // Key-sum word 2*k_word+half of token t sits in bank 2*t[0]+k_word[1] at
  // address {t[6:1], k_word[0], half}.
  logic [6:0]   read_token;
  logic [1:0]   read_word;
  logic [6:0]   write_token;
  logic [1:0]   write_word;
  logic [127:0] write_data;
  logic [1:0]   write_bank;
  logic [63:0]  addend;
  logic [127:0] previous;
  logic [127:0] sums;

  assign read_token  = entry_token[issue_pointer];
  assign read_word   = entry_word[issue_pointer];
  assign write_token = entry_token[stage_entry[2]];
  assign write_word  = entry_word[stage_entry[2]];
  assign write_data  = entry_data[stage_entry[2]];
  assign write_bank  = {write_token[0], write_word[1]};

  // Head 0 starts the sums, so its reads are left out
  assign previous = entry_first[stage_entry[2]] ? '0 : ks_rdata[write_bank];

  assign addend = stage_half[2] ? write_data[127:64] : write_data[63:0];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      sums[16*k +: 16] = previous[16*k +: 16] + {{8{addend[8*k+7]}}, addend[8*k +: 8]};
    end
  end

  always_comb begin
    ks_ce    = '0;
    ks_we    = 1'b0;
    ks_addr  = '0;
    ks_wdata = '0;
    if (stage_valid[2]) begin
      ks_ce[write_bank] = 1'b1;
      ks_we             = 1'b1;
      ks_addr           = {write_token[6:1], write_word[0], stage_half[2]};
      ks_wdata          = sums;
    end else if (issue && !entry_first[issue_pointer]) begin
      ks_ce[{read_token[0], read_word[1]}] = 1'b1;
      ks_addr                              = {read_token[6:1], read_word[0], issue_half};
    end
  end

  assign busy = entry_valid[0] || entry_valid[1] || entry_valid[2];

  // Queue overflow
  always_ff @(posedge clk) begin
    if (rst_n && k_valid) begin
      assert (!entry_valid[write_pointer] || (retire && stage_entry[2] == write_pointer));
    end
  end

endmodule
