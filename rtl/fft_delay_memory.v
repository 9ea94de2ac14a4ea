// Port control of an FFT delay line held in a two-port memory.
module fft_delay_memory #(
  parameter ADDRESS_BITS = 7
) (
  input clk,
  input rst_n,
  input init_active,
  input [7:0] init_address,
  input shift,
  input [31:0] feed,
  output reg [31:0] delayed,
  output read_enable,
  output [7:0] read_address,
  input [31:0] read_data,
  output reg write_enable,
  output reg [7:0] write_address,
  output reg [31:0] write_data
);

  localparam PAD_BITS = 8 - ADDRESS_BITS;

  reg [ADDRESS_BITS-1:0] slot;              // word of the current token
  reg [ADDRESS_BITS-1:0] next_slot;         // word of the next token

  // READ AHEAD
  // Each token reads the next token's word, so the data waits in the read data register. The first
  // token's word is read in the last init cycle, when every word is already zero.
  assign read_enable = shift | (init_active & (init_address == 8'hff));
  assign read_address = {{PAD_BITS{1'b0}}, next_slot};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= {ADDRESS_BITS{1'b0}};
      next_slot <= {{(ADDRESS_BITS-1){1'b0}}, 1'b1};
    end else if (shift) begin
      slot <= next_slot;
      next_slot <= next_slot + 1'b1;
    end
  end

  // READ DATA REGISTER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed <= 32'd0;
    end else begin
      delayed <= read_data;
    end
  end

  // WRITE PORT
  // The butterfly output is registered once before the write register at the macro, so the wire
  // between them gets a cycle of its own. The token's word is written two cycles after the token,
  // at an address that no read of that or the next token can meet.
  reg feed_valid;
  reg [ADDRESS_BITS-1:0] feed_slot;
  reg [31:0] feed_word;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_valid <= 1'b0;
      feed_slot <= {ADDRESS_BITS{1'b0}};
      feed_word <= 32'd0;
    end else begin
      feed_valid <= shift;
      feed_slot <= slot;
      feed_word <= feed;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_address <= 8'd0;
      write_data <= 32'd0;
    end else begin
      write_enable <= feed_valid | init_active;
      write_address <= init_active ? init_address : {{PAD_BITS{1'b0}}, feed_slot};
      write_data <= init_active ? 32'd0 : feed_word;
    end
  end

endmodule
