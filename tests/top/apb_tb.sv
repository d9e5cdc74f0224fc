module apb_tb;
  import fec_pkg::*;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] FRAMES = 12'h010;
  localparam logic [11:0] FRAME_ERRORS = 12'h014;
  localparam logic [11:0] CORRECTED_BITS = 12'h018;
  localparam logic [11:0] FAILED_COMPONENTS = 12'h01C;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  always #0.5 clk = ~clk;
  initial begin
    #3.3;
    forever #5 pclk = ~pclk;
  end

  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic                  core_reset_n;
  logic                  apb_reset_n;
  logic                  apb_clk_reset_n;
  logic                  request_toggle;
  logic [11:0]           request_address;
  logic                  request_write;
  logic [31:0]           request_wdata;
  logic                  response_toggle;
  logic [31:0]           response_rdata;
  logic                  response_error;
  logic [2:0]            control_passes;
  logic                  aligned = 1'b0;
  logic                  frame_good = 1'b0;
  logic                  frame_error = 1'b0;
  logic                  corrected_valid = 1'b0;
  logic [7:0]            corrected_bits = '0;
  logic [TILES-1:0]      failed_valid = '0;
  logic [TILES-1:0][4:0] failed_count = '0;

  reset_sync core_sync (.clk(clk), .reset_n_in(rst_n), .test_mode(1'b0), .reset_n_out(core_reset_n));
  reset_sync apb_sync (.clk(pclk), .reset_n_in(presetn), .test_mode(1'b0), .reset_n_out(apb_reset_n));
  reset_sync apb_clk_sync (.clk(clk), .reset_n_in(presetn), .test_mode(1'b0), .reset_n_out(apb_clk_reset_n));

  apb_slave apb_slave (
    .pclk(pclk),
    .reset(~apb_reset_n),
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

  register_file register_file (
    .clk(clk),
    .reset(~core_reset_n),
    .apb_reset(~apb_clk_reset_n),
    .*
  );

  int errors = 0;
  int checks = 0;
  int landed = 0;
  int dropped = 0;
  int normal = 0;
  int refused = 0;
  int late = 0;

  task automatic fail(input string text);
    errors++;
    $display("%0t: %s", $time, text);
  endtask

  // APB master, one access, driven and sampled at falling edges of pclk;
  // gives up when presetn interrupts it
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] value,
                        output logic [31:0] data, output logic error, output logic completed);
    int cycles;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = value;
    @(negedge pclk);
    penable = 1'b1;
    cycles = 0;
    completed = 1'b0;
    data = 'x;
    error = 1'bx;
    forever begin
      @(negedge pclk);
      if (pready === 1'b1) begin
        data = prdata;
        error = pslverr;
        completed = 1'b1;
        break;
      end
      if (!presetn) begin
        break;
      end
      cycles++;
      if (cycles > 40) begin
        fail("no PREADY");
        break;
      end
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input logic expected_error);
    logic [31:0] data;
    logic        error;
    logic        completed;
    access(1'b0, address, 32'd0, data, error, completed);
    checks++;
    if (!completed || data !== expected || error !== expected_error) begin
      fail($sformatf("read %03h: %08h error %b, expected %08h error %b", address, data, error, expected, expected_error));
    end
  endtask

  task automatic check_write(input logic [11:0] address, input logic [31:0] value, input logic expected_error);
    logic [31:0] data;
    logic        error;
    logic        completed;
    access(1'b1, address, value, data, error, completed);
    checks++;
    if (!completed || error !== expected_error) begin
      fail($sformatf("write %03h: error %b, expected %b", address, error, expected_error));
    end
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
  endtask

  task automatic pulse_frames(input int good, input int bad);
    for (int i = 0; i < good + bad; i++) begin
      @(negedge clk);
      frame_good = i < good;
      frame_error = i >= good;
      @(negedge clk);
      frame_good = 1'b0;
      frame_error = 1'b0;
    end
  endtask

  // PREADY stays low while presetn is low
  always @(posedge pclk) begin
    if (!presetn && pready !== 1'b0) begin
      fail("PREADY during presetn");
    end
  end

  initial begin
    logic [31:0] data;
    logic        error;
    logic        completed;
    int          sum;

    #40;
    rst_n = 1'b1;
    presetn = 1'b1;
    #40;

    // reset values and decode
    check_read(ID, 32'hBADDEC01, 1'b0);
    check_read(CONTROL, 32'd4, 1'b0);
    check_read(STATUS, 32'd0, 1'b0);
    check_read(FRAMES, 32'd0, 1'b0);
    check_read(FRAME_ERRORS, 32'd0, 1'b0);
    check_read(CORRECTED_BITS, 32'd0, 1'b0);
    check_read(FAILED_COMPONENTS, 32'd0, 1'b0);
    aligned = 1'b1;
    check_read(STATUS, 32'd1, 1'b0);
    check_write(CONTROL, 32'hFFFF_FFF2, 1'b0);
    check_read(CONTROL, 32'd2, 1'b0);
    check_write(CONTROL, 32'd7, 1'b0);
    check_read(CONTROL, 32'd7, 1'b0);

    // errors change nothing and read 0
    check_write(ID, 32'd1, 1'b1);
    check_write(STATUS, 32'd0, 1'b1);
    check_write(FRAMES, 32'd5, 1'b1);
    check_write(FAILED_COMPONENTS, 32'd5, 1'b1);
    check_read(12'h00C, 32'd0, 1'b1);
    check_read(12'h020, 32'd0, 1'b1);
    check_read(12'h404, 32'd0, 1'b1);
    check_read(12'hFFC, 32'd0, 1'b1);
    check_read(12'h005, 32'd0, 1'b1);
    check_read(12'h006, 32'd0, 1'b1);
    check_write(12'h005, 32'd1, 1'b1);
    check_write(12'h024, 32'd1, 1'b1);
    check_read(CONTROL, 32'd7, 1'b0);
    check_read(FRAMES, 32'd0, 1'b0);

    // counters
    pulse_frames(3, 2);
    @(negedge clk);
    corrected_bits = 8'd200;
    corrected_valid = 1'b1;
    @(negedge clk);
    corrected_bits = 8'd128;
    @(negedge clk);
    corrected_valid = 1'b0;
    sum = 0;
    for (int t = 0; t < TILES; t++) begin
      failed_count[t] = 5'(t + 1);
      sum += t + 1;
    end
    @(negedge clk);
    failed_valid = '1;
    @(negedge clk);
    failed_valid = '0;
    failed_count[3] = 5'd16;
    @(negedge clk);
    failed_valid = '1;
    @(negedge clk);
    failed_valid = '0;
    sum = 2 * sum + 16 - 4;
    repeat (8) @(posedge clk);
    check_read(FRAMES, 32'd3, 1'b0);
    check_read(FRAME_ERRORS, 32'd2, 1'b0);
    check_read(CORRECTED_BITS, 32'd328, 1'b0);
    check_read(FAILED_COMPONENTS, 32'(sum), 1'b0);

    // presetn alone keeps CONTROL and the counters
    #2.1;
    presetn = 1'b0;
    #20;
    presetn = 1'b1;
    check_read(CONTROL, 32'd7, 1'b0);
    check_read(FRAMES, 32'd3, 1'b0);

    // core reset alone returns everything to reset values and does not
    // replay the last write
    check_write(CONTROL, 32'd5, 1'b0);
    core_reset(8);
    repeat (4) @(posedge clk);
    check_read(CONTROL, 32'd4, 1'b0);
    check_read(FRAMES, 32'd0, 1'b0);
    check_read(FRAME_ERRORS, 32'd0, 1'b0);
    check_read(CORRECTED_BITS, 32'd0, 1'b0);
    check_read(FAILED_COMPONENTS, 32'd0, 1'b0);

    // accesses during a core reset fail and change nothing
    fork
      core_reset(200);
      begin
        #10;
        check_write(CONTROL, 32'd1, 1'b1);
        check_read(ID, 32'd0, 1'b1);
        check_read(CONTROL, 32'd0, 1'b1);
      end
    join
    check_read(CONTROL, 32'd4, 1'b0);

    // an access in the first cycle after each reset
    check_write(CONTROL, 32'd3, 1'b0);
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    #20;
    presetn = 1'b1;
    check_read(CONTROL, 32'd3, 1'b0);
    fork
      core_reset(8);
      begin
        wait (!rst_n);
        wait (rst_n);
        check_read(CONTROL, 32'd4, 1'b0);
      end
    join

    // presetn at each point of a write's crossing: it lands whole or not at all
    for (int offset = 0; offset < 80; offset++) begin
      logic [31:0] old_value;
      logic [31:0] value;
      old_value = 32'(offset % 3);
      value = 32'd7 - old_value;
      check_write(CONTROL, old_value, 1'b0);
      fork
        access(1'b1, CONTROL, value, data, error, completed);
        begin
          @(posedge pclk);
          @(posedge pclk);
          #(0.5 * offset + 0.13);
          presetn = 1'b0;
          #20;
          presetn = 1'b1;
        end
      join
      if (completed && error) begin
        fail("write refused during presetn test");
      end
      access(1'b0, CONTROL, 32'd0, data, error, completed);
      checks++;
      if (!completed || error) begin
        fail("read after presetn failed");
      end else if (data == value) begin
        landed++;
      end else if (data == old_value) begin
        dropped++;
      end else begin
        fail($sformatf("CONTROL %0d after presetn, expected %0d or %0d", data, old_value, value));
      end
    end

    // core reset at each point of a write's crossing
    for (int offset = 0; offset < 80; offset++) begin
      check_write(CONTROL, 32'd1, 1'b0);
      fork
        access(1'b1, CONTROL, 32'd6, data, error, completed);
        begin
          @(posedge pclk);
          @(posedge pclk);
          #(0.5 * offset + 0.13);
          core_reset(8);
        end
      join
      checks++;
      repeat (4) @(posedge clk);
      if (!completed) begin
        fail("no response to a write across a core reset");
      end else if (error) begin
        refused++;
        check_read(CONTROL, 32'd4, 1'b0);
      end else begin
        // taken before the reset, or after it
        access(1'b0, CONTROL, 32'd0, data, error, completed);
        if (data == 32'd6) begin
          late++;
        end else if (data == 32'd4) begin
          normal++;
        end else begin
          fail($sformatf("CONTROL %0d after a core reset", data));
        end
      end
    end

    if (landed == 0 || dropped == 0 || normal == 0 || refused == 0 || late == 0) begin
      fail("a reset case was not reached");
    end
    $display("apb: %0d checks, presetn: %0d landed %0d dropped, core reset: %0d before %0d refused %0d after, %0d errors",
             checks, landed, dropped, normal, refused, late, errors);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

  initial begin
    #200000;
    $display("apb: timeout");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
