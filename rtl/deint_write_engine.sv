// ----------------------------------------------------------------------------
// deint_write_engine.sv  Write engine of the slice
// ----------------------------------------------------------------------------

module deint_write_engine
  import deint_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Head of the input queue
  input  logic                   head_valid,
  input  logic                   head_first,
  input  logic                   head_last,
  input  logic                   head_abort,
  input  logic [255:0]           head_data,
  input  logic [LENGTH_W-4:0]    head_words,
  input  logic [COUNT_W-4:0]     head_count_words,
  input  logic [3:0]             head_order,
  output logic                   head_pop,

  // Side control
  input  logic                   free_valid,
  input  logic                   free_side,
  output logic                   take,
  output logic                   take_side,
  output logic                   block_commit,
  output logic                   block_abort,
  output logic                   block_end_side,

  // Banks of the side being written
  output logic                   write_side,
  output logic [BANKS-1:0]       write_enable,
  output logic [BANKS-1:0]       write_write,
  output logic [BANKS-1:0][6:0]  write_row,
  output logic [BANKS-1:0][63:0] write_data,
  input  logic [BANKS-1:0][63:0] write_read_data
);

  logic             op_valid;
  logic             op_later;
  logic             op_side;
  logic             op_half;
  logic [ROW_W-1:0] op_row;
  logic [3:0]       op_mask;
  logic [3:0][63:0] op_data;
  logic             op_last;
  logic             op_abort;
  logic             op_ready;

  deint_write_split u_split (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_first       (head_first),
    .head_last        (head_last),
    .head_abort       (head_abort),
    .head_data        (head_data),
    .head_words       (head_words),
    .head_count_words (head_count_words),
    .head_order       (head_order),
    .head_pop         (head_pop),
    .free_valid       (free_valid),
    .free_side        (free_side),
    .take             (take),
    .take_side        (take_side),
    .op_valid         (op_valid),
    .op_later         (op_later),
    .op_side          (op_side),
    .op_half          (op_half),
    .op_row           (op_row),
    .op_mask          (op_mask),
    .op_data          (op_data),
    .op_last          (op_last),
    .op_abort         (op_abort),
    .op_ready         (op_ready)
  );

  deint_write_issue u_issue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .op_valid        (op_valid),
    .op_later        (op_later),
    .op_side         (op_side),
    .op_half         (op_half),
    .op_row          (op_row),
    .op_mask         (op_mask),
    .op_data         (op_data),
    .op_last         (op_last),
    .op_abort        (op_abort),
    .op_ready        (op_ready),
    .write_side      (write_side),
    .write_enable    (write_enable),
    .write_write     (write_write),
    .write_row       (write_row),
    .write_data      (write_data),
    .write_read_data (write_read_data),
    .block_commit    (block_commit),
    .block_abort     (block_abort),
    .block_end_side  (block_end_side)
  );

endmodule
