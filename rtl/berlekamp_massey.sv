module berlekamp_massey
  import fec_pkg::ERASURE_SLOTS;
  import gf_pkg::gf_multiply;
(
  input  logic                           clk,
  input  logic                           reset,

  input  logic                           start,
  input  logic [3:0][7:0]                syndrome,
  input  logic [ERASURE_SLOTS-1:1][7:0]  later_erasure,
  input  logic [2:0]                     erasure_count,
  input  logic [7:0]                     first_factor,

  output logic                           done,
  output logic [4:0][7:0]                locator,
  output logic [2:0]                     length
);

  // delta and theta hold Gamma(x) (S(x) + x^8), 13 coefficients
  localparam int TERMS = 13;
  localparam int SPLIT = 8;

  logic [TERMS-1:0][7:0]         delta;
  logic [TERMS-1:0][7:0]         theta;
  logic [7:0]                    factor_a;
  logic [7:0]                    factor_b;
  logic [7:0]                    gamma;
  logic [2:0]                    length_q;
  logic [2:0]                    count_q;
  logic [2:0][7:0]               later_q;
  logic [1:0]                    step_q;
  logic                          busy;

  logic [TERMS:0][7:0]           delta_now;
  logic [TERMS-1:0][7:0]         theta_now;
  logic [7:0]                    factor_a_now;
  logic [7:0]                    factor_b_now;
  logic [7:0]                    gamma_now;
  logic [2:0]                    length_now;
  logic [2:0]                    count_now;
  logic [2:0][7:0]               later_now;
  logic [1:0]                    step_now;
  logic                          erasure_step;
  logic                          erasure_next;
  logic                          swap;
  logic [TERMS-1:0][7:0]         delta_next;
  logic [TERMS-1:0][7:0]         theta_next;
  logic [7:0]                    gamma_next;
  logic [2:0]                    length_next;

  // coefficients that can still reach Lambda or a later discrepancy
  function automatic logic delta_used(input int i);
    return i != 3 && i != 12;
  endfunction

  function automatic logic theta_used(input int i);
    return i != 3 && i < 11;
  endfunction

  // step 0 starts from the issue register
  always_comb begin
    delta_now = '0;
    theta_now = '0;
    if (start) begin
      for (int i = 0; i < 4; i++) begin
        delta_now[i] = syndrome[i];
        theta_now[i] = syndrome[i];
      end
      delta_now[SPLIT] = 8'd1;
      theta_now[SPLIT] = 8'd1;
      factor_a_now = 8'd1;
      factor_b_now = first_factor;
      gamma_now = 8'd1;
      length_now = erasure_count;
      count_now = erasure_count;
      later_now = later_erasure;
      step_now = 2'd0;
    end else begin
      delta_now[TERMS-1:0] = delta;
      theta_now = theta;
      factor_a_now = factor_a;
      factor_b_now = factor_b;
      gamma_now = gamma;
      length_now = length_q;
      count_now = count_q;
      later_now = later_q;
      step_now = step_q;
    end
  end

  // An erasure step multiplies by (1 + Y x) and drops the lowest term, which is the shift of the
  // seeded form, so the erasure locator is built inside the same four steps.
  assign erasure_step = 3'(step_now) < count_now;
  assign erasure_next = 3'(step_now) + 3'd1 < count_now;
  assign swap = ~erasure_step & (delta_now[0] != 8'd0) & (4'(length_now) * 4'd2 <= 4'(step_now) + 4'(count_now));

  always_comb begin
    for (int i = 0; i < TERMS; i++) begin
      delta_next[i] = '0;
      theta_next[i] = '0;
      if (delta_used(i)) begin
        delta_next[i] = gf_multiply(factor_a_now, delta_now[i + 1]) ^ gf_multiply(factor_b_now, theta_now[i]);
      end
      if (theta_used(i)) begin
        if (erasure_step) begin
          theta_next[i] = delta_next[i];
        end else if (swap) begin
          theta_next[i] = delta_now[i + 1];
        end else begin
          theta_next[i] = theta_now[i];
        end
      end
    end
  end

  assign gamma_next = swap ? delta_now[0] : gamma_now;
  assign length_next = swap ? 3'(step_now) + 3'd1 + count_now - length_now : length_now;

  always_ff @(posedge clk) begin
    delta <= delta_next;
    theta <= theta_next;
    gamma <= gamma_next;
    length_q <= length_next;
    count_q <= count_now;
    later_q <= {8'd0, later_now[2:1]};
    factor_a <= erasure_next ? 8'd1 : gamma_next;
    factor_b <= erasure_next ? later_now[0] : delta_next[0];
    step_q <= step_now + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= start | (busy & (step_q != 2'd3));
    end
  end

  assign done = busy & (step_q == 2'd3);
  assign length = length_next;

  for (genvar j = 0; j < 5; j++) begin : coefficient
    assign locator[j] = delta_next[SPLIT - 4 + j];
  end

endmodule
