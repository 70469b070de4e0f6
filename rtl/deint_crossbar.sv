// ----------------------------------------------------------------------------
// deint_crossbar.sv  Capture buffers, port buses and decoder port registers
// ----------------------------------------------------------------------------

module deint_crossbar
  import deint_pkg::*;
#(
  parameter int NUM_SLICES   = 6,
  parameter int RD_CREDITS   = 8,
  parameter int VIEW_STAGES  = 2,
  parameter int GRANT_STAGES = 1
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic [NUM_SLICES-1:0]                      slice_rst_n,
  input  logic [3:0]                                 port_rst_n,
  input  logic [3:0]                                 port_sync_n,
  input  logic                                       scan_en,

  input  logic [NUM_SLICES-1:0]                      rd_valid,
  input  logic [NUM_SLICES-1:0][PORT_LLRS*LLR_W-1:0] rd_data,
  input  logic [NUM_SLICES-1:0][TAG_W-1:0]           rd_tag,
  input  logic [NUM_SLICES-1:0]                      rd_last,
  output logic [NUM_SLICES-1:0]                      rd_credit,

  input  logic [NUM_SLICES-1:0]                      grant_valid,
  input  logic [1:0]                                 grant_port,
  input  logic [4:0]                                 grant_position,
  input  logic [5:0]                                 grant_sequence,

  output logic [NUM_SLICES-1:0]                      beat_captured,
  output logic [NUM_SLICES-1:0]                      block_finished,
  output logic [3:0]                                 port_taken,
  output logic [3:0]                                 port_block_out,

  output logic [3:0][PORT_LLRS*LLR_W-1:0]            dec_data,
  output logic [3:0][TAG_W-1:0]                      dec_tag,
  output logic [3:0]                                 dec_valid,
  output logic [3:0]                                 dec_last,
  input  logic [3:0]                                 dec_ready
);

  localparam int NUM_PORTS   = 4;
  localparam int NUM_PAIRS   = (NUM_SLICES + 1) / 2;
  localparam int DATA_W      = PORT_LLRS * LLR_W;
  localparam int BEAT_W      = DATA_W + TAG_W + 1;
  localparam int LAST_BIT    = BEAT_W - 1;
  localparam int SEQUENCE_W  = 6;
  localparam int ITEM_W      = 1 + SEQUENCE_W + BEAT_W;
  localparam int POSITION_W  = 5;
  localparam int WINDOW      = 8;
  localparam int SLOT_W      = $clog2(WINDOW);
  localparam int ENTRY_W     = $clog2(RD_CREDITS);

  // Beats of a port carry a position, counted over all blocks granted to the
  // port. The port register takes them in position order, so a block can be
  // granted before the previous one has passed and still never overtakes it.
  // The first beat of a block also carries the block's grant sequence number,
  // and a port starts a block only after every older block has started.

  logic [NUM_SLICES-1:0][ITEM_W-1:0]     head_item;
  logic [NUM_SLICES-1:0][1:0]            head_port;
  logic [NUM_SLICES-1:0][POSITION_W-1:0] head_position;
  logic [NUM_SLICES-1:0][ENTRY_W:0]      buffer_fill;
  logic [NUM_SLICES-1:0]                 want;
  logic [NUM_SLICES-1:0]                 pop;
  logic [NUM_SLICES-1:0][POSITION_W-1:0] head_distance;

  logic [NUM_PAIRS-1:0][NUM_PORTS-1:0][POSITION_W-1:0] read_view;
  logic [NUM_PAIRS-1:0][NUM_PORTS-1:0]                 lane_valid;
  logic [NUM_PAIRS-1:0][NUM_PORTS-1:0][POSITION_W-1:0] lane_position;
  logic [NUM_PAIRS-1:0][NUM_PORTS-1:0][ITEM_W-1:0]     lane_item;
  logic [NUM_PAIRS-1:0][NUM_PORTS-1:0]                 bus_valid;
  logic [NUM_PAIRS-1:0][NUM_PORTS-1:0][POSITION_W-1:0] bus_position;
  logic [NUM_PAIRS-1:0][NUM_PORTS-1:0][ITEM_W-1:0]     bus_item;

  logic [NUM_PORTS-1:0][POSITION_W-1:0]  read_pointer;
  logic [NUM_PORTS-1:0]                  out_valid;
  logic [NUM_PORTS-1:0]                  out_free;
  logic [NUM_PORTS-1:0][BEAT_W-1:0]      out_beat;
  logic [NUM_PORTS-1:0]                  bypass_load;
  logic [NUM_PORTS-1:0]                  start_pulse;
  logic [NUM_PORTS-1:0][SEQUENCE_W-1:0]  started_view;
  logic [SEQUENCE_W-1:0]                 started_count;

  // ==========================================================================
  // T1 capture buffer per slice
  // ==========================================================================

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_capture
    localparam int PAIR = s / 2;

    logic [BEAT_W-1:0]     entries [RD_CREDITS];
    logic [ENTRY_W-1:0]    write_index;
    logic [ENTRY_W-1:0]    read_index;
    logic [1:0]            info_port [2];
    logic [POSITION_W-1:0] info_position [2];
    logic [SEQUENCE_W-1:0] info_sequence [2];
    logic                  info_write;
    logic                  info_read;
    logic [1:0]            info_fill;
    logic [POSITION_W-1:0] position;
    logic                  block_open;
    logic [BEAT_W-1:0]     head_beat;
    logic                  head_last;
    logic [NUM_PORTS-1:0]  window_open;
    logic                  capture_rst_n;

    // Local reset register, so that the reset's fanout has a cycle of its own
    // inside the capture buffer's region
    always_ff @(posedge clk) begin
      capture_rst_n <= slice_rst_n[s];
    end

    // The entries and slots below keep their flops in this module, so that
    // synthesis can fold each flop's output inverter into the read multiplexer
    for (genvar entry = 0; entry < RD_CREDITS; entry++) begin : g_entry
      logic              entry_clk;
      logic [BEAT_W-1:0] value;

      deint_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (rd_valid[s] && (write_index == ENTRY_W'(entry))),
        .force_on  (!capture_rst_n),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= {rd_last[s], rd_tag[s], rd_data[s]};
      end

      assign entries[entry] = value;
    end

    assign head_beat        = entries[read_index];
    assign head_last        = head_beat[LAST_BIT];
    assign head_item[s]     = {!block_open, info_sequence[info_read], head_beat};
    assign head_port[s]     = info_port[info_read];
    assign head_position[s] = position;

    // A beat may leave only for a slot of its port that is free for sure
    for (genvar k = 0; k < NUM_PORTS; k++) begin : g_window
      logic [POSITION_W-1:0] distance;

      assign distance       = position - read_view[PAIR][k];
      assign window_open[k] = (distance < POSITION_W'(WINDOW));
    end

    assign head_distance[s] = position - read_view[PAIR][head_port[s]];

    assign want[s] = (buffer_fill[s] != '0)
                  && (info_fill != 2'd0)
                  && window_open[head_port[s]];

    // Grant stage next to the capture buffer
    logic                  slice_granted;
    logic [1:0]            slice_grant_port;
    logic [POSITION_W-1:0] slice_grant_position;
    logic [SEQUENCE_W-1:0] slice_grant_sequence;

    deint_stage #(.WIDTH(1 + 2 + POSITION_W + SEQUENCE_W), .DEPTH(GRANT_STAGES)) u_grant (
      .clk      (clk),
      .data_in  ({grant_valid[s], grant_port, grant_position, grant_sequence}),
      .data_out ({slice_granted, slice_grant_port, slice_grant_position, slice_grant_sequence})
    );

    always_ff @(posedge clk) begin
      if (slice_granted) begin
        info_port[info_write]     <= slice_grant_port;
        info_position[info_write] <= slice_grant_position;
        info_sequence[info_write] <= slice_grant_sequence;
      end
    end

    always_ff @(posedge clk) begin
      if (!capture_rst_n) begin
        write_index       <= '0;
        read_index        <= '0;
        buffer_fill[s]    <= '0;
        info_write        <= 1'b0;
        info_read         <= 1'b0;
        info_fill         <= 2'd0;
        position          <= '0;
        block_open        <= 1'b0;
        rd_credit[s]      <= 1'b0;
        beat_captured[s]  <= 1'b0;
        block_finished[s] <= 1'b0;
      end else begin
        write_index       <= write_index + ENTRY_W'(rd_valid[s]);
        read_index        <= read_index + ENTRY_W'(pop[s]);
        buffer_fill[s]    <= buffer_fill[s] + (ENTRY_W + 1)'(rd_valid[s]) - (ENTRY_W + 1)'(pop[s]);
        info_write        <= info_write ^ slice_granted;
        info_read         <= info_read ^ (pop[s] && head_last);
        info_fill         <= info_fill + 2'(slice_granted) - 2'(pop[s] && head_last);
        rd_credit[s]      <= pop[s];
        beat_captured[s]  <= rd_valid[s];
        block_finished[s] <= pop[s] && head_last;
        if (pop[s]) begin
          block_open <= !head_last;
        end
        // Position of the head beat, from the grant when a block comes up
        if (pop[s] && !head_last) begin
          position <= position + POSITION_W'(1);
        end else if (pop[s] && (info_fill == 2'd2)) begin
          position <= info_position[!info_read];
        end else if (slice_granted && ((info_fill == 2'd0) || (pop[s] && (info_fill == 2'd1)))) begin
          position <= slice_grant_position;
        end
      end
    end

    assert property (@(posedge clk) disable iff (!capture_rst_n)
                     !(rd_valid[s] && (buffer_fill[s] == (ENTRY_W + 1)'(RD_CREDITS))))
      else $error("capture buffer of slice %0d overrun", s);
    assert property (@(posedge clk) disable iff (!capture_rst_n)
                     !(slice_granted && (info_fill == 2'd2)))
      else $error("third granted block in capture buffer of slice %0d", s);
    assert property (@(posedge clk) disable iff (!capture_rst_n)
                     !((buffer_fill[s] != '0) && (info_fill == 2'd0)))
      else $error("beat from slice %0d without a granted block", s);
  end

  // ==========================================================================
  // Pair arbitration, T2 lane and bus stages
  // ==========================================================================

  // The two slices of a pair share one lane to each port. When both offer a
  // beat to the same port, the beat nearer the port's read pointer goes
  // first. The other one belongs to the next block of that port, which was
  // granted early, and letting it pass would starve the block being sent.
  // The order is taken from the previous cycle to keep the compare off the
  // lane path. It is stale only in the cycle after a head moves on to a new
  // block, and either order is safe, because both beats lie in the window.
  for (genvar p = 0; p < NUM_PAIRS; p++) begin : g_pair
    localparam int FIRST_SLICE = 2 * p;
    localparam int PAIR_SIZE   = (NUM_SLICES - FIRST_SLICE >= 2) ? 2 : 1;

    logic lane_rst_n;

    always_ff @(posedge clk) begin
      lane_rst_n <= &slice_rst_n[FIRST_SLICE +: PAIR_SIZE];
    end

    if (PAIR_SIZE == 2) begin : g_arbiter
      logic clash;
      logic upper_first;

      always_ff @(posedge clk) begin
        upper_first <= head_distance[FIRST_SLICE + 1] < head_distance[FIRST_SLICE];
      end

      assign clash = want[FIRST_SLICE] && want[FIRST_SLICE + 1]
                  && (head_port[FIRST_SLICE] == head_port[FIRST_SLICE + 1]);

      assign pop[FIRST_SLICE]     = want[FIRST_SLICE] && !(clash && upper_first);
      assign pop[FIRST_SLICE + 1] = want[FIRST_SLICE + 1] && !(clash && !upper_first);
    end else begin : g_single
      assign pop[FIRST_SLICE] = want[FIRST_SLICE];
    end

    for (genvar k = 0; k < NUM_PORTS; k++) begin : g_lane
      logic [PAIR_SIZE-1:0]         hit;
      logic [POSITION_W+ITEM_W-1:0] lane_in;

      always_comb begin
        lane_in = '0;
        for (int member = 0; member < PAIR_SIZE; member++) begin
          hit[member] = pop[FIRST_SLICE + member] && (head_port[FIRST_SLICE + member] == 2'(k));
          if (hit[member]) begin
            lane_in = lane_in | {head_position[FIRST_SLICE + member], head_item[FIRST_SLICE + member]};
          end
        end
      end

      always_ff @(posedge clk) begin
        if (!lane_rst_n) begin
          lane_valid[p][k] <= 1'b0;
        end else begin
          lane_valid[p][k] <= |hit;
        end
      end

      deint_data_register #(.WIDTH(POSITION_W + ITEM_W)) u_lane (
        .clk      (clk),
        .in_reset (!lane_rst_n),
        .scan_en  (scan_en),
        .enable   (|hit),
        .data_in  (lane_in),
        .data_out ({lane_position[p][k], lane_item[p][k]})
      );

      deint_stage #(.WIDTH(POSITION_W), .DEPTH(VIEW_STAGES)) u_read_view (
        .clk      (clk),
        .data_in  (read_pointer[k]),
        .data_out (read_view[p][k])
      );
    end
  end

  // ==========================================================================
  // T3 decoder port register
  // ==========================================================================

  for (genvar k = 0; k < NUM_PORTS; k++) begin : g_port
    logic [ITEM_W-1:0]                    slots [WINDOW];
    logic [WINDOW-1:0]                    slot_full;
    logic [WINDOW-1:0]                    slot_turn;
    logic [WINDOW-1:0]                    slot_write;
    logic [ITEM_W-1:0]                    slot_in [WINDOW];
    logic [WINDOW-1:0]                    read_slot;
    logic                                 slot_ready;
    logic [ITEM_W-1:0]                    slot_item;
    logic [NUM_PAIRS-1:0]                 port_lane_valid;
    logic [NUM_PAIRS-1:0][POSITION_W-1:0] port_lane_position;
    logic [NUM_PAIRS-1:0][SLOT_W-1:0]     port_lane_slot;
    logic [NUM_PAIRS-1:0][ITEM_W-1:0]     port_lane_item;
    logic [NUM_PAIRS-1:0]                 match;
    logic [NUM_PAIRS-1:0]                 lane_turn;
    logic [ITEM_W-1:0]                    bypass_item;
    logic [ITEM_W-1:0]                    next_item;
    logic                                 in_turn;
    logic                                 take;
    logic                                 load;
    logic                                 port_reset_n;
    logic                                 output_ready;
    logic                                 output_valid;
    logic [BEAT_W-1:0]                    output_beat;
    logic                                 delivered;

    always_ff @(posedge clk) begin
      port_reset_n <= port_rst_n[k];
    end

    assign slot_ready  = |(slot_full & read_slot);
    assign next_item   = slot_ready ? slot_item : bypass_item;
    assign take        = out_valid[k] && output_ready;
    assign out_free[k] = !out_valid[k] || take;

    // A first beat waits until every older block has started
    assign in_turn = slot_ready ? (|(slot_turn & read_slot)) : (|(match & lane_turn));
    assign load    = out_free[k] && (slot_ready || (|match)) && in_turn;

    assign bypass_load[k] = load && !slot_ready;

    // Bus stage next to the port, so that no lane crosses the band with logic
    // in the same cycle
    for (genvar p = 0; p < NUM_PAIRS; p++) begin : g_bus
      logic                  stage_valid;
      logic [POSITION_W-1:0] stage_position;
      logic [ITEM_W-1:0]     stage_item;
      logic                  stage_clk;

      always_ff @(posedge clk) begin
        if (!port_reset_n) begin
          stage_valid <= 1'b0;
        end else begin
          stage_valid <= lane_valid[p][k];
        end
      end

      deint_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (lane_valid[p][k]),
        .force_on  (!port_reset_n),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        stage_position <= lane_position[p][k];
        stage_item     <= lane_item[p][k];
      end

      assign bus_valid[p][k]    = stage_valid;
      assign bus_position[p][k] = stage_position;
      assign bus_item[p][k]     = stage_item;
    end

    // Every lane beat is written to the slot of its position. The beat at the
    // read pointer also goes straight to the port register when it may, and
    // its slot then stays empty.
    for (genvar p = 0; p < NUM_PAIRS; p++) begin : g_lane_in
      assign port_lane_valid[p]    = bus_valid[p][k];
      assign port_lane_position[p] = bus_position[p][k];
      assign port_lane_slot[p]     = bus_position[p][k][SLOT_W-1:0];
      assign port_lane_item[p]     = bus_item[p][k];
    end

    always_comb begin
      logic [POSITION_W-1:0] position;
      logic [ITEM_W-1:0]     item;

      bypass_item = '0;
      for (int p = 0; p < NUM_PAIRS; p++) begin
        position     = port_lane_position[p];
        item         = port_lane_item[p];
        match[p]     = port_lane_valid[p] && (position == read_pointer[k]);
        lane_turn[p] = !item[ITEM_W-1] || (item[BEAT_W +: SEQUENCE_W] == started_view[k]);
        if (match[p]) begin
          bypass_item = bypass_item | item;
        end
      end
    end

    always_comb begin
      logic [ITEM_W-1:0] item;

      slot_item = '0;
      for (int slot = 0; slot < WINDOW; slot++) begin
        item            = slots[slot];
        slot_turn[slot] = !item[ITEM_W-1] || (item[BEAT_W +: SEQUENCE_W] == started_view[k]);
        if (read_slot[slot]) begin
          slot_item = slot_item | item;
        end
      end
      for (int slot = 0; slot < WINDOW; slot++) begin
        slot_write[slot] = 1'b0;
        slot_in[slot]    = '0;
        for (int p = 0; p < NUM_PAIRS; p++) begin
          if (port_lane_valid[p] && (port_lane_slot[p] == SLOT_W'(slot))) begin
            slot_write[slot] = 1'b1;
            slot_in[slot]    = slot_in[slot] | port_lane_item[p];
          end
        end
      end
    end

    for (genvar slot = 0; slot < WINDOW; slot++) begin : g_slot
      logic              slot_clk;
      logic [ITEM_W-1:0] value;

      deint_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (slot_write[slot]),
        .force_on  (!port_reset_n),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        value <= slot_in[slot];
      end

      assign slots[slot] = value;
    end

    // The port register has a reset, so that no decoder output is unknown
    // after reset. No input port reaches its load, so it sits behind a clock
    // gate like the slots. Its flops are named in the port's scope, which
    // puts them in the port's placement region (flow/deint/floorplan.tcl).
    logic              out_clk;
    logic [BEAT_W-1:0] port_beat;

    deint_clock_gate u_out_clock_gate (
      .clk       (clk),
      .enable    (load),
      .force_on  (!port_reset_n),
      .scan_en   (scan_en),
      .gated_clk (out_clk)
    );

    always_ff @(posedge out_clk) begin
      if (!port_reset_n) begin
        port_beat <= '0;
      end else begin
        port_beat <= next_item[BEAT_W-1:0];
      end
    end

    assign out_beat[k] = port_beat;

    always_ff @(posedge clk) begin
      if (!port_reset_n) begin
        slot_full         <= '0;
        out_valid[k]      <= 1'b0;
        read_pointer[k]   <= '0;
        read_slot         <= WINDOW'(1);
        start_pulse[k]    <= 1'b0;
        port_taken[k]     <= 1'b0;
        port_block_out[k] <= 1'b0;
      end else begin
        for (int slot = 0; slot < WINDOW; slot++) begin
          if (slot_write[slot]) begin
            slot_full[slot] <= !(bypass_load[k] && read_slot[slot]);
          end else if (load && read_slot[slot]) begin
            slot_full[slot] <= 1'b0;
          end
        end
        out_valid[k]      <= load || (out_valid[k] && !take);
        read_pointer[k]   <= read_pointer[k] + POSITION_W'(load);
        if (load) begin
          read_slot <= {read_slot[WINDOW-2:0], read_slot[WINDOW-1]};
        end
        start_pulse[k]    <= load && next_item[ITEM_W-1];
        port_taken[k]     <= delivered;
        port_block_out[k] <= delivered && dec_last[k];
      end
    end

    deint_stage #(.WIDTH(SEQUENCE_W), .DEPTH(1)) u_started_view (
      .clk      (clk),
      .data_in  (started_count),
      .data_out (started_view[k])
    );

    // Output stage. The port register sees the skid register's ready, one
    // cycle old, and dec_ready reaches only the skid register's valid bit and
    // the two event registers above.
    deint_skid_register #(.WIDTH(BEAT_W)) u_skid (
      .clk       (clk),
      .rst_n     (port_reset_n),
      .scan_en   (scan_en),
      .in_valid  (out_valid[k]),
      .in_data   (out_beat[k]),
      .in_ready  (output_ready),
      .out_valid (output_valid),
      .out_data  (output_beat),
      .out_ready (dec_ready[k] && port_sync_n[k])
    );

    assign delivered    = dec_valid[k] && dec_ready[k];
    assign dec_valid[k] = output_valid && port_sync_n[k];
    assign dec_data[k]  = output_beat[DATA_W-1:0];
    assign dec_tag[k]   = output_beat[DATA_W +: TAG_W];
    assign dec_last[k]  = output_beat[LAST_BIT];

    for (genvar p = 0; p < NUM_PAIRS; p++) begin : g_check
      assert property (@(posedge clk) disable iff (!port_reset_n)
                       !(bus_valid[p][k] && ((bus_position[p][k] - read_pointer[k]) >= POSITION_W'(WINDOW))))
        else $error("beat for port %0d outside its window", k);
    end
    assert property (@(posedge clk) disable iff (!port_reset_n) (slot_write & slot_full) == '0)
      else $error("slot of port %0d written twice", k);
    assert property (@(posedge clk) disable iff (!port_reset_n)
                     read_slot == (WINDOW'(1) << read_pointer[k][SLOT_W-1:0]))
      else $error("read slot of port %0d out of step", k);
  end

  // ==========================================================================
  // Start order
  // ==========================================================================

  // Blocks start one at a time in grant order, so at most one port starts a
  // block in any cycle and the count of started blocks is a plain counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_count <= '0;
    end else begin
      started_count <= started_count + SEQUENCE_W'(|start_pulse);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) (start_pulse & (start_pulse - 4'd1)) == 4'd0)
    else $error("two blocks started in one cycle");

  // ==========================================================================
  // Latency from slice output register to port register
  // ==========================================================================

  // A beat that finds no other beat ahead of it in the capture buffer, wins
  // its lane and is taken by the port register on arrival is in the port
  // register four cycles after it left the slice output register. The probe
  // registers only feed the assertion.
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_latency
    localparam int PAIR = s / 2;

    logic                   probe_captured;
    logic                   probe_popped;
    logic                   probe_staged;
    logic                   probe_arrived;
    logic [1:0]             probe_port;
    logic [1:0]             probe_staged_port;
    logic [1:0]             probe_arrival_port;
    logic [POSITION_W-1:0]  probe_position;
    logic [POSITION_W-1:0]  probe_staged_position;
    logic [3:0][BEAT_W-1:0] probe_beat;

    always_ff @(posedge clk) begin
      probe_captured <= rd_valid[s]
                     && ((buffer_fill[s] == '0) || ((buffer_fill[s] == (ENTRY_W + 1)'(1)) && pop[s]));
      probe_popped   <= probe_captured && pop[s];
      probe_staged   <= probe_popped;
      probe_arrived  <= probe_staged
                     && bypass_load[probe_staged_port]
                     && (read_pointer[probe_staged_port] == probe_staged_position)
                     && (bus_position[PAIR][probe_staged_port] == probe_staged_position);
      if (pop[s]) begin
        probe_port     <= head_port[s];
        probe_position <= head_position[s];
      end
      probe_staged_port     <= probe_port;
      probe_staged_position <= probe_position;
      probe_arrival_port    <= probe_staged_port;
      probe_beat[0]         <= {rd_last[s], rd_tag[s], rd_data[s]};
      probe_beat[1]         <= probe_beat[0];
      probe_beat[2]         <= probe_beat[1];
      probe_beat[3]         <= probe_beat[2];
    end

    assert property (@(posedge clk) disable iff (!slice_rst_n[s] || !port_rst_n[probe_arrival_port])
                     !probe_arrived
                     || (out_valid[probe_arrival_port] && (out_beat[probe_arrival_port] == probe_beat[3])))
      else $error("beat of slice %0d late at port %0d", s, probe_arrival_port);
  end

endmodule
