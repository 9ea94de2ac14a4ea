// Trace readout with noise-floor correction, channel powers and mask peaks.
module readout #(
  parameter LANES = 4
) (
  input clk,
  input rst_n,
  input start,
  output reg done,
  input [3:0] channel_count,
  input [143:0] channel_table,
  input [511:0] rrc_table,
  input [7:0] region_enable,
  input [327:0] region_table,
  input trace_enable,
  input [15:0] sweep_count,
  input overrun,
  output reg trace_read,
  output reg [9:0] trace_read_point,
  output reg trace_clear,
  output reg [9:0] trace_clear_point,
  input trace_data_valid,
  input [35:0] trace_acc,
  input [15:0] trace_nf,
  output reg out_valid,
  output reg [2:0] out_type,
  output reg [47:0] out_data
);

  localparam [4:0] LANE_COUNT = LANES[4:0];
  localparam [2:0] LAST_LANE = LANE_COUNT[2:0] - 3'd1;

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] SETUP = 3'd1;
  localparam [2:0] READ = 3'd2;
  localparam [2:0] DRAIN = 3'd3;
  localparam [2:0] CHANNEL = 3'd4;
  localparam [2:0] MASK = 3'd5;
  localparam [2:0] STATUS = 3'd6;
  localparam [2:0] FINISH = 3'd7;

  // The last point reaches the accumulators nine cycles after its read,
  // so the channel words wait eight cycles after the read phase.
  localparam [2:0] DRAIN_LAST = 3'd7;

  // PASS CONTROL
  reg [2:0] state;
  reg [3:0] pass;
  reg [3:0] base;                 // first channel of the pass
  reg [2:0] drain_count;
  reg [2:0] emit;                 // lane whose power is sent
  reg [7:0] regions_left;
  reg final_pass;                 // base plus LANES reaches the channel count
  reg mask_valid;

  wire [3:0] channels = (channel_count > 4'd12) ? 4'd12 : channel_count;
  wire first_final = LANE_COUNT >= {1'b0, channels};
  wire next_final = ({1'b0, base} + {LANE_COUNT[3:0], 1'b0}) >= {1'b0, channels};
  wire [4:0] emit_channel = {1'b0, base} + {2'd0, emit};
  wire channel_word = (state == CHANNEL) && (emit_channel < {1'b0, channels});
  wire channels_done = (emit == LAST_LANE) || ((emit_channel + 5'd1) >= {1'b0, channels});
  wire [7:0] regions_after = regions_left & (regions_left - 8'd1);
  wire mask_phase = (pass == 4'd0) && (region_enable != 8'd0);
  wire status_word = (state == STATUS) && !mask_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass <= 4'd0;
      base <= 4'd0;
      drain_count <= 3'd0;
      emit <= 3'd0;
      regions_left <= 8'd0;
      final_pass <= 1'b0;
      trace_read <= 1'b0;
      trace_read_point <= 10'd0;
      done <= 1'b0;
    end else begin
      done <= (state == FINISH);
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETUP;
            pass <= 4'd0;
            base <= 4'd0;
            final_pass <= first_final;
          end
        end
        SETUP: begin
          state <= READ;
          trace_read <= 1'b1;
          trace_read_point <= 10'd0;
        end
        READ: begin
          trace_read_point <= trace_read_point + 10'd1;
          if (trace_read_point == 10'd1023) begin
            trace_read <= 1'b0;
            state <= DRAIN;
            drain_count <= 3'd0;
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == DRAIN_LAST) begin
            state <= CHANNEL;
            emit <= 3'd0;
          end
        end
        CHANNEL: begin
          emit <= emit + 3'd1;
          if (channels_done) begin
            if (mask_phase) begin
              state <= MASK;
              regions_left <= region_enable;
            end else if (final_pass) begin
              state <= STATUS;
            end else begin
              state <= SETUP;
              pass <= pass + 4'd1;
              base <= base + LANE_COUNT[3:0];
              final_pass <= next_final;
            end
          end
        end
        MASK: begin
          regions_left <= regions_after;
          if (regions_after == 8'd0) begin
            if (final_pass) begin
              state <= STATUS;
            end else begin
              state <= SETUP;
              pass <= pass + 4'd1;
              base <= base + LANE_COUNT[3:0];
              final_pass <= next_final;
            end
          end
        end
        STATUS: begin
          if (!mask_valid)
            state <= FINISH;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // PASS SETUP
  // The lanes and the point register load in the first read cycle, and the peaks clear in the cycle
  // after start, each from a register of its own, since these fan out to several hundred flops.
  // The trace-word flag follows the pass number a cycle late, long before the first point.
  reg lane_load;
  reg peak_clear;
  reg trace_pass;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_load <= 1'b0;
      peak_clear <= 1'b0;
      trace_pass <= 1'b0;
    end else begin
      lane_load <= (state == SETUP);
      peak_clear <= (state == IDLE) && start;
      trace_pass <= (pass == 4'd0) && trace_enable;
    end
  end

  // TRACE CLEAR
  reg clear_pending;
  reg [9:0] clear_pending_point;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
      clear_pending_point <= 10'd0;
      trace_clear <= 1'b0;
      trace_clear_point <= 10'd0;
    end else begin
      clear_pending <= trace_read && final_pass;
      clear_pending_point <= trace_read_point;
      trace_clear <= clear_pending;
      trace_clear_point <= clear_pending_point;
    end
  end

  // TRACE INPUT
  reg in_valid;
  reg [35:0] in_acc;
  reg [15:0] in_nf;
  reg [9:0] in_point;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_acc <= 36'd0;
      in_nf <= 16'd0;
      in_point <= 10'd0;
    end else begin
      in_valid <= trace_data_valid;
      in_acc <= trace_acc;
      in_nf <= trace_nf;
      if (lane_load)
        in_point <= 10'h3FF;
      else if (trace_data_valid)
        in_point <= in_point + 10'd1;
    end
  end

  // NOISE FLOOR CORRECTION
  wire [24:0] floor_difference = {1'b0, in_acc[35:12]} - {9'd0, in_nf};
  wire [35:0] corrected = floor_difference[24] ? 36'd0 : {floor_difference[23:0], in_acc[11:0]};
  wire trace_word = in_valid && trace_pass;

  // The lanes and the region peaks each take their own copy of the value.
  reg [35:0] value;
  reg [35:0] peak_value;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= 36'd0;
      peak_value <= 36'd0;
    end else begin
      value <= corrected;
      peak_value <= corrected;
    end
  end

  // INTEGRATION LANES
  wire [44*LANES-1:0] lane_power;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      localparam [4:0] LANE_INDEX = lane;
      wire [4:0] lane_channel = {1'b0, base} + LANE_INDEX;
      wire lane_active = lane_channel < {1'b0, channels};

      // The lane's channel entry is registered in the setup cycle and loaded in the next.
      reg entry_active;
      reg [11:0] lane_entry;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_active <= 1'b0;
          lane_entry <= 12'd0;
        end else begin
          entry_active <= lane_active;
          lane_entry <= lane_active ? channel_table[12 * lane_channel +: 12] : 12'd0;
        end
      end

      integration_lane u_lane (
        .clk(clk),
        .rst_n(rst_n),
        .load(lane_load),
        .active(entry_active),
        .channel_start(lane_entry[9:0]),
        .channel_shift(lane_entry[11:10]),
        .rrc_table(rrc_table),
        .advance(trace_data_valid),
        .point_valid(in_valid),
        .value(value),
        .power(lane_power[44 * lane +: 44])
      );
    end
  endgenerate

  // MASK REGION PEAKS
  // The comparison of a value with each peak is built from three 12-bit parts, which keeps the
  // one-cycle update loop short.
  reg [7:0] region_hit;
  reg [7:0] region_larger;
  reg [287:0] peak;               // eight 36-bit peaks
  integer r;
  integer k;

  always @* begin
    for (k = 0; k < 8; k = k + 1) begin
      region_larger[k] = (peak_value[35:24] > peak[36 * k + 24 +: 12]) ||
                         ((peak_value[35:24] == peak[36 * k + 24 +: 12]) &&
                          ((peak_value[23:12] > peak[36 * k + 12 +: 12]) ||
                           ((peak_value[23:12] == peak[36 * k + 12 +: 12]) &&
                            (peak_value[11:0] > peak[36 * k +: 12]))));
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_hit <= 8'd0;
      peak <= 288'd0;
    end else begin
      for (r = 0; r < 8; r = r + 1) begin
        region_hit[r] <= in_valid &&
                         (in_point >= region_table[41 * r +: 10]) &&
                         (in_point <= region_table[41 * r + 10 +: 10]);
        if (peak_clear)
          peak[36 * r +: 36] <= 36'd0;
        else if (region_hit[r] && region_larger[r])
          peak[36 * r +: 36] <= peak_value;
      end
    end
  end

  // MASK WORD SELECTION
  // The region of the next mask word is kept one-hot and taken a cycle ahead, from the enable
  // mask on entry and from the remaining regions after that.
  wire [7:0] first_region = region_enable & (~region_enable + 8'd1);
  wire [7:0] following_region = regions_after & (~regions_after + 8'd1);

  reg [7:0] region_select;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_select <= 8'd0;
    end else if (state == CHANNEL) begin
      region_select <= first_region;
    end else if (state == MASK) begin
      region_select <= following_region;
    end
  end

  reg [2:0] selected_region;
  reg [35:0] selected_peak;
  reg [15:0] selected_mantissa;
  reg [4:0] selected_exponent;
  integer n;

  always @* begin
    selected_region = 3'd0;
    selected_peak = 36'd0;
    selected_mantissa = 16'd0;
    selected_exponent = 5'd0;
    for (n = 0; n < 8; n = n + 1) begin
      if (region_select[n]) begin
        selected_region = selected_region | n[2:0];
        selected_peak = selected_peak | peak[36 * n +: 36];
        selected_mantissa = selected_mantissa | region_table[41 * n + 20 +: 16];
        selected_exponent = selected_exponent | region_table[41 * n + 36 +: 5];
      end
    end
  end

  reg [2:0] mask_region;
  reg [35:0] mask_peak;
  reg [15:0] mask_mantissa;
  reg [4:0] mask_exponent;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_valid <= 1'b0;
      mask_region <= 3'd0;
      mask_peak <= 36'd0;
      mask_mantissa <= 16'd0;
      mask_exponent <= 5'd0;
    end else begin
      mask_valid <= (state == MASK);
      mask_region <= selected_region;
      mask_peak <= selected_peak;
      mask_mantissa <= selected_mantissa;
      mask_exponent <= selected_exponent;
    end
  end

  wire [46:0] mask_limit = {31'd0, mask_mantissa} << mask_exponent;
  wire mask_fail = {11'd0, mask_peak} > mask_limit;

  // OUTPUT WORD
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_type <= 3'd0;
      out_data <= 48'd0;
    end else if (trace_word) begin
      out_valid <= 1'b1;
      out_type <= 3'd1;
      out_data <= {2'b00, in_point, corrected};
    end else if (channel_word) begin
      out_valid <= 1'b1;
      out_type <= 3'd2;
      out_data <= {emit_channel[3:0], lane_power[44 * emit +: 44]};
    end else if (mask_valid) begin
      out_valid <= 1'b1;
      out_type <= 3'd3;
      out_data <= {8'd0, mask_fail, mask_region, mask_peak};
    end else if (status_word) begin
      out_valid <= 1'b1;
      out_type <= 3'd5;
      out_data <= {27'd0, pass + 4'd1, overrun, sweep_count};
    end else begin
      out_valid <= 1'b0;
      out_type <= 3'd0;
      out_data <= 48'd0;
    end
  end

endmodule
