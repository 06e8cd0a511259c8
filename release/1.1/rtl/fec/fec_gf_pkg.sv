package fec_gf_pkg;

  // field polynomial x^8 + x^4 + x^3 + x^2 + 1
  localparam logic [8:0] GF_POLY = 9'h11D;

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product = product ^ shifted;
      shifted = shifted[7] ? ((shifted << 1) ^ GF_POLY[7:0]) : (shifted << 1);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_alpha_pow(input int exponent);
    logic [7:0] value;
    int reduced;
    reduced = exponent % 255;
    if (reduced < 0)
      reduced = reduced + 255;
    value = 8'h01;
    for (int i = 0; i < reduced; i++)
      value = gf_mul(value, 8'h02);
    return value;
  endfunction

endpackage
