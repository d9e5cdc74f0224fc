module butterfly_network #(
  parameter int WIDTH = 16
) (
  input  logic [15:0][WIDTH-1:0] data_in,
  input  logic [3:0][15:0]       select,
  output logic [15:0][WIDTH-1:0] data_out
);

  logic [15:0][WIDTH-1:0] stage3;
  logic [15:0][WIDTH-1:0] stage2;
  logic [15:0][WIDTH-1:0] stage1;

  // node z of stage k takes entry z ^ 2^k when select[k][z] is set, widest
  // span first
  for (genvar z = 0; z < 16; z++) begin : node
    assign stage3[z] = select[3][z] ? data_in[z ^ 8] : data_in[z];
    assign stage2[z] = select[2][z] ? stage3[z ^ 4] : stage3[z];
    assign stage1[z] = select[1][z] ? stage2[z ^ 2] : stage2[z];
    assign data_out[z] = select[0][z] ? stage1[z ^ 1] : stage1[z];
  end

endmodule
