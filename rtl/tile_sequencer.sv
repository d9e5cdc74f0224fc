module tile_sequencer
  import fec_pkg::*;
#(
  parameter int INTERVAL = ISSUE_INTERVAL
) (
  input  logic                           clk,
  input  logic                           reset,

  input  logic                           load,
  input  logic [3:0]                     tile_index,
  input  logic [2:0]                     pass_limit,
  input  logic                           window_run,
  input  logic                           window_issue,

  input  logic [COMPONENTS_PER_TILE-1:0] dirty,
  input  logic [COMPONENTS_PER_TILE-1:0] suspended,
  input  logic [4:0]                     queue_count,
  input  logic                           commit_valid,
  input  logic [3:0]                     commit_index,

  output logic                           issue,
  output logic [3:0]                     pointer
);

  localparam int WAIT_BITS = $clog2(INTERVAL);

  logic [2:0]                     limit;
  logic [2:0]                     passes;
  logic [WAIT_BITS-1:0]           wait_count;
  logic [2:0]                     in_flight;
  logic [COMPONENTS_PER_TILE-1:0] busy;
  logic                           running;
  logic                           skip;
  logic                           room;
  logic                           ready;
  logic                           advance;

  // the queue must take four messages from every result in flight and from this one
  assign room = 6'(queue_count) + 6'(in_flight) * 6'd4 + 6'd4 <= 6'(QUEUE_DEPTH);

  assign running = window_run & (passes < limit);
  assign skip = ~dirty[pointer] | suspended[pointer];
  assign ready = ~busy[pointer] & (wait_count == '0) & room & window_issue;
  assign issue = running & ~skip & ready;
  assign advance = running & (skip | ready);

  always_ff @(posedge clk) begin
    if (load) begin
      limit <= pass_limit;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
      passes <= '0;
    end else if (load) begin
      pointer <= tile_index;
      passes <= '0;
    end else if (advance) begin
      pointer <= pointer + 4'd1;
      if (pointer + 4'd1 == tile_index) begin
        passes <= passes + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || load) begin
      wait_count <= '0;
    end else if (issue) begin
      wait_count <= WAIT_BITS'(INTERVAL - 1);
    end else if (wait_count != '0) begin
      wait_count <= wait_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
      in_flight <= '0;
    end else begin
      for (int x = 0; x < COMPONENTS_PER_TILE; x++) begin
        if (issue && pointer == 4'(x)) begin
          busy[x] <= 1'b1;
        end else if (commit_valid && commit_index == 4'(x)) begin
          busy[x] <= 1'b0;
        end
      end
      in_flight <= in_flight + 3'(issue) - 3'(commit_valid);
    end
  end

endmodule
