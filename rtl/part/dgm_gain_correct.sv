module dgm_gain_correct (
  input  logic               clk,
  input  logic signed [15:0] aligned,
  input  logic [11:0]        hg,
  input  logic [15:0]        gain,
  input  logic [15:0]        offset,
  output logic signed [22:0] difference
);

  // difference = corrected - (hg << 4), formed as
  // (aligned * gain + (offset << 10) + 512 - (hg << 14)) >>> 10
  localparam int WIDTH = 33;
  localparam int DIGITS = 8;

  logic [DIGITS:0][WIDTH-1:0] partial;
  logic [DIGITS+2:0][WIDTH-1:0] all_rows;
  logic [3:0][WIDTH-1:0] reduced;
  logic [3:0][WIDTH-1:0] reduced_q;

  dgm_booth_rows #(
    .A_WIDTH   (16),
    .A_SIGNED  (1'b0),
    .B_WIDTH   (16),
    .B_SIGNED  (1'b1),
    .OUT_WIDTH (WIDTH)
  ) u_rows (
    .multiplicand (gain),
    .multiplier   (aligned),
    .rows         (partial)
  );

  // offset row also carries the rounding half and the one that completes -(hg << 14)
  assign all_rows[DIGITS:0] = partial;
  assign all_rows[DIGITS+1] = {{7{offset[15]}}, offset, 10'h201};
  assign all_rows[DIGITS+2] = ~{7'b0, hg, 14'b0};

  dgm_csa_tree #(
    .WIDTH    (WIDTH),
    .ROWS     (DIGITS + 3),
    .LEVELS   (3),
    .OUT_ROWS (4)
  ) u_first (
    .rows_in  (all_rows),
    .rows_out (reduced)
  );

  always_ff @(posedge clk) begin
    reduced_q <= reduced;
  end

  logic [1:0][WIDTH-1:0] final_rows;
  logic [WIDTH-1:0] total;

  dgm_csa_tree #(
    .WIDTH    (WIDTH),
    .ROWS     (4),
    .LEVELS   (2),
    .OUT_ROWS (2)
  ) u_second (
    .rows_in  (reduced_q),
    .rows_out (final_rows)
  );

  assign total = final_rows[0] + final_rows[1];

  always_ff @(posedge clk) begin
    difference <= total[WIDTH-1:10];
  end

endmodule
