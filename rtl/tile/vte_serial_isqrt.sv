// ==========================================================================
// vte_serial_isqrt.sv
// Integer square root, one result bit a cycle
// ==========================================================================

module vte_serial_isqrt #(
  parameter int ROOT_BITS = 15
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic [2*ROOT_BITS-1:0] value,
  output logic                   done,
  output logic [ROOT_BITS-1:0]   root
);

  localparam int COUNT_BITS = 5;

  logic [COUNT_BITS-1:0]  count;
  logic                   busy;
  logic [2*ROOT_BITS-1:0] radicand;
  logic [ROOT_BITS+1:0]   remainder;
  logic [ROOT_BITS+1:0]   trial;
  logic [ROOT_BITS+1:0]   candidate;
  logic [ROOT_BITS+2:0]   difference;
  logic                   fits;

  // The borrow of one subtraction decides the bit
  assign trial      = {remainder[ROOT_BITS-1:0], radicand[2*ROOT_BITS-1 -: 2]};
  assign candidate  = {root, 2'b01};
  assign difference = {1'b0, trial} - {1'b0, candidate};
  assign fits       = !difference[ROOT_BITS+2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      done  <= 1'b0;
      count <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy  <= 1'b1;
        count <= COUNT_BITS'(ROOT_BITS);
      end else if (busy) begin
        count <= count - 1'b1;
        if (count == COUNT_BITS'(1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Operands load in every idle cycle, so the start pulse drives only busy
  always_ff @(posedge clk) begin
    if (!busy) begin
      radicand  <= value;
      remainder <= '0;
      root      <= '0;
    end else begin
      radicand <= {radicand[2*ROOT_BITS-3:0], 2'b00};
      if (fits) begin
        remainder <= difference[ROOT_BITS+1:0];
        root      <= {root[ROOT_BITS-2:0], 1'b1};
      end else begin
        remainder <= trial;
        root      <= {root[ROOT_BITS-2:0], 1'b0};
      end
    end
  end

endmodule
