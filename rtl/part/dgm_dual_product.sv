module dgm_dual_product (
  input  logic               clk,
  input  logic [11:0]        sample_a,
  input  logic [11:0]        sample_b,
  input  logic [11:0]        magnitude_a,
  input  logic [11:0]        magnitude_b,
  input  logic               subtract,
  output logic signed [24:0] result
);

  logic [22:0] product_a;
  logic [22:0] product_b;
  logic [2:0]  subtract_pipe;

  dgm_booth_mult #(
    .A_WIDTH   (12),
    .B_WIDTH   (12),
    .OUT_WIDTH (23)
  ) u_mult_a (
    .clk          (clk),
    .multiplicand (sample_a),
    .multiplier   (magnitude_a),
    .product      (product_a)
  );

  dgm_booth_mult #(
    .A_WIDTH   (12),
    .B_WIDTH   (12),
    .OUT_WIDTH (23)
  ) u_mult_b (
    .clk          (clk),
    .multiplicand (sample_b),
    .multiplier   (magnitude_b),
    .product      (product_b)
  );

  always_ff @(posedge clk) begin
    subtract_pipe <= {subtract_pipe[1:0], subtract};
  end

  // shared add/subtract, product_a plus or minus product_b
  logic [24:0] operand_b;

  assign operand_b = {2'b00, product_b} ^ {25{subtract_pipe[2]}};

  always_ff @(posedge clk) begin
    result <= {2'b00, product_a} + operand_b + 25'(subtract_pipe[2]);
  end

endmodule
