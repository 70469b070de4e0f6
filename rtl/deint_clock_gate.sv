// ----------------------------------------------------------------------------
// deint_clock_gate.sv  Integrated clock gate wrapper
// ----------------------------------------------------------------------------

module deint_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic force_on,
  input  logic scan_en,
  output logic gated_clk
);

  // Forced on in reset, so that flops behind the gate see their reset
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | force_on),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
