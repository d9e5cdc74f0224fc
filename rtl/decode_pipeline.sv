module decode_pipeline
  import fec_pkg::CHIEN_P;
  import fec_pkg::DECODE_FIXED_DEPTH;
  import fec_pkg::ERASURE_SLOTS;
  import gf_pkg::gf_square;
#(
  parameter  int CHIEN_LANES = CHIEN_P,
  localparam int CHIEN_STEPS = (255 + CHIEN_LANES - 1) / CHIEN_LANES,
  localparam int INTERVAL = (CHIEN_STEPS > 4) ? CHIEN_STEPS : 4,
  localparam int COMMIT_DEPTH = DECODE_FIXED_DEPTH + CHIEN_STEPS,
  localparam int JOBS = (COMMIT_DEPTH + INTERVAL) / INTERVAL,
  localparam int JOB_BITS = (JOBS > 2) ? $clog2(JOBS) : 1
) (
  input  logic                           clk,
  input  logic                           reset,

  // component read in the issue cycle
  input  logic                           issue,
  input  logic [3:0]                     issue_index,
  input  logic [7:0]                     read_s1,
  input  logic [7:0]                     read_s3,
  input  logic                           read_parity,
  input  logic [ERASURE_SLOTS-1:0][7:0]  read_slot_round,
  input  logic [ERASURE_SLOTS-1:0]       read_slot_valid,
  output logic [JOB_BITS-1:0]            issue_job,

  // job in the result stage, for the flip list read and the tracker copy
  output logic                           lookup_valid,
  output logic [JOB_BITS-1:0]            lookup_job,
  output logic [3:0]                     lookup_index,

  // result register
  output logic                           result_valid,
  output logic [3:0]                     result_index,
  output logic [4:0]                     result_veto,
  output logic [3:0]                     result_action_valid,
  output logic [3:0][7:0]                result_action_round,
  output logic [3:0]                     result_action_flip
);

  // cycles after the issue
  localparam int BERLEKAMP_START = 1;
  localparam int LOCATOR_READY = 5;
  localparam int FORNEY_READY = 11;
  localparam int RESULT_STAGE = 8 + CHIEN_STEPS;

  // issue register
  logic [3:0]                     issue_index_q;
  logic [3:0][7:0]                issue_syndrome;
  logic                           issue_parity;
  logic [ERASURE_SLOTS-1:0][7:0]  issue_erasure;
  logic [2:0]                     issue_count;
  logic [7:0]                     issue_factor;
  logic [ERASURE_SLOTS-1:0][7:0]  packed_erasure;
  logic [2:0]                     packed_count;

  logic [RESULT_STAGE:1]          stage_valid;
  logic [RESULT_STAGE:1][JOB_BITS-1:0] stage_job;

  // job table, one entry for each result in flight
  logic [JOBS-1:0][3:0]                    job_index;
  logic [JOBS-1:0]                         job_parity;
  logic [JOBS-1:0][ERASURE_SLOTS-1:0][7:0] job_erasure;
  logic [JOBS-1:0][2:0]                    job_count;
  logic [JOBS-1:0][2:0]                    job_length;
  logic [JOBS-1:0][2:0]                    job_degree;
  logic [JOBS-1:0][ERASURE_SLOTS-1:0]      job_value;
  logic [JOBS-1:0][ERASURE_SLOTS-1:0]      job_fail;

  logic [3:0][7:0]                syndrome_hold;
  logic                           locator_done;
  logic [4:0][7:0]                locator_next;
  logic [2:0]                     length_next;
  logic [2:0]                     length_hold;
  logic [4:0][7:0]                locator;
  logic [2:0]                     degree;
  logic [3:0][7:0]                evaluator;
  logic [ERASURE_SLOTS-1:0]       forney_value;
  logic [ERASURE_SLOTS-1:0]       forney_fail;
  logic [3:0][7:0]                roots;
  logic [2:0]                     root_count;
  logic [JOB_BITS-1:0]            result_stage_job;
  logic [4:0]                     veto;
  logic [3:0]                     action_valid;
  logic [3:0][7:0]                action_round;
  logic [3:0]                     action_flip;

  // valid erasure slots packed in slot order
  always_comb begin
    packed_erasure = '0;
    packed_count = '0;
    for (int slot = 0; slot < ERASURE_SLOTS; slot++) begin
      if (read_slot_valid[slot]) begin
        packed_erasure[packed_count[1:0]] = read_slot_round[slot];
        packed_count = packed_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_index_q <= issue_index;
    issue_syndrome[0] <= read_s1;
    issue_syndrome[1] <= gf_square(read_s1);
    issue_syndrome[2] <= read_s3;
    issue_syndrome[3] <= gf_square(gf_square(read_s1));
    issue_parity <= read_parity;
    issue_erasure <= packed_erasure;
    issue_count <= packed_count;
    issue_factor <= (packed_count != 3'd0) ? packed_erasure[0] : read_s1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_job <= '0;
      stage_valid <= '0;
    end else begin
      if (issue) begin
        issue_job <= (32'(issue_job) == JOBS - 1) ? '0 : issue_job + 1'b1;
      end
      stage_valid <= {stage_valid[RESULT_STAGE-1:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_job <= {stage_job[RESULT_STAGE-1:1], issue_job};
  end

  // table writes as the job passes each unit
  always_ff @(posedge clk) begin
    for (int job = 0; job < JOBS; job++) begin
      if (stage_valid[BERLEKAMP_START] && 32'(stage_job[BERLEKAMP_START]) == job) begin
        job_index[job] <= issue_index_q;
        job_parity[job] <= issue_parity;
        job_erasure[job] <= issue_erasure;
        job_count[job] <= issue_count;
      end
      if (stage_valid[LOCATOR_READY] && 32'(stage_job[LOCATOR_READY]) == job) begin
        job_length[job] <= length_hold;
        job_degree[job] <= degree;
      end
      if (stage_valid[FORNEY_READY] && 32'(stage_job[FORNEY_READY]) == job) begin
        job_value[job] <= forney_value;
        job_fail[job] <= forney_fail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[BERLEKAMP_START]) begin
      syndrome_hold <= issue_syndrome;
    end
  end

  berlekamp_massey berlekamp_massey (
    .clk          (clk),
    .reset        (reset),
    .start        (stage_valid[BERLEKAMP_START]),
    .syndrome     (issue_syndrome),
    .later_erasure(issue_erasure[ERASURE_SLOTS-1:1]),
    .erasure_count(issue_count),
    .first_factor (issue_factor),
    .done         (locator_done),
    .locator      (locator_next),
    .length       (length_next)
  );

  always_ff @(posedge clk) begin
    if (locator_done) begin
      length_hold <= length_next;
    end
  end

  chien_search #(
    .CHIEN_LANES(CHIEN_LANES)
  ) chien_search (
    .clk       (clk),
    .reset     (reset),
    .load      (locator_done),
    .locator_in(locator_next),
    .locator   (locator),
    .roots     (roots),
    .root_count(root_count)
  );

  always_comb begin
    degree = '0;
    for (int j = 1; j < 5; j++) begin
      if (locator[j] != 8'd0) begin
        degree = 3'(j);
      end
    end
  end

  error_evaluator error_evaluator (
    .locator  (locator),
    .syndrome (syndrome_hold),
    .evaluator(evaluator)
  );

  forney_check forney_check (
    .clk           (clk),
    .load_erasures (locator_done),
    .erasure       (job_erasure[stage_job[LOCATOR_READY-1]]),
    .erasure_count (job_count[stage_job[LOCATOR_READY-1]]),
    .load_evaluator(stage_valid[LOCATOR_READY]),
    .evaluator     (evaluator),
    .locator_1     (locator[1]),
    .locator_3     (locator[3]),
    .value         (forney_value),
    .fail          (forney_fail)
  );

  assign result_stage_job = stage_job[RESULT_STAGE];

  decode_result decode_result (
    .erasure      (job_erasure[result_stage_job]),
    .erasure_count(job_count[result_stage_job]),
    .parity       (job_parity[result_stage_job]),
    .length       (job_length[result_stage_job]),
    .degree       (job_degree[result_stage_job]),
    .forney_value (job_value[result_stage_job]),
    .forney_fail  (job_fail[result_stage_job]),
    .roots        (roots),
    .root_count   (root_count),
    .veto         (veto),
    .action_valid (action_valid),
    .action_round (action_round),
    .action_flip  (action_flip)
  );

  assign lookup_valid = stage_valid[RESULT_STAGE];
  assign lookup_job = result_stage_job;
  assign lookup_index = job_index[result_stage_job];

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage_valid[RESULT_STAGE];
    end
  end

  always_ff @(posedge clk) begin
    result_index <= job_index[result_stage_job];
    result_veto <= veto;
    result_action_valid <= action_valid;
    result_action_round <= action_round;
    result_action_flip <= action_flip;
  end

endmodule
