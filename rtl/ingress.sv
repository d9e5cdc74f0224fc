module ingress
  import fec_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  input  logic [LANES-1:0]      s_axis_tdata,
  input  logic [LANES-1:0]      s_axis_tuser,
  input  logic                  s_axis_tvalid,
  input  logic                  s_axis_tlast,

  output logic [2:0]            write_enable,
  output logic [7:0]            write_address,
  output logic [2*LANES-1:0]    write_data,

  output logic                  word_valid,
  output logic                  word_first,
  output logic                  word_last,
  output logic [7:0]            word_round,
  output logic [TILES-1:0][15:0] word_data,
  output logic [TILES-1:0][15:0] word_flag,

  output logic                  frame_good,
  output logic [1:0]            good_buffer,
  output logic                  frame_error,
  output logic                  aligned
);

  logic [LANES-1:0]       in_data;
  logic [LANES-1:0]       in_flag;
  logic                   in_valid;
  logic                   in_last;

  logic [7:0]             round;
  logic [1:0]             buffer;
  logic                   at_end;
  logic                   good_end;
  logic                   early_end;
  logic                   missing_end;
  logic                   realign;
  logic                   frame_end;

  logic [2*LANES-1:0]     interleaved;
  logic [TILES-1:0][15:0] partner_groups;
  logic [TILES-1:0][15:0] partner;
  logic [TILES-1:0][15:0] own;
  logic [TILES-1:0][15:0] slice_data;
  logic [TILES-1:0][15:0] slice_flag;
  logic                   stage_valid;
  logic                   stage_first;
  logic                   stage_last;
  logic [7:0]             stage_round;
  logic [1:0]             low_msb;
  logic [2:0][15:0]       inside_next;
  logic [TILES-1:0][3:0]  shift_next;
  logic                   same;
  logic [TILES-1:0][3:0]  shift;
  logic [2:0][15:0]       inside_select;

  // input registers
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= s_axis_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= s_axis_tdata;
    in_flag <= s_axis_tuser;
    in_last <= s_axis_tlast;
  end

  // framing
  // round holds r + 1 for word r of the frame
  assign at_end = round == 8'(WORDS);
  assign good_end = in_valid & aligned & in_last & at_end;
  assign early_end = in_valid & aligned & in_last & ~at_end;
  assign missing_end = in_valid & aligned & ~in_last & at_end;
  assign realign = in_valid & in_last;
  assign frame_end = in_valid & aligned & (in_last | at_end);

  always_ff @(posedge clk) begin
    if (reset) begin
      aligned <= 1'b0;
      round <= 8'd1;
      buffer <= 2'd0;
    end else begin
      if (missing_end) begin
        aligned <= 1'b0;
      end else if (realign) begin
        aligned <= 1'b1;
      end
      if (frame_end) begin
        round <= 8'd1;
      end else if (in_valid & aligned) begin
        round <= round + 8'd1;
      end
      if (good_end) begin
        buffer <= (buffer == 2'd2) ? 2'd0 : buffer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_good <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      frame_good <= good_end;
      frame_error <= early_end | missing_end;
    end
  end

  always_ff @(posedge clk) begin
    good_buffer <= buffer;
  end

  // frame buffer write
  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= 3'b000;
    end else begin
      write_enable[0] <= in_valid & aligned & (buffer == 2'd0);
      write_enable[1] <= in_valid & aligned & (buffer == 2'd1);
      write_enable[2] <= in_valid & aligned & (buffer == 2'd2);
    end
  end

  // lane k's data in bit 2k, its flag in bit 2k + 1
  for (genvar k = 0; k < LANES; k++) begin : lane
    assign interleaved[2*k] = in_data[k];
    assign interleaved[2*k+1] = in_flag[k];
  end

  always_ff @(posedge clk) begin
    write_address <= round - 8'd1;
    write_data <= interleaved;
  end

  // partner groups by h of the word's round, straight from the input register
  butterfly_network #(
    .WIDTH(16)
  ) partner_network (
    .data_in(interleaved),
    .select({{16{round[7]}}, {16{round[6]}}, {16{round[5]}}, {16{round[4]}}}),
    .data_out(partner_groups)
  );

  assign own = write_data;

  // word control, one cycle behind the input register
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      stage_valid <= in_valid & aligned;
      stage_first <= round == 8'd1;
      stage_last <= good_end;
    end
  end

  always_ff @(posedge clk) begin
    stage_round <= round;
  end

  // two cycles behind the input register
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
    end else begin
      word_valid <= stage_valid;
      word_first <= stage_first;
      word_last <= stage_last;
    end
  end

  always_ff @(posedge clk) begin
    word_round <= stage_round;
    partner <= partner_groups;
  end

  // network selects, one cycle ahead of the slice
  // between tiles the upper tile of the pair permutes by l and the lower one
  // swaps halves. inside the tile component x takes lane x ^ (x[m] ? l : 0)
  // with bit m = msb(l) removed, and each stage rewrites one index bit from
  // bit 0 up, the same in every tile.
  always_comb begin
    if (round[3]) begin
      low_msb = 2'd3;
    end else if (round[2]) begin
      low_msb = 2'd2;
    end else if (round[1]) begin
      low_msb = 2'd1;
    end else begin
      low_msb = 2'd0;
    end
  end

  for (genvar z = 0; z < 16; z++) begin : node
    localparam logic [3:0] POSITION = 4'(z);

    assign inside_next[0][z] = (low_msb == 2'd0) ? (POSITION[0] ^ POSITION[1]) : (POSITION[low_msb] & round[0]);
    assign inside_next[1][z] = (low_msb <= 2'd1) ? (POSITION[1] ^ POSITION[2]) : (POSITION[low_msb] & round[1]);
    assign inside_next[2][z] = (low_msb <= 2'd2) ? (POSITION[2] ^ POSITION[3]) : (POSITION[3] & round[2]);
  end

  for (genvar t = 0; t < TILES; t++) begin : tile_shift
    localparam logic [3:0] INDEX = 4'(t);

    logic       upper;
    logic [3:0] value;

    always_comb begin
      if (round[7]) begin
        upper = INDEX[3];
      end else if (round[6]) begin
        upper = INDEX[2];
      end else if (round[5]) begin
        upper = INDEX[1];
      end else begin
        upper = round[4] & INDEX[0];
      end
    end

    always_comb begin
      if (round[7:4] == 4'd0) begin
        value = 4'd0;
      end else if (upper) begin
        value = round[3:0];
      end else begin
        value = 4'd8;
      end
    end

    assign shift_next[t] = value;
  end

  always_ff @(posedge clk) begin
    same <= round[7:4] == 4'd0;
    shift <= shift_next;
    inside_select <= inside_next;
  end

  // slice of each tile, registered ahead of the long wire to its input register
  for (genvar t = 0; t < TILES; t++) begin : tile_slice
    slice_select select (
      .same(same),
      .shift(shift[t]),
      .inside_select(inside_select),
      .own(own[t]),
      .partner(partner[t]),
      .data(slice_data[t]),
      .flag(slice_flag[t])
    );
  end

  always_ff @(posedge clk) begin
    word_data <= slice_data;
    word_flag <= slice_flag;
  end

endmodule
