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
  localparam int ENTRIES    = 2 * NUM_SLICES;

  // ==========================================================================
  // Waiting blocks
  // ==========================================================================

  // A slice holds two blocks, so at most two of its blocks wait for a grant.
  // Entry 2s is the oldest waiting block of slice s and entry 2s+1 the one
  // behind it. older[a][b] is set when entry a arrived before entry b. An
  // arriving block is younger than every entry, and a grant moves entry 2s+1
  // with its row and column into entry 2s.
  logic [NUM_SLICES-1:0][1:0]       waiting;
  logic [NUM_SLICES-1:0]            head_valid;
  logic [ENTRIES-1:0]               entry_valid;
  logic [ENTRIES-1:0][BEATS_W-1:0]  entry_beats;
  logic [ENTRIES-1:0][BEATS_W-1:0]  beats_in;
  logic [ENTRIES-1:0][ENTRIES-1:0]  older;
  logic [ENTRIES-1:0][ENTRIES-1:0]  older_in;
  logic [ENTRIES-1:0][ENTRIES-1:0]  older_rows;
  logic [ENTRIES-1:0][ENTRIES-1:0]  older_next;
  logic [ENTRIES-1:0]               arriving;
  logic [NUM_SLICES-1:0]            assigned;
  logic [NUM_SLICES-1:0]            aborted;
  logic [NUM_SLICES-1:0]            granted;

  // An arriving block is written before the grant's move is applied, so the
  // grant drives only the last select in front of the registers. An
  // assignment never meets two waiting blocks in its slice.
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_entry
    assign assigned[s] = assign_valid && (event_slice == 3'(s));
    assign aborted[s]  = abort_valid && (event_slice == 3'(s));

    assign arriving[2 * s]     = assigned[s] && (waiting[s] == 2'd0);
    assign arriving[2 * s + 1] = assigned[s] && (waiting[s] != 2'd0);

    assign head_valid[s]          = (waiting[s] != 2'd0);
    assign entry_valid[2 * s]     = (waiting[s] != 2'd0);
    assign entry_valid[2 * s + 1] = (waiting[s] == 2'd2);

    assign beats_in[2 * s]     = arriving[2 * s] ? event_beats : entry_beats[2 * s];
    assign beats_in[2 * s + 1] = arriving[2 * s + 1] ? event_beats : entry_beats[2 * s + 1];

    always_ff @(posedge clk) begin
      entry_beats[2 * s]     <= granted[s] ? beats_in[2 * s + 1] : beats_in[2 * s];
      entry_beats[2 * s + 1] <= beats_in[2 * s + 1];
    end

    // A block aborted by the distributor is the newest of its slice
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting[s] <= 2'd0;
      end else begin
        waiting[s] <= waiting[s] + 2'(assigned[s]) - 2'(aborted[s]) - 2'(granted[s]);
      end
    end
  end

  always_comb begin
    for (int a = 0; a < ENTRIES; a++) begin
      for (int b = 0; b < ENTRIES; b++) begin
        if (arriving[a] || (a == b)) begin
          older_in[a][b] = 1'b0;
        end else if (arriving[b]) begin
          older_in[a][b] = 1'b1;
        end else begin
          older_in[a][b] = older[a][b];
        end
      end
    end

    for (int a = 0; a < ENTRIES; a++) begin
      if ((a % 2 == 0) && granted[a / 2]) begin
        older_rows[a] = older_in[a + 1];
      end else begin
        older_rows[a] = older_in[a];
      end
    end

    for (int a = 0; a < ENTRIES; a++) begin
      for (int b = 0; b < ENTRIES; b++) begin
        if ((b % 2 == 0) && granted[b / 2]) begin
          older_next[a][b] = older_rows[a][b + 1];
        end else begin
          older_next[a][b] = older_rows[a][b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '0;
    end else begin
      older <= older_next;
    end
  end

  // ==========================================================================
  // Slice and port state
  // ==========================================================================

  logic [NUM_SLICES-1:0]                ready;
  logic [NUM_SLICES-1:0][1:0]           outstanding;
  logic [NUM_SLICES-1:0][1:0]           slice_port;
  logic [NUM_SLICES-1:0]                ending;
  logic [NUM_PORTS-1:0][LEFT_W-1:0]     port_left;
  logic [NUM_PORTS-1:0][POSITION_W-1:0] port_end;
  logic [NUM_PORTS-1:0]                 port_level;
  logic [NUM_PORTS-1:0]                 port_free;
  logic [1:0]                           free_port;
  logic [BEATS_W-1:0]                   grant_beats;

  always_comb begin
    free_port = 2'd3;
    for (int k = NUM_PORTS - 1; k >= 0; k--) begin
      if (port_free[k]) begin
        free_port = 2'(k);
      end
    end
  end

  // ending marks a slice whose last granted block has passed the free level
  // of its port. It is sticky because port_left may grow again with the next
  // block of that port. It ignores the cycle after the grant, in which
  // port_left does not yet hold the new block.
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready[s]       <= 1'b0;
        outstanding[s] <= 2'd0;
        slice_port[s]  <= 2'd0;
        ending[s]      <= 1'b0;
      end else begin
        ready[s]       <= (ready[s] && !granted[s]) || block_ready[s];
        outstanding[s] <= outstanding[s] + 2'(granted[s]) - 2'(block_finished[s]);
        if (granted[s]) begin
          slice_port[s] <= free_port;
          ending[s]     <= 1'b0;
        end else if (!grant_valid[s] && port_level[slice_port[s]]) begin
          ending[s]     <= 1'b1;
        end
      end
    end
  end

  // A port is free once the beats it still owes are fewer than the cycles a
  // new grant needs to reach it, so the next block follows without a gap.
  // The grant of the previous cycle is not yet in port_left, so its port is
  // left out for a cycle. Both flags are registered from the next count to
  // keep the compare off the grant path.
  for (genvar k = 0; k < NUM_PORTS; k++) begin : g_port
    logic              port_granted;
    logic [LEFT_W-1:0] left_next;
    logic              level_next;

    assign port_granted = (|grant_valid) && (grant_port == 2'(k));
    assign left_next    = port_left[k] + (port_granted ? LEFT_W'(grant_beats) : '0) - LEFT_W'(port_taken[k]);
    assign level_next   = (left_next <= LEFT_W'(FREE_LEVEL));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_left[k]  <= '0;
        port_level[k] <= 1'b1;
        port_free[k]  <= 1'b1;
        port_end[k]   <= '0;
      end else begin
        port_left[k]  <= left_next;
        port_level[k] <= level_next;
        port_free[k]  <= level_next && !((|granted) && (free_port == 2'(k)));
        port_end[k]   <= port_end[k] + (port_granted ? POSITION_W'(grant_beats) : '0);
      end
    end
  end

  // ==========================================================================
  // Grant choice
  // ==========================================================================

  // A slice can start its next block when none of its blocks is being read,
  // or when its one granted block has passed the free level. Only the oldest
  // waiting block of each slice competes, and the oldest of these wins.
  logic [NUM_SLICES-1:0] startable;
  logic [NUM_SLICES-1:0] eligible;
  logic [NUM_SLICES-1:0] oldest;
  logic [BEATS_W-1:0]    oldest_beats;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_eligible
    assign startable[s] = (outstanding[s] == 2'd0) || ((outstanding[s] == 2'd1) && ending[s]);
    assign eligible[s]  = head_valid[s] && ready[s] && startable[s];
  end

  always_comb begin
    oldest_beats = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      oldest[s] = eligible[s];
      for (int j = 0; j < NUM_SLICES; j++) begin
        if ((j != s) && eligible[j] && older[2 * j][2 * s]) begin
          oldest[s] = 1'b0;
        end
      end
      if (oldest[s]) begin
        oldest_beats = oldest_beats | entry_beats[2 * s];
      end
    end
  end

  assign granted = oldest & {NUM_SLICES{|port_free}};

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
      grant_valid    <= granted;
      grant_port     <= free_port;
      grant_position <= port_end[free_port];
      grant_beats    <= oldest_beats;
      grant_sequence <= grant_sequence + 6'(|grant_valid);
      blk_grant      <= grant_valid;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Arrival stamps and the beats behind each slice's last block feed only
  // the assertions, so synthesis removes them
  logic [ENTRIES-1:0][31:0]           stamp;
  logic [31:0]                        arrivals;
  logic [NUM_SLICES-1:0][LEFT_W:0]    behind;
  logic [NUM_PORTS-1:0]               port_left_within;

  for (genvar k = 0; k < NUM_PORTS; k++) begin : g_level_check
    assign port_left_within[k] = (port_left[k] <= LEFT_W'(FREE_LEVEL));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrivals <= '0;
    end else begin
      arrivals <= arrivals + 32'(assign_valid);
    end
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_shadow
    always_ff @(posedge clk) begin
      if (granted[s]) begin
        stamp[2 * s] <= arriving[2 * s + 1] ? arrivals : stamp[2 * s + 1];
      end else if (arriving[2 * s]) begin
        stamp[2 * s] <= arrivals;
      end
      if (arriving[2 * s + 1]) begin
        stamp[2 * s + 1] <= arrivals;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || grant_valid[s] || (outstanding[s] == 2'd0)) begin
        behind[s] <= '0;
      end else if ((|grant_valid) && (grant_port == slice_port[s])) begin
        behind[s] <= behind[s] + (LEFT_W + 1)'(grant_beats);
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(assign_valid && abort_valid))
    else $error("assignment and abort in one cycle");
  assert property (@(posedge clk) disable iff (!rst_n) port_level == port_left_within)
    else $error("port level out of step with the beats left");
  assert property (@(posedge clk) disable iff (!rst_n)
                   port_free == (port_left_within & ~((|grant_valid) ? (NUM_PORTS'(1) << grant_port) : '0)))
    else $error("free ports out of step with the beats left");
  assert property (@(posedge clk) disable iff (!rst_n) (granted & (granted - NUM_SLICES'(1))) == '0)
    else $error("two grants in one cycle");
  assert property (@(posedge clk) disable iff (!rst_n) !((|eligible) && (|port_free) && !(|granted)))
    else $error("free port and eligible block but no grant");

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) !(aborted[s] && (waiting[s] <= 2'(granted[s]))))
      else $error("abort with no block waiting in slice %0d", s);
    assert property (@(posedge clk) disable iff (!rst_n) !(assigned[s] && (waiting[s] == 2'd2)))
      else $error("more blocks waiting in slice %0d than it can hold", s);
    assert property (@(posedge clk) disable iff (!rst_n) !(block_ready[s] && ready[s]))
      else $error("second blk_ready of slice %0d before its grant", s);
    assert property (@(posedge clk) disable iff (!rst_n) !(ready[s] && !head_valid[s]))
      else $error("blk_ready of slice %0d with no block waiting", s);
    assert property (@(posedge clk) disable iff (!rst_n) !(block_finished[s] && (outstanding[s] == 2'd0)))
      else $error("block finished in slice %0d without a grant", s);

    assert property (@(posedge clk) disable iff (!rst_n)
                     !(granted[s] && !(ready[s] && head_valid[s])))
      else $error("grant to slice %0d with no block ready", s);
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(granted[s] && (outstanding[s] == 2'd2)))
      else $error("grant to slice %0d with two blocks being read", s);

    // The block being read must be within the free level of its port,
    // counted without the blocks granted to that port after it
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(granted[s] && (outstanding[s] == 2'd1)
                       && ((LEFT_W + 1)'(port_left[slice_port[s]]) > behind[s] + (LEFT_W + 1)'(FREE_LEVEL))))
      else $error("grant to slice %0d before its block in reading passed the free level", s);

    for (genvar j = 0; j < NUM_SLICES; j++) begin : g_oldest
      if (j != s) begin : g_other
        assert property (@(posedge clk) disable iff (!rst_n)
                         !(granted[s] && eligible[j] && (stamp[2 * j] < stamp[2 * s])))
          else $error("grant to slice %0d passes an older block of slice %0d", s, j);
      end
    end
  end

  // The age matrix must agree with the arrival stamps on every pair of
  // waiting blocks, including the two blocks of one slice
  for (genvar a = 0; a < ENTRIES; a++) begin : g_age_check
    for (genvar b = 0; b < ENTRIES; b++) begin : g_pair
      if (a != b) begin : g_other
        assert property (@(posedge clk) disable iff (!rst_n)
                         !(entry_valid[a] && entry_valid[b] && (older[a][b] != (stamp[a] < stamp[b]))))
          else $error("age order of waiting blocks %0d and %0d out of step", a, b);
      end
    end
  end

endmodule
