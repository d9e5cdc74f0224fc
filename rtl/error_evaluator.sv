module error_evaluator
  import gf_pkg::gf_multiply;
(
  input  logic [4:0][7:0] locator,
  input  logic [3:0][7:0] syndrome,
  output logic [3:0][7:0] evaluator
);

  // Omega = Lambda S mod x^4, with syndrome[m] the coefficient of x^m
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      evaluator[m] = '0;
      for (int j = 0; j < 4; j++) begin
        if (j <= m) begin
          evaluator[m] = evaluator[m] ^ gf_multiply(locator[j], syndrome[m - j]);
        end
      end
    end
  end

endmodule
