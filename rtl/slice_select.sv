module slice_select (
  input  logic              same,
  input  logic [3:0]        shift,
  input  logic [2:0][15:0]  inside_select,
  input  logic [7:0][1:0]   own,
  input  logic [7:0][1:0]   partner,
  output logic [15:0]       data,
  output logic [15:0]       flag
);

  logic [3:0][15:0] node_select;
  logic [15:0][1:0] entry;
  logic [15:0][1:0] component;

  // a round between tiles permutes by shift, a round inside the tile takes
  // the node selects shared by every tile
  for (genvar z = 0; z < 16; z++) begin : node
    assign node_select[0][z] = same ? inside_select[0][z] : shift[0];
    assign node_select[1][z] = same ? inside_select[1][z] : shift[1];
    assign node_select[2][z] = same ? inside_select[2][z] : shift[2];
    assign node_select[3][z] = shift[3];
  end

  // entries 0 to 7 from the partner's group, 8 to 15 from the own group;
  // for a round inside the tile both are the own group
  for (genvar j = 0; j < 8; j++) begin : lane
    assign entry[j] = partner[j];
    assign entry[j + 8] = own[j];
  end

  butterfly_network #(
    .WIDTH(2)
  ) permute (
    .data_in(entry),
    .select(node_select),
    .data_out(component)
  );

  for (genvar x = 0; x < 16; x++) begin : index
    assign data[x] = component[x][0];
    assign flag[x] = component[x][1];
  end

endmodule
