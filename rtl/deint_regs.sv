// ----------------------------------------------------------------------------
// deint_regs.sv  AXI4-Lite slave and register file
// ----------------------------------------------------------------------------

module deint_regs #(
  parameter int NUM_SLICES = 6
) (
  input  logic                        axil_clk,
  input  logic                        rst_n,
  input  logic                        clk,

  input  logic [11:0]                 s_axil_awaddr,
  input  logic                        s_axil_awvalid,
  output logic                        s_axil_awready,
  input  logic [31:0]                 s_axil_wdata,
  input  logic [3:0]                  s_axil_wstrb,
  input  logic                        s_axil_wvalid,
  output logic                        s_axil_wready,
  output logic [1:0]                  s_axil_bresp,
  output logic                        s_axil_bvalid,
  input  logic                        s_axil_bready,
  input  logic [11:0]                 s_axil_araddr,
  input  logic                        s_axil_arvalid,
  output logic                        s_axil_arready,
  output logic [31:0]                 s_axil_rdata,
  output logic [1:0]                  s_axil_rresp,
  output logic                        s_axil_rvalid,
  input  logic                        s_axil_rready,

  input  logic                        core_in_reset,
  input  logic [NUM_SLICES-1:0]       slice_busy,
  input  logic [1:0]                  error_bits,
  input  logic [31:0]                 blocks_in,
  input  logic [31:0]                 blocks_out,
  input  logic [31:0]                 stall_cycles,
  input  logic [31:0]                 blocks_dropped,
  input  logic [NUM_SLICES-1:0][31:0] conflict_cycles,

  output logic                        enable,
  output logic [NUM_SLICES-1:0]       slice_mask,
  output logic                        clear_toggle,
  output logic                        error_clear_toggle,
  output logic [1:0]                  error_clear_mask
);

  localparam logic [31:0] ID_VALUE      = 32'h4449_4E54;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;
  localparam logic [31:0] CONFIG_VALUE  = {16'd8192, 8'd0, 4'd4, 4'(NUM_SLICES)};
  localparam logic [1:0]  RESP_OKAY     = 2'b00;
  localparam logic [1:0]  RESP_SLVERR   = 2'b10;

  // Word addresses
  localparam logic [9:0] ADDR_ID       = 10'h000;
  localparam logic [9:0] ADDR_VERSION  = 10'h001;
  localparam logic [9:0] ADDR_CONFIG   = 10'h002;
  localparam logic [9:0] ADDR_CTRL     = 10'h004;
  localparam logic [9:0] ADDR_STATUS   = 10'h005;
  localparam logic [9:0] ADDR_ERROR    = 10'h006;
  localparam logic [9:0] ADDR_CLEAR    = 10'h007;
  localparam logic [9:0] ADDR_IN       = 10'h008;
  localparam logic [9:0] ADDR_OUT      = 10'h009;
  localparam logic [9:0] ADDR_STALL    = 10'h00A;
  localparam logic [9:0] ADDR_DROPPED  = 10'h00B;
  localparam logic [9:0] ADDR_CONFLICT = 10'h010;
  localparam logic [9:0] ADDR_END      = 10'h018;

  // ==========================================================================
  // Handshakes
  // ==========================================================================

  logic                  write_address_held;
  logic                  write_data_held;
  logic                  read_address_held;
  logic                  read_address_aged;
  logic [9:0]            write_address;
  logic [NUM_SLICES-1:0] write_mask;
  logic [1:0]            write_low;
  logic [1:0]            write_strobe;
  logic [9:0]            read_address;
  logic                  write_response_pending;
  logic                  read_response_pending;
  logic                  idle;
  logic                  do_write;
  logic                  do_read;

  // One transaction at a time. A write whose address and data are both held
  // goes before a held read, so the read returns the value after the write.
  // A read waits a cycle after its address is taken, for the clk side of the
  // read data (below).
  assign idle     = !write_response_pending && !read_response_pending;
  assign do_write = idle && write_address_held && write_data_held;
  assign do_read  = idle && read_address_held && read_address_aged && !(write_address_held && write_data_held);

  assign s_axil_awready = rst_n && idle && !write_address_held;
  assign s_axil_wready  = rst_n && idle && !write_data_held;
  assign s_axil_arready = rst_n && idle && !read_address_held;
  assign s_axil_bvalid  = rst_n && write_response_pending;
  assign s_axil_rvalid  = rst_n && read_response_pending;

  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      write_address_held     <= 1'b0;
      write_data_held        <= 1'b0;
      read_address_held      <= 1'b0;
      read_address_aged      <= 1'b0;
      write_response_pending <= 1'b0;
      read_response_pending  <= 1'b0;
    end else begin
      if (s_axil_awvalid && s_axil_awready) begin
        write_address_held <= 1'b1;
      end else if (do_write) begin
        write_address_held <= 1'b0;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        write_data_held <= 1'b1;
      end else if (do_write) begin
        write_data_held <= 1'b0;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        read_address_held <= 1'b1;
      end else if (do_read) begin
        read_address_held <= 1'b0;
      end
      read_address_aged <= read_address_held && !(s_axil_arvalid && s_axil_arready);
      if (do_write) begin
        write_response_pending <= 1'b1;
      end else if (s_axil_bready) begin
        write_response_pending <= 1'b0;
      end
      if (do_read) begin
        read_response_pending <= 1'b1;
      end else if (s_axil_rready) begin
        read_response_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (s_axil_awvalid && s_axil_awready) begin
      write_address <= s_axil_awaddr[11:2];
    end
    if (s_axil_wvalid && s_axil_wready) begin
      write_mask   <= s_axil_wdata[8 +: NUM_SLICES];
      write_low    <= s_axil_wdata[1:0];
      write_strobe <= s_axil_wstrb[1:0];
    end
    if (s_axil_arvalid && s_axil_arready) begin
      read_address <= s_axil_araddr[11:2];
    end
  end

  // Byte offsets and data bits that no register holds
  logic unused_bits;

  assign unused_bits = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0], s_axil_wstrb[3:2],
                         s_axil_wdata[31:8+NUM_SLICES], s_axil_wdata[7:2]};

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic                  ctrl_enable;
  logic [NUM_SLICES-1:0] ctrl_mask;

  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      ctrl_enable        <= 1'b1;
      ctrl_mask          <= '1;
      clear_toggle       <= 1'b0;
      error_clear_toggle <= 1'b0;
      error_clear_mask   <= 2'b00;
      s_axil_bresp       <= RESP_OKAY;
    end else if (do_write) begin
      if ((write_address == ADDR_CTRL) && write_strobe[0]) begin
        ctrl_enable <= write_low[0];
      end
      if ((write_address == ADDR_CTRL) && write_strobe[1]) begin
        ctrl_mask <= write_mask;
      end
      if ((write_address == ADDR_ERROR) && write_strobe[0]) begin
        error_clear_mask   <= write_low;
        error_clear_toggle <= !error_clear_toggle;
      end
      if ((write_address == ADDR_CLEAR) && write_strobe[0] && write_low[0]) begin
        clear_toggle <= !clear_toggle;
      end
      s_axil_bresp <= (write_address < ADDR_END) ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // The core sees the reset values from the moment axil_rst_n falls
  assign enable     = rst_n ? ctrl_enable : 1'b1;
  assign slice_mask = rst_n ? ctrl_mask : '1;

  // ==========================================================================
  // Read data
  // ==========================================================================

  // The word is selected on clk, from the address and CTRL taken across
  // through a register each, and sampled in every cycle. Every path between
  // the clocks then runs from one flop to one flop, where the pins' skew is
  // repaired. A read is performed two axil_clk cycles or more after its
  // address is taken, when the sample holds the new word.
  logic [9:0]            read_address_taken;
  logic                  ctrl_enable_taken;
  logic [NUM_SLICES-1:0] ctrl_mask_taken;
  logic [31:0]           read_value;
  logic [31:0]           read_sample;

  always_ff @(posedge clk) begin
    read_address_taken <= read_address;
    ctrl_enable_taken  <= ctrl_enable;
    ctrl_mask_taken    <= ctrl_mask;
  end

  always_comb begin
    read_value = 32'd0;
    case (read_address_taken)
      ADDR_ID:      read_value = ID_VALUE;
      ADDR_VERSION: read_value = VERSION_VALUE;
      ADDR_CONFIG:  read_value = CONFIG_VALUE;
      ADDR_CTRL:    read_value = {16'd0, 8'(ctrl_mask_taken), 7'd0, ctrl_enable_taken};
      ADDR_STATUS:  read_value = {16'd0, 8'(slice_busy), 7'd0, core_in_reset};
      ADDR_ERROR:   read_value = {30'd0, error_bits};
      ADDR_IN:      read_value = blocks_in;
      ADDR_OUT:     read_value = blocks_out;
      ADDR_STALL:   read_value = stall_cycles;
      ADDR_DROPPED: read_value = blocks_dropped;
      default: begin
        for (int s = 0; s < NUM_SLICES; s++) begin
          if (read_address_taken == ADDR_CONFLICT + 10'(s)) begin
            read_value = conflict_cycles[s];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    read_sample <= read_value;
  end

  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      s_axil_rdata <= 32'd0;
      s_axil_rresp <= RESP_OKAY;
    end else if (do_read) begin
      s_axil_rdata <= read_sample;
      s_axil_rresp <= (read_address < ADDR_END) ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
