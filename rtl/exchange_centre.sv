module exchange_centre
  import fec_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  clear,

  input  logic [TILES-1:0]      out_valid,
  input  logic [TILES-1:0][3:0] out_tile,
  input  logic [TILES-1:0][3:0] out_index,
  input  logic [TILES-1:0][7:0] out_round,
  input  logic [TILES-1:0]      out_flip,
  output logic [TILES-1:0]      grant,

  output logic [TILES-1:0]      in_valid,
  output logic [TILES-1:0][3:0] in_index,
  output logic [TILES-1:0][7:0] in_round,
  output logic [TILES-1:0]      in_flip
);

  logic                         clear_now;
  logic [TILES-1:0]             won_any;
  logic [TILES-1:0][TILES-1:0]  request;
  logic [TILES-1:0][TILES-1:0]  winner;
  logic [TILES-1:0]             taken;
  logic [TILES-1:0][12:0]       message;
  logic [TILES-1:0][12:0]       selected;

  // emptied at the end of the last window cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_now <= 1'b0;
    end else begin
      clear_now <= clear;
    end
  end

  // grant registers of the sources, read by each tile's queue in the next cycle
  always_ff @(posedge clk) begin
    if (reset | clear_now) begin
      grant <= '0;
    end else begin
      grant <= won_any;
    end
  end

  // requests by destination
  for (genvar u = 0; u < TILES; u++) begin : destination
    for (genvar s = 0; s < TILES; s++) begin : source
      assign request[u][s] = out_valid[s] & ~grant[s] & (out_tile[s] == 4'(u));
    end

    round_robin_arbiter arbiter (
      .clk(clk),
      .reset(reset),
      .clear(clear_now),
      .request(request[u]),
      .grant(winner[u]),
      .granted(taken[u])
    );
  end

  // grants back to the sources
  for (genvar s = 0; s < TILES; s++) begin : source
    logic [TILES-1:0] won;

    for (genvar u = 0; u < TILES; u++) begin : destination
      assign won[u] = winner[u][s];
    end

    assign won_any[s] = won != '0;
    assign message[s] = {out_flip[s], out_round[s], out_index[s]};
  end

  // winning message, one-hot select
  for (genvar u = 0; u < TILES; u++) begin : centre
    logic [TILES-1:0][12:0] gated;

    for (genvar s = 0; s < TILES; s++) begin : source
      assign gated[s] = {13{winner[u][s]}} & message[s];
    end

    always_comb begin
      selected[u] = '0;
      for (int s = 0; s < TILES; s++) begin
        selected[u] = selected[u] | gated[s];
      end
    end
  end

  // centre registers
  always_ff @(posedge clk) begin
    if (reset | clear_now) begin
      in_valid <= '0;
    end else begin
      in_valid <= taken;
    end
  end

  for (genvar u = 0; u < TILES; u++) begin : message_register
    always_ff @(posedge clk) begin
      {in_flip[u], in_round[u], in_index[u]} <= selected[u];
    end
  end

endmodule
