// ----------------------------------------------------------------------------
// deint_read_arbiter.sv  R1 group registers and bank arbitration
// ----------------------------------------------------------------------------

module deint_read_arbiter
  import deint_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8,
  parameter int SLOT_W      = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Group from R0
  input  logic                            issue,
  input  logic [SLOT_W-1:0]               issue_slot,
  input  logic [PORT_LLRS-1:0][ROW_W-1:0] lane_row,
  input  logic [PORT_LLRS-1:0][2:0]       lane_llr,
  input  logic [PORT_LLRS-1:0][BANKS-1:0] lane_bank,
  input  logic [PORT_LLRS-1:0]            lane_read,
  input  logic [PORT_LLRS-1:0]            lane_filler,
  output logic                            accept,
  output logic                            group_present,
  output logic                            queues_empty,

  // SRAM reads
  output logic [BANKS-1:0]                bank_read,
  output logic [BANKS-1:0][ROW_W-1:0]     bank_row,
  output logic [BANKS-1:0][SLOT_W-1:0]    fetch_slot,
  output logic [BANKS-1:0][2:0]           fetch_lane,
  output logic [BANKS-1:0][2:0]           fetch_llr,
  output logic [BANKS-1:0][1:0]           fetch_bus,

  // Group leaving R1
  output logic                            token_valid,
  output logic [SLOT_W-1:0]               token_slot,
  output logic [PORT_LLRS-1:0]            token_constant,
  output logic [PORT_LLRS-1:0]            token_filler,
  output logic                            token_clean,

  output logic                            conflict
);

  typedef struct packed {
    logic [SLOT_W-1:0]               slot;
    logic [PORT_LLRS-1:0]            read;
    logic [PORT_LLRS-1:0]            filler;
    logic [PORT_LLRS-1:0][ROW_W-1:0] row;
    logic [PORT_LLRS-1:0][2:0]       llr;
    logic [PORT_LLRS-1:0][BANKS-1:0] bank;
  } group_t;

  group_t issued;

  assign issued.slot   = issue_slot;
  assign issued.read   = lane_read;
  assign issued.filler = lane_filler;
  assign issued.row    = lane_row;
  assign issued.llr    = lane_llr;
  assign issued.bank   = lane_bank;

  // --------------------------------------------------------------------------
  // Group registers
  // --------------------------------------------------------------------------

  // A group issued while the current one is held for queue space waits in
  // next_group, so R0 decides from a register whether it can issue
  logic                 current_valid;
  logic                 current_first;
  logic                 current_direct;
  group_t               current;
  logic [PORT_LLRS-1:0] pending;
  logic                 next_valid;
  group_t               next_group;

  logic [BANKS-1:0]                bank_blocked;
  logic [BANKS-1:0]                bank_queued;
  logic [BANKS-1:0]                bank_waiting;
  logic [BANKS-1:0][PORT_LLRS-1:0] bank_taken;
  logic [BANKS-1:0][2:0]           head_lane;
  logic [BANKS-1:0]                head_go;
  logic [PORT_LLRS-1:0]            taken;
  logic                            done;
  logic                            free;

  always_comb begin
    taken = '0;
    for (int b = 0; b < BANKS; b++) begin
      taken = taken | bank_taken[b];
    end
  end

  assign done          = current_valid && (bank_blocked == '0);
  assign free          = !current_valid || done;
  assign accept        = !next_valid;
  assign group_present = current_valid || next_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      pending       <= '0;
    end else if (free) begin
      if (next_valid) begin
        current_valid <= 1'b1;
        next_valid <= issue;
        pending       <= next_group.read;
      end else begin
        current_valid <= issue;
        pending       <= issue ? lane_read : '0;
      end
    end else begin
      pending <= pending & ~taken;
      if (issue) begin
        next_valid <= 1'b1;
      end
    end
  end

  // current loads only when R1 is free, which is known late in the cycle, so
  // it sits behind a clock gate instead of a load multiplexer. next_group
  // takes every issued group and is ignored when that group went to current.
  logic current_clk;

  deint_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (free),
    .force_on  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_direct <= !next_valid;
    current        <= next_valid ? next_group : issued;
  end

  always_ff @(posedge clk) begin
    current_first <= free && (next_valid || issue);
    if (issue) begin
      next_group <= issued;
    end
  end

  // --------------------------------------------------------------------------
  // Return buses
  // --------------------------------------------------------------------------

  // Each reorder lane takes at most three returns a cycle. Bus 0 carries the
  // lanes served straight from the group, which never share a lane. Queue
  // heads use buses 1 and 2 in bank order, and a head that finds two heads
  // before it on its lane waits a cycle. All of this comes from registers.
  for (genvar b = 0; b < BANKS; b++) begin : g_head
    logic one_ahead;
    logic two_ahead;

    always_comb begin
      one_ahead = 1'b0;
      two_ahead = 1'b0;
      for (int other = 0; other < b; other++) begin
        logic same;
        same      = bank_waiting[other] && head_lane[other] == head_lane[b];
        two_ahead = two_ahead || (one_ahead && same);
        one_ahead = one_ahead || same;
      end
    end

    assign head_go[b]   = bank_waiting[b] && !two_ahead;
    assign fetch_bus[b] = bank_waiting[b] ? (one_ahead ? 2'd2 : 2'd1) : 2'd0;
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [PORT_LLRS-1:0] request;

    for (genvar lane = 0; lane < PORT_LLRS; lane++) begin : g_request
      assign request[lane] = pending[lane] && current.bank[lane][b];
    end

    deint_read_bank_queue #(
      .DEPTH  (QUEUE_DEPTH),
      .SLOT_W (SLOT_W)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .request    (request),
      .lane_row   (current.row),
      .lane_llr   (current.llr),
      .group_slot (current.slot),
      .taken      (bank_taken[b]),
      .blocked    (bank_blocked[b]),
      .queued     (bank_queued[b]),
      .waiting    (bank_waiting[b]),
      .head_lane  (head_lane[b]),
      .head_go    (head_go[b]),
      .read       (bank_read[b]),
      .row        (bank_row[b]),
      .read_slot  (fetch_slot[b]),
      .read_lane  (fetch_lane[b]),
      .read_llr   (fetch_llr[b])
    );
  end

  // --------------------------------------------------------------------------
  // Group leaving R1
  // --------------------------------------------------------------------------

  // A clean group came straight from R0 and had every lane served in its
  // first cycle in R1
  assign token_valid    = done;
  assign token_slot     = current.slot;
  assign token_constant = ~current.read;
  assign token_filler   = current.filler;
  assign token_clean    = current_first && current_direct && (bank_queued == '0);

  assign queues_empty = (bank_waiting == '0);
  assign conflict     = !queues_empty;

endmodule
