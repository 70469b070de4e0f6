// ----------------------------------------------------------------------------
// deint_sram.sv  One 128x64 SRAM bank with its clock gate
// ----------------------------------------------------------------------------

module deint_sram (
  input  logic        clk,
  input  logic        in_reset,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic sram_clk;

  // Clocked only in cycles with an access
  deint_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .force_on  (in_reset),
    .scan_en   (scan_en),
    .gated_clk (sram_clk)
  );

  fakeram7_128x64 u_ram (
    .clk     (sram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
