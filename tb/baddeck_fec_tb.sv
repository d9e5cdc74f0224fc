`timescale 1ns/1ps

module baddeck_fec_tb;

  localparam int WORDS = fec_pkg::WORDS;
  localparam int PORT_LATENCY = fec_pkg::LATENCY + 1;
  localparam int INFO_BITS = 28441;
  localparam int MAX_FRAMES = 8;
  localparam int SLOTS = 2;
  localparam int SLOT_WORDS = MAX_FRAMES * WORDS;
  localparam int INFO_LINES = 32;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 2;
  localparam int APB_TIMEOUT = 64;
  localparam int APB_MIN_EDGES = 4;
  localparam int COUNT_SLACK = 16;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_OFFSET = 3.3;
  localparam real NEVER = 1.0e15;

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CONTROL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] FRAMES_ADDR = 12'h010;
  localparam logic [11:0] FRAME_ERRORS_ADDR = 12'h014;
  localparam logic [11:0] CORRECTED_BITS_ADDR = 12'h018;
  localparam logic [11:0] FAILED_COMPONENTS_ADDR = 12'h01c;
  localparam logic [31:0] ID_VALUE = 32'hbaddec01;
  localparam logic [2:0] CONTROL_RESET = 3'd4;

  localparam int FRAMES_COUNTER = 0;
  localparam int ERRORS_COUNTER = 1;
  localparam int CORRECTED_COUNTER = 2;
  localparam int FAILED_COUNTER = 3;

  logic clk;
  logic rst_n;
  logic [127:0] s_axis_tdata;
  logic [127:0] s_axis_tuser;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic pclk;
  logic presetn;
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks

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

  initial begin
    pclk = 1'b0;
    #(PCLK_OFFSET);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // common state

  string test_name;
  string case_dir;
  int unsigned seed;
  int unsigned random_state;
  int cycle;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endtask

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % unsigned'(high - low + 1));
  endfunction

  function automatic logic [127:0] random_lanes();
    return {random_next(), random_next(), random_next(), random_next()};
  endfunction

  // case files

  logic [255:0] input_words [SLOTS * SLOT_WORDS];
  logic [127:0] expected_words [SLOTS * SLOT_WORDS];
  logic [31:0] frame_info [SLOTS * INFO_LINES];
  string slot_name [SLOTS];
  int slot_frames [SLOTS];

  function automatic int tag_of(input int slot, input int frame);
    return slot * MAX_FRAMES + frame % slot_frames[slot];
  endfunction

  function automatic int info_line(input int tag, input int field);
    return (tag / MAX_FRAMES) * INFO_LINES + 1 + 3 * (tag % MAX_FRAMES) + field;
  endfunction

  function automatic int frame_limit(input int tag);
    return int'(frame_info[info_line(tag, 0)]);
  endfunction

  function automatic longint frame_corrected(input int tag);
    return longint'(frame_info[info_line(tag, 1)]);
  endfunction

  function automatic longint frame_failed(input int tag);
    return longint'(frame_info[info_line(tag, 2)]);
  endfunction

  function automatic string frame_name(input int tag);
    return $sformatf("frame %0d of %s", tag % MAX_FRAMES, slot_name[tag / MAX_FRAMES]);
  endfunction

  task automatic load_case(input int slot, input string name);
    string path;
    int base;
    int difference;

    path = {case_dir, "/", name};
    base = slot * SLOT_WORDS;
    for (int line = 0; line < INFO_LINES; line++) begin
      frame_info[slot * INFO_LINES + line] = '0;
    end
    for (int word = 0; word < SLOT_WORDS; word++) begin
      input_words[base + word] = '0;
      expected_words[base + word] = '0;
    end
    $readmemh({path, "/frames.hex"}, frame_info, slot * INFO_LINES);
    $readmemh({path, "/input.hex"}, input_words, base);
    $readmemh({path, "/expected.hex"}, expected_words, base);
    slot_name[slot] = name;
    slot_frames[slot] = int'(frame_info[slot * INFO_LINES]);
    if (slot_frames[slot] < 1 || slot_frames[slot] > MAX_FRAMES) begin
      fail($sformatf("case %s: frames.hex gives %0d frames", path, slot_frames[slot]));
    end

    // expected output against the corrected-bit count of each frame
    for (int frame = 0; frame < slot_frames[slot]; frame++) begin
      difference = 0;
      for (int word = 0; word < WORDS; word++) begin
        difference += $countones(expected_words[base + frame * WORDS + word]
                                 ^ input_words[base + frame * WORDS + word][127:0]);
      end
      if (longint'(difference) != frame_corrected(tag_of(slot, frame))) begin
        fail($sformatf("case %s: frame %0d of expected.hex differs from input.hex in %0d bits, frames.hex gives %0d",
                       path, frame, difference, frame_corrected(tag_of(slot, frame))));
      end
      if (frame_limit(tag_of(slot, frame)) > 7) begin
        fail($sformatf("case %s: frame %0d has pass limit %0d", path, frame, frame_limit(tag_of(slot, frame))));
      end
    end
  endtask

  // counter model

  typedef struct {
    int counter;
    int stamp;
    longint amount;
  } count_event_t;

  count_event_t count_events[$];

  task automatic count_event(input int counter, input int stamp, input longint amount);
    count_event_t entry;
    entry.counter = counter;
    entry.stamp = stamp;
    entry.amount = amount;
    if (amount != 0) begin
      count_events.push_back(entry);
    end
  endtask

  function automatic longint counter_until(input int counter, input int stamp);
    longint total;
    total = 0;
    foreach (count_events[i]) begin
      if (count_events[i].counter == counter && count_events[i].stamp <= stamp) begin
        total += count_events[i].amount;
      end
    end
    return total;
  endfunction

  function automatic longint counter_total(input int counter);
    return counter_until(counter, 32'h7fffffff);
  endfunction

  // stream items

  typedef struct {
    bit valid;
    bit last;
    int tag;
    int index;
    int marker;
    int gate;
    bit reset;
  } item_t;

  item_t stream_items[$];
  item_t after_reset_items[$];
  bit push_after_reset;
  int marker_cycle [64];
  bit gate_open [64];

  task automatic push_item(input bit valid, input bit last, input int tag, input int index);
    item_t item;
    item.valid = valid;
    item.last = last;
    item.tag = tag;
    item.index = index;
    item.marker = 0;
    item.gate = 0;
    item.reset = 1'b0;
    if (push_after_reset) begin
      after_reset_items.push_back(item);
    end else begin
      stream_items.push_back(item);
    end
  endtask

  task automatic push_idle(input int count);
    for (int i = 0; i < count; i++) begin
      push_item(1'b0, 1'b0, -1, 0);
    end
  endtask

  task automatic push_junk(input bit last);
    push_item(1'b1, last, -1, 0);
  endtask

  task automatic push_words(input int tag, input int first, input int final_word, input bit last);
    for (int word = first; word <= final_word; word++) begin
      push_item(1'b1, last && word == final_word, tag, word);
    end
  endtask

  task automatic push_frame(input int tag);
    push_words(tag, 0, WORDS - 1, 1'b1);
  endtask

  task automatic push_frame_with_gaps(input int tag);
    for (int word = 0; word < WORDS; word++) begin
      if (random_range(0, 7) == 0) begin
        push_idle(random_range(1, 4));
      end
      push_item(1'b1, word == WORDS - 1, tag, word);
    end
  endtask

  task automatic mark_last_item(input int marker);
    stream_items[stream_items.size() - 1].marker = marker;
    marker_cycle[marker] = -1;
  endtask

  task automatic push_gate(input int gate);
    push_idle(1);
    stream_items[stream_items.size() - 1].gate = gate;
    gate_open[gate] = 1'b0;
  endtask

  task automatic push_reset_idle();
    push_idle(1);
    stream_items[stream_items.size() - 1].reset = 1'b1;
  endtask

  // ingress model and stream driver

  typedef struct {
    int tag;
    int last_cycle;
  } expect_t;

  expect_t expected_frames[$];

  bit player_on;
  int reset_low_cycles;
  bit reset_armed;
  real reset_at_time;
  real reset_hold_until;
  int release_cycle;
  int core_resets;
  event core_release_event;
  bit model_aligned;
  int model_count;
  int model_tag;
  bit model_consistent;
  logic [2:0] control_value;
  bit control_known;

  task automatic core_reset_applied();
    model_aligned = 1'b0;
    model_count = 0;
    count_events.delete();
    control_value = CONTROL_RESET;
    core_resets++;
  endtask

  task automatic good_frame_end(input item_t item);
    expect_t entry;
    int limit;

    if (!model_consistent) begin
      fail($sformatf("bench sequencing: a good frame ends on word %0d of %s after mixed words",
                     item.index, item.tag < 0 ? "filler" : frame_name(item.tag)));
    end
    limit = control_value > CONTROL_RESET ? int'(CONTROL_RESET) : int'(control_value);
    if (!control_known || limit != frame_limit(item.tag)) begin
      fail($sformatf("bench sequencing: %s ends with CONTROL %0d (known %0d), its expectation has pass limit %0d",
                     frame_name(item.tag), control_value, control_known, frame_limit(item.tag)));
    end
    entry.tag = item.tag;
    entry.last_cycle = cycle;
    expected_frames.push_back(entry);
    count_event(FRAMES_COUNTER, cycle, 1);
    count_event(FAILED_COUNTER, cycle + 257, frame_failed(item.tag));
  endtask

  task automatic ingress_model(input item_t item);
    if (!model_aligned) begin
      if (item.last) begin
        model_aligned = 1'b1;
        model_count = 0;
      end
      return;
    end

    if (model_count == 0) begin
      model_tag = item.tag;
      model_consistent = item.tag >= 0 && item.index == 0;
    end else if (item.tag != model_tag || item.index != model_count) begin
      model_consistent = 1'b0;
    end

    if (item.last) begin
      if (model_count == WORDS - 1) begin
        good_frame_end(item);
      end else begin
        count_event(ERRORS_COUNTER, cycle, 1);
      end
      model_count = 0;
    end else if (model_count == WORDS - 1) begin
      count_event(ERRORS_COUNTER, cycle, 1);
      model_aligned = 1'b0;
      model_count = 0;
    end else begin
      model_count++;
    end
  endtask

  task automatic player_step();
    item_t item;
    bit have_item;
    bit released;
    logic [255:0] word;

    // core reset, with the stream idle in the cycle in which it ends
    released = 1'b0;
    if (!rst_n) begin
      reset_low_cycles++;
      if (reset_low_cycles >= CORE_RESET_CYCLES && $realtime >= reset_hold_until) begin
        rst_n = 1'b1;
        release_cycle = cycle;
        released = 1'b1;
        -> core_release_event;
        stream_items = after_reset_items;
        after_reset_items.delete();
        monitor_on = 1'b1;
      end
    end else if ((reset_armed && $realtime >= reset_at_time)
                 || (stream_items.size() > 0 && stream_items[0].reset)) begin
      if (stream_items.size() > 0) begin
        stream_items[0].reset = 1'b0;
      end
      reset_armed = 1'b0;
      rst_n = 1'b0;
      reset_low_cycles = 0;
      core_reset_applied();
    end

    // next item
    have_item = 1'b0;
    if (stream_items.size() > 0 && !released) begin
      if (stream_items[0].gate == 0 || gate_open[stream_items[0].gate]) begin
        item = stream_items.pop_front();
        have_item = 1'b1;
        if (item.marker != 0) begin
          marker_cycle[item.marker] = cycle;
        end
      end
    end

    if (have_item && item.valid) begin
      if (item.tag >= 0) begin
        word = input_words[item.tag * WORDS + item.index];
      end else begin
        word = {random_lanes(), random_lanes()};
      end
      s_axis_tvalid = 1'b1;
      s_axis_tlast = item.last;
      s_axis_tdata = word[127:0];
      s_axis_tuser = word[255:128];
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tlast = random_next() % 2 == 0;
      s_axis_tdata = random_lanes();
      s_axis_tuser = random_lanes();
    end

    // the core stays in reset until the second clock edge with rst_n high, so the word in
    // the first cycle after the release is dropped
    if (have_item && item.valid && rst_n && cycle > release_cycle + 1) begin
      ingress_model(item);
    end
  endtask

  initial begin
    #0.1;
    forever begin
      @(negedge clk);
      if (player_on) begin
        player_step();
      end
    end
  end

  // output checker

  bit monitor_on;
  bit reset_seen;
  expect_t current_frame;
  int out_word;
  int frames_out;
  int first_out_cycle;
  int last_out_cycle;
  int latency_min;
  int latency_max;

  task automatic check_output_word();
    int index;
    logic [127:0] expected;
    logic [127:0] difference;
    int lane;

    index = current_frame.tag * WORDS + out_word;
    expected = expected_words[index];
    difference = m_axis_tdata ^ expected;
    if (m_axis_tdata !== expected) begin
      lane = 0;
      while (lane < 127 && difference[lane] !== 1'b1) begin
        lane++;
      end
      fail($sformatf("%s word %0d in cycle %0d: m_axis_tdata differs in %0d lanes, first lane %0d (got %0d, expected %0d)",
                     frame_name(current_frame.tag), out_word, cycle, $countones(difference), lane,
                     m_axis_tdata[lane], expected[lane]));
    end
    if (m_axis_tlast !== (out_word == WORDS - 1)) begin
      fail($sformatf("%s word %0d in cycle %0d: m_axis_tlast is %0d",
                     frame_name(current_frame.tag), out_word, cycle, m_axis_tlast));
    end
    if (rst_n) begin
      count_event(CORRECTED_COUNTER, cycle, longint'($countones(expected ^ input_words[index][127:0])));
    end
    out_word++;
    if (out_word == WORDS) begin
      out_word = -1;
      frames_out++;
      last_out_cycle = cycle;
    end
  endtask

  task automatic monitor_step();
    int latency;

    if (reset_seen && m_axis_tvalid !== 1'b0) begin
      fail($sformatf("m_axis_tvalid is %0d in cycle %0d, after a clock edge in core reset", m_axis_tvalid, cycle));
    end

    if (out_word >= 0) begin
      if (m_axis_tvalid !== 1'b1) begin
        fail($sformatf("m_axis_tvalid fell at word %0d of %s in cycle %0d",
                       out_word, frame_name(current_frame.tag), cycle));
      end
      check_output_word();
    end else if (m_axis_tvalid !== 1'b0) begin
      if (expected_frames.size() == 0) begin
        fail($sformatf("unexpected output word in cycle %0d (m_axis_tvalid %0d)", cycle, m_axis_tvalid));
      end
      current_frame = expected_frames.pop_front();
      latency = cycle - current_frame.last_cycle;
      if (latency != PORT_LATENCY) begin
        fail($sformatf("%s: first output word %0d cycles after its last input word, expected %0d",
                       frame_name(current_frame.tag), latency, PORT_LATENCY));
      end
      if (first_out_cycle < 0) begin
        first_out_cycle = cycle;
      end
      if (latency < latency_min) begin
        latency_min = latency;
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
      out_word = 0;
      check_output_word();
    end

    if (expected_frames.size() > 0 && cycle >= expected_frames[0].last_cycle + PORT_LATENCY) begin
      fail($sformatf("%s: no output word in cycle %0d, %0d cycles after its last input word",
                     frame_name(expected_frames[0].tag), cycle, PORT_LATENCY));
    end

    if (!rst_n) begin
      expected_frames.delete();
      out_word = -1;
    end
  endtask

  initial begin
    #0.1;
    forever begin
      @(posedge clk);
      if (monitor_on) begin
        monitor_step();
      end
      reset_seen = !rst_n;
      cycle++;
    end
  end

  // apb master

  event apb_setup_event;
  event apb_access_event;
  real apb_access_time;
  int apb_setup_cycle;
  int apb_ready_cycle;
  int apb_pclk_cycles;
  int apb_completed;
  int apb_writes;
  bit apb_monitor_on;
  bit preset_seen;

  function automatic string register_name(input logic [11:0] address);
    case (address)
      ID_ADDR: return "ID";
      CONTROL_ADDR: return "CONTROL";
      STATUS_ADDR: return "STATUS";
      FRAMES_ADDR: return "FRAMES";
      FRAME_ERRORS_ADDR: return "FRAME_ERRORS";
      CORRECTED_BITS_ADDR: return "CORRECTED_BITS";
      FAILED_COMPONENTS_ADDR: return "FAILED_COMPONENTS";
      default: return $sformatf("offset 0x%03x", address);
    endcase
  endfunction

  task automatic apb_idle();
    psel = 1'b0;
    penable = 1'b0;
    pwrite = random_next() % 2 == 0;
    paddr = 12'(random_next());
    pwdata = random_next();
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit aborted);
    int waited;

    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;

    // setup phase
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    apb_setup_cycle = cycle;
    -> apb_setup_event;
    @(posedge pclk);
    waited = 1;

    // access phase
    if (!presetn) begin
      aborted = 1'b1;
    end else begin
      @(negedge pclk);
      penable = 1'b1;
      apb_access_time = $realtime;
      -> apb_access_event;
      forever begin
        @(posedge pclk);
        waited++;
        if (!presetn) begin
          aborted = 1'b1;
          break;
        end
        if (pready) begin
          read_data = prdata;
          error = pslverr;
          break;
        end
        if (waited > APB_TIMEOUT) begin
          fail($sformatf("no PREADY within %0d pclk cycles for a %s of %s",
                         APB_TIMEOUT, write ? "write" : "read", register_name(address)));
        end
      end
    end

    // The request toggles at the first edge of the access phase, and the acknowledge then
    // passes two pclk flops, so PREADY cannot be seen before the fourth edge.
    if (!aborted && waited - 1 < APB_MIN_EDGES) begin
      fail($sformatf("PREADY at pclk edge %0d of the access phase for a %s of %s, before the acknowledge can cross",
                     waited - 1, write ? "write" : "read", register_name(address)));
    end
    apb_pclk_cycles = waited;
    apb_ready_cycle = cycle;
    if (!aborted) begin
      apb_completed++;
      if (write) begin
        apb_writes++;
      end
    end
    @(negedge pclk);
    apb_idle();
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit aborted;
    apb_transfer(1'b0, address, random_next(), data, error, aborted);
    if (aborted) begin
      fail($sformatf("read of %s abandoned", register_name(address)));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] read_data;
    bit aborted;
    if (address == CONTROL_ADDR) begin
      control_known = 1'b0;
    end
    apb_transfer(1'b1, address, data, read_data, error, aborted);
    if (aborted) begin
      fail($sformatf("write of %s abandoned", register_name(address)));
    end
    if (address == CONTROL_ADDR) begin
      if (!error) begin
        control_value = data[2:0];
      end
      control_known = 1'b1;
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] value, input string when);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (error) begin
      fail($sformatf("read of %s %s completed with PSLVERR", register_name(address), when));
    end
    if (data !== value) begin
      fail($sformatf("%s reads 0x%08x %s, expected 0x%08x", register_name(address), data, when, value));
    end
  endtask

  task automatic read_expect_error(input logic [11:0] address);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (!error) begin
      fail($sformatf("read of %s completed without PSLVERR", register_name(address)));
    end
    if (data !== '0) begin
      fail($sformatf("read of %s with PSLVERR returns 0x%08x", register_name(address), data));
    end
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] value);
    bit error;
    apb_write(address, value, error);
    if (error) begin
      fail($sformatf("write of 0x%08x to %s completed with PSLVERR", value, register_name(address)));
    end
  endtask

  task automatic write_expect_error(input logic [11:0] address, input logic [31:0] value);
    bit error;
    apb_write(address, value, error);
    if (!error) begin
      fail($sformatf("write of 0x%08x to %s completed without PSLVERR", value, register_name(address)));
    end
  endtask

  function automatic logic [31:0] control_word(input logic [2:0] value);
    return {random_next() & 32'hfffffff8} | 32'(value);
  endfunction

  initial begin
    #0.1;
    forever begin
      @(posedge pclk);
      if (apb_monitor_on && preset_seen && !presetn && pready !== 1'b0) begin
        fail("PREADY is not 0 while presetn is low");
      end
      preset_seen = !presetn;
    end
  end

  // counters over apb

  task automatic check_counters(input string when);
    read_expect(FRAMES_ADDR, 32'(counter_total(FRAMES_COUNTER)), when);
    read_expect(FRAME_ERRORS_ADDR, 32'(counter_total(ERRORS_COUNTER)), when);
    read_expect(CORRECTED_BITS_ADDR, 32'(counter_total(CORRECTED_COUNTER)), when);
    read_expect(FAILED_COMPONENTS_ADDR, 32'(counter_total(FAILED_COUNTER)), when);
  endtask

  // a read during traffic returns a value the counter held between request and response
  task automatic check_counter_in_traffic(input logic [11:0] address, input int counter);
    logic [31:0] data;
    bit error;
    int setup;
    longint low;
    longint high;

    apb_read(address, data, error);
    if (error) begin
      fail($sformatf("read of %s during traffic completed with PSLVERR", register_name(address)));
    end
    setup = apb_setup_cycle;
    while (cycle < apb_ready_cycle + COUNT_SLACK) begin
      @(negedge clk);
    end
    low = counter_until(counter, setup - COUNT_SLACK);
    high = counter_until(counter, apb_ready_cycle + COUNT_SLACK);
    if (longint'(data) < low || longint'(data) > high) begin
      fail($sformatf("%s reads %0d during traffic (cycles %0d to %0d), expected %0d to %0d",
                     register_name(address), data, setup, apb_ready_cycle, low, high));
    end
  endtask

  // sequencing tasks

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_stream_empty();
    while (stream_items.size() > 0) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_outputs();
    wait_stream_empty();
    while (expected_frames.size() > 0 || out_word >= 0) begin
      @(negedge clk);
    end
    wait_cycles(4);
  endtask

  task automatic wait_marker(input int marker);
    while (marker_cycle[marker] < 0) begin
      @(negedge clk);
    end
  endtask

  // waiting on an edge of rst_n here would hide that edge from the design in Verilator
  task automatic wait_core_reset(input int resets);
    while (core_resets < resets || !rst_n) begin
      @(core_release_event);
    end
  endtask

  task automatic startup(input bit hunt);
    while (!(rst_n && presetn && monitor_on)) begin
      @(negedge clk);
    end
    wait_cycles(4);
    if (hunt) begin
      push_junk(1'b1);
      wait_stream_empty();
    end
  endtask

  // runs

  int frames_sent;

  // frames follow each other without a gap while their pass limits agree
  task automatic send_case(input int slot, input bit gaps);
    int tag;
    int limit;

    for (int frame = 0; frame < slot_frames[slot]; frame++) begin
      tag = tag_of(slot, frame);
      limit = control_value > CONTROL_RESET ? int'(CONTROL_RESET) : int'(control_value);
      if (frame_limit(tag) != limit) begin
        wait_stream_empty();
        write_expect(CONTROL_ADDR, control_word(3'(frame_limit(tag))));
      end
      if (gaps) begin
        if (random_range(0, 2) != 0) begin
          push_idle(random_range(1, 24));
        end
        push_frame_with_gaps(tag);
      end else begin
        push_frame(tag);
      end
    end
    wait_outputs();
    frames_sent += slot_frames[slot];
    if (frames_out != frames_sent) begin
      fail($sformatf("%0d frames left the block, %0d were sent", frames_out, frames_sent));
    end
    check_counters($sformatf("after the %s frames", slot_name[slot]));
  endtask

  // +then=NAME sends a second case after the first, in the same run
  task automatic run_back_to_back(input string name, input bit figures);
    real throughput;
    string then_name;

    load_case(0, name);
    then_name = "";
    if ($value$plusargs("then=%s", then_name)) begin
      load_case(1, then_name);
    end
    startup(1'b1);
    send_case(0, 1'b0);
    if (then_name != "") begin
      send_case(1, 1'b0);
    end

    if (figures) begin
      read_expect(STATUS_ADDR, 32'h1, "after the workload");
      throughput = real'(frames_out) * real'(INFO_BITS)
                   / (real'(last_out_cycle - first_out_cycle + 1) * period_ns);
      $display("FIGURE throughput_gbps %0.3f", throughput);
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end
  endtask

  task automatic run_gaps();
    load_case(0, "gaps");
    startup(1'b1);
    send_case(0, 1'b1);
  endtask

  task automatic run_passes();
    int tag;

    load_case(0, "passes");
    startup(1'b1);
    for (int frame = 0; frame < slot_frames[0]; frame++) begin
      tag = tag_of(0, frame);
      write_expect(CONTROL_ADDR, control_word(3'(frame_limit(tag))));
      push_frame(tag);
      wait_stream_empty();
    end
    wait_outputs();
    if (frames_out != slot_frames[0]) begin
      fail($sformatf("%0d frames left the block, %0d were sent", frames_out, slot_frames[0]));
    end
    check_counters("after the passes frames");
  endtask

  task automatic run_framing();
    load_case(0, "clean");
    load_case(1, "workload");
    startup(1'b1);

    // early, single-word and short frames, each followed by a good one
    push_words(tag_of(1, 1), 0, 99, 1'b1);
    push_frame(tag_of(0, 0));
    push_junk(1'b1);
    push_frame(tag_of(1, 0));
    push_words(tag_of(1, 2), 0, WORDS - 2, 1'b1);
    push_frame(tag_of(0, 1));

    // missing TLAST, then hunting
    push_words(tag_of(1, 3), 0, WORDS - 1, 1'b0);
    for (int word = 0; word < 5; word++) begin
      push_junk(1'b0);
    end
    wait_stream_empty();
    wait_cycles(4);
    read_expect(STATUS_ADDR, 32'h0, "while hunting after a missing TLAST");
    read_expect(FRAME_ERRORS_ADDR, 32'(counter_total(ERRORS_COUNTER)), "while hunting after a missing TLAST");
    push_junk(1'b1);
    wait_stream_empty();
    wait_cycles(4);
    read_expect(STATUS_ADDR, 32'h1, "after realignment");

    // good frame, a frame whose TLAST comes one word late, good frame
    push_frame(tag_of(1, 4));
    push_words(tag_of(1, 5), 0, WORDS - 1, 1'b0);
    push_junk(1'b1);
    push_frame(tag_of(1, 6));
    wait_outputs();
    if (frames_out != 5) begin
      fail($sformatf("%0d frames left the block, 5 good frames were sent", frames_out));
    end
    read_expect(STATUS_ADDR, 32'h1, "after the framing sequence");
    check_counters("after the framing sequence");
  endtask

  task automatic core_reset_round(input int round);
    int phase;
    bit apb_during;
    bit first_last;
    int passes_tag;
    int first_tag;
    int second_tag;
    int resets;
    int delay;
    logic [2:0] value;
    logic [2:0] control_after;
    bit error;
    string when;

    phase = round % 3;
    apb_during = round % 2 == 0;
    first_last = round == 0 || round == 3 || round == 4;
    passes_tag = tag_of(1, random_range(0, slot_frames[1] - 1));
    first_tag = tag_of(0, random_range(0, slot_frames[0] - 1));
    second_tag = tag_of(0, random_range(0, slot_frames[0] - 1));
    resets = core_resets + 1;
    control_after = CONTROL_RESET;
    when = $sformatf("after core reset %0d", round);

    // traffic after the reset, starting in the first cycle after it ends. A TLAST in that
    // cycle is dropped, and one in the next cycle is taken and aligns the ingress.
    push_after_reset = 1'b1;
    if (first_last) begin
      push_junk(1'b1);
      push_junk(1'b1);
      push_frame(first_tag);
      push_frame(second_tag);
    end else begin
      push_junk(1'b0);
      push_idle(random_range(0, 3));
      push_junk(1'b1);
      push_frame(first_tag);
    end
    push_after_reset = 1'b0;

    // traffic before the reset: a bad frame and a frame at a known pass limit
    write_expect(CONTROL_ADDR, control_word(3'(frame_limit(passes_tag))));
    push_words(tag_of(0, random_range(0, slot_frames[0] - 1)), 0, random_range(0, 60), 1'b1);
    push_frame(passes_tag);
    mark_last_item(1);

    // reset point: during input, decode or output
    if (phase == 0) begin
      delay = random_range(0, 200);
      push_words(passes_tag, 0, delay, 1'b0);
      if (apb_during) begin
        mark_last_item(2);
      end else begin
        stream_items[stream_items.size() - 1].reset = 1'b1;
      end
      push_words(passes_tag, delay + 1, WORDS - 1, 1'b1);
    end else begin
      delay = phase == 1 ? random_range(0, 220) : PORT_LATENCY + random_range(0, 220);
      if (!apb_during) begin
        push_idle(delay);
        push_reset_idle();
      end
    end

    if (apb_during) begin
      if (phase == 0) begin
        wait_marker(2);
      end else begin
        wait_marker(1);
        while (cycle < marker_cycle[1] + delay) begin
          @(negedge clk);
        end
      end
      value = 3'(random_range(0, 6));
      if (value == CONTROL_RESET) begin
        value = 3'd7;
      end
      fork
        begin
          @(apb_access_event);
          reset_at_time = apb_access_time + PCLK_PERIOD / 2.0 - period_ns;
          reset_armed = 1'b1;
        end
        apb_write(CONTROL_ADDR, control_word(value), error);
      join
      if (!error) begin
        fail($sformatf("write of CONTROL during core reset %0d completed without PSLVERR", round));
      end
      wait_core_reset(resets);
    end else begin
      wait_core_reset(resets);
      if (round == 3) begin
        write_expect(CONTROL_ADDR, control_word(3'd5));
        control_after = 3'd5;
      end else begin
        read_expect(CONTROL_ADDR, 32'(CONTROL_RESET), $sformatf("in the first cycle after core reset %0d", round));
      end
    end

    wait_outputs();
    read_expect(CONTROL_ADDR, 32'(control_after), when);
    check_counters(when);
  endtask

  task automatic run_core_reset();
    load_case(0, "workload");
    load_case(1, "passes");
    startup(1'b1);

    // random start state
    push_words(tag_of(0, random_range(0, slot_frames[0] - 1)), 0, random_range(0, 60), 1'b1);
    push_frame(tag_of(0, random_range(0, slot_frames[0] - 1)));
    push_idle(random_range(0, 40));
    wait_stream_empty();

    for (int round = 0; round < 6; round++) begin
      core_reset_round(round);
    end
  endtask

  task automatic write_with_preset(input int offset, input logic [2:0] value, input bit with_core,
                                   output bit completed);
    logic [31:0] data;
    bit error;
    bit aborted;

    control_known = 1'b0;
    fork
      apb_transfer(1'b1, CONTROL_ADDR, control_word(value), data, error, aborted);
      begin
        @(apb_setup_event);
        repeat (offset) @(negedge pclk);
        #(0.1 * random_range(0, 40));
        presetn = 1'b0;
        if (with_core) begin
          reset_hold_until = NEVER;
          reset_at_time = $realtime;
          reset_armed = 1'b1;
        end
        repeat (APB_RESET_CYCLES) @(negedge pclk);
        presetn = 1'b1;
        reset_hold_until = $realtime;
        apb_completed = 0;
        apb_writes = 0;
      end
    join
    completed = !aborted;
    if (completed && error) begin
      fail($sformatf("write of CONTROL cut by presetn at pclk cycle %0d completed with PSLVERR", offset));
    end
  endtask

  task automatic preset_pulse();
    @(negedge pclk);
    presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(negedge pclk);
    presetn = 1'b1;
    apb_completed = 0;
    apb_writes = 0;
  endtask

  task automatic core_pulse();
    int resets;
    resets = core_resets + 1;
    reset_at_time = $realtime;
    reset_armed = 1'b1;
    wait_core_reset(resets);
  endtask

  task automatic run_apb_reset();
    int crossing;
    bit completed;
    logic [2:0] current;
    logic [2:0] next;
    logic [31:0] data;
    bit error;
    int resets;

    load_case(0, "clean");
    load_case(1, "workload");
    startup(1'b1);

    // counters hold values, and frames are in flight during the first pulses
    push_junk(1'b1);
    push_frame(tag_of(0, 0));
    push_frame(tag_of(1, 0));
    wait_stream_empty();

    // presetn in each pclk cycle of a write crossing
    write_expect(CONTROL_ADDR, control_word(3'd2));
    crossing = apb_pclk_cycles;
    current = 3'd2;
    for (int offset = 0; offset <= crossing + 1; offset++) begin
      next = current ^ 3'd7;
      write_with_preset(offset, next, 1'b0, completed);
      apb_read(CONTROL_ADDR, data, error);
      if (error) begin
        fail($sformatf("read of CONTROL after presetn at pclk cycle %0d completed with PSLVERR", offset));
      end
      if (data !== 32'(current) && data !== 32'(next)) begin
        fail($sformatf("CONTROL reads 0x%08x after presetn at pclk cycle %0d of a write of %0d over %0d",
                       data, offset, next, current));
      end
      if (offset <= 1 && data !== 32'(current)) begin
        fail($sformatf("write of CONTROL landed though presetn fell at pclk cycle %0d, before its access phase", offset));
      end
      if (completed && data !== 32'(next)) begin
        fail($sformatf("write of CONTROL completed before presetn at pclk cycle %0d but did not land", offset));
      end
      current = data[2:0];
      control_value = current;
      control_known = 1'b1;
    end
    wait_outputs();
    check_counters("after presetn pulses alone");

    // both resets together
    resets = core_resets + 1;
    write_with_preset(crossing / 2, 3'd1, 1'b1, completed);
    wait_core_reset(resets);
    read_expect(CONTROL_ADDR, 32'(CONTROL_RESET), "in the first cycle after presetn and rst_n");
    check_counters("after presetn and rst_n");

    // no access is replayed after rst_n alone, whether the write or its read-back came last and
    // whatever the value of the request toggle
    for (int variant = 0; variant < 4; variant++) begin
      if ((apb_completed + (variant < 2 ? 2 : 1)) % 2 != variant % 2) begin
        read_expect(ID_ADDR, ID_VALUE, "before a write");
      end
      write_expect(CONTROL_ADDR, 32'h2);
      if (variant < 2) begin
        read_expect(CONTROL_ADDR, 32'h2, "after a write");
      end
      core_pulse();
      read_expect(CONTROL_ADDR, 32'(CONTROL_RESET),
                  $sformatf("after rst_n alone, %0d writes and %0d accesses since presetn", apb_writes, apb_completed - 1));
    end

    // nor after presetn alone, with the request toggle at either value
    for (int variant = 0; variant < 2; variant++) begin
      if ((apb_completed + 1) % 2 != variant) begin
        read_expect(ID_ADDR, ID_VALUE, "before a write");
      end
      write_expect(CONTROL_ADDR, 32'h2);
      core_pulse();
      preset_pulse();
      read_expect(CONTROL_ADDR, 32'(CONTROL_RESET), $sformatf("after rst_n and then presetn, %0d accesses before", variant));
    end

    // frames after realignment
    push_junk(1'b1);
    push_frame(tag_of(1, 1));
    wait_outputs();
    check_counters("after the resets");
  endtask

  task automatic run_registers();
    int p0;

    load_case(0, "workload");
    load_case(1, "passes");
    startup(1'b0);

    // reset values
    read_expect(STATUS_ADDR, 32'h0, "after reset");
    read_expect(ID_ADDR, ID_VALUE, "after reset");
    read_expect(CONTROL_ADDR, 32'(CONTROL_RESET), "after reset");
    check_counters("after reset");
    push_junk(1'b1);
    wait_stream_empty();
    wait_cycles(4);
    read_expect(STATUS_ADDR, 32'h1, "after the first TLAST");

    // control
    write_expect(CONTROL_ADDR, control_word(3'd3));
    read_expect(CONTROL_ADDR, 32'h3, "after a write");
    write_expect(CONTROL_ADDR, control_word(3'd6));
    read_expect(CONTROL_ADDR, 32'h6, "after a write");

    // errors change nothing
    write_expect_error(ID_ADDR, random_next());
    read_expect_error(12'h00c);
    write_expect_error(12'h00c, random_next());
    read_expect_error(12'h020);
    read_expect_error(12'hffc);
    write_expect_error(12'h404, 32'h1);
    write_expect_error(12'h005, 32'h1);
    read_expect_error(12'h001);
    read_expect_error(12'h804);
    read_expect(CONTROL_ADDR, 32'h6, "after rejected writes");
    read_expect(ID_ADDR, ID_VALUE, "after a rejected write");

    // saturation, on every workload frame because few of them need the fourth pass, and writes
    // while frames are in flight
    p0 = -1;
    for (int frame = 0; frame < slot_frames[1]; frame++) begin
      if (frame_limit(tag_of(1, frame)) == 0) begin
        p0 = tag_of(1, frame);
      end
    end
    if (p0 < 0) begin
      fail("case passes has no frame with pass limit 0");
    end
    write_expect(CONTROL_ADDR, control_word(3'd7));
    read_expect(CONTROL_ADDR, 32'h7, "after a write");
    for (int frame = 0; frame < slot_frames[0]; frame++) begin
      push_frame(tag_of(0, frame));
    end
    push_words(p0, 0, 8, 1'b0);
    mark_last_item(1);
    push_words(p0, 9, WORDS - 2, 1'b0);
    push_gate(1);
    push_words(p0, WORDS - 1, WORDS - 1, 1'b1);
    push_words(tag_of(0, 2), 0, 8, 1'b0);
    mark_last_item(2);
    push_words(tag_of(0, 2), 9, WORDS - 2, 1'b0);
    push_gate(2);
    push_words(tag_of(0, 2), WORDS - 1, WORDS - 1, 1'b1);
    push_frame(tag_of(0, 3));

    wait_marker(1);
    write_expect(CONTROL_ADDR, control_word(3'd0));
    gate_open[1] = 1'b1;
    wait_marker(2);
    write_expect(CONTROL_ADDR, control_word(3'd5));
    gate_open[2] = 1'b1;
    check_counter_in_traffic(FRAMES_ADDR, FRAMES_COUNTER);
    check_counter_in_traffic(CORRECTED_BITS_ADDR, CORRECTED_COUNTER);
    check_counter_in_traffic(FAILED_COMPONENTS_ADDR, FAILED_COUNTER);
    wait_outputs();
    if (frames_out != slot_frames[0] + 3) begin
      fail($sformatf("%0d frames left the block, %0d were sent", frames_out, slot_frames[0] + 3));
    end
    read_expect(CONTROL_ADDR, 32'h5, "after the traffic");

    // reads have no side effects
    check_counters("after the traffic");
    check_counters("in a second read");

    // read-only registers keep their values
    write_expect_error(STATUS_ADDR, 32'h0);
    write_expect_error(FRAMES_ADDR, 32'h0);
    write_expect_error(FRAME_ERRORS_ADDR, 32'hffffffff);
    write_expect_error(CORRECTED_BITS_ADDR, 32'h0);
    write_expect_error(FAILED_COMPONENTS_ADDR, 32'h0);
    read_expect_error(12'h012);
    check_counters("after rejected writes");
    read_expect(STATUS_ADDR, 32'h1, "after rejected writes");
    read_expect(CONTROL_ADDR, 32'h5, "after rejected writes");
  endtask

  // main

  initial begin
    real watchdog_ns;

    rst_n = 1'b1;
    presetn = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    cycle = 0;
    count_events.delete();
    stream_items.delete();
    after_reset_items.delete();
    expected_frames.delete();
    push_after_reset = 1'b0;
    for (int i = 0; i < 64; i++) begin
      marker_cycle[i] = -1;
      gate_open[i] = 1'b1;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_name[slot] = "";
      slot_frames[slot] = 1;
    end
    player_on = 1'b0;
    reset_low_cycles = 0;
    reset_armed = 1'b0;
    reset_at_time = NEVER;
    reset_hold_until = NEVER;
    release_cycle = 0;
    core_resets = 0;
    model_aligned = 1'b0;
    model_count = 0;
    model_tag = -1;
    model_consistent = 1'b0;
    control_value = CONTROL_RESET;
    control_known = 1'b1;
    monitor_on = 1'b0;
    reset_seen = 1'b0;
    current_frame.tag = 0;
    current_frame.last_cycle = 0;
    out_word = -1;
    frames_out = 0;
    frames_sent = 0;
    first_out_cycle = -1;
    last_out_cycle = -1;
    latency_min = 32'h7fffffff;
    latency_max = 0;
    apb_access_time = 0.0;
    apb_setup_cycle = 0;
    apb_ready_cycle = 0;
    apb_pclk_cycles = 0;
    apb_completed = 0;
    apb_writes = 0;
    apb_monitor_on = 1'b0;
    preset_seen = 1'b0;

    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    case_dir = "tests/cases";
    void'($value$plusargs("cases=%s", case_dir));
    random_state = (seed * 32'h9e3779b9) ^ 32'h5bd1e995;
    for (int i = 0; i < test_name.len(); i++) begin
      random_state = (random_state ^ 32'(test_name[i])) * 32'h01000193;
    end
    if (random_state == 0) begin
      random_state = 32'h1;
    end

    // about four times the longest run seen
    case (test_name)
      "core_reset": watchdog_ns = 50000.0;
      "apb_reset", "registers": watchdog_ns = 30000.0;
      default: watchdog_ns = 20000.0;
    endcase
    if (period_ns > 1.0) begin
      watchdog_ns = watchdog_ns * period_ns;
    end
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s still busy after %0.0f ns", test_name, watchdog_ns));
      end
    join_none

    // both resets from power-up, each for its minimum length
    #0.2;
    rst_n = 1'b0;
    presetn = 1'b0;
    player_on = 1'b1;
    fork
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        reset_hold_until = $realtime;
        apb_monitor_on = 1'b1;
        apb_idle();
      end
    join_none

    case (test_name)
      "workload": run_back_to_back("workload", 1'b1);
      "erasures", "burst", "conflicts", "fliplist", "directed": run_back_to_back(test_name, 1'b0);
      "gaps": run_gaps();
      "passes": run_passes();
      "framing": run_framing();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "registers": run_registers();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    wait_cycles(8);
    $display("BENCH PASS");
    $finish;
  end

endmodule
