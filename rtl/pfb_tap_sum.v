// Four-tap product sum of the polyphase filter, I and Q rails in consecutive cycles.
module pfb_tap_sum (
  input clk,
  input rst_n,
  input [63:0] taps,
  input [63:0] samples,
  input load_i,
  input load_q,
  output reg [15:0] result_i,
  output reg [15:0] result_q
);

  wire signed [15:0] tap0 = taps[15:0];
  wire signed [15:0] tap1 = taps[31:16];
  wire signed [15:0] tap2 = taps[47:32];
  wire signed [15:0] tap3 = taps[63:48];
  wire signed [15:0] sample0 = samples[15:0];
  wire signed [15:0] sample1 = samples[31:16];
  wire signed [15:0] sample2 = samples[47:32];
  wire signed [15:0] sample3 = samples[63:48];

  // PRODUCTS
  reg signed [31:0] product0;
  reg signed [31:0] product1;
  reg signed [31:0] product2;
  reg signed [31:0] product3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product0 <= 32'sd0;
      product1 <= 32'sd0;
      product2 <= 32'sd0;
      product3 <= 32'sd0;
    end else begin
      product0 <= tap0 * sample0;
      product1 <= tap1 * sample1;
      product2 <= tap2 * sample2;
      product3 <= tap3 * sample3;
    end
  end

  // ADDER TREE
  reg signed [32:0] pair_low;  // includes the rounding constant
  reg signed [32:0] pair_high;
  reg [18:0] total;  // sum shifted right by 15

  // Only the carry out of the low 15 bits reaches the shifted sum.
  wire low_carry = pair_high[14:0] > ~pair_low[14:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_low <= 33'sd0;
      pair_high <= 33'sd0;
      total <= 19'd0;
    end else begin
      pair_low <= product0 + product1 + 33'sd16384;
      pair_high <= product2 + product3;
      total <= {pair_low[32], pair_low[32:15]} + {pair_high[32], pair_high[32:15]} + {18'd0, low_carry};
    end
  end

  // ROUNDING AND SATURATION
  wire in_range = (total[18:15] == 4'b0000) || (total[18:15] == 4'b1111);

  reg [15:0] rounded;

  always @(*) begin
    if (in_range) begin
      rounded = total[15:0];
    end else if (total[18]) begin
      rounded = 16'h8000;
    end else begin
      rounded = 16'h7fff;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_i <= 16'd0;
    end else if (load_i) begin
      result_i <= rounded;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_q <= 16'd0;
    end else if (load_q) begin
      result_q <= rounded;
    end
  end

endmodule
