// ==========================================================================
// vte_importance.sv
// Class-token attention summed into the importance memory
// ==========================================================================

module vte_importance (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        prob_valid,
  output logic        prob_ready,
  input  logic        prob_row,
  input  logic [6:0]  prob_index,
  input  logic [6:0]  prob_value,
  output logic        im_ce,
  output logic        im_we,
  output logic [6:0]  im_addr,
  output logic [63:0] im_wdata,
  input  logic [63:0] im_rdata,
  output logic        busy
);

  // ------------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------------

  logic       held;
  logic       held_row;
  logic [6:0] held_index;
  logic [6:0] held_value;
  logic       issue;

  assign prob_ready = !held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (prob_valid && prob_ready) begin
      held <= 1'b1;
    end else if (issue) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (prob_valid && prob_ready) begin
      held_row   <= prob_row;
      held_index <= prob_index;
      held_value <= prob_value;
    end
  end

  // ------------------------------------------------------------------------
  // Read, add, write
  // ------------------------------------------------------------------------

  // The updated word is registered when the read data returns and written
  // in the next cycle. A read never goes out in a write cycle, and waits
  // while an update of its own token is still on the way.
  logic       stage_valid [4];
  logic       stage_row [3];
  logic [6:0] stage_index [4];
  logic [6:0] stage_value [3];
  logic       pending_same;

  always_comb begin
    pending_same = 1'b0;
    for (int s = 0; s < 3; s++) begin
      if (stage_valid[s] && stage_index[s] == held_index) begin
        pending_same = 1'b1;
      end
    end
  end

  assign issue = held && !stage_valid[3] && !pending_same;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= issue;
      for (int s = 1; s < 4; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_row[0]   <= held_row;
    stage_index[0] <= held_index;
    stage_value[0] <= held_value;
    for (int s = 1; s < 3; s++) begin
      stage_row[s]   <= stage_row[s-1];
      stage_value[s] <= stage_value[s-1];
    end
    for (int s = 1; s < 4; s++) begin
      stage_index[s] <= stage_index[s-1];
    end
  end

  // Word layout: size [7:0], row importance [16:8], column unimportance
  // [25:17]. The bits above are zero outside the scoring pass.
  logic [25:0] updated;

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      updated <= im_rdata[25:0];
      if (stage_row[2]) begin
        updated[16:8] <= im_rdata[16:8] + {2'b00, stage_value[2]};
      end else begin
        updated[25:17] <= im_rdata[25:17] + {2'b00, stage_value[2]};
      end
    end
  end

  always_comb begin
    im_ce    = 1'b0;
    im_we    = 1'b0;
    im_addr  = '0;
    im_wdata = '0;
    if (stage_valid[3]) begin
      im_ce    = 1'b1;
      im_we    = 1'b1;
      im_addr  = stage_index[3];
      im_wdata = {38'd0, updated};
    end else if (issue) begin
      im_ce   = 1'b1;
      im_addr = held_index;
    end
  end

  assign busy = held || stage_valid[0] || stage_valid[1] || stage_valid[2] || stage_valid[3];

endmodule
