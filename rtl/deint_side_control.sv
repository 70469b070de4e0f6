// ----------------------------------------------------------------------------
// deint_side_control.sv  State of the two buffer sides
// ----------------------------------------------------------------------------

module deint_side_control
  import deint_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Write engine
  output logic              free_valid,
  output logic              free_side,
  input  logic              take,
  input  logic              take_side,
  input  logic [DESC_W-1:0] take_desc,
  input  logic              block_commit,
  input  logic              block_abort,
  input  logic              block_end_side,

  // Read unit
  output logic              load_valid,
  output logic [DESC_W-1:0] load_desc,
  output logic              load_side,
  input  logic              load_ready,
  input  logic              side_done,
  input  logic              side_done_index,

  input  logic              queue_busy,
  input  logic              read_busy,
  output logic              busy
);

  typedef enum logic [1:0] {
    FREE    = 2'd0,
    WRITING = 2'd1,
    FULL    = 2'd2,
    READING = 2'd3
  } side_state_t;

  logic              in_reset;
  side_state_t [1:0] state;
  logic              oldest_full;
  logic [1:0]        full;
  logic              load;
  logic [DESC_W-1:0] side_desc [2];

  assign in_reset = !rst_n;

  // --------------------------------------------------------------------------
  // Side states
  // --------------------------------------------------------------------------

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      full[side] = (state[side] == FULL);
    end
  end

  assign free_valid = (state[0] == FREE) || (state[1] == FREE);
  assign free_side  = (state[0] != FREE);

  // Committed blocks go to the read unit in commit order
  assign load_valid = |full;
  assign load_side  = (&full) ? oldest_full : full[1];
  assign load_desc  = side_desc[load_side];
  assign load       = load_valid && load_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state[0]    <= FREE;
      state[1]    <= FREE;
      oldest_full <= 1'b0;
    end else begin
      for (int side = 0; side < 2; side++) begin
        if (take && take_side == 1'(side)) begin
          state[side] <= WRITING;
        end
        if (block_commit && block_end_side == 1'(side)) begin
          state[side] <= FULL;
        end
        if (block_abort && block_end_side == 1'(side)) begin
          state[side] <= FREE;
        end
        if (load && load_side == 1'(side)) begin
          state[side] <= READING;
        end
        if (side_done && side_done_index == 1'(side)) begin
          state[side] <= FREE;
        end
      end

      if (block_commit && !full[!block_end_side]) begin
        oldest_full <= block_end_side;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Descriptors of the held blocks
  // --------------------------------------------------------------------------

  for (genvar side = 0; side < 2; side++) begin : g_desc
    logic              desc_clk;
    logic [DESC_W-1:0] desc_q;

    deint_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (take && take_side == 1'(side)),
      .force_on  (in_reset),
      .scan_en   (scan_en),
      .gated_clk (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      desc_q <= take_desc;
    end

    assign side_desc[side] = desc_q;
  end

  assign busy = (state[0] != FREE) || (state[1] != FREE) || queue_busy || read_busy;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  take_free: assert property (@(posedge clk) disable iff (!rst_n)
    !take || state[take_side] == FREE);

  end_writing: assert property (@(posedge clk) disable iff (!rst_n)
    !(block_commit || block_abort) || state[block_end_side] == WRITING);

  done_reading: assert property (@(posedge clk) disable iff (!rst_n)
    !side_done || state[side_done_index] == READING);

endmodule
