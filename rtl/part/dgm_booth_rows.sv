module dgm_booth_rows #(
  parameter int A_WIDTH = 12,
  parameter bit A_SIGNED = 1'b0,
  parameter int B_WIDTH = 12,
  parameter bit B_SIGNED = 1'b0,
  parameter int OUT_WIDTH = 24,
  parameter int DIGITS = (B_WIDTH + (B_SIGNED ? 0 : 1) + 1) / 2
) (
  input  logic [A_WIDTH-1:0]             multiplicand,
  input  logic [B_WIDTH-1:0]             multiplier,
  output logic [DIGITS:0][OUT_WIDTH-1:0] rows
);

  localparam int A_EXT = A_WIDTH + (A_SIGNED ? 0 : 1);
  localparam int PP_WIDTH = A_EXT + 1;
  localparam int B_EXT = 2 * DIGITS;
  localparam int WIDE = OUT_WIDTH + PP_WIDTH + B_EXT;

  // each row carries its sign bit inverted, so the sign extensions of all
  // rows add up to this one constant
  function automatic logic [OUT_WIDTH-1:0] extension_constant();
    logic [WIDE-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (WIDE'(1) << (PP_WIDTH - 1 + 2 * i));
    end
    return total[OUT_WIDTH-1:0];
  endfunction

  localparam logic [OUT_WIDTH-1:0] EXTENSION = extension_constant();

  logic [A_EXT-1:0] a_ext;
  logic [B_EXT:0]   b_ext;

  assign a_ext = A_SIGNED ? A_EXT'($signed(multiplicand)) : A_EXT'(multiplicand);
  assign b_ext = B_SIGNED ? {(B_EXT)'($signed(multiplier)), 1'b0} : {(B_EXT)'(multiplier), 1'b0};

  logic [DIGITS-1:0] negate;
  logic [DIGITS-1:0] single;
  logic [DIGITS-1:0] double;
  logic [DIGITS-1:0][PP_WIDTH-1:0] product_bits;
  logic [WIDE-1:0] neg_bits;

  always_comb begin
    neg_bits = '0;
    for (int i = 0; i < DIGITS; i++) begin
      logic [2:0] triple;
      logic [PP_WIDTH-1:0] selected;
      logic [PP_WIDTH-1:0] flipped;
      logic [WIDE-1:0] placed;

      // radix-4 digit select
      triple = b_ext[2*i +: 3];
      negate[i] = triple[2];
      single[i] = triple[1] ^ triple[0];
      double[i] = (triple == 3'b100) || (triple == 3'b011);
      selected = '0;
      if (single[i]) begin
        selected = {a_ext[A_EXT-1], a_ext};
      end
      if (double[i]) begin
        selected = {a_ext, 1'b0};
      end
      flipped = selected ^ {PP_WIDTH{negate[i]}};
      product_bits[i] = {~flipped[PP_WIDTH-1], flipped[PP_WIDTH-2:0]};

      placed = '0;
      placed[2*i +: PP_WIDTH] = product_bits[i];
      rows[i] = placed[OUT_WIDTH-1:0];
      neg_bits[2*i] = negate[i];
    end

    // the negate bits sit below the lowest bit of the constant, so they share its row
    rows[DIGITS] = EXTENSION | neg_bits[OUT_WIDTH-1:0];
  end

endmodule
