// ----------------------------------------------------------------------------
// deint_counters.sv  Event counters and sticky error bits
// ----------------------------------------------------------------------------

module deint_counters #(
  parameter int NUM_SLICES = 6
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        clear_toggle,
  input  logic                        error_clear_toggle,
  input  logic [1:0]                  error_clear_mask,

  input  logic                        event_block_in,
  input  logic [3:0]                  event_block_out,
  input  logic                        event_stall,
  input  logic                        event_block_dropped,
  input  logic                        event_descriptor,
  input  logic                        event_beat_count,
  input  logic [NUM_SLICES-1:0]       event_conflict,

  output logic [31:0]                 blocks_in,
  output logic [31:0]                 blocks_out,
  output logic [31:0]                 stall_cycles,
  output logic [31:0]                 blocks_dropped,
  output logic [NUM_SLICES-1:0][31:0] conflict_cycles,
  output logic [1:0]                  error_bits
);

  // ==========================================================================
  // Clear events from axil_clk
  // ==========================================================================

  // Each write toggles a register on axil_clk. The edges are aligned, so a
  // change of the toggle is seen here in exactly one clk cycle. The toggles
  // and the mask enter through a register each, so that every path from
  // axil_clk ends at one flop, where the pins' skew is repaired without
  // delaying the clear's fanout to the counters.
  logic       clear_taken;
  logic       error_clear_taken;
  logic [1:0] error_clear_mask_taken;
  logic       clear_seen;
  logic       error_clear_seen;
  logic       clear;
  logic       error_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_taken            <= 1'b0;
      error_clear_taken      <= 1'b0;
      error_clear_mask_taken <= 2'b00;
      clear_seen             <= 1'b0;
      error_clear_seen       <= 1'b0;
    end else begin
      clear_taken            <= clear_toggle;
      error_clear_taken      <= error_clear_toggle;
      error_clear_mask_taken <= error_clear_mask;
      clear_seen             <= clear_taken;
      error_clear_seen       <= error_clear_taken;
    end
  end

  assign clear       = clear_taken ^ clear_seen;
  assign error_clear = error_clear_taken ^ error_clear_seen;

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [2:0] blocks_out_step;

  assign blocks_out_step = 3'(event_block_out[0]) + 3'(event_block_out[1])
                         + 3'(event_block_out[2]) + 3'(event_block_out[3]);

  // A clear in the cycle of an event wins, and the event is not counted
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      blocks_in      <= '0;
      blocks_out     <= '0;
      stall_cycles   <= '0;
      blocks_dropped <= '0;
    end else begin
      blocks_in      <= blocks_in + 32'(event_block_in);
      blocks_out     <= blocks_out + 32'(blocks_out_step);
      stall_cycles   <= stall_cycles + 32'(event_stall);
      blocks_dropped <= blocks_dropped + 32'(event_block_dropped);
    end
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_conflict
    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        conflict_cycles[s] <= '0;
      end else begin
        conflict_cycles[s] <= conflict_cycles[s] + 32'(event_conflict[s]);
      end
    end
  end

  // ==========================================================================
  // Sticky error bits
  // ==========================================================================

  // A set in the cycle of a clear wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_bits <= 2'b00;
    end else begin
      error_bits <= (error_bits & ~(error_clear ? error_clear_mask_taken : 2'b00))
                  | {event_beat_count, event_descriptor};
    end
  end

endmodule
