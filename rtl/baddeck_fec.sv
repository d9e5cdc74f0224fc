module baddeck_fec
  import fec_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [LANES-1:0] s_axis_tdata,
  input  logic [LANES-1:0] s_axis_tuser,
  input  logic             s_axis_tvalid,
  input  logic             s_axis_tlast,

  output logic [LANES-1:0] m_axis_tdata,
  output logic             m_axis_tvalid,
  output logic             m_axis_tlast,

  input  logic             pclk,
  input  logic             presetn,
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  input  logic [11:0]      paddr,
  input  logic [31:0]      pwdata,
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,

  input  logic             scan_en,
  input  logic             test_mode,
  input  logic [8:0]       scan_in,
  output logic [8:0]       scan_out
);

  logic                     core_reset_n;
  logic                     core_reset;
  logic                     apb_reset_n;
  logic                     apb_reset;
  logic                     apb_clk_reset_n;
  logic                     apb_clk_reset;
  logic [TILES-1:0]         tile_reset;

  logic [2:0]               write_enable;
  logic [7:0]               write_address;
  logic [2*LANES-1:0]       write_data;
  logic [2:0]               read_enable;
  logic [7:0]               read_address;
  logic [2:0][2*LANES-1:0]  read_data;

  logic                     word_valid;
  logic                     word_first;
  logic                     word_last;
  logic [7:0]               word_round;
  logic [TILES-1:0][15:0]   word_data;
  logic [TILES-1:0][15:0]   word_flag;

  logic                     frame_good;
  logic [1:0]               good_buffer;
  logic                     frame_error;
  logic                     aligned;

  logic [2:0]               control_passes;
  logic [2:0]               pass_limit;
  logic                     exchange_clear;
  logic                     request_valid;
  logic                     request_last;
  logic [7:0]               request_round;
  logic [1:0]               request_buffer;

  logic [TILES-1:0]         out_valid;
  logic [TILES-1:0][3:0]    out_tile;
  logic [TILES-1:0][3:0]    out_index;
  logic [TILES-1:0][7:0]    out_round;
  logic [TILES-1:0]         out_flip;
  logic [TILES-1:0]         grant;
  logic [TILES-1:0]         in_valid;
  logic [TILES-1:0][3:0]    in_index;
  logic [TILES-1:0][7:0]    in_round;
  logic [TILES-1:0]         in_flip;

  logic [TILES-1:0][15:0]   flip_bits;
  logic [TILES-1:0]         failed_valid;
  logic [TILES-1:0][4:0]    failed_count;
  logic                     corrected_valid;
  logic [7:0]               corrected_bits;

  logic                     request_toggle;
  logic [11:0]              request_address;
  logic                     request_write;
  logic [31:0]              request_wdata;
  logic                     response_toggle;
  logic [31:0]              response_rdata;
  logic                     response_error;

  logic [TILES-1:0][3:0]    unused_tile_scan;
  logic                     unused_scan;

  // resets
  reset_sync core_reset_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset_n_out(core_reset_n)
  );

  reset_sync apb_reset_sync (
    .clk(pclk),
    .reset_n_in(presetn),
    .test_mode(test_mode),
    .reset_n_out(apb_reset_n)
  );

  reset_sync apb_clk_reset_sync (
    .clk(clk),
    .reset_n_in(presetn),
    .test_mode(test_mode),
    .reset_n_out(apb_clk_reset_n)
  );

  assign core_reset = ~core_reset_n;
  assign apb_reset = ~apb_reset_n;
  assign apb_clk_reset = ~apb_clk_reset_n;

  always_ff @(posedge clk) begin
    tile_reset <= {TILES{core_reset}};
  end

  // streams
  ingress ingress (
    .clk(clk),
    .reset(core_reset),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .word_valid(word_valid),
    .word_first(word_first),
    .word_last(word_last),
    .word_round(word_round),
    .word_data(word_data),
    .word_flag(word_flag),
    .frame_good(frame_good),
    .good_buffer(good_buffer),
    .frame_error(frame_error),
    .aligned(aligned)
  );

  for (genvar b = 0; b < 3; b++) begin : buffer
    frame_buffer frame_buffer (
      .clk(clk),
      .write_enable(write_enable[b]),
      .write_address(write_address),
      .write_data(write_data),
      .read_enable(read_enable[b]),
      .read_address(read_address),
      .read_data(read_data[b])
    );
  end

  egress egress (
    .clk(clk),
    .reset(core_reset),
    .request_valid(request_valid),
    .request_last(request_last),
    .request_round(request_round),
    .request_buffer(request_buffer),
    .flip_bits(flip_bits),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .corrected_valid(corrected_valid),
    .corrected_bits(corrected_bits)
  );

  // decoder tiles
  for (genvar t = 0; t < TILES; t++) begin : tile
    fec_tile fec_tile (
      .clk(clk),
      .reset(tile_reset[t]),
      .tile_index(4'(t)),
      .pass_limit(pass_limit),
      .word_valid(word_valid),
      .word_first(word_first),
      .word_last(word_last),
      .word_round(word_round),
      .word_data(word_data[t]),
      .word_flag(word_flag[t]),
      .exchange_out_valid(out_valid[t]),
      .exchange_out_tile(out_tile[t]),
      .exchange_out_index(out_index[t]),
      .exchange_out_round(out_round[t]),
      .exchange_out_flip(out_flip[t]),
      .exchange_grant(grant[t]),
      .exchange_in_valid(in_valid[t]),
      .exchange_in_index(in_index[t]),
      .exchange_in_round(in_round[t]),
      .exchange_in_flip(in_flip[t]),
      .flip_request_valid(request_valid),
      .flip_request_round(request_round),
      .flip_bits(flip_bits[t]),
      .failed_valid(failed_valid[t]),
      .failed_count(failed_count[t]),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(4'd0),
      .scan_out(unused_tile_scan[t])
    );
  end

  exchange_centre exchange_centre (
    .clk(clk),
    .reset(core_reset),
    .clear(exchange_clear),
    .out_valid(out_valid),
    .out_tile(out_tile),
    .out_index(out_index),
    .out_round(out_round),
    .out_flip(out_flip),
    .grant(grant),
    .in_valid(in_valid),
    .in_index(in_index),
    .in_round(in_round),
    .in_flip(in_flip)
  );

  // control
  frame_control frame_control (
    .clk(clk),
    .reset(core_reset),
    .frame_good(frame_good),
    .good_buffer(good_buffer),
    .control_passes(control_passes),
    .pass_limit(pass_limit),
    .exchange_clear(exchange_clear),
    .request_valid(request_valid),
    .request_last(request_last),
    .request_round(request_round),
    .request_buffer(request_buffer)
  );

  register_file register_file (
    .clk(clk),
    .reset(core_reset),
    .apb_reset(apb_clk_reset),
    .request_toggle(request_toggle),
    .request_address(request_address),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .response_toggle(response_toggle),
    .response_rdata(response_rdata),
    .response_error(response_error),
    .control_passes(control_passes),
    .aligned(aligned),
    .frame_good(frame_good),
    .frame_error(frame_error),
    .corrected_valid(corrected_valid),
    .corrected_bits(corrected_bits),
    .failed_valid(failed_valid),
    .failed_count(failed_count)
  );

  apb_slave apb_slave (
    .pclk(pclk),
    .reset(apb_reset),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .request_toggle(request_toggle),
    .request_address(request_address),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .response_toggle(response_toggle),
    .response_rdata(response_rdata),
    .response_error(response_error)
  );

  // the flow stitches the scan chains
  assign scan_out = 9'd0;
  assign unused_scan = ^scan_in;

endmodule
