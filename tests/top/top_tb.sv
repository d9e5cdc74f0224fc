module top_tb;
  import fec_pkg::*;

  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] FRAMES = 12'h010;
  localparam logic [11:0] FRAME_ERRORS = 12'h014;
  localparam logic [11:0] CORRECTED_BITS = 12'h018;
  localparam logic [11:0] FAILED_COMPONENTS = 12'h01C;

  // rising edges of clk at whole nanoseconds; inputs change and outputs are
  // sampled at falling edges
  logic clk = 1'b1;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  always #0.5 clk = ~clk;
  initial begin
    #2.7;
    forever #5 pclk = ~pclk;
  end

  logic [LANES-1:0] s_axis_tdata = '0;
  logic [LANES-1:0] s_axis_tuser = '0;
  logic             s_axis_tvalid = 1'b0;
  logic             s_axis_tlast = 1'b0;
  logic [LANES-1:0] m_axis_tdata;
  logic             m_axis_tvalid;
  logic             m_axis_tlast;
  logic             psel = 1'b0;
  logic             penable = 1'b0;
  logic             pwrite = 1'b0;
  logic [11:0]      paddr = '0;
  logic [31:0]      pwdata = '0;
  logic [31:0]      prdata;
  logic             pready;
  logic             pslverr;
  logic             scan_en = 1'b0;
  logic             test_mode = 1'b0;
  logic [8:0]       scan_in = '0;
  logic [8:0]       scan_out;

  baddeck_fec dut (.*);

  // lane table
  logic [15:0] table_words [0:255*128-1];
  logic [7:0]  first_end [1:255][0:127];
  logic [7:0]  second_end [1:255][0:127];
  int          lane_of [1:255][0:255];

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

  function automatic int cycle_now();
    cycle_now = int'($floor($realtime));
  endfunction

  int errors = 0;
  task automatic fail(input string text);
    errors++;
    if (errors < 30) $display("cycle %0d: %s", cycle_now(), text);
  endtask

  // reference framing and expected output
  typedef struct {
    int               cycle;
    logic [LANES-1:0] data;
    logic             last;
    int               ones;
  } word_t;

  typedef struct {
    int          cycle;
    logic [15:0] value [TILES];
  } checksum_t;

  word_t            expected [$];
  int               last_cycles [$];
  int               clear_cycles [$];
  checksum_t        checksums [$];
  logic             aligned_model = 1'b0;
  int               count_model = 0;
  logic [LANES-1:0] frame_data [0:254];
  logic [LANES-1:0] frame_flag [0:254];
  int               control_value = 4;
  int               frames_total = 0;
  int               frame_errors_total = 0;
  longint           corrected_total = 0;
  longint           failed_total = 0;
  int               good_frames = 0;
  int               words_out = 0;
  int               in_reset = 1;

  function automatic logic stub_flip(input int component, input int round, input int limit);
    int high;
    int tile;
    high = round >> 4;
    tile = component >> 4;
    if (limit == 3) begin
      stub_flip = 1'b0;
      for (int b = 0; b < 4; b++) begin
        if ((high >> b) & 1) begin
          stub_flip = !((tile >> b) & 1);
        end
      end
    end else begin
      stub_flip = limit != 0 && (tile * 37 + (component & 15) * 11 + round * 7 + limit * 3) % 13 == 0;
    end
  endfunction

  function automatic void frame_done(input int t_cycle);
    int limit;
    checksum_t check;
    limit = control_value > MAX_PASSES ? MAX_PASSES : control_value;
    for (int t = 0; t < TILES; t++) begin
      check.value[t] = '0;
      failed_total += (t + limit) % 17;
    end
    for (int r = 0; r < WORDS; r++) begin
      word_t word;
      int d;
      d = r + 1;
      word.cycle = t_cycle + LATENCY + r;
      word.last = r == WORDS - 1;
      word.ones = 0;
      for (int k = 0; k < LANES; k++) begin
        logic flipped;
        flipped = stub_flip(first_end[d][k], d, limit) ^ stub_flip(second_end[d][k], d, limit);
        word.data[k] = frame_data[r][k] ^ flipped;
        word.ones += flipped;
      end
      expected.push_back(word);
      for (int t = 0; t < TILES; t++) begin
        logic [15:0] data;
        logic [15:0] flag;
        for (int x = 0; x < 16; x++) begin
          data[x] = frame_data[r][lane_of[d][16*t + x]];
          flag[x] = frame_flag[r][lane_of[d][16*t + x]];
        end
        check.value[t] ^= data ^ {flag[7:0], flag[15:8]} ^ 16'(d);
      end
    end
    check.cycle = t_cycle + 5;
    checksums.push_back(check);
    last_cycles.push_back(t_cycle + 2);
    clear_cycles.push_back(t_cycle + WINDOW_START + WINDOW - 1);
    good_frames++;
  endfunction

  // a word taken into the input register in cycle a
  function automatic void accept(input int a, input logic [LANES-1:0] data, input logic [LANES-1:0] flag, input logic last);
    if (!aligned_model) begin
      if (last) begin
        aligned_model = 1'b1;
        count_model = 0;
      end
      return;
    end
    frame_data[count_model] = data;
    frame_flag[count_model] = flag;
    if (last && count_model == WORDS - 1) begin
      frames_total++;
      frame_done(a);
      count_model = 0;
    end else if (last) begin
      frame_errors_total++;
      count_model = 0;
    end else if (count_model == WORDS - 1) begin
      frame_errors_total++;
      aligned_model = 1'b0;
      count_model = 0;
    end else begin
      count_model++;
    end
  endfunction

  // stream driver, one entry per cycle
  typedef struct {
    logic             valid;
    logic             last;
    logic [LANES-1:0] data;
    logic [LANES-1:0] flag;
  } beat_t;

  beat_t beats [$];

  always @(negedge clk) begin
    if (beats.size() > 0) begin
      beat_t beat;
      beat = beats.pop_front();
      s_axis_tvalid = beat.valid;
      s_axis_tlast = beat.last;
      s_axis_tdata = beat.data;
      s_axis_tuser = beat.flag;
      if (beat.valid && !in_reset) begin
        accept(cycle_now() + 1, beat.data, beat.flag, beat.last);
      end
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tlast = $urandom;
    end
  end

  task automatic send_word(input logic last);
    beat_t beat;
    beat.valid = 1'b1;
    beat.last = last;
    for (int k = 0; k < LANES; k++) begin
      beat.data[k] = $urandom;
      beat.flag[k] = ($urandom % 8) == 0;
    end
    beats.push_back(beat);
  endtask

  // idle cycles carry random TLAST and data
  task automatic idle(input int cycles);
    beat_t beat;
    beat.valid = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      beat.last = $urandom;
      for (int k = 0; k < LANES; k++) begin
        beat.data[k] = $urandom;
        beat.flag[k] = $urandom;
      end
      beats.push_back(beat);
    end
  endtask

  task automatic wait_sent();
    while (beats.size() > 0) begin
      @(posedge clk);
    end
  endtask

  // words with TLAST on word last_at (none when negative), idle cycles with
  // probability gap_percent
  task automatic send_frame(input int length, input int last_at, input int gap_percent);
    for (int r = 0; r < length; r++) begin
      while ($urandom % 100 < gap_percent) begin
        idle(1);
      end
      send_word(r == last_at);
    end
    wait_sent();
  endtask

  // output monitor
  always @(negedge clk) begin
    int cycle;
    cycle = cycle_now();
    if (expected.size() > 0 && expected[0].cycle < cycle) begin
      fail($sformatf("word due in cycle %0d missing", expected[0].cycle));
      void'(expected.pop_front());
    end
    if (expected.size() > 0 && expected[0].cycle == cycle) begin
      if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== expected[0].data || m_axis_tlast !== expected[0].last) begin
        fail($sformatf("output word wrong: valid %b last %b", m_axis_tvalid, m_axis_tlast));
      end
      corrected_total += expected[0].ones;
      void'(expected.pop_front());
      words_out++;
    end else if (m_axis_tvalid !== 1'b0) begin
      fail("unexpected output word");
    end
    if (dut.word_last !== (last_cycles.size() > 0 && last_cycles[0] == cycle)) begin
      fail("word_last to the tiles out of place");
    end
    if (last_cycles.size() > 0 && last_cycles[0] <= cycle) begin
      void'(last_cycles.pop_front());
    end
    if (dut.exchange_centre.clear_now !== (clear_cycles.size() > 0 && clear_cycles[0] == cycle)) begin
      fail("exchange emptied out of place");
    end
    if (clear_cycles.size() > 0 && clear_cycles[0] <= cycle) begin
      void'(clear_cycles.pop_front());
    end
    if (checksums.size() > 0 && checksums[0].cycle == cycle) begin
      if (dut.tile[0].fec_tile.frame_checksum !== checksums[0].value[0] ||
          dut.tile[5].fec_tile.frame_checksum !== checksums[0].value[5] ||
          dut.tile[10].fec_tile.frame_checksum !== checksums[0].value[10] ||
          dut.tile[15].fec_tile.frame_checksum !== checksums[0].value[15]) begin
        fail("tile slices differ");
      end
      void'(checksums.pop_front());
    end
  end

  // APB master, driven and sampled at falling edges of pclk
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] value,
                        output logic [31:0] data, output logic error);
    int cycles;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = value;
    @(negedge pclk);
    penable = 1'b1;
    cycles = 0;
    forever begin
      @(negedge pclk);
      if (pready === 1'b1) break;
      cycles++;
      if (cycles > 40) begin
        fail("no PREADY");
        break;
      end
    end
    data = prdata;
    error = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_control(input int value);
    logic [31:0] data;
    logic        error;
    access(1'b1, CONTROL, 32'(value), data, error);
    if (error) fail("CONTROL write refused");
    control_value = value;
  endtask

  task automatic check_register(input logic [11:0] address, input longint value);
    logic [31:0] data;
    logic        error;
    access(1'b0, address, 32'd0, data, error);
    if (error || data !== 32'(value)) begin
      fail($sformatf("register %03h reads %0d, expected %0d", address, data, 32'(value)));
    end
  endtask

  task automatic check_counters();
    check_register(FRAMES, frames_total);
    check_register(FRAME_ERRORS, frame_errors_total);
    check_register(CORRECTED_BITS, corrected_total);
    check_register(FAILED_COMPONENTS, failed_total);
  endtask

  // words sent during the reset are dropped
  task automatic core_reset(input int cycles, input int words);
    wait_sent();
    @(negedge clk);
    rst_n = 1'b0;
    in_reset = 1;
    // nothing leaves from the first edge in reset
    while (expected.size() > 0 && expected[expected.size()-1].cycle > cycle_now()) begin
      void'(expected.pop_back());
    end
    while (checksums.size() > 0 && checksums[checksums.size()-1].cycle > cycle_now()) begin
      void'(checksums.pop_back());
    end
    while (last_cycles.size() > 0 && last_cycles[last_cycles.size()-1] > cycle_now()) begin
      void'(last_cycles.pop_back());
    end
    while (clear_cycles.size() > 0 && clear_cycles[clear_cycles.size()-1] > cycle_now()) begin
      void'(clear_cycles.pop_back());
    end
    idle(2);
    send_frame(words, words - 1, 0);
    idle(cycles - words - 2);
    wait_sent();
    @(negedge clk);
    rst_n = 1'b1;
    idle(4);
    wait_sent();
    aligned_model = 1'b0;
    count_model = 0;
    control_value = 4;
    frames_total = 0;
    frame_errors_total = 0;
    corrected_total = 0;
    failed_total = 0;
    in_reset = 0;
  endtask

  task automatic drain();
    idle(LATENCY + WORDS + 20);
    wait_sent();
  endtask

  initial begin
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(negedge clk);
    in_reset = 0;

    // hunting after reset: the first frame is lost
    check_register(STATUS, 0);
    send_frame(WORDS, WORDS - 1, 0);
    idle(2);
    wait_sent();
    check_register(STATUS, 1);

    // back to back, then with idle cycles
    for (int f = 0; f < 4; f++) begin
      send_frame(WORDS, WORDS - 1, 0);
    end
    send_frame(WORDS, WORDS - 1, 20);
    send_frame(WORDS, WORDS - 1, 3);
    drain();
    check_counters();

    // early TLAST, the next frame is good
    send_frame(100, 99, 0);
    send_frame(WORDS, WORDS - 1, 0);
    send_frame(1, 0, 0);
    send_frame(WORDS, WORDS - 1, 0);
    send_frame(WORDS - 1, WORDS - 2, 0);
    send_frame(WORDS, WORDS - 1, 5);

    // missing TLAST: hunt, realign on the next TLAST
    send_frame(WORDS, -1, 0);
    check_register(STATUS, 0);
    send_frame(WORDS, WORDS - 1, 0);
    send_frame(WORDS, WORDS - 1, 0);
    send_frame(300, -1, 0);
    send_frame(10, 9, 0);
    send_frame(WORDS, WORDS - 1, 0);
    drain();
    check_counters();

    // pass limits: none, saturated, smaller
    write_control(0);
    send_frame(WORDS, WORDS - 1, 0);
    write_control(7);
    send_frame(WORDS, WORDS - 1, 0);
    write_control(2);
    send_frame(WORDS, WORDS - 1, 0);
    send_frame(WORDS, WORDS - 1, 0);
    write_control(3);
    send_frame(WORDS, WORDS - 1, 0);
    drain();
    check_counters();

    // core reset while frames are decoded and sent
    send_frame(WORDS, WORDS - 1, 0);
    send_frame(WORDS, WORDS - 1, 0);
    send_frame(WORDS, WORDS - 1, 0);
    send_frame(40, -1, 0);
    core_reset(10, 5);
    check_register(STATUS, 0);
    check_register(CONTROL, 4);
    check_counters();

    // an idle source that starts with a TLAST loses nothing
    send_frame(1, 0, 0);
    send_frame(WORDS, WORDS - 1, 0);
    send_frame(WORDS, WORDS - 1, 0);
    send_frame(WORDS, WORDS - 1, 10);
    drain();
    check_counters();

    if (expected.size() != 0) fail("words never left");
    if (good_frames < 15) fail("too few frames");
    $display("top: %0d good frames, %0d words out, %0d corrected bits, %0d errors", good_frames, words_out, corrected_total, errors);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

  initial begin
    #2000000;
    $display("top: timeout");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
