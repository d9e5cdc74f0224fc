module round_robin_arbiter (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,
  input  logic [15:0] request,
  output logic [15:0] grant,
  output logic        granted
);

  function automatic logic [15:0] below(input logic [15:0] value);
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 16; i++) begin
      below[i] = seen;
      seen = seen | value[i];
    end
  endfunction

  // priority_mask[i] is set for every source at or after the pointer
  logic [15:0] priority_mask;
  logic [15:0] preferred;
  logic [15:0] preferred_first;
  logic [15:0] request_first;

  assign preferred = request & priority_mask;
  assign preferred_first = preferred & ~below(preferred);
  assign request_first = request & ~below(request);
  assign grant = (preferred != 16'd0) ? preferred_first : request_first;
  assign granted = request != 16'd0;

  // the pointer moves to the source after the winner
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      priority_mask <= 16'hffff;
    end else if (granted) begin
      priority_mask <= below(grant);
    end
  end

endmodule
