// Radix-2^2 single-path delay feedback FFT of 256 points.
module fft (
  input clk,
  input rst_n,
  input init_active,
  input [7:0] init_address,
  input in_valid,
  input [15:0] in_re,
  input [15:0] in_im,
  input in_last,
  input [9:0] in_tag,
  output out_valid,
  output [15:0] out_re,
  output [15:0] out_im,
  output reg [7:0] out_position,
  output reg [9:0] out_tag
);

  localparam [9:0] FLUSH_TAG = 10'b0001000000;

  // INPUT REGISTER
  reg input_valid;
  reg [15:0] input_re;
  reg [15:0] input_im;
  reg [9:0] frame_tag;                      // tag of the frame whose last token was taken

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_re <= 16'd0;
      input_im <= 16'd0;
      frame_tag <= FLUSH_TAG;
    end else begin
      input_valid <= in_valid;
      input_re <= in_re;
      input_im <= in_im;
      if (in_valid && in_last) begin
        frame_tag <= in_tag;
      end
    end
  end

  // GROUP 0, FIRST BUTTERFLY, 128 WORDS IN MEMORY
  wire [15:0] feed0_re;
  wire [15:0] feed0_im;
  wire [31:0] delayed0;
  wire valid0;
  wire [15:0] re0;
  wire [15:0] im0;
  wire delay0_read_enable;
  wire [7:0] delay0_read_address;
  wire [31:0] delay0_read_data;
  wire delay0_write_enable;
  wire [7:0] delay0_write_address;
  wire [31:0] delay0_write_data;

  fft_stage #(
    .INDEX_BITS(8),
    .SPAN_BIT(7),
    .INDEX_RESET(0),
    .ROTATE(0)
  ) u_stage0 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(input_valid),
    .in_re(input_re),
    .in_im(input_im),
    .delay_re(delayed0[31:16]),
    .delay_im(delayed0[15:0]),
    .feed_re(feed0_re),
    .feed_im(feed0_im),
    .index(),
    .out_valid(valid0),
    .out_re(re0),
    .out_im(im0)
  );

  fft_delay_memory #(
    .ADDRESS_BITS(7)
  ) u_port0 (
    .clk(clk),
    .rst_n(rst_n),
    .init_active(init_active),
    .init_address(init_address),
    .shift(input_valid),
    .feed({feed0_re, feed0_im}),
    .delayed(delayed0),
    .read_enable(delay0_read_enable),
    .read_address(delay0_read_address),
    .read_data(delay0_read_data),
    .write_enable(delay0_write_enable),
    .write_address(delay0_write_address),
    .write_data(delay0_write_data)
  );

  sram_2p_256x32 u_delay0 (
    .clk(clk),
    .read_enable(delay0_read_enable),
    .read_address(delay0_read_address),
    .read_data(delay0_read_data),
    .write_enable(delay0_write_enable),
    .write_address(delay0_write_address),
    .write_data(delay0_write_data)
  );

  // GROUP 0, SECOND BUTTERFLY, 64 WORDS IN MEMORY
  wire [15:0] feed1_re;
  wire [15:0] feed1_im;
  wire [31:0] delayed1;
  wire [7:0] index1;
  wire valid1;
  wire [15:0] re1;
  wire delay1_read_enable;
  wire [7:0] delay1_read_address;
  wire [31:0] delay1_read_data;
  wire delay1_write_enable;
  wire [7:0] delay1_write_address;
  wire [31:0] delay1_write_data;

  fft_stage #(
    .INDEX_BITS(8),
    .SPAN_BIT(6),
    .INDEX_RESET(128),
    .ROTATE(1),
    .INTERLEAVE(1)
  ) u_stage1 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(valid0),
    .in_re(re0),
    .in_im(im0),
    .delay_re(delayed1[31:16]),
    .delay_im(delayed1[15:0]),
    .feed_re(feed1_re),
    .feed_im(feed1_im),
    .index(index1),
    .out_valid(valid1),
    .out_re(re1),
    .out_im()
  );

  fft_delay_memory #(
    .ADDRESS_BITS(6)
  ) u_port1 (
    .clk(clk),
    .rst_n(rst_n),
    .init_active(init_active),
    .init_address(init_address),
    .shift(valid0),
    .feed({feed1_re, feed1_im}),
    .delayed(delayed1),
    .read_enable(delay1_read_enable),
    .read_address(delay1_read_address),
    .read_data(delay1_read_data),
    .write_enable(delay1_write_enable),
    .write_address(delay1_write_address),
    .write_data(delay1_write_data)
  );

  sram_2p_256x32 u_delay1 (
    .clk(clk),
    .read_enable(delay1_read_enable),
    .read_address(delay1_read_address),
    .read_data(delay1_read_data),
    .write_enable(delay1_write_enable),
    .write_address(delay1_write_address),
    .write_data(delay1_write_data)
  );

  // GROUP 0, TWIDDLE
  wire twiddled0_valid;
  wire [15:0] twiddled0_re;
  wire [15:0] twiddled0_im;

  fft_twiddle u_twiddle0 (
    .clk(clk),
    .rst_n(rst_n),
    .index_valid(valid0),
    .index(index1),
    .in_valid(valid1),
    .in_value(re1),
    .out_valid(twiddled0_valid),
    .out_re(twiddled0_re),
    .out_im(twiddled0_im)
  );

  // GROUP 1, FIRST BUTTERFLY, 32 WORDS
  wire [15:0] feed2_re;
  wire [15:0] feed2_im;
  wire [31:0] delayed2;
  wire valid2;
  wire [15:0] re2;
  wire [15:0] im2;

  fft_stage #(
    .INDEX_BITS(6),
    .SPAN_BIT(5),
    .INDEX_RESET(0),
    .ROTATE(0)
  ) u_stage2 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(twiddled0_valid),
    .in_re(twiddled0_re),
    .in_im(twiddled0_im),
    .delay_re(delayed2[31:16]),
    .delay_im(delayed2[15:0]),
    .feed_re(feed2_re),
    .feed_im(feed2_im),
    .index(),
    .out_valid(valid2),
    .out_re(re2),
    .out_im(im2)
  );

  fft_delay_register #(
    .DEPTH(32)
  ) u_line2 (
    .clk(clk),
    .rst_n(rst_n),
    .shift(twiddled0_valid),
    .feed({feed2_re, feed2_im}),
    .delayed(delayed2)
  );

  // GROUP 1, SECOND BUTTERFLY, 16 WORDS
  wire [15:0] feed3_re;
  wire [15:0] feed3_im;
  wire [31:0] delayed3;
  wire [5:0] index3;
  wire valid3;
  wire [15:0] re3;

  fft_stage #(
    .INDEX_BITS(6),
    .SPAN_BIT(4),
    .INDEX_RESET(32),
    .ROTATE(1),
    .INTERLEAVE(1)
  ) u_stage3 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(valid2),
    .in_re(re2),
    .in_im(im2),
    .delay_re(delayed3[31:16]),
    .delay_im(delayed3[15:0]),
    .feed_re(feed3_re),
    .feed_im(feed3_im),
    .index(index3),
    .out_valid(valid3),
    .out_re(re3),
    .out_im()
  );

  fft_delay_register #(
    .DEPTH(16)
  ) u_line3 (
    .clk(clk),
    .rst_n(rst_n),
    .shift(valid2),
    .feed({feed3_re, feed3_im}),
    .delayed(delayed3)
  );

  // GROUP 1, TWIDDLE
  wire twiddled1_valid;
  wire [15:0] twiddled1_re;
  wire [15:0] twiddled1_im;

  fft_twiddle u_twiddle1 (
    .clk(clk),
    .rst_n(rst_n),
    .index_valid(valid2),
    .index({index3, 2'b00}),
    .in_valid(valid3),
    .in_value(re3),
    .out_valid(twiddled1_valid),
    .out_re(twiddled1_re),
    .out_im(twiddled1_im)
  );

  // GROUP 2, FIRST BUTTERFLY, 8 WORDS
  wire [15:0] feed4_re;
  wire [15:0] feed4_im;
  wire [31:0] delayed4;
  wire valid4;
  wire [15:0] re4;
  wire [15:0] im4;

  fft_stage #(
    .INDEX_BITS(4),
    .SPAN_BIT(3),
    .INDEX_RESET(0),
    .ROTATE(0)
  ) u_stage4 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(twiddled1_valid),
    .in_re(twiddled1_re),
    .in_im(twiddled1_im),
    .delay_re(delayed4[31:16]),
    .delay_im(delayed4[15:0]),
    .feed_re(feed4_re),
    .feed_im(feed4_im),
    .index(),
    .out_valid(valid4),
    .out_re(re4),
    .out_im(im4)
  );

  fft_delay_register #(
    .DEPTH(8)
  ) u_line4 (
    .clk(clk),
    .rst_n(rst_n),
    .shift(twiddled1_valid),
    .feed({feed4_re, feed4_im}),
    .delayed(delayed4)
  );

  // GROUP 2, SECOND BUTTERFLY, 4 WORDS
  wire [15:0] feed5_re;
  wire [15:0] feed5_im;
  wire [31:0] delayed5;
  wire [3:0] index5;
  wire valid5;
  wire [15:0] re5;

  fft_stage #(
    .INDEX_BITS(4),
    .SPAN_BIT(2),
    .INDEX_RESET(8),
    .ROTATE(1),
    .INTERLEAVE(1)
  ) u_stage5 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(valid4),
    .in_re(re4),
    .in_im(im4),
    .delay_re(delayed5[31:16]),
    .delay_im(delayed5[15:0]),
    .feed_re(feed5_re),
    .feed_im(feed5_im),
    .index(index5),
    .out_valid(valid5),
    .out_re(re5),
    .out_im()
  );

  fft_delay_register #(
    .DEPTH(4)
  ) u_line5 (
    .clk(clk),
    .rst_n(rst_n),
    .shift(valid4),
    .feed({feed5_re, feed5_im}),
    .delayed(delayed5)
  );

  // GROUP 2, TWIDDLE
  wire twiddled2_valid;
  wire [15:0] twiddled2_re;
  wire [15:0] twiddled2_im;

  fft_twiddle u_twiddle2 (
    .clk(clk),
    .rst_n(rst_n),
    .index_valid(valid4),
    .index({index5, 4'b0000}),
    .in_valid(valid5),
    .in_value(re5),
    .out_valid(twiddled2_valid),
    .out_re(twiddled2_re),
    .out_im(twiddled2_im)
  );

  // GROUP 3, FIRST BUTTERFLY, 2 WORDS
  wire [15:0] feed6_re;
  wire [15:0] feed6_im;
  wire [31:0] delayed6;
  wire valid6;
  wire [15:0] re6;
  wire [15:0] im6;

  fft_stage #(
    .INDEX_BITS(2),
    .SPAN_BIT(1),
    .INDEX_RESET(0),
    .ROTATE(0)
  ) u_stage6 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(twiddled2_valid),
    .in_re(twiddled2_re),
    .in_im(twiddled2_im),
    .delay_re(delayed6[31:16]),
    .delay_im(delayed6[15:0]),
    .feed_re(feed6_re),
    .feed_im(feed6_im),
    .index(),
    .out_valid(valid6),
    .out_re(re6),
    .out_im(im6)
  );

  fft_delay_register #(
    .DEPTH(2)
  ) u_line6 (
    .clk(clk),
    .rst_n(rst_n),
    .shift(twiddled2_valid),
    .feed({feed6_re, feed6_im}),
    .delayed(delayed6)
  );

  // GROUP 3, SECOND BUTTERFLY, 1 WORD
  wire [15:0] feed7_re;
  wire [15:0] feed7_im;
  wire [31:0] delayed7;

  fft_stage #(
    .INDEX_BITS(2),
    .SPAN_BIT(0),
    .INDEX_RESET(2),
    .ROTATE(1)
  ) u_stage7 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(valid6),
    .in_re(re6),
    .in_im(im6),
    .delay_re(delayed7[31:16]),
    .delay_im(delayed7[15:0]),
    .feed_re(feed7_re),
    .feed_im(feed7_im),
    .index(),
    .out_valid(out_valid),
    .out_re(out_re),
    .out_im(out_im)
  );

  fft_delay_register #(
    .DEPTH(1)
  ) u_line7 (
    .clk(clk),
    .rst_n(rst_n),
    .shift(valid6),
    .feed({feed7_re, feed7_im}),
    .delayed(delayed7)
  );

  // OUTPUT POSITION AND TAG
  // The first token after reset carries position 1 out, because the transform delays every
  // element by 255 tokens.
  reg [7:0] position;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 8'd1;
      out_position <= 8'd0;
      out_tag <= FLUSH_TAG;
    end else if (valid6) begin
      position <= position + 1'b1;
      out_position <= position;
      if (position == 8'd0) begin
        out_tag <= frame_tag;
      end
    end
  end

endmodule
