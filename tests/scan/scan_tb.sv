`timescale 1ns / 10ps

module scan_tb;

  logic clock = 1'b0;
  always #5 clock = ~clock;

  `include "dut.svh"

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // scan_in changes on the falling edge and scan_out is read 1 ns before
  // the rising edge, so a chain of n flops shows the bit shifted in n edges earlier
  initial begin
    string stimulus_file, response_file;
    int stimulus, response, cycles;
    logic [CHAINS-1:0] value;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
      $fatal(1, "scan: give +stimulus= and +response=");
    end
    stimulus = $fopen(stimulus_file, "r");
    response = $fopen(response_file, "w");
    if (stimulus == 0 || response == 0) begin
      $fatal(1, "scan: cannot open %s or %s", stimulus_file, response_file);
    end

    cycles = 0;
    while ($fscanf(stimulus, "%h\n", value) == 1) begin
      @(negedge clock);
      scan_in = value;
      #4;
      $fwrite(response, "%h\n", scan_out);
      cycles++;
    end
    $fclose(stimulus);
    $fclose(response);
    $display("scan: %0d shift cycles at 100 MHz", cycles);
    $finish;
  end

endmodule
