// ----------------------------------------------------------------------------
// deint_allocator.sv  Decoder port grants to whole blocks by age
// ----------------------------------------------------------------------------

module deint_allocator
  import deint_pkg::*;
#(
  parameter int NUM_SLICES = 6,
  parameter int FREE_LEVEL = 15
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     assign_valid,
  input  logic                     abort_valid,
  input  logic [2:0]               event_slice,
  input  logic [LENGTH_W-4:0]      event_beats,

  input  logic [NUM_SLICES-1:0]    block_ready,
  input  logic [NUM_SLICES-1:0]    block_finished,
  input  logic [3:0]               port_taken,

  output logic [NUM_SLICES-1:0]    blk_grant,
  output logic [NUM_SLICES-1:0]    grant_valid,
  output logic [1:0]               grant_port,
  output logic [4:0]               grant_position,
  output logic [5:0]               grant_sequence
);

  localparam int NUM_PORTS  = 4;
  localparam int BEATS_W    = LENGTH_W - 3;
  localparam int LEFT_W     = BEATS_W + 1;
  localparam int POSITION_W = 5;
  localparam int AGE_DEPTH  = 16;
  localparam int AGE_W      = $clog2(AGE_DEPTH);

  // ==========================================================================
  // Blocks in arrival order
  // ==========================================================================

  // Every assigned block waits here until it is granted. A block aborted by
  // the distributor is always the newest, so an abort removes the tail. The
  // oldest entry is kept in a head register to keep the grant path short.
  logic [2:0]         age_slice [AGE_DEPTH];
  logic [BEATS_W-1:0] age_beats [AGE_DEPTH];
  logic [AGE_W-1:0]   age_head;
  logic [AGE_W-1:0]   age_tail;
  logic [AGE_W:0]     age_count;
  logic               head_valid;
  logic [2:0]         head_slice;
  logic [BEATS_W-1:0] head_beats;
  logic [AGE_W-1:0]   second_index;
  logic               grant;

  assign second_index = age_head + AGE_W'(1);

  always_ff @(posedge clk) begin
    if (assign_valid) begin
      age_slice[age_tail] <= event_slice;
      age_beats[age_tail] <= event_beats;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_head   <= '0;
      age_tail   <= '0;
      age_count  <= '0;
      head_valid <= 1'b0;
      head_slice <= 3'd0;
      head_beats <= '0;
    end else begin
      age_head  <= age_head + AGE_W'(grant);
      age_tail  <= age_tail + AGE_W'(assign_valid) - AGE_W'(abort_valid);
      age_count <= age_count + (AGE_W + 1)'(assign_valid) - (AGE_W + 1)'(abort_valid) - (AGE_W + 1)'(grant);
      if (grant) begin
        if (age_count >= (AGE_W + 1)'(2) + (AGE_W + 1)'(abort_valid)) begin
          head_valid <= 1'b1;
          head_slice <= age_slice[second_index];
          head_beats <= age_beats[second_index];
        end else begin
          head_valid <= assign_valid;
          head_slice <= event_slice;
          head_beats <= event_beats;
        end
      end else if (!head_valid && assign_valid) begin
        head_valid <= 1'b1;
        head_slice <= event_slice;
        head_beats <= event_beats;
      end else if (abort_valid && (age_count == (AGE_W + 1)'(1))) begin
        head_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Slice and port state
  // ==========================================================================

  logic [NUM_SLICES-1:0]                ready;
  logic [NUM_SLICES-1:0][1:0]           outstanding;
  logic [NUM_PORTS-1:0][LEFT_W-1:0]     port_left;
  logic [NUM_PORTS-1:0][POSITION_W-1:0] port_end;
  logic [NUM_PORTS-1:0]                 port_free;
  logic [1:0]                           free_port;
  logic [BEATS_W-1:0]                   grant_beats;

  // A port is free once the beats it still owes are fewer than the cycles a
  // new grant needs to reach it, so the next block follows without a gap.
  // The grant of the previous cycle is not yet in port_left, so its port is
  // left out for a cycle.
  for (genvar k = 0; k < NUM_PORTS; k++) begin : g_port_free
    assign port_free[k] = (port_left[k] <= LEFT_W'(FREE_LEVEL))
                       && !((|grant_valid) && (grant_port == 2'(k)));
  end

  always_comb begin
    free_port = 2'd3;
    for (int k = NUM_PORTS - 1; k >= 0; k--) begin
      if (port_free[k]) begin
        free_port = 2'(k);
      end
    end
  end

  // Only the oldest block can be granted, and a slice keeps at most two
  // granted blocks in the capture buffer
  assign grant = head_valid
              && ready[head_slice]
              && (outstanding[head_slice] != 2'd2)
              && (|port_free);

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    logic granted;

    assign granted = grant && (head_slice == 3'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready[s]       <= 1'b0;
        outstanding[s] <= 2'd0;
      end else begin
        ready[s]       <= (ready[s] && !granted) || block_ready[s];
        outstanding[s] <= outstanding[s] + 2'(granted) - 2'(block_finished[s]);
      end
    end
  end

  for (genvar k = 0; k < NUM_PORTS; k++) begin : g_port
    logic granted;

    assign granted = (|grant_valid) && (grant_port == 2'(k));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_left[k] <= '0;
        port_end[k]  <= '0;
      end else begin
        port_left[k] <= port_left[k] + (granted ? LEFT_W'(grant_beats) : '0) - LEFT_W'(port_taken[k]);
        port_end[k]  <= port_end[k] + (granted ? POSITION_W'(grant_beats) : '0);
      end
    end
  end

  // ==========================================================================
  // Grant register and slice stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid    <= '0;
      grant_port     <= 2'd0;
      grant_position <= '0;
      grant_beats    <= '0;
      grant_sequence <= '0;
      blk_grant      <= '0;
    end else begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        grant_valid[s] <= grant && (head_slice == 3'(s));
      end
      grant_port     <= free_port;
      grant_position <= port_end[free_port];
      grant_beats    <= head_beats;
      grant_sequence <= grant_sequence + 6'(|grant_valid);
      blk_grant      <= grant_valid;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) !(assign_valid && abort_valid))
    else $error("assignment and abort in one cycle");
  assert property (@(posedge clk) disable iff (!rst_n) !(abort_valid && (age_count == '0)))
    else $error("abort with no block waiting");
  assert property (@(posedge clk) disable iff (!rst_n) age_count <= (AGE_W + 1)'(2 * NUM_SLICES))
    else $error("more blocks waiting than slices can hold");
  assert property (@(posedge clk) disable iff (!rst_n) head_valid == (age_count != '0))
    else $error("head register out of step with the queue");

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) !(block_ready[s] && ready[s]))
      else $error("second blk_ready of slice %0d before its grant", s);
    assert property (@(posedge clk) disable iff (!rst_n) !(block_finished[s] && (outstanding[s] == 2'd0)))
      else $error("block finished in slice %0d without a grant", s);
  end

endmodule
