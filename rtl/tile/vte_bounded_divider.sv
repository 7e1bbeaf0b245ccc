// ==========================================================================
// vte_bounded_divider.sv
// Restoring divider for a quotient of known width
// ==========================================================================

module vte_bounded_divider #(
  parameter int DIVISOR_WIDTH  = 16,
  parameter int QUOTIENT_WIDTH = 16
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    start,
  input  logic [DIVISOR_WIDTH+QUOTIENT_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]                divisor,
  output logic                                    done,
  output logic [QUOTIENT_WIDTH-1:0]               quotient
);

  localparam int COUNT_WIDTH = $clog2(QUOTIENT_WIDTH + 1);

  logic [DIVISOR_WIDTH-1:0]  remainder;
  logic [DIVISOR_WIDTH-1:0]  divisor_held;
  logic [QUOTIENT_WIDTH-1:0] shift;
  logic [COUNT_WIDTH-1:0]    steps_left;
  logic                      busy;
  logic [DIVISOR_WIDTH:0]    trial;
  logic [DIVISOR_WIDTH:0]    difference;

  // ------------------------------------------------------------------------
  // One restoring step
  // ------------------------------------------------------------------------

  assign trial      = {remainder, shift[QUOTIENT_WIDTH-1]};
  assign difference = trial - {1'b0, divisor_held};
  assign busy       = (steps_left != '0);
  assign quotient   = shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steps_left <= '0;
      done       <= 1'b0;
    end else begin
      done <= busy && (steps_left == COUNT_WIDTH'(1));
      if (start) begin
        steps_left <= COUNT_WIDTH'(QUOTIENT_WIDTH);
      end else if (busy) begin
        steps_left <= steps_left - 1'b1;
      end
    end
  end

  // The dividend's upper part starts as the partial remainder, so the
  // caller keeps it below the divisor. The quotient then fits its width.
  always_ff @(posedge clk) begin
    if (start) begin
      remainder    <= dividend[DIVISOR_WIDTH+QUOTIENT_WIDTH-1:QUOTIENT_WIDTH];
      shift        <= dividend[QUOTIENT_WIDTH-1:0];
      divisor_held <= divisor;
    end else if (busy) begin
      if (difference[DIVISOR_WIDTH]) begin
        remainder <= trial[DIVISOR_WIDTH-1:0];
        shift     <= {shift[QUOTIENT_WIDTH-2:0], 1'b0};
      end else begin
        remainder <= difference[DIVISOR_WIDTH-1:0];
        shift     <= {shift[QUOTIENT_WIDTH-2:0], 1'b1};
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

  // Quotient range
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && start) begin
      assert (dividend[DIVISOR_WIDTH+QUOTIENT_WIDTH-1:QUOTIENT_WIDTH] < divisor);
    end
  end
`endif

endmodule
