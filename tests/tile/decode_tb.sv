module decode_tb;

  import fec_pkg::DECODE_FIXED_DEPTH;
  import fec_pkg::ERASURE_SLOTS;

  parameter int CHIEN_LANES = fec_pkg::CHIEN_P;

  localparam int CHIEN_STEPS = (255 + CHIEN_LANES - 1) / CHIEN_LANES;
  localparam int INTERVAL = (CHIEN_STEPS > 4) ? CHIEN_STEPS : 4;
  localparam int COMMIT_DEPTH = DECODE_FIXED_DEPTH + CHIEN_STEPS;
  localparam int JOBS = (COMMIT_DEPTH + INTERVAL) / INTERVAL;
  localparam int JOB_BITS = (JOBS > 2) ? $clog2(JOBS) : 1;
  localparam int RESULT_DEPTH = COMMIT_DEPTH - 1;

  logic                           clk = 1'b0;
  logic                           reset = 1'b1;
  logic                           issue = 1'b0;
  logic [3:0]                     issue_index = '0;
  logic [7:0]                     read_s1 = '0;
  logic [7:0]                     read_s3 = '0;
  logic                           read_parity = 1'b0;
  logic [ERASURE_SLOTS-1:0][7:0]  read_slot_round = '0;
  logic [ERASURE_SLOTS-1:0]       read_slot_valid = '0;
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

  int   vectors;
  int   results;
  int   cycle = 0;
  int   issued = 0;
  int   received = 0;
  int   issue_cycle [$];
  int   timing_errors = 0;

  decode_pipeline #(
    .CHIEN_LANES(CHIEN_LANES)
  ) dut (
    .clk                (clk),
    .reset              (reset),
    .issue              (issue),
    .issue_index        (issue_index),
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

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (issue) begin
      issue_cycle.push_back(cycle);
    end
    if (dut.locator_done) begin
      $fwrite(results, "locator %0d %02h %02h %02h %02h %02h %0d\n", received,
              dut.locator_next[0], dut.locator_next[1], dut.locator_next[2], dut.locator_next[3],
              dut.locator_next[4], dut.length_next);
    end
    if (result_valid) begin
      if (cycle - issue_cycle.pop_front() != RESULT_DEPTH) begin
        timing_errors++;
      end
      $fwrite(results, "result %0d %02h %01h %02h %02h %02h %02h %01h\n", received, result_veto,
              result_action_valid, result_action_round[0], result_action_round[1],
              result_action_round[2], result_action_round[3], result_action_flip);
      received <= received + 1;
    end
  end

  initial begin
    string vector_path;
    string result_path;
    int fields;
    int gap;
    logic [7:0] s1;
    logic [7:0] s3;
    logic [7:0] parity;
    logic [7:0] round [4];
    logic [7:0] valid;

    if (!$value$plusargs("vectors=%s", vector_path) || !$value$plusargs("results=%s", result_path)) begin
      $fatal(1, "usage: +vectors=FILE +results=FILE");
    end
    vectors = $fopen(vector_path, "r");
    results = $fopen(result_path, "w");
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);

    while (!$feof(vectors)) begin
      fields = $fscanf(vectors, "%h %h %h %h %h %h %h %h %d\n", s1, s3, parity,
                       round[0], round[1], round[2], round[3], valid, gap);
      if (fields != 9) begin
        break;
      end
      issue = 1'b1;
      issue_index = 4'(issued);
      read_s1 = s1;
      read_s3 = s3;
      read_parity = parity[0];
      for (int slot = 0; slot < ERASURE_SLOTS; slot++) begin
        read_slot_round[slot] = round[slot];
      end
      read_slot_valid = valid[ERASURE_SLOTS-1:0];
      issued++;
      @(negedge clk);
      issue = 1'b0;
      read_s1 = 8'hxx;
      read_s3 = 8'hxx;
      read_slot_round = 'x;
      read_slot_valid = 'x;
      repeat (INTERVAL - 1 + gap) @(negedge clk);
    end

    repeat (COMMIT_DEPTH + 4) @(negedge clk);
    $fwrite(results, "done %0d %0d %0d\n", issued, received, timing_errors);
    $fclose(results);
    $finish;
  end

endmodule
