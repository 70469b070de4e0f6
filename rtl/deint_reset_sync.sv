// ----------------------------------------------------------------------------
// deint_reset_sync.sv  Reset synchronizer, both edges
// ----------------------------------------------------------------------------

module deint_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n
);

  logic first_stage;

  // Assertion is synchronized as well as release. The flops, clock gates and
  // port gates behind the output use it synchronously, and an asynchronous
  // fall would reach their inputs inside a setup window.
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    sync_rst_n  <= first_stage;
  end

endmodule
