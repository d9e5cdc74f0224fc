module flip_lists
  import fec_pkg::COMPONENTS_PER_TILE;
  import fec_pkg::FLIP_LIST_SIZE;
(
  input  logic                                              clk,
  input  logic                                              reset,
  input  logic                                              scan_en,

  input  logic                                              load,
  input  logic                                              window_last,
  input  logic                                              window_end,

  input  logic [3:0]                                        read_index,
  output logic [FLIP_LIST_SIZE-1:0][7:0]                    read_entry,

  input  logic                                              write_valid,
  input  logic [3:0]                                        write_index,
  input  logic [FLIP_LIST_SIZE-1:0][7:0]                    write_entry,
  input  logic [3:0]                                        toggle_valid,
  input  logic [3:0][7:0]                                   toggle_round,

  // entries that hold the round in the exchange input register, before a pending write
  input  logic [7:0]                                        message_round,
  output logic [COMPONENTS_PER_TILE-1:0][FLIP_LIST_SIZE-1:0] message_entry,

  input  logic                                              request_valid,
  input  logic [7:0]                                        request_round,
  output logic [COMPONENTS_PER_TILE-1:0]                    flip_bits
);

  logic                                                    decode_clk;
  logic                                                    egress_clk;
  logic [COMPONENTS_PER_TILE-1:0][FLIP_LIST_SIZE-1:0][7:0] decode_entry;
  logic [COMPONENTS_PER_TILE-1:0][FLIP_LIST_SIZE-1:0][7:0] decode_next;
  logic [COMPONENTS_PER_TILE-1:0][FLIP_LIST_SIZE-1:0][7:0] egress_entry;
  logic [COMPONENTS_PER_TILE-1:0]                          listed;
  logic                                                    toggled;

  // The egress bank is a copy of the decode bank taken as the window closes. The copy is
  // taken again one cycle later for the write of a commit in the last window cycle.
  clock_gate decode_gate (
    .clk        (clk),
    .enable     (reset | load | write_valid),
    .test_enable(scan_en),
    .gated_clk  (decode_clk)
  );

  clock_gate egress_gate (
    .clk        (clk),
    .enable     (reset | window_last | window_end),
    .test_enable(scan_en),
    .gated_clk  (egress_clk)
  );

  // round 0 marks a free entry, since every round is nonzero
  always_comb begin
    for (int x = 0; x < COMPONENTS_PER_TILE; x++) begin
      if (load) begin
        decode_next[x] = '0;
      end else if (write_valid && write_index == 4'(x)) begin
        decode_next[x] = write_entry;
      end else begin
        decode_next[x] = decode_entry[x];
      end
    end
  end

  always_ff @(posedge decode_clk) begin
    decode_entry <= decode_next;
  end

  always_ff @(posedge egress_clk) begin
    egress_entry <= decode_next;
  end

  assign read_entry = decode_entry[read_index];

  always_comb begin
    for (int x = 0; x < COMPONENTS_PER_TILE; x++) begin
      for (int e = 0; e < FLIP_LIST_SIZE; e++) begin
        message_entry[x][e] = decode_entry[x][e] == message_round;
      end
    end
  end

  // egress lookup, with a write still pending in the first cycle after the window
  always_comb begin
    for (int x = 0; x < COMPONENTS_PER_TILE; x++) begin
      logic [FLIP_LIST_SIZE-1:0][7:0] row;
      row = egress_entry[x];
      listed[x] = 1'b0;
      for (int e = 0; e < FLIP_LIST_SIZE; e++) begin
        if (row[e] == request_round) begin
          listed[x] = 1'b1;
        end
      end
    end
    toggled = 1'b0;
    for (int j = 0; j < 4; j++) begin
      if (toggle_valid[j] && toggle_round[j] == request_round) begin
        toggled = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < COMPONENTS_PER_TILE; x++) begin
      if (reset) begin
        flip_bits[x] <= 1'b0;
      end else begin
        flip_bits[x] <= request_valid & (listed[x] ^ (window_end & write_valid & (write_index == 4'(x)) & toggled));
      end
    end
  end

endmodule
