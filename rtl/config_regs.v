// Configuration registers, segment parameter sets and register read-back.
module config_regs (
  input clk,
  input rst_n,
  input cfg_write,
  input [3:0] cfg_space,
  input [11:0] cfg_address,
  input [15:0] cfg_value,
  input snap_load,
  input snap_set,
  input [3:0] snap_segment,
  input readback_request,
  input [3:0] readback_space,
  input [11:0] readback_address,
  input [2:0] state,
  input overrun,
  input [15:0] sweep_count,
  output reg [45:0] param_set0,
  output reg [45:0] param_set1,
  output [255:0] taper_table,
  output [3:0] channel_count,
  output [143:0] channel_table,
  output [511:0] rrc_table,
  output [7:0] region_enable,
  output [327:0] region_table,
  output bins_enable,
  output trace_enable,
  output reg readback_valid,
  output [47:0] readback_word
);

  // REGISTERS
  reg [3:0] channels;
  reg [7:0] regions;
  reg [1:0] outputs;
  reg [15:0] segment_gain [0:15];
  reg [9:0] segment_start [0:15];
  reg [15:0] segment_bins [0:15];   // LAST in [15:8], FIRST in [7:0]
  reg [3:0] segment_flags [0:15];   // TAPER_EN, PEAK, SHIFT
  reg [15:0] taper [0:15];
  reg [9:0] channel_start [0:11];
  reg [1:0] channel_shift [0:11];
  reg [15:0] rrc [0:31];
  reg [9:0] region_start [0:7];
  reg [9:0] region_end [0:7];
  reg [15:0] region_mant [0:7];
  reg [4:0] region_exp [0:7];
  reg [31:0] readback_fields;

  // WRITE DECODE
  wire control_write = cfg_write & (cfg_space == 4'd0);
  wire segment_write = cfg_write & (cfg_space == 4'd1) & (cfg_address[11:8] == 4'd0);
  wire taper_write = cfg_write & (cfg_space == 4'd2) & (cfg_address[11:4] == 8'd0);
  wire channel_write = cfg_write & (cfg_space == 4'd3) & (cfg_address[11:8] == 4'd0);
  wire rrc_write = cfg_write & (cfg_space == 4'd4) & (cfg_address[11:5] == 7'd0);
  wire region_write = cfg_write & (cfg_space == 4'd5) & (cfg_address[11:7] == 5'd0);

  integer s;
  integer c;
  integer r;
  integer i;

  // CONTROL
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channels <= 4'd0;
      regions <= 8'd0;
      outputs <= 2'd3;
    end else begin
      if (control_write & (cfg_address == 12'd0)) begin
        channels <= cfg_value[3:0];
      end
      if (control_write & (cfg_address == 12'd1)) begin
        regions <= cfg_value[7:0];
      end
      if (control_write & (cfg_address == 12'd2)) begin
        outputs <= cfg_value[1:0];
      end
    end
  end

  // SEGMENT TABLE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (s = 0; s < 16; s = s + 1) begin
        segment_gain[s] <= 16'h1000;
        segment_start[s] <= 10'd0;
        segment_bins[s] <= 16'hFF00;
        segment_flags[s] <= 4'd0;
      end
    end else begin
      for (s = 0; s < 16; s = s + 1) begin
        if (segment_write & (cfg_address[7:4] == s[3:0])) begin
          if (cfg_address[3:0] == 4'd0) begin
            segment_gain[s] <= cfg_value;
          end
          if (cfg_address[3:0] == 4'd1) begin
            segment_start[s] <= cfg_value[9:0];
          end
          if (cfg_address[3:0] == 4'd2) begin
            segment_bins[s] <= cfg_value;
          end
          if (cfg_address[3:0] == 4'd3) begin
            segment_flags[s] <= cfg_value[3:0];
          end
        end
      end
    end
  end

  // PARAMETER SETS
  wire [45:0] snapshot = {segment_flags[snap_segment], segment_bins[snap_segment], segment_start[snap_segment], segment_gain[snap_segment]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      param_set0 <= {4'd0, 16'hFF00, 10'd0, 16'h1000};
      param_set1 <= {4'd0, 16'hFF00, 10'd0, 16'h1000};
    end else begin
      if (snap_load & ~snap_set) begin
        param_set0 <= snapshot;
      end
      if (snap_load & snap_set) begin
        param_set1 <= snapshot;
      end
    end
  end

  // TAPER AND RRC WEIGHTS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (s = 0; s < 16; s = s + 1) begin
        taper[s] <= 16'h8000;
      end
      for (i = 0; i < 32; i = i + 1) begin
        rrc[i] <= 16'h8000;
      end
    end else begin
      for (s = 0; s < 16; s = s + 1) begin
        if (taper_write & (cfg_address[3:0] == s[3:0])) begin
          taper[s] <= cfg_value;
        end
      end
      for (i = 0; i < 32; i = i + 1) begin
        if (rrc_write & (cfg_address[4:0] == i[4:0])) begin
          rrc[i] <= cfg_value;
        end
      end
    end
  end

  // CHANNELS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (c = 0; c < 12; c = c + 1) begin
        channel_start[c] <= 10'd0;
        channel_shift[c] <= 2'd0;
      end
    end else begin
      for (c = 0; c < 12; c = c + 1) begin
        if (channel_write & (cfg_address[7:4] == c[3:0])) begin
          if (cfg_address[3:0] == 4'd0) begin
            channel_start[c] <= cfg_value[9:0];
          end
          if (cfg_address[3:0] == 4'd1) begin
            channel_shift[c] <= cfg_value[1:0];
          end
        end
      end
    end
  end

  // MASK REGIONS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (r = 0; r < 8; r = r + 1) begin
        region_start[r] <= 10'd0;
        region_end[r] <= 10'd0;
        region_mant[r] <= 16'd0;
        region_exp[r] <= 5'd0;
      end
    end else begin
      for (r = 0; r < 8; r = r + 1) begin
        if (region_write & (cfg_address[6:4] == r[2:0])) begin
          if (cfg_address[3:0] == 4'd0) begin
            region_start[r] <= cfg_value[9:0];
          end
          if (cfg_address[3:0] == 4'd1) begin
            region_end[r] <= cfg_value[9:0];
          end
          if (cfg_address[3:0] == 4'd2) begin
            region_mant[r] <= cfg_value;
          end
          if (cfg_address[3:0] == 4'd3) begin
            region_exp[r] <= cfg_value[4:0];
          end
        end
      end
    end
  end

  // TABLE OUTPUTS
  genvar k;
  generate
    for (k = 0; k < 16; k = k + 1) begin : g_taper
      assign taper_table[16*k +: 16] = taper[k];
    end
    for (k = 0; k < 12; k = k + 1) begin : g_channel
      assign channel_table[12*k +: 12] = {channel_shift[k], channel_start[k]};
    end
    for (k = 0; k < 32; k = k + 1) begin : g_rrc
      assign rrc_table[16*k +: 16] = rrc[k];
    end
    for (k = 0; k < 8; k = k + 1) begin : g_region
      assign region_table[41*k +: 41] = {region_exp[k], region_mant[k], region_end[k], region_start[k]};
    end
  endgenerate

  assign channel_count = (channels > 4'd12) ? 4'd12 : channels;
  assign region_enable = regions;
  assign bins_enable = outputs[0];
  assign trace_enable = outputs[1];

  // READ-BACK SELECT
  wire [3:0] read_segment = readback_address[7:4];
  wire [3:0] read_channel = readback_address[7:4];
  wire [2:0] read_region = readback_address[6:4];
  wire [3:0] read_field = readback_address[3:0];
  reg [15:0] read_value;

  always @* begin
    read_value = 16'd0;
    case (readback_space)
      4'd0: begin
        case (readback_address)
          12'd0: read_value = {12'd0, channels};
          12'd1: read_value = {8'd0, regions};
          12'd2: read_value = {14'd0, outputs};
          12'd4: read_value = {sweep_count[7:0], 4'd0, overrun, state};
          default: read_value = 16'd0;
        endcase
      end
      4'd1: begin
        if (readback_address[11:8] == 4'd0) begin
          case (read_field)
            4'd0: read_value = segment_gain[read_segment];
            4'd1: read_value = {6'd0, segment_start[read_segment]};
            4'd2: read_value = segment_bins[read_segment];
            4'd3: read_value = {12'd0, segment_flags[read_segment]};
            default: read_value = 16'd0;
          endcase
        end
      end
      4'd2: begin
        if (readback_address[11:4] == 8'd0) begin
          read_value = taper[read_field];
        end
      end
      4'd3: begin
        if ((readback_address[11:8] == 4'd0) & (read_channel < 4'd12)) begin
          case (read_field)
            4'd0: read_value = {6'd0, channel_start[read_channel]};
            4'd1: read_value = {14'd0, channel_shift[read_channel]};
            default: read_value = 16'd0;
          endcase
        end
      end
      4'd4: begin
        if (readback_address[11:5] == 7'd0) begin
          read_value = rrc[readback_address[4:0]];
        end
      end
      4'd5: begin
        if (readback_address[11:7] == 5'd0) begin
          case (read_field)
            4'd0: read_value = {6'd0, region_start[read_region]};
            4'd1: read_value = {6'd0, region_end[read_region]};
            4'd2: read_value = region_mant[read_region];
            4'd3: read_value = {11'd0, region_exp[read_region]};
            default: read_value = 16'd0;
          endcase
        end
      end
      default: read_value = 16'd0;
    endcase
  end

  // READ-BACK WORD
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_valid <= 1'b0;
      readback_fields <= 32'd0;
    end else begin
      readback_valid <= readback_request;
      if (readback_request) begin
        readback_fields <= {readback_space, readback_address, read_value};
      end
    end
  end

  assign readback_word = {16'd0, readback_fields};

endmodule
