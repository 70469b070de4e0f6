// ----------------------------------------------------------------------------
// deint_tb.sv  Self-checking top-level testbench of deint
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module deint_tb;

  import deint_tb_pkg::*;

  localparam int SLICES      = 6;
  localparam int PORTS       = 4;
  localparam int SCAN_CHAINS = 4 * SLICES + 4;

  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_VERSION        = 12'h004;
  localparam logic [11:0] ADDR_CONFIG         = 12'h008;
  localparam logic [11:0] ADDR_CTRL           = 12'h010;
  localparam logic [11:0] ADDR_STATUS         = 12'h014;
  localparam logic [11:0] ADDR_ERROR          = 12'h018;
  localparam logic [11:0] ADDR_CLEAR          = 12'h01C;
  localparam logic [11:0] ADDR_BLOCKS_IN      = 12'h020;
  localparam logic [11:0] ADDR_BLOCKS_OUT     = 12'h024;
  localparam logic [11:0] ADDR_STALL_CYCLES   = 12'h028;
  localparam logic [11:0] ADDR_BLOCKS_DROPPED = 12'h02C;
  localparam logic [11:0] ADDR_CONFLICT       = 12'h040;

  localparam logic [31:0] ID_VALUE      = 32'h4449_4E54;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;
  localparam logic [31:0] CONFIG_VALUE  = {16'd8192, 8'd0, 4'd4, 4'(SLICES)};
  localparam logic [7:0]  ALL_SLICES    = 8'((1 << SLICES) - 1);
  localparam logic [31:0] CTRL_RESET    = {16'd0, ALL_SLICES, 8'd1};

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Reset lengths above the minimum of 32 clk and 16 axil_clk cycles
  localparam int CORE_RESET_CYCLES = 48;
  localparam int AXIL_RESET_CYCLES = 20;

  // s_axis_tready stays 0 up to this edge after the core reset ends
  localparam int READY_QUIET_EDGES = 16;

  // Counter events this close to a reset edge may or may not be counted
  localparam int COUNTER_SETTLE_EDGES = 6;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  logic clk        = 1'b0;
  logic axil_clk   = 1'b0;
  logic rst_n      = 1'b1;
  logic axil_rst_n = 1'b1;

  logic [255:0]           s_axis_tdata  = '0;
  logic [79:0]            s_axis_tuser  = '0;
  logic                   s_axis_tvalid = 1'b0;
  logic                   s_axis_tlast  = 1'b0;
  wire                    s_axis_tready;

  wire  [63:0]            dec_data  [PORTS];
  wire  [7:0]             dec_tag   [PORTS];
  wire                    dec_valid [PORTS];
  wire                    dec_last  [PORTS];
  logic                   dec_ready [PORTS] = '{default: 1'b0};

  logic [11:0]            s_axil_awaddr  = '0;
  logic                   s_axil_awvalid = 1'b0;
  wire                    s_axil_awready;
  logic [31:0]            s_axil_wdata   = '0;
  logic [3:0]             s_axil_wstrb   = '0;
  logic                   s_axil_wvalid  = 1'b0;
  wire                    s_axil_wready;
  wire  [1:0]             s_axil_bresp;
  wire                    s_axil_bvalid;
  logic                   s_axil_bready  = 1'b0;
  logic [11:0]            s_axil_araddr  = '0;
  logic                   s_axil_arvalid = 1'b0;
  wire                    s_axil_arready;
  wire  [31:0]            s_axil_rdata;
  wire  [1:0]             s_axil_rresp;
  wire                    s_axil_rvalid;
  logic                   s_axil_rready  = 1'b0;

  logic                   test_mode = 1'b0;
  logic                   scan_en   = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in   = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  deint dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .dec0_data      (dec_data[0]),
    .dec0_tag       (dec_tag[0]),
    .dec0_valid     (dec_valid[0]),
    .dec0_last      (dec_last[0]),
    .dec0_ready     (dec_ready[0]),
    .dec1_data      (dec_data[1]),
    .dec1_tag       (dec_tag[1]),
    .dec1_valid     (dec_valid[1]),
    .dec1_last      (dec_last[1]),
    .dec1_ready     (dec_ready[1]),
    .dec2_data      (dec_data[2]),
    .dec2_tag       (dec_tag[2]),
    .dec2_valid     (dec_valid[2]),
    .dec2_last      (dec_last[2]),
    .dec2_ready     (dec_ready[2]),
    .dec3_data      (dec_data[3]),
    .dec3_tag       (dec_tag[3]),
    .dec3_valid     (dec_valid[3]),
    .dec3_last      (dec_last[3]),
    .dec3_ready     (dec_ready[3]),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready)
  );

  // ==========================================================================
  // Cycle timing
  // ==========================================================================

  // Inputs change at 20% of the clk period and outputs are sampled at 90%, so
  // the bench also runs on a netlist of zero-delay cells. axil_clk rises on
  // every second rising edge of clk.
  real    period_ns    = 0.943;
  longint cycle        = 0;
  longint axil_cycle   = 0;
  bit     axil_edge    = 1'b0;
  real    clk_rise_ns  = -1.0;
  real    axil_rise_ns = -1.0;

  event drive_event;
  event sample_event;
  event axil_drive_event;
  event axil_sample_event;

  initial begin : clock_generator
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns);
    forever begin
      clk_rise_ns = $realtime;
      if (!axil_clk) begin
        axil_rise_ns = $realtime;
        axil_cycle++;
      end
      clk = 1'b1;
      axil_clk = ~axil_clk;
      axil_edge = axil_clk;
      cycle++;
      #(0.2 * period_ns);
      ->drive_event;
      if (axil_edge)
        ->axil_drive_event;
      #(0.3 * period_ns);
      clk = 1'b0;
      #(0.4 * period_ns);
      ->sample_event;
      if (!axil_edge)
        ->axil_sample_event;
      #(0.1 * period_ns);
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(drive_event);
  endtask

  task automatic wait_axil_cycles(int count);
    repeat (count) @(axil_drive_event);
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  string  test_name   = "workload";
  bit     trace       = 1'b0;
  int     seed        = 1;
  int     failures    = 0;
  longint cycle_limit = 60000;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (failures == 40)
      $display("later failures are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  endtask

  // ==========================================================================
  // Reset and counter bookkeeping
  // ==========================================================================

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  bit     checks_on          = 1'b0;
  bit     edge_checks_on     = 1'b0;
  longint core_release_cycle = -1;

  // Core reset in clk edges: in reset from edge 3 after the fall of rst_n up
  // to the last edge before the release, and s_axis_tready held at 0 up to
  // edge 16 after it. A transfer can still complete at edges 1 and 2.
  longint core_reset_from  = NEVER;
  longint core_reset_until = NEVER;
  longint core_quiet_until = NEVER;

  // AXI4-Lite reset in axil_clk edges, quiet from edge 3 after the fall up to
  // edge 2 after the release
  longint axil_reset_from  = NEVER;
  longint axil_reset_until = NEVER;
  longint axil_quiet_until = NEVER;

  function automatic bit core_in_reset(longint clock_edge);
    return clock_edge >= core_reset_from && clock_edge <= core_reset_until;
  endfunction

  // Edge number counted from the fall, edge 1 being the first after it
  function automatic longint core_reset_edge(longint clock_edge);
    return clock_edge - core_reset_from + 3;
  endfunction

  // Counter events seen by the bench since the counters were last cleared
  int tally_in      = 0;
  int tally_out     = 0;
  int tally_dropped = 0;
  int tally_stall   = 0;

  // Events that fell near a reset edge, where counting is not defined
  int     unsure_in      = 0;
  int     unsure_out     = 0;
  int     unsure_dropped = 0;
  int     unsure_stall   = 0;
  longint unsure_until   = -1;

  function automatic void clear_tallies();
    tally_in = 0;
    tally_out = 0;
    tally_dropped = 0;
    tally_stall = 0;
    unsure_in = 0;
    unsure_out = 0;
    unsure_dropped = 0;
    unsure_stall = 0;
  endfunction

  // ==========================================================================
  // Stream driver
  // ==========================================================================

  code_block stream_queue[$];
  code_block stream_block   = null;
  int        stream_beat    = 0;
  bit        stream_taken   = 1'b0;
  int        bubble_percent = 0;
  int        next_serial    = 0;
  int        blocks_started = 0;

  function automatic void drive_idle_stream();
    s_axis_tvalid = 1'b0;
    for (int word = 0; word < 8; word++)
      s_axis_tdata[32*word +: 32] = $urandom;
    s_axis_tuser = {16'($urandom), $urandom, $urandom};
    s_axis_tlast = 1'($urandom);
  endfunction

  function automatic void drive_beat(code_block block, int beat);
    s_axis_tdata = block.beat_data(beat);
    s_axis_tuser = beat == 0 ? block.descriptor() : {16'($urandom), $urandom, $urandom};
    s_axis_tlast = beat == block.beats_sent - 1;
    s_axis_tvalid = 1'b1;
  endfunction

  // The core reset is released here, at a drive point, so that a beat can be
  // offered in the first cycle after it
  initial begin : stream_driver
    forever begin
      @(drive_event);
      if (cycle == core_release_cycle)
        rst_n = 1'b1;
      if (stream_taken) begin
        stream_taken = 1'b0;
        stream_beat++;
        s_axis_tvalid = 1'b0;
        if (stream_beat == stream_block.beats_sent)
          stream_block = null;
      end
      if (!rst_n) begin
        stream_block = null;
        drive_idle_stream();
      end else if (!s_axis_tvalid) begin
        if (stream_block == null && stream_queue.size() > 0) begin
          stream_block = stream_queue.pop_front();
          stream_beat = 0;
        end
        if (stream_block == null || (bubble_percent > 0 && $urandom_range(99) < bubble_percent))
          drive_idle_stream();
        else
          drive_beat(stream_block, stream_beat);
      end
    end
  end

  function automatic code_block new_block(int length, int count, int start, int filler_start, int filler_count,
                                          soft_kind_e kind = SOFT_UNIFORM);
    code_block block = new(next_serial, length, count, start, filler_start, filler_count);
    next_serial++;
    block.reserved = $urandom_range(3);
    fill_soft(block, kind);
    if (!block.descriptor_error)
      block.compute_expected();
    return block;
  endfunction

  // Random start and a filler range of one of the usual shapes
  function automatic code_block random_block(int length, int count, soft_kind_e kind = SOFT_UNIFORM);
    int start = $urandom_range(length - 1);
    int filler_start;
    int filler_count;
    case ($urandom_range(4))
      0: begin
        filler_start = $urandom_range(length);
        filler_count = 0;
      end
      1: begin
        filler_count = $urandom_range(length / 4);
        filler_start = length - filler_count;
      end
      2: begin
        filler_start = 0;
        filler_count = $urandom_range(length / 4);
      end
      default: begin
        filler_start = $urandom_range(length);
        filler_count = $urandom_range(length - filler_start);
      end
    endcase
    return new_block(length, count, start, filler_start, filler_count, kind);
  endfunction

  function automatic int random_length(int low, int high);
    return 8 * $urandom_range(high / 8, low / 8);
  endfunction

  function automatic void send(code_block block);
    stream_queue.push_back(block);
  endfunction

  // ==========================================================================
  // Decoder port readiness
  // ==========================================================================

  int ready_percent[PORTS] = '{default: 100};
  bit ports_held           = 1'b0;

  initial begin : ready_driver
    forever begin
      @(drive_event);
      for (int port = 0; port < PORTS; port++)
        dec_ready[port] = !ports_held && (ready_percent[port] >= 100 || $urandom_range(99) < ready_percent[port]);
    end
  end

  function automatic void set_ready_percent(int low, int high);
    for (int port = 0; port < PORTS; port++)
      ready_percent[port] = $urandom_range(high, low);
  endfunction

  // ==========================================================================
  // Monitors
  // ==========================================================================

  code_block expected_queue[$];
  code_block port_block[PORTS]   = '{default: null};
  int        port_beat[PORTS]    = '{default: 0};
  bit        port_stray[PORTS]   = '{default: 1'b0};
  bit        port_waiting[PORTS] = '{default: 1'b0};
  logic [72:0] port_held[PORTS]  = '{default: '0};
  int        delivered           = 0;
  int        stream_beats        = 0;
  int        port_beats          = 0;
  longint    stream_taken_edge   = -1;
  longint    port_taken_edge[PORTS] = '{default: -1};
  longint    last_progress       = -1;
  int        dropped_by_reset    = 0;

  // Throughput window, in clk edges
  longint first_beat_edge = -1;
  longint window_skip     = -1;
  longint window_length   = 0;
  longint window_first    = -1;
  longint window_in       = 0;
  longint window_out      = 0;

  // Stall bursts, for the odd-length check
  int stall_run    = 0;
  int stall_bursts[$];

  function automatic bit in_window(longint clock_edge);
    return window_first >= 0 && clock_edge >= window_first && clock_edge < window_first + window_length;
  endfunction

  function automatic void count_event(ref int tally, ref int unsure, input longint clock_edge);
    tally++;
    if (clock_edge <= unsure_until)
      unsure++;
  endfunction

  function automatic void monitor_stream(longint clock_edge);
    bit in_reset = core_in_reset(clock_edge);
    bit quiet = clock_edge >= core_reset_from && clock_edge <= core_quiet_until;
    code_block block;

    if (quiet && s_axis_tready) begin
      if (in_reset)
        fail($sformatf("s_axis_tready is 1 at clk edge %0d after the fall of rst_n, where the core is in reset",
                       core_reset_edge(clock_edge)));
      else
        fail($sformatf("s_axis_tready is 1 at clk edge %0d after the core reset ends",
                       clock_edge - core_reset_until));
    end

    if (!in_reset && s_axis_tvalid && !s_axis_tready) begin
      count_event(tally_stall, unsure_stall, clock_edge);
      stall_run++;
    end else if (stall_run > 0) begin
      stall_bursts.push_back(stall_run);
      stall_run = 0;
    end

    if (in_reset || !(s_axis_tvalid && s_axis_tready))
      return;

    block = stream_block;
    stream_taken = 1'b1;
    stream_beats++;
    stream_taken_edge = clock_edge;
    last_progress = cycle;
    if (stream_beat == 0) begin
      block.accepted = 1'b1;
      blocks_started++;
      if (block.good())
        expected_queue.push_back(block);
      if (first_beat_edge < 0) begin
        first_beat_edge = clock_edge;
        if (window_skip >= 0)
          window_first = clock_edge + window_skip;
      end
    end
    if (in_window(clock_edge))
      window_in += block.beat_llrs(stream_beat);
    if (stream_beat == block.beats_sent - 1) begin
      block.stream_end_edge = clock_edge;
      if (trace)
        note($sformatf("stream ends %s", block.describe()));
      if (block.good())
        count_event(tally_in, unsure_in, clock_edge);
      else
        count_event(tally_dropped, unsure_dropped, clock_edge);
    end
  endfunction

  // Blocks of one slice start in arrival order. Blocks of different slices
  // may pass each other, and the bench knows a block's slice only when it
  // was placed with a one-slice SLICE_MASK.
  function automatic code_block claim_block(int port, int tag);
    code_block block;
    if (expected_queue.size() == 0) begin
      fail($sformatf("port %0d starts a block with tag %02h, but no block is due", port, tag));
      return null;
    end
    foreach (expected_queue[i]) begin
      if (expected_queue[i].tag == tag) begin
        block = expected_queue[i];
        for (int older = 0; older < i; older++)
          if (block.slice >= 0 && expected_queue[older].slice == block.slice)
            fail($sformatf("port %0d starts %s ahead of the older %s of slice %0d", port, block.describe(),
                           expected_queue[older].describe(), block.slice));
        expected_queue.delete(i);
        return block;
      end
    end
    fail($sformatf("port %0d starts a block with tag %02h, but none is due", port, tag));
    return null;
  endfunction

  // Only the first wrong beat of a block is described
  function automatic void compare_beat(int port, code_block block, int beat);
    logic [63:0] want = block.port_beat(beat);
    bit last = beat == block.length / PORT_LLRS - 1;
    int lane = 0;
    int x;
    int position;

    if (dec_tag[port] == 8'(block.tag) && dec_last[port] == last && dec_data[port] === want)
      return;
    block.mismatches++;
    if (block.mismatches > 1) begin
      failures++;
      return;
    end
    if (dec_tag[port] != 8'(block.tag))
      fail($sformatf("port %0d beat %0d of %s: tag %02h", port, beat, block.describe(), dec_tag[port]));
    if (dec_last[port] != last)
      fail($sformatf("port %0d beat %0d of %s: last is %0d", port, beat, block.describe(), dec_last[port]));
    if (dec_data[port] === want)
      return;
    while (dec_data[port][8*lane +: 8] === want[8*lane +: 8])
      lane++;
    x = (block.start + beat * PORT_LLRS + lane) % block.length;
    position = permutation_of(block.length).position[x];
    fail($sformatf("port %0d beat %0d lane %0d of %s: output index %0d (position %0d, soft bits%s) is %0d, expected %0d",
                   port, beat, lane, block.describe(), x, position, block.soft_bits_of(position),
                   $signed(dec_data[port][8*lane +: 8]), $signed(want[8*lane +: 8])));
    note($sformatf("positions that hold %0d:%s", $signed(dec_data[port][8*lane +: 8]),
                   block.positions_holding($signed(dec_data[port][8*lane +: 8]))));
  endfunction

  function automatic void monitor_port(int port, longint clock_edge);
    logic [72:0] shown = {dec_last[port], dec_tag[port], dec_data[port]};
    bit taken = dec_valid[port] && dec_ready[port];
    code_block block;

    if (core_in_reset(clock_edge)) begin
      if (dec_valid[port] && dec_ready[port])
        fail($sformatf("dec%0d_valid is 1 at clk edge %0d after the fall of rst_n, where the core is in reset, and the beat is taken",
                       port, core_reset_edge(clock_edge)));
      else if (dec_valid[port])
        fail($sformatf("dec%0d_valid is 1 at clk edge %0d after the fall of rst_n, where the core is in reset", port,
                       core_reset_edge(clock_edge)));
      return;
    end

    if (port_waiting[port]) begin
      if (!dec_valid[port])
        fail($sformatf("dec%0d_valid fell before its beat was taken", port));
      else if (shown != port_held[port])
        fail($sformatf("dec%0d changed its beat before it was taken", port));
    end
    port_waiting[port] = dec_valid[port] && !dec_ready[port];
    port_held[port] = shown;
    if (!dec_valid[port])
      return;

    if (port_stray[port]) begin
      if (taken && dec_last[port])
        port_stray[port] = 1'b0;
      return;
    end

    if (port_block[port] == null) begin
      block = claim_block(port, dec_tag[port]);
      if (block == null) begin
        port_stray[port] = !(taken && dec_last[port]);
        return;
      end
      port_block[port] = block;
      port_beat[port] = 0;
      block.port = port;
      if (trace)
        note($sformatf("port %0d starts %s", port, block.describe()));
    end

    block = port_block[port];
    compare_beat(port, block, port_beat[port]);
    if (!taken)
      return;
    if (port_beat[port] == 0)
      block.first_beat_edge = clock_edge;
    block.last_beat_edge = clock_edge;
    port_taken_edge[port] = clock_edge;
    last_progress = cycle;
    port_beats++;
    if (in_window(clock_edge))
      window_out += PORT_LLRS;
    port_beat[port]++;
    if (port_beat[port] == block.length / PORT_LLRS) begin
      if (block.mismatches > 1)
        note($sformatf("%0d wrong beats in %s", block.mismatches, block.describe()));
      block.finished = 1'b1;
      delivered++;
      count_event(tally_out, unsure_out, clock_edge);
      port_block[port] = null;
    end
  endfunction

  initial begin : monitor
    forever begin
      @(sample_event);
      if (checks_on) begin
        monitor_stream(cycle + 1);
        for (int port = 0; port < PORTS; port++)
          monitor_port(port, cycle + 1);
        watch_case(cycle + 1);
      end
    end
  end

  // ==========================================================================
  // Case record
  // ==========================================================================

  // Record of one case, kept by the monitor at every edge
  bit        case_on          = 1'b0;
  code_block case_first_block = null;
  longint    case_ready_lead  = NEVER;
  longint    case_in_first;
  longint    case_in_last;
  longint    case_in_llrs;
  longint    case_out_first;
  longint    case_out_last;
  longint    case_out_llrs;
  bit        port_opened[PORTS];
  int        port_blocks[PORTS];
  int        gaps_inside[PORTS];
  int        gaps_between[PORTS];
  longint    port_first[PORTS];
  longint    port_last[PORTS];
  longint    out_edges[$];
  string     gap_notes[$];

  // s_axis_tready in the window from the first beat of one block to the last
  // beat of another
  code_block ready_window_open  = null;
  code_block ready_window_close = null;
  bit        ready_window_on    = 1'b0;
  longint    ready_window_first;
  longint    ready_window_last;
  longint    ready_low_edges[$];
  int        ready_low_total;

  // Idle ports while one block waits for a port
  code_block watched_block = null;
  longint    watched_lead;
  int        idle_while_watched[PORTS];

  function automatic void clear_case();
    case_first_block = null;
    case_ready_lead = NEVER;
    case_in_first = -1;
    case_in_last = -1;
    case_in_llrs = 0;
    case_out_first = -1;
    case_out_last = -1;
    case_out_llrs = 0;
    for (int port = 0; port < PORTS; port++) begin
      port_opened[port] = 1'b0;
      port_blocks[port] = 0;
      gaps_inside[port] = 0;
      gaps_between[port] = 0;
      port_first[port] = -1;
      port_last[port] = -1;
      idle_while_watched[port] = 0;
    end
    ready_window_open = null;
    ready_window_close = null;
    ready_window_on = 1'b0;
    ready_window_first = -1;
    ready_window_last = -1;
    ready_low_edges.delete();
    ready_low_total = 0;
    out_edges.delete();
    gap_notes.delete();
    watched_block = null;
  endfunction

  // A block waits for a port once the first block of the case, plus the
  // longest seek, would have reached an idle port after its last stream beat
  localparam int SEEK_CYCLES = 28;

  function automatic bit block_waiting(longint clock_edge);
    foreach (expected_queue[i])
      if (expected_queue[i].stream_end_edge >= 0 && clock_edge >= expected_queue[i].stream_end_edge + case_ready_lead)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit port_idle(int port);
    return !dec_valid[port] && port_block[port] == null && !port_stray[port];
  endfunction

  function automatic void watch_case(longint clock_edge);
    bit waiting;
    if (!case_on)
      return;

    if (case_ready_lead == NEVER && case_first_block != null)
      if (case_first_block.first_beat_edge >= 0)
        case_ready_lead = case_first_block.first_beat_edge - case_first_block.stream_end_edge + SEEK_CYCLES;
    waiting = block_waiting(clock_edge);

    // Stream
    if (stream_taken_edge == clock_edge) begin
      if (case_in_first < 0)
        case_in_first = clock_edge;
      case_in_last = clock_edge;
      case_in_llrs += stream_block.beat_llrs(stream_beat);
      if (stream_block == ready_window_open && stream_beat == 0) begin
        ready_window_on = 1'b1;
        ready_window_first = clock_edge;
      end
    end
    if (stream_busy() && case_in_first >= 0 && !s_axis_tready)
      ready_low_total++;
    if (ready_window_on) begin
      if (!s_axis_tready)
        ready_low_edges.push_back(clock_edge);
      if (stream_taken_edge == clock_edge && stream_block == ready_window_close)
        if (stream_beat == stream_block.beats_sent - 1) begin
          ready_window_on = 1'b0;
          ready_window_last = clock_edge;
        end
    end

    // Ports
    for (int port = 0; port < PORTS; port++) begin
      if (port_taken_edge[port] == clock_edge) begin
        if (case_out_first < 0)
          case_out_first = clock_edge;
        case_out_last = clock_edge;
        case_out_llrs += PORT_LLRS;
        out_edges.push_back(clock_edge);
        if (port_first[port] < 0)
          port_first[port] = clock_edge;
        port_last[port] = clock_edge;
        if (dec_last[port])
          port_blocks[port]++;
      end
      if (dec_valid[port]) begin
        port_opened[port] = 1'b1;
      end else if (port_block[port] != null) begin
        gaps_inside[port]++;
        if (gap_notes.size() < 8)
          gap_notes.push_back($sformatf("port %0d at edge %0d before beat %0d of %s", port, clock_edge,
                                        port_beat[port], port_block[port].describe()));
      end else if (port_opened[port] && waiting) begin
        gaps_between[port]++;
        if (gap_notes.size() < 8)
          gap_notes.push_back($sformatf("port %0d at edge %0d between blocks", port, clock_edge));
      end
      if (watched_block != null)
        if (watched_block.stream_end_edge >= 0 && watched_block.first_beat_edge < 0
            && clock_edge >= watched_block.stream_end_edge + watched_lead && port_idle(port))
          idle_while_watched[port]++;
    end
  endfunction

  // Out rate from the edge at which the last port in use took its first beat
  // to the edge at which the first one took its last
  function automatic longint steady_out_rate(output longint first, output longint last);
    first = -1;
    last = NEVER;
    for (int port = 0; port < PORTS; port++)
      if (port_first[port] >= 0) begin
        if (port_first[port] > first)
          first = port_first[port];
        if (port_last[port] < last)
          last = port_last[port];
      end
    return per_kcycle(out_llrs_between(first, last), first, last);
  endfunction

  // LLRs taken by all ports from edge first to edge last
  function automatic longint out_llrs_between(longint first, longint last);
    longint llrs = 0;
    foreach (out_edges[i])
      if (out_edges[i] >= first && out_edges[i] <= last)
        llrs += PORT_LLRS;
    return llrs;
  endfunction

  function automatic longint per_kcycle(longint llrs, longint first, longint last);
    return last > first ? (llrs * 1000 + (last - first + 1) / 2) / (last - first + 1) : 0;
  endfunction

  // ==========================================================================
  // Output edges
  // ==========================================================================

  // Readies and valids change only at a rising edge of their own clock
  function automatic void check_on_edge(string name, real rise_ns, string clock_name);
    if (edge_checks_on && $realtime != rise_ns)
      fail($sformatf("%s changed at %0.3f ns, %0.0f ps after the last rising edge of %s", name, $realtime,
                     1000.0 * ($realtime - rise_ns), clock_name));
  endfunction

  always @(s_axis_tready)
    check_on_edge("s_axis_tready", clk_rise_ns, "clk");

  for (genvar port = 0; port < PORTS; port++) begin : g_valid_edge
    always @(dec_valid[port])
      check_on_edge($sformatf("dec%0d_valid", port), clk_rise_ns, "clk");
  end

  always @(s_axil_awready)
    check_on_edge("s_axil_awready", axil_rise_ns, "axil_clk");
  always @(s_axil_wready)
    check_on_edge("s_axil_wready", axil_rise_ns, "axil_clk");
  always @(s_axil_arready)
    check_on_edge("s_axil_arready", axil_rise_ns, "axil_clk");
  always @(s_axil_bvalid)
    check_on_edge("s_axil_bvalid", axil_rise_ns, "axil_clk");
  always @(s_axil_rvalid)
    check_on_edge("s_axil_rvalid", axil_rise_ns, "axil_clk");

  function automatic string axil_outputs_high();
    string names = "";
    if (s_axil_awready)
      names = {names, " awready"};
    if (s_axil_wready)
      names = {names, " wready"};
    if (s_axil_arready)
      names = {names, " arready"};
    if (s_axil_bvalid)
      names = {names, " bvalid"};
    if (s_axil_rvalid)
      names = {names, " rvalid"};
    return names;
  endfunction

  longint read_address_edge = -1;

  // The sample before an axil_clk edge judges that edge
  initial begin : axil_reset_monitor
    forever begin
      @(axil_sample_event);
      if (s_axil_arvalid && s_axil_arready)
        read_address_edge = axil_cycle + 1;
      if (checks_on && axil_cycle + 1 >= axil_reset_from && axil_cycle + 1 <= axil_quiet_until
          && axil_outputs_high() != "") begin
        if (axil_cycle + 1 <= axil_reset_until)
          fail($sformatf("AXI4-Lite%s at axil_clk edge %0d after the fall of axil_rst_n, where the port is in reset",
                         axil_outputs_high(), axil_cycle + 1 - axil_reset_from + 3));
        else
          fail($sformatf("AXI4-Lite%s at axil_clk edge %0d after the AXI4-Lite reset ends", axil_outputs_high(),
                         axil_cycle + 1 - axil_reset_until));
      end
    end
  end

  function automatic bit ports_busy();
    for (int port = 0; port < PORTS; port++)
      if (port_block[port] != null || port_stray[port])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit stream_busy();
    return stream_queue.size() > 0 || stream_block != null;
  endfunction

  function automatic void report_progress();
    note($sformatf("%0d blocks delivered, %0d due, %0d waiting to be sent", delivered, expected_queue.size(),
                   stream_queue.size()));
    if (expected_queue.size() > 0)
      note($sformatf("oldest block due: %s", expected_queue[0].describe()));
    for (int port = 0; port < PORTS; port++)
      if (port_block[port] != null)
        note($sformatf("port %0d is at beat %0d of %s", port, port_beat[port], port_block[port].describe()));
    if (stream_block != null)
      note($sformatf("stream is at beat %0d of %s", stream_beat, stream_block.describe()));
  endfunction

  task automatic wait_stream_sent(int timeout = 20000);
    longint give_up = cycle + timeout;
    while (stream_busy() && cycle < give_up)
      @(sample_event);
    if (stream_busy())
      fail($sformatf("the stream is still not sent after %0d cycles (%0d blocks waiting)", timeout,
                     stream_queue.size()));
  endtask

  // Every block sent without error must have left on a port
  task automatic wait_drained(int timeout = 20000);
    longint give_up;
    wait_stream_sent(timeout);
    give_up = cycle + timeout;
    while ((expected_queue.size() > 0 || ports_busy()) && cycle < give_up)
      @(sample_event);
    if (expected_queue.size() > 0 || ports_busy()) begin
      fail($sformatf("%0d blocks still undelivered after %0d cycles", expected_queue.size(), timeout));
      report_progress();
    end
    wait_cycles(20);
  endtask

  initial begin : watchdog
    #1;
    #(real'(cycle_limit) * period_ns);
    fail($sformatf("watchdog: the run did not end within %0d cycles", cycle_limit));
    report_progress();
    finish_run();
  end

  // A design that stops moving ends the run early
  localparam int PROGRESS_LIMIT = 5000;

  initial begin : progress_watchdog
    forever begin
      @(sample_event);
      if (!(stream_busy() || expected_queue.size() > 0 || ports_busy()) || last_progress < 0)
        last_progress = cycle;
      else if (cycle > last_progress + PROGRESS_LIMIT) begin
        fail($sformatf("no transfer on the stream or a decoder port for %0d cycles", PROGRESS_LIMIT));
        report_progress();
        finish_run();
      end
    end
  end

  // Everything in flight is dropped by a core reset
  function automatic void forget_in_flight();
    dropped_by_reset += expected_queue.size();
    for (int port = 0; port < PORTS; port++) begin
      if (port_block[port] != null)
        dropped_by_reset++;
      port_block[port] = null;
      port_stray[port] = 1'b0;
      port_waiting[port] = 1'b0;
    end
    expected_queue.delete();
    stream_taken = 1'b0;
    stream_block = null;
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  localparam int AXIL_TIMEOUT = 200;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          order;
    int          response_delay;
  } axil_request_t;

  axil_request_t axil_request;
  bit            axil_pending   = 1'b0;
  logic [31:0]   axil_read_data = '0;
  logic [1:0]    axil_response  = '0;

  // Order 1 offers the write data two cycles after the address is taken,
  // order 2 the address two cycles after the data
  task automatic serve_write();
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit done = 1'b0;
    int address_wait = 0;
    int data_wait = 0;
    int response_wait = 0;
    int spent = 0;

    axil_response = 2'bxx;
    s_axil_awaddr = axil_request.address;
    s_axil_wdata = axil_request.data;
    s_axil_wstrb = axil_request.strobe;
    s_axil_awvalid = axil_request.order != 2;
    s_axil_wvalid = axil_request.order != 1;
    s_axil_bready = axil_request.response_delay == 0;
    while (!done && spent < AXIL_TIMEOUT) begin
      @(axil_sample_event);
      if (s_axil_bvalid && !(address_done && data_done))
        fail("s_axil_bvalid rose before the write address and data were both taken");
      if (s_axil_bvalid && response_wait > 0 && s_axil_bresp != axil_response)
        fail("the write response changed before it was taken");
      if (s_axil_awvalid && s_axil_awready)
        address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready)
        data_done = 1'b1;
      if (s_axil_bvalid) begin
        response_wait++;
        axil_response = s_axil_bresp;
        done = s_axil_bready;
      end
      if (address_done)
        address_wait++;
      if (data_done)
        data_wait++;
      spent++;
      @(axil_drive_event);
      if (address_done)
        s_axil_awvalid = 1'b0;
      if (data_done)
        s_axil_wvalid = 1'b0;
      if (axil_request.order == 1 && address_wait == 2 && !data_done)
        s_axil_wvalid = 1'b1;
      if (axil_request.order == 2 && data_wait == 2 && !address_done)
        s_axil_awvalid = 1'b1;
      s_axil_bready = !done && response_wait >= axil_request.response_delay;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    if (!done)
      fail($sformatf("write to %03h got no response", axil_request.address));
  endtask

  task automatic serve_read();
    bit address_done = 1'b0;
    bit done = 1'b0;
    int response_wait = 0;
    int spent = 0;

    axil_read_data = 'x;
    axil_response = 2'bxx;
    s_axil_araddr = axil_request.address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = axil_request.response_delay == 0;
    while (!done && spent < AXIL_TIMEOUT) begin
      @(axil_sample_event);
      if (s_axil_rvalid && !address_done)
        fail("s_axil_rvalid rose before the read address was taken");
      if (s_axil_rvalid && response_wait > 0 && {s_axil_rresp, s_axil_rdata} != {axil_response, axil_read_data})
        fail("the read response changed before it was taken");
      if (s_axil_arvalid && s_axil_arready)
        address_done = 1'b1;
      if (s_axil_rvalid) begin
        response_wait++;
        axil_read_data = s_axil_rdata;
        axil_response = s_axil_rresp;
        done = s_axil_rready;
      end
      spent++;
      @(axil_drive_event);
      if (address_done)
        s_axil_arvalid = 1'b0;
      s_axil_rready = !done && response_wait >= axil_request.response_delay;
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    if (!done)
      fail($sformatf("read of %03h got no response", axil_request.address));
  endtask

  // One process serves every access, which keeps the compiled bench small
  initial begin : axil_master
    forever begin
      @(axil_drive_event);
      if (axil_pending) begin
        if (axil_request.write)
          serve_write();
        else
          serve_read();
        axil_pending = 1'b0;
      end
    end
  end

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, input int order = 0, input int response_delay = 0);
    axil_request = '{1'b1, address, data, strobe, order, response_delay};
    axil_pending = 1'b1;
    wait (!axil_pending);
    response = axil_response;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                           input int response_delay = 0);
    axil_request = '{1'b0, address, 32'h0, 4'h0, 0, response_delay};
    axil_pending = 1'b1;
    wait (!axil_pending);
    data = axil_read_data;
    response = axil_response;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                logic [1:0] want = OKAY, int order = 0, int response_delay = 0);
    logic [1:0] response;
    axil_write(address, data, strobe, response, order, response_delay);
    if (response !== want)
      fail($sformatf("write of %08h to %03h: response %0d, expected %0d", data, address, response, want));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input logic [1:0] want = OKAY,
                               input int response_delay = 0);
    logic [1:0] response;
    axil_read(address, data, response, response_delay);
    if (response !== want)
      fail($sformatf("read of %03h: response %0d, expected %0d", address, response, want));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] want, string name, logic [1:0] response = OKAY,
                                 int response_delay = 0);
    logic [31:0] data;
    read_register(address, data, response, response_delay);
    if (data !== want)
      fail($sformatf("%s (%03h) reads %08h, expected %08h", name, address, data, want));
  endtask

  task automatic expect_counter(logic [11:0] address, string name, int tally, int unsure);
    logic [31:0] data;
    read_register(address, data);
    if (int'(data) > tally || int'(data) < tally - unsure)
      fail($sformatf("%s reads %0d, expected %0d", name, data,
                     unsure == 0 ? tally : tally - unsure));
  endtask

  // Needs a quiet stream and quiet ports
  task automatic check_counters(string when);
    note($sformatf("counters %s: in %0d, out %0d, dropped %0d, stall cycles %0d", when, tally_in, tally_out,
                   tally_dropped, tally_stall));
    expect_counter(ADDR_BLOCKS_IN, "BLOCKS_IN", tally_in, unsure_in);
    expect_counter(ADDR_BLOCKS_OUT, "BLOCKS_OUT", tally_out, unsure_out);
    expect_counter(ADDR_BLOCKS_DROPPED, "BLOCKS_DROPPED", tally_dropped, unsure_dropped);
    expect_counter(ADDR_STALL_CYCLES, "STALL_CYCLES", tally_stall, unsure_stall);
  endtask

  task automatic clear_counters();
    write_register(ADDR_CLEAR, 32'h1);
    wait_cycles(8);
    clear_tallies();
  endtask

  task automatic set_ctrl(logic enable, logic [7:0] mask);
    write_register(ADDR_CTRL, {16'd0, mask, 7'd0, enable});
    // CTRL applies to blocks that start 8 cycles after the response
    wait_cycles(10);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Called at a drive point. rst_n falls ahead_ns before the next clk edge,
  // edge 1 of the reset. A transfer can still complete at edges 1 and 2, so
  // what is in flight is dropped once edge 2 has been judged.
  task automatic core_reset_fall(real ahead_ns);
    core_reset_from = cycle + 3;
    core_reset_until = NEVER;
    core_quiet_until = NEVER;
    unsure_until = cycle + 2 + COUNTER_SETTLE_EDGES;
    #(clk_rise_ns + period_ns - ahead_ns - $realtime);
    rst_n = 1'b0;
    note($sformatf("rst_n falls %0.0f ps before clk edge %0d", 1000.0 * ahead_ns, cycle + 1));
    repeat (2) @(drive_event);
    forget_in_flight();
    stream_queue.delete();
  endtask

  task automatic core_reset_release_after(int cycles);
    core_release_cycle = cycle + cycles;
    core_reset_until = core_release_cycle;
    core_quiet_until = core_release_cycle + READY_QUIET_EDGES;
    unsure_until = core_release_cycle + COUNTER_SETTLE_EDGES;
    while (cycle < core_release_cycle)
      @(drive_event);
    // Let the stream driver release the reset first
    #(0.1 * period_ns);
  endtask

  // Called at an axil_clk drive point, as core_reset_fall
  task automatic axil_reset_fall(real ahead_ns);
    axil_reset_from = axil_cycle + 3;
    axil_reset_until = NEVER;
    axil_quiet_until = NEVER;
    #(axil_rise_ns + 2.0 * period_ns - ahead_ns - $realtime);
    axil_rst_n = 1'b0;
    note($sformatf("axil_rst_n falls %0.0f ps before axil_clk edge %0d", 1000.0 * ahead_ns, axil_cycle + 1));
  endtask

  // Called at an axil_clk drive point
  task automatic axil_reset_release();
    axil_rst_n = 1'b1;
    axil_reset_until = axil_cycle;
    axil_quiet_until = axil_cycle + 2;
  endtask

  task automatic initial_reset();
    @(drive_event);
    #(0.2 * period_ns);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    core_reset_from = cycle + 3;
    axil_reset_from = axil_cycle + 3;
    while (cycle < core_reset_from - 1)
      @(drive_event);
    checks_on = 1'b1;
    wait_axil_cycles(AXIL_RESET_CYCLES);
    $asserton;
    axil_reset_release();
    core_reset_release_after(CORE_RESET_CYCLES - 2 * AXIL_RESET_CYCLES);
    // Traffic waits until the stream port is ready
    wait_cycles(READY_QUIET_EDGES + 8);
    edge_checks_on = 1'b1;
  endtask

  // ==========================================================================
  // Run: sustained workload
  // ==========================================================================

  // Transport blocks A, B and C share sum E = sum N, 3,328 beats a round.
  // The window covers rounds 4 and 5, because the first rounds fill the
  // slices and the ports wait for ready blocks there.
  localparam int WORKLOAD_ROUNDS       = 6;
  localparam int WORKLOAD_ROUND_CYCLES = 3328;

  task automatic report_window(string prefix);
    longint in_rate = (window_in * 1000 + window_length / 2) / window_length;
    longint out_rate = (window_out * 1000 + window_length / 2) / window_length;
    note($sformatf("%s window: first cycle %0d, length %0d cycles, %0d LLRs in, %0d LLRs out", prefix,
                   window_first, window_length, window_in, window_out));
    $display("FIGURE %sin_llr_per_kcycle %0d", prefix, in_rate);
    $display("FIGURE %sout_llr_per_kcycle %0d", prefix, out_rate);
  endtask

  task automatic run_workload();
    for (int round = 0; round < WORKLOAD_ROUNDS; round++) begin
      repeat (6) send(random_block(8192, 7168));
      repeat (8) send(random_block(4096, 4864));
      repeat (4) send(random_block(6144, 6144));
    end
    window_skip = 3 * WORKLOAD_ROUND_CYCLES;
    window_length = 2 * WORKLOAD_ROUND_CYCLES;
    wait_drained();
    report_window("");
    $display("FIGURE window_first_cycle %0d", window_first);
    $display("FIGURE window_cycles %0d", window_length);
    $display("FIGURE window_start_ns %0.3f", real'(window_first) * period_ns);
    $display("FIGURE window_end_ns %0.3f", real'(window_first + window_length) * period_ns);
    check_counters("after the workload");
  endtask

  // ==========================================================================
  // Run: harsh mix
  // ==========================================================================

  localparam int HARSH_ROUNDS       = 10;
  localparam int HARSH_ROUND_CYCLES = (8192 + 7 * 512) / 32;

  task automatic run_harsh();
    for (int round = 0; round < HARSH_ROUNDS; round++) begin
      send(random_block(8192, 8192));
      repeat (7) send(random_block(512, 512));
    end
    window_skip = 2 * HARSH_ROUND_CYCLES;
    window_length = 6 * HARSH_ROUND_CYCLES;
    wait_drained();
    report_window("harsh_");
    check_counters("after the harsh mix");
  endtask

  // ==========================================================================
  // Run: lengths at the limits
  // ==========================================================================

  task automatic run_limits();
    int lengths[$] = '{8, 16, 24, 32, 96, 120, 128, 4104, 5000, 6152, 8192};
    set_ready_percent(70, 100);
    foreach (lengths[i]) begin
      int length = lengths[i];
      int repeated = 4 * length + 8 * $urandom_range(1, 1 + length / 64);
      int filler = $urandom_range(1, length);
      if (repeated > MAX_COUNT)
        repeated = MAX_COUNT;
      send(new_block(length, length, 0, 0, 0));
      send(new_block(length, length, length - 1, length - filler, filler));
      send(new_block(length, repeated, length - 8, 0, $urandom_range(length)));
      send(new_block(length, length == 5000 ? MAX_COUNT : repeated, $urandom_range(length - 1), length, 0, SOFT_STRONG));
      send(new_block(length, 8 * $urandom_range(length / 8, 1), $urandom_range(length - 1), 0, length));
    end
    wait_drained(40000);
    check_counters("after the limits");
  endtask

  // ==========================================================================
  // Run: repetition and puncturing
  // ==========================================================================

  // Position p gets soft bits p, p + 200 and p + 400
  task automatic send_saturation_cases();
    code_block block = new_block(200, 600, 0, 0, 0, SOFT_STRONG);
    int sequences[5][3] = '{'{100, 100, -100}, '{-128, -128, 5}, '{127, 127, -1}, '{-100, -100, 100}, '{-128, 127, 0}};
    int sums[5] = '{27, -122, 126, -27, 0};
    foreach (sequences[p])
      for (int pass = 0; pass < 3; pass++)
        block.soft_bits[p + 200 * pass] = 8'(sequences[p][pass]);
    block.compute_expected();
    foreach (sums[p]) begin
      int x = 0;
      while (permutation_of(200).position[x] != p)
        x++;
      if (block.expected[x] != sums[p])
        fail($sformatf("model: position %0d of the N = 200 case is %0d, expected %0d", p, block.expected[x], sums[p]));
    end
    send(block);

    // Lone soft bits of -128 read as -127
    block = new_block(200, 200, 0, 0, 0);
    foreach (block.soft_bits[k])
      block.soft_bits[k] = k % 2 == 0 ? -8'sd128 : 8'($urandom);
    block.compute_expected();
    send(block);

    block = new_block(200, 160, 37, 0, 0);
    foreach (block.soft_bits[k])
      block.soft_bits[k] = -8'sd128;
    block.compute_expected();
    send(block);
  endtask

  function automatic int random_count(int length);
    case ($urandom_range(5))
      0: return 8 * $urandom_range(length / 8, 1);
      1: return length;
      2: return 8 * $urandom_range(2 * length / 8, length / 8 + 1);
      3: return 32 * $urandom_range((length + 31) / 32 * 4, 1);
      default: begin
        int top = 8 * length > MAX_COUNT ? MAX_COUNT : 8 * length;
        return 8 * $urandom_range(top / 8, length / 8);
      end
    endcase
  endfunction

  task automatic send_random_repetition(int blocks, int max_length);
    int lengths[$] = '{8, 16, 24, 40, 96, 200, 1024, 4104};
    for (int i = 0; i < blocks; i++) begin
      int length = i % 3 == 0 ? lengths[$urandom_range(lengths.size() - 1)] : random_length(8, max_length);
      send(random_block(length, random_count(length), SOFT_STRONG));
    end
  endtask

  task automatic run_repetition();
    send_saturation_cases();
    send_random_repetition(40, 2048);
    send(random_block(8192, 8192 * 3 + 24, SOFT_STRONG));
    wait_drained(40000);
    check_counters("after repetition");
  endtask

  // ==========================================================================
  // Run: stream bubbles and port backpressure
  // ==========================================================================

  task automatic run_bubbles();
    bubble_percent = 30;
    set_ready_percent(30, 90);
    // Read-add-write across a bubble
    send(random_block(1024, 2048, SOFT_STRONG));
    send(random_block(96, 96 * 5, SOFT_STRONG));
    send(random_block(8, 8 * 9, SOFT_STRONG));
    send_random_repetition(36, 2048);
    wait_drained(40000);
    check_counters("after bubbles");
  endtask

  // ==========================================================================
  // Run: long blocks, then short ones
  // ==========================================================================

  // One-slice SLICE_MASK for the block, which is sent whole before the next
  task automatic send_to_slice(code_block block, int slice);
    set_ctrl(1'b1, 8'(1 << slice));
    block.slice = slice;
    send(block);
    wait_stream_sent();
  endtask

  // Block A is read from slice 0 while slice 0 holds B, which is older than
  // C in the idle slice 3. Ports 1 and 2 carry long blocks and port 3 is free.
  // C must take port 3 as soon as it is ready, which is when a block of the
  // same descriptor reaches an idle port.
  task automatic busy_slice_case();
    code_block probe;
    code_block long_a;
    code_block long_blocks[2];
    code_block older;
    code_block younger;
    int start = $urandom_range(1023);

    clear_case();
    set_ready_percent(100, 100);
    probe = new_block(1024, 1024, start, 0, 0);
    send(probe);
    wait_drained();
    watched_lead = probe.first_beat_edge - probe.stream_end_edge;

    long_a = random_block(8192, 8192);
    long_blocks[0] = random_block(8192, 8192);
    long_blocks[1] = random_block(8192, 8192);
    older = random_block(1024, 1024);
    younger = new_block(1024, 1024, start, 0, 0);
    watched_block = younger;
    case_on = 1'b1;
    send_to_slice(long_a, 0);
    send_to_slice(long_blocks[0], 1);
    send_to_slice(long_blocks[1], 2);
    send_to_slice(older, 0);
    send_to_slice(younger, 3);
    if (!(long_a.port == 0 && long_blocks[0].port == 1 && long_blocks[1].port == 2 && !long_a.finished
          && older.first_beat_edge < 0 && younger.first_beat_edge < 0 && port_idle(3)))
      fail("busy slice: the long blocks are not on ports 0 to 2, B or C has started, or port 3 is busy when C has arrived");
    set_ctrl(1'b1, ALL_SLICES);
    wait_drained();
    case_on = 1'b0;

    note($sformatf("busy slice: A on port %0d from edge %0d to %0d", long_a.port, long_a.first_beat_edge,
                   long_a.last_beat_edge));
    note($sformatf("busy slice: B (slice 0) arrived at edge %0d, on port %0d from edge %0d", older.stream_end_edge,
                   older.port, older.first_beat_edge));
    note($sformatf("busy slice: C (slice 3) arrived at edge %0d, ready from edge %0d, on port %0d from edge %0d",
                   younger.stream_end_edge, younger.stream_end_edge + watched_lead, younger.port,
                   younger.first_beat_edge));
    for (int port = 0; port < PORTS; port++)
      note($sformatf("busy slice: port %0d idle for %0d cycles while C waited", port, idle_while_watched[port]));
    if (idle_while_watched[3] > 0)
      fail($sformatf("busy slice: port 3 idles %0d cycles while C, ready in the idle slice 3, waits behind B",
                     idle_while_watched[3]));
    if (younger.first_beat_edge > older.first_beat_edge)
      fail($sformatf("busy slice: C starts at edge %0d, after B, which waited for A in its own slice, at edge %0d",
                     younger.first_beat_edge, older.first_beat_edge));
  endtask

  task automatic run_order();
    code_block long_blocks[4];
    foreach (long_blocks[i]) begin
      long_blocks[i] = random_block(8192, 8192);
      send(long_blocks[i]);
    end
    repeat (64) send(random_block(128, 128));
    // The long blocks are the oldest in idle slices, so they take the ports
    // in arrival order, lowest port first
    for (int port = 0; port < PORTS; port++) begin
      longint give_up = cycle + 2000;
      while (port_block[port] != long_blocks[port] && !long_blocks[port].finished && cycle < give_up)
        @(sample_event);
      if (port_block[port] != long_blocks[port])
        fail($sformatf("%s did not start on port %0d", long_blocks[port].describe(), port));
    end
    wait_drained();
    check_counters("after long and short blocks");
    busy_slice_case();
    check_counters("after the busy slice");
  endtask

  // ==========================================================================
  // Run: the same blocks in every slice
  // ==========================================================================

  // The cases are read by every slice in turn, with the ports always ready.
  // The slices are identical, so the conflict count and the cycles from first
  // to last beat of each block must agree between them.
  //
  // N = 336 and 344 from S = 0 fill a bank queue while two more requests wait
  // for it. N = 344, 672, 1,864 and 2,592 put three queue heads on one output
  // lane, and N = 200 and 400 pop a queue of three while two requests arrive.
  // The last three cases end the second pass on a beat whose last word starts
  // a write group in a row where the half depends on the top position bit
  // (n = 7, 8 and 12), so that word is written on its own as the block ends.
  localparam int SLICE_CASES = 11;

  // Blocks that read the banks only in their first REORDER_GROUPS groups, the
  // other output indices being filler, so that R0 issues every reading group
  // back to back and the conflict count follows from the arbitration alone.
  // These starts put two queue heads on one reorder lane, one of them in
  // bank 7.
  localparam int QUEUE_CASES = 5;

  function automatic code_block queue_case(int length, int start, int count);
    int window = REORDER_GROUPS * PORT_LLRS;
    if (start == 0)
      return new_block(length, count, 0, window, length - window, SOFT_STRONG);
    return new_block(length, count, start, start + window - length, length - window, SOFT_STRONG);
  endfunction

  task automatic check_queue_cycles(int slice, code_block block);
    logic [31:0] count_start;
    logic [31:0] count_end;
    int want = queue_cycles(block);
    read_register(ADDR_CONFLICT + 12'(4 * slice), count_start);
    send(block);
    wait_drained();
    read_register(ADDR_CONFLICT + 12'(4 * slice), count_end);
    if (int'(count_end - count_start) != want)
      fail($sformatf("%s in slice %0d: %0d conflict cycles, expected %0d from the bank arbitration", block.describe(),
                     slice, count_end - count_start, want));
  endtask

  task automatic run_slices();
    int lengths[SLICE_CASES] = '{336, 344, 200, 400, 672, 1864, 2592, 4992, 120, 152, 2072};
    int counts[SLICE_CASES]  = '{336, 344, 200, 400, 672, 1864, 2592, 4992, 192, 288, 2592};
    int starts[SLICE_CASES]  = '{0, 0, 0, 0, 43, 0, 0, 2015, 0, 0, 0};
    logic [31:0] count_start;
    logic [31:0] count_end;
    longint spans[SLICES][SLICE_CASES];
    int conflicts[SLICES];

    int queue_lengths[QUEUE_CASES] = '{176, 408, 424, 536, 592};
    int queue_starts[QUEUE_CASES]  = '{112, 344, 0, 0, 528};

    for (int slice = 0; slice < SLICES; slice++) begin
      code_block blocks[SLICE_CASES];
      set_ctrl(1'b1, 8'(1 << slice));

      // Conflict cycles of single blocks against the arbitration rules
      foreach (queue_lengths[i])
        check_queue_cycles(slice, queue_case(queue_lengths[i], queue_starts[i], queue_lengths[i]));
      begin
        int length = random_length(128, 2048);
        int start = length - 1 - $urandom_range(REORDER_GROUPS * PORT_LLRS - 1);
        check_queue_cycles(slice, queue_case(length, start, $urandom_range(3) == 0 ? 8 * $urandom_range(length / 8, 1)
                                                                                     : length));
      end

      read_register(ADDR_CONFLICT + 12'(4 * slice), count_start);
      foreach (blocks[i]) begin
        blocks[i] = new_block(lengths[i], counts[i], starts[i], 0, 0, SOFT_STRONG);
        send(blocks[i]);
      end
      wait_drained();
      read_register(ADDR_CONFLICT + 12'(4 * slice), count_end);
      conflicts[slice] = int'(count_end - count_start);
      foreach (blocks[i])
        spans[slice][i] = blocks[i].last_beat_edge - blocks[i].first_beat_edge;
      note($sformatf("slice %0d: %0d conflict cycles", slice, conflicts[slice]));
    end
    set_ctrl(1'b1, ALL_SLICES);

    if (conflicts[0] == 0)
      fail("the cases met no busy bank, so the conflict check is not covered");
    for (int slice = 1; slice < SLICES; slice++) begin
      if (conflicts[slice] != conflicts[0])
        fail($sformatf("slice %0d counts %0d conflict cycles on the cases, slice 0 counts %0d", slice,
                       conflicts[slice], conflicts[0]));
      for (int i = 0; i < SLICE_CASES; i++)
        if (spans[slice][i] != spans[0][i])
          fail($sformatf("N %0d S %0d: slice %0d delivers in %0d cycles, slice 0 in %0d", lengths[i], starts[i],
                         slice, spans[slice][i] + 1, spans[0][i] + 1));
    end
    check_counters("after the cases in every slice");
  endtask

  // ==========================================================================
  // Run: core reset alone
  // ==========================================================================

  task automatic expect_status(logic in_reset, string when);
    logic [31:0] data;
    read_register(ADDR_STATUS, data);
    if (data[0] !== in_reset)
      fail($sformatf("STATUS bit 0 is %0d %s", data[0], when));
  endtask

  task automatic expect_registers_kept(logic [31:0] ctrl, logic [31:0] error, string when);
    expect_register(ADDR_CTRL, ctrl, $sformatf("CTRL %s", when));
    expect_register(ADDR_ERROR, error, $sformatf("ERROR %s", when));
    check_counters(when);
  endtask

  // Traffic in flight when rst_n falls ahead_ns before a clk edge. With
  // hold_ports the decoder ports stop taking beats 24 cycles before.
  task automatic reset_core_in_traffic(real ahead_ns, bit hold_ports, logic [31:0] ctrl);
    code_block first_after;
    longint held_since;
    longint first_edge;

    set_ready_percent(hold_ports ? 60 : 100, 100);
    repeat (3) send(random_block(2048, 2048));
    send(random_block(8192, 8192));
    send(random_block(4096, 4096));
    while (!(stream_block != null && stream_block.length == 8192 && stream_beat >= 12))
      @(sample_event);
    if (hold_ports) begin
      ports_held = 1'b1;
      held_since = cycle;
      while (cycle < held_since + 24)
        @(sample_event);
    end

    // Outputs hold between edges, so what is seen here is what edge 1 sees
    do begin
      @(drive_event);
      #(0.1 * period_ns);
    end while (!(s_axis_tvalid && s_axis_tready && port_offered(hold_ports)));
    first_edge = cycle + 1;
    core_reset_fall(ahead_ns);
    note($sformatf("at edge 1 the stream transfers %0d beat, ports take a beat:%s", stream_taken_edge == first_edge,
                   ports_taken_at(first_edge)));
    note($sformatf("at edge 2 the ports take a beat:%s", ports_taken_at(first_edge + 1)));
    if (stream_taken_edge != first_edge)
      fail("the stream beat offered at edge 1 of the core reset was not taken");

    // Registers stay, AXI4-Lite keeps working
    expect_status(1'b1, "during the core reset");
    expect_registers_kept(ctrl, 32'h1, "during the core reset");

    // A beat is offered in the first cycle after the reset ends
    first_after = random_block(1024, 3072, SOFT_STRONG);
    send(first_after);
    repeat (6) send(random_block(random_length(8, 4096), 8 * $urandom_range(800, 1)));
    core_reset_release_after(CORE_RESET_CYCLES);
    ports_held = 1'b0;
    if (!(s_axis_tvalid && stream_block == first_after && stream_beat == 0))
      fail("the first beat after the core reset was not offered in cycle 1");
    while (!first_after.accepted && cycle < core_release_cycle + 200)
      @(sample_event);
    if (!first_after.accepted)
      fail("the first block after the core reset was never taken");
    else
      note($sformatf("first beat after the core reset taken %0d cycles after the release",
                     cycle + 1 - core_release_cycle));
    wait_drained();
    if (!first_after.finished)
      fail("the first block after the core reset was not delivered");
    expect_status(1'b0, "after the core reset");
    expect_registers_kept(ctrl, 32'h1, "after the core reset");
  endtask

  // A valid beat on some port, which is also taken unless the ports are held
  function automatic bit port_offered(bit held);
    for (int port = 0; port < PORTS; port++)
      if (dec_valid[port] && (held || dec_ready[port]))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string ports_taken_at(longint clock_edge);
    string names = "";
    for (int port = 0; port < PORTS; port++)
      if (port_taken_edge[port] == clock_edge)
        names = {names, $sformatf(" %0d", port)};
    return names == "" ? " none" : names;
  endfunction

  task automatic run_core_reset();
    localparam logic [7:0] MASK = 8'h1F;
    logic [31:0] ctrl = {16'd0, MASK, 8'd1};
    code_block bad;

    // Registers away from their reset values
    set_ctrl(1'b1, MASK);
    bad = new_block(64, 64, 64, 0, 0);
    send(bad);
    repeat (8) send(random_block(random_length(8, 2048), 8 * $urandom_range(256, 1)));
    wait_drained();
    expect_registers_kept(ctrl, 32'h1, "before the core reset");

    // Ports stalled at the fall, then ports taking beats
    reset_core_in_traffic(0.300, 1'b1, ctrl);
    reset_core_in_traffic(0.010, 1'b0, ctrl);
    note($sformatf("%0d blocks dropped by the core resets", dropped_by_reset));
  endtask

  // ==========================================================================
  // Run: AXI4-Lite reset alone
  // ==========================================================================

  function automatic bit axil_outputs_quiet();
    return !s_axil_awready && !s_axil_wready && !s_axil_arready && !s_axil_bvalid && !s_axil_rvalid;
  endfunction

  // Traffic all through an AXI4-Lite reset that falls ahead_ns before an
  // axil_clk edge while a read address is offered
  task automatic reset_axil_in_traffic(real ahead_ns, logic [7:0] mask);
    logic [31:0] data;
    logic [1:0] response;
    bit read_done = 1'b0;
    bit read_taken = 1'b0;
    int edges_after = 0;
    int beats_before[2];

    set_ctrl(1'b1, mask);
    send(new_block(64, 64, 0, 65, 0));
    repeat (60) send(random_block(random_length(8, 2048), 8 * $urandom_range(320, 1)));
    wait_cycles(300);
    expect_register(ADDR_ERROR, 32'h1, "ERROR before the AXI4-Lite reset");

    @(axil_drive_event);
    s_axil_araddr = ADDR_BLOCKS_IN;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    axil_reset_fall(ahead_ns);
    beats_before = {stream_beats, port_beats};
    clear_tallies();
    unsure_until = NEVER;
    while (axil_cycle < axil_reset_from + AXIL_RESET_CYCLES - 3) begin
      @(axil_drive_event);
      s_axil_arvalid = 1'b0;
      s_axil_rready = 1'b0;
    end
    note($sformatf("read address taken at axil_clk edge 1 of the reset: %0d", read_address_edge == axil_reset_from - 2));

    // Release, with a read of CTRL offered in cycle 1
    note($sformatf("%0d stream beats and %0d port beats during the AXI4-Lite reset", stream_beats - beats_before[0],
                   port_beats - beats_before[1]));
    if (stream_beats == beats_before[0] && port_beats == beats_before[1])
      fail("traffic stood still during the AXI4-Lite reset, so the case is not covered");
    axil_reset_release();
    unsure_until = cycle + 2 * 2 + COUNTER_SETTLE_EDGES;
    s_axil_araddr = ADDR_CTRL;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    while (!read_done && edges_after < AXIL_TIMEOUT) begin
      @(axil_sample_event);
      edges_after++;
      if (edges_after == 3 && !s_axil_arready)
        fail("s_axil_arready is 0 in cycle 3 after the AXI4-Lite reset");
      if (s_axil_arvalid && s_axil_arready)
        read_taken = 1'b1;
      if (s_axil_rvalid && s_axil_rready) begin
        read_done = 1'b1;
        data = s_axil_rdata;
        response = s_axil_rresp;
      end
      @(axil_drive_event);
      if (read_taken)
        s_axil_arvalid = 1'b0;
      if (read_done)
        s_axil_rready = 1'b0;
    end
    if (!read_done)
      fail("the read offered in cycle 1 after the AXI4-Lite reset got no response");
    else if (data !== CTRL_RESET || response !== OKAY)
      fail($sformatf("the read in cycle 1 after the AXI4-Lite reset returned %08h, response %0d", data, response));

    // Registers at reset values, traffic unharmed
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_ERROR, 32'h0, "ERROR after the AXI4-Lite reset");
    write_register(ADDR_CTRL, {16'd0, mask, 8'd1});
    expect_register(ADDR_CTRL, {16'd0, mask, 8'd1}, "CTRL after a write");
    wait_drained(40000);
    check_counters("after the AXI4-Lite reset");
  endtask

  task automatic run_axil_reset();
    set_ready_percent(50, 100);
    bubble_percent = 10;
    reset_axil_in_traffic(0.300, 8'h0F);
    reset_axil_in_traffic(0.010, 8'h36);
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic check_register_map();
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_VERSION, VERSION_VALUE, "VERSION");
    expect_register(ADDR_CONFIG, CONFIG_VALUE, "CONFIG");
    expect_register(ADDR_CTRL, CTRL_RESET, "CTRL");
    expect_register(ADDR_STATUS, 32'h0, "STATUS");
    expect_register(ADDR_ERROR, 32'h0, "ERROR");
    expect_register(ADDR_CLEAR, 32'h0, "CLEAR");
    for (logic [11:0] address = ADDR_BLOCKS_IN; address <= ADDR_BLOCKS_DROPPED; address += 4)
      expect_register(address, 32'h0, "a counter after reset");
    for (logic [11:0] address = 12'h00C; address < 12'h060; address += 4)
      if (address == 12'h00C || (address >= 12'h030 && address < 12'h040) || address >= ADDR_CONFLICT + 4 * SLICES)
        expect_register(address, 32'h0, "a spare address");
    for (int slice = 0; slice < SLICES; slice++)
      expect_register(ADDR_CONFLICT + 12'(4 * slice), 32'h0, $sformatf("CONFLICT_CYCLES_%0d", slice));
    expect_register(12'h060, 32'h0, "unmapped 060", SLVERR);
    expect_register(12'h404, 32'h0, "unmapped 404", SLVERR);
    expect_register(12'hFFC, 32'h0, "unmapped FFC", SLVERR);
    expect_register(12'h003, ID_VALUE, "ID at 003");
    expect_register(12'h012, CTRL_RESET, "CTRL at 012", OKAY, 3);
  endtask

  task automatic check_register_writes();
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    bit write_done = 1'b0;
    bit read_done = 1'b0;
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit read_address_done = 1'b0;

    // Read-only and unmapped writes change nothing
    write_register(ADDR_ID, 32'h0, 4'hF);
    write_register(ADDR_CONFIG, 32'h0, 4'hF, OKAY, 1);
    write_register(12'h060, 32'h0, 4'hF, SLVERR);
    write_register(12'hFF0, 32'h0, 4'hF, SLVERR, 2);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    expect_register(ADDR_CONFIG, CONFIG_VALUE, "CONFIG after a write");
    expect_register(ADDR_CTRL, CTRL_RESET, "CTRL after unmapped writes");

    // Byte strobes and unlisted bits
    write_register(ADDR_CTRL, 32'hFFFF_FFFF, 4'hF);
    expect_register(ADDR_CTRL, CTRL_RESET, "CTRL after all ones");
    write_register(ADDR_CTRL, 32'h0, 4'h2, OKAY, 1);
    expect_register(ADDR_CTRL, 32'h0000_0001, "CTRL after a mask byte of 0");
    write_register(ADDR_CTRL, 32'h0000_2A00, 4'h1, OKAY, 2);
    expect_register(ADDR_CTRL, 32'h0000_0000, "CTRL after an enable byte of 0");
    write_register(ADDR_CTRL, 32'hFFFF_2A01, 4'hE);
    expect_register(ADDR_CTRL, 32'h0000_2A00, "CTRL after the upper bytes");
    write_register(ADDR_CTRL, 32'h0000_0001, 4'h1, OKAY, 0, 3);
    expect_register(ADDR_CTRL, 32'h0000_2A01, "CTRL after the enable byte");
    write_register(ADDR_CTRL, CTRL_RESET, 4'hF);

    // A write and a read of CTRL offered together read back the new value
    @(axil_drive_event);
    s_axil_awaddr = ADDR_CTRL;
    s_axil_wdata = 32'h0000_0501;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_araddr = ADDR_CTRL;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    for (int spent = 0; spent < AXIL_TIMEOUT && !(write_done && read_done); spent++) begin
      @(axil_sample_event);
      address_done |= s_axil_awvalid && s_axil_awready;
      data_done |= s_axil_wvalid && s_axil_wready;
      read_address_done |= s_axil_arvalid && s_axil_arready;
      if (s_axil_bvalid && s_axil_bready) begin
        write_done = 1'b1;
        write_response = s_axil_bresp;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        read_done = 1'b1;
        read_response = s_axil_rresp;
        data = s_axil_rdata;
      end
      @(axil_drive_event);
      if (address_done)
        s_axil_awvalid = 1'b0;
      if (data_done)
        s_axil_wvalid = 1'b0;
      if (read_address_done)
        s_axil_arvalid = 1'b0;
      if (write_done)
        s_axil_bready = 1'b0;
      if (read_done)
        s_axil_rready = 1'b0;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    if (!(write_done && read_done))
      fail("a write and a read offered together did not both complete");
    else if (data !== 32'h0000_0501 || read_response !== OKAY || write_response !== OKAY)
      fail($sformatf("a read offered with a write of CTRL returned %08h, expected the new value 00000501", data));
    write_register(ADDR_CTRL, CTRL_RESET, 4'hF);
  endtask

  // A block offered while ENABLE or SLICE_MASK forbids it must not start
  task automatic expect_held(code_block block, int cycles, string reason);
    int started = blocks_started;
    send(block);
    wait_cycles(cycles);
    if (block.accepted || blocks_started != started)
      fail($sformatf("%s started although %s", block.describe(), reason));
  endtask

  task automatic check_stall_counting();
    int odd_bursts = 0;
    // ENABLE = 0, then a block offered on a chosen cycle, so that bursts of
    // both parities are seen
    for (int offset = 0; offset < 2; offset++) begin
      set_ctrl(1'b0, ALL_SLICES);
      wait_cycles(offset);
      expect_held(random_block(256, 256), 37, "ENABLE is 0");
      set_ctrl(1'b1, ALL_SLICES);
      wait_drained();
    end
    if (stall_run > 0)
      stall_bursts.push_back(stall_run);
    stall_run = 0;
    begin
      string lengths = "";
      foreach (stall_bursts[i])
        lengths = {lengths, $sformatf(" %0d", stall_bursts[i])};
      note($sformatf("stall bursts of%s cycles", lengths));
    end
    foreach (stall_bursts[i])
      odd_bursts += stall_bursts[i] % 2;
    if (odd_bursts == 0)
      fail("no stall burst of odd length was produced");
    check_counters("after stall bursts");
  endtask

  task automatic check_enable();
    code_block long_block = random_block(8192, 8192);
    code_block next_block = random_block(512, 512);

    // A started block completes, the next one waits
    send(long_block);
    while (!(stream_block == long_block && stream_beat >= 40))
      @(sample_event);
    write_register(ADDR_CTRL, {16'd0, ALL_SLICES, 8'd0});
    send(next_block);
    while (stream_block == long_block)
      @(sample_event);
    wait_cycles(200);
    if (next_block.accepted)
      fail("a block started while ENABLE was 0");
    set_ctrl(1'b1, ALL_SLICES);
    wait_drained();
    if (!long_block.finished || !next_block.finished)
      fail("blocks around a change of ENABLE were not delivered");

    // No slice in SLICE_MASK
    set_ctrl(1'b1, 8'h00);
    expect_held(random_block(64, 64), 120, "SLICE_MASK is 0");
    set_ctrl(1'b1, ALL_SLICES);
    wait_drained();
  endtask

  // With the ports stalled, each slice in the mask holds exactly two blocks
  task automatic check_slice_mask(logic [7:0] mask, int offered);
    logic [31:0] status;
    int started = blocks_started;
    int want = 2 * $countones(mask);
    set_ctrl(1'b1, mask);
    ports_held = 1'b1;
    repeat (offered) send(random_block(1024, 1024));
    wait_cycles(700);
    if (blocks_started - started != want)
      fail($sformatf("SLICE_MASK %02h: %0d blocks started while the ports were stalled, expected %0d", mask,
                     blocks_started - started, want));
    read_register(ADDR_STATUS, status);
    if (status[15:8] !== mask || status[0] !== 1'b0)
      fail($sformatf("STATUS is %08h with SLICE_MASK %02h and the ports stalled", status, mask));
    ports_held = 1'b0;
    wait_drained();
    set_ctrl(1'b1, ALL_SLICES);
    expect_register(ADDR_STATUS, 32'h0, "STATUS when idle");
  endtask

  task automatic check_errors_and_clear();
    logic [31:0] data;
    send(new_block(128, 128, 128, 0, 0));
    send(random_block(128, 128));
    wait_drained();
    expect_register(ADDR_ERROR, 32'h1, "ERROR after a descriptor error");
    begin
      code_block short_block = random_block(256, 512);
      short_block.set_beats(3);
      send(short_block);
    end
    send(random_block(256, 512));
    wait_drained();
    expect_register(ADDR_ERROR, 32'h3, "ERROR after a beat count error");
    write_register(ADDR_ERROR, 32'h0);
    expect_register(ADDR_ERROR, 32'h3, "ERROR after writing 0");
    write_register(ADDR_ERROR, 32'h1);
    expect_register(ADDR_ERROR, 32'h2, "ERROR after clearing bit 0");
    write_register(ADDR_ERROR, 32'hFFFF_FFFE);
    expect_register(ADDR_ERROR, 32'h0, "ERROR after clearing bit 1");
    check_counters("after dropped blocks");

    // CLEAR resets the counters and nothing else
    send(new_block(64, 64, 0, 0, 65));
    wait_drained();
    write_register(ADDR_CLEAR, 32'h0);
    wait_cycles(8);
    check_counters("after writing 0 to CLEAR");
    clear_counters();
    check_counters("after CLEAR");
    for (int slice = 0; slice < SLICES; slice++)
      expect_register(ADDR_CONFLICT + 12'(4 * slice), 32'h0, $sformatf("CONFLICT_CYCLES_%0d after CLEAR", slice));
    expect_register(ADDR_ERROR, 32'h1, "ERROR after CLEAR");
    write_register(ADDR_ERROR, 32'h3);
    read_register(ADDR_CLEAR, data);
    if (data !== 32'h0)
      fail($sformatf("CLEAR reads %08h", data));
  endtask

  task automatic run_registers();
    logic [31:0] data;
    check_register_map();
    check_register_writes();

    // Counters against the bench's own count
    bubble_percent = 20;
    set_ready_percent(40, 100);
    repeat (16) send(random_block(random_length(8, 1024), 8 * $urandom_range(300, 1)));
    wait_drained();
    bubble_percent = 0;
    set_ready_percent(100, 100);
    check_counters("after random traffic");
    for (int slice = 0; slice < SLICES; slice++) begin
      read_register(ADDR_CONFLICT + 12'(4 * slice), data);
      note($sformatf("CONFLICT_CYCLES_%0d reads %0d", slice, data));
    end

    check_stall_counting();
    check_enable();
    check_slice_mask(8'h04, 4);
    check_slice_mask(ALL_SLICES, 2 * SLICES + 2);
    check_errors_and_clear();
    check_counters("at the end");
  endtask

  // ==========================================================================
  // Run: descriptor and beat count errors
  // ==========================================================================

  // Each bad block is followed by a good one, which must come out intact
  task automatic send_error_case(code_block bad, logic [31:0] error_bits, logic [31:0] error_mask = 32'h3);
    logic [31:0] data;
    code_block good = random_block(random_length(8, 512), 8 * $urandom_range(128, 1));
    write_register(ADDR_ERROR, 32'h3);
    note($sformatf("error case: %s", bad.describe()));
    send(bad);
    send(good);
    wait_drained();
    if (!good.finished)
      fail($sformatf("the good block after %s was not delivered", bad.describe()));
    read_register(ADDR_ERROR, data);
    if ((data & error_mask) !== error_bits)
      fail($sformatf("ERROR reads %08h after %s, expected %08h", data, bad.describe(), error_bits));
  endtask

  function automatic code_block beat_case(int length, int count, int beats);
    code_block block = random_block(length, count);
    block.set_beats(beats);
    return block;
  endfunction

  task automatic run_errors();
    // Descriptor fields out of range
    send_error_case(new_block(0, 64, 0, 0, 0), 32'h1);
    send_error_case(new_block(12, 64, 0, 0, 0), 32'h1);
    send_error_case(new_block(8200, 64, 0, 0, 0), 32'h1);
    send_error_case(new_block(16376, 64, 0, 0, 0), 32'h1);
    send_error_case(new_block(64, 0, 0, 0, 0), 32'h1, 32'h1);
    send_error_case(new_block(64, 20, 0, 0, 0), 32'h1);
    send_error_case(new_block(64, 100, 0, 0, 0), 32'h1);
    send_error_case(new_block(64, 64, 64, 0, 0), 32'h1);
    send_error_case(new_block(96, 192, 8191, 0, 0), 32'h1);
    send_error_case(new_block(64, 64, 0, 65, 0), 32'h1);
    send_error_case(new_block(64, 64, 0, 8, 57), 32'h1);
    send_error_case(new_block(64, 64, 0, 0, 72), 32'h1);
    send_error_case(new_block(8192, 256, 0, 8191, 2), 32'h1);

    // Beat counts
    send_error_case(beat_case(64, 128, 2), 32'h2);
    send_error_case(beat_case(512, 1024, 1), 32'h2);
    send_error_case(beat_case(64, 128, 6), 32'h2);
    send_error_case(beat_case(64, 72, 4), 32'h2);
    send_error_case(beat_case(64, 72, 2), 32'h2);
    begin
      code_block both = new_block(64, 128, 70, 0, 0);
      both.set_beats(2);
      send_error_case(both, 32'h3);
    end

    // Legal edges of the descriptor
    write_register(ADDR_ERROR, 32'h3);
    send(new_block(8, 8, 7, 8, 0));
    send(new_block(8192, 32, 8191, 0, 8192));
    wait_drained();
    expect_register(ADDR_ERROR, 32'h0, "ERROR after legal edge cases");

    // Errors inside a busy stream
    bubble_percent = 10;
    set_ready_percent(60, 100);
    for (int i = 0; i < 30; i++) begin
      int length = random_length(8, 1024);
      code_block block = random_block(length, 8 * $urandom_range(200, 1));
      case ($urandom_range(5))
        0: block = new_block(length, block.count, length + $urandom_range(100), 0, 0);
        1: block.set_beats(block.nominal_beats() + $urandom_range(3, 1));
        2: if (block.nominal_beats() > 1)
             block.set_beats($urandom_range(block.nominal_beats() - 1, 1));
        default: ;
      endcase
      send(block);
    end
    wait_drained();
    check_counters("after errors");
  endtask

  // ==========================================================================
  // Run: directed cases
  // ==========================================================================

  // Blocks back to back on a full stream with the decoder ports always ready
  task automatic stream_case(int length, int count, int blocks, bit check_gaps, int ready_from_block);
    code_block sent[$];
    string name = $sformatf("N = %0d, E = %0d", length, count);
    int gaps = 0;
    longint steady;
    longint steady_first;
    longint steady_last;

    clear_case();
    set_ready_percent(100, 100);
    bubble_percent = 0;
    repeat (blocks) begin
      sent.push_back(random_block(length, count, SOFT_STRONG));
      send(sent[$]);
    end
    case_first_block = sent[0];
    if (ready_from_block >= 0) begin
      ready_window_open = sent[ready_from_block];
      ready_window_close = sent[$];
    end
    case_on = 1'b1;
    wait_drained(40000);
    case_on = 1'b0;

    steady = steady_out_rate(steady_first, steady_last);
    note($sformatf("%s, %0d blocks: in %0d LLRs/kcycle over edges %0d to %0d, out %0d LLRs/kcycle over edges %0d to %0d",
                   name, blocks, per_kcycle(case_in_llrs, case_in_first, case_in_last), case_in_first, case_in_last,
                   per_kcycle(case_out_llrs, case_out_first, case_out_last), case_out_first, case_out_last));
    note($sformatf("%s: out %0d LLRs/kcycle over edges %0d to %0d, while every port in use carried blocks", name,
                   steady, steady_first, steady_last));
    note($sformatf("%s: a block counts as waiting %0d cycles after its last stream beat", name, case_ready_lead));
    for (int port = 0; port < PORTS; port++) begin
      note($sformatf("%s: port %0d carried %0d blocks, %0d gap cycles inside blocks and %0d between blocks", name,
                     port, port_blocks[port], gaps_inside[port], gaps_between[port]));
      gaps += gaps_inside[port] + gaps_between[port];
    end
    foreach (gap_notes[i])
      note($sformatf("%s: gap on %s", name, gap_notes[i]));
    if (check_gaps && gaps > 0)
      fail($sformatf("%s: %0d gap cycles on the decoder ports after their first block", name, gaps));

    if (ready_from_block >= 0) begin
      string edges = "";
      foreach (ready_low_edges[i])
        if (i < 24)
          edges = {edges, $sformatf(" %0d", ready_low_edges[i])};
      if (ready_low_edges.size() > 24)
        edges = {edges, " ..."};
      note($sformatf("%s: s_axis_tready window from the first beat of block %0d to the last beat of block %0d, edges %0d to %0d",
                     name, ready_from_block + 1, blocks, ready_window_first, ready_window_last));
      note($sformatf("%s: in %0d LLRs/kcycle over the window, s_axis_tready 0 at %0d edges of the whole stream", name,
                     per_kcycle(BEAT_LLRS * (ready_window_last - ready_window_first + 1 - ready_low_edges.size()),
                                ready_window_first, ready_window_last), ready_low_total));
      if (ready_window_first < 0 || ready_window_last < 0)
        fail($sformatf("%s: the s_axis_tready window was not seen whole", name));
      else if (ready_low_edges.size() > 0)
        fail($sformatf("%s: s_axis_tready is 0 at %0d edges in the window:%s", name, ready_low_edges.size(), edges));
    end
  endtask

  task automatic run_cases();
    // Port gaps
    stream_case(4608, 4608, 12, 1'b1, -1);
    stream_case(8192, 8192, 12, 1'b1, -1);
    stream_case(4608, 9216, 8, 1'b1, -1);
    // Write interlock in repetition, the last with the gap check too
    stream_case(1024, 2048, 24, 1'b0, 2);
    stream_case(8192, 16384, 6, 1'b1, 2);
    check_counters("after the cases");
  endtask

  // ==========================================================================
  // Run: read rates
  // ==========================================================================

  // Measurement only, outside the list of runs. Part 1 sends single blocks
  // over a range of N, part 2 saturates the ports from random starts and
  // part 3 streams one length back to back.
  int rates_part   = 1;
  int rates_n_from = 4104;
  int rates_n_to   = 8192;
  int rates_starts = 8;
  int rates_start  = -1;
  int rates_length = 4608;
  int rates_blocks = 40;

  // Part 2 window, from the first beat of one block to the last of another
  localparam int SATURATED_FIRST = 8;
  localparam int SATURATED_LAST  = 32;

  function automatic void read_rates_settings();
    void'($value$plusargs("rates_part=%d", rates_part));
    void'($value$plusargs("rates_n_from=%d", rates_n_from));
    void'($value$plusargs("rates_n_to=%d", rates_n_to));
    void'($value$plusargs("rates_starts=%d", rates_starts));
    void'($value$plusargs("rates_start=%d", rates_start));
    void'($value$plusargs("rates_length=%d", rates_length));
    if (rates_part == 3)
      rates_blocks = 24;
    void'($value$plusargs("rates_blocks=%d", rates_blocks));
  endfunction

  // Bound for the watchdog, well above what the run needs
  function automatic longint rates_cycle_limit();
    longint blocks = rates_start >= 0 ? 1 : rates_starts;
    if (rates_part == 1)
      return blocks * ((rates_n_to - rates_n_from) / 8 + 1) * (rates_n_to / 4 + 400) + 20000;
    return longint'(rates_blocks) * rates_length / 8 + 40000;
  endfunction

  // A start depends on the seed, N and its number alone, so that the sweep
  // gives the same blocks however it is split over runs
  function automatic int sweep_start(int length, int index);
    int unsigned mix = seed * 32'h9E37_79B9 ^ length * 32'h85EB_CA6B ^ index * 32'hC2B2_AE35;
    if (index == 0)
      return 0;
    mix ^= mix >> 16;
    mix *= 32'h7FEB_352D;
    mix ^= mix >> 15;
    mix *= 32'h846C_A68B;
    mix ^= mix >> 16;
    return int'(mix % length);
  endfunction

`ifdef READ_PROBES

  // A gate netlist has none of these names, so the probes are built only
  // where READ_PROBES is defined
  localparam int SLOT_BITS = $clog2(REORDER_GROUPS);

  typedef struct packed {
    logic                                     pointer_active;
    logic                                     pointer_started;
    logic                                     read_open;
    logic                                     accept;
    logic                                     slot_free;
    logic                                     issue;
    logic [SLOT_BITS-1:0]                     issue_slot;
    logic                                     group_blocked;
    logic                                     current_valid;
    logic [SLOT_BITS-1:0]                     current_slot;
    logic                                     next_valid;
    logic [SLOT_BITS-1:0]                     next_slot;
    logic [BANKS-1:0]                         bank_waiting;
    logic [BANKS-1:0]                         head_go;
    logic [BANKS-1:0]                         bank_read;
    logic [BANKS-1:0][SLOT_BITS-1:0]                fetch_slot;
    logic [BANKS-1:0]                         word_valid;
    logic [BANKS-1:0][SLOT_BITS-1:0]                word_slot;
    logic [BANKS-1:0]                         result_valid;
    logic [BANKS-1:0][SLOT_BITS-1:0]                result_slot;
    logic [SLOT_BITS-1:0]                     head_slot;
    logic [REORDER_GROUPS-1:0]                occupied;
    logic [REORDER_GROUPS-1:0]                held;
    logic [REORDER_GROUPS-1:0][PORT_LLRS-1:0]       present;
    logic                                     credit_available;
    logic                                     out_valid;
  } read_view_t;

  read_view_t read_view [SLICES];

  `define READ_VIEW(slice, unit) \
    assign read_view[slice] = {unit.pointer_active, unit.pointer_started, unit.read_open, unit.accept, \
                               unit.slot_free, unit.issue, unit.issue_slot, \
                               unit.u_arbiter.current_valid && unit.u_arbiter.bank_blocked != '0, \
                               unit.u_arbiter.current_valid, unit.u_arbiter.current.slot, \
                               unit.u_arbiter.next_valid, unit.u_arbiter.next_group.slot, \
                               unit.u_arbiter.bank_waiting, unit.u_arbiter.head_go, unit.bank_read, \
                               unit.u_arbiter.fetch_slot, unit.u_lane_select.word_valid, \
                               unit.u_lane_select.word_slot, unit.result_valid, unit.result_slot, unit.head_slot, \
                               unit.u_reorder.occupied, unit.u_reorder.held, unit.u_reorder.present, \
                               unit.credit_available, unit.out_valid};

  `READ_VIEW(0, dut.u_slice_0.u_read)
  `READ_VIEW(1, dut.u_slice_1.u_read)
  `READ_VIEW(2, dut.u_slice_2.u_read)
  `READ_VIEW(3, dut.u_slice_3.u_read)
  `READ_VIEW(4, dut.u_slice_4.u_read)
  `READ_VIEW(5, dut.u_slice_5.u_read)

  `undef READ_VIEW

  // Cycles of each read unit, by what held it
  typedef enum int {
    READ_ISSUED,
    READ_RETIRED,
    READ_NO_SLOT,
    READ_QUEUE_FULL,
    READ_GROUP_BLOCKED,
    READ_CONFLICT,
    READ_BUS_WAIT,
    READ_BUS_WAIT_HEADS,
    READ_HEAD_INCOMPLETE,
    READ_NO_CREDIT,
    READ_STARVED,
    READ_LATE_GROUPS,
    READ_LATE_WAIT,
    READ_LATE_IN_R1,
    READ_LATE_QUEUED,
    READ_LATE_ON_BUS,
    READ_WORST_WAIT,
    READ_COUNTS
  } read_count_e;

  string  read_count_name [READ_COUNTS] = '{"issued", "retired", "no_slot", "queue_full", "group_blocked",
                                            "conflict", "bus_wait", "bus_wait_heads", "head_incomplete",
                                            "no_credit", "starved", "late_groups", "late_wait", "late_in_r1",
                                            "late_queued", "late_on_bus", "worst_wait"};
  int     read_count [SLICES][READ_COUNTS];
  longint first_retire [SLICES];
  longint last_retire [SLICES];

  // Where the missing reads of a group are
  typedef enum int {
    GROUP_WHOLE,
    GROUP_IN_R1,
    GROUP_QUEUED,
    GROUP_ON_BUS,
    GROUP_IN_FLIGHT
  } group_state_e;

  // Life of the group in each reorder slot, from issue to its last read
  longint group_issue [SLICES][REORDER_GROUPS];
  bit     group_open [SLICES][REORDER_GROUPS];
  int     group_in_r1 [SLICES][REORDER_GROUPS];
  int     group_queued [SLICES][REORDER_GROUPS];
  int     group_on_bus [SLICES][REORDER_GROUPS];

  // A group that met no busy bank has all its reads 4 edges after its issue
  localparam int CLEAN_LATENCY = 4;

  // Port slack of a group while the port takes a beat a cycle
  localparam int WAIT_SLACK = 3;

  // Reads at an SRAM, in R2 or in R3 arrive without further wait. Any read
  // missing beyond those and the queue heads that wait for a bus sits in a
  // queue behind older requests of its bank.
  function automatic group_state_e group_state(read_view_t view, int slot);
    int missing = PORT_LLRS - $countones(view.present[slot]);
    int in_flight = 0;
    int waiting_bus = 0;
    if (missing == 0)
      return GROUP_WHOLE;
    if ((view.next_valid && view.next_slot == slot) || (view.group_blocked && view.current_slot == slot))
      return GROUP_IN_R1;
    for (int b = 0; b < BANKS; b++) begin
      in_flight += view.bank_read[b] && view.fetch_slot[b] == slot;
      in_flight += view.word_valid[b] && view.word_slot[b] == slot;
      in_flight += view.result_valid[b] && view.result_slot[b] == slot;
      waiting_bus += view.bank_waiting[b] && !view.head_go[b] && view.fetch_slot[b] == slot;
    end
    if (missing > in_flight + waiting_bus)
      return GROUP_QUEUED;
    return waiting_bus > 0 ? GROUP_ON_BUS : GROUP_IN_FLIGHT;
  endfunction

  function automatic void follow_groups(int slice, read_view_t view, longint clock_edge);
    for (int slot = 0; slot < REORDER_GROUPS; slot++) begin
      if (!(view.occupied[slot] && group_open[slice][slot]))
        continue;
      case (group_state(view, slot))
        GROUP_WHOLE: begin
          int wait_cycles = int'(clock_edge - group_issue[slice][slot]) - CLEAN_LATENCY;
          group_open[slice][slot] = 1'b0;
          if (wait_cycles > read_count[slice][READ_WORST_WAIT])
            read_count[slice][READ_WORST_WAIT] = wait_cycles;
          if (wait_cycles > WAIT_SLACK) begin
            read_count[slice][READ_LATE_GROUPS]++;
            read_count[slice][READ_LATE_WAIT] += wait_cycles;
            read_count[slice][READ_LATE_IN_R1] += group_in_r1[slice][slot];
            read_count[slice][READ_LATE_QUEUED] += group_queued[slice][slot];
            read_count[slice][READ_LATE_ON_BUS] += group_on_bus[slice][slot];
          end
        end
        GROUP_IN_R1:  group_in_r1[slice][slot]++;
        GROUP_QUEUED: group_queued[slice][slot]++;
        GROUP_ON_BUS: group_on_bus[slice][slot]++;
        default: ;
      endcase
    end
    if (view.issue) begin
      group_issue[slice][view.issue_slot] = clock_edge;
      group_open[slice][view.issue_slot] = 1'b1;
      group_in_r1[slice][view.issue_slot] = 0;
      group_queued[slice][view.issue_slot] = 0;
      group_on_bus[slice][view.issue_slot] = 0;
    end
  endfunction

  // R0 counts as ready once the previous block's reads have returned. A held
  // group fills its slot until the grant, so slots count only after it.
  function automatic void count_read(int slice, read_view_t view, longint clock_edge);
    bit ready = view.pointer_active && (view.pointer_started || !view.read_open);
    bit granted = view.held == '0;
    bit head_open = view.occupied[view.head_slot] && !view.held[view.head_slot];
    logic [BANKS-1:0] on_bus = view.bank_waiting & ~view.head_go;

    if (view.occupied == '0 && !view.issue)
      return;
    follow_groups(slice, view, clock_edge);
    read_count[slice][READ_ISSUED] += view.issue;
    if (view.out_valid) begin
      read_count[slice][READ_RETIRED]++;
      if (first_retire[slice] < 0)
        first_retire[slice] = clock_edge;
      last_retire[slice] = clock_edge;
    end

    // Issue
    if (ready && granted && view.accept && !view.slot_free)
      read_count[slice][READ_NO_SLOT]++;
    if (ready && !view.accept)
      read_count[slice][READ_QUEUE_FULL]++;

    // Bank queues
    read_count[slice][READ_GROUP_BLOCKED] += view.group_blocked;
    if (view.bank_waiting != '0)
      read_count[slice][READ_CONFLICT]++;
    if (on_bus != '0)
      read_count[slice][READ_BUS_WAIT]++;
    read_count[slice][READ_BUS_WAIT_HEADS] += $countones(on_bus);

    // Retire
    if (head_open && view.present[view.head_slot] != '1)
      read_count[slice][READ_HEAD_INCOMPLETE]++;
    if (head_open && view.present[view.head_slot] == '1 && !view.credit_available)
      read_count[slice][READ_NO_CREDIT]++;
    if (first_retire[slice] >= 0 && !view.occupied[view.head_slot] && view.pointer_active)
      read_count[slice][READ_STARVED]++;
  endfunction

  initial begin : read_probe
    forever begin
      @(sample_event);
      for (int slice = 0; slice < SLICES; slice++)
        count_read(slice, read_view[slice], cycle + 1);
    end
  end

  function automatic void clear_read_tally();
    for (int slice = 0; slice < SLICES; slice++) begin
      read_count[slice] = '{default: 0};
      first_retire[slice] = -1;
      last_retire[slice] = -1;
    end
  endfunction

  // Sums over the slices, the worst wait excepted; retire gaps lie between a
  // slice's first and last retire
  function automatic string read_tally_text();
    string text;
    int slice = -1;
    int gaps = 0;
    for (int s = 0; s < SLICES; s++) begin
      if (slice < 0 && read_count[s][READ_ISSUED] > 0)
        slice = s;
      if (first_retire[s] >= 0)
        gaps += int'(last_retire[s] - first_retire[s] + 1) - read_count[s][READ_RETIRED];
    end
    text = $sformatf(" slice=%0d retire_gaps=%0d", slice, gaps);
    for (int count = 0; count < READ_COUNTS; count++) begin
      int total = 0;
      for (int s = 0; s < SLICES; s++)
        if (count != READ_WORST_WAIT)
          total += read_count[s][count];
        else if (read_count[s][count] > total)
          total = read_count[s][count];
      text = {text, $sformatf(" %s=%0d", read_count_name[count], total)};
    end
    return text;
  endfunction

`else

  function automatic void clear_read_tally();
  endfunction

  function automatic string read_tally_text();
    return "";
  endfunction

`endif

  // Largest excess of one bank over one read a group, in any run of
  // consecutive groups, and the bank that has it
  function automatic int bank_excess(code_block block, output int worst_bank);
    int banks[];
    int last_group;
    int worst = 0;
    lane_banks(block, banks, last_group);
    worst_bank = -1;
    for (int b = 0; b < BANKS; b++) begin
      int run = 0;
      for (int group = 0; group < block.length / PORT_LLRS; group++) begin
        int reads = 0;
        for (int lane = 0; lane < PORT_LLRS; lane++)
          reads += banks[group * PORT_LLRS + lane] == b;
        run = (run > 0 ? run : 0) + reads - 1;
        if (run > worst) begin
          worst = run;
          worst_bank = b;
        end
      end
    end
    return worst;
  endfunction

  // Part 1: one block at a time, from its first beat on the port to its last
  task automatic rates_single_block(int length, int start);
    code_block block = new_block(length, length, start, 0, 0);
    longint cycles;
    int excess;
    int excess_bank;

    clear_read_tally();
    send(block);
    wait_drained();
    if (!block.finished) begin
      fail($sformatf("rates: %s was not delivered", block.describe()));
      return;
    end
    cycles = block.last_beat_edge - block.first_beat_edge + 1;
    excess = bank_excess(block, excess_bank);
    note($sformatf("rates single length=%0d start=%0d seed=%0d port=%0d first=%0d last=%0d cycles=%0d rate=%0.4f bank_excess=%0d excess_bank=%0d%s",
                   length, start, seed, block.port, block.first_beat_edge, block.last_beat_edge, cycles,
                   real'(length) / cycles, excess, excess_bank, read_tally_text()));
  endtask

  task automatic rates_single_blocks();
    for (int length = rates_n_from; length <= rates_n_to; length += 8) begin
      if (rates_start >= 0)
        rates_single_block(length, rates_start);
      else
        for (int index = 0; index < rates_starts; index++)
          rates_single_block(length, sweep_start(length, index));
    end
  endtask

  // Part 2: blocks back to back, a random start each unless one is given
  task automatic rates_saturated();
    code_block sent[$];
    longint first;
    longint last;
    longint cycles;
    longint llrs;

    if (rates_blocks < SATURATED_LAST) begin
      fail($sformatf("rates: %0d blocks leave no window up to block %0d", rates_blocks, SATURATED_LAST));
      return;
    end
    clear_case();
    repeat (rates_blocks) begin
      int start = rates_start >= 0 ? rates_start : $urandom_range(rates_length - 1);
      sent.push_back(new_block(rates_length, rates_length, start, 0, 0));
      send(sent[$]);
    end
    case_first_block = sent[0];
    case_on = 1'b1;
    wait_drained(int'(rates_cycle_limit()));
    case_on = 1'b0;

    first = sent[SATURATED_FIRST - 1].first_beat_edge;
    last = sent[SATURATED_LAST - 1].last_beat_edge;
    cycles = last - first + 1;
    llrs = out_llrs_between(first, last);
    note($sformatf("rates saturated length=%0d blocks=%0d start=%s seed=%0d first=%0d last=%0d cycles=%0d llrs=%0d rate=%0.4f lost=%0.2f",
                   rates_length, rates_blocks, rates_start >= 0 ? $sformatf("%0d", rates_start) : "random", seed,
                   first, last, cycles, llrs, real'(llrs) / cycles, cycles - real'(llrs) / (PORTS * PORT_LLRS)));
  endtask

  // Part 3: one length back to back, while every port in use carried blocks
  task automatic rates_one_length();
    int start = rates_start >= 0 ? rates_start : 0;
    int gaps_in_blocks = 0;
    int gaps_after_blocks = 0;
    longint first;
    longint last;
    longint steady;
    longint llrs;

    clear_case();
    repeat (rates_blocks) begin
      code_block block = new_block(rates_length, rates_length, start, 0, 0);
      if (case_first_block == null)
        case_first_block = block;
      send(block);
    end
    case_on = 1'b1;
    wait_drained(int'(rates_cycle_limit()));
    case_on = 1'b0;

    steady = steady_out_rate(first, last);
    llrs = out_llrs_between(first, last);
    for (int port = 0; port < PORTS; port++) begin
      gaps_in_blocks += gaps_inside[port];
      gaps_after_blocks += gaps_between[port];
    end
    note($sformatf("rates steady length=%0d blocks=%0d start=%0d first=%0d last=%0d cycles=%0d llrs=%0d rate=%0.4f per_kcycle=%0d in_per_kcycle=%0d gaps_inside=%0d gaps_between=%0d",
                   rates_length, rates_blocks, start, first, last, last - first + 1, llrs,
                   real'(llrs) / (last - first + 1), steady, per_kcycle(case_in_llrs, case_in_first, case_in_last),
                   gaps_in_blocks, gaps_after_blocks));
  endtask

  task automatic run_rates();
    set_ready_percent(100, 100);
    bubble_percent = 0;
    case (rates_part)
      1: rates_single_blocks();
      2: rates_saturated();
      3: rates_one_length();
      default: fail($sformatf("rates: no part %0d", rates_part));
    endcase
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    int model_failures;

    // The design's assertions hold once a reset has acted. Gate-level runs
    // start from random and all-ones states, in which the reset stages carry
    // any value for their first cycles, so the assertions are off until the
    // power-up reset has reached every register (initial_reset).
    $assertoff;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    case (test_name)
      "workload", "harsh", "limits", "cases": cycle_limit = 40000;
      "rates": begin
        read_rates_settings();
        cycle_limit = rates_cycle_limit();
      end
      default: cycle_limit = 30000;
    endcase
    note($sformatf("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));

    model_failures = model_self_test();
    if (model_failures > 0) begin
      failures += model_failures;
      finish_run();
    end

    initial_reset();
    expect_register(ADDR_CONFIG, CONFIG_VALUE, "CONFIG");
    case (test_name)
      "workload":   run_workload();
      "harsh":      run_harsh();
      "limits":     run_limits();
      "repetition": run_repetition();
      "bubbles":    run_bubbles();
      "order":      run_order();
      "slices":     run_slices();
      "core_reset": run_core_reset();
      "axil_reset": run_axil_reset();
      "registers":  run_registers();
      "errors":     run_errors();
      "cases":      run_cases();
      "rates":      run_rates();
      default:      fail($sformatf("unknown run %s", test_name));
    endcase
    note($sformatf("%0d blocks delivered, %0d dropped by a reset", delivered, dropped_by_reset));
    finish_run();
  end

endmodule
