`timescale 1ns/1ps

module exchange_latency_tb;
  import fec_pkg::*;

  localparam int CASE_WORDS = 8 * WORDS;
  localparam int BOUND = 3;
  localparam int HISTOGRAM = 16;
  localparam int REPORT_LIMIT = 8;
  localparam int RESET_CYCLES = 20;

  logic           clk = 1'b0;
  logic           rst_n = 1'b1;
  logic [127:0]   s_axis_tdata = '0;
  logic [127:0]   s_axis_tuser = '0;
  logic           s_axis_tvalid = 1'b0;
  logic           s_axis_tlast = 1'b0;
  logic [127:0]   m_axis_tdata;
  logic           m_axis_tvalid;
  logic           m_axis_tlast;
  logic           pclk = 1'b0;
  logic           presetn = 1'b1;
  logic [31:0]    prdata;
  logic           pready;
  logic           pslverr;
  logic [8:0]     scan_out;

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
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .paddr         (12'd0),
    .pwdata        (32'd0),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  always #0.5 clk = ~clk;
  always #5.0 pclk = ~pclk;

  // probes, sampled on the falling edge so that every register holds its value of the cycle
  logic [TILES-1:0]      source_valid;
  logic [TILES-1:0][3:0] source_tile;
  logic [TILES-1:0][3:0] source_index;
  logic [TILES-1:0][7:0] source_round;
  logic [TILES-1:0]      source_flip;
  logic [TILES-1:0]      source_grant;
  logic [TILES-1:0]      input_valid;
  logic [TILES-1:0][3:0] input_index;
  logic [TILES-1:0][7:0] input_round;
  logic [TILES-1:0]      input_flip;
  logic [TILES-1:0]      window_last;

  for (genvar t = 0; t < TILES; t++) begin : probe
    assign source_valid[t] = dut.tile[t].fec_tile.exchange_out_valid;
    assign source_tile[t] = dut.tile[t].fec_tile.exchange_out_tile;
    assign source_index[t] = dut.tile[t].fec_tile.exchange_out_index;
    assign source_round[t] = dut.tile[t].fec_tile.exchange_out_round;
    assign source_flip[t] = dut.tile[t].fec_tile.exchange_out_flip;
    assign source_grant[t] = dut.tile[t].fec_tile.exchange_grant;
    assign input_valid[t] = dut.tile[t].fec_tile.tile_decode_bank.message_valid;
    assign input_index[t] = dut.tile[t].fec_tile.tile_decode_bank.message_index;
    assign input_round[t] = dut.tile[t].fec_tile.tile_decode_bank.message_round;
    assign input_flip[t] = dut.tile[t].fec_tile.tile_decode_bank.message_flip;
    assign window_last[t] = dut.tile[t].fec_tile.window_last;
  end

  // message tracking
  typedef struct {
    int       source;
    int       start;
    logic [3:0] index;
    logic [7:0] round;
    logic     flip;
    bit       measured;
    bit       decided;
    bit       late;
  } message_t;

  message_t in_flight [TILES][$];
  int       awaiting_grant [TILES];
  bit       running = 1'b0;
  int       cycle = 0;
  logic [TILES-1:0] valid_before = '0;
  logic [TILES-1:0] grant_before = '0;

  int sent = 0;
  int measured = 0;
  int contended = 0;
  int delivered = 0;
  int dropped = 0;
  int errors = 0;
  int reports = 0;
  int worst_measured = 0;
  int worst_contended = 0;
  int measured_count [HISTOGRAM];
  int contended_count [HISTOGRAM];
  int source_measured [TILES];
  int destination_measured [TILES];

  function automatic void report(input string text);
    errors++;
    if (reports < REPORT_LIMIT) begin
      $display("error: %s", text);
      reports++;
    end
  endfunction

  always @(negedge clk) begin
    if (running) begin
      cycle++;

      // a source that won in its first cycle sees its grant register set in the next
      for (int s = 0; s < TILES; s++) begin
        if (awaiting_grant[s] >= 0) begin
          int u;
          u = awaiting_grant[s];
          foreach (in_flight[u][i]) begin
            if (!in_flight[u][i].decided && in_flight[u][i].source == s) begin
              in_flight[u][i].decided = 1'b1;
              in_flight[u][i].measured = source_grant[s];
              if (source_grant[s]) begin
                measured++;
                source_measured[s]++;
                destination_measured[u]++;
              end else begin
                contended++;
              end
            end
          end
          awaiting_grant[s] = -1;
        end
      end

      // first cycle of a message in a source's output register
      for (int s = 0; s < TILES; s++) begin
        if (source_valid[s] && (!valid_before[s] || grant_before[s])) begin
          message_t message;
          int u;
          u = int'(source_tile[s]);
          message.source = s;
          message.start = cycle;
          message.index = source_index[s];
          message.round = source_round[s];
          message.flip = source_flip[s];
          message.measured = 1'b0;
          message.decided = 1'b0;
          message.late = 1'b0;
          in_flight[u].push_back(message);
          awaiting_grant[s] = u;
          sent++;
        end
      end
      valid_before = source_valid;
      grant_before = source_grant;

      // arrivals in the destination input registers, applied at the end of this cycle
      for (int u = 0; u < TILES; u++) begin
        if (input_valid[u]) begin
          int found;
          found = -1;
          foreach (in_flight[u][i]) begin
            if (found < 0 && in_flight[u][i].index == input_index[u]
                && in_flight[u][i].round == input_round[u] && in_flight[u][i].flip == input_flip[u]) begin
              found = i;
            end
          end
          if (found < 0) begin
            report($sformatf("cycle %0d: tile %0d applies index %0d round %0d flip %0d, sent by no source",
                             cycle, u, input_index[u], input_round[u], input_flip[u]));
          end else begin
            message_t message;
            int latency;
            message = in_flight[u][found];
            in_flight[u].delete(found);
            latency = cycle - message.start + 1;
            delivered++;
            if (message.measured) begin
              if (latency > worst_measured) worst_measured = latency;
              measured_count[latency < HISTOGRAM ? latency : HISTOGRAM - 1]++;
              if (latency > BOUND) begin
                report($sformatf("cycle %0d: message from tile %0d to tile %0d index %0d round %0d took %0d cycles",
                                 cycle, message.source, u, message.index, message.round, latency));
              end
            end else begin
              if (latency > worst_contended) worst_contended = latency;
              contended_count[latency < HISTOGRAM ? latency : HISTOGRAM - 1]++;
            end
          end
        end
      end

      // a message that won in its first cycle and is still missing after the bound
      for (int u = 0; u < TILES; u++) begin
        foreach (in_flight[u][i]) begin
          if (in_flight[u][i].measured && cycle - in_flight[u][i].start + 1 > BOUND) begin
            in_flight[u][i].late = 1'b1;
          end
        end
      end

      // the centre empties its grant and centre registers in every tile's last window cycle
      if (dut.exchange_centre.clear_now !== (window_last == '1)) begin
        report($sformatf("cycle %0d: centre clear %b, tiles in their last window cycle %b", cycle,
                         dut.exchange_centre.clear_now, window_last));
      end

      // every exchange register is emptied at the end of the last window cycle
      if (window_last != '0) begin
        if (window_last != '1) begin
          report($sformatf("cycle %0d: only tiles %b are in their last window cycle", cycle, window_last));
        end
        for (int u = 0; u < TILES; u++) begin
          foreach (in_flight[u][i]) begin
            if (in_flight[u][i].measured && in_flight[u][i].start + BOUND - 1 <= cycle) begin
              report($sformatf("cycle %0d: message from tile %0d to tile %0d round %0d emptied at the window end, not applied in time",
                               cycle, in_flight[u][i].source, u, in_flight[u][i].round));
            end
            dropped++;
          end
          in_flight[u].delete();
        end
        for (int s = 0; s < TILES; s++) begin
          awaiting_grant[s] = -1;
        end
      end
    end
  end

  // stimulus
  logic [255:0] case_words [CASE_WORDS];
  logic [31:0]  case_info [32];

  task automatic drive(input bit valid, input bit last, input logic [255:0] word);
    @(negedge clk);
    s_axis_tvalid = valid;
    s_axis_tlast = last;
    s_axis_tdata = word[127:0];
    s_axis_tuser = word[255:128];
  endtask

  initial begin
    string case_dir;
    string case_name;
    int frames;
    int minimum;

    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("case=%s", case_name)) case_name = "workload";
    if (!$value$plusargs("minimum=%d", minimum)) minimum = 1;
    for (int i = 0; i < CASE_WORDS; i++) case_words[i] = 'x;
    for (int i = 0; i < 32; i++) case_info[i] = 'x;
    $readmemh({case_dir, "/", case_name, "/frames.hex"}, case_info);
    $readmemh({case_dir, "/", case_name, "/input.hex"}, case_words);
    frames = int'(case_info[0]);
    if ($isunknown(case_info[0]) || frames < 1 || frames > 8) begin
      $display("FAIL: %s/%s/frames.hex is missing or unreadable", case_dir, case_name);
      $finish;
    end
    for (int i = 0; i < frames * WORDS; i++) begin
      if ($isunknown(case_words[i])) begin
        $display("FAIL: word %0d of %s/%s/input.hex is missing or unreadable", i, case_dir, case_name);
        $finish;
      end
    end
    for (int t = 0; t < TILES; t++) begin
      awaiting_grant[t] = -1;
      source_measured[t] = 0;
      destination_measured[t] = 0;
    end
    for (int i = 0; i < HISTOGRAM; i++) begin
      measured_count[i] = 0;
      contended_count[i] = 0;
    end

    // resets, then one word with TLAST so that the ingress aligns
    #0.2;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (8) @(negedge clk);
    running = 1'b1;
    drive(1'b1, 1'b1, case_words[0]);
    drive(1'b0, 1'b0, '0);

    // frames back to back, each window ends 255 cycles after its last word
    for (int i = 0; i < frames * WORDS; i++) begin
      drive(1'b1, i % WORDS == WORDS - 1, case_words[i]);
    end
    drive(1'b0, 1'b0, '0);
    repeat (WINDOW_START + WINDOW + 8) @(negedge clk);
    running = 1'b0;
    for (int u = 0; u < TILES; u++) begin
      foreach (in_flight[u][i]) begin
        if (in_flight[u][i].late) begin
          report($sformatf("message from tile %0d to tile %0d round %0d, sent in cycle %0d, never applied",
                           in_flight[u][i].source, u, in_flight[u][i].round, in_flight[u][i].start));
        end
      end
    end

    $display("case %s: %0d frames, %0d messages, %0d delivered, %0d dropped at a window end",
             case_name, frames, sent, delivered, dropped);
    $display("won arbitration in their first cycle: %0d, worst %0d cycles", measured, worst_measured);
    $display("waited for arbitration: %0d, worst %0d cycles", contended, worst_contended);
    $display("%-8s %10s %10s", "cycles", "first", "waited");
    for (int i = 0; i < HISTOGRAM; i++) begin
      if (measured_count[i] != 0 || contended_count[i] != 0) begin
        $display("%-8s %10d %10d", i == HISTOGRAM - 1 ? $sformatf("%0d+", i) : $sformatf("%0d", i),
                 measured_count[i], contended_count[i]);
      end
    end
    begin
      string sources;
      string destinations;
      sources = "";
      destinations = "";
      for (int t = 0; t < TILES; t++) begin
        sources = {sources, $sformatf(" %0d", source_measured[t])};
        destinations = {destinations, $sformatf(" %0d", destination_measured[t])};
      end
      $display("measured by source tile:     %s", sources);
      $display("measured by destination tile:%s", destinations);
    end
    if (measured < minimum) begin
      report($sformatf("%0d messages measured, at least %0d needed", measured, minimum));
    end
    if (errors == 0) begin
      $display("PASS: %0d messages within %0d cycles", measured, BOUND);
    end else begin
      $display("FAIL: %0d errors, bound %0d cycles", errors, BOUND);
    end
    $finish;
  end

endmodule
