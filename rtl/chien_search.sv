module chien_search
  import fec_pkg::CHIEN_P;
  import gf_pkg::gf_multiply;
  import gf_pkg::gf_power;
#(
  parameter int CHIEN_LANES = CHIEN_P
) (
  input  logic                clk,
  input  logic                reset,

  input  logic                load,
  input  logic [4:0][7:0]     locator_in,
  output logic [4:0][7:0]     locator,

  output logic [3:0][7:0]     roots,
  output logic [2:0]          root_count
);

  localparam int STEPS = (255 + CHIEN_LANES - 1) / CHIEN_LANES;
  localparam int STEP_BITS = $clog2(STEPS);
  localparam int LAST_LANES = 255 - (STEPS - 1) * CHIEN_LANES;

  function automatic logic [CHIEN_LANES-1:0] lowest_one(input logic [CHIEN_LANES-1:0] value);
    logic [CHIEN_LANES-1:0] below;
    below = value << 1;
    for (int span = 1; span < CHIEN_LANES; span = span * 2) begin
      below = below | (below << span);
    end
    return value & ~below;
  endfunction

  function automatic logic [CHIEN_LANES-1:0] highest_one(input logic [CHIEN_LANES-1:0] value);
    logic [CHIEN_LANES-1:0] above;
    above = value >> 1;
    for (int span = 1; span < CHIEN_LANES; span = span * 2) begin
      above = above | (above >> span);
    end
    return value & ~above;
  endfunction

  localparam logic [7:0] BLOCK_STEP = gf_power(CHIEN_LANES);
  localparam logic [7:0] LOCATOR_STEP_1 = gf_power(-CHIEN_LANES);
  localparam logic [7:0] LOCATOR_STEP_2 = gf_power(-2 * CHIEN_LANES);
  localparam logic [7:0] LOCATOR_STEP_3 = gf_power(-3 * CHIEN_LANES);
  localparam logic [7:0] LOCATOR_STEP_4 = gf_power(-4 * CHIEN_LANES);

  function automatic logic [7:0] lane_power(input logic [CHIEN_LANES-1:0] one_hot,
                                            input logic [CHIEN_LANES-1:0][7:0] power);
    logic [7:0] result;
    result = '0;
    for (int p = 0; p < CHIEN_LANES; p++) begin
      result = result | ({8{one_hot[p]}} & power[p]);
    end
    return result;
  endfunction

  logic [CHIEN_LANES-1:0][7:0] power;
  logic [STEP_BITS-1:0] step;
  logic                 searching;
  logic [7:0]           block_power;
  logic [CHIEN_LANES-1:0]     lane_live;
  logic [CHIEN_LANES-1:0]     hits;

  logic                 hit_valid;
  logic                 hit_first;
  logic [7:0]           hit_power;
  logic [CHIEN_LANES-1:0]     hit_lanes;

  logic [CHIEN_LANES-1:0]     outer_low;
  logic [CHIEN_LANES-1:0]     outer_high;
  logic                 outer_valid;
  logic                 outer_first;
  logic [7:0]           outer_power;
  logic [CHIEN_LANES-1:0]     outer_rest;
  logic [7:0]           outer_low_power;
  logic [7:0]           outer_high_power;
  logic                 outer_any;
  logic                 outer_single;

  logic [CHIEN_LANES-1:0]     inner_low;
  logic [CHIEN_LANES-1:0]     inner_high;
  logic                 inner_any;
  logic                 inner_single;
  logic                 order_valid;
  logic                 order_first;
  logic [7:0]           order_power;
  logic [3:0][7:0]      order_position;
  logic [2:0]           order_count;

  logic [2:0]           append_base;

  // lanes: X = alpha^(step P + p), Lambda(X^-1) = sum of locator[j] alpha^(-j step P) alpha^(-j p)
  for (genvar p = 0; p < CHIEN_LANES; p++) begin : lane
    localparam logic [7:0] FACTOR_1 = gf_power(-p);
    localparam logic [7:0] FACTOR_2 = gf_power(-2 * p);
    localparam logic [7:0] FACTOR_3 = gf_power(-3 * p);
    localparam logic [7:0] FACTOR_4 = gf_power(-4 * p);
    localparam logic [7:0] POWER = gf_power(p);
    logic [7:0] value;

    assign power[p] = POWER;

    assign value = locator[0]
                 ^ gf_multiply(locator[1], FACTOR_1)
                 ^ gf_multiply(locator[2], FACTOR_2)
                 ^ gf_multiply(locator[3], FACTOR_3)
                 ^ gf_multiply(locator[4], FACTOR_4);
    assign lane_live[p] = (32'(step) != STEPS - 1) || (p < LAST_LANES);
    assign hits[p] = (value == 8'd0) & lane_live[p];
  end

  // coefficient registers, stepped by alpha^(-j P) once a cycle
  always_ff @(posedge clk) begin
    if (load) begin
      locator <= locator_in;
    end else begin
      locator[1] <= gf_multiply(locator[1], LOCATOR_STEP_1);
      locator[2] <= gf_multiply(locator[2], LOCATOR_STEP_2);
      locator[3] <= gf_multiply(locator[3], LOCATOR_STEP_3);
      locator[4] <= gf_multiply(locator[4], LOCATOR_STEP_4);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      searching <= 1'b0;
      step <= '0;
    end else if (load) begin
      searching <= 1'b1;
      step <= '0;
    end else if (searching) begin
      searching <= 32'(step) != STEPS - 1;
      step <= step + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      block_power <= 8'd1;
    end else begin
      block_power <= gf_multiply(block_power, BLOCK_STEP);
    end
  end

  always_ff @(posedge clk) begin
    hit_lanes <= hits;
    hit_power <= block_power;
    hit_first <= step == '0;
  end

  // at most four roots in a cycle: the outer pair first, then the inner pair
  assign outer_low = lowest_one(hit_lanes);
  assign outer_high = highest_one(hit_lanes);

  always_ff @(posedge clk) begin
    outer_first <= hit_first;
    outer_power <= hit_power;
    outer_rest <= hit_lanes & ~outer_low & ~outer_high;
    outer_low_power <= lane_power(outer_low, power);
    outer_high_power <= lane_power(outer_high, power);
    outer_any <= |hit_lanes;
    outer_single <= outer_low == outer_high;
  end

  assign inner_low = lowest_one(outer_rest);
  assign inner_high = highest_one(outer_rest);
  assign inner_any = |outer_rest;
  assign inner_single = inner_low == inner_high;

  always_ff @(posedge clk) begin
    order_first <= outer_first;
    order_power <= outer_power;
    order_position[0] <= outer_low_power;
    order_position[3] <= outer_high_power;
    if (!outer_any) begin
      order_count <= 3'd0;
    end else if (outer_single) begin
      order_count <= 3'd1;
    end else if (!inner_any) begin
      order_count <= 3'd2;
    end else if (inner_single) begin
      order_count <= 3'd3;
    end else begin
      order_count <= 3'd4;
    end
    order_position[1] <= inner_any ? lane_power(inner_low, power) : outer_high_power;
    order_position[2] <= inner_single ? outer_high_power : lane_power(inner_high, power);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_valid <= 1'b0;
      outer_valid <= 1'b0;
      order_valid <= 1'b0;
    end else begin
      hit_valid <= searching;
      outer_valid <= hit_valid;
      order_valid <= outer_valid;
    end
  end

  // root list in increasing position, d = alpha^(step P) alpha^p
  assign append_base = order_first ? 3'd0 : root_count;

  always_ff @(posedge clk) begin
    if (order_valid) begin
      for (int u = 0; u < 4; u++) begin
        for (int s = 0; s < 4; s++) begin
          if (3'(u) == append_base + 3'(s) && 3'(s) < order_count) begin
            roots[u] <= gf_multiply(order_position[s], order_power);
          end
        end
      end
      root_count <= append_base + order_count;
    end
  end

endmodule
