module dgm_rls_mult #(
  parameter int A_WIDTH = 32,
  parameter int B_WIDTH = 32
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int LOW = B_WIDTH / 2;
  localparam int HIGH = B_WIDTH - LOW;

  logic signed [LOW:0]               b_low;
  logic signed [HIGH-1:0]            b_high;
  logic signed [A_WIDTH+LOW:0]       partial_low;
  logic signed [A_WIDTH+HIGH-1:0]    partial_high;
  logic signed [A_WIDTH+B_WIDTH-1:0] low_extended;
  logic signed [A_WIDTH+B_WIDTH-1:0] high_extended;

  assign b_low = $signed({1'b0, b[LOW-1:0]});
  assign b_high = b[B_WIDTH-1:LOW];

  // first cycle: two half products
  always_ff @(posedge clk) begin
    partial_low <= a * b_low;
    partial_high <= a * b_high;
  end

  // second cycle: the sum feeds the step logic of the caller
  assign low_extended = partial_low;
  assign high_extended = partial_high;
  assign product = (high_extended <<< LOW) + low_extended;

endmodule
