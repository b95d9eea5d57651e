module dgm_sram_2p #(
  parameter int WORDS = 256,
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             a_wen,
  input  logic [7:0]       a_addr,
  input  logic [WIDTH-1:0] a_din,
  input  logic             b_ren,
  input  logic [7:0]       b_addr,
  output logic [WIDTH-1:0] b_dout,
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [7:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_check,
  input  logic             bist_clear,
  output logic             bist_fail
);

  logic [WIDTH-1:0] macro_dout;

  // port A only writes and port B only reads, also under test
  if (WORDS == 256 && WIDTH == 32) begin : g_256x32
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (a_wen),
      .A_WEN       (a_wen),
      .A_REN       (1'b0),
      .A_ADDR      (a_addr),
      .A_DIN       (a_din),
      .A_DLY       (1'b1),
      .A_DOUT      (),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men & bist_wen),
      .A_BIST_WEN  (1'b1),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (bist_addr),
      .A_BIST_DIN  ({WIDTH{bist_data}}),
      .A_BIST_BM   ({WIDTH{1'b1}}),
      .B_CLK       (clk),
      .B_MEN       (b_ren),
      .B_WEN       (1'b0),
      .B_REN       (1'b1),
      .B_ADDR      (b_addr),
      .B_DIN       ({WIDTH{1'b0}}),
      .B_DLY       (1'b1),
      .B_DOUT      (macro_dout),
      .B_BM        ({WIDTH{1'b0}}),
      .B_BIST_CLK  (clk),
      .B_BIST_EN   (bist_en),
      .B_BIST_MEN  (bist_men & bist_ren),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b1),
      .B_BIST_ADDR (bist_addr),
      .B_BIST_DIN  ({WIDTH{1'b0}}),
      .B_BIST_BM   ({WIDTH{1'b0}})
    );
  end

  // DOUT flop next to the macro pins: clock to DOUT leaves no room for logic
  always_ff @(posedge clk) begin
    b_dout <= macro_dout;
  end

  dgm_bist_collar #(
    .WIDTH (WIDTH)
  ) u_collar (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_ren   (bist_ren),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .dout       (b_dout),
    .bist_fail  (bist_fail)
  );

endmodule
