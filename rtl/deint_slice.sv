// ----------------------------------------------------------------------------
// deint_slice.sv  Slice: two-sided buffer with its write and read
// ----------------------------------------------------------------------------

module deint_slice
  import deint_pkg::*;
#(
  parameter int WR_CREDITS     = 16,
  parameter int RD_CREDITS     = 8,
  parameter int QUEUE_DEPTH    = 4,
  parameter int REORDER_GROUPS = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [3:0]        scan_in,
  output logic [3:0]        scan_out,

  input  logic              wr_valid,
  input  logic              wr_first,
  input  logic              wr_last,
  input  logic              wr_abort,
  input  logic [255:0]      wr_data,
  input  logic [DESC_W-1:0] wr_desc,
  output logic              wr_credit,

  output logic              blk_ready,
  input  logic              blk_grant,
  output logic              blk_done,

  output logic              rd_valid,
  output logic [63:0]       rd_data,
  output logic [7:0]        rd_tag,
  output logic              rd_last,
  input  logic              rd_credit,

  output logic              sts_conflict,
  output logic              sts_busy
);

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  logic reset_port_n;
  logic reset_n;
  logic in_reset;

  always_ff @(posedge clk) begin
    reset_port_n <= rst_n;
    reset_n      <= reset_port_n;
  end

  assign in_reset = !reset_n;

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched after synthesis. test_mode needs no logic here,
  // because reset is synchronous and every clock gate takes scan_en.
  logic unused_test_inputs;

  assign unused_test_inputs = ^{test_mode, scan_in};
  assign scan_out           = '0;

  // --------------------------------------------------------------------------
  // Input port registers
  // --------------------------------------------------------------------------

  logic              write_valid;
  logic              write_first;
  logic              write_last;
  logic              write_abort;
  logic [255:0]      write_beat;
  logic [DESC_W-1:0] write_desc;
  logic              grant;
  logic              read_credit;
  logic              write_port_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      grant       <= 1'b0;
      read_credit <= 1'b0;
    end else begin
      write_valid <= wr_valid;
      grant       <= blk_grant;
      read_credit <= rd_credit;
    end
  end

  // The stream is broadcast to every slice, so only this slice's beats are
  // clocked in
  deint_clock_gate u_write_port_clock_gate (
    .clk       (clk),
    .enable    (wr_valid),
    .force_on  (in_reset),
    .scan_en   (scan_en),
    .gated_clk (write_port_clk)
  );

  always_ff @(posedge write_port_clk) begin
    write_first <= wr_first;
    write_last  <= wr_last;
    write_abort <= wr_abort;
    write_beat  <= wr_data;
    write_desc  <= wr_desc;
  end

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic                   head_valid;
  logic                   head_first;
  logic                   head_last;
  logic                   head_abort;
  logic [255:0]           head_data;
  logic [DESC_W-1:0]      head_desc;
  logic [3:0]             write_order;
  logic [3:0]             head_order;
  logic                   head_pop;
  logic                   credit;
  logic                   queue_busy;

  logic                   free_valid;
  logic                   free_side;
  logic                   take;
  logic                   take_side;
  logic                   block_commit;
  logic                   block_abort;
  logic                   block_end_side;

  logic                   write_side;
  logic [BANKS-1:0]       write_enable;
  logic [BANKS-1:0]       write_write;
  logic [BANKS-1:0][6:0]  write_row;
  logic [BANKS-1:0][63:0] write_data;
  logic [BANKS-1:0][63:0] write_read_data;

  // The mother size is found while the beat waits in the queue
  assign write_order = mother_log2(write_desc[LENGTH_LSB +: LENGTH_W]);

  deint_write_queue #(
    .DEPTH (WR_CREDITS)
  ) u_write_queue (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (write_valid),
    .in_first  (write_first),
    .in_last   (write_last),
    .in_abort  (write_abort),
    .in_data   (write_beat),
    .in_desc   (write_desc),
    .in_order  (write_order),
    .out_valid (head_valid),
    .out_first (head_first),
    .out_last  (head_last),
    .out_abort (head_abort),
    .out_data  (head_data),
    .out_desc  (head_desc),
    .out_order (head_order),
    .out_pop   (head_pop),
    .credit    (credit),
    .busy      (queue_busy)
  );

  deint_write_engine u_write_engine (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_first       (head_first),
    .head_last        (head_last),
    .head_abort       (head_abort),
    .head_data        (head_data),
    .head_words       (head_desc[LENGTH_LSB + 3 +: LENGTH_W - 3]),
    .head_count_words (head_desc[COUNT_LSB + 3 +: COUNT_W - 3]),
    .head_order       (head_order),
    .head_pop         (head_pop),
    .free_valid       (free_valid),
    .free_side        (free_side),
    .take             (take),
    .take_side        (take_side),
    .block_commit     (block_commit),
    .block_abort      (block_abort),
    .block_end_side   (block_end_side),
    .write_side       (write_side),
    .write_enable     (write_enable),
    .write_write      (write_write),
    .write_row        (write_row),
    .write_data       (write_data),
    .write_read_data  (write_read_data)
  );

  // --------------------------------------------------------------------------
  // Sides
  // --------------------------------------------------------------------------

  logic              load_valid;
  logic [DESC_W-1:0] load_desc;
  logic              load_side;
  logic              load_ready;
  logic              side_done;
  logic              side_done_index;
  logic              read_busy;
  logic              busy;

  deint_side_control u_side_control (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .free_valid      (free_valid),
    .free_side       (free_side),
    .take            (take),
    .take_side       (take_side),
    .take_desc       (head_desc),
    .block_commit    (block_commit),
    .block_abort     (block_abort),
    .block_end_side  (block_end_side),
    .load_valid      (load_valid),
    .load_desc       (load_desc),
    .load_side       (load_side),
    .load_ready      (load_ready),
    .side_done       (side_done),
    .side_done_index (side_done_index),
    .queue_busy      (queue_busy),
    .read_busy       (read_busy),
    .busy            (busy)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic                   read_side;
  logic [BANKS-1:0]       bank_read;
  logic [BANKS-1:0][6:0]  bank_row;
  logic [BANKS-1:0][63:0] bank_data;

  deint_banks u_banks (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .write_side      (write_side),
    .write_enable    (write_enable),
    .write_write     (write_write),
    .write_row       (write_row),
    .write_data      (write_data),
    .write_read_data (write_read_data),
    .read_side       (read_side),
    .bank_read       (bank_read),
    .bank_row        (bank_row),
    .bank_data       (bank_data)
  );

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic        ready_pulse;
  logic        out_valid;
  logic [63:0] out_data;
  logic [7:0]  out_tag;
  logic        out_last;
  logic        conflict;

  deint_read #(
    .QUEUE_DEPTH    (QUEUE_DEPTH),
    .REORDER_GROUPS (REORDER_GROUPS),
    .RD_CREDITS     (RD_CREDITS)
  ) u_read (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .load_valid      (load_valid),
    .load_desc       (load_desc),
    .load_side       (load_side),
    .load_ready      (load_ready),
    .blk_ready       (ready_pulse),
    .blk_grant       (grant),
    .side_done       (side_done),
    .side_done_index (side_done_index),
    .read_side       (read_side),
    .bank_read       (bank_read),
    .bank_row        (bank_row),
    .bank_data       (bank_data),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_tag         (out_tag),
    .out_last        (out_last),
    .out_credit      (read_credit),
    .conflict        (conflict),
    .busy            (read_busy)
  );

  // --------------------------------------------------------------------------
  // Output port registers
  // --------------------------------------------------------------------------

  logic read_port_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wr_credit    <= 1'b0;
      blk_ready    <= 1'b0;
      blk_done     <= 1'b0;
      rd_valid     <= 1'b0;
      sts_conflict <= 1'b0;
      sts_busy     <= 1'b0;
    end else begin
      wr_credit    <= credit;
      blk_ready    <= ready_pulse;
      blk_done     <= side_done;
      rd_valid     <= out_valid;
      sts_conflict <= conflict;
      sts_busy     <= busy;
    end
  end

  // Beat fields change only with a beat
  deint_clock_gate u_read_port_clock_gate (
    .clk       (clk),
    .enable    (out_valid),
    .force_on  (in_reset),
    .scan_en   (scan_en),
    .gated_clk (read_port_clk)
  );

  always_ff @(posedge read_port_clk) begin
    rd_data <= out_data;
    rd_tag  <= out_tag;
  end

  always_ff @(posedge read_port_clk) begin
    if (!reset_n) begin
      rd_last <= 1'b0;
    end else begin
      rd_last <= out_last;
    end
  end

endmodule
