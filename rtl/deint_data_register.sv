// ----------------------------------------------------------------------------
// deint_data_register.sv  Wide data register behind a clock gate
// ----------------------------------------------------------------------------

module deint_data_register #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             in_reset,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic gated_clk;

  deint_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .force_on  (in_reset),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    data_out <= data_in;
  end

endmodule
