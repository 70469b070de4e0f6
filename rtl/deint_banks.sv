// ----------------------------------------------------------------------------
// deint_banks.sv  Sixteen SRAM banks of the two sides
// ----------------------------------------------------------------------------

module deint_banks
  import deint_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Write engine
  input  logic                   write_side,
  input  logic [BANKS-1:0]       write_enable,
  input  logic [BANKS-1:0]       write_write,
  input  logic [BANKS-1:0][6:0]  write_row,
  input  logic [BANKS-1:0][63:0] write_data,
  output logic [BANKS-1:0][63:0] write_read_data,

  // Read unit
  input  logic                   read_side,
  input  logic [BANKS-1:0]       bank_read,
  input  logic [BANKS-1:0][6:0]  bank_row,
  output logic [BANKS-1:0][63:0] bank_data
);

  logic                       in_reset;
  logic [1:0][BANKS-1:0]      write_hit;
  logic [1:0][BANKS-1:0]      read_hit;
  logic [1:0][BANKS-1:0]      sram_enable;
  logic [1:0][BANKS-1:0]      sram_write;
  logic [1:0][BANKS-1:0][6:0] sram_address;
  logic [BANKS-1:0][63:0]     side_data [2];
  logic                       write_read_side;
  logic                       bank_read_side;

  assign in_reset = !rst_n;

  // --------------------------------------------------------------------------
  // SRAMs
  // --------------------------------------------------------------------------

  for (genvar side = 0; side < 2; side++) begin : g_side
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign write_hit[side][bank]    = (write_side == 1'(side)) && write_enable[bank];
      assign read_hit[side][bank]     = (read_side == 1'(side)) && bank_read[bank];
      assign sram_enable[side][bank]  = write_hit[side][bank] || read_hit[side][bank];
      assign sram_write[side][bank]   = write_hit[side][bank] && write_write[bank];
      assign sram_address[side][bank] = write_hit[side][bank] ? write_row[bank] : bank_row[bank];
    end
  end

  // Named by side and bank for the floorplan
  deint_sram u_sram_s0_b0 (
    .clk        (clk),
    .in_reset   (in_reset),
    .scan_en    (scan_en),
    .enable     (sram_enable[0][0]),
    .write      (sram_write[0][0]),
    .address    (sram_address[0][0]),
    .write_data (write_data[0]),
    .read_data  (side_data[0][0])
  );

  deint_sram u_sram_s0_b1 (
    .clk        (clk),
    .in_reset   (in_reset),
    .scan_en    (scan_en),
    .enable     (sram_enable[0][1]),
    .write      (sram_write[0][1]),
    .address    (sram_address[0][1]),
    .write_data (write_data[1]),
    .read_data  (side_data[0][1])
  );

  deint_sram u_sram_s0_b2 (
    .clk        (clk),
    .in_reset   (in_reset),
    .scan_en    (scan_en),
    .enable     (sram_enable[0][2]),
    .write      (sram_write[0][2]),
    .address    (sram_address[0][2]),
    .write_data (write_data[2]),
    .read_data  (side_data[0][2])
  );

  deint_sram u_sram_s0_b3 (
    .clk        (clk),
    .in_reset   (in_reset),
    .scan_en    (scan_en),
    .enable     (sram_enable[0][3]),
    .write      (sram_write[0][3]),
    .address    (sram_address[0][3]),
    .write_data (write_data[3]),
    .read_data  (side_data[0][3])
  );

  deint_sram u_sram_s0_b4 (
    .clk        (clk),
    .in_reset   (in_reset),
    .scan_en    (scan_en),
    .enable     (sram_enable[0][4]),
    .write      (sram_write[0][4]),
    .address    (sram_address[0][4]),
    .write_data (write_data[4]),
    .read_data  (side_data[0][4])
  );

  deint_sram u_sram_s0_b5 (
    .clk        (clk),
    .in_reset   (in_reset),
    .scan_en    (scan_en),
    .enable     (sram_enable[0][5]),
    .write      (sram_write[0][5]),
    .address    (sram_address[0][5]),
    .write_data (write_data[5]),
    .read_data  (side_data[0][5])
  );

  deint_sram u_sram_s0_b6 (
    .clk        (clk),
    .in_reset   (in_reset),
    .scan_en    (scan_en),
    .enable     (sram_enable[0][6]),
    .write      (sram_write[0][6]),
    .address    (sram_address[0][6]),
    .write_data (write_data[6]),
    .read_data  (side_data[0][6])
  );

  deint_sram u_sram_s0_b7 (
    .clk        (clk),
    .in_reset   (in_reset),
    .scan_en    (scan_en),
    .enable     (sram_enable[0][7]),
    .write      (sram_write[0][7]),
    .address    (sram_address[0][7]),
    .write_data (write_data[7]),
    .read_data  (side_data[0][7])
  );

  deint_sram u_sram_s1_b0 (
    .clk        (clk),
    .in_reset   (in_reset),
    .scan_en    (scan_en),
    .enable     (sram_enable[1][0]),
    .write      (sram_write[1][0]),
    .address    (sram_address[1][0]),
    .write_data (write_data[0]),
    .read_data  (side_data[1][0])
  );

  deint_sram u_sram_s1_b1 (
    .clk        (clk),
    .in_reset   (in_reset),
    .scan_en    (scan_en),
    .enable     (sram_enable[1][1]),
    .write      (sram_write[1][1]),
    .address    (sram_address[1][1]),
    .write_data (write_data[1]),
    .read_data  (side_data[1][1])
  );

  deint_sram u_sram_s1_b2 (
    .clk        (clk),
    .in_reset   (in_reset),
    .scan_en    (scan_en),
    .enable     (sram_enable[1][2]),
    .write      (sram_write[1][2]),
    .address    (sram_address[1][2]),
    .write_data (write_data[2]),
    .read_data  (side_data[1][2])
  );

  deint_sram u_sram_s1_b3 (
    .clk        (clk),
    .in_reset   (in_reset),
    .scan_en    (scan_en),
    .enable     (sram_enable[1][3]),
    .write      (sram_write[1][3]),
    .address    (sram_address[1][3]),
    .write_data (write_data[3]),
    .read_data  (side_data[1][3])
  );

  deint_sram u_sram_s1_b4 (
    .clk        (clk),
    .in_reset   (in_reset),
    .scan_en    (scan_en),
    .enable     (sram_enable[1][4]),
    .write      (sram_write[1][4]),
    .address    (sram_address[1][4]),
    .write_data (write_data[4]),
    .read_data  (side_data[1][4])
  );

  deint_sram u_sram_s1_b5 (
    .clk        (clk),
    .in_reset   (in_reset),
    .scan_en    (scan_en),
    .enable     (sram_enable[1][5]),
    .write      (sram_write[1][5]),
    .address    (sram_address[1][5]),
    .write_data (write_data[5]),
    .read_data  (side_data[1][5])
  );

  deint_sram u_sram_s1_b6 (
    .clk        (clk),
    .in_reset   (in_reset),
    .scan_en    (scan_en),
    .enable     (sram_enable[1][6]),
    .write      (sram_write[1][6]),
    .address    (sram_address[1][6]),
    .write_data (write_data[6]),
    .read_data  (side_data[1][6])
  );

  deint_sram u_sram_s1_b7 (
    .clk        (clk),
    .in_reset   (in_reset),
    .scan_en    (scan_en),
    .enable     (sram_enable[1][7]),
    .write      (sram_write[1][7]),
    .address    (sram_address[1][7]),
    .write_data (write_data[7]),
    .read_data  (side_data[1][7])
  );

  // --------------------------------------------------------------------------
  // Read data return
  // --------------------------------------------------------------------------

  // Each requester sees the side of its own last read, since rd_out holds
  // until the next read of that SRAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_read_side <= 1'b0;
      bank_read_side  <= 1'b0;
    end else begin
      if ((write_enable & ~write_write) != '0) begin
        write_read_side <= write_side;
      end
      if (bank_read != '0) begin
        bank_read_side <= read_side;
      end
    end
  end

  assign write_read_data = side_data[write_read_side];
  assign bank_data       = side_data[bank_read_side];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  no_shared_sram: assert property (@(posedge clk) disable iff (!rst_n)
    (write_hit & read_hit) == '0);

endmodule
