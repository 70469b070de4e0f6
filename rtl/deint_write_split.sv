// ----------------------------------------------------------------------------
// deint_write_split.sv  Beats to write-group operations
// ----------------------------------------------------------------------------

module deint_write_split
  import deint_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   head_valid,
  input  logic                   head_first,
  input  logic                   head_last,
  input  logic                   head_abort,
  input  logic [255:0]           head_data,
  input  logic [LENGTH_W-4:0]    head_words,
  input  logic [COUNT_W-4:0]     head_count_words,
  input  logic [3:0]             head_order,
  output logic                   head_pop,

  input  logic                   free_valid,
  input  logic                   free_side,
  output logic                   take,
  output logic                   take_side,

  output logic                   op_valid,
  output logic                   op_later,
  output logic                   op_side,
  output logic                   op_half,
  output logic [ROW_W-1:0]       op_row,
  output logic [3:0]             op_mask,
  output logic [3:0][63:0]       op_data,
  output logic                   op_last,
  output logic                   op_abort,
  input  logic                   op_ready
);

  localparam int WORD_W    = POS_W - 3;
  localparam int WORDS_W   = LENGTH_W - 3;
  localparam int E_WORDS_W = COUNT_W - 3;

  // Word (distance mod words) for a distance of 0 to 3 past the end of a pass
  function automatic logic [1:0] wrap_small(input logic [1:0] distance, input logic [WORDS_W-1:0] words);
    if (words == WORDS_W'(1)) begin
      return 2'd0;
    end
    if (words == WORDS_W'(2)) begin
      return {1'b0, distance[0]};
    end
    if (words == WORDS_W'(3) && distance == 2'd3) begin
      return 2'd0;
    end
    return distance;
  endfunction

  // The most negative LLR is stored as -127
  function automatic logic [63:0] clip_word(input logic [63:0] word);
    logic [63:0] clipped;
    for (int llr = 0; llr < 8; llr++) begin
      clipped[8*llr +: 8] = (word[8*llr +: 8] == 8'h80) ? 8'h81 : word[8*llr +: 8];
    end
    return clipped;
  endfunction

  typedef struct packed {
    logic [3:0][WORD_W-1:0] word;
    logic [3:0][2:0]        bank;
    logic [3:0]             valid;
    logic [3:0]             first_pass;
    logic [WORD_W-1:0]      after_word;
    logic [WORDS_W-1:0]     after_to_wrap;
    logic [WORDS_W-1:0]     after_first_left;
    logic [E_WORDS_W-1:0]   after_left;
  } plan_t;

  // Slots of one beat. The position is kept as distances to the end of the
  // pass, of the first pass and of the block, so that every slot needs only
  // a comparison with a constant.
  function automatic plan_t plan_beat(
    input logic [WORD_W-1:0]    base_word,
    input logic [WORDS_W-1:0]   to_wrap,
    input logic [WORDS_W-1:0]   first_left,
    input logic [E_WORDS_W-1:0] left,
    input logic [WORDS_W-1:0]   words,
    input logic [3:0]           n
  );
    plan_t                  plan;
    logic [3:0][WORD_W-1:0] word;
    logic [3:0][2:0]        bank;
    logic [3:0]             valid;
    logic [3:0]             first_pass;
    logic [WORD_W-1:0]      after_word;
    logic [WORD_W-1:0]      slot_word;
    for (int slot = 0; slot < 4; slot++) begin
      valid[slot]      = left > E_WORDS_W'(slot);
      first_pass[slot] = first_left > WORDS_W'(slot);
      if (to_wrap > WORDS_W'(slot)) begin
        slot_word  = base_word + WORD_W'(slot);
        bank[slot] = bank_of({slot_word, 3'b000}, n);
      end else begin
        // Words after a wrap are below 4, in row 0, where h is 0
        slot_word  = WORD_W'(wrap_small(2'(slot) - to_wrap[1:0], words));
        bank[slot] = slot_word[2:0];
      end
      word[slot] = slot_word;
    end
    plan.word       = word;
    plan.bank       = bank;
    plan.valid      = valid;
    plan.first_pass = first_pass;

    if (to_wrap > WORDS_W'(4)) begin
      after_word         = base_word + WORD_W'(4);
      plan.after_to_wrap = to_wrap - WORDS_W'(4);
    end else begin
      after_word         = WORD_W'(wrap_small(2'(3'd4 - 3'(to_wrap)), words));
      plan.after_to_wrap = words - WORDS_W'(after_word[1:0]);
    end
    plan.after_word = after_word;

    plan.after_first_left = (first_left > WORDS_W'(4)) ? first_left - WORDS_W'(4) : '0;
    plan.after_left       = (left > E_WORDS_W'(4)) ? left - E_WORDS_W'(4) : '0;
    return plan;
  endfunction

  logic                 in_reset;

  assign in_reset = !rst_n;

  // --------------------------------------------------------------------------
  // Slots of the head beat
  // --------------------------------------------------------------------------

  logic                 block_side;
  logic [3:0]           block_n;
  logic [WORDS_W-1:0]   block_words;
  logic [WORD_W-1:0]    next_word;
  logic [WORDS_W-1:0]   next_to_wrap;
  logic [WORDS_W-1:0]   next_first_left;
  logic [E_WORDS_W-1:0] next_left;

  plan_t                start_plan;
  plan_t                later_plan;
  plan_t                plan;
  logic                 tail_open;

  // Both plans are formed in parallel, so the head's descriptor only passes
  // the short first-beat logic
  assign start_plan = plan_beat('0, head_words, head_words, head_count_words, head_words, head_order);
  assign later_plan = plan_beat(next_word, next_to_wrap, next_first_left, next_left, block_words, block_n);
  assign plan       = head_first ? start_plan : later_plan;

  // The last piece stays open when the next beat continues its group
  assign tail_open = plan.valid[3] && plan.after_word[1:0] != 2'b00 && !head_last && !head_abort;

  // --------------------------------------------------------------------------
  // Head handshake
  // --------------------------------------------------------------------------

  logic starts_block;
  logic discard;
  logic beat_free;
  logic beat_load;
  logic beat_valid;
  logic beat_done;

  // A first beat that is also an abort beat is a whole block with no data,
  // so it is dropped without taking a side.
  assign starts_block = head_first && !head_abort;
  assign discard      = head_first && head_abort;

  assign beat_free = !beat_valid || (op_ready && beat_done);
  assign head_pop  = head_valid && beat_free && (!starts_block || free_valid);
  assign beat_load = head_pop && !discard;
  assign take      = head_pop && starts_block;
  assign take_side = free_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_side <= 1'b0;
      block_n    <= 4'd3;
    end else if (take) begin
      block_side <= free_side;
      block_n    <= head_order;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      block_words <= head_words;
    end
    if (beat_load) begin
      next_word       <= plan.after_word;
      next_to_wrap    <= plan.after_to_wrap;
      next_first_left <= plan.after_first_left;
      next_left       <= plan.after_left;
    end
  end

  // --------------------------------------------------------------------------
  // Beat register
  // --------------------------------------------------------------------------

  logic                   beat_last;
  logic                   beat_abort;
  logic                   beat_tail_open;
  logic [3:0]             beat_remaining;
  logic [3:0][WORD_W-1:0] beat_word;
  logic [3:0][2:0]        beat_bank;
  logic [3:0]             beat_first_pass;
  logic [3:0][63:0]       beat_data;
  logic                   beat_clk;
  logic                   op_take;
  logic                   merge_tail;
  logic [3:0]             piece;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid     <= 1'b0;
      beat_remaining <= '0;
    end else if (beat_load) begin
      beat_valid     <= 1'b1;
      beat_remaining <= head_abort ? 4'b0000 : plan.valid;
    end else if (op_take) begin
      beat_valid     <= !beat_done;
      beat_remaining <= beat_remaining & ~piece;
    end
  end

  // Gated with the load, so the late pop drives one clock gate
  deint_clock_gate u_beat_clock_gate (
    .clk       (clk),
    .enable    (beat_load),
    .force_on  (in_reset),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_last       <= head_last;
    beat_abort      <= head_abort;
    beat_tail_open  <= tail_open;
    beat_word       <= plan.word;
    beat_bank       <= plan.bank;
    beat_first_pass <= plan.first_pass;
    beat_data       <= head_data;
  end

  // --------------------------------------------------------------------------
  // Pieces
  // --------------------------------------------------------------------------

  // A piece runs from the lowest remaining slot up to the next slot that
  // starts a write group, which includes every wrap to position 0. The
  // next piece is found as well, because an open tail goes to the carry in
  // the same cycle.
  logic [3:0]            next_piece;
  logic [3:0]            rest;
  logic [3:0]            lead;
  logic [3:0]            next_lead;
  logic                  seen;
  logic                  in_piece;
  logic [3:0]            starts_group;
  logic [3:0][1:0]       slot_lane;
  logic [3:0]            slot_half;
  logic [3:0][ROW_W-1:0] slot_row;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign starts_group[slot] = (beat_word[slot][1:0] == 2'b00);
    assign slot_lane[slot]    = beat_bank[slot][1:0];
    assign slot_half[slot]    = beat_bank[slot][2];
    assign slot_row[slot]     = beat_word[slot][WORD_W-1:3];
  end

  always_comb begin
    seen     = 1'b0;
    in_piece = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      lead[slot]  = beat_remaining[slot] && !seen;
      in_piece    = beat_remaining[slot] && (lead[slot] || (in_piece && !starts_group[slot]));
      piece[slot] = in_piece;
      seen        = seen || beat_remaining[slot];
    end

    rest     = beat_remaining & ~piece;
    seen     = 1'b0;
    in_piece = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      next_lead[slot]  = rest[slot] && !seen;
      in_piece         = rest[slot] && (next_lead[slot] || (in_piece && !starts_group[slot]));
      next_piece[slot] = in_piece;
      seen             = seen || rest[slot];
    end

    merge_tail = beat_tail_open && rest != 4'b0000 && (rest & ~next_piece) == 4'b0000;
    beat_done  = (rest == 4'b0000) || merge_tail;
  end

  // --------------------------------------------------------------------------
  // Carry
  // --------------------------------------------------------------------------

  // Words of a group that the next beat completes wait here, so a pass that
  // starts inside a group still gives one operation a beat
  logic [3:0]       carry_mask;
  logic [3:0][63:0] carry_data;
  logic [3:0]       tail_mask;
  logic [3:0][63:0] tail_data;
  logic             carry_clk;

  always_comb begin
    tail_mask = '0;
    tail_data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (next_piece[slot] && slot_lane[slot] == 2'(lane)) begin
          tail_mask[lane] = 1'b1;
          tail_data[lane] = tail_data[lane] | beat_data[slot];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || take) begin
      carry_mask <= '0;
    end else if (op_take) begin
      carry_mask <= merge_tail ? tail_mask : 4'b0000;
    end
  end

  deint_clock_gate u_carry_clock_gate (
    .clk       (clk),
    .enable    (op_take && merge_tail),
    .force_on  (in_reset),
    .scan_en   (scan_en),
    .gated_clk (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry_data <= tail_data;
  end

  // --------------------------------------------------------------------------
  // Operation
  // --------------------------------------------------------------------------

  always_comb begin
    op_later = 1'b0;
    op_half  = 1'b0;
    op_row   = '0;

    for (int slot = 0; slot < 4; slot++) begin
      if (lead[slot]) begin
        op_later = !beat_first_pass[slot];
        op_half  = slot_half[slot];
        op_row   = slot_row[slot];
      end
    end

    // An abort drops the carry with the rest of the block
    op_mask = beat_abort ? 4'b0000 : carry_mask;
    for (int lane = 0; lane < 4; lane++) begin
      op_data[lane] = carry_mask[lane] ? carry_data[lane] : 64'd0;
      for (int slot = 0; slot < 4; slot++) begin
        if (piece[slot] && slot_lane[slot] == 2'(lane)) begin
          op_mask[lane] = 1'b1;
          op_data[lane] = op_data[lane] | beat_data[slot];
        end
      end
      if (!op_later) begin
        op_data[lane] = clip_word(op_data[lane]);
      end
    end
  end

  assign op_valid = beat_valid;
  assign op_side  = block_side;
  assign op_last  = beat_last && rest == 4'b0000;
  assign op_abort = beat_abort;
  assign op_take  = op_valid && op_ready;

endmodule
