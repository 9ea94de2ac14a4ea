// RRC-weighted power integration of one channel over a readout pass.
module integration_lane (
  input clk,
  input rst_n,
  input load,
  input active,
  input [9:0] channel_start,
  input [1:0] channel_shift,
  input [511:0] rrc_table,
  input advance,
  input point_valid,
  input [35:0] value,
  output [43:0] power
);

  // CHANNEL SETTINGS
  reg enabled;
  reg [1:0] shift;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      shift <= 2'd0;
    end else if (load) begin
      enabled <= active;
      shift <= channel_shift;
    end
  end

  // WINDOW AND INDEX
  // The offset counts with the readout's point register, so it always holds that point minus the
  // channel start. The index and window flag are taken from its next value, a cycle ahead of use.
  reg [10:0] offset;              // point minus start
  reg [4:0] index;
  reg in_window;
  wire [10:0] next_offset = offset + 11'd1;
  wire [9:0] next_index = next_offset[9:0] >> shift;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= 11'd0;
      index <= 5'd0;
      in_window <= 1'b0;
    end else if (load) begin
      offset <= {1'b1, ~channel_start};
    end else if (advance) begin
      offset <= next_offset;
      index <= next_index[4:0];
      in_window <= !next_offset[10] && (next_index[9:5] == 5'd0);
    end
  end

  // WEIGHT
  // Each pair of product parts has its own copy of the weight register, which halves its load.
  reg weight_valid;
  reg [15:0] weight_low;
  reg [15:0] weight_high;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
      weight_low <= 16'd0;
      weight_high <= 16'd0;
    end else begin
      weight_valid <= point_valid && enabled && in_window;
      weight_low <= rrc_table[16 * index +: 16];
      weight_high <= rrc_table[16 * index +: 16];
    end
  end

  // PRODUCT PARTS
  // The 36 x 16 product is taken as four 9 x 16 parts, which are joined into two halves in the
  // next cycle, where the upper 9 bits of each half take their carry by selection. The low 9 bits
  // of the lowest part never reach the term.
  wire [24:0] lowest_part = value[8:0] * weight_low;

  reg part_valid;
  reg [15:0] part0;               // bits 24:9 of the lowest part
  reg [24:0] part1;
  reg [24:0] part2;
  reg [24:0] part3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part0 <= 16'd0;
      part1 <= 25'd0;
      part2 <= 25'd0;
      part3 <= 25'd0;
    end else begin
      part_valid <= weight_valid;
      part0 <= lowest_part[24:9];
      part1 <= value[17:9] * weight_low;
      part2 <= value[26:18] * weight_high;
      part3 <= value[35:27] * weight_high;
    end
  end

  // PRODUCT HALVES
  wire [16:0] low_sum = {1'b0, part1[15:0]} + {1'b0, part0};
  wire [8:0] low_upper = low_sum[16] ? part1[24:16] + 9'd1 : part1[24:16];
  wire [16:0] high_sum = {1'b0, part3[15:0]} + {1'b0, part2[24:9]};
  wire [8:0] high_upper = high_sum[16] ? part3[24:16] + 9'd1 : part3[24:16];

  reg product_valid;
  reg [18:0] product_low;         // bits 33:15 of the low half
  reg [33:0] product_high;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_low <= 19'd0;
      product_high <= 34'd0;
    end else begin
      product_valid <= part_valid;
      product_low <= {low_upper, low_sum[15:6]};
      product_high <= {high_upper, high_sum[15:0], part2[8:0]};
    end
  end

  // PRODUCT SUM
  // The upper 18 bits take their carry by selection between the half and its increment.
  wire [16:0] term_low = {1'b0, product_high[15:0]} + {1'b0, product_low[18:3]};
  wire [17:0] upper_increment = product_high[33:16] + 18'd1;
  wire [17:0] term_upper = term_low[16] ? upper_increment : product_high[33:16];

  reg term_valid;
  reg [36:0] term;                // (v * RRC[i]) >> 15

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term <= 37'd0;
    end else begin
      term_valid <= product_valid;
      term <= {term_upper, term_low[15:0], product_low[2:0]};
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
