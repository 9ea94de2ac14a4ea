// ACLR and spectrum-emission-mask engine, top level.
module bulldog_acp #(
  parameter LANES = 2
) (
  input clk,
  input scan_clk,
  input rst_n,
  input scan_mode,
  input scan_en,
  input [7:0] scan_in,
  output [7:0] scan_out,
  input ddc_valid,
  input [1:0] ddc_type,
  input [31:0] ddc_data,
  output res_valid,
  output [2:0] res_type,
  output [47:0] res_data,
  input swp_trigger,
  input swp_gate,
  output swp_overrun
);

  // CLOCKS AND RESET
  wire core_clk;
  wire pfb_clk;
  wire fft_clk;
  wire readout_clk;
  wire rst_sync_n;
  wire pfb_clock_enable;
  wire fft_clock_enable;
  wire readout_clock_enable;

  clock_mux u_clock_mux (
    .clk_func(clk),
    .clk_scan(scan_clk),
    .select_scan(scan_mode),
    .clk_out(core_clk)
  );

  reset_sync u_reset_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(rst_sync_n)
  );

  clock_gate u_cg_pfb (
    .clk(core_clk),
    .enable(pfb_clock_enable),
    .test_enable(scan_en),
    .gated_clk(pfb_clk)
  );

  clock_gate u_cg_fft (
    .clk(core_clk),
    .enable(fft_clock_enable),
    .test_enable(scan_en),
    .gated_clk(fft_clk)
  );

  clock_gate u_cg_readout (
    .clk(core_clk),
    .enable(readout_clock_enable),
    .test_enable(scan_en),
    .gated_clk(readout_clk)
  );

  scan_out_gate u_scan_out_gate (
    .scan_mode(scan_mode),
    .scan_out(scan_out)
  );

  // WEST INPUT
  wire word_valid;
  wire [1:0] word_type;
  wire [31:0] word_data;
  wire word_gate;
  wire word_too_close;
  wire trigger;
  wire accept_input;

  pkt_decoder u_decoder (
    .clk(core_clk),
    .rst_n(rst_sync_n),
    .ddc_valid(ddc_valid),
    .ddc_type(ddc_type),
    .ddc_data(ddc_data),
    .swp_trigger(swp_trigger),
    .swp_gate(swp_gate),
    .accept_input(accept_input),
    .word_valid(word_valid),
    .word_type(word_type),
    .word_data(word_data),
    .word_gate(word_gate),
    .word_too_close(word_too_close),
    .trigger(trigger)
  );

  // SEQUENCER
  wire init_active;
  wire [7:0] init_address;
  wire token_valid;
  wire [15:0] token_i;
  wire [15:0] token_q;
  wire token_last;
  wire [9:0] token_tag;
  wire coef_write;
  wire [9:0] coef_address;
  wire [15:0] coef_value;
  wire nf_write;
  wire [9:0] nf_point;
  wire [15:0] nf_value;
  wire cfg_write;
  wire [3:0] cfg_space;
  wire [11:0] cfg_address;
  wire [15:0] cfg_value;
  wire snap_load;
  wire snap_set;
  wire [3:0] snap_segment;
  wire readback_request;
  wire [3:0] readback_space;
  wire [11:0] readback_address;
  wire readout_start;
  wire readout_done;
  wire [2:0] state;
  wire [15:0] sweep_count;

  seg_sequencer u_sequencer (
    .clk(core_clk),
    .rst_n(rst_sync_n),
    .word_valid(word_valid),
    .word_type(word_type),
    .word_data(word_data),
    .word_gate(word_gate),
    .word_too_close(word_too_close),
    .trigger(trigger),
    .accept_input(accept_input),
    .init_active(init_active),
    .init_address(init_address),
    .token_valid(token_valid),
    .token_i(token_i),
    .token_q(token_q),
    .token_last(token_last),
    .token_tag(token_tag),
    .coef_write(coef_write),
    .coef_address(coef_address),
    .coef_value(coef_value),
    .nf_write(nf_write),
    .nf_point(nf_point),
    .nf_value(nf_value),
    .cfg_write(cfg_write),
    .cfg_space(cfg_space),
    .cfg_address(cfg_address),
    .cfg_value(cfg_value),
    .snap_load(snap_load),
    .snap_set(snap_set),
    .snap_segment(snap_segment),
    .readback_request(readback_request),
    .readback_space(readback_space),
    .readback_address(readback_address),
    .readout_start(readout_start),
    .readout_done(readout_done),
    .pfb_clock_enable(pfb_clock_enable),
    .fft_clock_enable(fft_clock_enable),
    .readout_clock_enable(readout_clock_enable),
    .state(state),
    .sweep_count(sweep_count),
    .overrun(swp_overrun)
  );

  // CONFIGURATION REGISTERS
  wire [45:0] param_set0;
  wire [45:0] param_set1;
  wire [255:0] taper_table;
  wire [3:0] channel_count;
  wire [143:0] channel_table;
  wire [511:0] rrc_table;
  wire [7:0] region_enable;
  wire [327:0] region_table;
  wire bins_enable;
  wire trace_enable;
  wire readback_valid;
  wire [47:0] readback_word;

  config_regs u_config (
    .clk(core_clk),
    .rst_n(rst_sync_n),
    .cfg_write(cfg_write),
    .cfg_space(cfg_space),
    .cfg_address(cfg_address),
    .cfg_value(cfg_value),
    .snap_load(snap_load),
    .snap_set(snap_set),
    .snap_segment(snap_segment),
    .readback_request(readback_request),
    .readback_space(readback_space),
    .readback_address(readback_address),
    .state(state),
    .overrun(swp_overrun),
    .sweep_count(sweep_count),
    .param_set0(param_set0),
    .param_set1(param_set1),
    .taper_table(taper_table),
    .channel_count(channel_count),
    .channel_table(channel_table),
    .rrc_table(rrc_table),
    .region_enable(region_enable),
    .region_table(region_table),
    .bins_enable(bins_enable),
    .trace_enable(trace_enable),
    .readback_valid(readback_valid),
    .readback_word(readback_word)
  );

  // POLYPHASE FILTER
  wire pfb_valid;
  wire [15:0] pfb_i;
  wire [15:0] pfb_q;
  wire pfb_last;
  wire [9:0] pfb_tag;

  pfb u_pfb (
    .clk(pfb_clk),
    .rst_n(rst_sync_n),
    .init_active(init_active),
    .init_address(init_address),
    .in_valid(token_valid),
    .in_i(token_i),
    .in_q(token_q),
    .in_last(token_last),
    .in_tag(token_tag),
    .coef_write(coef_write),
    .coef_address(coef_address),
    .coef_value(coef_value),
    .out_valid(pfb_valid),
    .out_i(pfb_i),
    .out_q(pfb_q),
    .out_last(pfb_last),
    .out_tag(pfb_tag)
  );

  // FFT
  wire fft_valid;
  wire [15:0] fft_re;
  wire [15:0] fft_im;
  wire [7:0] fft_position;
  wire [9:0] fft_tag;

  fft u_fft (
    .clk(fft_clk),
    .rst_n(rst_sync_n),
    .init_active(init_active),
    .init_address(init_address),
    .in_valid(pfb_valid),
    .in_re(pfb_i),
    .in_im(pfb_q),
    .in_last(pfb_last),
    .in_tag(pfb_tag),
    .out_valid(fft_valid),
    .out_re(fft_re),
    .out_im(fft_im),
    .out_position(fft_position),
    .out_tag(fft_tag)
  );

  // POWER DETECTOR
  wire power_valid;
  wire [31:0] power_value;
  wire [7:0] power_position;
  wire [9:0] power_tag;

  power_detector u_power (
    .clk(core_clk),
    .rst_n(rst_sync_n),
    .in_valid(fft_valid),
    .in_re(fft_re),
    .in_im(fft_im),
    .in_position(fft_position),
    .in_tag(fft_tag),
    .out_valid(power_valid),
    .out_power(power_value),
    .out_position(power_position),
    .out_tag(power_tag)
  );

  // BIN REORDER
  wire bin_valid;
  wire [31:0] bin_power;
  wire [7:0] bin_index;
  wire [9:0] bin_tag;

  bin_reorder u_reorder (
    .clk(core_clk),
    .rst_n(rst_sync_n),
    .init_active(init_active),
    .init_address(init_address),
    .in_valid(power_valid),
    .in_power(power_value),
    .in_position(power_position),
    .in_tag(power_tag),
    .out_valid(bin_valid),
    .out_power(bin_power),
    .out_bin(bin_index),
    .out_tag(bin_tag)
  );

  // STITCH ACCUMULATOR AND TRACE BANKS
  wire trace_read;
  wire [9:0] trace_read_point;
  wire trace_clear;
  wire [9:0] trace_clear_point;
  wire trace_data_valid;
  wire [35:0] trace_acc;
  wire [15:0] trace_nf;

  stitch u_stitch (
    .clk(core_clk),
    .rst_n(rst_sync_n),
    .init_active(init_active),
    .init_address(init_address),
    .bin_valid(bin_valid),
    .bin_power(bin_power),
    .bin_index(bin_index),
    .bin_tag(bin_tag),
    .param_set0(param_set0),
    .param_set1(param_set1),
    .taper_table(taper_table),
    .nf_write(nf_write),
    .nf_point(nf_point),
    .nf_value(nf_value),
    .trace_read(trace_read),
    .trace_read_point(trace_read_point),
    .trace_clear(trace_clear),
    .trace_clear_point(trace_clear_point),
    .trace_data_valid(trace_data_valid),
    .trace_acc(trace_acc),
    .trace_nf(trace_nf)
  );

  // READOUT ENGINE
  wire readout_valid;
  wire [2:0] readout_type;
  wire [47:0] readout_data;

  readout #(
    .LANES(LANES)
  ) u_readout (
    .clk(readout_clk),
    .rst_n(rst_sync_n),
    .start(readout_start),
    .done(readout_done),
    .channel_count(channel_count),
    .channel_table(channel_table),
    .rrc_table(rrc_table),
    .region_enable(region_enable),
    .region_table(region_table),
    .trace_enable(trace_enable),
    .sweep_count(sweep_count),
    .overrun(swp_overrun),
    .trace_read(trace_read),
    .trace_read_point(trace_read_point),
    .trace_clear(trace_clear),
    .trace_clear_point(trace_clear_point),
    .trace_data_valid(trace_data_valid),
    .trace_acc(trace_acc),
    .trace_nf(trace_nf),
    .out_valid(readout_valid),
    .out_type(readout_type),
    .out_data(readout_data)
  );

  // EAST OUTPUT
  result_mux u_result_mux (
    .clk(core_clk),
    .rst_n(rst_sync_n),
    .bins_enable(bins_enable),
    .bin_valid(power_valid),
    .bin_power(power_value),
    .bin_position(power_position),
    .bin_tag(power_tag),
    .readback_valid(readback_valid),
    .readback_word(readback_word),
    .readout_valid(readout_valid),
    .readout_type(readout_type),
    .readout_data(readout_data),
    .res_valid(res_valid),
    .res_type(res_type),
    .res_data(res_data)
  );

endmodule
