module exchange_queue
  import fec_pkg::QUEUE_DEPTH;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             clear,

  input  logic [3:0]       tile_index,
  input  logic [3:0]       source_index,

  // a result in its commit cycle writes four entries past the tail, a commit counts the kept ones
  input  logic             push_valid,
  input  logic             push_commit,
  input  logic [2:0]       push_kept,
  input  logic [3:0][7:0]  push_round,
  input  logic [3:0]       push_flip,

  input  logic             grant,
  output logic [4:0]       count,

  output logic             out_valid,
  output logic [3:0]       out_tile,
  output logic [3:0]       out_index,
  output logic [7:0]       out_round,
  output logic             out_flip
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  logic [QUEUE_DEPTH-1:0][3:0]    entry_index;
  logic [QUEUE_DEPTH-1:0][7:0]    entry_round;
  logic [QUEUE_DEPTH-1:0]         entry_flip;
  logic [POINTER_BITS-1:0]        head;
  logic [POINTER_BITS-1:0]        tail;
  logic                           take;
  logic                           pop;
  logic [4:0]                     count_popped;
  logic [7:0]                     head_round;

  assign take = ~out_valid | grant;
  assign pop = take & (count != 5'd0);
  assign count_popped = count - 5'(pop);

  // the issue rule keeps the four entries past the tail free
  always_ff @(posedge clk) begin
    for (int position = 0; position < QUEUE_DEPTH; position++) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (push_valid && POINTER_BITS'(position) == tail + POINTER_BITS'(slot)) begin
          entry_index[position] <= source_index;
          entry_round[position] <= push_round[slot];
          entry_flip[position] <= push_flip[slot];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        head <= head + 1'b1;
      end
      if (push_commit) begin
        tail <= tail + POINTER_BITS'(push_kept);
        count <= count_popped + 5'(push_kept);
      end else begin
        count <= count_popped;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      out_valid <= 1'b0;
    end else if (take) begin
      out_valid <= count != 5'd0;
    end
  end

  assign head_round = entry_round[head];

  always_ff @(posedge clk) begin
    if (pop) begin
      out_tile <= tile_index ^ head_round[7:4];
      out_index <= entry_index[head] ^ head_round[3:0];
      out_round <= head_round;
      out_flip <= entry_flip[head];
    end
  end

endmodule
