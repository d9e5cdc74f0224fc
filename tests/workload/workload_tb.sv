`timescale 1ns/1ps

module workload_tb;
  import fec_pkg::*;

  localparam int BOUND = 3;
  localparam int HISTOGRAM = 32;
  localparam int REPORT_LIMIT = 12;

  // the project's testbench drives the workload case, checks every output word
  // and prints the throughput and frame latency figures
  baddeck_fec_tb bench ();

  // exchange ports and input registers of every tile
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
  logic                  clear;

  `include "probes.svh"

  typedef struct {
    int         source;
    int         destination;
    int         start;
    int         won;
    logic [3:0] index;
    logic [7:0] round;
    logic       flip;
  } message_t;

  message_t         holding [TILES];
  bit               held [TILES];
  message_t         granted [TILES][$];
  logic [TILES-1:0] valid_before = '0;
  logic [TILES-1:0] grant_before = '0;
  int               cycle = 0;

  int sent = 0;
  int delivered = 0;
  int dropped = 0;
  int errors = 0;
  int uncontended = 0;
  int uncontended_min = 0;
  int uncontended_max = 0;
  int contended = 0;
  int contended_min = 0;
  int contended_max = 0;
  longint contended_sum = 0;
  int wait_max = 0;
  int granted_max = 0;
  int uncontended_count [HISTOGRAM];
  int contended_count [HISTOGRAM];

  initial begin
    for (int i = 0; i < HISTOGRAM; i++) begin
      uncontended_count[i] = 0;
      contended_count[i] = 0;
    end
  end

  function automatic void report(input string text);
    if (errors < REPORT_LIMIT) begin
      $display("exchange error: cycle %0d: %s", cycle, text);
    end
    errors++;
  endfunction

  function automatic string describe(input message_t message);
    return $sformatf("message from tile %0d to tile %0d index %0d round %0d flip %0d, first in the output register in cycle %0d",
                     message.source, message.destination, message.index, message.round, message.flip, message.start);
  endfunction

  task automatic record(input message_t message);
    int latency;
    int after_grant;

    latency = cycle - message.start + 1;
    after_grant = cycle - message.won + 1;
    delivered++;
    if (after_grant > granted_max) granted_max = after_grant;
    if (message.won - message.start > wait_max) wait_max = message.won - message.start;
    if (message.won == message.start) begin
      if (uncontended == 0 || latency < uncontended_min) uncontended_min = latency;
      if (latency > uncontended_max) uncontended_max = latency;
      uncontended++;
      uncontended_count[latency < HISTOGRAM ? latency : HISTOGRAM - 1]++;
      if (latency > BOUND) begin
        report($sformatf("%s, won arbitration at once and took %0d cycles", describe(message), latency));
      end
    end else begin
      if (contended == 0 || latency < contended_min) contended_min = latency;
      if (latency > contended_max) contended_max = latency;
      contended++;
      contended_sum += latency;
      contended_count[latency < HISTOGRAM ? latency : HISTOGRAM - 1]++;
    end
    if (message.won != message.start && after_grant > BOUND) begin
      report($sformatf("%s, applied %0d cycles after it won arbitration in cycle %0d",
                       describe(message), after_grant, message.won));
    end
  endtask

  // sampled on the falling edge, when every register holds its value of the cycle
  always @(negedge bench.clk) begin
    if (bench.rst_n !== 1'b1) begin
      for (int t = 0; t < TILES; t++) begin
        held[t] = 1'b0;
        granted[t].delete();
      end
      valid_before = '0;
      grant_before = '0;
    end else begin
      cycle++;

      // a grant register at 1 means that the message won arbitration in the cycle before
      for (int s = 0; s < TILES; s++) begin
        if (source_grant[s] === 1'b1) begin
          if (!held[s]) begin
            report($sformatf("tile %0d has its grant register set with no message waiting", s));
          end else begin
            holding[s].won = cycle - 1;
            granted[holding[s].destination].push_back(holding[s]);
            held[s] = 1'b0;
          end
        end
      end

      // first cycle of a message in the output register
      for (int s = 0; s < TILES; s++) begin
        if (source_valid[s] === 1'b1 && (!valid_before[s] || grant_before[s])) begin
          if (held[s]) begin
            report($sformatf("tile %0d replaced its output register before a grant, %s", s, describe(holding[s])));
          end
          holding[s].source = s;
          holding[s].destination = int'(source_tile[s]);
          holding[s].start = cycle;
          holding[s].won = -1;
          holding[s].index = source_index[s];
          holding[s].round = source_round[s];
          holding[s].flip = source_flip[s];
          held[s] = 1'b1;
          sent++;
        end else if (held[s] && source_valid[s] !== 1'b1) begin
          report($sformatf("tile %0d emptied its output register before a grant, %s", s, describe(holding[s])));
          held[s] = 1'b0;
        end
      end
      valid_before = source_valid;
      grant_before = source_grant;

      // messages in the input registers, applied at the end of this cycle
      for (int u = 0; u < TILES; u++) begin
        if (input_valid[u] === 1'b1) begin
          int found;
          found = -1;
          foreach (granted[u][i]) begin
            if (found < 0 && granted[u][i].index == input_index[u] && granted[u][i].round == input_round[u]
                && granted[u][i].flip == input_flip[u]) begin
              found = i;
            end
          end
          if (found < 0) begin
            report($sformatf("tile %0d applies index %0d round %0d flip %0d, which no source has sent",
                             u, input_index[u], input_round[u], input_flip[u]));
          end else begin
            record(granted[u][found]);
            granted[u].delete(found);
          end
        end
      end

      // the centre and the tiles empty every exchange register at the end of the last window cycle
      if (clear === 1'b1) begin
        for (int u = 0; u < TILES; u++) begin
          foreach (granted[u][i]) begin
            if (granted[u][i].won + BOUND - 1 <= cycle) begin
              report($sformatf("%s, won arbitration in cycle %0d and was emptied at the window end unapplied",
                               describe(granted[u][i]), granted[u][i].won));
            end
            dropped++;
          end
          granted[u].delete();
        end
        for (int s = 0; s < TILES; s++) begin
          if (held[s]) begin
            dropped++;
          end
          held[s] = 1'b0;
        end
      end
    end
  end

  final begin
    for (int u = 0; u < TILES; u++) begin
      foreach (granted[u][i]) begin
        if (granted[u][i].won + BOUND - 1 < cycle) begin
          report($sformatf("%s, won arbitration in cycle %0d and was never applied", describe(granted[u][i]),
                           granted[u][i].won));
        end
      end
    end

    $display("FIGURE exchange_messages %0d", sent);
    $display("FIGURE exchange_delivered %0d", delivered);
    $display("FIGURE exchange_dropped %0d", dropped);
    $display("FIGURE exchange_uncontended_messages %0d", uncontended);
    $display("FIGURE exchange_uncontended_max_cycles %0d", uncontended_max);
    $display("FIGURE exchange_uncontended_spread_cycles %0d", uncontended_max - uncontended_min);
    $display("FIGURE exchange_contended_messages %0d", contended);
    $display("FIGURE exchange_contended_min_cycles %0d", contended_min);
    $display("FIGURE exchange_contended_max_cycles %0d", contended_max);
    $display("FIGURE exchange_contended_mean_cycles %0.2f",
             contended == 0 ? 0.0 : real'(contended_sum) / real'(contended));
    $display("FIGURE exchange_contended_spread_cycles %0d", contended_max - contended_min);
    $display("FIGURE exchange_wait_max_cycles %0d", wait_max);
    $display("FIGURE exchange_granted_max_cycles %0d", granted_max);
    $display("FIGURE exchange_errors %0d", errors);
    for (int i = 0; i < HISTOGRAM; i++) begin
      if (i == HISTOGRAM - 1 && (uncontended_count[i] != 0 || contended_count[i] != 0)) begin
        $display("HISTOGRAM %0d+ %0d %0d", i, uncontended_count[i], contended_count[i]);
      end else if (uncontended_count[i] != 0 || contended_count[i] != 0) begin
        $display("HISTOGRAM %0d %0d %0d", i, uncontended_count[i], contended_count[i]);
      end
    end
  end

endmodule
