module commit_control
  import fec_pkg::FLIP_LIST_SIZE;
  import gf_pkg::gf_cube;
#(
  parameter int JOBS = 3,
  parameter int JOB_BITS = 2
) (
  input  logic                                clk,
  input  logic                                reset,

  input  logic                                issue,
  input  logic [3:0]                          issue_index,
  input  logic [JOB_BITS-1:0]                 issue_job,

  // exchange input register
  input  logic                                message_valid,
  input  logic [3:0]                          message_index,
  input  logic [7:0]                          message_round,
  input  logic                                message_flip,
  input  logic                                message_higher,

  // result stage: the job's tracker and its flip list are copied
  input  logic                                lookup_valid,
  input  logic [JOB_BITS-1:0]                 lookup_job,
  input  logic [FLIP_LIST_SIZE-1:0][7:0]      list_read,

  // stand-back bits of the component in the room stage
  input  logic [FLIP_LIST_SIZE-1:0]           stand_read,

  input  logic                                result_valid,
  input  logic [3:0]                          result_index,
  input  logic                                result_ok,
  input  logic [3:0]                          result_action_valid,
  input  logic [3:0][7:0]                     result_action_round,
  input  logic [3:0]                          result_action_flip,

  // result in its commit cycle
  output logic                                commit_valid,
  output logic [3:0]                          commit_index,

  // its effect on the decode bank, registered
  output logic                                update_valid,
  output logic [3:0]                          update_index,
  output logic                                update_apply,
  output logic [7:0]                          update_s1,
  output logic [7:0]                          update_s3,
  output logic                                update_parity,
  output logic                                update_stale,
  output logic                                update_retry,
  output logic [FLIP_LIST_SIZE-1:0]           update_stand,

  output logic                                push_commit,
  output logic [2:0]                          push_kept,
  output logic [3:0][7:0]                     push_round,
  output logic [3:0]                          push_flip,

  // flip list write, one cycle after the commit
  output logic                                write_valid,
  output logic [3:0]                          write_index,
  output logic [FLIP_LIST_SIZE-1:0][7:0]      write_entry,
  output logic [3:0]                          toggle_valid,
  output logic [3:0][7:0]                     toggle_round,

  // the message's round in the pending write
  output logic                                toggle_message,
  output logic [FLIP_LIST_SIZE-1:0]           added_stand
);

  typedef struct packed {
    logic [3:0][7:0] round;
    logic            overflow;
    logic            touched;
  } tracker_t;

  // a flip message toggles its round, a fifth round overflows
  function automatic tracker_t track(input tracker_t current, input logic touch, input logic flip,
                                     input logic [7:0] round);
    tracker_t next;
    logic [3:0][7:0] rounds;
    logic present;
    logic placed;
    next = current;
    next.touched = current.touched | touch;
    rounds = current.round;
    present = 1'b0;
    placed = 1'b0;
    if (touch && flip) begin
      for (int e = 0; e < 4; e++) begin
        if (rounds[e] == round) begin
          rounds[e] = 8'd0;
          present = 1'b1;
        end
      end
      for (int e = 0; e < 4; e++) begin
        if (!present && !placed && rounds[e] == 8'd0) begin
          rounds[e] = round;
          placed = 1'b1;
        end
      end
      if (!present && !placed) begin
        next.overflow = 1'b1;
      end
    end
    next.round = rounds;
    return next;
  endfunction

  function automatic logic [2:0] ones(input logic [5:0] value);
    logic [2:0] count;
    count = '0;
    for (int i = 0; i < 6; i++) begin
      count = count + 3'(value[i]);
    end
    return count;
  endfunction

  logic [JOBS-1:0][3:0]                   tracker_index;
  tracker_t [JOBS-1:0]                    tracker;
  tracker_t [JOBS-1:0]                    tracker_next;
  tracker_t                               tracker_new;
  logic                                   issue_touch;

  // copies taken in the result stage
  tracker_t                               snapshot;
  logic [FLIP_LIST_SIZE-1:0][7:0]         list;

  // room stage
  logic [3:0]                             room_flip;
  logic [3:0][FLIP_LIST_SIZE-1:0]         room_match;
  logic [3:0]                             room_listed;
  logic [FLIP_LIST_SIZE-1:0]              room_free;
  logic [2:0]                             room_size;
  logic [15:0]                            room_table;
  logic                                   room_touch;
  tracker_t                               room_tracker;
  logic [3:0]                             room_tracked;
  logic [3:0]                             room_other;
  logic                                   room_full;
  logic [3:0][7:0]                        room_round;
  logic [FLIP_LIST_SIZE-1:0]              list_match;
  logic [FLIP_LIST_SIZE-1:0]              room_stand;
  logic [3:0]                             room_held;

  // commit stage registers
  logic [3:0]                             index_q;
  logic                                   ok_q;
  logic [3:0]                             action_q;
  logic [3:0][7:0]                        round_q;
  logic [3:0]                             flip_q;
  logic [3:0][7:0]                        cube_q;
  logic [3:0][FLIP_LIST_SIZE-1:0]         match_q;
  logic [3:0]                             listed_q;
  logic [FLIP_LIST_SIZE-1:0]              free_q;
  logic [15:0]                            table_q;
  logic [3:0][7:0]                        tracker_q;
  logic [3:0]                             tracked_q;
  logic [3:0]                             unheld_q;
  logic [3:0]                             other_q;
  logic                                   full_q;
  logic                                   overflow_q;
  logic                                   touched_q;

  // commit stage
  logic                                   touch;
  logic                                   hit;
  logic [3:0]                             round_match;
  logic [3:0]                             tracker_match;
  logic                                   in_tracker;
  logic                                   in_flips;
  logic [3:0]                             toggle;
  logic [3:0]                             keep_base;
  logic                                   room_now;
  logic [3:0]                             keep_flip;
  logic [3:0]                             keep;
  logic                                   overflow_now;
  logic                                   untracked_now;
  logic                                   commit;
  logic [3:0][1:0]                        offset;
  logic [7:0]                             flip_s1;
  logic [7:0]                             flip_s3;
  logic [2:0]                             kept;
  logic                                   moved;
  logic [FLIP_LIST_SIZE-1:0]              held_entry;

  // deferred flip list write
  logic [3:0]                             write_keep;
  logic [FLIP_LIST_SIZE-1:0]              removed;
  logic [3:0]                             added;
  logic [FLIP_LIST_SIZE-1:0]              open;
  logic [FLIP_LIST_SIZE-1:0][2:0]         open_rank;
  logic [3:0][2:0]                        add_rank;
  logic [3:0][FLIP_LIST_SIZE-1:0]         place;
  logic [FLIP_LIST_SIZE-1:0]              message_place;
  logic [2:0]                             open_count;
  logic [2:0]                             add_count;

  // trackers, one for each job slot
  assign issue_touch = message_valid & (message_index == issue_index);
  assign tracker_new = track('0, issue_touch, message_flip, message_round);

  always_comb begin
    for (int job = 0; job < JOBS; job++) begin
      tracker_next[job] = track(tracker[job], message_valid & (message_index == tracker_index[job]),
                                message_flip, message_round);
    end
  end

  always_ff @(posedge clk) begin
    for (int job = 0; job < JOBS; job++) begin
      if (issue && 32'(issue_job) == job) begin
        tracker_index[job] <= issue_index;
        tracker[job] <= tracker_new;
      end else begin
        tracker[job] <= tracker_next[job];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      snapshot <= tracker_next[lookup_job];
      list <= list_read;
    end
  end

  // room stage: flip list matches, room for every set of kept flips, tracker through this cycle
  assign room_flip = result_action_valid & result_action_flip;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [FLIP_LIST_SIZE-1:0] row;
      for (int e = 0; e < FLIP_LIST_SIZE; e++) begin
        row[e] = room_flip[j] & (list[e] == result_action_round[j]);
      end
      room_match[j] = row;
      room_listed[j] = |row;
    end
    for (int e = 0; e < FLIP_LIST_SIZE; e++) begin
      room_free[e] = list[e] == 8'd0;
    end
    room_size = 3'(FLIP_LIST_SIZE) - ones(room_free);
  end

  always_comb begin
    for (int mask = 0; mask < 16; mask++) begin
      logic [3:0] subset;
      logic [2:0] grow;
      logic [2:0] shrink;
      subset = 4'(mask);
      grow = '0;
      shrink = '0;
      for (int j = 0; j < 4; j++) begin
        if (subset[j] && room_flip[j]) begin
          if (room_listed[j]) begin
            shrink = shrink + 3'd1;
          end else begin
            grow = grow + 3'd1;
          end
        end
      end
      room_table[mask] = 4'(room_size) + 4'(grow) <= 4'(FLIP_LIST_SIZE) + 4'(shrink);
    end
  end

  assign room_touch = message_valid & (message_index == result_index);
  assign room_tracker = track(snapshot, room_touch, message_flip, message_round);
  assign room_round = room_tracker.round;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      room_tracked[j] = 1'b0;
      for (int e = 0; e < 4; e++) begin
        if (room_flip[j] && room_round[e] == result_action_round[j]) begin
          room_tracked[j] = 1'b1;
        end
      end
    end
    room_full = 1'b1;
    for (int e = 0; e < 4; e++) begin
      room_full = room_full & (room_round[e] != 8'd0);
      room_other[e] = room_round[e] != 8'd0;
      for (int j = 0; j < 4; j++) begin
        if (room_flip[j] && room_round[e] == result_action_round[j]) begin
          room_other[e] = 1'b0;
        end
      end
    end
  end

  // Held rounds are found one cycle ahead, from the stand-back bits with this cycle's message
  // applied. Only a message can change those bits before the commit, because the component
  // is in the pipeline.
  always_comb begin
    for (int e = 0; e < FLIP_LIST_SIZE; e++) begin
      list_match[e] = list[e] == message_round;
    end
  end

  assign room_stand = stand_read ^ ({FLIP_LIST_SIZE{room_touch & message_flip & message_higher}} & list_match);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      room_held[j] = |(room_match[j] & room_stand);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      index_q <= result_index;
      ok_q <= result_ok;
      action_q <= result_action_valid;
      round_q <= result_action_round;
      flip_q <= room_flip;
      for (int j = 0; j < 4; j++) begin
        cube_q[j] <= gf_cube(result_action_round[j]);
      end
      match_q <= room_match;
      listed_q <= room_listed;
      free_q <= room_free;
      table_q <= room_table;
      tracker_q <= room_round;
      tracked_q <= room_tracked;
      // flips that are not held, registered so that the commit logic keeps its depth
      unheld_q <= room_flip & ~room_held;
      other_q <= room_other;
      full_q <= room_full;
      overflow_q <= room_tracker.overflow;
      touched_q <= room_tracker.touched;
    end
  end

  // commit cycle: the message in the input register still counts
  assign touch = message_valid & (message_index == index_q);
  assign hit = touch & message_flip;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      round_match[j] = message_round == round_q[j];
    end
    for (int e = 0; e < 4; e++) begin
      tracker_match[e] = message_round == tracker_q[e];
    end
  end

  // A flip message for one of the result's flips toggles only that flip, so the room check
  // picks one of five lookups made from the registers. A held flip stays dropped even when
  // the message takes its round out of the tracker.
  assign in_tracker = |tracker_match;
  assign in_flips = |(round_match & flip_q);
  assign toggle = {4{hit}} & round_match & unheld_q;
  assign keep_base = unheld_q & ~tracked_q;
  assign keep_flip = keep_base ^ toggle;
  assign keep = action_q & (~flip_q | keep_flip);

  always_comb begin
    room_now = table_q[keep_base];
    for (int j = 0; j < 4; j++) begin
      if (toggle[j]) begin
        room_now = table_q[keep_base ^ 4'(1 << j)];
      end
    end
  end

  assign overflow_now = overflow_q | (hit & ~in_tracker & full_q);
  assign untracked_now = (|(other_q & ~({4{hit}} & tracker_match))) | (hit & ~in_tracker & ~in_flips & ~full_q);
  assign commit = commit_valid & ok_q & ~overflow_now & ~untracked_now & room_now;

  assign commit_index = index_q;
  assign push_commit = commit;

  always_comb begin
    flip_s1 = '0;
    flip_s3 = '0;
    for (int j = 0; j < 4; j++) begin
      flip_s1 = flip_s1 ^ ({8{keep_flip[j]}} & round_q[j]);
      flip_s3 = flip_s3 ^ ({8{keep_flip[j]}} & cube_q[j]);
    end
  end

  // The decode bank takes the commit one cycle late and shows the updated component
  // in the meantime, so the decision does not drive all sixteen components.
  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= commit_valid;
    end
  end

  // A message in the commit cycle acts after the commit, so its stand-back and retry bits
  // travel with the update. The stand-back stays on its entry unless the commit toggles the round.
  // The decode bank keeps its bits under this mask, so the entries of held rounds are kept
  // and a message that ends their stand-back in this cycle still clears them.
  assign moved = |(keep_flip & round_match);

  always_comb begin
    held_entry = '0;
    for (int j = 0; j < 4; j++) begin
      held_entry = held_entry | ({FLIP_LIST_SIZE{~unheld_q[j]}} & match_q[j]);
    end
  end

  always_ff @(posedge clk) begin
    update_index <= index_q;
    update_apply <= commit;
    update_s1 <= flip_s1;
    update_s3 <= flip_s3;
    update_parity <= ^keep_flip;
    update_stale <= ~touch & ~commit & ~touched_q;
    update_retry <= hit & ~message_higher & (|list_match);
    update_stand <= ({FLIP_LIST_SIZE{hit & message_higher & ~moved}} & list_match) | held_entry;
  end

  // kept actions packed in order for the queue
  always_comb begin
    kept = '0;
    for (int j = 0; j < 4; j++) begin
      offset[j] = kept[1:0];
      kept = kept + 3'(keep[j]);
    end
    push_round = '0;
    push_flip = '0;
    for (int slot = 0; slot < 4; slot++) begin
      for (int j = 0; j < 4; j++) begin
        if (keep[j] && offset[j] == 2'(slot)) begin
          push_round[slot] = round_q[j];
          push_flip[slot] = flip_q[j];
        end
      end
    end
    push_kept = kept;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= commit;
    end
  end

  always_ff @(posedge clk) begin
    write_keep <= keep_flip;
  end

  // toggles: listed rounds leave, new rounds take the open entries in order
  always_comb begin
    removed = '0;
    for (int j = 0; j < 4; j++) begin
      if (write_keep[j]) begin
        removed = removed | match_q[j];
      end
    end
    open = free_q | removed;
    added = write_keep & ~listed_q;
    open_count = '0;
    for (int e = 0; e < FLIP_LIST_SIZE; e++) begin
      open_rank[e] = open_count;
      open_count = open_count + 3'(open[e]);
    end
    add_count = '0;
    for (int j = 0; j < 4; j++) begin
      add_rank[j] = add_count;
      add_count = add_count + 3'(added[j]);
      for (int e = 0; e < FLIP_LIST_SIZE; e++) begin
        place[j][e] = open[e] & added[j] & (open_rank[e] == add_rank[j]);
      end
    end
    for (int e = 0; e < FLIP_LIST_SIZE; e++) begin
      write_entry[e] = removed[e] ? 8'd0 : list[e];
      message_place[e] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (place[j][e]) begin
          write_entry[e] = round_q[j];
          message_place[e] = message_place[e] | round_match[j];
        end
      end
    end
  end

  assign write_index = index_q;
  assign toggle_valid = write_keep;
  assign toggle_round = round_q;
  assign toggle_message = |(write_keep & round_match);

  // The entry of a round that the write adds is known too late for the decode bank, so a
  // stand-back on it is set one cycle later.
  always_ff @(posedge clk) begin
    added_stand <= {FLIP_LIST_SIZE{write_valid & hit & message_higher}} & message_place;
  end

endmodule
