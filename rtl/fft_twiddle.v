// Twiddle multiplier between two groups of the FFT.
module fft_twiddle (
  input clk,
  input rst_n,
  input index_valid,                        // token at the butterfly input
  input [7:0] index,                        // {quarter, step} of that token
  input in_valid,
  input [15:0] in_value,                    // real part with the token, imaginary part one cycle later
  output reg out_valid,
  output reg [15:0] out_re,
  output reg [15:0] out_im
);

  // FACTOR LOOKUP
  // The factor is fetched in the butterfly's cycle, so it meets the butterfly output at the
  // multiplier input. The output element trails the input element by one quarter. In the cycle
  // after the token the two factor registers swap, so each multiplier forms two products of a
  // token, one in each of its two cycles.
  wire [1:0] quarter;
  wire [31:0] factor;
  reg [15:0] factor_first;
  reg [15:0] factor_second;

  assign quarter = index[7:6] - 2'd1;

  fft_twiddle_rom u_rom (
    .address({quarter, index[5:0]}),
    .factor(factor)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_first <= 16'd0;
      factor_second <= 16'd0;
    end else if (index_valid) begin
      factor_first <= factor[31:16];
      factor_second <= factor[15:0];
    end else begin
      factor_first <= factor_second;
      factor_second <= factor_first;
    end
  end

  // PRODUCTS
  // The token's cycle gives xr.Wr and xr.Wi, the next cycle xi.Wi and xi.Wr. Every product lies
  // within +-2^29, so 31 bits hold it.
  wire signed [30:0] product_first;
  wire signed [30:0] product_second;
  reg product_valid;
  reg sum_valid;
  reg [30:0] older_first;                  // xr.Wr when the sum is formed
  reg [30:0] older_second;                 // xr.Wi
  reg [30:0] newer_first;                  // xi.Wi
  reg [30:0] newer_second;                 // xi.Wr

  assign product_first = $signed(in_value) * $signed(factor_first);
  assign product_second = $signed(in_value) * $signed(factor_second);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      older_first <= 31'd0;
      older_second <= 31'd0;
      newer_first <= 31'd0;
      newer_second <= 31'd0;
    end else begin
      product_valid <= in_valid;
      sum_valid <= product_valid;
      older_first <= newer_first;
      older_second <= newer_second;
      newer_first <= product_first;
      newer_second <= product_second;
    end
  end

  // SUM, ROUNDING AND SATURATION
  wire [31:0] sum_re;
  wire [31:0] sum_im;
  wire [17:0] rounded_re;
  wire [17:0] rounded_im;
  wire [15:0] result_re;
  wire [15:0] result_im;

  assign sum_re = {older_first[30], older_first} - {newer_first[30], newer_first} + 32'd8192;
  assign sum_im = {older_second[30], older_second} + {newer_second[30], newer_second} + 32'd8192;
  assign rounded_re = sum_re[31:14];
  assign rounded_im = sum_im[31:14];
  assign result_re = (rounded_re[17:15] == 3'b000 || rounded_re[17:15] == 3'b111) ? rounded_re[15:0] : {rounded_re[17], {15{~rounded_re[17]}}};
  assign result_im = (rounded_im[17:15] == 3'b000 || rounded_im[17:15] == 3'b111) ? rounded_im[15:0] : {rounded_im[17], {15{~rounded_im[17]}}};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_re <= 16'd0;
      out_im <= 16'd0;
    end else begin
      out_valid <= sum_valid;
      out_re <= result_re;
      out_im <= result_im;
    end
  end

endmodule
