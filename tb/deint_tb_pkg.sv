// ----------------------------------------------------------------------------
// deint_tb_pkg.sv  Reference model and code blocks of the testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

package deint_tb_pkg;

  localparam int MAX_LENGTH = 8192;
  localparam int MAX_COUNT  = 65528;
  localparam int BEAT_LLRS  = 32;
  localparam int PORT_LLRS  = 8;

  // ==========================================================================
  // Output function
  // ==========================================================================

  function automatic int mother_bits(int length);
    int bits = 0;
    while ((1 << bits) < length) bits++;
    return bits;
  endfunction

  function automatic int bit_reverse(int value, int bits);
    int result = 0;
    for (int i = 0; i < bits; i++)
      result |= ((value >> i) & 1) << (bits - 1 - i);
    return result;
  endfunction

  function automatic int clip(int value);
    if (value > 127)
      return 127;
    if (value < -127)
      return -127;
    return value;
  endfunction

  // Walks the linear addresses one by one and skips every y with
  // BR_n(y) >= N (Mansour, A Parallel Pruned Bit-Reversal Interleaver,
  // Section II, Algorithm 1).
  class permutation;
    int length;
    int bits;
    int position[];
    int alpha[];

    function new(int length);
      int linear = 0;
      this.length = length;
      bits = mother_bits(length);
      position = new[length];
      alpha = new[length];
      for (int x = 0; x < length; x++) begin
        while (bit_reverse(linear, bits) >= length)
          linear++;
        position[x] = bit_reverse(linear, bits);
        alpha[x] = linear - x;
        linear++;
      end
    endfunction
  endclass

  permutation permutation_cache[int];

  function automatic permutation permutation_of(int length);
    if (!permutation_cache.exists(length))
      permutation_cache[length] = new(length);
    return permutation_cache[length];
  endfunction

  // Recursive form of alpha (Mansour, Section II, equation 2), kept only to
  // cross-check the walk above
  function automatic int alpha_recursive(int length, int x);
    int bits = mother_bits(length);
    int alpha = 0;
    for (int step = 1; step <= x; step++)
      if (bit_reverse(step + alpha, bits) >= length)
        alpha++;
    return alpha;
  endfunction

  // ==========================================================================
  // Code block
  // ==========================================================================

  class code_block;
    int serial;
    int tag;
    int length;
    int count;
    int start;
    int filler_start;
    int filler_count;
    int reserved;
    int beats_sent;
    bit descriptor_error;
    bit beat_error;
    byte soft_bits[];
    byte expected[];
    bit accepted;
    bit finished;
    int mismatches;
    longint first_beat_edge;
    longint last_beat_edge;
    longint stream_end_edge;
    int port;
    int slice;

    function new(int serial, int length, int count, int start, int filler_start, int filler_count);
      this.serial = serial;
      this.tag = serial & 8'hFF;
      this.length = length;
      this.count = count;
      this.start = start;
      this.filler_start = filler_start;
      this.filler_count = filler_count;
      reserved = 0;
      descriptor_error = !descriptor_legal();
      set_beats(nominal_beats() > 0 ? nominal_beats() : 1);
      accepted = 0;
      finished = 0;
      mismatches = 0;
      first_beat_edge = -1;
      last_beat_edge = -1;
      stream_end_edge = -1;
      port = -1;
      slice = -1;
      soft_bits = new[count > 0 ? count : 0];
    endfunction

    function int nominal_beats();
      return (count + BEAT_LLRS - 1) / BEAT_LLRS;
    endfunction

    function bit descriptor_legal();
      if (length < 8 || length > MAX_LENGTH || length % 8 != 0)
        return 0;
      if (count < 8 || count > MAX_COUNT || count % 8 != 0)
        return 0;
      if (start >= length)
        return 0;
      if (filler_start > length || filler_count > length - filler_start)
        return 0;
      return 1;
    endfunction

    function bit good();
      return !descriptor_error && !beat_error;
    endfunction

    // Beat count errors end the block early or let it run on to tlast
    function void set_beats(int beats);
      beats_sent = beats;
      beat_error = beats != nominal_beats();
    endfunction

    function logic [79:0] descriptor();
      logic [79:0] user;
      user[7:0]   = tag[7:0];
      user[21:8]  = length[13:0];
      user[37:22] = count[15:0];
      user[50:38] = start[12:0];
      user[63:51] = filler_start[12:0];
      user[77:64] = filler_count[13:0];
      user[79:78] = reserved[1:0];
      return user;
    endfunction

    // Lanes at or above E carry junk, which the design must ignore
    function logic [255:0] beat_data(int beat);
      logic [255:0] data;
      for (int lane = 0; lane < BEAT_LLRS; lane++) begin
        int k = beat * BEAT_LLRS + lane;
        data[8*lane +: 8] = k < count ? soft_bits[k] : 8'($urandom);
      end
      return data;
    endfunction

    function int beat_llrs(int beat);
      int left = count - beat * BEAT_LLRS;
      if (left <= 0)
        return 0;
      return left < BEAT_LLRS ? left : BEAT_LLRS;
    endfunction

    function void compute_expected();
      permutation order = permutation_of(length);
      int stored[] = new[length];
      bit seen[] = new[length];
      expected = new[length];
      for (int k = 0; k < count; k++) begin
        int p = k % length;
        stored[p] = seen[p] ? clip(stored[p] + soft_bits[k]) : clip(soft_bits[k]);
        seen[p] = 1;
      end
      for (int j = 0; j < length; j++) begin
        int x = (start + j) % length;
        if (x >= filler_start && x < filler_start + filler_count)
          expected[j] = 8'sd127;
        else if (order.position[x] >= count)
          expected[j] = 8'sd0;
        else
          expected[j] = 8'(stored[order.position[x]]);
      end
    endfunction

    function logic [63:0] port_beat(int beat);
      logic [63:0] data;
      for (int lane = 0; lane < PORT_LLRS; lane++)
        data[8*lane +: 8] = expected[beat * PORT_LLRS + lane];
      return data;
    endfunction

    function string soft_bits_of(int position);
      string text = "";
      for (int k = position; k < count && k < position + 8 * length; k += length)
        text = {text, $sformatf(" %0d", soft_bits[k])};
      return text;
    endfunction

    function int stored_value(int position);
      int value = 0;
      for (int k = position; k < count; k += length)
        value = k == position ? clip(soft_bits[k]) : clip(value + soft_bits[k]);
      return value;
    endfunction

    // Positions whose stored value equals a wrong output, as a hint to the
    // address that was read instead
    function string positions_holding(int value);
      string text = "";
      int found = 0;
      for (int p = 0; p < length && p < count && found < 4; p++) begin
        if (stored_value(p) == value) begin
          text = {text, $sformatf(" %0d", p)};
          found++;
        end
      end
      return found == 0 ? " none" : text;
    endfunction

    function string describe();
      return $sformatf("block %0d (tag %02h, N %0d, E %0d, S %0d, F %0d, L %0d, beats %0d)", serial, tag, length,
                       count, start, filler_start, filler_count, beats_sent);
    endfunction
  endclass

  // ==========================================================================
  // Bank queues of the read unit
  // ==========================================================================

  localparam int BANKS          = 8;
  localparam int QUEUE_DEPTH    = 4;
  localparam int REORDER_GROUPS = 8;

  function automatic int bank_of(int position, int bits);
    int hash[3];
    int top[7];
    for (int depth = 0; depth < 7; depth++)
      top[depth] = bits - 1 - depth >= 6 ? (position >> (bits - 1 - depth)) & 1 : 0;
    hash[2] = top[0] ^ top[1] ^ top[2];
    hash[1] = top[1] ^ top[4] ^ top[5];
    hash[0] = top[0] ^ top[3] ^ top[5] ^ top[6];
    return ((position >> 3) & 7) ^ (hash[2] << 2 | hash[1] << 1 | hash[0]);
  endfunction

  // Bank read by each lane of each group, -1 for a lane that reads no bank
  function automatic void lane_banks(code_block block, ref int banks[], output int last_group);
    permutation order = permutation_of(block.length);
    int bits = mother_bits(block.length);
    banks = new[block.length];
    last_group = -1;
    for (int j = 0; j < block.length; j++) begin
      int x = (block.start + j) % block.length;
      bit filler = x >= block.filler_start && x < block.filler_start + block.filler_count;
      banks[j] = -1;
      if (!filler && order.position[x] < block.count) begin
        banks[j] = bank_of(order.position[x], bits);
        last_group = j / PORT_LLRS;
      end
    end
  endfunction

  // Cycles in which a bank queue holds a request while one block is read,
  // by the arbitration rules of the read unit. Queue heads take the two
  // spare writes of a reorder lane in bank order. R0 issues a group whenever
  // R1 has room for it, which holds while every read of the block lies in
  // its first REORDER_GROUPS groups; -1 for any other block.
  function automatic int queue_cycles(code_block block);
    int banks[];
    int last_group;
    int queue[BANKS][$];
    bit current_valid = 1'b0;
    int current = 0;
    bit [PORT_LLRS-1:0] pending = '0;
    bit next_valid = 1'b0;
    int next_group = 0;
    int issued = 0;
    int cycles = 0;

    lane_banks(block, banks, last_group);
    if (last_group >= REORDER_GROUPS)
      return -1;

    while (issued <= last_group || current_valid || next_valid || queues_busy(queue)) begin
      bit pop[BANKS];
      bit [PORT_LLRS-1:0] taken = '0;
      bit blocked = 1'b0;
      bit free;
      bit issue;

      if (queues_busy(queue))
        cycles++;

      // Queue heads, two a reorder lane
      for (int b = 0; b < BANKS; b++) begin
        int ahead = 0;
        for (int other = 0; other < b; other++)
          if (queue[other].size() > 0 && queue[b].size() > 0 && queue[other][0] == queue[b][0])
            ahead++;
        pop[b] = queue[b].size() > 0 && ahead < 2;
      end

      // Group requests
      for (int b = 0; b < BANKS; b++) begin
        int requests[$];
        int level = queue[b].size();
        bit room[2];
        room[0] = level < QUEUE_DEPTH || pop[b];
        room[1] = level < QUEUE_DEPTH - 1 || (pop[b] && level < QUEUE_DEPTH);
        if (current_valid)
          for (int lane = 0; lane < PORT_LLRS; lane++)
            if (pending[lane] && banks[current * PORT_LLRS + lane] == b)
              requests.push_back(lane);
        if (pop[b])
          void'(queue[b].pop_front());
        if (level == 0 && requests.size() > 0)
          taken[requests.pop_front()] = 1'b1;
        for (int push = 0; push < 2; push++)
          if (requests.size() > 0 && room[push]) begin
            taken[requests[0]] = 1'b1;
            queue[b].push_back(requests.pop_front());
          end
        if (requests.size() > 0)
          blocked = 1'b1;
      end

      // Group registers
      free = !current_valid || !blocked;
      issue = issued <= last_group && !next_valid;
      if (free) begin
        if (next_valid) begin
          current = next_group;
          pending = group_reads(banks, next_group);
          next_valid = issue;
          next_group = issued;
        end else begin
          current_valid = issue;
          current = issued;
          pending = issue ? group_reads(banks, issued) : '0;
        end
      end else begin
        pending &= ~taken;
        if (issue) begin
          next_valid = 1'b1;
          next_group = issued;
        end
      end
      if (issue)
        issued++;
    end
    return cycles;
  endfunction

  function automatic bit queues_busy(ref int queue[BANKS][$]);
    for (int b = 0; b < BANKS; b++)
      if (queue[b].size() > 0)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit [PORT_LLRS-1:0] group_reads(ref int banks[], input int group);
    bit [PORT_LLRS-1:0] reads = '0;
    for (int lane = 0; lane < PORT_LLRS; lane++)
      reads[lane] = banks[group * PORT_LLRS + lane] >= 0;
    return reads;
  endfunction

  // ==========================================================================
  // Soft bits
  // ==========================================================================

  typedef enum int {
    SOFT_UNIFORM,
    SOFT_STRONG
  } soft_kind_e;

  // Strong soft bits sit near the rails, so repeated positions saturate often
  function automatic byte random_soft(soft_kind_e kind);
    if (kind == SOFT_UNIFORM)
      return 8'($urandom);
    case ($urandom_range(7))
      0: return -8'sd128;
      1: return -8'sd127;
      2: return 8'sd127;
      3: return 8'sd100;
      4: return -8'sd100;
      default: return 8'($urandom);
    endcase
  endfunction

  function automatic void fill_soft(code_block block, soft_kind_e kind);
    foreach (block.soft_bits[k])
      block.soft_bits[k] = random_soft(kind);
  endfunction

  // ==========================================================================
  // Model self-test
  // ==========================================================================

  function automatic int check_sum(string name, int got, int want);
    if (got != want) begin
      $display("BENCH FAIL model: %s is %0d, expected %0d", name, got, want);
      return 1;
    end
    return 0;
  endfunction

  function automatic int check_sequence(string name, int values[$], int want);
    int sum = 0;
    foreach (values[k])
      sum = k == 0 ? clip(values[k]) : clip(sum + values[k]);
    return check_sum(name, sum, want);
  endfunction

  function automatic int check_block(string name, code_block block, int want[$]);
    int failures = 0;
    block.compute_expected();
    foreach (want[j])
      failures += check_sum($sformatf("%s output %0d", name, j), block.expected[j], want[j]);
    return failures;
  endfunction

  // Returns the number of failed checks
  function automatic int model_self_test();
    int failures = 0;
    int table_position[$] = '{0, 8, 4, 2, 10, 6, 1, 9, 5, 3, 11, 7};
    int table_alpha[$] = '{0, 0, 0, 1, 1, 1, 2, 2, 2, 3, 3, 3};
    int lengths[$] = '{8, 12, 16, 24, 32, 96, 120, 128, 200, 4104, 5000, 6152, 8192};
    permutation order;
    code_block block;

    // Mansour, Section II, Table I (N = 12, M = 16)
    order = permutation_of(12);
    foreach (table_position[x]) begin
      failures += check_sum($sformatf("pi(%0d) for N = 12", x), order.position[x], table_position[x]);
      failures += check_sum($sformatf("alpha(%0d) for N = 12", x), order.alpha[x], table_alpha[x]);
    end

    // Mansour, Section II, Example 2 (N = 96, x = 9)
    order = permutation_of(96);
    failures += check_sum("alpha(9) for N = 96", order.alpha[9], 3);
    failures += check_sum("pi(9) for N = 96", order.position[9], 24);

    // No pruning when N = M
    order = permutation_of(8);
    foreach (order.position[x])
      failures += check_sum($sformatf("pi(%0d) for N = 8", x), order.position[x], bit_reverse(x, 3));

    // Bijection, and agreement with the recursion
    foreach (lengths[i]) begin
      bit hit[] = new[lengths[i]];
      int repeats = 0;
      order = permutation_of(lengths[i]);
      foreach (order.position[x]) begin
        if (order.position[x] >= lengths[i] || hit[order.position[x]])
          repeats++;
        else
          hit[order.position[x]] = 1;
      end
      failures += check_sum($sformatf("repeated positions for N = %0d", lengths[i]), repeats, 0);
      for (int x = 0; x < lengths[i]; x += 1 + lengths[i] / 16)
        failures += check_sum($sformatf("alpha(%0d) for N = %0d", x, lengths[i]), order.alpha[x],
                              alpha_recursive(lengths[i], x));
    end

    // Saturation step by step
    failures += check_sequence("+100 +100 -100", '{100, 100, -100}, 27);
    failures += check_sequence("-128", '{-128}, -127);
    failures += check_sequence("-128 -128 +5", '{-128, -128, 5}, -122);
    failures += check_sequence("-128 +127 0", '{-128, 127, 0}, 0);
    failures += check_sequence("+127 +127 -1", '{127, 127, -1}, 126);

    // Hand case: N = 12, E = 20, S = 5, filler at 10, soft bit k = k + 1
    block = new(0, 12, 20, 5, 10, 1);
    foreach (block.soft_bits[k])
      block.soft_bits[k] = 8'(k + 1);
    failures += check_block("N = 12 E = 20", block, '{26, 16, 10, 24, 20, 127, 28, 14, 9, 22, 18, 11});

    // Hand case: N = 12, E = 8, untransmitted positions read 0
    block = new(0, 12, 8, 0, 0, 0);
    block.soft_bits = '{-50, -100, -128, -128, -128, -128, -128, -128};
    failures += check_block("N = 12 E = 8", block, '{-50, 0, -127, -127, 0, -127, -100, 0, -127, -127, 0, -127});

    return failures;
  endfunction

endpackage
