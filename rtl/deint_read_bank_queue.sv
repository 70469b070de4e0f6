// ----------------------------------------------------------------------------
// deint_read_bank_queue.sv  R1 arbitration and request queue of one bank
// ----------------------------------------------------------------------------

// DEPTH must be 2 or more, since up to two requests enter in one cycle

module deint_read_bank_queue
  import deint_pkg::*;
#(
  parameter int DEPTH  = 8,
  parameter int SLOT_W = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Lanes of the R1 group that wait for this bank
  input  logic [PORT_LLRS-1:0]            request,
  input  logic [PORT_LLRS-1:0][ROW_W-1:0] lane_row,
  input  logic [PORT_LLRS-1:0][2:0]       lane_llr,
  input  logic [SLOT_W-1:0]               group_slot,
  output logic [PORT_LLRS-1:0]            taken,
  output logic                            blocked,
  output logic                            queued,

  // Queue head and its turn on the return buses
  output logic                            waiting,
  output logic [2:0]                      head_lane,
  input  logic                            head_go,

  // SRAM read of this cycle
  output logic                            read,
  output logic [ROW_W-1:0]                row,
  output logic [SLOT_W-1:0]               read_slot,
  output logic [2:0]                      read_lane,
  output logic [2:0]                      read_llr
);

  localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  typedef struct packed {
    logic [ROW_W-1:0]  row;
    logic [2:0]        llr;
    logic [SLOT_W-1:0] slot;
    logic [2:0]        lane;
  } entry_t;

  entry_t               entries [DEPTH];
  logic [POINTER_W-1:0] head;
  logic [POINTER_W-1:0] head_next;
  logic [POINTER_W-1:0] tail;
  logic [POINTER_W-1:0] tail_next;
  logic [DEPTH-1:0]     level;
  logic                 empty;
  entry_t               head_entry;

  // level[i] is set while the queue holds more than i requests
  assign empty     = !level[0];
  assign waiting   = !empty;
  assign head_lane = head_entry.lane;

  function automatic logic [POINTER_W-1:0] step(input logic [POINTER_W-1:0] pointer);
    return (pointer == POINTER_W'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  function automatic logic [PORT_LLRS-1:0] lowest(input logic [PORT_LLRS-1:0] lanes);
    logic [PORT_LLRS-1:0] below;
    below = '0;
    for (int lane = 1; lane < PORT_LLRS; lane++) begin
      below[lane] = below[lane - 1] || lanes[lane - 1];
    end
    return lanes & ~below;
  endfunction

  // Counts as thermometer codes, bit j set for a count of more than j,
  // saturating at four
  function automatic logic [3:0] merge(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] result;
    for (int j = 0; j < 4; j++) begin
      result[j] = a[j] || b[j];
      for (int i = 0; i < j; i++) begin
        result[j] = result[j] || (a[i] && b[j - 1 - i]);
      end
    end
    return result;
  endfunction

  function automatic logic [3:0] pair(input logic first_bit, input logic second_bit);
    return {2'b00, first_bit && second_bit, first_bit || second_bit};
  endfunction

  function automatic logic [3:0] tally(input logic [PORT_LLRS-1:0] lanes);
    return merge(merge(pair(lanes[0], lanes[1]), pair(lanes[2], lanes[3])),
                 merge(pair(lanes[4], lanes[5]), pair(lanes[6], lanes[7])));
  endfunction

  function automatic entry_t pick(input logic [PORT_LLRS-1:0]            lanes,
                                  input logic [PORT_LLRS-1:0][ROW_W-1:0] rows,
                                  input logic [PORT_LLRS-1:0][2:0]       llrs,
                                  input logic [SLOT_W-1:0]               slot);
    entry_t result;
    result      = '0;
    result.slot = slot;
    for (int lane = 0; lane < PORT_LLRS; lane++) begin
      result.row  = result.row | (rows[lane] & {ROW_W{lanes[lane]}});
      result.llr  = result.llr | (llrs[lane] & {3{lanes[lane]}});
      result.lane = result.lane | (3'(lane) & {3{lanes[lane]}});
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  // The queue head is older than any lane of the group, and lower lanes are
  // older than higher ones. Up to two lanes enter the queue a cycle, which
  // covers every group for n of 6 and more.
  logic [PORT_LLRS-1:0] first;
  logic [PORT_LLRS-1:0] second;
  logic [PORT_LLRS-1:0] third;
  logic [PORT_LLRS-1:0] push_first;
  logic [PORT_LLRS-1:0] push_second;
  logic                 push_one;
  logic                 push_two;
  logic                 pop;
  logic                 space_one;
  logic                 space_two;
  logic [3:0]           capacity;
  logic [3:0]           request_count;
  logic [PORT_LLRS-1:0] direct;
  entry_t               direct_entry;
  entry_t               entry_one;
  entry_t               entry_two;

  assign pop       = !empty && head_go;
  assign space_one = !level[DEPTH-1] || pop;
  assign space_two = !level[DEPTH-2] || (pop && !level[DEPTH-1]);

  // Lanes this bank can take, as a thermometer code: a read from an empty
  // queue and up to two pushes
  assign capacity = {1'b0, empty && space_two, space_two || (empty && space_one), empty || space_one};

  assign request_count = tally(request);

  always_comb begin
    first       = lowest(request);
    second      = lowest(request & ~first);
    third       = lowest(request & ~first & ~second);
    push_first  = empty ? second : first;
    push_second = empty ? third : second;
    push_one    = (empty ? request_count[1] : request_count[0]) && space_one;
    push_two    = (empty ? request_count[2] : request_count[1]) && space_two;
    direct      = empty ? first : '0;
    taken       = direct | (push_one ? push_first : '0) | (push_two ? push_second : '0);
  end

  // Same as (request & ~taken) != 0, without the wait for the picks. Both
  // counts are thermometer codes.
  assign blocked = (request_count & ~capacity) != '0;
  assign queued  = push_one;

  assign direct_entry = pick(first, lane_row, lane_llr, group_slot);
  assign entry_one    = pick(push_first, lane_row, lane_llr, group_slot);
  assign entry_two    = pick(push_second, lane_row, lane_llr, group_slot);

  assign read      = empty ? (request != '0) : head_go;
  assign row       = empty ? direct_entry.row : head_entry.row;
  assign read_slot = empty ? direct_entry.slot : head_entry.slot;
  assign read_lane = empty ? direct_entry.lane : head_entry.lane;
  assign read_llr  = empty ? direct_entry.llr : head_entry.llr;

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------

  assign tail_next = step(tail);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head      <= '0;
      head_next <= POINTER_W'(1);
      tail      <= '0;
      level     <= '0;
    end else begin
      if (pop) begin
        head      <= head_next;
        head_next <= step(head_next);
      end
      if (push_two) begin
        tail <= step(tail_next);
      end else if (push_one) begin
        tail <= tail_next;
      end
      case ({push_two, push_one, pop})
        3'b001:  level <= level >> 1;
        3'b010:  level <= (level << 1) | DEPTH'(1);
        3'b110:  level <= (level << 2) | DEPTH'(3);
        3'b111:  level <= (level << 1) | DEPTH'(1);
        default: level <= level;
      endcase
    end
  end

  // The head entry is kept in a register of its own, so the SRAM address and
  // the bus arbitration start from a register
  always_ff @(posedge clk) begin
    if (empty || (pop && !level[1])) begin
      head_entry <= entry_one;
    end else if (pop) begin
      head_entry <= entries[head_next];
    end
  end

  // With an even depth the two new entries always differ in their lowest
  // pointer bit, so each entry has a single write source
  entry_t parity_entry [2];

  assign parity_entry[0] = tail[0] ? entry_two : entry_one;
  assign parity_entry[1] = tail[0] ? entry_one : entry_two;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic   write_one;
    logic   write_two;
    entry_t write_entry;

    assign write_one = push_one && tail == POINTER_W'(e);
    assign write_two = push_two && tail_next == POINTER_W'(e);

    if (DEPTH % 2 == 0) begin : g_even
      assign write_entry = parity_entry[e % 2];
    end else begin : g_odd
      assign write_entry = write_one ? entry_one : entry_two;
    end

    // Each entry is clocked only when it is written
    logic entry_clk;

    deint_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write_one || write_two),
      .force_on  (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    entry_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= write_entry;
    end

    assign entries[e] = stored;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  blocked_matches_picks: assert property (@(posedge clk) disable iff (!rst_n)
    blocked == ((request & ~taken) != '0));

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(push_one && level[DEPTH-1] && !pop));

  head_register_matches: assert property (@(posedge clk) disable iff (!rst_n)
    empty || head_entry == entries[head]);

endmodule
