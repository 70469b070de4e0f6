// ----------------------------------------------------------------------------
// deint_read_reorder.sv  R3 reorder buffer, R4 retire and output credits
// ----------------------------------------------------------------------------

module deint_read_reorder
  import deint_pkg::*;
#(
  parameter int GROUPS  = 16,
  parameter int CREDITS = 4,
  parameter int SLOT_W  = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Slot for the group issued at R0
  input  logic                         issue,
  input  logic [TAG_W-1:0]             issue_tag,
  input  logic                         issue_last,
  input  logic                         issue_hold,
  input  logic                         grant,
  output logic                         slot_free,
  output logic [SLOT_W-1:0]            issue_slot,

  // Returns of R3
  input  logic [BANKS-1:0]             result_valid,
  input  logic [BANKS-1:0][SLOT_W-1:0] result_slot,
  input  logic [BANKS-1:0][2:0]        result_lane,
  input  logic [BANKS-1:0][1:0]        result_bus,
  input  logic [BANKS-1:0][LLR_W-1:0]  result_value,
  input  logic                         group_valid,
  input  logic [SLOT_W-1:0]            group_slot,
  input  logic [PORT_LLRS-1:0]         group_constant,
  input  logic [PORT_LLRS-1:0]         group_filler,

  // Output beats
  output logic                         out_valid,
  output logic [63:0]                  out_data,
  output logic [TAG_W-1:0]             out_tag,
  output logic                         out_last,
  input  logic                         out_credit,

  output logic                         empty,
  output logic [SLOT_W-1:0]            head_slot,
  output logic                         head_held,
  output logic                         credit_available
);

  localparam int CREDIT_W = $clog2(CREDITS + 1);

  logic [GROUPS-1:0]                              occupied;
  logic [GROUPS-1:0][PORT_LLRS-1:0]               present;
  logic [GROUPS-1:0][PORT_LLRS-1:0][LLR_W-1:0]    value;
  logic [GROUPS-1:0][TAG_W-1:0]                   tag;
  logic [GROUPS-1:0]                              last;
  logic [GROUPS-1:0]                              held;
  logic [SLOT_W-1:0]                              head;
  logic [SLOT_W-1:0]                              tail;
  logic [CREDIT_W-1:0]                            credits;
  logic                                           retire;

  function automatic logic [SLOT_W-1:0] next_slot(input logic [SLOT_W-1:0] slot);
    return (slot == SLOT_W'(GROUPS - 1)) ? '0 : slot + 1'b1;
  endfunction

  logic [GROUPS-1:0] head_onehot;
  logic [GROUPS-1:0] tail_onehot;

  always_comb begin
    for (int slot = 0; slot < GROUPS; slot++) begin
      head_onehot[slot] = (head == SLOT_W'(slot));
      tail_onehot[slot] = (tail == SLOT_W'(slot));
    end
  end

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------

  assign issue_slot = tail;
  assign slot_free  = (occupied & tail_onehot) == '0;
  assign empty      = (occupied == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
    end else if (issue) begin
      tail <= next_slot(tail);
    end
  end

  // --------------------------------------------------------------------------
  // Returns
  // --------------------------------------------------------------------------

  // Returns reach each lane of the buffer on three buses, and arbitration in
  // R1 leaves at most one bank on each bus of a lane. Bus 0 also carries the
  // filler (+127) and untransmitted (0) lanes of the group that left R1 in
  // the same cycle as the reads on that bus, so they never share a lane.
  localparam int BUSES = 3;

  logic [BUSES-1:0][PORT_LLRS-1:0]              bus_valid;
  logic [BUSES-1:0][PORT_LLRS-1:0][SLOT_W-1:0]  bus_slot;
  logic [BUSES-1:0][PORT_LLRS-1:0][LLR_W-1:0]   bus_value;
  logic [BUSES-1:0][PORT_LLRS-1:0]              bus_clash;

  for (genvar bus = 0; bus < BUSES; bus++) begin : g_bus
    for (genvar lane = 0; lane < PORT_LLRS; lane++) begin : g_lane
      logic              fixed;
      logic              valid;
      logic [SLOT_W-1:0] slot;
      logic [LLR_W-1:0]  llr;
      logic              clash;

      assign fixed = (bus == 0) && group_valid && group_constant[lane];

      always_comb begin
        valid = fixed;
        slot  = fixed ? group_slot : '0;
        llr   = (fixed && group_filler[lane]) ? 8'sd127 : 8'sd0;
        clash = 1'b0;
        for (int b = 0; b < BANKS; b++) begin
          logic hit;
          hit   = result_valid[b] && result_bus[b] == 2'(bus) && result_lane[b] == 3'(lane);
          clash = clash || (valid && hit);
          valid = valid || hit;
          slot  = slot | (result_slot[b] & {SLOT_W{hit}});
          llr   = llr | (result_value[b] & {LLR_W{hit}});
        end
      end

      assign bus_valid[bus][lane] = valid;
      assign bus_slot[bus][lane]  = slot;
      assign bus_value[bus][lane] = llr;
      assign bus_clash[bus][lane] = clash;
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  for (genvar slot = 0; slot < GROUPS; slot++) begin : g_slot
    logic [PORT_LLRS-1:0] write;

    for (genvar lane = 0; lane < PORT_LLRS; lane++) begin : g_lane
      logic [LLR_W-1:0] write_value;

      logic [BUSES-1:0] target;

      for (genvar bus = 0; bus < BUSES; bus++) begin : g_bus
        assign target[bus] = bus_valid[bus][lane] && bus_slot[bus][lane] == SLOT_W'(slot);
      end

      assign write[lane] = (target != '0);
      assign write_value = (bus_value[0][lane] & {LLR_W{target[0]}})
                         | (bus_value[1][lane] & {LLR_W{target[1]}})
                         | (bus_value[2][lane] & {LLR_W{target[2]}});

      // Each LLR register is clocked only when it is written
      logic value_clk;

      deint_clock_gate u_value_gate (
        .clk       (clk),
        .enable    (write[lane]),
        .force_on  (!rst_n),
        .scan_en   (scan_en),
        .gated_clk (value_clk)
      );

      logic [LLR_W-1:0] stored;

      always_ff @(posedge value_clk) begin
        stored <= write_value;
      end

      assign value[slot][lane] = stored;
    end

    always_ff @(posedge clk) begin
      if (issue && tail_onehot[slot]) begin
        tag[slot]  <= issue_tag;
        last[slot] <= issue_last;
      end
    end

    // A held group and the groups behind it wait for the block's grant
    always_ff @(posedge clk) begin
      if (!rst_n || grant) begin
        held[slot] <= 1'b0;
      end else if (issue && issue_hold && tail_onehot[slot]) begin
        held[slot] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupied[slot] <= 1'b0;
        present[slot]  <= '0;
      end else if (retire && head_onehot[slot]) begin
        occupied[slot] <= 1'b0;
        present[slot]  <= '0;
      end else begin
        if (issue && tail_onehot[slot]) begin
          occupied[slot] <= 1'b1;
        end
        present[slot] <= present[slot] | write;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Retire
  // --------------------------------------------------------------------------

  logic [PORT_LLRS-1:0] head_present;

  always_comb begin
    head_present = '0;
    out_data     = '0;
    out_tag      = '0;
    out_last     = 1'b0;
    for (int slot = 0; slot < GROUPS; slot++) begin
      head_present = head_present | (present[slot] & {PORT_LLRS{head_onehot[slot] && occupied[slot] && !held[slot]}});
      out_data     = out_data | (value[slot] & {PORT_LLRS * LLR_W{head_onehot[slot]}});
      out_tag      = out_tag | (tag[slot] & {TAG_W{head_onehot[slot]}});
      out_last     = out_last || (last[slot] && head_onehot[slot]);
    end
  end

  assign credit_available = (credits != '0);
  assign head_slot        = head;
  assign head_held        = (held & head_onehot) != '0;
  assign retire           = (head_present == '1) && credit_available;
  assign out_valid        = retire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head    <= '0;
      credits <= CREDIT_W'(CREDITS);
    end else begin
      if (retire) begin
        head <= next_slot(head);
      end
      credits <= credits + CREDIT_W'(out_credit) - CREDIT_W'(retire);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  one_return_per_bus: assert property (@(posedge clk) disable iff (!rst_n)
    bus_clash == '0);

  no_extra_credit: assert property (@(posedge clk) disable iff (!rst_n)
    !(out_credit && credits == CREDIT_W'(CREDITS)));

  one_held_group: assert property (@(posedge clk) disable iff (!rst_n)
    !(issue && issue_hold && !grant && held != '0));

endmodule
