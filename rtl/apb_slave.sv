module apb_slave (
  input  logic        pclk,
  input  logic        reset,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        request_toggle,
  output logic [11:0] request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        response_toggle,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  logic busy;
  logic start;
  logic response_synced;
  logic done;

  sync_bit response_sync (
    .clk(pclk),
    .d(response_toggle),
    .q(response_synced)
  );

  assign start = ~reset & ~busy & psel & penable & ~pready;
  assign done = busy & (response_synced == request_toggle);

  // holding registers, stable until the response toggles back
  always_ff @(posedge pclk) begin
    if (start) begin
      request_address <= paddr;
      request_write <= pwrite;
      request_wdata <= pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (reset) begin
      busy <= 1'b0;
      request_toggle <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      request_toggle <= ~request_toggle;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  // completion
  always_ff @(posedge pclk) begin
    if (reset) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else begin
      pready <= done;
      pslverr <= done & response_error;
      prdata <= done ? response_rdata : 32'd0;
    end
  end

endmodule
