// ----------------------------------------------------------------------------
// deint_write_queue.sv  Input beat queue with credit return
// ----------------------------------------------------------------------------

module deint_write_queue
  import deint_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              in_valid,
  input  logic              in_first,
  input  logic              in_last,
  input  logic              in_abort,
  input  logic [255:0]      in_data,
  input  logic [DESC_W-1:0] in_desc,
  input  logic [3:0]        in_order,

  output logic              out_valid,
  output logic              out_first,
  output logic              out_last,
  output logic              out_abort,
  output logic [255:0]      out_data,
  output logic [DESC_W-1:0] out_desc,
  output logic [3:0]        out_order,
  input  logic              out_pop,

  output logic              credit,
  output logic              busy
);

  // A descriptor is kept for each waiting first beat that is not also an
  // abort beat. At most two of those blocks are live, and every other one was
  // aborted after two beats or more, so the queue never holds more than this.
  localparam int DESC_DEPTH = 2 + (DEPTH - 2) / 2;

  localparam int BEAT_COUNT_W = $clog2(DEPTH + 1);
  localparam int DESC_COUNT_W = $clog2(DESC_DEPTH + 1);
  localparam int BEAT_W       = 259;
  localparam int DESC_ENTRY_W = DESC_W + 4;

  typedef struct packed {
    logic         first;
    logic         last;
    logic         aborted;
    logic [255:0] data;
  } beat_t;

  logic                    in_reset;
  logic                    push;
  logic                    desc_push;
  logic                    desc_pop;
  logic [DEPTH-1:0]        write_select;
  logic [DEPTH-1:0]        read_select;
  logic [BEAT_COUNT_W-1:0] count;
  logic [BEAT_COUNT_W-1:0] count_kept;
  logic [BEAT_COUNT_W-1:0] count_popped;
  logic [DESC_DEPTH-1:0]   desc_write_select;
  logic [DESC_DEPTH-1:0]   desc_read_select;
  logic [DESC_COUNT_W-1:0] desc_count;
  logic [DESC_COUNT_W-1:0] desc_count_kept;
  logic [DESC_COUNT_W-1:0] desc_count_popped;
  beat_t                   beat_store [DEPTH];
  logic [DESC_ENTRY_W-1:0] desc_store [DESC_DEPTH];
  beat_t                   head;
  logic [DESC_ENTRY_W-1:0] head_desc;

  assign in_reset  = !rst_n;
  assign push      = in_valid;
  assign desc_push = in_valid && in_first && !in_abort;
  assign desc_pop  = out_pop && out_first && !out_abort;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  // Beat entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_beat
    logic  entry_clk;
    beat_t entry_q;

    deint_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (push && write_select[entry]),
      .force_on  (in_reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q.first   <= in_first;
      entry_q.last    <= in_last;
      entry_q.aborted <= in_abort;
      entry_q.data    <= in_data;
    end

    assign beat_store[entry] = entry_q;
  end

  // Descriptor entries
  for (genvar entry = 0; entry < DESC_DEPTH; entry++) begin : g_desc
    logic                    entry_clk;
    logic [DESC_ENTRY_W-1:0] entry_q;

    deint_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (desc_push && desc_write_select[entry]),
      .force_on  (in_reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {in_order, in_desc};
    end

    assign desc_store[entry] = entry_q;
  end

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  // The pop comes late in the cycle, so both next counts are formed ahead
  // of it
  assign count_kept        = count + BEAT_COUNT_W'(push);
  assign count_popped      = count_kept - 1'b1;
  assign desc_count_kept   = desc_count + DESC_COUNT_W'(desc_push);
  assign desc_count_popped = desc_count_kept - 1'b1;

  // One-hot, so the head is an AND-OR of the entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select      <= DEPTH'(1);
      read_select       <= DEPTH'(1);
      count             <= '0;
      desc_write_select <= DESC_DEPTH'(1);
      desc_read_select  <= DESC_DEPTH'(1);
      desc_count        <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (out_pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= out_pop ? count_popped : count_kept;

      if (desc_push) begin
        desc_write_select <= {desc_write_select[DESC_DEPTH-2:0], desc_write_select[DESC_DEPTH-1]};
      end
      if (desc_pop) begin
        desc_read_select <= {desc_read_select[DESC_DEPTH-2:0], desc_read_select[DESC_DEPTH-1]};
      end
      desc_count <= desc_pop ? desc_count_popped : desc_count_kept;
    end
  end

  // --------------------------------------------------------------------------
  // Head and credit
  // --------------------------------------------------------------------------

  always_comb begin
    head      = '0;
    head_desc = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head = head | (beat_store[entry] & {BEAT_W{read_select[entry]}});
    end
    for (int entry = 0; entry < DESC_DEPTH; entry++) begin
      head_desc = head_desc | (desc_store[entry] & {DESC_ENTRY_W{desc_read_select[entry]}});
    end
  end

  assign out_valid = (count != '0);
  assign out_first = head.first;
  assign out_last  = head.last;
  assign out_abort = head.aborted;
  assign out_data  = head.data;
  assign out_desc  = head_desc[DESC_W-1:0];
  assign out_order = head_desc[DESC_ENTRY_W-1:DESC_W];

  assign credit = out_pop;
  assign busy   = out_valid;

  // Sent against credits, so never full
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(push && count == BEAT_COUNT_W'(DEPTH) && !out_pop));

  no_desc_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(desc_push && desc_count == DESC_COUNT_W'(DESC_DEPTH) && !desc_pop));

  no_underflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(out_pop && !out_valid));

endmodule
