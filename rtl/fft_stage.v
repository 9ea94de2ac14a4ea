// Butterfly stage of the single-path delay feedback FFT.
module fft_stage #(
  parameter INDEX_BITS = 8,                 // log2 of the group's block size
  parameter SPAN_BIT = 7,                   // log2 of the delay line length
  parameter INDEX_RESET = 0,                // element index of the first token after reset
  parameter ROTATE = 0,                     // second butterfly of a group, with the -j rotation
  parameter INTERLEAVE = 0                  // the real output register takes the imaginary part next
) (
  input clk,
  input rst_n,
  input in_valid,
  input [15:0] in_re,
  input [15:0] in_im,
  input [15:0] delay_re,
  input [15:0] delay_im,
  output [15:0] feed_re,
  output [15:0] feed_im,
  output reg [INDEX_BITS-1:0] index,
  output reg out_valid,
  output reg [15:0] out_re,
  output reg [15:0] out_im
);

  localparam [INDEX_BITS-1:0] FIRST_INDEX = INDEX_RESET;

  // ROTATION BY -J
  wire rotate;
  wire [15:0] negated_re;
  wire [15:0] x_re;
  wire [15:0] x_im;

  assign rotate = (ROTATE != 0) && (index[INDEX_BITS-1:INDEX_BITS-2] == 2'b11);
  assign negated_re = (in_re == 16'h8000) ? 16'h7fff : 16'd0 - in_re;
  assign x_re = rotate ? in_im : in_re;
  assign x_im = rotate ? negated_re : in_im;

  // BUTTERFLY
  // Both operands are halved before the add and their low bits give the rounding. This equals
  // (a + b + 1) >> 1 and (a - b + 1) >> 1 with 16-bit adders. Only the difference can overflow,
  // and only to +32768.
  wire [15:0] sum_re;
  wire [15:0] sum_im;
  wire [16:0] wide_diff_re;
  wire [16:0] wide_diff_im;
  wire [15:0] diff_re;
  wire [15:0] diff_im;

  assign sum_re = {delay_re[15], delay_re[15:1]} + {x_re[15], x_re[15:1]} + {15'd0, delay_re[0] | x_re[0]};
  assign sum_im = {delay_im[15], delay_im[15:1]} + {x_im[15], x_im[15:1]} + {15'd0, delay_im[0] | x_im[0]};
  assign wide_diff_re = {{2{delay_re[15]}}, delay_re[15:1]} - {{2{x_re[15]}}, x_re[15:1]} + {16'd0, delay_re[0] & ~x_re[0]};
  assign wide_diff_im = {{2{delay_im[15]}}, delay_im[15:1]} - {{2{x_im[15]}}, x_im[15:1]} + {16'd0, delay_im[0] & ~x_im[0]};
  assign diff_re = (wide_diff_re[16] != wide_diff_re[15]) ? 16'h7fff : wide_diff_re[15:0];
  assign diff_im = (wide_diff_im[16] != wide_diff_im[15]) ? 16'h7fff : wide_diff_im[15:0];

  // DELAY LINE INPUT
  // The token enters the delay line in the first half of each span and the difference in the second.
  wire second_half;

  assign second_half = index[SPAN_BIT];
  assign feed_re = second_half ? diff_re : x_re;
  assign feed_im = second_half ? diff_im : x_im;

  // OUTPUT REGISTER AND ELEMENT INDEX
  // A twiddle multiplier takes the real part in the token's cycle and the imaginary part in the
  // next, so in front of one the real output register loads the imaginary part after each token.
  wire [15:0] next_re;

  assign next_re = (INTERLEAVE != 0 && !in_valid) ? out_im : (second_half ? sum_re : delay_re);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_re <= 16'd0;
      out_im <= 16'd0;
      index <= FIRST_INDEX;
    end else begin
      out_valid <= in_valid;
      out_re <= next_re;
      out_im <= second_half ? sum_im : delay_im;
      if (in_valid) begin
        index <= index + 1'b1;
      end
    end
  end

endmodule
