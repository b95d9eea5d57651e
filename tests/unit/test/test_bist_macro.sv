module test_bist_macro #(
  parameter int WIDTH    = 32,
  parameter bit TWO_PORT = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       func_men,
  input  logic       func_wen,
  input  logic [7:0] func_addr,
  input  logic       bist_en,
  input  logic       bist_men,
  input  logic       bist_wen,
  input  logic       bist_ren,
  input  logic [7:0] bist_addr,
  input  logic       bist_data,
  input  logic       bist_check,
  input  logic       bist_clear,
  input  logic       stuck,
  input  logic [7:0] stuck_row,
  input  int         stuck_bit,
  output logic       bist_fail,
  output int         men_errors,
  output int         en_changes
);

  logic [WIDTH-1:0] func_din;
  logic [WIDTH-1:0] bist_din;
  logic [WIDTH-1:0] macro_dout;
  logic [WIDTH-1:0] dout;
  logic             macro_men;
  logic             macro_bist_men;
  logic             a_men;
  logic             b_men;
  logic             a_bist_men;
  logic             b_bist_men;

  assign func_din = {(WIDTH / 8){func_addr}};

  // a stuck-at-1 cell: writes of 0 to it have no effect
  always_comb begin
    bist_din = {WIDTH{bist_data}};
    if (stuck && bist_addr == stuck_row) begin
      bist_din[stuck_bit] = 1'b1;
    end
  end

  if (TWO_PORT) begin : g_2p
    assign a_men = func_men & func_wen;
    assign b_men = func_men & ~func_wen;
    assign a_bist_men = bist_men & bist_wen;
    assign b_bist_men = bist_men & bist_ren;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK (clk), .A_MEN (a_men), .A_WEN (1'b1), .A_REN (1'b0),
      .A_ADDR (func_addr), .A_DIN (func_din), .A_DLY (1'b1), .A_DOUT (),
      .A_BM ({WIDTH{1'b1}}),
      .A_BIST_CLK (clk), .A_BIST_EN (bist_en), .A_BIST_MEN (a_bist_men),
      .A_BIST_WEN (1'b1), .A_BIST_REN (1'b0), .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN (bist_din), .A_BIST_BM ({WIDTH{1'b1}}),
      .B_CLK (clk), .B_MEN (b_men), .B_WEN (1'b0), .B_REN (1'b1),
      .B_ADDR (func_addr), .B_DIN ({WIDTH{1'b0}}), .B_DLY (1'b1), .B_DOUT (macro_dout),
      .B_BM ({WIDTH{1'b0}}),
      .B_BIST_CLK (clk), .B_BIST_EN (bist_en), .B_BIST_MEN (b_bist_men),
      .B_BIST_WEN (1'b0), .B_BIST_REN (1'b1), .B_BIST_ADDR (bist_addr),
      .B_BIST_DIN ({WIDTH{1'b0}}), .B_BIST_BM ({WIDTH{1'b0}})
    );
  end else begin : g_1p
    assign a_men = func_men;
    assign b_men = 1'b0;
    assign a_bist_men = bist_men;
    assign b_bist_men = 1'b0;

    if (WIDTH == 16) begin : g_256x16
      RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
        .A_CLK (clk), .A_MEN (a_men), .A_WEN (func_wen), .A_REN (~func_wen),
        .A_ADDR (func_addr), .A_DIN (func_din), .A_DLY (1'b1), .A_DOUT (macro_dout),
        .A_BM ({WIDTH{1'b1}}),
        .A_BIST_CLK (clk), .A_BIST_EN (bist_en), .A_BIST_MEN (a_bist_men),
        .A_BIST_WEN (bist_wen), .A_BIST_REN (bist_ren), .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN (bist_din), .A_BIST_BM ({WIDTH{1'b1}})
      );
    end else if (WIDTH == 48) begin : g_256x48
      RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK (clk), .A_MEN (a_men), .A_WEN (func_wen), .A_REN (~func_wen),
        .A_ADDR (func_addr), .A_DIN (func_din), .A_DLY (1'b1), .A_DOUT (macro_dout),
        .A_BM ({WIDTH{1'b1}}),
        .A_BIST_CLK (clk), .A_BIST_EN (bist_en), .A_BIST_MEN (a_bist_men),
        .A_BIST_WEN (bist_wen), .A_BIST_REN (bist_ren), .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN (bist_din), .A_BIST_BM ({WIDTH{1'b1}})
      );
    end else begin : g_256x64
      RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK (clk), .A_MEN (a_men), .A_WEN (func_wen), .A_REN (~func_wen),
        .A_ADDR (func_addr), .A_DIN (func_din), .A_DLY (1'b1), .A_DOUT (macro_dout),
        .A_BM ({WIDTH{1'b1}}),
        .A_BIST_CLK (clk), .A_BIST_EN (bist_en), .A_BIST_MEN (a_bist_men),
        .A_BIST_WEN (bist_wen), .A_BIST_REN (bist_ren), .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN (bist_din), .A_BIST_BM ({WIDTH{1'b1}})
      );
    end
  end

  // collar: DOUT flop, then the compare against the background of the read
  logic check_macro;
  logic check_dout;
  logic background_macro;
  logic background_dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_macro      <= 1'b0;
      check_dout       <= 1'b0;
      background_macro <= 1'b0;
      background_dout  <= 1'b0;
      bist_fail        <= 1'b0;
    end else begin
      check_macro      <= bist_en & bist_men & bist_ren & bist_check;
      check_dout       <= check_macro;
      background_macro <= bist_data;
      background_dout  <= background_macro;
      bist_fail        <= (bist_fail & ~bist_clear) | (check_dout & (|(dout ^ {WIDTH{background_dout}})));
    end
  end

  always_ff @(posedge clk) begin
    dout <= macro_dout;
  end

  // pin check: every MEN of the macro is 0 in the last cycle before and the
  // first cycle after each change of BIST_EN
  assign macro_men = a_men | b_men;
  assign macro_bist_men = a_bist_men | b_bist_men;

  logic en_last;
  logic men_last;
  logic bist_men_last;

  initial begin
    men_errors = 0;
    en_changes = 0;
    en_last = 1'b0;
    men_last = 1'b0;
    bist_men_last = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && bist_en !== en_last) begin
      en_changes = en_changes + 1;
      if (men_last !== 1'b0 || bist_men_last !== 1'b0 || macro_men !== 1'b0 || macro_bist_men !== 1'b0) begin
        men_errors = men_errors + 1;
        $display("ERROR %m: MEN %b/%b before and %b/%b after BIST_EN went to %b at %0t",
                 men_last, bist_men_last, macro_men, macro_bist_men, bist_en, $time);
      end
    end
    en_last = bist_en;
    men_last = macro_men;
    bist_men_last = macro_bist_men;
  end

endmodule
