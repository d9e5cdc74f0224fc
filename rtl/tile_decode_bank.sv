module tile_decode_bank
  import fec_pkg::*;
  import gf_pkg::*;
(
  input  logic                                                  clk,
  input  logic                                                  reset,
  input  logic                                                  scan_en,

  // load from the receive bank
  input  logic                                                  load,
  input  logic [COMPONENTS_PER_TILE-1:0][7:0]                   load_s1,
  input  logic [COMPONENTS_PER_TILE-1:0][7:0]                   load_s3,
  input  logic [COMPONENTS_PER_TILE-1:0]                        load_parity,
  input  logic [COMPONENTS_PER_TILE-1:0][ERASURE_SLOTS-1:0][7:0] load_slot_round,
  input  logic [COMPONENTS_PER_TILE-1:0][2:0]                   load_slot_count,

  // exchange input register
  input  logic                                                  message_valid,
  input  logic [3:0]                                            message_index,
  input  logic [7:0]                                            message_round,
  input  logic                                                  message_flip,
  input  logic                                                  message_higher,
  input  logic [COMPONENTS_PER_TILE-1:0][FLIP_LIST_SIZE-1:0]    message_entry,

  // result of the previous cycle's commit decision
  input  logic                                                  update_valid,
  input  logic [3:0]                                            update_index,
  input  logic                                                  update_apply,
  input  logic [7:0]                                            update_s1,
  input  logic [7:0]                                            update_s3,
  input  logic                                                  update_parity,
  input  logic                                                  update_stale,
  input  logic                                                  update_retry,
  input  logic [FLIP_LIST_SIZE-1:0]                             update_stand,

  // the message's round in the flip list write that follows the commit
  input  logic                                                  toggle_message,
  input  logic [FLIP_LIST_SIZE-1:0]                             added_stand,

  // component read by the sequencer
  input  logic [3:0]                                            read_index,
  output logic [7:0]                                            read_s1,
  output logic [7:0]                                            read_s3,
  output logic                                                  read_parity,
  output logic [ERASURE_SLOTS-1:0][7:0]                         read_slot_round,
  output logic [ERASURE_SLOTS-1:0]                              read_slot_valid,

  // component in the commit control's room stage
  input  logic [3:0]                                            stand_index,
  output logic [FLIP_LIST_SIZE-1:0]                             stand_read,

  output logic [COMPONENTS_PER_TILE-1:0]                        dirty,
  output logic [COMPONENTS_PER_TILE-1:0]                        suspended
);

  logic [COMPONENTS_PER_TILE-1:0][7:0]                   s1;
  logic [COMPONENTS_PER_TILE-1:0][7:0]                   s3;
  logic [COMPONENTS_PER_TILE-1:0]                        parity;
  logic [COMPONENTS_PER_TILE-1:0][ERASURE_SLOTS-1:0][7:0] slot_round;
  logic [COMPONENTS_PER_TILE-1:0][ERASURE_SLOTS-1:0]      slot_valid;
  logic [COMPONENTS_PER_TILE-1:0][FLIP_LIST_SIZE-1:0]    stand;
  logic [7:0]                                            message_cube;
  logic                                                  added;

  assign message_cube = gf_cube(message_round);
  assign added = |added_stand;

  // The registers take a commit one cycle after its decision. In that cycle every reader
  // sees the committed values through the same path as the next state.
  for (genvar x = 0; x < COMPONENTS_PER_TILE; x++) begin : component
    logic                                message_hit;
    logic                                update_match;
    logic                                update_hit;
    logic                                update_flip;
    logic                                gated_clk;
    logic [7:0]                          s1_q;
    logic [7:0]                          s3_q;
    logic                                parity_q;
    logic [ERASURE_SLOTS-1:0][7:0]       slot_round_q;
    logic [ERASURE_SLOTS-1:0]            slot_valid_q;
    logic                                stale_q;
    logic [FLIP_LIST_SIZE-1:0]           stand_q;
    logic                                retry_q;
    logic [7:0]                          s1_now;
    logic [7:0]                          s3_now;
    logic                                parity_now;
    logic [ERASURE_SLOTS-1:0]            slot_valid_now;
    logic                                stale_now;
    logic [FLIP_LIST_SIZE-1:0]           stand_now;
    logic                                retry_now;
    logic                                toggled;
    logic                                standing;
    logic                                standing_commit;
    logic [FLIP_LIST_SIZE-1:0]           entry;
    logic                                crossed;

    assign message_hit = message_valid & (message_index == 4'(x));
    assign update_match = update_index == 4'(x);
    assign update_hit = update_valid & update_match;
    assign update_flip = update_hit & update_apply;

    clock_gate gate (
      .clk        (clk),
      .enable     (reset | load | message_hit | update_hit | (update_match & added)),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    assign s1_now = s1_q ^ ({8{update_flip}} & update_s1);
    assign s3_now = s3_q ^ ({8{update_flip}} & update_s3);
    assign parity_now = parity_q ^ (update_flip & update_parity);
    assign slot_valid_now = slot_valid_q & ~{ERASURE_SLOTS{update_flip}};
    assign stale_now = update_hit ? update_stale : stale_q;
    assign stand_now = (stand_q & (update_stand | ~{FLIP_LIST_SIZE{update_flip}})) |
                       ({FLIP_LIST_SIZE{update_match}} & added_stand);
    assign retry_now = update_flip ? update_retry : retry_q;

    // the flip list takes the same commit only at the end of this cycle
    assign toggled = update_flip & toggle_message;
    assign entry = message_entry[x] & ~{FLIP_LIST_SIZE{toggled}};

    // a flip of a listed round, so the two ends crossed
    assign crossed = message_hit & message_flip & ((|message_entry[x]) ^ toggled);

    always_ff @(posedge gated_clk) begin
      if (load) begin
        s1_q <= load_s1[x];
        s3_q <= load_s3[x];
        parity_q <= load_parity[x];
        slot_round_q <= load_slot_round[x];
      end else begin
        s1_q <= s1_now ^ ({8{message_hit & message_flip}} & message_round);
        s3_q <= s3_now ^ ({8{message_hit & message_flip}} & message_cube);
        parity_q <= parity_now ^ (message_hit & message_flip);
      end
    end

    always_ff @(posedge gated_clk) begin
      if (reset) begin
        slot_valid_q <= '0;
        stale_q <= 1'b0;
        stand_q <= '0;
        retry_q <= 1'b0;
      end else if (load) begin
        for (int slot = 0; slot < ERASURE_SLOTS; slot++) begin
          slot_valid_q[slot] <= load_slot_count[x] > 3'(slot);
        end
        stale_q <= 1'b0;
        stand_q <= '0;
        retry_q <= 1'b0;
      end else begin
        for (int slot = 0; slot < ERASURE_SLOTS; slot++) begin
          slot_valid_q[slot] <= slot_valid_now[slot] & ~(message_hit && slot_round_q[slot] == message_round);
        end
        stale_q <= stale_now & ~message_hit;
        stand_q <= stand_now ^ ({FLIP_LIST_SIZE{message_hit & message_flip & message_higher}} & entry);
        retry_q <= retry_now | (crossed & ~message_higher);
      end
    end

    assign s1[x] = s1_now;
    assign s3[x] = s3_now;
    assign parity[x] = parity_now;
    assign slot_round[x] = slot_round_q;
    assign slot_valid[x] = slot_valid_now;
    assign stand[x] = stand_q;
    // the update is selected last, since it arrives late
    assign standing = (|(stand_q | ({FLIP_LIST_SIZE{update_match}} & added_stand))) & ~retry_q;
    assign standing_commit = (|(stand_q & update_stand)) & ~update_retry;
    assign suspended[x] = update_hit ? update_stale | (update_apply ? standing_commit : standing) : stale_q | standing;
    assign dirty[x] = (|s1_now) | (|s3_now) | parity_now;
  end

  assign read_s1 = s1[read_index];
  assign read_s3 = s3[read_index];
  assign read_parity = parity[read_index];
  assign read_slot_round = slot_round[read_index];
  assign read_slot_valid = slot_valid[read_index];
  assign stand_read = stand[stand_index];

endmodule
