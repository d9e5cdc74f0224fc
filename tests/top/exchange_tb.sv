module exchange_tb;
  import fec_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic clear = 1'b0;
  always #0.5 clk = ~clk;

  logic [TILES-1:0]      out_valid;
  logic [TILES-1:0][3:0] out_tile;
  logic [TILES-1:0][3:0] out_index;
  logic [TILES-1:0][7:0] out_round;
  logic [TILES-1:0]      out_flip;
  logic [TILES-1:0]      grant;
  logic [TILES-1:0]      in_valid;
  logic [TILES-1:0][3:0] in_index;
  logic [TILES-1:0][7:0] in_round;
  logic [TILES-1:0]      in_flip;

  exchange_centre exchange_centre (.*);

  // source side as the tile keeps it
  logic [17:0] queue [TILES][$];
  logic [TILES-1:0] grant_register;
  logic [TILES-1:0][17:0] output_register;

  // reference centre
  int          pointer [TILES];
  logic [TILES-1:0] model_valid;
  logic [TILES-1:0][12:0] model_message;
  logic [TILES-1:0] model_grant;

  int errors = 0;
  int delivered = 0;
  int sent = 0;
  int contended = 0;
  int cycle = 0;
  logic emptying;
  logic [3:0] hot_destination;

  always_comb begin
    for (int s = 0; s < TILES; s++) begin
      out_valid[s] = output_register[s][17];
      out_tile[s] = output_register[s][16:13];
      {out_flip[s], out_round[s], out_index[s]} = output_register[s][12:0];
    end
  end

  // arbitration of the cycle
  always_comb begin
    model_grant = '0;
    for (int u = 0; u < TILES; u++) begin
      for (int i = 0; i < TILES; i++) begin
        int s;
        s = (pointer[u] + i) % TILES;
        if (out_valid[s] && !grant_register[s] && out_tile[s] == 4'(u)) begin
          model_grant[s] = 1'b1;
          break;
        end
      end
    end
  end

  always @(negedge clk) begin
    if (!reset && grant !== grant_register) begin
      errors++;
      if (errors < 20) $display("cycle %0d: grant %04h, expected %04h", cycle, grant, grant_register);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    emptying = exchange_centre.clear_now;

    // centre registers of the model, compared after the edge
    if (reset || emptying) begin
      for (int u = 0; u < TILES; u++) begin
        pointer[u] = 0;
      end
      model_valid <= '0;
    end else begin
      for (int u = 0; u < TILES; u++) begin
        logic won;
        int requests;
        won = 1'b0;
        requests = 0;
        for (int i = 0; i < TILES; i++) begin
          int s;
          s = (pointer[u] + i) % TILES;
          if (out_valid[s] && !grant_register[s] && out_tile[s] == 4'(u)) begin
            requests++;
            if (!won) begin
              won = 1'b1;
              model_message[u] <= output_register[s][12:0];
              pointer[u] = (s + 1) % TILES;
            end
          end
        end
        model_valid[u] <= won;
        if (requests > 1) contended++;
      end
    end

    // source registers
    for (int s = 0; s < TILES; s++) begin
      if (reset || emptying) begin
        queue[s].delete();
        output_register[s] <= '0;
        grant_register[s] <= 1'b0;
      end else begin
        grant_register[s] <= model_grant[s];
        if (!output_register[s][17] || grant_register[s]) begin
          if (queue[s].size() > 0) begin
            output_register[s] <= queue[s].pop_front();
          end else begin
            output_register[s] <= '0;
          end
        end
        if ($urandom % 100 < 30 && queue[s].size() < QUEUE_DEPTH) begin
          logic [3:0] destination;
          destination = ($urandom % 4 == 0) ? hot_destination : 4'($urandom);
          queue[s].push_back({1'b1, destination, 1'($urandom), 8'($urandom), 4'($urandom)});
          sent++;
        end
      end
    end
  end

  always @(negedge clk) begin
    if (!reset) begin
      for (int u = 0; u < TILES; u++) begin
        if (in_valid[u] !== model_valid[u] || (model_valid[u] && {in_flip[u], in_round[u], in_index[u]} !== model_message[u])) begin
          errors++;
          if (errors < 20) $display("cycle %0d: centre %0d wrong", cycle, u);
        end
        if (in_valid[u]) delivered++;
      end
    end
  end

  initial begin
    hot_destination = 4'd3;
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    for (int window = 0; window < 40; window++) begin
      hot_destination = 4'($urandom);
      repeat (200 + $urandom % 60) @(posedge clk);
      clear <= 1'b1;
      @(posedge clk);
      clear <= 1'b0;
    end
    repeat (10) @(posedge clk);
    if (delivered < 1000 || contended < 1000) begin
      errors++;
      $display("too little traffic");
    end
    $display("exchange: %0d sent, %0d delivered, %0d contended cycles, %0d errors", sent, delivered, contended, errors);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule
