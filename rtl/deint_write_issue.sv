// ----------------------------------------------------------------------------
// deint_write_issue.sv  Write issue, interlock and read-add-write
// ----------------------------------------------------------------------------

module deint_write_issue
  import deint_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     op_valid,
  input  logic                     op_later,
  input  logic                     op_side,
  input  logic                     op_half,
  input  logic [ROW_W-1:0]         op_row,
  input  logic [3:0]               op_mask,
  input  logic [3:0][63:0]         op_data,
  input  logic                     op_last,
  input  logic                     op_abort,
  output logic                     op_ready,

  output logic                     write_side,
  output logic [BANKS-1:0]         write_enable,
  output logic [BANKS-1:0]         write_write,
  output logic [BANKS-1:0][6:0]    write_row,
  output logic [BANKS-1:0][63:0]   write_data,
  input  logic [BANKS-1:0][63:0]   write_read_data,

  output logic                     block_commit,
  output logic                     block_abort,
  output logic                     block_end_side
);

  // Stored plus new LLR, clipped to [-127, +127] after the sum
  function automatic logic [63:0] add_word(input logic [63:0] stored, input logic [63:0] update);
    logic [63:0] result;
    logic [8:0]  sum;
    for (int llr = 0; llr < 8; llr++) begin
      sum = {stored[8*llr + 7], stored[8*llr +: 8]} + {update[8*llr + 7], update[8*llr +: 8]};
      if (sum[8:7] == 2'b01) begin
        result[8*llr +: 8] = 8'h7f;
      end else if (sum[8:7] == 2'b10 || sum == 9'h180) begin
        result[8*llr +: 8] = 8'h81;
      end else begin
        result[8*llr +: 8] = sum[7:0];
      end
    end
    return result;
  endfunction

  typedef struct packed {
    logic             side;
    logic             half;
    logic [ROW_W-1:0] row;
    logic [3:0]       mask;
  } place_t;

  typedef struct packed {
    logic   valid;
    logic   later;
    logic   last;
    logic   aborted;
    place_t place;
  } step_t;

  logic                   in_reset;

  step_t                  issue_step;
  logic [3:0][63:0]       issue_data;
  logic                   op_load;

  step_t                  access_step;
  step_t                  return_step;
  step_t                  add_step;
  logic [3:0][63:0]       return_update;
  logic [3:0][63:0]       add_stored;
  logic [3:0][63:0]       add_update;
  logic [3:0][63:0]       add_sum;

  logic                   write_back;
  logic                   hold;
  logic                   hold_next;
  logic                   access_pending;
  logic                   return_pending;
  logic                   add_pending;
  logic                   go;
  logic [BANKS-1:0]       write_back_hit;
  logic [BANKS-1:0]       issue_hit;
  logic [BANKS-1:0]       bank_load;
  step_t                  new_step;

  assign in_reset = !rst_n;

  // --------------------------------------------------------------------------
  // Issue register
  // --------------------------------------------------------------------------

  assign op_ready = !issue_step.valid || go;
  assign op_load  = op_valid && op_ready;

  always_comb begin
    new_step.valid      = op_valid;
    new_step.later      = op_later;
    new_step.last       = op_last;
    new_step.aborted    = op_abort;
    new_step.place.side = op_side;
    new_step.place.half = op_half;
    new_step.place.row  = op_row;
    new_step.place.mask = op_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_step <= '0;
    end else if (op_ready) begin
      issue_step <= new_step;
    end
  end

  logic issue_clk;

  deint_clock_gate u_issue_clock_gate (
    .clk       (clk),
    .enable    (op_load),
    .force_on  (in_reset),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_data <= op_data;
  end

  // --------------------------------------------------------------------------
  // Interlock
  // --------------------------------------------------------------------------

  // A step still to be written back blocks an operation on one of its words,
  // and any operation on the other side, because one side is written in a
  // cycle. The step in the add stage is written back in the next cycle, so
  // it blocks its whole half.
  function automatic logic blocks(input place_t op, input logic pending, input logic next_write, input place_t step);
    logic same_words;
    same_words = next_write ? step.half == op.half :
                 step.row == op.row && step.half == op.half && (step.mask & op.mask) != 4'b0000;
    return pending && step.mask != 4'b0000 && (step.side != op.side || same_words);
  endfunction

  assign access_pending = access_step.valid && access_step.later;
  assign return_pending = return_step.valid && return_step.later;
  assign add_pending    = add_step.valid && add_step.later;

  // The hold of the next cycle is formed a cycle ahead from the steps that
  // will be in flight then, so that go leaves a register.
  always_comb begin
    if (op_load) begin
      hold_next = op_mask != 4'b0000 &&
                  (blocks(new_step.place, go && issue_step.later, 1'b0, issue_step.place) ||
                   blocks(new_step.place, access_pending, 1'b0, access_step.place) ||
                   blocks(new_step.place, return_pending, 1'b1, return_step.place));
    end else begin
      hold_next = issue_step.place.mask != 4'b0000 &&
                  (blocks(issue_step.place, access_pending, 1'b0, access_step.place) ||
                   blocks(issue_step.place, return_pending, 1'b1, return_step.place));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= hold_next;
    end
  end

  assign go         = issue_step.valid && !hold;
  assign write_back = add_pending && add_step.place.mask != 4'b0000;

  // --------------------------------------------------------------------------
  // Bank requests
  // --------------------------------------------------------------------------

  // Bank b is lane b mod 4 of half b / 4
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_request
    assign write_back_hit[bank] = write_back && add_step.place.half == 1'(bank / 4) && add_step.place.mask[bank % 4];
    assign issue_hit[bank]      = go && issue_step.place.half == 1'(bank / 4) && issue_step.place.mask[bank % 4];
    assign bank_load[bank]      = write_back_hit[bank] || issue_hit[bank];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
      write_write  <= '0;
      write_side   <= 1'b0;
    end else begin
      write_enable <= bank_load;
      write_write  <= write_back_hit | (issue_hit & {BANKS{!issue_step.later}});
      if (write_back) begin
        write_side <= add_step.place.side;
      end else if (go) begin
        write_side <= issue_step.place.side;
      end
    end
  end

  // Row and data registers, placed beside their bank
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic        bank_clk;
    logic [6:0]  row_q;
    logic [63:0] data_q;

    deint_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (bank_load[bank]),
      .force_on  (in_reset),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (write_back_hit[bank]) begin
        row_q  <= add_step.place.row;
        data_q <= add_sum[bank % 4];
      end else begin
        row_q  <= issue_step.place.row;
        data_q <= issue_data[bank % 4];
      end
    end

    assign write_row[bank]  = row_q;
    assign write_data[bank] = data_q;
  end

  // --------------------------------------------------------------------------
  // Read-add-write
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_step <= '0;
      return_step <= '0;
      add_step    <= '0;
    end else begin
      access_step       <= issue_step;
      access_step.valid <= go;
      return_step       <= access_step;
      add_step          <= return_step;
    end
  end

  // The new LLRs of a read ride in the data registers of the banks being read
  logic return_clk;

  deint_clock_gate u_return_clock_gate (
    .clk       (clk),
    .enable    (access_pending),
    .force_on  (in_reset),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      return_update[lane] <= write_data[{access_step.place.half, 2'(lane)}];
    end
  end

  logic add_clk;

  deint_clock_gate u_add_clock_gate (
    .clk       (clk),
    .enable    (return_pending),
    .force_on  (in_reset),
    .scan_en   (scan_en),
    .gated_clk (add_clk)
  );

  always_ff @(posedge add_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      add_stored[lane] <= write_read_data[{return_step.place.half, 2'(lane)}];
    end
    add_update <= return_update;
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      add_sum[lane] = add_word(add_stored[lane], add_update[lane]);
    end
  end

  // --------------------------------------------------------------------------
  // Block end
  // --------------------------------------------------------------------------

  // Raised in the cycle of the block's last write-back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_commit   <= 1'b0;
      block_abort    <= 1'b0;
      block_end_side <= 1'b0;
    end else begin
      block_commit   <= add_step.valid && add_step.last;
      block_abort    <= add_step.valid && add_step.aborted;
      block_end_side <= add_step.place.side;
    end
  end

  hold_in_time: assert property (@(posedge clk) disable iff (!rst_n)
    !issue_step.valid ||
    hold == (issue_step.place.mask != 4'b0000 &&
             (blocks(issue_step.place, access_pending, 1'b0, access_step.place) ||
              blocks(issue_step.place, return_pending, 1'b0, return_step.place) ||
              blocks(issue_step.place, add_pending, 1'b1, add_step.place))));

  no_bank_clash: assert property (@(posedge clk) disable iff (!rst_n)
    (write_back_hit & issue_hit) == '0);

endmodule
