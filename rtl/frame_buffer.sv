module frame_buffer (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [255:0] write_data,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [255:0] read_data
);

  logic [7:0] address;
  logic       enable;

  // the schedule never reads and writes one buffer in the same cycle
  assign address = write_enable ? write_address : read_address;
  assign enable = write_enable | read_enable;

  fakeram7_256x256 ram (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(enable)
  );

endmodule
