module dgm_chan (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        enable,

  input  logic [11:0] hg_data,
  input  logic        hg_valid,
  input  logic [11:0] lg_data,
  input  logic        lg_valid,

  input  logic [3:0]  int_delay,
  input  logic [47:0] coef,
  input  logic        setting_change,
  input  logic [15:0] gain,
  input  logic [15:0] offset,
  input  logic [11:0] ovl_lo,
  input  logic [11:0] ovl_hi,
  input  logic [15:0] xf_scale,

  output logic [15:0] mrg_data,
  output logic        mrg_valid,
  output logic        pair_valid,
  output logic [11:0] pair_hg,
  output logic [15:0] pair_lg
);

  // a gated register loads on the edge that ends a cycle with enable set, the
  // same edge on which the ungated valid bits load valid and enable
  logic gated_clk;

  dgm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gclk        (gated_clk)
  );

  // delay line
  logic [3:0][11:0] taps;
  logic             taps_valid;

  dgm_delay_line u_delay_line (
    .clk        (clk),
    .gated_clk  (gated_clk),
    .rst_n      (rst_n),
    .enable     (enable),
    .lg_data    (lg_data),
    .lg_valid   (lg_valid),
    .int_delay  (int_delay),
    .taps       (taps),
    .taps_valid (taps_valid)
  );

  // stage 3, taps with their coefficient set
  logic [3:0][11:0] taps_q;
  logic [3:0][11:0] magnitudes_q;
  logic [3:0]       signs_q;

  always_ff @(posedge gated_clk) begin
    taps_q <= taps;
    for (int i = 0; i < 4; i++) begin
      signs_q[i] <= coef[12*i+11];
      magnitudes_q[i] <= coef[12*i+11] ? -coef[12*i +: 12] : coef[12*i +: 12];
    end
  end

  // hg matched to stages 3 to 10
  logic [10:3][11:0] hg_pipe;

  always_ff @(posedge gated_clk) begin
    hg_pipe <= {hg_pipe[9:3], hg_data};
  end

  // valid and pair flags, on the ungated clock
  logic [12:3] valid_pipe;
  logic [7:3]  first_pipe;
  logic        pair_flag;
  logic        in_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      pair_flag <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[11:3], hg_valid & taps_valid} & {10{enable}};
      first_pipe <= {first_pipe[6:3], setting_change};
      pair_flag <= valid_pipe[7] & enable & ~first_pipe[7] & in_window;
      pair_valid <= pair_flag & enable;
    end
  end

  assign mrg_valid = valid_pipe[12];

  // stages 4 to 8
  logic signed [15:0] aligned;

  dgm_fd_filter u_filter (
    .clk        (gated_clk),
    .taps       (taps_q),
    .magnitudes (magnitudes_q),
    .signs      (signs_q),
    .aligned    (aligned)
  );

  // stage 9, pair output
  always_ff @(posedge gated_clk) begin
    pair_hg <= hg_pipe[8];
    pair_lg <= aligned;
  end

  // stages 9 and 10
  logic signed [22:0] difference;

  dgm_gain_correct u_gain_correct (
    .clk        (gated_clk),
    .aligned    (aligned),
    .hg         (hg_pipe[8]),
    .gain       (gain),
    .offset     (offset),
    .difference (difference)
  );

  // stages 8 to 12
  dgm_crossfade u_crossfade (
    .clk        (gated_clk),
    .hg_window  (hg_pipe[7]),
    .hg_blend   (hg_pipe[10]),
    .ovl_lo     (ovl_lo),
    .ovl_hi     (ovl_hi),
    .xf_scale   (xf_scale),
    .difference (difference),
    .in_window  (in_window),
    .merged     (mrg_data)
  );

endmodule
