`timescale 1ns/1ps

module fec_tile_tb;

  localparam int MAX_CYCLES = 8192;
  localparam int INPUTS = 16;
  localparam int OUTPUTS = 9;
  localparam real WATCHDOG_CYCLES = 2.0 * MAX_CYCLES;

  logic        clk;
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
  logic        exchange_grant;
  logic        grant_next;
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

  fec_tile dut (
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

  real period_ns;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // grant register of the exchange centre
  initial begin
    exchange_grant = 1'b0;
    grant_next = 1'b0;
  end

  always @(posedge clk) begin
    exchange_grant <= grant_next;
  end

  logic [15:0] stimulus [MAX_CYCLES * INPUTS];
  logic [15:0] expected [MAX_CYCLES * OUTPUTS];
  logic [31:0] length [1];

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endtask

  function automatic logic [15:0] input_field(input int cycle, input int field);
    return stimulus[cycle * INPUTS + field];
  endfunction

  function automatic logic [15:0] output_field(input int cycle, input int field);
    return expected[cycle * OUTPUTS + field];
  endfunction

  // one stimulus line a cycle, applied at the falling edge after the outputs of the cycle are checked
  initial begin
    string case_dir;
    string case_name;
    string path;
    int cycles;
    int checked;
    int errors;
    logic grant_allow;
    string problem;

    case_dir = "tests/cases";
    void'($value$plusargs("cases=%s", case_dir));
    case_name = "tile_tracker";
    void'($value$plusargs("case=%s", case_name));
    path = {case_dir, "/", case_name};

    fork
      begin
        #(WATCHDOG_CYCLES * period_ns);
        fail($sformatf("watchdog: case %s still busy", case_name));
      end
    join_none

    length[0] = '0;
    $readmemh({path, "/length.hex"}, length);
    $readmemh({path, "/stimulus.hex"}, stimulus);
    $readmemh({path, "/expected.hex"}, expected);
    cycles = int'(length[0]);
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      fail($sformatf("case %s: length.hex gives %0d cycles", path, cycles));
    end

    checked = 0;
    errors = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // outputs
      if (output_field(cycle, 0)[0]) begin
        problem = "";
        if (exchange_out_valid !== output_field(cycle, 1)[0]) begin
          problem = $sformatf("%s exchange_out_valid %b, expected %b;", problem, exchange_out_valid,
                              output_field(cycle, 1)[0]);
        end else if (exchange_out_valid && {exchange_out_tile, exchange_out_index, exchange_out_round,
                                            exchange_out_flip} !== {output_field(cycle, 2)[3:0],
                                            output_field(cycle, 3)[3:0], output_field(cycle, 4)[7:0],
                                            output_field(cycle, 5)[0]}) begin
          problem = $sformatf("%s exchange out tile %0d index %0d round %02x flip %b, expected %0d %0d %02x %b;",
                              problem, exchange_out_tile, exchange_out_index, exchange_out_round,
                              exchange_out_flip, output_field(cycle, 2)[3:0], output_field(cycle, 3)[3:0],
                              output_field(cycle, 4)[7:0], output_field(cycle, 5)[0]);
        end
        if (flip_bits !== output_field(cycle, 6)) begin
          problem = $sformatf("%s flip bits %04x, expected %04x;", problem, flip_bits, output_field(cycle, 6));
        end
        if (failed_valid !== output_field(cycle, 7)[0]) begin
          problem = $sformatf("%s failed_valid %b, expected %b;", problem, failed_valid, output_field(cycle, 7)[0]);
        end else if (failed_valid && failed_count !== output_field(cycle, 8)[4:0]) begin
          problem = $sformatf("%s failed count %0d, expected %0d;", problem, failed_count,
                              output_field(cycle, 8)[4:0]);
        end
        checked++;
        if (problem != "") begin
          errors++;
          if (errors <= 10) begin
            $display("cycle %0d:%s", cycle, problem);
          end
        end
      end

      // inputs
      reset = input_field(cycle, 0)[0];
      word_valid = input_field(cycle, 1)[0];
      word_first = input_field(cycle, 2)[0];
      word_last = input_field(cycle, 3)[0];
      word_round = input_field(cycle, 4)[7:0];
      word_data = input_field(cycle, 5);
      word_flag = input_field(cycle, 6);
      exchange_in_valid = input_field(cycle, 7)[0];
      exchange_in_index = input_field(cycle, 8)[3:0];
      exchange_in_round = input_field(cycle, 9)[7:0];
      exchange_in_flip = input_field(cycle, 10)[0];
      grant_allow = input_field(cycle, 11)[0];
      flip_request_valid = input_field(cycle, 12)[0];
      flip_request_round = input_field(cycle, 13)[7:0];
      pass_limit = input_field(cycle, 14)[2:0];
      tile_index = input_field(cycle, 15)[3:0];
      grant_next = grant_allow & exchange_out_valid & ~exchange_grant;
    end

    $display("case %s: %0d cycles checked, %0d with a mismatch", case_name, checked, errors);
    if (errors != 0) begin
      fail($sformatf("case %s: %0d cycles differ from the model", case_name, errors));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
