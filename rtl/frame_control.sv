module frame_control
  import fec_pkg::*;
(
  input  logic       clk,
  input  logic       reset,

  input  logic       frame_good,
  input  logic [1:0] good_buffer,
  input  logic [2:0] control_passes,

  output logic [2:0] pass_limit,
  output logic       exchange_clear,

  output logic       request_valid,
  output logic       request_last,
  output logic [7:0] request_round,
  output logic [1:0] request_buffer
);

  // cycles after T, frame_good is seen in T + 1
  localparam int CLEAR_CYCLE = WINDOW_START + WINDOW - 1;
  localparam int REQUEST_CYCLE = FLIP_READ_START - 1;
  localparam int LAST_EVENT = (CLEAR_CYCLE > REQUEST_CYCLE) ? CLEAR_CYCLE : REQUEST_CYCLE;

  logic [2:0] passes_delayed;
  logic       running;
  logic [8:0] elapsed;
  logic [1:0] pending_buffer;
  logic       request_start;

  // pass limit of the frame, CONTROL as it was in cycle T
  always_ff @(posedge clk) begin
    passes_delayed <= control_passes;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_limit <= 3'(MAX_PASSES);
    end else if (frame_good) begin
      pass_limit <= (passes_delayed > 3'(MAX_PASSES)) ? 3'(MAX_PASSES) : passes_delayed;
    end
  end

  // frame schedule, elapsed holds k in cycle T + k
  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      elapsed <= 9'd0;
    end else if (frame_good) begin
      running <= 1'b1;
      elapsed <= 9'd2;
    end else if (running) begin
      elapsed <= elapsed + 9'd1;
      if (elapsed == 9'(LAST_EVENT)) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_good) begin
      pending_buffer <= good_buffer;
    end
  end

  // the exchange registers this once more before it empties at the end of
  // CLEAR_CYCLE
  always_ff @(posedge clk) begin
    if (reset) begin
      exchange_clear <= 1'b0;
    end else begin
      exchange_clear <= running & (elapsed == 9'(CLEAR_CYCLE - 2));
    end
  end

  // flip requests, round r + 1 in cycle T + REQUEST_CYCLE + r
  assign request_start = running & (elapsed == 9'(REQUEST_CYCLE - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else if (request_start) begin
      request_valid <= 1'b1;
    end else if (request_last) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_last <= 1'b0;
    end else begin
      request_last <= request_valid & ~request_last & (request_round == 8'(WORDS - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (request_start) begin
      request_round <= 8'd1;
      request_buffer <= pending_buffer;
    end else if (request_valid) begin
      request_round <= request_round + 8'd1;
    end
  end

endmodule
