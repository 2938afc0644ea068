// Carry chain test design

module carry_unit #(
  parameter int WIDTH = 5
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] a, b, c, d, e, f,
  output logic [WIDTH-1:0] sum, difference, offset,
  output logic [WIDTH:0]   wide, borrow,
  output logic             less, at_least
);

  always_ff @(posedge clk) begin
    sum        <= a + b;
    difference <= c - d;
    offset     <= f + WIDTH'(3);
    wide       <= b + e;
    borrow     <= {1'b0, c} - {1'b0, e};
    less       <= e < f;
    at_least   <= a >= d;
  end

endmodule

module carry_chains (
  input  logic         clk,
  input  logic [599:0] operands,
  input  logic [7:0]   x, y,
  output logic [547:0] results,
  output logic [8:0]   direct,
  output logic [6:0]   direct_difference,
  output logic         above
);

  localparam int WIDTHS [12] = '{5, 6, 7, 8, 9, 10, 11, 12, 5, 7, 9, 11};

  // Pack operands and results without gaps. An out-of-context pack leaves a constant output
  // bit undriven, which the packed netlist check would read as floating.
  function automatic int operand_base(int k);
    operand_base = 0;
    for (int j = 0; j < k; j++) operand_base += 6 * WIDTHS[j];
  endfunction

  function automatic int result_base(int k);
    result_base = 0;
    for (int j = 0; j < k; j++) result_base += 5 * WIDTHS[j] + 4;
  endfunction

  // Place odd and even widths in three scopes
  for (genvar i = 0; i < 4; i++) begin : g_narrow
    localparam int K = i;
    localparam int W = WIDTHS[K];
    localparam int P = operand_base(K);
    logic [W-1:0] sum, difference, offset;
    logic [W:0]   wide, borrow;
    logic         less, at_least;

    carry_unit #(.WIDTH(W)) unit (
      .clk,
      .a(operands[P +: W]), .b(operands[P+W +: W]), .c(operands[P+2*W +: W]),
      .d(operands[P+3*W +: W]), .e(operands[P+4*W +: W]), .f(operands[P+5*W +: W]),
      .sum, .difference, .offset, .wide, .borrow, .less, .at_least
    );

    assign results[result_base(K) +: 5*W+4] = {less, at_least, borrow, wide, offset, difference, sum};
  end

  for (genvar i = 0; i < 4; i++) begin : g_broad
    localparam int K = 4 + i;
    localparam int W = WIDTHS[K];
    localparam int P = operand_base(K);
    logic [W-1:0] sum, difference, offset;
    logic [W:0]   wide, borrow;
    logic         less, at_least;

    carry_unit #(.WIDTH(W)) unit (
      .clk,
      .a(operands[P +: W]), .b(operands[P+W +: W]), .c(operands[P+2*W +: W]),
      .d(operands[P+3*W +: W]), .e(operands[P+4*W +: W]), .f(operands[P+5*W +: W]),
      .sum, .difference, .offset, .wide, .borrow, .less, .at_least
    );

    assign results[result_base(K) +: 5*W+4] = {less, at_least, borrow, wide, offset, difference, sum};
  end

  for (genvar i = 0; i < 4; i++) begin : g_odd
    localparam int K = 8 + i;
    localparam int W = WIDTHS[K];
    localparam int P = operand_base(K);
    logic [W-1:0] sum, difference, offset;
    logic [W:0]   wide, borrow;
    logic         less, at_least;

    carry_unit #(.WIDTH(W)) unit (
      .clk,
      .a(operands[P +: W]), .b(operands[P+W +: W]), .c(operands[P+2*W +: W]),
      .d(operands[P+3*W +: W]), .e(operands[P+4*W +: W]), .f(operands[P+5*W +: W]),
      .sum, .difference, .offset, .wide, .borrow, .less, .at_least
    );

    assign results[result_base(K) +: 5*W+4] = {less, at_least, borrow, wide, offset, difference, sum};
  end

  // Drive ports straight from carry chains
  assign direct = x + y;
  assign direct_difference = x[6:0] - y[6:0];
  assign above = x >= y;

endmodule
