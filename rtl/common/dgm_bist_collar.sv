module dgm_bist_collar #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_ren,
  input  logic             bist_data,
  input  logic             bist_check,
  input  logic             bist_clear,
  input  logic [WIDTH-1:0] dout,
  output logic             bist_fail
);

  logic check_macro;
  logic check_dout;
  logic background_macro;
  logic background_dout;
  logic mismatch;

  // compare flags follow the read through the macro and the DOUT flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_macro      <= 1'b0;
      check_dout       <= 1'b0;
      background_macro <= 1'b0;
      background_dout  <= 1'b0;
    end else begin
      check_macro      <= bist_en & bist_men & bist_ren & bist_check;
      check_dout       <= check_macro;
      background_macro <= bist_data;
      background_dout  <= background_macro;
    end
  end

  assign mismatch = |(dout ^ {WIDTH{background_dout}});

  // a failing compare in the cycle of a clear still sets the flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= (bist_fail & ~bist_clear) | (check_dout & mismatch);
    end
  end

endmodule
