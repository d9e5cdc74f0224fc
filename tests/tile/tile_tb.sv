module tile_tb;

  parameter int CHIEN_LANES = fec_pkg::CHIEN_P;

  logic        clk = 1'b0;
  logic        reset;
  logic [3:0]  tile_index;
  logic [2:0]  pass_limit;
  logic        word_valid;
  logic        word_first;
  logic        word_last;
  logic [7:0]  word_round;
  logic [15:0] word_data;
  logic [15:0] word_flag;
  logic        exchange_out_valid;
  logic [3:0]  exchange_out_tile;
  logic [3:0]  exchange_out_index;
  logic [7:0]  exchange_out_round;
  logic        exchange_out_flip;
  logic        exchange_grant = 1'b0;
  logic        grant_next = 1'b0;
  logic        exchange_in_valid;
  logic [3:0]  exchange_in_index;
  logic [7:0]  exchange_in_round;
  logic        exchange_in_flip;
  logic        flip_request_valid;
  logic [7:0]  flip_request_round;
  logic [15:0] flip_bits;
  logic        failed_valid;
  logic [4:0]  failed_count;
  logic [3:0]  scan_out;

  fec_tile #(
    .CHIEN_LANES(CHIEN_LANES)
  ) dut (
    .clk               (clk),
    .reset             (reset),
    .tile_index        (tile_index),
    .pass_limit        (pass_limit),
    .word_valid        (word_valid),
    .word_first        (word_first),
    .word_last         (word_last),
    .word_round        (word_round),
    .word_data         (word_data),
    .word_flag         (word_flag),
    .exchange_out_valid(exchange_out_valid),
    .exchange_out_tile (exchange_out_tile),
    .exchange_out_index(exchange_out_index),
    .exchange_out_round(exchange_out_round),
    .exchange_out_flip (exchange_out_flip),
    .exchange_grant    (exchange_grant),
    .exchange_in_valid (exchange_in_valid),
    .exchange_in_index (exchange_in_index),
    .exchange_in_round (exchange_in_round),
    .exchange_in_flip  (exchange_in_flip),
    .flip_request_valid(flip_request_valid),
    .flip_request_round(flip_request_round),
    .flip_bits         (flip_bits),
    .failed_valid      (failed_valid),
    .failed_count      (failed_count),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out)
  );

  always #1 clk = ~clk;

  // grant register of the centre, emptied with the tile's exchange at the end of the window
  always @(posedge clk) begin
    exchange_grant <= ~dut.reset_q & grant_next & ~dut.window_last;
  end

  // one stimulus line a cycle; outputs are the register values of the same cycle
  initial begin
    string stimulus_path;
    string response_path;
    int stimulus;
    int response;
    int fields;
    logic [31:0] value [16];
    logic grant_allow;

    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path)) begin
      $fatal(1, "usage: +stimulus=FILE +response=FILE");
    end
    stimulus = $fopen(stimulus_path, "r");
    response = $fopen(response_path, "w");
    while (!$feof(stimulus)) begin
      fields = $fscanf(stimulus, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7],
                       value[8], value[9], value[10], value[11], value[12], value[13], value[14],
                       value[15]);
      if (fields != 16) begin
        break;
      end
      @(negedge clk);
      $fwrite(response, "%h %h %h %h %h %h %h %h\n", exchange_out_valid, exchange_out_tile, exchange_out_index,
              exchange_out_round, exchange_out_flip, flip_bits, failed_valid, failed_count);
      reset = value[0][0];
      word_valid = value[1][0];
      word_first = value[2][0];
      word_last = value[3][0];
      word_round = value[4][7:0];
      word_data = value[5][15:0];
      word_flag = value[6][15:0];
      exchange_in_valid = value[7][0];
      exchange_in_index = value[8][3:0];
      exchange_in_round = value[9][7:0];
      exchange_in_flip = value[10][0];
      grant_allow = value[11][0];
      flip_request_valid = value[12][0];
      flip_request_round = value[13][7:0];
      pass_limit = value[14][2:0];
      tile_index = value[15][3:0];
      grant_next = grant_allow & exchange_out_valid & ~exchange_grant;
    end
    $fclose(response);
    $finish;
  end

endmodule
