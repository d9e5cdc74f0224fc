// stands in for the decoder tile with the same ports and boundary registers,
// and flips a fixed pattern instead of decoding
module fec_tile
  import fec_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [3:0]  tile_index,
  input  logic [2:0]  pass_limit,
  input  logic        word_valid,
  input  logic        word_first,
  input  logic        word_last,
  input  logic [7:0]  word_round,
  input  logic [15:0] word_data,
  input  logic [15:0] word_flag,
  output logic        exchange_out_valid,
  output logic [3:0]  exchange_out_tile,
  output logic [3:0]  exchange_out_index,
  output logic [7:0]  exchange_out_round,
  output logic        exchange_out_flip,
  input  logic        exchange_grant,
  input  logic        exchange_in_valid,
  input  logic [3:0]  exchange_in_index,
  input  logic [7:0]  exchange_in_round,
  input  logic        exchange_in_flip,
  input  logic        flip_request_valid,
  input  logic [7:0]  flip_request_round,
  output logic [15:0] flip_bits,
  output logic        failed_valid,
  output logic [4:0]  failed_count,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic [3:0]  index_q;
  logic [2:0]  limit_q;
  logic        valid_q;
  logic        first_q;
  logic        last_q;
  logic [7:0]  round_q;
  logic [15:0] data_q;
  logic [15:0] flag_q;
  logic        request_valid_q;
  logic [7:0]  request_round_q;
  logic        running;
  logic [8:0]  elapsed;
  logic [2:0]  decode_limit;
  logic [2:0]  egress_limit;
  logic [15:0] checksum;
  logic [15:0] frame_checksum;

  always_ff @(posedge clk) begin
    index_q <= tile_index;
    limit_q <= pass_limit;
    valid_q <= word_valid;
    first_q <= word_first;
    last_q <= word_last;
    round_q <= word_round;
    data_q <= word_data;
    flag_q <= word_flag;
    request_valid_q <= flip_request_valid;
    request_round_q <= flip_request_round;
  end

  // receive check value, visible to the testbench
  always_ff @(posedge clk) begin
    if (valid_q) begin
      checksum <= (first_q ? 16'd0 : checksum) ^ data_q ^ {flag_q[7:0], flag_q[15:8]} ^ {8'd0, round_q};
    end
  end

  // elapsed holds k in cycle T + k, word_last is in the input register in T + 3
  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      elapsed <= 9'd0;
    end else if (valid_q & last_q) begin
      running <= 1'b1;
      elapsed <= 9'd4;
    end else if (running) begin
      elapsed <= elapsed + 9'd1;
      if (elapsed == 9'd300) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_limit <= 3'd0;
      egress_limit <= 3'd0;
      frame_checksum <= 16'd0;
    end else begin
      if (valid_q & last_q) begin
        frame_checksum <= (first_q ? 16'd0 : checksum) ^ data_q ^ {flag_q[7:0], flag_q[15:8]} ^ {8'd0, round_q};
      end
      if (running & (elapsed == 9'(WINDOW_START - 1))) begin
        decode_limit <= limit_q;
      end
      if (running & (elapsed == 9'(WINDOW_START + WINDOW - 1))) begin
        egress_limit <= decode_limit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      failed_valid <= 1'b0;
      failed_count <= 5'd0;
    end else begin
      failed_valid <= running & (elapsed == 9'(WINDOW_START + WINDOW));
      failed_count <= 5'((32'(index_q) + 32'(decode_limit)) % 17);
    end
  end

  // with a limit of 3, every component of the lower tile of a pair flips,
  // so every lane of such a round flips once
  function automatic logic lower_tile(input logic [3:0] tile, input logic [7:0] round);
    lower_tile = 1'b0;
    for (int b = 0; b < 4; b++) begin
      if (round[4+b]) begin
        lower_tile = !tile[b];
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    for (int x = 0; x < 16; x++) begin
      if (egress_limit == 3'd3) begin
        flip_bits[x] <= request_valid_q & lower_tile(index_q, request_round_q);
      end else begin
        flip_bits[x] <= request_valid_q & (egress_limit != 3'd0) & ((32'(index_q) * 37 + x * 11 + 32'(request_round_q) * 7 + 32'(egress_limit) * 3) % 13 == 0);
      end
    end
  end

  assign exchange_out_valid = 1'b0;
  assign exchange_out_tile = 4'd0;
  assign exchange_out_index = 4'd0;
  assign exchange_out_round = 8'd0;
  assign exchange_out_flip = 1'b0;
  assign scan_out = 4'd0;

endmodule
