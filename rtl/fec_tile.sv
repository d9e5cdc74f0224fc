module fec_tile
  import fec_pkg::COMPONENTS_PER_TILE;
  import fec_pkg::CHIEN_P;
  import fec_pkg::DECODE_FIXED_DEPTH;
  import fec_pkg::ERASURE_SLOTS;
  import fec_pkg::FLIP_LIST_SIZE;
  import fec_pkg::WINDOW;
#(
  parameter  int CHIEN_LANES = CHIEN_P,
  localparam int CHIEN_STEPS = (255 + CHIEN_LANES - 1) / CHIEN_LANES,
  localparam int INTERVAL = (CHIEN_STEPS > 4) ? CHIEN_STEPS : 4,
  localparam int COMMIT_DEPTH = DECODE_FIXED_DEPTH + CHIEN_STEPS,
  localparam int JOBS = (COMMIT_DEPTH + INTERVAL) / INTERVAL,
  localparam int JOB_BITS = (JOBS > 2) ? $clog2(JOBS) : 1
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [3:0]  tile_index,
  input  logic [2:0]  pass_limit,
  input  logic        word_valid,
  input  logic        word_first,
  input  logic        word_last,
  input  logic [7:0]  word_round,
  input  logic [15:0] word_data,
  input  logic [15:0] word_flag,
  output logic        exchange_out_valid,
  output logic [3:0]  exchange_out_tile,
  output logic [3:0]  exchange_out_index,
  output logic [7:0]  exchange_out_round,
  output logic        exchange_out_flip,
  input  logic        exchange_grant,
  input  logic        exchange_in_valid,
  input  logic [3:0]  exchange_in_index,
  input  logic [7:0]  exchange_in_round,
  input  logic        exchange_in_flip,
  input  logic        flip_request_valid,
  input  logic [7:0]  flip_request_round,
  output logic [15:0] flip_bits,
  output logic        failed_valid,
  output logic [4:0]  failed_count,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // test_mode serves the top's reset bypass, the flow connects scan_in
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out
);

  localparam int WINDOW_BITS = $clog2(WINDOW + 2);

  // boundary registers
  logic        reset_q;
  logic [3:0]  tile_index_q;
  logic [2:0]  pass_limit_q;
  logic        word_valid_q;
  logic        word_first_q;
  logic        word_last_q;
  logic [7:0]  word_round_q;
  logic [15:0] word_data_q;
  logic [15:0] word_flag_q;
  logic        message_valid;
  logic [3:0]  message_index;
  logic [7:0]  message_round;
  logic        message_flip;
  logic        request_valid_q;
  logic [7:0]  request_round_q;

  // frame window
  logic                   load;
  logic                   window_active;
  logic [WINDOW_BITS-1:0] window_cycle;
  logic                   window_run;
  logic                   window_issue;
  logic                   window_last;
  logic                   window_end;

  // receive bank
  logic [COMPONENTS_PER_TILE-1:0][7:0]                    receive_s1;
  logic [COMPONENTS_PER_TILE-1:0][7:0]                    receive_s3;
  logic [COMPONENTS_PER_TILE-1:0]                         receive_parity;
  logic [COMPONENTS_PER_TILE-1:0][ERASURE_SLOTS-1:0][7:0] receive_slot_round;
  logic [COMPONENTS_PER_TILE-1:0][2:0]                    receive_slot_count;

  // decode bank and sequencer
  logic [7:0]                     read_s1;
  logic [7:0]                     read_s3;
  logic                           read_parity;
  logic [ERASURE_SLOTS-1:0][7:0]  read_slot_round;
  logic [ERASURE_SLOTS-1:0]       read_slot_valid;
  logic [COMPONENTS_PER_TILE-1:0] dirty;
  logic [COMPONENTS_PER_TILE-1:0] suspended;
  logic                           issue;
  logic [3:0]                     pointer;

  // decode pipeline
  logic [JOB_BITS-1:0]            issue_job;
  logic                           lookup_valid;
  logic [JOB_BITS-1:0]            lookup_job;
  logic [3:0]                     lookup_index;
  logic                           result_valid;
  logic [3:0]                     result_index;
  logic [4:0]                     result_veto;
  logic [3:0]                     result_action_valid;
  logic [3:0][7:0]                result_action_round;
  logic [3:0]                     result_action_flip;

  // commit
  logic                           commit_valid;
  logic [3:0]                     commit_index;
  logic                           update_valid;
  logic [3:0]                     update_index;
  logic                           update_apply;
  logic [7:0]                     update_s1;
  logic [7:0]                     update_s3;
  logic                           update_parity;
  logic                           update_stale;
  logic                           update_retry;
  logic [FLIP_LIST_SIZE-1:0]      update_stand;
  logic                           push_commit;
  logic [2:0]                     push_kept;
  logic [3:0][7:0]                push_round;
  logic [3:0]                     push_flip;
  logic                           write_valid;
  logic [3:0]                     write_index;
  logic [FLIP_LIST_SIZE-1:0][7:0] write_entry;
  logic [3:0]                     toggle_valid;
  logic [3:0][7:0]                toggle_round;
  logic                           toggle_message;
  logic [FLIP_LIST_SIZE-1:0]      added_stand;
  logic [FLIP_LIST_SIZE-1:0]      stand_read;
  logic [FLIP_LIST_SIZE-1:0][7:0] list_read;
  logic [4:0]                     queue_count;

  logic [4:0]                                         dirty_count;
  logic [COMPONENTS_PER_TILE-1:0][FLIP_LIST_SIZE-1:0] message_entry;
  logic [7:0]                                         message_component;
  logic                                               message_higher;

  always_ff @(posedge clk) begin
    reset_q <= reset;
    tile_index_q <= tile_index;
    pass_limit_q <= pass_limit;
    word_first_q <= word_first;
    word_last_q <= word_last;
    word_round_q <= word_round;
    word_data_q <= word_data;
    word_flag_q <= word_flag;
    message_index <= exchange_in_index;
    message_round <= exchange_in_round;
    message_flip <= exchange_in_flip;
    request_round_q <= flip_request_round;
  end

  // the exchange registers are emptied at the end of the window
  always_ff @(posedge clk) begin
    if (reset_q) begin
      word_valid_q <= 1'b0;
      request_valid_q <= 1'b0;
      message_valid <= 1'b0;
    end else begin
      word_valid_q <= word_valid;
      request_valid_q <= flip_request_valid;
      message_valid <= exchange_in_valid & ~window_last;
    end
  end

  // of the two ends of a bit whose flips crossed, the higher-numbered one stands back
  assign message_component = {tile_index_q, message_index};

  always_comb begin
    message_higher = 1'b0;
    for (int position = 0; position < 8; position++) begin
      if (message_round[position]) begin
        message_higher = message_component[position];
      end
    end
  end

  // window cycle 0 follows the load, two cycles after the last word is in the input register
  always_ff @(posedge clk) begin
    if (reset_q) begin
      load <= 1'b0;
      window_active <= 1'b0;
      window_cycle <= '0;
    end else begin
      load <= word_valid_q & word_last_q;
      if (load) begin
        window_active <= 1'b1;
        window_cycle <= '0;
      end else if (window_active) begin
        window_active <= 32'(window_cycle) != WINDOW + 1;
        window_cycle <= window_cycle + 1'b1;
      end
    end
  end

  assign window_run = window_active & (32'(window_cycle) < WINDOW);
  assign window_issue = 32'(window_cycle) + COMMIT_DEPTH <= WINDOW - 1;
  assign window_last = window_active & (32'(window_cycle) == WINDOW - 1);
  assign window_end = window_active & (32'(window_cycle) == WINDOW);

  // dirty components at the start of window cycle WINDOW
  always_comb begin
    dirty_count = '0;
    for (int x = 0; x < COMPONENTS_PER_TILE; x++) begin
      dirty_count = dirty_count + 5'(dirty[x]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      failed_valid <= 1'b0;
      failed_count <= '0;
    end else begin
      failed_valid <= window_end;
      if (window_end) begin
        failed_count <= dirty_count;
      end
    end
  end

  tile_receive_bank tile_receive_bank (
    .clk       (clk),
    .reset     (reset_q),
    .scan_en   (scan_en),
    .word_valid(word_valid_q),
    .word_first(word_first_q),
    .word_round(word_round_q),
    .word_data (word_data_q),
    .word_flag (word_flag_q),
    .s1        (receive_s1),
    .s3        (receive_s3),
    .parity    (receive_parity),
    .slot_round(receive_slot_round),
    .slot_count(receive_slot_count)
  );

  tile_decode_bank tile_decode_bank (
    .clk            (clk),
    .reset          (reset_q),
    .scan_en        (scan_en),
    .load           (load),
    .load_s1        (receive_s1),
    .load_s3        (receive_s3),
    .load_parity    (receive_parity),
    .load_slot_round(receive_slot_round),
    .load_slot_count(receive_slot_count),
    .message_valid  (message_valid),
    .message_index  (message_index),
    .message_round  (message_round),
    .message_flip   (message_flip),
    .message_higher (message_higher),
    .message_entry  (message_entry),
    .update_valid   (update_valid),
    .update_index   (update_index),
    .update_apply   (update_apply),
    .update_s1      (update_s1),
    .update_s3      (update_s3),
    .update_parity  (update_parity),
    .update_stale   (update_stale),
    .update_retry   (update_retry),
    .update_stand   (update_stand),
    .toggle_message (toggle_message),
    .added_stand    (added_stand),
    .read_index     (pointer),
    .read_s1        (read_s1),
    .read_s3        (read_s3),
    .read_parity    (read_parity),
    .read_slot_round(read_slot_round),
    .read_slot_valid(read_slot_valid),
    .stand_index    (result_index),
    .stand_read     (stand_read),
    .dirty          (dirty),
    .suspended      (suspended)
  );

  tile_sequencer #(
    .INTERVAL(INTERVAL)
  ) tile_sequencer (
    .clk         (clk),
    .reset       (reset_q),
    .load        (load),
    .tile_index  (tile_index_q),
    .pass_limit  (pass_limit_q),
    .window_run  (window_run),
    .window_issue(window_issue),
    .dirty       (dirty),
    .suspended   (suspended),
    .queue_count (queue_count),
    .commit_valid(commit_valid),
    .commit_index(commit_index),
    .issue       (issue),
    .pointer     (pointer)
  );

  decode_pipeline #(
    .CHIEN_LANES(CHIEN_LANES)
  ) decode_pipeline (
    .clk                (clk),
    .reset              (reset_q),
    .issue              (issue),
    .issue_index        (pointer),
    .read_s1            (read_s1),
    .read_s3            (read_s3),
    .read_parity        (read_parity),
    .read_slot_round    (read_slot_round),
    .read_slot_valid    (read_slot_valid),
    .issue_job          (issue_job),
    .lookup_valid       (lookup_valid),
    .lookup_job         (lookup_job),
    .lookup_index       (lookup_index),
    .result_valid       (result_valid),
    .result_index       (result_index),
    .result_veto        (result_veto),
    .result_action_valid(result_action_valid),
    .result_action_round(result_action_round),
    .result_action_flip (result_action_flip)
  );

  commit_control #(
    .JOBS    (JOBS),
    .JOB_BITS(JOB_BITS)
  ) commit_control (
    .clk                (clk),
    .reset              (reset_q),
    .issue              (issue),
    .issue_index        (pointer),
    .issue_job          (issue_job),
    .message_valid      (message_valid),
    .message_index      (message_index),
    .message_round      (message_round),
    .message_flip       (message_flip),
    .message_higher     (message_higher),
    .lookup_valid       (lookup_valid),
    .lookup_job         (lookup_job),
    .list_read          (list_read),
    .stand_read         (stand_read),
    .result_valid       (result_valid),
    .result_index       (result_index),
    .result_ok          (result_veto == '0),
    .result_action_valid(result_action_valid),
    .result_action_round(result_action_round),
    .result_action_flip (result_action_flip),
    .commit_valid       (commit_valid),
    .commit_index       (commit_index),
    .update_valid       (update_valid),
    .update_index       (update_index),
    .update_apply       (update_apply),
    .update_s1          (update_s1),
    .update_s3          (update_s3),
    .update_parity      (update_parity),
    .update_stale       (update_stale),
    .update_retry       (update_retry),
    .update_stand       (update_stand),
    .push_commit        (push_commit),
    .push_kept          (push_kept),
    .push_round         (push_round),
    .push_flip          (push_flip),
    .write_valid        (write_valid),
    .write_index        (write_index),
    .write_entry        (write_entry),
    .toggle_valid       (toggle_valid),
    .toggle_round       (toggle_round),
    .toggle_message     (toggle_message),
    .added_stand        (added_stand)
  );

  flip_lists flip_lists (
    .clk           (clk),
    .reset         (reset_q),
    .scan_en       (scan_en),
    .load          (load),
    .window_last   (window_last),
    .window_end    (window_end),
    .read_index    (lookup_index),
    .read_entry    (list_read),
    .write_valid   (write_valid),
    .write_index   (write_index),
    .write_entry   (write_entry),
    .toggle_valid  (toggle_valid),
    .toggle_round  (toggle_round),
    .message_round (message_round),
    .message_entry (message_entry),
    .request_valid (request_valid_q),
    .request_round (request_round_q),
    .flip_bits     (flip_bits)
  );

  exchange_queue exchange_queue (
    .clk         (clk),
    .reset       (reset_q),
    .clear       (window_last),
    .tile_index  (tile_index_q),
    .source_index(commit_index),
    .push_valid  (commit_valid),
    .push_commit (push_commit),
    .push_kept   (push_kept),
    .push_round  (push_round),
    .push_flip   (push_flip),
    // the grant register sits in the exchange centre, so the grant is used as it arrives
    .grant       (exchange_grant),
    .count       (queue_count),
    .out_valid   (exchange_out_valid),
    .out_tile    (exchange_out_tile),
    .out_index   (exchange_out_index),
    .out_round   (exchange_out_round),
    .out_flip    (exchange_out_flip)
  );

  // the flow stitches the scan chains
  assign scan_out = '0;

endmodule
