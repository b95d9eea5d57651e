module dgm_rls_norm (
  input  logic [38:0] value,
  output logic [23:0] mantissa,
  output logic [5:0]  shift
);

  logic [5:0]  lead;
  logic [61:0] padded;

  // leading one, at bit 20 or above because of the floor on d
  always_comb begin
    lead = 6'd20;
    for (int i = 21; i < 39; i++) begin
      if (value[i]) begin
        lead = 6'(i);
      end
    end
  end

  // bit lead moves to bit 23; shift is the exponent plus 19, as the gain step uses it
  assign padded = {value, 23'd0} >> lead;
  assign mantissa = padded[23:0];
  assign shift = lead - 6'd2;

endmodule
