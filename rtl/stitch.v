// Stitch control: scales each bin and broadcasts it to the four trace banks.
module stitch (
  input clk,
  input rst_n,
  input init_active,
  input [7:0] init_address,
  input bin_valid,
  input [31:0] bin_power,
  input [7:0] bin_index,
  input [9:0] bin_tag,            // frame number and segment unused
  input [45:0] param_set0,
  input [45:0] param_set1,
  input [255:0] taper_table,
  input nf_write,
  input [9:0] nf_point,
  input [15:0] nf_value,
  input trace_read,
  input [9:0] trace_read_point,
  input trace_clear,
  input [9:0] trace_clear_point,
  output trace_data_valid,
  output [35:0] trace_acc,
  output [15:0] trace_nf
);

  // HOLDING REGISTER
  reg phase;
  reg hold_valid;
  reg hold_set;
  reg [31:0] hold_power;
  reg [15:0] hold_gain_low;        // one gain copy for each product half
  reg [15:0] hold_gain_high;
  reg [7:0] hold_index;

  wire bin_stitched = bin_valid && !bin_tag[5] && !bin_tag[6];

  // Bins leave the holding register only when phase is high, so bank reads
  // fall on one parity of cycle and write-backs on the other.
  wire release_bin = hold_valid && phase;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      hold_valid <= 1'b0;
      hold_set <= 1'b0;
      hold_power <= 32'd0;
      hold_gain_low <= 16'd0;
      hold_gain_high <= 16'd0;
      hold_index <= 8'd0;
    end else begin
      phase <= !phase;
      if (bin_stitched) begin
        hold_valid <= 1'b1;
        hold_set <= bin_tag[4];
        hold_power <= bin_power;
        hold_gain_low <= bin_tag[4] ? param_set1[15:0] : param_set0[15:0];
        hold_gain_high <= bin_tag[4] ? param_set1[15:0] : param_set0[15:0];
        hold_index <= bin_index;
      end else if (release_bin) begin
        hold_valid <= 1'b0;
      end
    end
  end

  // BIN RANGE AND GAIN PRODUCTS
  wire [7:0] first_bin = hold_set ? param_set1[33:26] : param_set0[33:26];
  wire [7:0] last_bin = hold_set ? param_set1[41:34] : param_set0[41:34];
  wire [8:0] hold_offset = {1'b0, hold_index} - {1'b0, first_bin};
  wire [8:0] hold_upper = {1'b0, last_bin} - {1'b0, hold_index};
  wire [8:0] range_ends = {1'b0, first_bin} + {1'b0, last_bin};

  reg range_valid;
  reg range_set;
  reg [7:0] range_offset;         // bin minus FIRST
  reg [7:0] range_upper;          // LAST minus bin
  reg range_lower;                // nearer to FIRST than to LAST
  reg [31:0] gain_low;
  reg [31:0] gain_high;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_valid <= 1'b0;
      range_set <= 1'b0;
      range_offset <= 8'd0;
      range_upper <= 8'd0;
      range_lower <= 1'b0;
      gain_low <= 32'd0;
      gain_high <= 32'd0;
    end else begin
      range_valid <= release_bin && !hold_offset[8] && !hold_upper[8];
      range_set <= hold_set;
      range_offset <= hold_offset[7:0];
      range_upper <= hold_upper[7:0];
      range_lower <= {1'b0, hold_index, 1'b0} < {1'b0, range_ends};
      gain_low <= hold_power[15:0] * hold_gain_low;
      gain_high <= hold_power[31:16] * hold_gain_high;
    end
  end

  // TAPER WEIGHT, POINT STEP AND GAIN SUM
  wire taper_enable = range_set ? param_set1[45] : param_set0[45];
  wire [1:0] point_shift = range_set ? param_set1[43:42] : param_set0[43:42];
  wire [7:0] distance = range_lower ? range_offset : range_upper;
  wire tapered = taper_enable && (distance[7:4] == 4'd0);
  wire [31:0] gain_sum = gain_high + {16'd0, gain_low[31:16]};

  reg step_valid;
  reg step_set;
  reg [7:0] step;
  reg [15:0] weight_low;          // one weight copy for each pair of taper parts
  reg [15:0] weight_high;
  reg [35:0] scaled;              // satu((P * GAIN) >> 12, 36), never clipped

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_set <= 1'b0;
      step <= 8'd0;
      weight_low <= 16'd0;
      weight_high <= 16'd0;
      scaled <= 36'd0;
    end else begin
      step_valid <= range_valid;
      step_set <= range_set;
      step <= range_offset >> point_shift;
      weight_low <= tapered ? taper_table[16 * distance[3:0] +: 16] : 16'h8000;
      weight_high <= tapered ? taper_table[16 * distance[3:0] +: 16] : 16'h8000;
      scaled <= {gain_sum, gain_low[15:12]};
    end
  end

  // POINT ADDRESS AND TAPER PARTIAL PRODUCTS
  // The 36 x 16 taper product is taken as four 9 x 16 parts, which are joined into two halves in
  // the next cycle. There the upper 9 bits of each half take their carry by selection.
  wire [9:0] start_point = step_set ? param_set1[25:16] : param_set0[25:16];
  wire [10:0] point_sum = {1'b0, start_point} + {3'd0, step};
  wire [24:0] lowest_part = scaled[8:0] * weight_low;

  reg part_valid;
  reg part_set;
  reg [9:0] part_point;
  reg [15:0] part0;               // bits 24:9 of the lowest part
  reg [24:0] part1;
  reg [24:0] part2;
  reg [24:0] part3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_set <= 1'b0;
      part_point <= 10'd0;
      part0 <= 16'd0;
      part1 <= 25'd0;
      part2 <= 25'd0;
      part3 <= 25'd0;
    end else begin
      part_valid <= step_valid && !point_sum[10];
      part_set <= step_set;
      part_point <= point_sum[9:0];
      part0 <= lowest_part[24:9];
      part1 <= scaled[17:9] * weight_low;
      part2 <= scaled[26:18] * weight_high;
      part3 <= scaled[35:27] * weight_high;
    end
  end

  // LOOKUP AND TAPER HALVES
  reg lookup_valid;
  reg lookup_set;
  reg [9:0] lookup_point;
  reg [18:0] taper_low;           // bits 33:15 of the low half
  reg [33:0] taper_high;
  wire [16:0] low_sum = {1'b0, part1[15:0]} + {1'b0, part0};
  wire [8:0] low_upper = low_sum[16] ? part1[24:16] + 9'd1 : part1[24:16];
  wire [16:0] high_sum = {1'b0, part3[15:0]} + {1'b0, part2[24:9]};
  wire [8:0] high_upper = high_sum[16] ? part3[24:16] + 9'd1 : part3[24:16];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_set <= 1'b0;
      lookup_point <= 10'd0;
      taper_low <= 19'd0;
      taper_high <= 34'd0;
    end else begin
      lookup_valid <= part_valid;
      lookup_set <= part_set;
      lookup_point <= part_point;
      taper_low <= {low_upper, low_sum[15:6]};
      taper_high <= {high_upper, high_sum[15:0], part2[8:0]};
    end
  end

  // TAPER SUM
  // The upper 18 bits take their carry by selection between the half and its increment.
  wire [16:0] taper_sum_low = {1'b0, taper_high[15:0]} + {1'b0, taper_low[18:3]};
  wire [17:0] upper_increment = taper_high[33:16] + 18'd1;
  wire [17:0] taper_sum_upper = taper_sum_low[16] ? upper_increment : taper_high[33:16];

  reg [36:0] tapered_value;       // (s1 * w) >> 15 before the limit
  reg tapered_peak;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tapered_value <= 37'd0;
      tapered_peak <= 1'b0;
    end else begin
      tapered_value <= {taper_sum_upper, taper_sum_low[15:0], taper_low[2:0]};
      tapered_peak <= lookup_set ? param_set1[44] : param_set0[44];
    end
  end

  // UPDATE BROADCAST
  reg [35:0] update_value;
  reg update_peak;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_value <= 36'd0;
      update_peak <= 1'b0;
    end else begin
      update_value <= tapered_value[36] ? {36{1'b1}} : tapered_value[35:0];
      update_peak <= tapered_peak;
    end
  end

  // TRACE BANKS
  wire [51:0] bank_word0;
  wire [51:0] bank_word1;
  wire [51:0] bank_word2;
  wire [51:0] bank_word3;

  bank_update #(
    .BANK(0)
  ) u_bank0 (
    .clk(clk),
    .rst_n(rst_n),
    .init_active(init_active),
    .init_address(init_address),
    .lookup_valid(lookup_valid),
    .lookup_point(lookup_point),
    .update_value(update_value),
    .update_peak(update_peak),
    .nf_write(nf_write),
    .nf_point(nf_point),
    .nf_value(nf_value),
    .trace_read(trace_read),
    .trace_read_point(trace_read_point),
    .trace_clear(trace_clear),
    .trace_clear_point(trace_clear_point),
    .read_word(bank_word0)
  );

  bank_update #(
    .BANK(1)
  ) u_bank1 (
    .clk(clk),
    .rst_n(rst_n),
    .init_active(init_active),
    .init_address(init_address),
    .lookup_valid(lookup_valid),
    .lookup_point(lookup_point),
    .update_value(update_value),
    .update_peak(update_peak),
    .nf_write(nf_write),
    .nf_point(nf_point),
    .nf_value(nf_value),
    .trace_read(trace_read),
    .trace_read_point(trace_read_point),
    .trace_clear(trace_clear),
    .trace_clear_point(trace_clear_point),
    .read_word(bank_word1)
  );

  bank_update #(
    .BANK(2)
  ) u_bank2 (
    .clk(clk),
    .rst_n(rst_n),
    .init_active(init_active),
    .init_address(init_address),
    .lookup_valid(lookup_valid),
    .lookup_point(lookup_point),
    .update_value(update_value),
    .update_peak(update_peak),
    .nf_write(nf_write),
    .nf_point(nf_point),
    .nf_value(nf_value),
    .trace_read(trace_read),
    .trace_read_point(trace_read_point),
    .trace_clear(trace_clear),
    .trace_clear_point(trace_clear_point),
    .read_word(bank_word2)
  );

  bank_update #(
    .BANK(3)
  ) u_bank3 (
    .clk(clk),
    .rst_n(rst_n),
    .init_active(init_active),
    .init_address(init_address),
    .lookup_valid(lookup_valid),
    .lookup_point(lookup_point),
    .update_value(update_value),
    .update_peak(update_peak),
    .nf_write(nf_write),
    .nf_point(nf_point),
    .nf_value(nf_value),
    .trace_read(trace_read),
    .trace_read_point(trace_read_point),
    .trace_clear(trace_clear),
    .trace_clear_point(trace_clear_point),
    .read_word(bank_word3)
  );

  // TRACE RETURN
  reg [2:0] read_delay;
  reg [1:0] read_bank1;
  reg [1:0] read_bank2;
  reg [1:0] read_bank3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= 3'd0;
      read_bank1 <= 2'd0;
      read_bank2 <= 2'd0;
      read_bank3 <= 2'd0;
    end else begin
      read_delay <= {read_delay[1:0], trace_read};
      read_bank1 <= trace_read_point[1:0];
      read_bank2 <= read_bank1;
      read_bank3 <= read_bank2;
    end
  end

  reg [51:0] selected_word;

  always @* begin
    case (read_bank3)
      2'd0: selected_word = bank_word0;
      2'd1: selected_word = bank_word1;
      2'd2: selected_word = bank_word2;
      default: selected_word = bank_word3;
    endcase
  end

  assign trace_data_valid = read_delay[2];
  assign trace_acc = selected_word[35:0];
  assign trace_nf = selected_word[51:36];

endmodule
