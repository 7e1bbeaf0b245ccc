// ==========================================================================
// vte_sorted_list.sv
// Sixteen lowest merge scores in ascending order
// ==========================================================================

module vte_sorted_list (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        insert_valid,
  input  logic [15:0] insert_score,
  input  logic [6:0]  insert_src,
  input  logic [6:0]  insert_dst,
  output logic [15:0] list_valid,
  output logic [15:0] list_score [16],
  output logic [6:0]  list_src [16],
  output logic [6:0]  list_dst [16]
);

  // ------------------------------------------------------------------------
  // Position of the new entry
  // ------------------------------------------------------------------------

  // Entries are kept in ascending score with the valid ones first, so the
  // entries above the new score form a tail. A new entry goes behind every
  // entry of equal score.
  logic [15:0] above;
  logic [16:0] above_before;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      above[k] = !list_valid[k] || (list_score[k] > insert_score);
    end
  end

  assign above_before = {above, 1'b0};

  // ------------------------------------------------------------------------
  // Shift or hold
  // ------------------------------------------------------------------------

  // A source is an even token and a destination an odd one, and an entry
  // that is not valid is all zero, so bit 0 of a source is 0 and bit 0 of a
  // destination is the valid bit. Only bits 6:1 are kept.
  logic [6:1] entry_src [16];
  logic [6:1] entry_dst [16];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      list_src[k] = {entry_src[k], 1'b0};
      list_dst[k] = {entry_dst[k], list_valid[k]};
    end
  end

  for (genvar k = 0; k < 16; k++) begin : g_entry
    logic        shift_valid;
    logic [15:0] shift_score;
    logic [6:1]  shift_src;
    logic [6:1]  shift_dst;

    if (k == 0) begin : g_first
      assign shift_valid = 1'b0;
      assign shift_score = '0;
      assign shift_src   = '0;
      assign shift_dst   = '0;
    end else begin : g_next
      assign shift_valid = list_valid[k-1];
      assign shift_score = list_score[k-1];
      assign shift_src   = entry_src[k-1];
      assign shift_dst   = entry_dst[k-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        list_valid[k] <= 1'b0;
        list_score[k] <= '0;
        entry_src[k]  <= '0;
        entry_dst[k]  <= '0;
      end else if (insert_valid && above[k]) begin
        if (above_before[k]) begin
          list_valid[k] <= shift_valid;
          list_score[k] <= shift_score;
          entry_src[k]  <= shift_src;
          entry_dst[k]  <= shift_dst;
        end else begin
          list_valid[k] <= 1'b1;
          list_score[k] <= insert_score;
          entry_src[k]  <= insert_src[6:1];
          entry_dst[k]  <= insert_dst[6:1];
        end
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

  // Token parity of new entries
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && insert_valid) begin
      assert (!insert_src[0] && insert_dst[0]);
    end
  end
`endif

endmodule
