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

  // WRITE REGISTERS
  // Writes arrive straight from the decoded west word and are registered here, one cycle before
  // they land.
  reg control_write;
  reg segment_write;
  reg taper_write;
  reg channel_write;
  reg rrc_write;
  reg region_write;
  reg [11:0] write_address;
  reg [15:0] write_value;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_write <= 1'b0;
      segment_write <= 1'b0;
      taper_write <= 1'b0;
      channel_write <= 1'b0;
      rrc_write <= 1'b0;
      region_write <= 1'b0;
      write_address <= 12'd0;
      write_value <= 16'd0;
    end else begin
      control_write <= cfg_write & (cfg_space == 4'd0);
      segment_write <= cfg_write & (cfg_space == 4'd1) & (cfg_address[11:8] == 4'd0);
      taper_write <= cfg_write & (cfg_space == 4'd2) & (cfg_address[11:4] == 8'd0);
      channel_write <= cfg_write & (cfg_space == 4'd3) & (cfg_address[11:8] == 4'd0);
      rrc_write <= cfg_write & (cfg_space == 4'd4) & (cfg_address[11:5] == 7'd0);
      region_write <= cfg_write & (cfg_space == 4'd5) & (cfg_address[11:7] == 5'd0);
      if (cfg_write) begin
        write_address <= cfg_address;
        write_value <= cfg_value;
      end
    end
  end

  integer s;
  integer c;
  integer r;
  integer i;
  integer m;

  // CONTROL
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channels <= 4'd0;
      regions <= 8'd0;
      outputs <= 2'd3;
    end else begin
      if (control_write & (write_address == 12'd0)) begin
        channels <= write_value[3:0];
      end
      if (control_write & (write_address == 12'd1)) begin
        regions <= write_value[7:0];
      end
      if (control_write & (write_address == 12'd2)) begin
        outputs <= write_value[1:0];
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
        if (segment_write & (write_address[7:4] == s[3:0])) begin
          if (write_address[3:0] == 4'd0) begin
            segment_gain[s] <= write_value;
          end
          if (write_address[3:0] == 4'd1) begin
            segment_start[s] <= write_value[9:0];
          end
          if (write_address[3:0] == 4'd2) begin
            segment_bins[s] <= write_value;
          end
          if (write_address[3:0] == 4'd3) begin
            segment_flags[s] <= write_value[3:0];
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
        if (taper_write & (write_address[3:0] == s[3:0])) begin
          taper[s] <= write_value;
        end
      end
      for (i = 0; i < 32; i = i + 1) begin
        if (rrc_write & (write_address[4:0] == i[4:0])) begin
          rrc[i] <= write_value;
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
        if (channel_write & (write_address[7:4] == c[3:0])) begin
          if (write_address[3:0] == 4'd0) begin
            channel_start[c] <= write_value[9:0];
          end
          if (write_address[3:0] == 4'd1) begin
            channel_shift[c] <= write_value[1:0];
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
        if (region_write & (write_address[6:4] == r[2:0])) begin
          if (write_address[3:0] == 4'd0) begin
            region_start[r] <= write_value[9:0];
          end
          if (write_address[3:0] == 4'd1) begin
            region_end[r] <= write_value[9:0];
          end
          if (write_address[3:0] == 4'd2) begin
            region_mant[r] <= write_value;
          end
          if (write_address[3:0] == 4'd3) begin
            region_exp[r] <= write_value[4:0];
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

  // READ-BACK REQUEST
  // The request is registered here with its entry and field decoded, so that the first cycle is
  // only an AND-OR over the registers. The request holds until the next one, which comes two or
  // more cycles later.
  wire [3:0] request_field = readback_address[3:0];
  wire segment_request = (readback_space == 4'd1) & (readback_address[11:8] == 4'd0);
  wire channel_request = (readback_space == 4'd3) & (readback_address[11:8] == 4'd0);
  wire rrc_request = (readback_space == 4'd4) & (readback_address[11:5] == 7'd0);
  wire region_request = (readback_space == 4'd5) & (readback_address[11:7] == 5'd0);
  reg read_pending;
  reg [3:0] read_space;
  reg [11:0] read_address;
  reg [15:0] read_row;        // entry, address [7:4]
  reg [15:0] read_column;     // field or weight, address [3:0]
  reg taper_read;
  reg [1:0] rrc_half;
  reg [3:0] segment_field;
  reg [1:0] channel_field;
  reg [3:0] region_field;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_space <= 4'd0;
      read_address <= 12'd0;
      read_row <= 16'd0;
      read_column <= 16'd0;
      taper_read <= 1'b0;
      rrc_half <= 2'd0;
      segment_field <= 4'd0;
      channel_field <= 2'd0;
      region_field <= 4'd0;
    end else begin
      read_pending <= readback_request;
      if (readback_request) begin
        read_space <= readback_space;
        read_address <= readback_address;
        read_row <= 16'd1 << readback_address[7:4];
        read_column <= 16'd1 << request_field;
        taper_read <= (readback_space == 4'd2) & (readback_address[11:4] == 8'd0);
        rrc_half <= {rrc_request & readback_address[4], rrc_request & ~readback_address[4]};
        segment_field <= {4{segment_request}} & (4'd1 << request_field[1:0]) & {4{request_field[3:2] == 2'd0}};
        channel_field <= {2{channel_request}} & (2'd1 << request_field[0]) & {2{request_field[3:1] == 3'd0}};
        region_field <= {4{region_request}} & (4'd1 << request_field[1:0]) & {4{request_field[3:2] == 2'd0}};
      end
    end
  end

  // READ-BACK SELECT
  // The first cycle selects a value within each space and registers it, zero unless the request
  // names that space. The word is the OR of these registers, so the second cycle is in the
  // result register of the east arbiter.
  reg [15:0] control_next;
  reg [15:0] segment_next;
  reg [15:0] taper_next;
  reg [9:0] channel_next;
  reg [15:0] rrc_next;
  reg [15:0] region_next;

  always @* begin
    control_next = 16'd0;
    if (read_space == 4'd0) begin
      case (read_address)
        12'd0: control_next = {12'd0, channels};
        12'd1: control_next = {8'd0, regions};
        12'd2: control_next = {14'd0, outputs};
        12'd4: control_next = {sweep_count[7:0], 4'd0, overrun, state};
        default: control_next = 16'd0;
      endcase
    end

    segment_next = 16'd0;
    taper_next = 16'd0;
    for (m = 0; m < 16; m = m + 1) begin
      segment_next = segment_next
        | ({16{read_row[m] & segment_field[0]}} & segment_gain[m])
        | ({16{read_row[m] & segment_field[1]}} & {6'd0, segment_start[m]})
        | ({16{read_row[m] & segment_field[2]}} & segment_bins[m])
        | ({16{read_row[m] & segment_field[3]}} & {12'd0, segment_flags[m]});
      taper_next = taper_next | ({16{taper_read & read_column[m]}} & taper[m]);
    end

    channel_next = 10'd0;
    for (m = 0; m < 12; m = m + 1) begin
      channel_next = channel_next
        | ({10{read_row[m] & channel_field[0]}} & channel_start[m])
        | ({10{read_row[m] & channel_field[1]}} & {8'd0, channel_shift[m]});
    end

    rrc_next = 16'd0;
    for (m = 0; m < 32; m = m + 1) begin
      rrc_next = rrc_next | ({16{rrc_half[m / 16] & read_column[m % 16]}} & rrc[m]);
    end

    region_next = 16'd0;
    for (m = 0; m < 8; m = m + 1) begin
      region_next = region_next
        | ({16{read_row[m] & region_field[0]}} & {6'd0, region_start[m]})
        | ({16{read_row[m] & region_field[1]}} & {6'd0, region_end[m]})
        | ({16{read_row[m] & region_field[2]}} & region_mant[m])
        | ({16{read_row[m] & region_field[3]}} & {11'd0, region_exp[m]});
    end
  end

  // READ-BACK REGISTERS
  // The registers sample every cycle. Only the cycle after a request is used, and no write after
  // the request reaches a register before then.
  reg [15:0] control_value;
  reg [15:0] segment_value;
  reg [15:0] taper_value;
  reg [9:0] channel_value;
  reg [15:0] rrc_value;
  reg [15:0] region_value;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_valid <= 1'b0;
      control_value <= 16'd0;
      segment_value <= 16'd0;
      taper_value <= 16'd0;
      channel_value <= 10'd0;
      rrc_value <= 16'd0;
      region_value <= 16'd0;
    end else begin
      readback_valid <= read_pending;
      control_value <= control_next;
      segment_value <= segment_next;
      taper_value <= taper_next;
      channel_value <= channel_next;
      rrc_value <= rrc_next;
      region_value <= region_next;
    end
  end

  // READ-BACK WORD
  wire [15:0] read_value = control_value | segment_value | taper_value | {6'd0, channel_value} | rrc_value | region_value;

  assign readback_word = {16'd0, read_space, read_address, read_value};

endmodule
