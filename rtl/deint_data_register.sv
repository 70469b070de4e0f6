// ----------------------------------------------------------------------------
// deint_data_register.sv  Wide data register behind a clock gate
// ----------------------------------------------------------------------------

module deint_data_register #(
  parameter int WIDTH    = 8,
  parameter bit INVERTED = 1'b0
) (
  input  logic             clk,
  input  logic             in_reset,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic             gated_clk;
  logic [WIDTH-1:0] stored;

  deint_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .force_on  (in_reset),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    stored <= data_in;
  end

  // Inverted, the output is the flop's QN with no inverter behind it.
  assign data_out = INVERTED ? ~stored : stored;

endmodule
