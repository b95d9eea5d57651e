module dgm_crossfade (
  input  logic               clk,
  input  logic [11:0]        hg_window,
  input  logic [11:0]        hg_blend,
  input  logic [11:0]        ovl_lo,
  input  logic [11:0]        ovl_hi,
  input  logic [15:0]        xf_scale,
  input  logic signed [22:0] difference,
  output logic               in_window,
  output logic [15:0]        merged
);

  // window compare
  logic at_or_below;
  logic at_or_above;
  logic [11:0] distance;
  logic below_q;
  logic above_q;
  logic [11:0] distance_q;

  assign at_or_below = hg_window <= ovl_lo;
  assign at_or_above = hg_window >= ovl_hi;
  assign in_window = (hg_window >= ovl_lo) && (hg_window <= ovl_hi);
  assign distance = hg_window - ovl_lo;

  always_ff @(posedge clk) begin
    below_q <= at_or_below;
    above_q <= at_or_above;
    distance_q <= distance;
  end

  // weight slope, distance * xf_scale
  localparam int SLOPE_WIDTH = 28;

  logic [7:0][SLOPE_WIDTH-1:0] slope_partial;
  logic [3:0][SLOPE_WIDTH-1:0] slope_reduced;
  logic [3:0][SLOPE_WIDTH-1:0] slope_q;
  logic below_weight_q;
  logic above_weight_q;

  dgm_booth_rows #(
    .A_WIDTH   (16),
    .A_SIGNED  (1'b0),
    .B_WIDTH   (12),
    .B_SIGNED  (1'b0),
    .OUT_WIDTH (SLOPE_WIDTH)
  ) u_slope_rows (
    .multiplicand (xf_scale),
    .multiplier   (distance_q),
    .rows         (slope_partial)
  );

  dgm_csa_tree #(
    .WIDTH    (SLOPE_WIDTH),
    .ROWS     (8),
    .LEVELS   (2),
    .OUT_ROWS (4)
  ) u_slope_first (
    .rows_in  (slope_partial),
    .rows_out (slope_reduced)
  );

  always_ff @(posedge clk) begin
    slope_q <= slope_reduced;
    below_weight_q <= below_q;
    above_weight_q <= above_q;
  end

  logic [1:0][SLOPE_WIDTH-1:0] slope_rows;
  logic [SLOPE_WIDTH-1:0] slope;
  logic [8:0] weight;
  logic [8:0] weight_q;

  dgm_csa_tree #(
    .WIDTH    (SLOPE_WIDTH),
    .ROWS     (4),
    .LEVELS   (2),
    .OUT_ROWS (2)
  ) u_slope_second (
    .rows_in  (slope_q),
    .rows_out (slope_rows)
  );

  assign slope = slope_rows[0] + slope_rows[1];

  always_comb begin
    if (below_weight_q) begin
      weight = 9'd0;
    end else if (above_weight_q || (slope[SLOPE_WIDTH-1:16] != '0)) begin
      weight = 9'd256;
    end else begin
      weight = {1'b0, slope[15:8]};
    end
  end

  always_ff @(posedge clk) begin
    weight_q <= weight;
  end

  // blend, (hg << 12) + difference * weight + 2048
  localparam int BLEND_WIDTH = 32;

  logic [5:0][BLEND_WIDTH-1:0] blend_partial;
  logic [6:0][BLEND_WIDTH-1:0] blend_rows;
  logic [3:0][BLEND_WIDTH-1:0] blend_reduced;
  logic [3:0][BLEND_WIDTH-1:0] blend_q;

  dgm_booth_rows #(
    .A_WIDTH   (23),
    .A_SIGNED  (1'b1),
    .B_WIDTH   (9),
    .B_SIGNED  (1'b0),
    .OUT_WIDTH (BLEND_WIDTH)
  ) u_blend_rows (
    .multiplicand (difference),
    .multiplier   (weight_q),
    .rows         (blend_partial)
  );

  assign blend_rows[5:0] = blend_partial;
  assign blend_rows[6] = {8'b0, hg_blend, 12'h800};

  dgm_csa_tree #(
    .WIDTH    (BLEND_WIDTH),
    .ROWS     (7),
    .LEVELS   (2),
    .OUT_ROWS (4)
  ) u_blend_first (
    .rows_in  (blend_rows),
    .rows_out (blend_reduced)
  );

  always_ff @(posedge clk) begin
    blend_q <= blend_reduced;
  end

  logic [1:0][BLEND_WIDTH-1:0] blend_final;
  logic [BLEND_WIDTH-1:0] blend;

  dgm_csa_tree #(
    .WIDTH    (BLEND_WIDTH),
    .ROWS     (4),
    .LEVELS   (2),
    .OUT_ROWS (2)
  ) u_blend_second (
    .rows_in  (blend_q),
    .rows_out (blend_final)
  );

  assign blend = blend_final[0] + blend_final[1];

  // clamp to 0 to 65535
  always_ff @(posedge clk) begin
    if (blend[BLEND_WIDTH-1]) begin
      merged <= 16'h0000;
    end else if (blend[BLEND_WIDTH-2:28] != '0) begin
      merged <= 16'hffff;
    end else begin
      merged <= blend[27:12];
    end
  end

endmodule
