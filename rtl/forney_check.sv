module forney_check
  import fec_pkg::ERASURE_SLOTS;
  import gf_pkg::gf_multiply;
  import gf_pkg::gf_square;
  import gf_pkg::gf_cube;
(
  input  logic                           clk,

  input  logic                           load_erasures,
  input  logic [ERASURE_SLOTS-1:0][7:0]  erasure,
  input  logic [2:0]                     erasure_count,

  input  logic                           load_evaluator,
  input  logic [3:0][7:0]                evaluator,
  input  logic [7:0]                     locator_1,
  input  logic [7:0]                     locator_3,

  output logic [ERASURE_SLOTS-1:0]       value,
  output logic [ERASURE_SLOTS-1:0]       fail
);

  logic [ERASURE_SLOTS-1:0][7:0] queue;
  logic [ERASURE_SLOTS-1:0]      queue_live;
  logic [3:0][7:0]               omega;
  logic [7:0]                    lambda_1;
  logic [7:0]                    lambda_3;

  logic [7:0]                    point;
  logic [7:0]                    point_square;
  logic [7:0]                    point_cube;
  logic                          point_live;
  logic [7:0]                    numerator;
  logic [7:0]                    denominator;
  logic                          test_live;

  // one erasure a cycle, taken from the head of the queue
  always_ff @(posedge clk) begin
    if (load_erasures) begin
      queue <= erasure;
      for (int slot = 0; slot < ERASURE_SLOTS; slot++) begin
        queue_live[slot] <= erasure_count > 3'(slot);
      end
    end else begin
      queue <= {8'd0, queue[ERASURE_SLOTS-1:1]};
      queue_live <= {1'b0, queue_live[ERASURE_SLOTS-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (load_evaluator) begin
      omega <= evaluator;
      lambda_1 <= locator_1;
      lambda_3 <= locator_3;
    end
  end

  always_ff @(posedge clk) begin
    point <= queue[0];
    point_square <= gf_square(queue[0]);
    point_cube <= gf_cube(queue[0]);
    point_live <= queue_live[0];
  end

  // Y^3 Omega(Y^-1) and Y^3 Lambda'(Y^-1), so no inverse is needed
  always_ff @(posedge clk) begin
    numerator <= gf_multiply(omega[0], point_cube)
               ^ gf_multiply(omega[1], point_square)
               ^ gf_multiply(omega[2], point)
               ^ omega[3];
    denominator <= gf_multiply(lambda_1, point_cube) ^ gf_multiply(lambda_3, point);
    test_live <= point_live;
  end

  // results shift in, slot 0 reaches the bottom after the fourth test
  always_ff @(posedge clk) begin
    value <= {numerator != 8'd0, value[ERASURE_SLOTS-1:1]};
    fail <= {test_live & (numerator != 8'd0) & (numerator != denominator), fail[ERASURE_SLOTS-1:1]};
  end

endmodule
