module decode_result
  import fec_pkg::ERASURE_SLOTS;
(
  input  logic [ERASURE_SLOTS-1:0][7:0]  erasure,
  input  logic [2:0]                     erasure_count,
  input  logic                           parity,
  input  logic [2:0]                     length,
  input  logic [2:0]                     degree,
  input  logic [ERASURE_SLOTS-1:0]       forney_value,
  input  logic [ERASURE_SLOTS-1:0]       forney_fail,
  input  logic [3:0][7:0]                roots,
  input  logic [2:0]                     root_count,

  output logic [4:0]                     veto,
  output logic [3:0]                     action_valid,
  output logic [3:0][7:0]                action_round,
  output logic [3:0]                     action_flip
);

  localparam int VETO_DEGREE = 0;
  localparam int VETO_ROOTS = 1;
  localparam int VETO_FORNEY = 2;
  localparam int VETO_CAPACITY = 3;
  localparam int VETO_PARITY = 4;

  logic [ERASURE_SLOTS-1:0] erasure_live;
  logic [3:0]               error_root;
  logic [2:0]               error_count;
  logic [1:0][7:0]          error_round;
  logic [2:0]               flip_count;
  logic [2:0]               action_count;

  always_comb begin
    for (int slot = 0; slot < ERASURE_SLOTS; slot++) begin
      erasure_live[slot] = erasure_count > 3'(slot);
    end
  end

  // roots that are not erasures are errors
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      error_root[s] = 3'(s) < root_count;
      for (int slot = 0; slot < ERASURE_SLOTS; slot++) begin
        if (erasure_live[slot] && roots[s] == erasure[slot]) begin
          error_root[s] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    error_count = '0;
    error_round = '0;
    for (int s = 0; s < 4; s++) begin
      if (error_root[s]) begin
        if (error_count == 3'd0) begin
          error_round[0] = roots[s];
        end else if (error_count == 3'd1) begin
          error_round[1] = roots[s];
        end
        error_count = error_count + 3'd1;
      end
    end
  end

  always_comb begin
    flip_count = error_count;
    for (int slot = 0; slot < ERASURE_SLOTS; slot++) begin
      flip_count = flip_count + 3'(erasure_live[slot] & forney_value[slot]);
    end
  end

  assign veto[VETO_DEGREE] = degree != length;
  assign veto[VETO_ROOTS] = root_count != degree;
  assign veto[VETO_FORNEY] = |(erasure_live & forney_fail);
  assign veto[VETO_CAPACITY] = 4'(error_count) * 4'd2 + 4'(erasure_count) > 4'd4;
  assign veto[VETO_PARITY] = flip_count[0] != parity;

  // erasures in slot order, then errors in increasing position
  assign action_count = erasure_count + error_count;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      action_valid[j] = 3'(j) < action_count;
      if (3'(j) < erasure_count) begin
        action_round[j] = erasure[j];
        action_flip[j] = forney_value[j];
      end else begin
        action_round[j] = (3'(j) == erasure_count) ? error_round[0] : error_round[1];
        action_flip[j] = 1'b1;
      end
    end
  end

endmodule
