// ----------------------------------------------------------------------------
// deint_distributor.sv  Stream input, descriptor check and slice choice
// ----------------------------------------------------------------------------

module deint_distributor
  import deint_pkg::*;
#(
  parameter int NUM_SLICES  = 6,
  parameter int WR_CREDITS  = 16,
  parameter int HOLD_CYCLES = 10
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     stream_rst_n,
  input  logic                                     scan_en,

  input  logic [BEAT_LLRS*LLR_W-1:0]               s_axis_tdata,
  input  logic [DESC_W-1:0]                        s_axis_tuser,
  input  logic                                     s_axis_tvalid,
  input  logic                                     s_axis_tlast,
  output logic                                     s_axis_tready,

  input  logic                                     enable,
  input  logic [NUM_SLICES-1:0]                    slice_mask,

  input  logic [NUM_SLICES-1:0]                    credit_return,
  input  logic [NUM_SLICES-1:0]                    block_done,
  input  logic [NUM_SLICES-1:0]                    beat_read,

  output logic [NUM_SLICES-1:0]                    wr_valid,
  output logic [NUM_SLICES-1:0]                    wr_first,
  output logic [NUM_SLICES-1:0]                    wr_last,
  output logic [NUM_SLICES-1:0]                    wr_abort,
  output logic [NUM_SLICES-1:0][BEAT_LLRS*LLR_W-1:0] wr_data,
  output logic [NUM_SLICES-1:0][DESC_W-1:0]        wr_desc,

  output logic                                     assign_valid,
  output logic                                     abort_valid,
  output logic [2:0]                               event_slice,
  output logic [LENGTH_W-4:0]                      event_beats,

  output logic                                     event_block_in,
  output logic                                     event_block_dropped,
  output logic                                     event_descriptor,
  output logic                                     event_beat_count,
  output logic                                     event_stall
);

  localparam int DATA_W    = BEAT_LLRS * LLR_W;
  localparam int CREDIT_W  = $clog2(WR_CREDITS + 1);
  localparam int HOLD_W    = $clog2(HOLD_CYCLES + 1);
  localparam int BEATS_W   = LENGTH_W - 3;
  localparam int QUEUED_W  = BEATS_W + 1;
  localparam int EXPECT_W  = COUNT_W - 4;

  // ==========================================================================
  // Stream input stage
  // ==========================================================================

  // The stage loads every cycle, so the pins drive registers alone. Credits,
  // block state and the target slice are taken from the stage a cycle after
  // the pins, and tready looks one beat further ahead to cover the beat still
  // at the pins.
  logic              tready_q;
  logic              accept;
  logic              s0_valid;
  logic              s0_last;
  logic [DATA_W-1:0] s0_data;
  logic [DESC_W-1:0] s0_desc;

  assign s_axis_tready = tready_q & stream_rst_n;
  assign accept        = s_axis_tvalid & s_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= accept;
    end
  end

  // The input registers stay on the free clock, so that their hold at the
  // pins counts from the same clock arrival as the other port registers. A
  // clock gate's branch came about 300 ps late at the top (run 12).
  always_ff @(posedge clk) begin
    s0_last <= s_axis_tlast;
    s0_data <= s_axis_tdata;
    s0_desc <= s_axis_tuser;
  end

  // Block state after the beats that left the input stage
  logic       open_block;
  logic [2:0] block_slice;
  logic [2:0] first_slice;
  logic [2:0] next_slice;
  logic       s0_first;
  logic [2:0] s0_target;

  assign s0_first  = !open_block;
  assign s0_target = s0_first ? first_slice : block_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_block  <= 1'b0;
      block_slice <= 3'd0;
    end else if (s0_valid) begin
      open_block  <= !s0_last;
      block_slice <= s0_target;
    end
  end

  // ==========================================================================
  // Descriptor check
  // ==========================================================================

  logic [LENGTH_W-1:0]       length;
  logic [COUNT_W-1:0]        count;
  logic [START_W-1:0]        start;
  logic [FILLER_START_W-1:0] filler_start;
  logic [FILLER_COUNT_W-1:0] filler_count;
  logic [FILLER_COUNT_W:0]   filler_end;
  logic [EXPECT_W-1:0]       expected_beats;
  logic [BEATS_W-1:0]        read_beats;
  logic                      descriptor_error;

  assign length         = s0_desc[LENGTH_LSB +: LENGTH_W];
  assign count          = s0_desc[COUNT_LSB +: COUNT_W];
  assign start          = s0_desc[START_LSB +: START_W];
  assign filler_start   = s0_desc[FILLER_START_LSB +: FILLER_START_W];
  assign filler_count   = s0_desc[FILLER_COUNT_LSB +: FILLER_COUNT_W];
  assign filler_end     = {1'b0, filler_count} + (FILLER_COUNT_W + 1)'(filler_start);
  assign expected_beats = EXPECT_W'(({1'b0, count} + (COUNT_W + 1)'(BEAT_LLRS - 1)) >> 5);
  assign read_beats     = BEATS_W'(length >> 3);

  assign descriptor_error = (length[2:0] != 3'd0)
                          || (length == '0)
                          || (length > LENGTH_W'(MAX_LENGTH))
                          || (count[2:0] != 3'd0)
                          || (count == '0)
                          || (LENGTH_W'(start) >= length)
                          || (LENGTH_W'(filler_start) > length)
                          || (filler_end > (FILLER_COUNT_W + 1)'(length));

  // ==========================================================================
  // Beat count and forwarding
  // ==========================================================================

  logic                forwarding;
  logic                counting;
  logic                block_error;
  logic [EXPECT_W-1:0] beats_left;
  logic [BEATS_W-1:0]  block_beats;

  logic [EXPECT_W-1:0] left_before;
  logic                checking;
  logic                final_beat;
  logic                mismatch;
  logic                descriptor_bad;
  logic                block_bad;
  logic                passing;
  logic                send;
  logic                send_last;
  logic                send_abort;
  logic                start_block;

  assign left_before    = s0_first ? expected_beats : beats_left;
  assign checking       = s0_first || counting;
  assign final_beat     = checking && (left_before == EXPECT_W'(1));
  assign mismatch       = checking && (s0_last != final_beat);
  assign descriptor_bad = s0_first && descriptor_error;
  assign block_bad      = s0_first ? (descriptor_bad || mismatch) : (block_error || mismatch);

  // A block whose first beat already breaks the beat count never reaches a slice
  assign passing     = s0_first ? !(descriptor_error || mismatch) : forwarding;
  assign send        = s0_valid && passing;
  assign send_last   = send && s0_last && !mismatch;
  assign send_abort  = send && mismatch;
  assign start_block = send && s0_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forwarding  <= 1'b0;
      counting    <= 1'b0;
      block_error <= 1'b0;
      beats_left  <= '0;
      block_beats <= '0;
    end else if (s0_valid) begin
      forwarding  <= passing && !mismatch && !s0_last;
      counting    <= checking && !mismatch && !s0_last;
      block_error <= block_bad && !s0_last;
      beats_left  <= left_before - EXPECT_W'(1);
      if (s0_first) begin
        block_beats <= read_beats;
      end
    end
  end

  // ==========================================================================
  // Slice state
  // ==========================================================================

  // Assignments, aborts and refunds are applied from the decision stage
  // registers, one cycle after the decision
  logic                                refund_valid;
  logic [QUEUED_W-1:0]                 event_change;
  logic [NUM_SLICES-1:0][1:0]          held;
  logic [NUM_SLICES-1:0][QUEUED_W-1:0] queued;
  logic [NUM_SLICES-1:0]               assigned;
  logic [NUM_SLICES-1:0]               aborted;
  logic [NUM_SLICES-1:0]               refunded;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice_state
    assign assigned[s] = assign_valid && (event_slice == 3'(s));
    assign aborted[s]  = abort_valid && (event_slice == 3'(s));
    assign refunded[s] = refund_valid && (event_slice == 3'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held[s]   <= 2'd0;
        queued[s] <= '0;
      end else begin
        held[s]   <= held[s] + 2'(assigned[s]) - 2'(aborted[s]) - 2'(block_done[s]);
        queued[s] <= queued[s]
                   + ((assigned[s] || aborted[s]) ? event_change : '0)
                   - QUEUED_W'(beat_read[s]);
      end
    end
  end

  // ==========================================================================
  // Slice choice
  // ==========================================================================

  // The slice whose queued reads end first, lowest index on a tie, among those
  // with a free side. Reads are compared a cycle ahead, so the choice itself
  // is a one-hot pick. Slices with a block in the decision stage or in the
  // register after it are left out, as held does not count those blocks yet.
  logic [NUM_SLICES-1:0][NUM_SLICES-1:0] ahead;
  logic [NUM_SLICES-1:0]                 eligible;
  logic [NUM_SLICES-1:0]                 choice;
  logic                                  choice_valid;
  logic [2:0]                            choice_slice;

  for (genvar i = 0; i < NUM_SLICES; i++) begin : g_ahead
    for (genvar j = 0; j < NUM_SLICES; j++) begin : g_pair
      if (i < j) begin : g_lower
        always_ff @(posedge clk) begin
          ahead[i][j] <= (queued[i] <= queued[j]);
        end
      end else if (i > j) begin : g_higher
        always_ff @(posedge clk) begin
          ahead[i][j] <= !(queued[j] <= queued[i]);
        end
      end else begin : g_self
        assign ahead[i][j] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      eligible[s] = slice_mask[s]
                 && (held[s] != 2'd2)
                 && !(s0_valid && s0_first && (s0_target == 3'(s)))
                 && !(assign_valid && (event_slice == 3'(s)));
    end
    for (int i = 0; i < NUM_SLICES; i++) begin
      choice[i] = eligible[i] && ((eligible & ~ahead[i]) == '0);
    end
    choice_valid = |eligible;
    choice_slice = 3'd0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (choice[s]) begin
        choice_slice = choice_slice | 3'(s);
      end
    end
  end

  // The choice is registered with the tready that was checked for it, and
  // once more to meet its first beat in the input stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_slice  <= 3'd0;
      first_slice <= 3'd0;
    end else begin
      next_slice  <= choice_slice;
      first_slice <= next_slice;
    end
  end

  // ==========================================================================
  // Credits and tready
  // ==========================================================================

  logic [NUM_SLICES-1:0][CREDIT_W-1:0] credits;
  logic [NUM_SLICES-1:0]               one_credit;
  logic [NUM_SLICES-1:0]               two_credits;
  logic [NUM_SLICES-1:0]               three_credits;
  logic [NUM_SLICES-1:0]               stage_onehot;
  logic [NUM_SLICES-1:0]               pin_onehot;
  logic [NUM_SLICES-1:0]               room_for_one;
  logic [NUM_SLICES-1:0]               room_for_two;
  logic                                open_after;
  logic [2:0]                          slice_after;
  logic [2:0]                          pin_slice;
  logic [HOLD_W-1:0]                   hold_count;
  logic                                hold_done;
  logic                                boundary_ready;
  logic                                ready_if_idle;
  logic                                ready_if_middle;
  logic                                ready_if_end;

  // Beats are charged from the input stage and refunded if discarded
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_credits
    logic [CREDIT_W-1:0] credits_kept;
    logic [CREDIT_W-1:0] credits_charged;

    assign stage_onehot[s]  = s0_valid && (s0_target == 3'(s));
    assign pin_onehot[s]    = (pin_slice == 3'(s));
    assign one_credit[s]    = (credits[s] != '0);
    assign two_credits[s]   = (credits[s] > CREDIT_W'(1));
    assign three_credits[s] = (credits[s] > CREDIT_W'(2));

    // Room for one or two more beats besides the one in the input stage
    assign room_for_one[s] = stage_onehot[s] ? two_credits[s] : one_credit[s];
    assign room_for_two[s] = stage_onehot[s] ? three_credits[s] : two_credits[s];

    assign credits_kept    = credits[s] + CREDIT_W'(credit_return[s]) + CREDIT_W'(refunded[s]);
    assign credits_charged = credits_kept - CREDIT_W'(1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[s] <= CREDIT_W'(WR_CREDITS);
      end else if (stage_onehot[s]) begin
        credits[s] <= credits_charged;
      end else begin
        credits[s] <= credits_kept;
      end
    end
  end

  // Block state once the input stage has moved on, and the slice of a beat
  // taken at the pins in this cycle
  assign open_after  = s0_valid ? !s0_last : open_block;
  assign slice_after = s0_valid ? s0_target : block_slice;
  assign pin_slice   = open_after ? slice_after : next_slice;

  assign hold_done      = (hold_count == HOLD_W'(HOLD_CYCLES));
  assign boundary_ready = hold_done && enable && choice_valid;

  // The three cases for the beat at the pins are prepared from registers,
  // and the pins only select among them. Credits returned in this cycle are
  // not counted, to keep the path short.
  assign ready_if_idle   = open_after ? room_for_one[slice_after] : (boundary_ready && (|(choice & room_for_one)));
  assign ready_if_middle = room_for_two[pin_slice];
  assign ready_if_end    = open_after
                        && boundary_ready
                        && (|(choice & ((pin_onehot & room_for_two) | (~pin_onehot & room_for_one))));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
      tready_q   <= 1'b0;
    end else begin
      if (!hold_done) begin
        hold_count <= hold_count + HOLD_W'(1);
      end
      // A one-beat block leaves one idle cycle before the next first beat
      if (!accept) begin
        tready_q <= ready_if_idle;
      end else if (s_axis_tlast) begin
        tready_q <= ready_if_end;
      end else begin
        tready_q <= ready_if_middle;
      end
    end
  end

  // ==========================================================================
  // Decision stage
  // ==========================================================================

  logic [NUM_SLICES-1:0] s1_valid;
  logic                  s1_first;
  logic                  s1_last;
  logic                  s1_abort;
  logic [DATA_W-1:0]     s1_data_n;
  logic [DESC_W-1:0]     s1_desc_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid            <= '0;
      s1_first            <= 1'b0;
      s1_last             <= 1'b0;
      s1_abort            <= 1'b0;
      assign_valid        <= 1'b0;
      abort_valid         <= 1'b0;
      refund_valid        <= 1'b0;
      event_slice         <= 3'd0;
      event_beats         <= '0;
      event_change        <= '0;
      event_block_in      <= 1'b0;
      event_block_dropped <= 1'b0;
      event_descriptor    <= 1'b0;
      event_beat_count    <= 1'b0;
    end else begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        s1_valid[s] <= send && (s0_target == 3'(s));
      end
      s1_first            <= s0_first;
      s1_last             <= send_last;
      s1_abort            <= send_abort;
      assign_valid        <= start_block;
      abort_valid         <= send_abort;
      refund_valid        <= s0_valid && !passing;
      event_slice         <= s0_target;
      event_beats         <= s0_first ? read_beats : block_beats;
      event_change        <= s0_first ? QUEUED_W'(read_beats) : -QUEUED_W'(block_beats);
      event_block_in      <= s0_valid && s0_last && !block_bad;
      event_block_dropped <= s0_valid && s0_last && block_bad;
      event_descriptor    <= s0_valid && descriptor_bad;
      event_beat_count    <= s0_valid && mismatch;
    end
  end

  // Stall cycles count from the release of the pin synchronizer
  always_ff @(posedge clk) begin
    event_stall <= s_axis_tvalid && !s_axis_tready && stream_rst_n;
  end

  // The decision stage's data registers drive their flops' inverted outputs,
  // which saves an inverter a bit (ASAP7's flops have QN alone). The write
  // stages invert them back.
  deint_data_register #(.WIDTH(DATA_W), .INVERTED(1'b1)) u_s1_data (
    .clk      (clk),
    .in_reset (!rst_n),
    .scan_en  (scan_en),
    .enable   (send),
    .data_in  (s0_data),
    .data_out (s1_data_n)
  );

  deint_data_register #(.WIDTH(DESC_W), .INVERTED(1'b1)) u_s1_desc (
    .clk      (clk),
    .in_reset (!rst_n),
    .scan_en  (scan_en),
    .enable   (start_block),
    .data_in  (s0_desc),
    .data_out (s1_desc_n)
  );

  // ==========================================================================
  // Write stage, one per slice
  // ==========================================================================

  // Each slice has its own stage above its write port, so that the bus runs
  // along the north band once. A stage shared by two slices sent every bit
  // 215 um along the band to both ports, which the band's tracks could not
  // carry.
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_stage
    logic              stage_valid_n;
    logic              stage_first_n;
    logic              stage_last_n;
    logic              stage_abort_n;
    logic [DATA_W-1:0] stage_data;
    logic [DESC_W-1:0] stage_desc;
    logic              stage_rst_n;

    // Each stage resets from a register of its own beside it, as the capture
    // buffers and ports do, so that the reset's run along the band to the
    // stage has a cycle of its own ahead of the stage's clock gate and flags.
    // The stage leaves reset one cycle after the distributor, while the
    // decision stage still holds no beat.
    deint_stage #(.WIDTH(1), .DEPTH(1)) u_stage_reset (
      .clk      (clk),
      .data_in  (rst_n),
      .data_out (stage_rst_n)
    );

    // The flags of the six stages hold the same values, and synthesis merges
    // equal registers into one, which then drives all six slices from one
    // end of the strip. Keep holds one register for each stage. As the
    // payload does, the flags are stored inverted, so that the flop's QN
    // drives the slice's pin with no inverter behind it: the inverter of a
    // flag was placed apart from its stage, and slice 5's valid ran about
    // 700 um from the stage to the inverter and back (run 25, -243.0 ps).
    (* keep *)
    always_ff @(posedge clk) begin
      if (!stage_rst_n) begin
        stage_valid_n <= 1'b1;
        stage_first_n <= 1'b1;
        stage_last_n  <= 1'b1;
        stage_abort_n <= 1'b1;
      end else begin
        stage_valid_n <= !s1_valid[s];
        stage_first_n <= !s1_first;
        stage_last_n  <= !s1_last;
        stage_abort_n <= !s1_abort;
      end
    end

    // The decision stage holds the complement of the beat, so this stage
    // stores the complement again and drives the true value.
    deint_data_register #(.WIDTH(DATA_W + DESC_W), .INVERTED(1'b1)) u_stage_payload (
      .clk      (clk),
      .in_reset (!stage_rst_n),
      .scan_en  (scan_en),
      .enable   (s1_valid[s]),
      .data_in  ({s1_desc_n, s1_data_n}),
      .data_out ({stage_desc, stage_data})
    );

    assign wr_valid[s] = !stage_valid_n;
    assign wr_first[s] = !stage_first_n;
    assign wr_last[s]  = !stage_last_n;
    assign wr_abort[s] = !stage_abort_n;
    assign wr_data[s]  = stage_data;
    assign wr_desc[s]  = stage_desc;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) credits[s] <= CREDIT_W'(WR_CREDITS))
      else $error("write credits of slice %0d above %0d", s, WR_CREDITS);
    assert property (@(posedge clk) disable iff (!rst_n) !(stage_onehot[s] && !one_credit[s]))
      else $error("beat taken for slice %0d without a credit", s);
    assert property (@(posedge clk) disable iff (!rst_n) !(assigned[s] && (held[s] == 2'd2)))
      else $error("block sent to slice %0d without a free side", s);
    assert property (@(posedge clk) disable iff (!rst_n) !((aborted[s] || block_done[s]) && (held[s] == 2'd0)))
      else $error("side of slice %0d freed twice", s);
  end

endmodule
