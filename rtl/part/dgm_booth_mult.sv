module dgm_booth_mult #(
  parameter int A_WIDTH = 12,
  parameter int B_WIDTH = 12,
  parameter int OUT_WIDTH = 23
) (
  input  logic                 clk,
  input  logic [A_WIDTH-1:0]   multiplicand,
  input  logic [B_WIDTH-1:0]   multiplier,
  output logic [OUT_WIDTH-1:0] product
);

  localparam int DIGITS = (B_WIDTH + 2) / 2;
  localparam int ROWS = DIGITS + 1;

  // partial products and first compression
  logic [ROWS-1:0][OUT_WIDTH-1:0] partial;
  logic [3:0][OUT_WIDTH-1:0] first_rows;
  logic [3:0][OUT_WIDTH-1:0] first_q;

  dgm_booth_rows #(
    .A_WIDTH   (A_WIDTH),
    .A_SIGNED  (1'b0),
    .B_WIDTH   (B_WIDTH),
    .B_SIGNED  (1'b0),
    .OUT_WIDTH (OUT_WIDTH)
  ) u_rows (
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .rows         (partial)
  );

  dgm_csa_tree #(
    .WIDTH    (OUT_WIDTH),
    .ROWS     (ROWS),
    .LEVELS   (2),
    .OUT_ROWS (4)
  ) u_first (
    .rows_in  (partial),
    .rows_out (first_rows)
  );

  always_ff @(posedge clk) begin
    first_q <= first_rows;
  end

  // second compression to two rows
  logic [1:0][OUT_WIDTH-1:0] second_rows;
  logic [1:0][OUT_WIDTH-1:0] second_q;

  dgm_csa_tree #(
    .WIDTH    (OUT_WIDTH),
    .ROWS     (4),
    .LEVELS   (2),
    .OUT_ROWS (2)
  ) u_second (
    .rows_in  (first_q),
    .rows_out (second_rows)
  );

  always_ff @(posedge clk) begin
    second_q <= second_rows;
  end

  // carry-propagate add
  always_ff @(posedge clk) begin
    product <= second_q[0] + second_q[1];
  end

endmodule
