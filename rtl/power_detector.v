// Power of each FFT output element.
module power_detector (
  input clk,
  input rst_n,
  input in_valid,
  input [15:0] in_re,
  input [15:0] in_im,
  input [7:0] in_position,
  input [9:0] in_tag,
  output reg out_valid,
  output reg [31:0] out_power,
  output reg [7:0] out_position,
  output reg [9:0] out_tag
);

  // SQUARES
  // A square is at most 2^30, so 31 bits hold it.
  wire signed [30:0] square_re;
  wire signed [30:0] square_im;
  reg square_valid;
  reg [30:0] power_re;
  reg [30:0] power_im;
  reg [7:0] square_position;
  reg [9:0] square_tag;

  assign square_re = $signed(in_re) * $signed(in_re);
  assign square_im = $signed(in_im) * $signed(in_im);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      power_re <= 31'd0;
      power_im <= 31'd0;
      square_position <= 8'd0;
      square_tag <= 10'd0;
    end else begin
      square_valid <= in_valid;
      power_re <= square_re;
      power_im <= square_im;
      square_position <= in_position;
      square_tag <= in_tag;
    end
  end

  // SUM
  // The upper half is added with and without the carry of the lower half, and that carry selects
  // the result, which halves the carry chain.
  wire [16:0] sum_low = {1'b0, power_re[15:0]} + {1'b0, power_im[15:0]};
  wire [15:0] sum_upper = {1'b0, power_re[30:16]} + {1'b0, power_im[30:16]};
  wire [15:0] sum_upper_carry = {1'b0, power_re[30:16]} + {1'b0, power_im[30:16]} + 16'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_power <= 32'd0;
      out_position <= 8'd0;
      out_tag <= 10'd0;
    end else begin
      out_valid <= square_valid;
      out_power <= {sum_low[16] ? sum_upper_carry : sum_upper, sum_low[15:0]};
      out_position <= square_position;
      out_tag <= square_tag;
    end
  end

endmodule
