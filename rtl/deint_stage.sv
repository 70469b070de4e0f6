// ----------------------------------------------------------------------------
// deint_stage.sv  Pipeline register stages without reset
// ----------------------------------------------------------------------------

module deint_stage #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  if (DEPTH == 0) begin : g_through
    assign data_out = data_in;
  end else begin : g_registers
    logic [WIDTH-1:0] stages [DEPTH];

    always_ff @(posedge clk) begin
      stages[0] <= data_in;
      for (int index = 1; index < DEPTH; index++) begin
        stages[index] <= stages[index - 1];
      end
    end

    assign data_out = stages[DEPTH - 1];
  end

endmodule
