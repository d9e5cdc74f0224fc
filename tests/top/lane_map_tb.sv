module lane_map_tb;
  import fec_pkg::*;

  logic clk = 1'b1;
  logic reset = 1'b1;
  always #0.5 clk = ~clk;

  // lane table
  logic [15:0] table_words [0:255*128-1];
  logic [7:0]  first_end [1:255][0:127];
  logic [7:0]  second_end [1:255][0:127];
  int          lane_of [1:255][0:255];
  int          errors = 0;

  function automatic int cycle_now();
    cycle_now = int'($floor($realtime));
  endfunction

  int          checks = 0;

  initial begin
    $readmemh("lane_map.hex", table_words);
    for (int d = 1; d < 256; d++) begin
      for (int k = 0; k < 128; k++) begin
        first_end[d][k] = table_words[(d-1)*128 + k][15:8];
        second_end[d][k] = table_words[(d-1)*128 + k][7:0];
        lane_of[d][table_words[(d-1)*128 + k][15:8]] = k;
        lane_of[d][table_words[(d-1)*128 + k][7:0]] = k;
      end
    end
  end

  // ingress
  logic [LANES-1:0]       s_axis_tdata;
  logic [LANES-1:0]       s_axis_tuser;
  logic                   s_axis_tvalid;
  logic                   s_axis_tlast;
  logic [2:0]             write_enable;
  logic [7:0]             write_address;
  logic [2*LANES-1:0]     write_data;
  logic                   word_valid;
  logic                   word_first;
  logic                   word_last;
  logic [7:0]             word_round;
  logic [TILES-1:0][15:0] word_data;
  logic [TILES-1:0][15:0] word_flag;
  logic                   frame_good;
  logic [1:0]             good_buffer;
  logic                   frame_error;
  logic                   aligned;

  ingress ingress (.*);

  logic [LANES-1:0] sent_data [1:255];
  logic [LANES-1:0] sent_flag [1:255];
  int               sent_cycle [1:255];
  logic             ingress_done = 1'b0;
  int               words_checked = 0;

  // inputs change at falling edges
  task automatic send_word(input logic [LANES-1:0] data, input logic [LANES-1:0] flag, input logic last);
    @(negedge clk);
    s_axis_tdata = data;
    s_axis_tuser = flag;
    s_axis_tvalid = 1'b1;
    s_axis_tlast = last;
  endtask

  task automatic send_frame(input int pattern);
    logic [LANES-1:0] data;
    logic [LANES-1:0] flag;
    for (int r = 0; r < 255; r++) begin
      for (int k = 0; k < LANES; k++) begin
        if (pattern < 7) begin
          data[k] = k[pattern];
          flag[k] = ~k[pattern];
        end else begin
          data[k] = $urandom;
          flag[k] = $urandom;
        end
      end
      sent_data[r+1] = data;
      sent_flag[r+1] = flag;
      send_word(data, flag, r == 254);
      sent_cycle[r+1] = cycle_now() + 1;
    end
  endtask

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    send_word('0, '0, 1'b1);
    for (int p = 0; p < 12; p++) begin
      send_frame(p);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    repeat (6) @(negedge clk);
    ingress_done = 1'b1;
  end

  // slices in cycle a + 2, SRAM write in cycle a + 1
  always @(negedge clk) begin
    if (!reset && word_valid) begin
      words_checked++;
      if (cycle_now() != sent_cycle[word_round] + 2) begin
        errors++;
        $display("ingress: slice of round %0d in cycle a + %0d", word_round, cycle_now() - sent_cycle[word_round]);
      end
      if (word_first != (word_round == 8'd1) || word_last != (word_round == 8'd255)) begin
        errors++;
        $display("ingress: first/last wrong in round %0d", word_round);
      end
      for (int t = 0; t < TILES; t++) begin
        for (int x = 0; x < 16; x++) begin
          int k;
          k = lane_of[word_round][16*t + x];
          checks++;
          if (word_data[t][x] !== sent_data[word_round][k] || word_flag[t][x] !== sent_flag[word_round][k]) begin
            errors++;
            if (errors < 20) $display("ingress: round %0d tile %0d index %0d expected lane %0d", word_round, t, x, k);
          end
        end
      end
    end
    if (!reset && write_enable != 3'b000) begin
      if (cycle_now() != sent_cycle[write_address + 1] + 1) begin
        errors++;
        $display("ingress: write of address %0d in cycle a + %0d", write_address, cycle_now() - sent_cycle[write_address + 1]);
      end
      for (int k = 0; k < LANES; k++) begin
        if (write_data[2*k] !== sent_data[write_address+1][k] || write_data[2*k+1] !== sent_flag[write_address+1][k]) begin
          errors++;
          if (errors < 20) $display("ingress: write data wrong at address %0d lane %0d", write_address, k);
        end
      end
    end
  end

  // egress
  logic                   request_valid;
  logic                   request_last;
  logic [7:0]             request_round;
  logic [1:0]             request_buffer;
  logic [TILES-1:0][15:0] flip_bits;
  logic [2:0]             read_enable;
  logic [7:0]             read_address;
  logic [2:0][2*LANES-1:0] read_data;
  logic [LANES-1:0]       m_axis_tdata;
  logic                   m_axis_tvalid;
  logic                   m_axis_tlast;
  logic                   corrected_valid;
  logic [7:0]             corrected_bits;

  egress egress (.*);

  // buffers: one cycle read, unknown when not enabled
  logic [2*LANES-1:0] memory [0:2][0:255];
  always @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      read_data[b] <= read_enable[b] ? memory[b][read_address] : 'x;
    end
  end

  // tiles: request register, then flip bits register
  localparam int RANDOM_FRAMES = 16;
  logic             tile_request_valid;
  logic [7:0]       tile_request_round;
  int               tile_frame;
  int               request_frame = 0;
  int               tile_request_frame;
  logic [255:0]     random_flips [0:RANDOM_FRAMES-1][1:255];

  function automatic logic flip_of(input int frame, input int round, input int component);
    if (frame < 256) begin
      flip_of = component == frame;
    end else begin
      flip_of = random_flips[frame-256][round][component];
    end
  endfunction

  always @(posedge clk) begin
    tile_request_valid <= request_valid;
    tile_request_round <= request_round;
    tile_request_frame <= request_frame;
    for (int t = 0; t < TILES; t++) begin
      for (int x = 0; x < 16; x++) begin
        flip_bits[t][x] <= tile_request_valid ? flip_of(tile_request_frame, tile_request_round, 16*t + x) : 1'bx;
      end
    end
  end

  int request_cycle [$];
  int expected_count [$];
  int output_frame = 0;
  int output_word = 0;
  int words_out = 0;
  logic egress_done = 1'b0;

  initial begin
    for (int f = 0; f < RANDOM_FRAMES; f++) begin
      for (int d = 1; d < 256; d++) begin
        for (int c = 0; c < 256; c++) begin
          random_flips[f][d][c] = $urandom;
        end
      end
    end
    for (int b = 0; b < 3; b++) begin
      for (int a = 0; a < 256; a++) begin
        for (int i = 0; i < 2*LANES; i++) begin
          memory[b][a][i] = $urandom;
        end
      end
    end
    request_valid = 1'b0;
    request_last = 1'b0;
    request_round = 8'd0;
    request_buffer = 2'd0;
    wait (!reset);
    for (int f = 0; f < 256 + RANDOM_FRAMES; f++) begin
      for (int r = 0; r < 255; r++) begin
        @(negedge clk);
        request_valid = 1'b1;
        request_last = r == 254;
        request_round = 8'(r + 1);
        request_buffer = 2'(f % 3);
        request_frame = f;
        request_cycle.push_back(cycle_now());
      end
      if (f % 5 == 4) begin
        repeat (f % 7) begin
          @(negedge clk);
          request_valid = 1'b0;
          request_last = 1'b0;
        end
      end
    end
    @(negedge clk);
    request_valid = 1'b0;
    request_last = 1'b0;
    repeat (12) @(negedge clk);
    egress_done = 1'b1;
  end

  always @(negedge clk) begin
    if (!reset && m_axis_tvalid) begin
      logic [LANES-1:0] expected;
      int ones;
      int issued;
      ones = 0;
      issued = request_cycle.pop_front();
      if (cycle_now() - issued != 6) begin
        errors++;
        $display("egress: word out %0d cycles after its request", cycle_now() - issued);
      end
      for (int k = 0; k < LANES; k++) begin
        logic m;
        m = flip_of(output_frame, output_word + 1, first_end[output_word+1][k]) ^ flip_of(output_frame, output_word + 1, second_end[output_word+1][k]);
        ones += m;
        expected[k] = memory[output_frame % 3][output_word][2*k] ^ m;
      end
      expected_count.push_back(ones);
      checks++;
      if (m_axis_tdata !== expected || m_axis_tlast !== (output_word == 254)) begin
        errors++;
        if (errors < 20) $display("egress: frame %0d word %0d wrong", output_frame, output_word);
      end
      words_out++;
      if (output_word == 254) begin
        output_word = 0;
        output_frame++;
      end else begin
        output_word++;
      end
    end
    if (!reset && corrected_valid) begin
      int ones;
      ones = expected_count.pop_front();
      if (corrected_bits != 8'(ones)) begin
        errors++;
        $display("egress: corrected count %0d, expected %0d", corrected_bits, ones);
      end
    end
  end

  initial begin
    wait (ingress_done && egress_done);
    if (words_checked != 12 * 255) begin
      errors++;
      $display("ingress: %0d words reached the tiles", words_checked);
    end
    if (words_out != (256 + RANDOM_FRAMES) * 255) begin
      errors++;
      $display("egress: %0d words left", words_out);
    end
    $display("lane map: %0d checks, %0d errors", checks, errors);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule
