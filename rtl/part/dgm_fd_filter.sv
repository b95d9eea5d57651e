module dgm_fd_filter (
  input  logic               clk,
  input  logic [3:0][11:0]   taps,
  input  logic [3:0][11:0]   magnitudes,
  input  logic [3:0]         signs,
  output logic signed [15:0] aligned
);

  logic signed [24:0] pair_low;
  logic signed [24:0] pair_high;

  dgm_dual_product u_pair_low (
    .clk         (clk),
    .sample_a    (taps[0]),
    .sample_b    (taps[1]),
    .magnitude_a (magnitudes[0]),
    .magnitude_b (magnitudes[1]),
    .subtract    (signs[0] ^ signs[1]),
    .result      (pair_low)
  );

  dgm_dual_product u_pair_high (
    .clk         (clk),
    .sample_a    (taps[2]),
    .sample_b    (taps[3]),
    .magnitude_a (magnitudes[2]),
    .magnitude_b (magnitudes[3]),
    .subtract    (signs[2] ^ signs[3]),
    .result      (pair_high)
  );

  // sign of each pair result, applied in the tap sum
  logic [3:0] negate_low_pipe;
  logic [3:0] negate_high_pipe;

  always_ff @(posedge clk) begin
    negate_low_pipe <= {negate_low_pipe[2:0], signs[0]};
    negate_high_pipe <= {negate_high_pipe[2:0], signs[2]};
  end

  // tap sum with rounding: ones' complement rows, their missing ones in the
  // constant row and the carry input
  logic       negate_low;
  logic       negate_high;
  logic [2:0][25:0] sum_rows;
  logic [1:0][25:0] sum_pair;
  logic [25:0] total;
  logic [17:0] rounded;
  logic        overflow;

  assign negate_low = negate_low_pipe[3];
  assign negate_high = negate_high_pipe[3];
  assign sum_rows[0] = {pair_low[24], pair_low} ^ {26{negate_low}};
  assign sum_rows[1] = {pair_high[24], pair_high} ^ {26{negate_high}};
  assign sum_rows[2] = 26'd128 | 26'(negate_low);

  dgm_csa_tree #(
    .WIDTH    (26),
    .ROWS     (3),
    .LEVELS   (1),
    .OUT_ROWS (2)
  ) u_sum (
    .rows_in  (sum_rows),
    .rows_out (sum_pair)
  );

  assign total = sum_pair[0] + sum_pair[1] + 26'(negate_high);
  assign rounded = total[25:8];
  assign overflow = (rounded[17:15] != 3'b000) && (rounded[17:15] != 3'b111);

  always_ff @(posedge clk) begin
    if (overflow) begin
      aligned <= rounded[17] ? 16'sh8000 : 16'sh7fff;
    end else begin
      aligned <= rounded[15:0];
    end
  end

endmodule
