// ----------------------------------------------------------------------------
// deint_read_lane_select.sv  R2: LLR select from the returned words
// ----------------------------------------------------------------------------

module deint_read_lane_select
  import deint_pkg::*;
#(
  parameter int SLOT_W = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // Reads and group token of R1
  input  logic [BANKS-1:0]                fetch,
  input  logic [BANKS-1:0][SLOT_W-1:0]    fetch_slot,
  input  logic [BANKS-1:0][2:0]           fetch_lane,
  input  logic [BANKS-1:0][2:0]           fetch_llr,
  input  logic [BANKS-1:0][1:0]           fetch_bus,
  input  logic                            token_valid,
  input  logic [SLOT_W-1:0]               token_slot,
  input  logic [PORT_LLRS-1:0]            token_constant,
  input  logic [PORT_LLRS-1:0]            token_filler,
  input  logic                            token_clean,

  // Words of R2
  input  logic [BANKS-1:0][63:0]          bank_data,
  output logic                            data_pending,

  // Results for R3
  output logic [BANKS-1:0]                result_valid,
  output logic [BANKS-1:0][SLOT_W-1:0]    result_slot,
  output logic [BANKS-1:0][2:0]           result_lane,
  output logic [BANKS-1:0][1:0]           result_bus,
  output logic [BANKS-1:0][LLR_W-1:0]     result_value,
  output logic                            group_valid,
  output logic [SLOT_W-1:0]               group_slot,
  output logic [PORT_LLRS-1:0]            group_constant,
  output logic [PORT_LLRS-1:0]            group_filler,
  output logic                            group_clean
);

  // --------------------------------------------------------------------------
  // R2 registers
  // --------------------------------------------------------------------------

  logic [BANKS-1:0]             word_valid;
  logic [BANKS-1:0][SLOT_W-1:0] word_slot;
  logic [BANKS-1:0][2:0]        word_lane;
  logic [BANKS-1:0][2:0]        word_llr;
  logic [BANKS-1:0][1:0]        word_bus;
  logic                         token_held;
  logic [SLOT_W-1:0]            token_held_slot;
  logic [PORT_LLRS-1:0]         token_held_constant;
  logic [PORT_LLRS-1:0]         token_held_filler;
  logic                         token_held_clean;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= '0;
      token_held <= 1'b0;
    end else begin
      word_valid <= fetch;
      token_held <= token_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_slot           <= fetch_slot;
    word_lane           <= fetch_lane;
    word_llr            <= fetch_llr;
    word_bus            <= fetch_bus;
    token_held_slot     <= token_slot;
    token_held_constant <= token_constant;
    token_held_filler   <= token_filler;
    token_held_clean    <= token_clean;
  end

  assign data_pending = (word_valid != '0);

  // --------------------------------------------------------------------------
  // Lane select, registered for R3
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
      group_valid  <= 1'b0;
    end else begin
      result_valid <= word_valid;
      group_valid  <= token_held;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    always_ff @(posedge clk) begin
      result_value[b] <= bank_data[b][LLR_W * word_llr[b] +: LLR_W];
    end
  end

  always_ff @(posedge clk) begin
    result_slot    <= word_slot;
    result_lane    <= word_lane;
    result_bus     <= word_bus;
    group_slot     <= token_held_slot;
    group_constant <= token_held_constant;
    group_filler   <= token_held_filler;
    group_clean    <= token_held_clean;
  end

endmodule
