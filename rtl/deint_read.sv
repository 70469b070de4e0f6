// ----------------------------------------------------------------------------
// deint_read.sv  Read unit: seek, bank reads, reorder and output
// ----------------------------------------------------------------------------

module deint_read
  import deint_pkg::*;
#(
  parameter int QUEUE_DEPTH    = 4,
  parameter int REORDER_GROUPS = 8,
  parameter int RD_CREDITS     = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Committed block from side control
  input  logic                   load_valid,
  input  logic [DESC_W-1:0]      load_desc,
  input  logic                   load_side,
  output logic                   load_ready,

  // Block handshake
  output logic                   blk_ready,
  input  logic                   blk_grant,
  output logic                   side_done,
  output logic                   side_done_index,

  // SRAM reads of the side being read
  output logic                   read_side,
  output logic [BANKS-1:0]       bank_read,
  output logic [BANKS-1:0][6:0]  bank_row,
  input  logic [BANKS-1:0][63:0] bank_data,

  // Output beats
  output logic                   out_valid,
  output logic [63:0]            out_data,
  output logic [7:0]             out_tag,
  output logic                   out_last,
  input  logic                   out_credit,

  output logic                   conflict,
  output logic                   busy
);

  localparam int SLOT_W = (REORDER_GROUPS > 1) ? $clog2(REORDER_GROUPS) : 1;

  // --------------------------------------------------------------------------
  // Load register
  // --------------------------------------------------------------------------

  logic              loaded;
  logic [DESC_W-1:0] desc;
  logic              side;
  logic              take;
  logic              arm;
  logic              seek_done;
  logic              pointer_idle;

  assign load_ready = rst_n && !loaded;
  assign take       = load_valid && load_ready;
  assign arm        = loaded && seek_done && pointer_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else if (take) begin
      loaded <= 1'b1;
    end else if (arm) begin
      loaded <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      desc <= load_desc;
      side <= load_side;
    end
  end

  // --------------------------------------------------------------------------
  // Seek
  // --------------------------------------------------------------------------

  logic [3:0]          seek_bits;
  logic [POS_W-1:0]    linear_start;
  logic [LENGTH_W-1:0] filler_from;
  logic [LENGTH_W-1:0] filler_to;
  logic [LENGTH_W-1:0] filler_wrap;

  deint_read_seek u_seek (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (take),
    .length       (desc[LENGTH_LSB +: LENGTH_W]),
    .first_index  (desc[START_LSB +: START_W]),
    .filler_start (desc[FILLER_START_LSB +: FILLER_START_W]),
    .filler_count (desc[FILLER_COUNT_LSB +: FILLER_COUNT_W]),
    .done         (seek_done),
    .mother_bits  (seek_bits),
    .linear_start (linear_start),
    .filler_from  (filler_from),
    .filler_to    (filler_to),
    .filler_wrap  (filler_wrap)
  );

  // --------------------------------------------------------------------------
  // R0 pointer
  // --------------------------------------------------------------------------

  logic                            issue;
  logic                            pointer_active;
  logic                            pointer_started;
  logic                            pointer_announced;
  logic                            block_side;
  logic [TAG_W-1:0]                block_tag;
  logic                            group_last;
  logic [PORT_LLRS-1:0][ROW_W-1:0] lane_row;
  logic [PORT_LLRS-1:0][2:0]       lane_llr;
  logic [PORT_LLRS-1:0][BANKS-1:0] lane_bank;
  logic [PORT_LLRS-1:0]            lane_read;
  logic [PORT_LLRS-1:0]            lane_filler;

  deint_read_pointer u_pointer (
    .clk          (clk),
    .rst_n        (rst_n),
    .arm          (arm),
    .length       (desc[LENGTH_LSB +: LENGTH_W]),
    .count        (desc[COUNT_LSB +: COUNT_W]),
    .tag          (desc[TAG_LSB +: TAG_W]),
    .side         (side),
    .seek_bits    (seek_bits),
    .linear_start (linear_start),
    .filler_from  (filler_from),
    .filler_to    (filler_to),
    .filler_wrap  (filler_wrap),
    .idle         (pointer_idle),
    .ready_pulse  (blk_ready),
    .grant        (blk_grant),
    .issue        (issue),
    .active       (pointer_active),
    .started      (pointer_started),
    .announced    (pointer_announced),
    .block_side   (block_side),
    .block_tag    (block_tag),
    .group_last   (group_last),
    .lane_row     (lane_row),
    .lane_llr     (lane_llr),
    .lane_bank    (lane_bank),
    .lane_read    (lane_read),
    .lane_filler  (lane_filler)
  );

  // --------------------------------------------------------------------------
  // Issue and side hand-back
  // --------------------------------------------------------------------------

  // The first group of a block waits until every read of the previous block
  // has returned, because one read_side serves all banks in a cycle. This
  // also leaves a cycle without reads before read_side changes.
  //
  // R0 issues a block as soon as it is announced, ahead of its grant, and the
  // block's first group is held in the reorder buffer until the grant. The
  // block then reaches its port with the buffer full, so the bank waits of its
  // first groups leave no gap there. The side is handed back only after the
  // grant, because the top has room for two waiting blocks a slice.
  logic              accept;
  logic              slot_free;
  logic [SLOT_W-1:0] issue_slot;
  logic              issue_hold;
  logic              read_open;
  logic              group_present;
  logic              queues_empty;
  logic              data_pending;
  logic              reads_finished;

  assign issue      = pointer_active && accept && slot_free && (pointer_started || !read_open);
  assign issue_hold = pointer_announced && !pointer_started;

  assign reads_finished = read_open && !((pointer_active || pointer_announced) && pointer_started)
                       && !group_present && queues_empty && !data_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_open       <= 1'b0;
      read_side       <= 1'b0;
      side_done       <= 1'b0;
      side_done_index <= 1'b0;
    end else begin
      side_done <= reads_finished;
      if (reads_finished) begin
        read_open       <= 1'b0;
        side_done_index <= read_side;
      end else if (issue && !pointer_started) begin
        read_open <= 1'b1;
        read_side <= block_side;
      end
    end
  end

  // --------------------------------------------------------------------------
  // R1 arbitration
  // --------------------------------------------------------------------------

  logic [BANKS-1:0][SLOT_W-1:0] fetch_slot;
  logic [BANKS-1:0][2:0]        fetch_lane;
  logic [BANKS-1:0][2:0]        fetch_llr;
  logic [BANKS-1:0][1:0]        fetch_bus;
  logic                         token_valid;
  logic [SLOT_W-1:0]            token_slot;
  logic [PORT_LLRS-1:0]         token_constant;
  logic [PORT_LLRS-1:0]         token_filler;
  logic                         token_clean;

  deint_read_arbiter #(
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .SLOT_W      (SLOT_W)
  ) u_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .issue          (issue),
    .issue_slot     (issue_slot),
    .lane_row       (lane_row),
    .lane_llr       (lane_llr),
    .lane_bank      (lane_bank),
    .lane_read      (lane_read),
    .lane_filler    (lane_filler),
    .accept         (accept),
    .group_present  (group_present),
    .queues_empty   (queues_empty),
    .bank_read      (bank_read),
    .bank_row       (bank_row),
    .fetch_slot     (fetch_slot),
    .fetch_lane     (fetch_lane),
    .fetch_llr      (fetch_llr),
    .fetch_bus      (fetch_bus),
    .token_valid    (token_valid),
    .token_slot     (token_slot),
    .token_constant (token_constant),
    .token_filler   (token_filler),
    .token_clean    (token_clean),
    .conflict       (conflict)
  );

  // --------------------------------------------------------------------------
  // R2 lane select
  // --------------------------------------------------------------------------

  logic [BANKS-1:0]             result_valid;
  logic [BANKS-1:0][SLOT_W-1:0] result_slot;
  logic [BANKS-1:0][2:0]        result_lane;
  logic [BANKS-1:0][1:0]        result_bus;
  logic [BANKS-1:0][LLR_W-1:0]  result_value;
  logic                         group_valid;
  logic [SLOT_W-1:0]            group_slot;
  logic [PORT_LLRS-1:0]         group_constant;
  logic [PORT_LLRS-1:0]         group_filler;
  logic                         group_clean;

  deint_read_lane_select #(
    .SLOT_W (SLOT_W)
  ) u_lane_select (
    .clk            (clk),
    .rst_n          (rst_n),
    .fetch          (bank_read),
    .fetch_slot     (fetch_slot),
    .fetch_lane     (fetch_lane),
    .fetch_llr      (fetch_llr),
    .fetch_bus      (fetch_bus),
    .token_valid    (token_valid),
    .token_slot     (token_slot),
    .token_constant (token_constant),
    .token_filler   (token_filler),
    .token_clean    (token_clean),
    .bank_data      (bank_data),
    .data_pending   (data_pending),
    .result_valid   (result_valid),
    .result_slot    (result_slot),
    .result_lane    (result_lane),
    .result_bus     (result_bus),
    .result_value   (result_value),
    .group_valid    (group_valid),
    .group_slot     (group_slot),
    .group_constant (group_constant),
    .group_filler   (group_filler),
    .group_clean    (group_clean)
  );

  // --------------------------------------------------------------------------
  // R3 reorder, R4 retire
  // --------------------------------------------------------------------------

  logic              reorder_empty;
  logic [SLOT_W-1:0] head_slot;
  logic              head_held;
  logic              credit_available;

  deint_read_reorder #(
    .GROUPS  (REORDER_GROUPS),
    .CREDITS (RD_CREDITS),
    .SLOT_W  (SLOT_W)
  ) u_reorder (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .issue            (issue),
    .issue_tag        (block_tag),
    .issue_last       (group_last),
    .issue_hold       (issue_hold),
    .grant            (blk_grant),
    .slot_free        (slot_free),
    .issue_slot       (issue_slot),
    .result_valid     (result_valid),
    .result_slot      (result_slot),
    .result_lane      (result_lane),
    .result_bus       (result_bus),
    .result_value     (result_value),
    .group_valid      (group_valid),
    .group_slot       (group_slot),
    .group_constant   (group_constant),
    .group_filler     (group_filler),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_tag          (out_tag),
    .out_last         (out_last),
    .out_credit       (out_credit),
    .empty            (reorder_empty),
    .head_slot        (head_slot),
    .head_held        (head_held),
    .credit_available (credit_available)
  );

  assign busy = loaded || !pointer_idle || read_open || !reorder_empty;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A group that met no busy bank reaches out_valid in R4, 4 cycles after its
  // issue, once every older group has retired, its block has been granted and
  // a credit is available
  logic              clean_retire;
  logic [SLOT_W-1:0] clean_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clean_retire <= 1'b0;
    end else begin
      clean_retire <= group_valid && group_clean;
    end
  end

  always_ff @(posedge clk) begin
    clean_slot <= group_slot;
  end

  latency_limit: assert property (@(posedge clk) disable iff (!rst_n)
    !(clean_retire && head_slot == clean_slot && !head_held && credit_available) || out_valid);

endmodule
