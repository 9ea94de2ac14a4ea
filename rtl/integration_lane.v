// RRC-weighted power integration of one channel over a readout pass.
module integration_lane (
  input clk,
  input rst_n,
  input load,
  input active,
  input [9:0] channel_start,
  input [1:0] channel_shift,
  input [511:0] rrc_table,
  input point_valid,
  input [9:0] point,
  input [35:0] value,
  output [43:0] power
);

  // CHANNEL SETTINGS
  reg enabled;
  reg [9:0] start_point;
  reg [1:0] shift;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      start_point <= 10'd0;
      shift <= 2'd0;
    end else if (load) begin
      enabled <= active;
      start_point <= channel_start;
      shift <= channel_shift;
    end
  end

  // WINDOW AND WEIGHT
  wire [10:0] offset = {1'b0, point} - {1'b0, start_point};
  wire [9:0] index = offset[9:0] >> shift;
  wire in_window = !offset[10] && (index[9:5] == 5'd0);

  reg weight_valid;
  reg [15:0] weight;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
      weight <= 16'd0;
    end else begin
      weight_valid <= point_valid && enabled && in_window;
      weight <= rrc_table[16 * index[4:0] +: 16];
    end
  end

  // PRODUCT HALVES
  reg product_valid;
  reg [33:0] product_low;
  reg [33:0] product_high;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_low <= 34'd0;
      product_high <= 34'd0;
    end else begin
      product_valid <= weight_valid;
      product_low <= value[17:0] * weight;
      product_high <= value[35:18] * weight;
    end
  end

  // PRODUCT SUM
  reg term_valid;
  reg [36:0] term;                // (v * RRC[i]) >> 15

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term <= 37'd0;
    end else begin
      term_valid <= product_valid;
      term <= {product_high + {18'd0, product_low[33:18]}, product_low[17:15]};
    end
  end

  // ACCUMULATOR
  reg [43:0] accumulator;
  wire [44:0] total = {1'b0, accumulator} + {8'd0, term};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= 44'd0;
    end else if (load) begin
      accumulator <= 44'd0;
    end else if (term_valid) begin
      accumulator <= total[44] ? {44{1'b1}} : total[43:0];
    end
  end

  assign power = accumulator;

endmodule
