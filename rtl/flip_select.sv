module flip_select (
  input  logic        same,
  input  logic [1:0]  low_msb,
  input  logic [3:0]  shift,
  input  logic [15:0] flip,
  output logic [7:0]  own,
  output logic [7:0]  provide
);

  logic [15:0] stage3;
  logic [15:0] stage2;
  logic [15:0] stage1;
  logic [15:0] permuted;

  // XOR permutation by shift
  for (genvar i = 0; i < 16; i++) begin : node
    assign stage3[i] = shift[3] ? flip[i ^ 8] : flip[i];
    assign stage2[i] = shift[2] ? stage3[i ^ 4] : stage3[i];
    assign stage1[i] = shift[1] ? stage2[i ^ 2] : stage2[i];
    assign permuted[i] = shift[0] ? stage1[i ^ 1] : stage1[i];
  end

  // own is this tile's end of each lane of its group, provide its end of
  // each lane of the partner's group. inside the tile, lane j joins index j
  // with a zero inserted at bit msb(l) and that index XOR l.
  for (genvar j = 0; j < 8; j++) begin : lane
    localparam int WITH_BIT0 = j << 1;
    localparam int WITH_BIT1 = ((j >> 1) << 2) | (j & 1);
    localparam int WITH_BIT2 = ((j >> 2) << 3) | (j & 3);
    localparam int WITH_BIT3 = j;

    logic own_end;
    logic provided_end;

    always_comb begin
      if (!same) begin
        own_end = permuted[j];
        provided_end = permuted[j + 8];
      end else if (low_msb == 2'd0) begin
        own_end = flip[WITH_BIT0];
        provided_end = permuted[WITH_BIT0];
      end else if (low_msb == 2'd1) begin
        own_end = flip[WITH_BIT1];
        provided_end = permuted[WITH_BIT1];
      end else if (low_msb == 2'd2) begin
        own_end = flip[WITH_BIT2];
        provided_end = permuted[WITH_BIT2];
      end else begin
        own_end = flip[WITH_BIT3];
        provided_end = permuted[WITH_BIT3];
      end
    end

    assign own[j] = own_end;
    assign provide[j] = provided_end;
  end

endmodule
