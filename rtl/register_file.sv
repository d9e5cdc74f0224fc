module register_file
  import fec_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  apb_reset,

  input  logic                  request_toggle,
  input  logic [11:0]           request_address,
  input  logic                  request_write,
  input  logic [31:0]           request_wdata,
  output logic                  response_toggle,
  output logic [31:0]           response_rdata,
  output logic                  response_error,

  output logic [2:0]            control_passes,
  input  logic                  aligned,

  input  logic                  frame_good,
  input  logic                  frame_error,
  input  logic                  corrected_valid,
  input  logic [7:0]            corrected_bits,
  input  logic [TILES-1:0]      failed_valid,
  input  logic [TILES-1:0][4:0] failed_count
);

  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CONTROL_WORD = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] FRAMES_WORD = 10'h004;
  localparam logic [9:0] FRAME_ERRORS_WORD = 10'h005;
  localparam logic [9:0] CORRECTED_BITS_WORD = 10'h006;
  localparam logic [9:0] FAILED_COMPONENTS_WORD = 10'h007;
  localparam logic [31:0] ID_VALUE = 32'hBADDEC01;
  localparam logic [2:0] CONTROL_RESET = 3'd4;

  logic                  request_synced;
  logic                  last_seen;
  logic                  new_request;
  logic                  serve;
  logic [9:0]            word;
  logic                  mapped;
  logic                  writable;
  logic                  access_error;
  logic [31:0]           read_value;

  logic                  unused_wdata;
  logic                  unused_failed_valid;
  logic                  aligned_seen;
  logic [31:0]           frames;
  logic [31:0]           frame_errors;
  logic [31:0]           corrected;
  logic [31:0]           failed;

  logic                  failed_captured;
  logic [TILES-1:0][4:0] failed_terms;
  logic                  failed_partial_valid;
  logic [3:0][6:0]       failed_partial;
  logic                  failed_sum_valid;
  logic [8:0]            failed_sum;

  // request from the pclk domain
  sync_bit request_sync (
    .clk(clk),
    .d(request_toggle),
    .q(request_synced)
  );

  // a toggle seen during either reset is answered with an error and never
  // replayed when the reset ends
  always_ff @(posedge clk) begin
    last_seen <= request_synced;
    response_toggle <= request_synced;
  end

  assign new_request = request_synced ^ last_seen;
  assign serve = new_request & ~reset & ~apb_reset;

  // address decode
  assign word = request_address[11:2];

  always_comb begin
    mapped = 1'b1;
    writable = 1'b0;
    read_value = 32'd0;
    case (word)
      ID_WORD: read_value = ID_VALUE;
      CONTROL_WORD: begin
        read_value = {29'd0, control_passes};
        writable = 1'b1;
      end
      STATUS_WORD: read_value = {31'd0, aligned_seen};
      FRAMES_WORD: read_value = frames;
      FRAME_ERRORS_WORD: read_value = frame_errors;
      CORRECTED_BITS_WORD: read_value = corrected;
      FAILED_COMPONENTS_WORD: read_value = failed;
      default: mapped = 1'b0;
    endcase
  end

  assign access_error = (request_address[1:0] != 2'd0) | ~mapped | (request_write & ~writable);

  always_ff @(posedge clk) begin
    if (new_request) begin
      response_error <= ~serve | access_error;
      response_rdata <= (serve & ~access_error & ~request_write) ? read_value : 32'd0;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      control_passes <= CONTROL_RESET;
    end else if (serve & ~access_error & request_write) begin
      control_passes <= request_wdata[2:0];
    end
  end

  assign unused_wdata = ^request_wdata[31:3];

  // STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      aligned_seen <= 1'b0;
    end else begin
      aligned_seen <= aligned;
    end
  end

  // frame counters
  always_ff @(posedge clk) begin
    if (reset) begin
      frames <= 32'd0;
      frame_errors <= 32'd0;
    end else begin
      if (frame_good) begin
        frames <= frames + 32'd1;
      end
      if (frame_error) begin
        frame_errors <= frame_errors + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      corrected <= 32'd0;
    end else if (corrected_valid) begin
      corrected <= corrected + 32'(corrected_bits);
    end
  end

  // failed components, summed over the tiles in two steps; every tile
  // reports in the same cycle
  assign unused_failed_valid = ^failed_valid[TILES-1:1];

  always_ff @(posedge clk) begin
    if (reset) begin
      failed_captured <= 1'b0;
      failed_partial_valid <= 1'b0;
      failed_sum_valid <= 1'b0;
    end else begin
      failed_captured <= failed_valid[0];
      failed_partial_valid <= failed_captured;
      failed_sum_valid <= failed_partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    failed_terms <= failed_count;
    for (int q = 0; q < 4; q++) begin
      failed_partial[q] <= 7'(failed_terms[4*q]) + 7'(failed_terms[4*q+1]) + 7'(failed_terms[4*q+2]) + 7'(failed_terms[4*q+3]);
    end
    failed_sum <= 9'(failed_partial[0]) + 9'(failed_partial[1]) + 9'(failed_partial[2]) + 9'(failed_partial[3]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      failed <= 32'd0;
    end else if (failed_sum_valid) begin
      failed <= failed + 32'(failed_sum);
    end
  end

endmodule
