// ----------------------------------------------------------------------------
// deint_pkg.sv  Shared widths, descriptor layout and bank map
// ----------------------------------------------------------------------------

package deint_pkg;

  // Descriptor fields
  localparam int DESC_W          = 78;
  localparam int TAG_LSB         = 0;
  localparam int TAG_W           = 8;
  localparam int LENGTH_LSB      = 8;
  localparam int LENGTH_W        = 14;
  localparam int COUNT_LSB       = 22;
  localparam int COUNT_W         = 16;
  localparam int START_LSB       = 38;
  localparam int START_W         = 13;
  localparam int FILLER_START_LSB = 51;
  localparam int FILLER_START_W  = 13;
  localparam int FILLER_COUNT_LSB = 64;
  localparam int FILLER_COUNT_W  = 14;

  // Sizes
  localparam int LLR_W           = 8;
  localparam int BEAT_LLRS       = 32;
  localparam int PORT_LLRS       = 8;
  localparam int POS_W           = 13;
  localparam int ROW_W           = 7;
  localparam int BANKS           = 8;
  localparam int MAX_LENGTH      = 8192;

  // Bit n-1-depth of position p when it is a row bit (index 6 or more), else 0
  function automatic logic row_bit(input logic [POS_W-1:0] p, input logic [3:0] n, input int depth);
    int index;
    index = int'(n) - 1 - depth;
    return (index >= 6) ? p[index] : 1'b0;
  endfunction

  // Bank of position p for a block of mother size 2^n. h uses only row bits,
  // so (row, bank) names one word. The terms were chosen by the reference
  // model's search for the smallest per-bank excess on the read side.
  function automatic logic [2:0] bank_of(input logic [POS_W-1:0] p, input logic [3:0] n);
    logic [2:0] h;
    h[2] = row_bit(p, n, 0) ^ row_bit(p, n, 1) ^ row_bit(p, n, 2);
    h[1] = row_bit(p, n, 1) ^ row_bit(p, n, 4) ^ row_bit(p, n, 5);
    h[0] = row_bit(p, n, 0) ^ row_bit(p, n, 3) ^ row_bit(p, n, 5) ^ row_bit(p, n, 6);
    return p[5:3] ^ h;
  endfunction

  // Log2 of the mother size: the smallest n with 2^n >= length
  function automatic logic [3:0] mother_log2(input logic [LENGTH_W-1:0] length);
    logic [3:0] n;
    n = 4'd3;
    for (int bit_index = 3; bit_index <= 13; bit_index++) begin
      if ((14'd1 << bit_index) < length) begin
        n = 4'(bit_index + 1);
      end
    end
    return n;
  endfunction

  // Reverse the n low bits of an address
  function automatic logic [POS_W-1:0] bit_reverse(input logic [POS_W-1:0] y, input logic [3:0] n);
    logic [POS_W-1:0] reversed;
    for (int bit_index = 0; bit_index < POS_W; bit_index++) begin
      reversed[bit_index] = y[POS_W - 1 - bit_index];
    end
    return reversed >> (4'd13 - n);
  endfunction

endpackage
