package gf_pkg;

  import fec_pkg::FIELD_POLY;

  function automatic logic [7:0] gf_reduce(input logic [14:0] product);
    logic [14:0] value;
    value = product;
    for (int position = 14; position >= 8; position--) begin
      value[position - 8 +: 9] = value[position - 8 +: 9] ^ ({9{value[position]}} & 9'(FIELD_POLY));
    end
    return value[7:0];
  endfunction

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [14:0] product;
    product = '0;
    for (int i = 0; i < 8; i++) begin
      product[i +: 8] = product[i +: 8] ^ ({8{a[i]}} & b);
    end
    return gf_reduce(product);
  endfunction

  // cross terms of a square cancel in characteristic 2
  function automatic logic [7:0] gf_square(input logic [7:0] a);
    logic [14:0] product;
    product = '0;
    for (int i = 0; i < 8; i++) begin
      product[2 * i] = a[i];
    end
    return gf_reduce(product);
  endfunction

  function automatic logic [7:0] gf_cube(input logic [7:0] a);
    return gf_multiply(gf_square(a), a);
  endfunction

  // alpha to any integer power, for constants
  function automatic logic [7:0] gf_power(input int exponent);
    logic [7:0] value;
    int steps;
    steps = ((exponent % 255) + 255) % 255;
    value = 8'd1;
    for (int i = 0; i < steps; i++) begin
      value = gf_multiply(value, 8'd2);
    end
    return value;
  endfunction

endpackage
