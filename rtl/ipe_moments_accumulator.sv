// ===========================================================================
// ipe_moments_accumulator.sv : split accumulator with a registered carry
// ===========================================================================

module ipe_moments_accumulator #(
  parameter int WIDTH      = 40,
  parameter int LOW_WIDTH  = 20,
  parameter bit DELAY_HIGH = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             low_enable,
  input  logic             high_enable,
  input  logic             low_negate,
  input  logic             high_negate,
  input  logic             carry_in,
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  output logic [WIDTH-1:0] sum
);

  // The high half adds one cycle after the low half, with the carry between
  // them registered, so no adder is wider than the low half. Without
  // DELAY_HIGH the caller presents the high operands a cycle late itself.
  localparam int HIGH_WIDTH = WIDTH - LOW_WIDTH;

  logic [LOW_WIDTH-1:0]  low;
  logic [HIGH_WIDTH-1:0] high;
  logic [1:0]            carry;

  logic [LOW_WIDTH-1:0]  low_self;
  logic [LOW_WIDTH+1:0]  low_total;
  logic [HIGH_WIDTH-1:0] high_self;
  logic [HIGH_WIDTH-1:0] high_first;
  logic [HIGH_WIDTH-1:0] high_second;
  logic [HIGH_WIDTH-1:0] high_total;

  // High operands
  if (DELAY_HIGH) begin : gen_delay
    logic [HIGH_WIDTH-1:0] first_held;
    logic [HIGH_WIDTH-1:0] second_held;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_held  <= '0;
        second_held <= '0;
      end else if (clear) begin
        first_held  <= '0;
        second_held <= '0;
      end else if (low_enable) begin
        first_held  <= first[WIDTH-1:LOW_WIDTH];
        second_held <= second[WIDTH-1:LOW_WIDTH];
      end
    end

    assign high_first  = first_held;
    assign high_second = second_held;
  end else begin : gen_direct
    assign high_first  = first[WIDTH-1:LOW_WIDTH];
    assign high_second = second[WIDTH-1:LOW_WIDTH];
  end

  // Adders
  assign low_self  = low_negate ? ~low : low;
  assign low_total = (LOW_WIDTH+2)'(low_self) + (LOW_WIDTH+2)'(first[LOW_WIDTH-1:0]) + (LOW_WIDTH+2)'(second[LOW_WIDTH-1:0]) + (LOW_WIDTH+2)'(carry_in);

  assign high_self  = high_negate ? ~high : high;
  assign high_total = high_self + high_first + high_second + HIGH_WIDTH'(carry);

  // Registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low   <= '0;
      carry <= '0;
      high  <= '0;
    end else if (clear) begin
      low   <= '0;
      carry <= '0;
      high  <= '0;
    end else begin
      if (low_enable) begin
        low   <= low_total[LOW_WIDTH-1:0];
        carry <= low_total[LOW_WIDTH+1:LOW_WIDTH];
      end
      if (high_enable) begin
        high <= high_total;
      end
    end
  end

  assign sum = {high, low};

endmodule
