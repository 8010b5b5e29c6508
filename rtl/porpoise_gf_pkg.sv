package porpoise_gf_pkg;

  // x^8 + x^4 + x^3 + x^2 + 1 without the x^8 term
  localparam logic [7:0] GF_REDUCTION = 8'h1d;

  function automatic logic [7:0] gf_mul_alpha(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (GF_REDUCTION & {8{a[7]}});
  endfunction

  // general multiply
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] term;
    product = '0;
    term = a;
    for (int i = 0; i < 8; i++) begin
      product = product ^ (term & {8{b[i]}});
      term = gf_mul_alpha(term);
    end
    return product;
  endfunction

  // square and multiply over the exponent bits
  function automatic logic [7:0] gf_alpha_power(input int exponent);
    logic [7:0] power;
    logic [7:0] square;
    int count;
    power = 8'h01;
    square = 8'h02;
    count = ((exponent % 255) + 255) % 255;
    for (int b = 0; b < 8; b++) begin
      if (count[b]) begin
        power = gf_mul(power, square);
      end
      square = gf_mul(square, square);
    end
    return power;
  endfunction

  // multiply by the constant alpha^exponent
  function automatic logic [7:0] gf_scale(input logic [7:0] a, input int exponent);
    return gf_mul(a, gf_alpha_power(exponent));
  endfunction

  function automatic logic [7:0] gf_square(input logic [7:0] a);
    return gf_mul(a, a);
  endfunction

  // a^254, zero maps to zero
  function automatic logic [7:0] gf_inverse(input logic [7:0] a);
    logic [7:0] result;
    logic [7:0] power;
    result = 8'h01;
    power = a;
    for (int i = 1; i < 8; i++) begin
      power = gf_square(power);
      result = gf_mul(result, power);
    end
    return result;
  endfunction

endpackage
