// ----------------------------------------------------------------------------
// deint.sv  Top level of the deinterleaver
// ----------------------------------------------------------------------------

module deint
  import deint_pkg::*;
#(
  parameter int NUM_SLICES = 6
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          axil_clk,
  input  logic                          axil_rst_n,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [4*NUM_SLICES+3:0]       scan_in,
  output logic [4*NUM_SLICES+3:0]       scan_out,

  input  logic [255:0]                  s_axis_tdata,
  input  logic [79:0]                   s_axis_tuser,
  input  logic                          s_axis_tvalid,
  input  logic                          s_axis_tlast,
  output logic                          s_axis_tready,

  output logic [63:0]                   dec0_data,
  output logic [7:0]                    dec0_tag,
  output logic                          dec0_valid,
  output logic                          dec0_last,
  input  logic                          dec0_ready,
  output logic [63:0]                   dec1_data,
  output logic [7:0]                    dec1_tag,
  output logic                          dec1_valid,
  output logic                          dec1_last,
  input  logic                          dec1_ready,
  output logic [63:0]                   dec2_data,
  output logic [7:0]                    dec2_tag,
  output logic                          dec2_valid,
  output logic                          dec2_last,
  input  logic                          dec2_ready,
  output logic [63:0]                   dec3_data,
  output logic [7:0]                    dec3_tag,
  output logic                          dec3_valid,
  output logic                          dec3_last,
  input  logic                          dec3_ready,

  input  logic [11:0]                   s_axil_awaddr,
  input  logic                          s_axil_awvalid,
  output logic                          s_axil_awready,
  input  logic [31:0]                   s_axil_wdata,
  input  logic [3:0]                    s_axil_wstrb,
  input  logic                          s_axil_wvalid,
  output logic                          s_axil_wready,
  output logic [1:0]                    s_axil_bresp,
  output logic                          s_axil_bvalid,
  input  logic                          s_axil_bready,
  input  logic [11:0]                   s_axil_araddr,
  input  logic                          s_axil_arvalid,
  output logic                          s_axil_arready,
  output logic [31:0]                   s_axil_rdata,
  output logic [1:0]                    s_axil_rresp,
  output logic                          s_axil_rvalid,
  input  logic                          s_axil_rready
);

  localparam int NUM_PORTS   = 4;
  localparam int SCAN_CHAINS = 4 * NUM_SLICES + 4;
  localparam int DATA_W      = BEAT_LLRS * LLR_W;
  localparam int PORT_W      = PORT_LLRS * LLR_W;
  localparam int BEATS_W     = LENGTH_W - 3;

  // Credits of the slice interface, equal to the slice's own defaults
  localparam int WR_CREDITS = 16;
  localparam int RD_CREDITS = 8;

  // ==========================================================================
  // Pipeline depths
  // ==========================================================================

  // A path with logic crosses about a third of the strip in one cycle, so
  // every path between the west end, the centre and a slice has its stages
  localparam int RESET_STAGES   = 3;
  localparam int RETURN_STAGES  = 1;
  localparam int EVENT_STAGES   = 4;
  localparam int CONTROL_STAGES = 3;
  localparam int GRANT_STAGES   = 1;
  localparam int VIEW_STAGES    = 2;

  // s_axis_tready rises after clk edge 16 of the released rst_n: two edges
  // in the synchronizer, the reset stages, one edge in reset, then the hold
  localparam int HOLD_CYCLES = 16 - 3 - RESET_STAGES;

  // Cycles from the grant register to the first beat in the port register:
  // slice stage, the slice from blk_grant to rd_valid at its pins (input
  // register, R0 to R4, output register, one cycle more when the first group
  // waits for the previous block's reads), then T1 to T3 with the bus stage
  localparam int SLICE_GRANT_LATENCY = 8;
  localparam int GRANT_LEAD          = 1 + SLICE_GRANT_LATENCY + 4;

  // A port is free once the beats it owes cover the lead. The last beat of a
  // block is taken at the edge that loads the next one, and port_left leaves
  // out the beats of the last 1 + RETURN_STAGES cycles. The margin lets the
  // capture buffer fill ahead of the port, so a first group that waited for
  // a bank leaves no gap.
  localparam int LEAD_MARGIN         = 3;
  localparam int FREE_LEVEL          = GRANT_LEAD + 1 + 1 + RETURN_STAGES + LEAD_MARGIN;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic                  core_sync_n;
  logic                  stream_sync_n;
  logic [NUM_PORTS-1:0]  port_sync_n;
  logic                  axil_sync_n;
  logic                  counter_sync_n;
  logic [NUM_SLICES-1:0] slice_rst_n;
  logic [NUM_PORTS-1:0]  port_rst_n;
  logic                  distributor_rst_n;
  logic                  allocator_rst_n;

  // The core reset is released at the west end and staged along the strip.
  // The stream pins and each decoder port have a synchronizer of their own,
  // which gates the ready or valid output from the fall of rst_n.
  deint_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (core_sync_n)
  );

  deint_reset_sync u_stream_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (stream_sync_n)
  );

  for (genvar k = 0; k < NUM_PORTS; k++) begin : g_port_reset
    deint_reset_sync u_port_reset_sync (
      .clk        (clk),
      .rst_n      (rst_n),
      .sync_rst_n (port_sync_n[k])
    );

    deint_stage #(.WIDTH(1), .DEPTH(RESET_STAGES)) u_port_reset_stage (
      .clk      (clk),
      .data_in  (core_sync_n),
      .data_out (port_rst_n[k])
    );
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice_reset
    deint_stage #(.WIDTH(1), .DEPTH(RESET_STAGES)) u_slice_reset_stage (
      .clk      (clk),
      .data_in  (core_sync_n),
      .data_out (slice_rst_n[s])
    );
  end

  deint_stage #(.WIDTH(1), .DEPTH(RESET_STAGES)) u_distributor_reset_stage (
    .clk      (clk),
    .data_in  (core_sync_n),
    .data_out (distributor_rst_n)
  );

  deint_stage #(.WIDTH(1), .DEPTH(RESET_STAGES)) u_allocator_reset_stage (
    .clk      (clk),
    .data_in  (core_sync_n),
    .data_out (allocator_rst_n)
  );

  // The register block at the west end reads the core reset through stages
  // of its own. Its read sample register is the last of them.
  logic register_rst_n;

  deint_stage #(.WIDTH(1), .DEPTH(RESET_STAGES - 1)) u_register_reset_stage (
    .clk      (clk),
    .data_in  (core_sync_n),
    .data_out (register_rst_n)
  );

  // Registers use the AXI4-Lite reset, and so do counters and sticky bits
  // through a synchronizer of their own on clk
  deint_reset_sync u_axil_reset_sync (
    .clk        (axil_clk),
    .rst_n      (axil_rst_n),
    .sync_rst_n (axil_sync_n)
  );

  deint_reset_sync u_counter_reset_sync (
    .clk        (clk),
    .rst_n      (axil_rst_n),
    .sync_rst_n (counter_sync_n)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  logic [NUM_SLICES-1:0]              wr_valid;
  logic [NUM_SLICES-1:0]              wr_first;
  logic [NUM_SLICES-1:0]              wr_last;
  logic [NUM_SLICES-1:0]              wr_abort;
  logic [NUM_SLICES-1:0][DATA_W-1:0]  wr_data;
  logic [NUM_SLICES-1:0][DESC_W-1:0]  wr_desc;
  logic [NUM_SLICES-1:0]              wr_credit;
  logic [NUM_SLICES-1:0]              blk_ready;
  logic [NUM_SLICES-1:0]              blk_grant;
  logic [NUM_SLICES-1:0]              blk_done;
  logic [NUM_SLICES-1:0]              rd_valid;
  logic [NUM_SLICES-1:0][PORT_W-1:0]  rd_data;
  logic [NUM_SLICES-1:0][TAG_W-1:0]   rd_tag;
  logic [NUM_SLICES-1:0]              rd_last;
  logic [NUM_SLICES-1:0]              rd_credit;
  logic [NUM_SLICES-1:0]              sts_conflict;
  logic [NUM_SLICES-1:0]              sts_busy;

  deint_slice u_slice_0 (
    .clk          (clk),
    .rst_n        (slice_rst_n[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0]),
    .wr_valid     (wr_valid[0]),
    .wr_first     (wr_first[0]),
    .wr_last      (wr_last[0]),
    .wr_abort     (wr_abort[0]),
    .wr_data      (wr_data[0]),
    .wr_desc      (wr_desc[0]),
    .wr_credit    (wr_credit[0]),
    .blk_ready    (blk_ready[0]),
    .blk_grant    (blk_grant[0]),
    .blk_done     (blk_done[0]),
    .rd_valid     (rd_valid[0]),
    .rd_data      (rd_data[0]),
    .rd_tag       (rd_tag[0]),
    .rd_last      (rd_last[0]),
    .rd_credit    (rd_credit[0]),
    .sts_conflict (sts_conflict[0]),
    .sts_busy     (sts_busy[0])
  );

  deint_slice u_slice_1 (
    .clk          (clk),
    .rst_n        (slice_rst_n[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .wr_valid     (wr_valid[1]),
    .wr_first     (wr_first[1]),
    .wr_last      (wr_last[1]),
    .wr_abort     (wr_abort[1]),
    .wr_data      (wr_data[1]),
    .wr_desc      (wr_desc[1]),
    .wr_credit    (wr_credit[1]),
    .blk_ready    (blk_ready[1]),
    .blk_grant    (blk_grant[1]),
    .blk_done     (blk_done[1]),
    .rd_valid     (rd_valid[1]),
    .rd_data      (rd_data[1]),
    .rd_tag       (rd_tag[1]),
    .rd_last      (rd_last[1]),
    .rd_credit    (rd_credit[1]),
    .sts_conflict (sts_conflict[1]),
    .sts_busy     (sts_busy[1])
  );

  deint_slice u_slice_2 (
    .clk          (clk),
    .rst_n        (slice_rst_n[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .wr_valid     (wr_valid[2]),
    .wr_first     (wr_first[2]),
    .wr_last      (wr_last[2]),
    .wr_abort     (wr_abort[2]),
    .wr_data      (wr_data[2]),
    .wr_desc      (wr_desc[2]),
    .wr_credit    (wr_credit[2]),
    .blk_ready    (blk_ready[2]),
    .blk_grant    (blk_grant[2]),
    .blk_done     (blk_done[2]),
    .rd_valid     (rd_valid[2]),
    .rd_data      (rd_data[2]),
    .rd_tag       (rd_tag[2]),
    .rd_last      (rd_last[2]),
    .rd_credit    (rd_credit[2]),
    .sts_conflict (sts_conflict[2]),
    .sts_busy     (sts_busy[2])
  );

  deint_slice u_slice_3 (
    .clk          (clk),
    .rst_n        (slice_rst_n[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .wr_valid     (wr_valid[3]),
    .wr_first     (wr_first[3]),
    .wr_last      (wr_last[3]),
    .wr_abort     (wr_abort[3]),
    .wr_data      (wr_data[3]),
    .wr_desc      (wr_desc[3]),
    .wr_credit    (wr_credit[3]),
    .blk_ready    (blk_ready[3]),
    .blk_grant    (blk_grant[3]),
    .blk_done     (blk_done[3]),
    .rd_valid     (rd_valid[3]),
    .rd_data      (rd_data[3]),
    .rd_tag       (rd_tag[3]),
    .rd_last      (rd_last[3]),
    .rd_credit    (rd_credit[3]),
    .sts_conflict (sts_conflict[3]),
    .sts_busy     (sts_busy[3])
  );

  deint_slice u_slice_4 (
    .clk          (clk),
    .rst_n        (slice_rst_n[4]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16]),
    .wr_valid     (wr_valid[4]),
    .wr_first     (wr_first[4]),
    .wr_last      (wr_last[4]),
    .wr_abort     (wr_abort[4]),
    .wr_data      (wr_data[4]),
    .wr_desc      (wr_desc[4]),
    .wr_credit    (wr_credit[4]),
    .blk_ready    (blk_ready[4]),
    .blk_grant    (blk_grant[4]),
    .blk_done     (blk_done[4]),
    .rd_valid     (rd_valid[4]),
    .rd_data      (rd_data[4]),
    .rd_tag       (rd_tag[4]),
    .rd_last      (rd_last[4]),
    .rd_credit    (rd_credit[4]),
    .sts_conflict (sts_conflict[4]),
    .sts_busy     (sts_busy[4])
  );

  deint_slice u_slice_5 (
    .clk          (clk),
    .rst_n        (slice_rst_n[5]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (scan_out[23:20]),
    .wr_valid     (wr_valid[5]),
    .wr_first     (wr_first[5]),
    .wr_last      (wr_last[5]),
    .wr_abort     (wr_abort[5]),
    .wr_data      (wr_data[5]),
    .wr_desc      (wr_desc[5]),
    .wr_credit    (wr_credit[5]),
    .blk_ready    (blk_ready[5]),
    .blk_grant    (blk_grant[5]),
    .blk_done     (blk_done[5]),
    .rd_valid     (rd_valid[5]),
    .rd_data      (rd_data[5]),
    .rd_tag       (rd_tag[5]),
    .rd_last      (rd_last[5]),
    .rd_credit    (rd_credit[5]),
    .sts_conflict (sts_conflict[5]),
    .sts_busy     (sts_busy[5])
  );

  if (NUM_SLICES > 6) begin : g_slice_6
    deint_slice u_slice_6 (
      .clk          (clk),
      .rst_n        (slice_rst_n[6]),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .scan_in      (scan_in[27:24]),
      .scan_out     (scan_out[27:24]),
      .wr_valid     (wr_valid[6]),
      .wr_first     (wr_first[6]),
      .wr_last      (wr_last[6]),
      .wr_abort     (wr_abort[6]),
      .wr_data      (wr_data[6]),
      .wr_desc      (wr_desc[6]),
      .wr_credit    (wr_credit[6]),
      .blk_ready    (blk_ready[6]),
      .blk_grant    (blk_grant[6]),
      .blk_done     (blk_done[6]),
      .rd_valid     (rd_valid[6]),
      .rd_data      (rd_data[6]),
      .rd_tag       (rd_tag[6]),
      .rd_last      (rd_last[6]),
      .rd_credit    (rd_credit[6]),
      .sts_conflict (sts_conflict[6]),
      .sts_busy     (sts_busy[6])
    );
  end

  if (NUM_SLICES > 7) begin : g_slice_7
    deint_slice u_slice_7 (
      .clk          (clk),
      .rst_n        (slice_rst_n[7]),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .scan_in      (scan_in[31:28]),
      .scan_out     (scan_out[31:28]),
      .wr_valid     (wr_valid[7]),
      .wr_first     (wr_first[7]),
      .wr_last      (wr_last[7]),
      .wr_abort     (wr_abort[7]),
      .wr_data      (wr_data[7]),
      .wr_desc      (wr_desc[7]),
      .wr_credit    (wr_credit[7]),
      .blk_ready    (blk_ready[7]),
      .blk_grant    (blk_grant[7]),
      .blk_done     (blk_done[7]),
      .rd_valid     (rd_valid[7]),
      .rd_data      (rd_data[7]),
      .rd_tag       (rd_tag[7]),
      .rd_last      (rd_last[7]),
      .rd_credit    (rd_credit[7]),
      .sts_conflict (sts_conflict[7]),
      .sts_busy     (sts_busy[7])
    );
  end

  // The top's own chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:4*NUM_SLICES] = '0;

  // Reserved descriptor bits and the inputs of the top's own chains
  logic unused_inputs;

  assign unused_inputs = ^{s_axis_tuser[79:DESC_W], scan_in[SCAN_CHAINS-1:4*NUM_SLICES]};

  // ==========================================================================
  // Slice output capture and return stages
  // ==========================================================================

  logic [NUM_SLICES-1:0] credit_return;
  logic [NUM_SLICES-1:0] block_done;
  logic [NUM_SLICES-1:0] block_ready;
  logic [NUM_SLICES-1:0] slice_conflict;
  logic [NUM_SLICES-1:0] slice_busy;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_capture
    logic credit_captured;
    logic ready_captured;
    logic done_captured;
    logic conflict_captured;
    logic busy_captured;

    deint_stage #(.WIDTH(5), .DEPTH(1)) u_capture (
      .clk      (clk),
      .data_in  ({wr_credit[s], blk_ready[s], blk_done[s], sts_conflict[s], sts_busy[s]}),
      .data_out ({credit_captured, ready_captured, done_captured, conflict_captured, busy_captured})
    );

    deint_stage #(.WIDTH(3), .DEPTH(RETURN_STAGES)) u_return (
      .clk      (clk),
      .data_in  ({credit_captured, ready_captured, done_captured}),
      .data_out ({credit_return[s], block_ready[s], block_done[s]})
    );

    deint_stage #(.WIDTH(2), .DEPTH(EVENT_STAGES)) u_status (
      .clk      (clk),
      .data_in  ({conflict_captured, busy_captured}),
      .data_out ({slice_conflict[s], slice_busy[s]})
    );
  end

  // ==========================================================================
  // Registers and counters
  // ==========================================================================

  logic                        axil_enable;
  logic [NUM_SLICES-1:0]       axil_slice_mask;
  logic                        core_enable;
  logic [NUM_SLICES-1:0]       core_slice_mask;
  logic                        clear_toggle;
  logic                        error_clear_toggle;
  logic [1:0]                  error_clear_mask;
  logic [31:0]                 blocks_in;
  logic [31:0]                 blocks_out;
  logic [31:0]                 stall_cycles;
  logic [31:0]                 blocks_dropped;
  logic [NUM_SLICES-1:0][31:0] conflict_cycles;
  logic [1:0]                  error_bits;

  deint_regs #(.NUM_SLICES(NUM_SLICES)) u_regs (
    .axil_clk           (axil_clk),
    .rst_n              (axil_sync_n),
    .clk                (clk),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .core_in_reset      (!register_rst_n),
    .slice_busy         (slice_busy),
    .error_bits         (error_bits),
    .blocks_in          (blocks_in),
    .blocks_out         (blocks_out),
    .stall_cycles       (stall_cycles),
    .blocks_dropped     (blocks_dropped),
    .conflict_cycles    (conflict_cycles),
    .enable             (axil_enable),
    .slice_mask         (axil_slice_mask),
    .clear_toggle       (clear_toggle),
    .error_clear_toggle (error_clear_toggle),
    .error_clear_mask   (error_clear_mask)
  );

  deint_stage #(.WIDTH(1 + NUM_SLICES), .DEPTH(CONTROL_STAGES)) u_control (
    .clk      (clk),
    .data_in  ({axil_enable, axil_slice_mask}),
    .data_out ({core_enable, core_slice_mask})
  );

  logic                 distributor_block_in;
  logic                 distributor_block_dropped;
  logic                 distributor_descriptor;
  logic                 distributor_beat_count;
  logic                 distributor_stall;
  logic [NUM_PORTS-1:0] port_block_out;
  logic                 counted_block_in;
  logic                 counted_block_dropped;
  logic                 counted_descriptor;
  logic                 counted_beat_count;
  logic                 counted_stall;
  logic [NUM_PORTS-1:0] counted_block_out;

  deint_stage #(.WIDTH(5 + NUM_PORTS), .DEPTH(EVENT_STAGES)) u_events (
    .clk      (clk),
    .data_in  ({distributor_block_in, distributor_block_dropped, distributor_descriptor,
                distributor_beat_count, distributor_stall, port_block_out}),
    .data_out ({counted_block_in, counted_block_dropped, counted_descriptor,
                counted_beat_count, counted_stall, counted_block_out})
  );

  deint_counters #(.NUM_SLICES(NUM_SLICES)) u_counters (
    .clk                 (clk),
    .rst_n               (counter_sync_n),
    .clear_toggle        (clear_toggle),
    .error_clear_toggle  (error_clear_toggle),
    .error_clear_mask    (error_clear_mask),
    .event_block_in      (counted_block_in),
    .event_block_out     (counted_block_out),
    .event_stall         (counted_stall),
    .event_block_dropped (counted_block_dropped),
    .event_descriptor    (counted_descriptor),
    .event_beat_count    (counted_beat_count),
    .event_conflict      (slice_conflict),
    .blocks_in           (blocks_in),
    .blocks_out          (blocks_out),
    .stall_cycles        (stall_cycles),
    .blocks_dropped      (blocks_dropped),
    .conflict_cycles     (conflict_cycles),
    .error_bits          (error_bits)
  );

  // ==========================================================================
  // Distributor
  // ==========================================================================

  logic                  assign_valid;
  logic                  abort_valid;
  logic [2:0]            event_slice;
  logic [BEATS_W-1:0]    event_beats;
  logic                  allocator_assign_valid;
  logic                  allocator_abort_valid;
  logic [2:0]            allocator_event_slice;
  logic [BEATS_W-1:0]    allocator_event_beats;
  logic [NUM_SLICES-1:0] beat_captured;
  logic [NUM_SLICES-1:0] beat_read;

  deint_stage #(.WIDTH(NUM_SLICES), .DEPTH(RETURN_STAGES)) u_read_progress (
    .clk      (clk),
    .data_in  (beat_captured),
    .data_out (beat_read)
  );

  deint_distributor #(
    .NUM_SLICES  (NUM_SLICES),
    .WR_CREDITS  (WR_CREDITS),
    .HOLD_CYCLES (HOLD_CYCLES)
  ) u_distributor (
    .clk                 (clk),
    .rst_n               (distributor_rst_n),
    .stream_rst_n        (stream_sync_n),
    .scan_en             (scan_en),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tuser        (s_axis_tuser[DESC_W-1:0]),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tready       (s_axis_tready),
    .enable              (core_enable),
    .slice_mask          (core_slice_mask),
    .credit_return       (credit_return),
    .block_done          (block_done),
    .beat_read           (beat_read),
    .wr_valid            (wr_valid),
    .wr_first            (wr_first),
    .wr_last             (wr_last),
    .wr_abort            (wr_abort),
    .wr_data             (wr_data),
    .wr_desc             (wr_desc),
    .assign_valid        (assign_valid),
    .abort_valid         (abort_valid),
    .event_slice         (event_slice),
    .event_beats         (event_beats),
    .event_block_in      (distributor_block_in),
    .event_block_dropped (distributor_block_dropped),
    .event_descriptor    (distributor_descriptor),
    .event_beat_count    (distributor_beat_count),
    .event_stall         (distributor_stall)
  );

  deint_stage #(.WIDTH(2 + 3 + BEATS_W), .DEPTH(RETURN_STAGES)) u_assign (
    .clk      (clk),
    .data_in  ({assign_valid, abort_valid, event_slice, event_beats}),
    .data_out ({allocator_assign_valid, allocator_abort_valid, allocator_event_slice, allocator_event_beats})
  );

  // ==========================================================================
  // Allocator
  // ==========================================================================

  logic [NUM_SLICES-1:0] block_finished;
  logic [NUM_SLICES-1:0] allocator_finished;
  logic [NUM_PORTS-1:0]  port_taken;
  logic [NUM_PORTS-1:0]  allocator_taken;
  logic [NUM_SLICES-1:0] grant_valid;
  logic [1:0]            grant_port;
  logic [4:0]            grant_position;
  logic [5:0]            grant_sequence;

  deint_stage #(.WIDTH(NUM_SLICES + NUM_PORTS), .DEPTH(RETURN_STAGES)) u_progress (
    .clk      (clk),
    .data_in  ({block_finished, port_taken}),
    .data_out ({allocator_finished, allocator_taken})
  );

  deint_allocator #(
    .NUM_SLICES (NUM_SLICES),
    .FREE_LEVEL (FREE_LEVEL)
  ) u_allocator (
    .clk            (clk),
    .rst_n          (allocator_rst_n),
    .assign_valid   (allocator_assign_valid),
    .abort_valid    (allocator_abort_valid),
    .event_slice    (allocator_event_slice),
    .event_beats    (allocator_event_beats),
    .block_ready    (block_ready),
    .block_finished (allocator_finished),
    .port_taken     (allocator_taken),
    .blk_grant      (blk_grant),
    .grant_valid    (grant_valid),
    .grant_port     (grant_port),
    .grant_position (grant_position),
    .grant_sequence (grant_sequence)
  );

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  logic [NUM_PORTS-1:0][PORT_W-1:0] dec_data;
  logic [NUM_PORTS-1:0][TAG_W-1:0]  dec_tag;
  logic [NUM_PORTS-1:0]             dec_valid;
  logic [NUM_PORTS-1:0]             dec_last;
  logic [NUM_PORTS-1:0]             dec_ready;

  deint_crossbar #(
    .NUM_SLICES   (NUM_SLICES),
    .RD_CREDITS   (RD_CREDITS),
    .VIEW_STAGES  (VIEW_STAGES),
    .GRANT_STAGES (GRANT_STAGES)
  ) u_crossbar (
    .clk            (clk),
    .rst_n          (allocator_rst_n),
    .slice_rst_n    (slice_rst_n),
    .port_rst_n     (port_rst_n),
    .port_sync_n    (port_sync_n),
    .scan_en        (scan_en),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rd_tag         (rd_tag),
    .rd_last        (rd_last),
    .rd_credit      (rd_credit),
    .grant_valid    (grant_valid),
    .grant_port     (grant_port),
    .grant_position (grant_position),
    .grant_sequence (grant_sequence),
    .beat_captured  (beat_captured),
    .block_finished (block_finished),
    .port_taken     (port_taken),
    .port_block_out (port_block_out),
    .dec_data       (dec_data),
    .dec_tag        (dec_tag),
    .dec_valid      (dec_valid),
    .dec_last       (dec_last),
    .dec_ready      (dec_ready)
  );

  // Decoder ports
  assign dec_ready  = {dec3_ready, dec2_ready, dec1_ready, dec0_ready};
  assign dec0_data  = dec_data[0];
  assign dec0_tag   = dec_tag[0];
  assign dec0_valid = dec_valid[0];
  assign dec0_last  = dec_last[0];
  assign dec1_data  = dec_data[1];
  assign dec1_tag   = dec_tag[1];
  assign dec1_valid = dec_valid[1];
  assign dec1_last  = dec_last[1];
  assign dec2_data  = dec_data[2];
  assign dec2_tag   = dec_tag[2];
  assign dec2_valid = dec_valid[2];
  assign dec2_last  = dec_last[2];
  assign dec3_data  = dec_data[3];
  assign dec3_tag   = dec_tag[3];
  assign dec3_valid = dec_valid[3];
  assign dec3_last  = dec_last[3];

endmodule
