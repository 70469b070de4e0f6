// ----------------------------------------------------------------------------
// deint_read_pointer.sv  R0 pointer: next eight valid addresses
// ----------------------------------------------------------------------------

// The pointer y = 16 a + b runs a loop that must close in one cycle, so it
// holds no adder or comparator. Even addresses are always valid, and the
// validity of the odd addresses for a .. a + 2 is kept in registers that are
// filled a cycle ahead.

module deint_read_pointer
  import deint_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // Block from the seek
  input  logic                            arm,
  input  logic [LENGTH_W-1:0]             length,
  input  logic [COUNT_W-1:0]              count,
  input  logic [TAG_W-1:0]                tag,
  input  logic                            side,
  input  logic [3:0]                      seek_bits,
  input  logic [POS_W-1:0]                linear_start,
  input  logic [LENGTH_W-1:0]             filler_from,
  input  logic [LENGTH_W-1:0]             filler_to,
  input  logic [LENGTH_W-1:0]             filler_wrap,
  output logic                            idle,
  output logic                            ready_pulse,
  input  logic                            grant,

  // Issue control
  input  logic                            issue,
  output logic                            active,
  output logic                            started,
  output logic                            announced,
  output logic                            block_side,
  output logic [TAG_W-1:0]                block_tag,

  // Group leaving R0
  output logic                            group_last,
  output logic [PORT_LLRS-1:0][ROW_W-1:0] lane_row,
  output logic [PORT_LLRS-1:0][2:0]       lane_llr,
  output logic [PORT_LLRS-1:0][BANKS-1:0] lane_bank,
  output logic [PORT_LLRS-1:0]            lane_read,
  output logic [PORT_LLRS-1:0]            lane_filler
);

  localparam int HIGH_W   = POS_W - 4;
  localparam int WINDOW   = 16;
  localparam int GROUPS_W = LENGTH_W - 2;
  localparam int SIZES    = 11;

  typedef enum logic [2:0] {
    POINTER_IDLE,
    POINTER_TABLES,
    POINTER_RANGE,
    POINTER_WINDOW,
    POINTER_ARMED,
    POINTER_ACTIVE,
    POINTER_ISSUED
  } pointer_state_t;

  // One filler boundary, as groups and lanes still to go
  typedef struct packed {
    logic [GROUPS_W-1:0] groups;
    logic [2:0]          lane;
    logic                passed;
    logic                current;
  } boundary_t;

  pointer_state_t      state;

  // --------------------------------------------------------------------------
  // Block constants
  // --------------------------------------------------------------------------

  logic [SIZES-1:0]    size_onehot;
  logic [3:0]          mother_bits;
  logic [POS_W-1:0]    last_position;
  logic [COUNT_W-1:0]  block_count;
  logic [HIGH_W-1:0]   high_mask;
  logic [HIGH_W-1:0]   last_low;
  logic [7:0]          below_top;
  logic [7:0]          at_top;
  logic [3:0]          count_top;
  logic [HIGH_W-1:0]   count_low;
  logic                send_all;

  always_ff @(posedge clk) begin
    if (arm) begin
      size_onehot   <= SIZES'(1) << (seek_bits - 4'd3);
      mother_bits   <= seek_bits;
      last_position <= POS_W'(length - 1'b1);
      block_count   <= count;
      send_all      <= count >= COUNT_W'(length);
      high_mask     <= (seek_bits >= 4'd4) ? HIGH_W'((HIGH_W'(1) << (seek_bits - 4'd4)) - 1'b1) : '0;
      block_tag     <= tag;
      block_side    <= side;
    end
  end

  // Tables of the block
  logic [15:0][2:0]  digit_bank;
  logic [15:0][2:0]  table_digit_bank;
  logic [3:0]        table_top;
  logic [3:0]        table_count_top;
  logic [7:0]        table_below;
  logic [7:0]        table_at;

  always_comb begin
    table_top       = '0;
    table_count_top = '0;
    for (int s = 1; s < SIZES; s++) begin
      if (size_onehot[s]) begin
        table_top       = 4'(last_position >> (s - 1));
        table_count_top = 4'(block_count >> (s - 1));
      end
    end

    // Bank of the low address digit alone. bank_of is an XOR of bits of p,
    // and the digit and high parts of p share no bit, so a candidate's bank
    // is this entry XOR the bank of its high part.
    for (int d = 0; d < 16; d++) begin
      logic [3:0]       reversed_digit;
      logic [POS_W-1:0] placed;
      reversed_digit      = {1'(d & 1), 1'((d >> 1) & 1), 1'((d >> 2) & 1), 1'((d >> 3) & 1)};
      placed              = POS_W'({reversed_digit, 9'b0} >> (4'd13 - mother_bits));
      table_digit_bank[d] = bank_of(placed, mother_bits);
    end

    // Odd digit 2j + 1 reversed is {1, j[0], j[1], j[2]}. For n = 3 every
    // address is valid, since N = M = 8.
    for (int j = 0; j < 8; j++) begin
      logic [3:0] reversed_odd;
      reversed_odd   = {1'b1, 1'(j & 1), 1'((j >> 1) & 1), 1'((j >> 2) & 1)};
      table_below[j] = size_onehot[0] || (reversed_odd < table_top);
      table_at[j]    = !size_onehot[0] && (reversed_odd == table_top);
    end
  end

  always_ff @(posedge clk) begin
    if (state == POINTER_TABLES) begin
      below_top  <= table_below;
      at_top     <= table_at;
      digit_bank <= table_digit_bank;
      last_low   <= HIGH_W'(last_position) & high_mask;
      count_top  <= table_count_top;
      count_low  <= HIGH_W'(block_count) & high_mask;
    end
  end

  // --------------------------------------------------------------------------
  // Validity of the high part
  // --------------------------------------------------------------------------

  // Results for c = probe shift into registers for c = a .. a + 2. The probe
  // runs three ahead of a once the block starts.
  logic [HIGH_W-1:0] probe;
  logic [HIGH_W-1:0] probe_mirrored;
  logic [HIGH_W-1:0] range_reversed;
  logic [2:0]        range_bank;
  logic [7:0]        range_valid;
  logic              range_sent;
  logic [1:0]        range_step;

  always_comb begin
    for (int bit_index = 0; bit_index < HIGH_W; bit_index++) begin
      probe_mirrored[bit_index] = probe[HIGH_W - 1 - bit_index];
    end
    range_reversed = '0;
    for (int s = 2; s < SIZES; s++) begin
      if (size_onehot[s]) begin
        range_reversed = probe_mirrored >> (SIZES - 1 - s);
      end
    end
    range_bank  = bank_of(POS_W'(range_reversed), mother_bits);
    range_valid = below_top | (at_top & {8{range_reversed <= last_low}});
    range_sent  = range_reversed < count_low;
  end

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------

  // b in three encodings
  logic [WINDOW-1:0]                low_onehot;
  logic [3:0]                       low;
  logic [7:0]                       pair_onehot;
  logic                             odd_low;
  logic [23:0]                      odd_window;
  logic [WINDOW-1:0]                odd_rotated;
  logic [2:0][HIGH_W-1:0]           reversed_high;
  logic [2:0][2:0]                  bank_high;
  logic [2:0]                       sent_high;

  logic [7:0]                       odd_valid;
  logic [8:0][8:0]                  odd_before;
  logic [PORT_LLRS-1:0][WINDOW-1:0] reach;
  logic [PORT_LLRS-1:0][WINDOW-1:0] select;

  // Counts as thermometer codes, bit j set for a count of j or more
  function automatic logic [8:0] merge(input logic [8:0] a, input logic [8:0] b);
    logic [8:0] result;
    result = '0;
    for (int j = 0; j < 9; j++) begin
      for (int i = 0; i <= j; i++) begin
        result[j] = result[j] || (a[i] && b[j - i]);
      end
    end
    return result;
  endfunction

  function automatic logic [8:0] single(input logic bit_value);
    return {7'b0, bit_value, 1'b1};
  endfunction

  function automatic logic at_least(input logic [8:0] tally, input int threshold);
    if (threshold <= 0) begin
      return 1'b1;
    end else if (threshold > 8) begin
      return 1'b0;
    end
    return tally[threshold];
  endfunction

  // Odd addresses 0 .. 15 from the window start
  always_comb begin
    for (int t = 0; t < WINDOW; t++) begin
      odd_rotated[t] = 1'b0;
      for (int j = 0; j < 8; j++) begin
        odd_rotated[t] = odd_rotated[t] || (pair_onehot[j] && odd_window[j + t]);
      end
    end
  end

  always_comb begin
    logic [8:0] pair_01;
    logic [8:0] pair_45;
    logic [8:0] quad_03;

    // Valid odd addresses before odd address m
    pair_01       = merge(single(odd_valid[0]), single(odd_valid[1]));
    pair_45       = merge(single(odd_valid[4]), single(odd_valid[5]));
    quad_03       = merge(pair_01, merge(single(odd_valid[2]), single(odd_valid[3])));
    odd_before[0] = 9'b1;
    odd_before[1] = single(odd_valid[0]);
    odd_before[2] = pair_01;
    odd_before[3] = merge(pair_01, single(odd_valid[2]));
    odd_before[4] = quad_03;
    odd_before[5] = merge(quad_03, single(odd_valid[4]));
    odd_before[6] = merge(quad_03, pair_45);
    odd_before[7] = merge(quad_03, merge(pair_45, single(odd_valid[6])));
    odd_before[8] = merge(quad_03, merge(pair_45, merge(single(odd_valid[6]), single(odd_valid[7]))));
  end

  // Positions 0 .. k hold more than i valid addresses, and lane i takes the
  // position at which the count first exceeds i. From an odd start, position
  // 2m follows odd address m.
  for (genvar lane = 0; lane < PORT_LLRS; lane++) begin : g_reach
    always_comb begin
      for (int m = 0; m < 8; m++) begin
        reach[lane][2 * m]     = odd_low ? at_least(odd_before[m + 1], lane + 1 - m)
                                         : at_least(odd_before[m], lane - m);
        reach[lane][2 * m + 1] = at_least(odd_before[m + 1], lane - m);
      end
      select[lane][0] = reach[lane][0];
      for (int k = 1; k < WINDOW; k++) begin
        select[lane][k] = reach[lane][k] && !reach[lane][k - 1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pointer advance
  // --------------------------------------------------------------------------

  // The eighth valid address is at k, so the pointer moves by k + 1
  logic [WINDOW-1:0] low_at_least;
  logic [WINDOW-1:0] next_low_onehot;
  logic [7:0]        next_pair_onehot;
  logic              next_odd_low;
  logic [3:0]        next_low;
  logic [7:0]        next_odd_valid;
  logic              high_carry;

  always_comb begin
    for (int t = 0; t < WINDOW; t++) begin
      low_at_least[t] = |(low_onehot >> t);
    end

    high_carry      = 1'b0;
    next_odd_valid  = '0;
    next_odd_low    = 1'b0;
    next_low        = '0;
    next_low_onehot = '0;
    for (int k = PORT_LLRS - 1; k < WINDOW; k++) begin
      high_carry   = high_carry || (select[PORT_LLRS - 1][k] && low_at_least[WINDOW - 1 - k]);
      next_odd_low = next_odd_low || (select[PORT_LLRS - 1][k] && (odd_low ^ ((k % 2) == 0)));
      next_low     = next_low | (select[PORT_LLRS - 1][k] ? low + 4'(k + 1) : 4'd0);
      // Next window, (odd_low + k + 1) / 2 odd addresses on
      for (int m = 0; m < 8; m++) begin
        next_odd_valid[m] = next_odd_valid[m]
                         || (select[PORT_LLRS - 1][k]
                             && (odd_low ? odd_rotated[(k + 2) / 2 + m] : odd_rotated[(k + 1) / 2 + m]));
      end
      for (int j = 0; j < WINDOW; j++) begin
        next_low_onehot[j] = next_low_onehot[j]
                          || (select[PORT_LLRS - 1][k] && low_onehot[(j - k - 1 + WINDOW) % WINDOW]);
      end
    end

    for (int j = 0; j < 8; j++) begin
      next_pair_onehot[j] = 1'b0;
      for (int k = PORT_LLRS - 1; k < WINDOW; k++) begin
        next_pair_onehot[j] = next_pair_onehot[j]
                           || (select[PORT_LLRS - 1][k]
                               && (low_onehot[(2 * j - k - 1 + WINDOW) % WINDOW]
                                   || low_onehot[(2 * j - k + WINDOW) % WINDOW]));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Candidates
  // --------------------------------------------------------------------------

  // p = BR_n(16 c + d) = BR_4(d) << (n - 4) | BR_(n-4)(c). For n = 3 the digit
  // moves right by one instead, which gives BR_3 of the address modulo 8.
  logic [WINDOW-1:0][POS_W-1:0] candidate_position;
  logic [WINDOW-1:0][BANKS-1:0] candidate_bank;
  logic [WINDOW-1:0]            candidate_sent;

  always_comb begin
    for (int k = 0; k < WINDOW; k++) begin
      logic [4:0]       sum;
      logic [3:0]       digit;
      logic [POS_W-1:0] placed;
      logic [2:0]       bank;
      logic [2:0]       digit_part;
      logic             carry;
      sum    = 5'(low) + 5'(k);
      carry  = sum[4];
      digit  = {sum[0], sum[1], sum[2], sum[3]};
      placed = POS_W'(digit[3:1]) & {POS_W{size_onehot[0]}};
      for (int s = 1; s < SIZES; s++) begin
        placed = placed | ((POS_W'(digit) << (s - 1)) & {POS_W{size_onehot[s]}});
      end
      candidate_position[k] = placed | POS_W'(carry ? reversed_high[1] : reversed_high[0]);
      digit_part = '0;
      for (int x = 0; x < WINDOW; x++) begin
        digit_part = digit_part | (digit_bank[(x + k) % WINDOW] & {3{low_onehot[x]}});
      end
      bank                  = digit_part ^ (carry ? bank_high[1] : bank_high[0]);
      candidate_bank[k]     = BANKS'(1) << bank;
      candidate_sent[k]     = send_all || (digit < count_top)
                           || (digit == count_top && (carry ? sent_high[1] : sent_high[0]));
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  // Lane i lies at k = i .. 2i + 1, because no two neighbouring addresses are
  // both pruned
  logic [PORT_LLRS-1:0]            lane_sent;
  logic [PORT_LLRS-1:0][POS_W-1:0] lane_position;

  for (genvar lane = 0; lane < PORT_LLRS; lane++) begin : g_lane
    localparam int LAST = (2 * lane + 1 < WINDOW) ? 2 * lane + 1 : WINDOW - 1;

    always_comb begin
      lane_position[lane] = '0;
      lane_bank[lane]     = '0;
      lane_sent[lane]     = 1'b0;
      for (int k = lane; k <= LAST; k++) begin
        lane_position[lane] = lane_position[lane] | (candidate_position[k] & {POS_W{select[lane][k]}});
        lane_bank[lane]     = lane_bank[lane] | (candidate_bank[k] & {BANKS{select[lane][k]}});
        lane_sent[lane]     = lane_sent[lane] || (select[lane][k] && candidate_sent[k]);
      end
    end

    assign lane_row[lane] = lane_position[lane][POS_W-1:6];
    assign lane_llr[lane] = lane_position[lane][2:0];
  end

  // Filler lanes, by output position q = 8 j + i in [from, to) or [0, wrap)
  boundary_t [2:0] boundary;
  logic      [2:0][PORT_LLRS-1:0] reached;

  logic [2:0][LENGTH_W-1:0] boundary_start;

  assign boundary_start = {filler_wrap, filler_to, filler_from};

  for (genvar b = 0; b < 3; b++) begin : g_boundary
    always_ff @(posedge clk) begin
      if (arm) begin
        boundary[b].groups  <= GROUPS_W'(boundary_start[b] >> 3);
        boundary[b].lane    <= boundary_start[b][2:0];
        boundary[b].passed  <= 1'b0;
        boundary[b].current <= 1'b0;
      end else if (state == POINTER_TABLES) begin
        boundary[b].current <= (boundary[b].groups == '0);
      end else if (issue) begin
        boundary[b].groups  <= boundary[b].groups - 1'b1;
        boundary[b].passed  <= boundary[b].passed || boundary[b].current;
        boundary[b].current <= (boundary[b].groups == GROUPS_W'(1));
      end
    end

    always_comb begin
      for (int lane = 0; lane < PORT_LLRS; lane++) begin
        reached[b][lane] = boundary[b].passed || (boundary[b].current && 3'(lane) >= boundary[b].lane);
      end
    end
  end

  assign lane_filler = (reached[0] & ~reached[1]) | ~reached[2];
  assign lane_read   = lane_sent & ~lane_filler;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic [GROUPS_W-1:0] groups_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= POINTER_IDLE;
      started     <= 1'b0;
      ready_pulse <= 1'b0;
    end else begin
      ready_pulse <= (state == POINTER_WINDOW);
      case (state)
        POINTER_IDLE: begin
          if (arm) begin
            state <= POINTER_TABLES;
          end
        end
        POINTER_TABLES: begin
          state <= POINTER_RANGE;
        end
        POINTER_RANGE: begin
          if (range_step == 2'd2) begin
            state <= POINTER_WINDOW;
          end
        end
        POINTER_WINDOW: begin
          state   <= POINTER_ARMED;
          started <= 1'b0;
        end
        POINTER_ARMED: begin
          if (issue) begin
            started <= 1'b1;
          end
          if (issue && group_last) begin
            state <= grant ? POINTER_IDLE : POINTER_ISSUED;
          end else if (grant) begin
            state <= POINTER_ACTIVE;
          end
        end
        POINTER_ISSUED: begin
          if (grant) begin
            state <= POINTER_IDLE;
          end
        end
        default: begin
          if (issue) begin
            started <= 1'b1;
            if (group_last) begin
              state <= POINTER_IDLE;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (arm) begin
      low_onehot   <= WINDOW'(1) << linear_start[3:0];
      low          <= linear_start[3:0];
      pair_onehot  <= 8'(1) << linear_start[3:1];
      odd_low      <= linear_start[0];
      probe        <= HIGH_W'(linear_start >> 4);
      range_step   <= '0;
      groups_left  <= GROUPS_W'(length >> 3);
    end else if (state == POINTER_TABLES) begin
      group_last <= (groups_left == GROUPS_W'(1));
    end else if (state == POINTER_RANGE) begin
      range_step    <= range_step + 1'b1;
      probe         <= (probe + 1'b1) & high_mask;
      reversed_high <= {range_reversed, reversed_high[2:1]};
      bank_high     <= {range_bank, bank_high[2:1]};
      sent_high     <= {range_sent, sent_high[2:1]};
      odd_window    <= {range_valid, odd_window[23:8]};
    end else if (state == POINTER_WINDOW) begin
      odd_valid <= odd_rotated[7:0];
    end else if (issue) begin
      low_onehot  <= next_low_onehot;
      low         <= next_low;
      pair_onehot <= next_pair_onehot;
      odd_low     <= next_odd_low;
      odd_valid   <= next_odd_valid;
      groups_left <= groups_left - 1'b1;
      group_last  <= (groups_left == GROUPS_W'(2));
      if (high_carry) begin
        probe         <= (probe + 1'b1) & high_mask;
        reversed_high <= {range_reversed, reversed_high[2:1]};
        bank_high     <= {range_bank, bank_high[2:1]};
        sent_high     <= {range_sent, sent_high[2:1]};
        odd_window    <= {range_valid, odd_window[23:8]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  logic [PORT_LLRS-1:0] bank_matches;

  always_comb begin
    for (int lane = 0; lane < PORT_LLRS; lane++) begin
      bank_matches[lane] = lane_bank[lane] == (BANKS'(1) << bank_of(lane_position[lane], mother_bits));
    end
  end

  lane_bank_map: assert property (@(posedge clk) disable iff (!rst_n)
    !issue || ((bank_matches | ~lane_read) == '1));

  grant_announced: assert property (@(posedge clk) disable iff (!rst_n)
    !grant || announced);

  // R0 issues from the announcement on, before the grant
  assign idle      = (state == POINTER_IDLE);
  assign active    = (state == POINTER_ARMED) || (state == POINTER_ACTIVE);
  assign announced = (state == POINTER_ARMED) || (state == POINTER_ISSUED);

endmodule
