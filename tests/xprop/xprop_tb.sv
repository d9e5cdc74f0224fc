`timescale 1ns/1ps

module xprop_tb;

  localparam integer WORDS = 255;
  localparam integer CASE_WORDS = 8 * WORDS;
  localparam integer CORE_RESET_CYCLES = 8;
  localparam integer APB_RESET_CYCLES = 2;
  localparam integer IDLE_CYCLES = 300;
  localparam integer DRAIN_CYCLES = 530;
  localparam integer APB_TIMEOUT = 32;
  localparam integer REPORT_LIMIT = 8;

  reg          clk;
  reg          rst_n;
  reg  [127:0] s_axis_tdata;
  reg  [127:0] s_axis_tuser;
  reg          s_axis_tvalid;
  reg          s_axis_tlast;
  wire [127:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  reg          pclk;
  reg          presetn;
  reg          psel;
  reg          penable;
  reg          pwrite;
  reg  [11:0]  paddr;
  reg  [31:0]  pwdata;
  wire [31:0]  prdata;
  wire         pready;
  wire         pslverr;
  wire [8:0]   scan_out;

  baddeck_fec dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // clocks
  real pclk_offset;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    if (!$value$plusargs("pclk_offset=%f", pclk_offset)) pclk_offset = 3.3;
    #(pclk_offset);
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // checker
  integer cycle;
  integer phase;
  reg     checking_core;
  reg     checking_apb;
  integer unknown_count [0:5];
  integer first_unknown [0:5];
  integer reports;
  integer valid_words;
  integer last_words;
  integer ready_count;
  integer error_count;

  task show(input [8*16-1:0] name, input integer signal);
    begin
      if (unknown_count[signal] == 0) $display("%-16s %10d %14s", name, 0, "-");
      else $display("%-16s %10d %14d", name, unknown_count[signal], first_unknown[signal]);
    end
  endtask

  task note_unknown(input integer signal, input [8*24-1:0] name);
    begin
      if (unknown_count[signal] == 0) begin
        first_unknown[signal] = cycle;
      end
      unknown_count[signal] = unknown_count[signal] + 1;
      if (reports < REPORT_LIMIT) begin
        $display("unknown %0s in cycle %0d (%0s)", name, cycle, phase == 0 ? "idle" : "traffic");
        reports = reports + 1;
      end
    end
  endtask

  // m_axis from the end of rst_n, APB outputs from the end of presetn
  always @(negedge clk) begin
    if (checking_core) begin
      cycle = cycle + 1;
      if (^m_axis_tvalid === 1'bx) note_unknown(0, "m_axis_tvalid");
      if (^m_axis_tlast === 1'bx) note_unknown(1, "m_axis_tlast");
      if (m_axis_tvalid === 1'b1 && ^m_axis_tdata === 1'bx) note_unknown(4, "m_axis_tdata");
      if (m_axis_tvalid === 1'b1) valid_words = valid_words + 1;
      if (m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1) last_words = last_words + 1;
    end
    if (checking_apb) begin
      if (^pready === 1'bx) note_unknown(2, "pready");
      if (^pslverr === 1'bx) note_unknown(3, "pslverr");
      if (pready === 1'b1 && ^prdata === 1'bx) note_unknown(5, "prdata");
    end
  end

  // case file
  reg [255:0] case_words [0:CASE_WORDS-1];
  string case_dir;
  string case_name;

  // stream, one word per clk cycle from the falling edge
  task stream_word(input valid, input last, input [255:0] word);
    begin
      @(negedge clk);
      s_axis_tvalid = valid;
      s_axis_tlast = last;
      s_axis_tdata = word[127:0];
      s_axis_tuser = word[255:128];
    end
  endtask

  task stream_idle;
    begin
      stream_word(1'b0, 1'b0, 256'd0);
    end
  endtask

  // apb reads; after one read without PREADY the others are skipped
  reg [31:0] read_data;
  reg        read_error;
  reg        apb_stuck;
  integer    waited;

  task apb_read(input [11:0] address);
    begin
      if (!apb_stuck) begin
        @(negedge pclk);
        psel = 1'b1;
        penable = 1'b0;
        pwrite = 1'b0;
        paddr = address;
        @(negedge pclk);
        penable = 1'b1;
        waited = 0;
        @(posedge pclk);
        while (pready !== 1'b1 && waited < APB_TIMEOUT) begin
          waited = waited + 1;
          @(posedge pclk);
        end
        read_data = prdata;
        read_error = pslverr;
        @(negedge pclk);
        psel = 1'b0;
        penable = 1'b0;
        if (waited >= APB_TIMEOUT) begin
          $display("APB read of 0x%03h got no PREADY within %0d pclk cycles, further reads skipped",
                   address, APB_TIMEOUT);
          apb_stuck = 1'b1;
        end else begin
          ready_count = ready_count + 1;
          if (read_error === 1'b1) error_count = error_count + 1;
          $display("APB read of 0x%03h: data %h, error %b", address, read_data, read_error);
        end
      end
    end
  endtask

  integer word;
  integer signal;
  integer failures;

  initial begin
    rst_n = 1'b1;
    presetn = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = 128'd0;
    s_axis_tuser = 128'd0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'd0;
    pwdata = 32'd0;
    cycle = 0;
    phase = 0;
    checking_core = 1'b0;
    checking_apb = 1'b0;
    reports = 0;
    valid_words = 0;
    last_words = 0;
    ready_count = 0;
    error_count = 0;
    failures = 0;
    apb_stuck = 1'b0;
    for (signal = 0; signal < 6; signal = signal + 1) begin
      unknown_count[signal] = 0;
      first_unknown[signal] = -1;
    end

    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("case=%s", case_name)) case_name = "workload";
    for (word = 0; word < CASE_WORDS; word = word + 1) case_words[word] = {256{1'bx}};
    $readmemh({case_dir, "/", case_name, "/input.hex"}, case_words);
    for (word = 0; word < WORDS; word = word + 1) begin
      if (^case_words[word] === 1'bx) begin
        $display("FAIL: word %0d of %0s/%0s/input.hex is missing or unreadable", word, case_dir, case_name);
        $finish;
      end
    end

    // every register starts unknown
    #0.1;
    $display("before the resets: m_axis_tvalid %b m_axis_tlast %b pready %b pslverr %b",
             m_axis_tvalid, m_axis_tlast, pready, pslverr);
    if (m_axis_tvalid !== 1'bx || pready !== 1'bx) begin
      $display("FAIL: outputs known before any reset, the registers did not start unknown");
      $finish;
    end

    // both resets asserted together, each released after its own minimum length
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        $display("rst_n low for %0d clk cycles, released at %0.1f ns", CORE_RESET_CYCLES, $realtime);
        @(posedge clk);
        checking_core = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        $display("presetn low for %0d pclk cycles, released at %0.1f ns", APB_RESET_CYCLES, $realtime);
        @(posedge clk);
        checking_apb = 1'b1;
      end
    join

    // idle inputs
    repeat (IDLE_CYCLES) stream_idle;

    // traffic, one word with TLAST to align, then one frame, with APB reads alongside
    phase = 1;
    fork
      begin
        stream_word(1'b1, 1'b1, case_words[0]);
        repeat (3) stream_idle;
        for (word = 0; word < WORDS; word = word + 1) begin
          stream_word(1'b1, word == WORDS - 1, case_words[word]);
        end
        repeat (DRAIN_CYCLES) stream_idle;
      end
      begin
        apb_read(12'h000);
        apb_read(12'h004);
        apb_read(12'h008);
        apb_read(12'h020);
        apb_read(12'h010);
        apb_read(12'h01c);
      end
    join
    checking_core = 1'b0;
    checking_apb = 1'b0;

    // verdict
    $display("checked %0d clk cycles after rst_n (%0d idle)", cycle, IDLE_CYCLES);
    $display("m_axis words %0d, with TLAST %0d, APB reads %0d, with PSLVERR %0d",
             valid_words, last_words, ready_count, error_count);
    $display("%-16s %10s %14s", "output", "unknown", "first cycle");
    show("m_axis_tvalid", 0);
    show("m_axis_tlast", 1);
    show("pready", 2);
    show("pslverr", 3);
    show("m_axis_tdata", 4);
    show("prdata", 5);
    for (signal = 0; signal < 6; signal = signal + 1) begin
      if (unknown_count[signal] != 0) failures = failures + 1;
    end
    if (valid_words != WORDS || last_words != 1) begin
      $display("FAIL: the frame did not leave whole (%0d words, %0d with TLAST)", valid_words, last_words);
      failures = failures + 1;
    end
    if (ready_count != 6 || error_count != 1) begin
      $display("FAIL: %0d of 6 APB reads completed, %0d with PSLVERR, 1 expected", ready_count, error_count);
      failures = failures + 1;
    end
    if (failures == 0) begin
      $display("PASS: control outputs known in all %0d cycles", cycle);
    end else begin
      $display("FAIL: %0d failed items, unknown values on the outputs above", failures);
    end
    $finish;
  end

endmodule
