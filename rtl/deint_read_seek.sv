// ----------------------------------------------------------------------------
// deint_read_seek.sv  Start address and filler range of a block
// ----------------------------------------------------------------------------

// The start address is found by the parallel count of Mansour, A Parallel
// Pruned Bit-Reversal Interleaver, Sections III and IV: the pruned addresses
// up to z are counted class by class, and z = S + beta(z) is repeated until it
// stops changing. A step takes two cycles, because the count of up to twelve
// shifted copies of z and its final carry do not fit one 943 ps cycle at SS.

module deint_read_seek
  import deint_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        start,
  input  logic [LENGTH_W-1:0]         length,
  input  logic [START_W-1:0]          first_index,
  input  logic [FILLER_START_W-1:0]   filler_start,
  input  logic [FILLER_COUNT_W-1:0]   filler_count,

  output logic                        done,
  output logic [3:0]                  mother_bits,
  output logic [POS_W-1:0]            linear_start,
  output logic [LENGTH_W-1:0]         filler_from,
  output logic [LENGTH_W-1:0]         filler_to,
  output logic [LENGTH_W-1:0]         filler_wrap
);

  localparam int ROWS = POS_W - 1;

  typedef enum logic [2:0] {
    SEEK_IDLE,
    SEEK_SIZE,
    SEEK_PREPARE,
    SEEK_COUNT,
    SEEK_ADD,
    SEEK_DONE
  } seek_state_t;

  typedef logic [1:0][POS_W-1:0] row_pair_t;

  seek_state_t         state;
  logic                first_step;
  logic [POS_W-1:0]    reversed_last;
  logic [POS_W-1:0]    class_enable;
  logic [POS_W-1:0]    offset;
  logic [POS_W-1:0]    address;
  logic [POS_W-1:0]    previous;
  logic [POS_W-1:0]    sum_row;
  logic [POS_W-1:0]    carry_row;
  logic [1:0][2:0]     tail_count;

  logic [POS_W-1:0]    last_position;
  logic [POS_W-1:0]    load_reversed;

  assign load_reversed = bit_reverse(last_position, mother_bits);

  function automatic row_pair_t compress(input logic [POS_W-1:0] a,
                                         input logic [POS_W-1:0] b,
                                         input logic [POS_W-1:0] c);
    row_pair_t result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Count, first cycle
  // --------------------------------------------------------------------------

  // Class t holds the addresses whose low t + 1 bits are the low t bits of
  // BR_n(N - 1) with bit t set. Up to z it counts z >> (t + 1), plus one when
  // the low t + 1 bits of z reach that pattern.
  logic [ROWS-1:0][POS_W-1:0] rows;
  logic [7:0][POS_W-1:0]      level_1;
  logic [5:0][POS_W-1:0]      level_2;
  logic [3:0][POS_W-1:0]      level_3;
  logic [2:0][POS_W-1:0]      level_4;
  row_pair_t                  level_5;
  logic [POS_W-1:0]           tail_reached;
  logic [1:0][2:0]            tail_sum;

  always_comb begin
    for (int t = 0; t < ROWS; t++) begin
      rows[t] = class_enable[t] ? (address >> (t + 1)) : '0;
    end

    for (int t = 0; t < POS_W; t++) begin
      logic [POS_W-1:0] low_mask;
      low_mask        = (POS_W'(1) << t) - 1'b1;
      tail_reached[t] = class_enable[t] && address[t]
                     && ((address & low_mask) >= (reversed_last & low_mask));
    end

    // Twelve rows to two
    for (int g = 0; g < 4; g++) begin
      {level_1[2 * g + 1], level_1[2 * g]} = compress(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    end
    for (int g = 0; g < 2; g++) begin
      {level_2[2 * g + 1], level_2[2 * g]} = compress(level_1[3 * g], level_1[3 * g + 1], level_1[3 * g + 2]);
    end
    level_2[4] = level_1[6];
    level_2[5] = level_1[7];
    for (int g = 0; g < 2; g++) begin
      {level_3[2 * g + 1], level_3[2 * g]} = compress(level_2[3 * g], level_2[3 * g + 1], level_2[3 * g + 2]);
    end
    {level_4[1], level_4[0]} = compress(level_3[0], level_3[1], level_3[2]);
    level_4[2] = level_3[3];
    level_5    = compress(level_4[0], level_4[1], level_4[2]);

    // Two partial counts, added in the second cycle
    tail_sum = '0;
    for (int t = 0; t < POS_W; t++) begin
      tail_sum[t % 2] = tail_sum[t % 2] + 3'(tail_reached[t]);
    end
  end

  // --------------------------------------------------------------------------
  // Count, second cycle
  // --------------------------------------------------------------------------

  row_pair_t        final_1;
  row_pair_t        final_2;
  row_pair_t        final_3;
  logic [POS_W-1:0] next_address;

  always_comb begin
    final_1      = compress(offset, sum_row, carry_row);
    final_2      = compress(final_1[0], final_1[1], POS_W'(tail_count[0]));
    final_3      = compress(final_2[0], final_2[1], POS_W'(tail_count[1]));
    next_address = final_3[0] + final_3[1];
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEEK_IDLE;
    end else begin
      case (state)
        SEEK_SIZE: begin
          state <= SEEK_PREPARE;
        end
        SEEK_PREPARE: begin
          state <= SEEK_COUNT;
        end
        SEEK_COUNT: begin
          if (!first_step && address == previous) begin
            state <= SEEK_DONE;
          end else begin
            state <= SEEK_ADD;
          end
        end
        SEEK_ADD: begin
          state <= SEEK_COUNT;
        end
        default: begin
          if (start) begin
            state <= SEEK_SIZE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      SEEK_SIZE: begin
        mother_bits   <= mother_log2(length);
        last_position <= POS_W'(length - 1'b1);
      end
      SEEK_PREPARE: begin
        reversed_last <= load_reversed;
        offset        <= POS_W'(first_index);
        address       <= POS_W'(first_index);
        first_step    <= 1'b1;
        for (int t = 0; t < POS_W; t++) begin
          class_enable[t] <= (4'(t) < mother_bits) && !load_reversed[t];
        end
      end
      SEEK_COUNT: begin
        sum_row    <= level_5[0];
        carry_row  <= level_5[1];
        tail_count <= tail_sum;
      end
      SEEK_ADD: begin
        previous   <= address;
        address    <= next_address;
        first_step <= 1'b0;
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Filler range in output order
  // --------------------------------------------------------------------------

  // Output positions q = (x - S) mod N of the filler indices form [from, to)
  // and [0, wrap). One adder a cycle runs alongside the count, which takes at
  // least three cycles after SEEK_PREPARE.
  logic [1:0]          filler_step;
  logic [LENGTH_W:0]   filler_value;
  logic [LENGTH_W-1:0] filler_first;
  logic [LENGTH_W-1:0] filler_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filler_step <= 2'd3;
    end else if (state == SEEK_PREPARE) begin
      filler_step  <= 2'd0;
      filler_value <= (LENGTH_W + 1)'(filler_start) - (LENGTH_W + 1)'(first_index);
    end else if (filler_step != 2'd3) begin
      filler_step <= filler_step + 1'b1;
      case (filler_step)
        2'd0: begin
          filler_first <= filler_value[LENGTH_W] ? LENGTH_W'(filler_value) + length
                                                 : LENGTH_W'(filler_value);
        end
        2'd1: begin
          filler_end <= filler_first + filler_count;
        end
        default: begin
          filler_value <= (LENGTH_W + 1)'(filler_end) - (LENGTH_W + 1)'(length);
        end
      endcase
    end
  end

  // filler_value holds end - N once the count is done
  assign filler_from = filler_first;
  assign filler_to   = filler_value[LENGTH_W] ? filler_end : length;
  assign filler_wrap = filler_value[LENGTH_W] ? '0 : LENGTH_W'(filler_value);

  assign done         = (state == SEEK_DONE);
  assign linear_start = address;

endmodule
