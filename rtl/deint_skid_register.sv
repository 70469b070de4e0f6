// ----------------------------------------------------------------------------
// deint_skid_register.sv  Skid register behind a registered ready
// ----------------------------------------------------------------------------

module deint_skid_register #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;

  // The skid register loads every cycle while it is empty, so the ready
  // input reaches its valid bit alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= out_valid && !out_ready;
    end
  end

  // The skid flops stay in this module, so that synthesis can fold their
  // output inverters into the output multiplexer
  logic skid_clk;

  deint_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (!skid_valid),
    .force_on  (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  assign in_ready  = !skid_valid;
  assign out_valid = in_valid || skid_valid;
  assign out_data  = skid_valid ? skid_data : in_data;

endmodule
