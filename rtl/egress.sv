module egress
  import fec_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,

  input  logic                       request_valid,
  input  logic                       request_last,
  input  logic [7:0]                 request_round,
  input  logic [1:0]                 request_buffer,

  input  logic [TILES-1:0][15:0]     flip_bits,

  output logic [2:0]                 read_enable,
  output logic [7:0]                 read_address,
  input  logic [2:0][2*LANES-1:0]    read_data,

  output logic [LANES-1:0]           m_axis_tdata,
  output logic                       m_axis_tvalid,
  output logic                       m_axis_tlast,

  output logic                       corrected_valid,
  output logic [7:0]                 corrected_bits
);

  function automatic logic [3:0] ones(input logic [7:0] value);
    ones = 4'd0;
    for (int i = 0; i < 8; i++) begin
      ones = ones + 4'(value[i]);
    end
  endfunction

  logic                   tile_valid;
  logic                   tile_last;
  logic [7:0]             tile_round;
  logic [1:0]             tile_buffer;
  logic                   flip_valid;
  logic                   flip_last;
  logic [7:0]             flip_round;
  logic [1:0]             flip_buffer;

  logic [1:0]             low_msb_next;
  logic [TILES-1:0][3:0]  shift_next;
  logic                   same;
  logic [1:0]             low_msb;
  logic [TILES-1:0][3:0]  shift;
  logic [TILES-1:0][7:0]  own_ends;
  logic [TILES-1:0][7:0]  provided_ends;
  logic                   fetch_valid;
  logic                   fetch_last;
  logic [3:0]             fetch_high;
  logic [1:0]             fetch_buffer;
  logic [TILES-1:0][7:0]  own;
  logic [TILES-1:0][7:0]  provided;

  logic [TILES-1:0][7:0]  partner_ends;
  logic [LANES-1:0]       flipped;
  logic                   mask_valid;
  logic                   mask_last;
  logic [2:0]             mask_select;
  logic [LANES-1:0]       mask;

  logic [LANES-1:0]       corrected;
  logic                   word_valid;
  logic                   word_last;
  logic [LANES-1:0]       word;

  logic [15:0][3:0]       byte_count;
  logic                   byte_count_valid;
  logic [3:0][5:0]        quarter_count;
  logic                   quarter_count_valid;

  // shadows of the tiles' request and flip bits registers
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_valid <= 1'b0;
      flip_valid <= 1'b0;
      fetch_valid <= 1'b0;
      mask_valid <= 1'b0;
      word_valid <= 1'b0;
      m_axis_tvalid <= 1'b0;
    end else begin
      tile_valid <= request_valid;
      flip_valid <= tile_valid;
      fetch_valid <= flip_valid;
      mask_valid <= fetch_valid;
      word_valid <= mask_valid;
      m_axis_tvalid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    tile_last <= request_last;
    tile_round <= request_round;
    tile_buffer <= request_buffer;
    flip_last <= tile_last;
    flip_round <= tile_round;
    flip_buffer <= tile_buffer;
  end

  // network selects, one cycle ahead
  // the lower tile of a pair keeps its order, the upper one permutes by
  // l ^ 8, and a round inside the tile permutes by l
  always_comb begin
    if (tile_round[3]) begin
      low_msb_next = 2'd3;
    end else if (tile_round[2]) begin
      low_msb_next = 2'd2;
    end else if (tile_round[1]) begin
      low_msb_next = 2'd1;
    end else begin
      low_msb_next = 2'd0;
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : tile_shift
    localparam logic [3:0] INDEX = 4'(t);

    logic       upper;
    logic [3:0] value;

    always_comb begin
      if (tile_round[7]) begin
        upper = INDEX[3];
      end else if (tile_round[6]) begin
        upper = INDEX[2];
      end else if (tile_round[5]) begin
        upper = INDEX[1];
      end else begin
        upper = tile_round[4] & INDEX[0];
      end
    end

    always_comb begin
      if (tile_round[7:4] == 4'd0) begin
        value = tile_round[3:0];
      end else if (upper) begin
        value = tile_round[3:0] ^ 4'd8;
      end else begin
        value = 4'd0;
      end
    end

    assign shift_next[t] = value;
  end

  always_ff @(posedge clk) begin
    same <= tile_round[7:4] == 4'd0;
    low_msb <= low_msb_next;
    shift <= shift_next;
  end

  // ends of each lane inside each tile, taken from the tiles' registers
  for (genvar t = 0; t < TILES; t++) begin : tile_ends
    flip_select select (
      .same(same),
      .low_msb(low_msb),
      .shift(shift[t]),
      .flip(flip_bits[t]),
      .own(own_ends[t]),
      .provide(provided_ends[t])
    );
  end

  // frame buffer read, data in the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= 3'b000;
    end else begin
      read_enable[0] <= flip_valid & (flip_buffer == 2'd0);
      read_enable[1] <= flip_valid & (flip_buffer == 2'd1);
      read_enable[2] <= flip_valid & (flip_buffer == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    read_address <= flip_round - 8'd1;
    fetch_last <= flip_last;
    fetch_high <= flip_round[7:4];
    fetch_buffer <= flip_buffer;
    own <= own_ends;
    provided <= provided_ends;
  end

  // partner ends across lane groups
  butterfly_network #(
    .WIDTH(8)
  ) partner_network (
    .data_in(provided),
    .select({{16{fetch_high[3]}}, {16{fetch_high[2]}}, {16{fetch_high[1]}}, {16{fetch_high[0]}}}),
    .data_out(partner_ends)
  );

  for (genvar k = 0; k < LANES; k++) begin : lane_mask
    assign flipped[k] = fetch_valid & (own[k/8][k%8] ^ partner_ends[k/8][k%8]);
  end

  always_ff @(posedge clk) begin
    mask_last <= fetch_last;
    mask_select[0] <= fetch_valid & (fetch_buffer == 2'd0);
    mask_select[1] <= fetch_valid & (fetch_buffer == 2'd1);
    mask_select[2] <= fetch_valid & (fetch_buffer == 2'd2);
    mask <= flipped;
  end

  // an unread buffer returns unknown data, so the select is one-hot
  for (genvar k = 0; k < LANES; k++) begin : lane_word
    assign corrected[k] = mask[k] ^ ((mask_select[0] & read_data[0][2*k]) | (mask_select[1] & read_data[1][2*k]) | (mask_select[2] & read_data[2][2*k]));
  end

  always_ff @(posedge clk) begin
    word_last <= mask_last;
    word <= corrected;
  end

  // output registers
  always_ff @(posedge clk) begin
    m_axis_tdata <= word;
    m_axis_tlast <= word_last;
  end

  // corrected bits of each word
  always_ff @(posedge clk) begin
    if (reset) begin
      byte_count_valid <= 1'b0;
      quarter_count_valid <= 1'b0;
      corrected_valid <= 1'b0;
    end else begin
      byte_count_valid <= mask_valid;
      quarter_count_valid <= byte_count_valid;
      corrected_valid <= quarter_count_valid;
    end
  end

  for (genvar b = 0; b < 16; b++) begin : byte_ones
    always_ff @(posedge clk) begin
      byte_count[b] <= ones(mask[8*b +: 8]);
    end
  end

  for (genvar q = 0; q < 4; q++) begin : quarter_ones
    always_ff @(posedge clk) begin
      quarter_count[q] <= 6'(byte_count[4*q]) + 6'(byte_count[4*q+1]) + 6'(byte_count[4*q+2]) + 6'(byte_count[4*q+3]);
    end
  end

  always_ff @(posedge clk) begin
    corrected_bits <= 8'(quarter_count[0]) + 8'(quarter_count[1]) + 8'(quarter_count[2]) + 8'(quarter_count[3]);
  end

endmodule
