module tile_receive_bank
  import fec_pkg::*;
  import gf_pkg::*;
(
  input  logic                                                  clk,
  input  logic                                                  reset,
  input  logic                                                  scan_en,

  input  logic                                                  word_valid,
  input  logic                                                  word_first,
  input  logic [7:0]                                            word_round,
  input  logic [COMPONENTS_PER_TILE-1:0]                        word_data,
  input  logic [COMPONENTS_PER_TILE-1:0]                        word_flag,

  output logic [COMPONENTS_PER_TILE-1:0][7:0]                   s1,
  output logic [COMPONENTS_PER_TILE-1:0][7:0]                   s3,
  output logic [COMPONENTS_PER_TILE-1:0]                        parity,
  output logic [COMPONENTS_PER_TILE-1:0][ERASURE_SLOTS-1:0][7:0] slot_round,
  output logic [COMPONENTS_PER_TILE-1:0][2:0]                   slot_count
);

  logic       gated_clk;
  logic [7:0] round_cube;

  clock_gate gate (
    .clk        (clk),
    .enable     (word_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  assign round_cube = gf_cube(word_round);

  // syndromes and parity, restarted by the first word of a frame
  always_ff @(posedge gated_clk) begin
    for (int x = 0; x < COMPONENTS_PER_TILE; x++) begin
      s1[x] <= (word_first ? 8'd0 : s1[x]) ^ ({8{word_data[x]}} & word_round);
      s3[x] <= (word_first ? 8'd0 : s3[x]) ^ ({8{word_data[x]}} & round_cube);
      parity[x] <= (word_first ? 1'b0 : parity[x]) ^ word_data[x];
    end
  end

  // erasure slots in arrival order
  always_ff @(posedge gated_clk) begin
    for (int x = 0; x < COMPONENTS_PER_TILE; x++) begin
      logic [ERASURE_SLOTS-1:0][7:0] row;
      row = slot_round[x];
      for (int slot = 0; slot < ERASURE_SLOTS; slot++) begin
        if (word_flag[x] && (word_first ? slot == 0 : 32'(slot_count[x]) == slot)) begin
          row[slot] = word_round;
        end
      end
      slot_round[x] <= row;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int x = 0; x < COMPONENTS_PER_TILE; x++) begin
      if (reset) begin
        slot_count[x] <= '0;
      end else if (word_first) begin
        slot_count[x] <= {2'd0, word_flag[x]};
      end else if (word_flag[x] && slot_count[x] < 3'(ERASURE_SLOTS)) begin
        slot_count[x] <= slot_count[x] + 3'd1;
      end
    end
  end

endmodule
