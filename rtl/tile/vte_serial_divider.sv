// ==========================================================================
// vte_serial_divider.sv
// Restoring divider, one quotient bit a cycle
// ==========================================================================

module vte_serial_divider #(
  parameter int WIDTH         = 32,
  parameter int DIVISOR_WIDTH = WIDTH
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic [WIDTH-1:0]         dividend,
  input  logic [DIVISOR_WIDTH-1:0] divisor,
  output logic                     done,
  output logic [WIDTH-1:0]         quotient
);

  localparam int COUNT_BITS = 6;

  // The remainder stays below the divisor, so it needs the divisor's width
  logic [COUNT_BITS-1:0]    count;
  logic                     busy;
  logic [DIVISOR_WIDTH-1:0] remainder;
  logic [WIDTH-1:0]         numerator;
  logic [DIVISOR_WIDTH-1:0] denominator;
  logic [DIVISOR_WIDTH:0]   trial;
  logic [DIVISOR_WIDTH+1:0] difference;

  assign trial      = {remainder, numerator[WIDTH-1]};
  assign difference = {1'b0, trial} - {2'b00, denominator};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      done  <= 1'b0;
      count <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy  <= 1'b1;
        count <= COUNT_BITS'(WIDTH);
      end else if (busy) begin
        count <= count - 1'b1;
        if (count == COUNT_BITS'(1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Operands load in every idle cycle, so the start pulse drives only busy.
  // The quotient is therefore valid only in the cycle of done.
  always_ff @(posedge clk) begin
    if (!busy) begin
      remainder   <= '0;
      numerator   <= dividend;
      denominator <= divisor;
    end else begin
      numerator <= {numerator[WIDTH-2:0], ~difference[DIVISOR_WIDTH+1]};
      if (!difference[DIVISOR_WIDTH+1]) begin
        remainder <= difference[DIVISOR_WIDTH-1:0];
      end else begin
        remainder <= trial[DIVISOR_WIDTH-1:0];
      end
    end
  end

  assign quotient = numerator;

endmodule
