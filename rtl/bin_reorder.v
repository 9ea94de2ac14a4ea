// In-place memory that turns the FFT's bit-reversed bins into natural order.
module bin_reorder (
  input clk,
  input rst_n,
  input init_active,
  input [7:0] init_address,
  input in_valid,
  input [31:0] in_power,
  input [7:0] in_position,
  input [9:0] in_tag,
  output reg out_valid,
  output [31:0] out_power,
  output reg [7:0] out_bin,
  output reg [9:0] out_tag
);

  localparam [9:0] FLUSH_TAG = 10'b0001000000;

  // ADDRESSING
  // Frames alternate between natural and bit-reversed addresses. Each token reads the word of the
  // released frame and then writes its own power into that word, so one word serves both frames.
  reg reversed;                             // the frame being written uses bit-reversed addresses
  wire [7:0] bit_reversed;
  wire [7:0] address;

  assign bit_reversed = {in_position[0], in_position[1], in_position[2], in_position[3],
                         in_position[4], in_position[5], in_position[6], in_position[7]};
  assign address = reversed ? bit_reversed : in_position;

  // MEMORY PORT
  // The read goes in the cycle after the token and the write in the cycle after that, so a
  // token two cycles later finds the port free.
  reg mem_enable;
  reg mem_write;
  reg [7:0] mem_address;
  reg [31:0] mem_data;
  reg read_issued;
  reg read_done;
  wire [31:0] read_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reversed <= 1'b0;
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      mem_address <= 8'd0;
      mem_data <= 32'd0;
      read_issued <= 1'b0;
      read_done <= 1'b0;
    end else begin
      mem_enable <= init_active | in_valid | read_issued;
      mem_write <= init_active | read_issued;
      read_issued <= in_valid;
      read_done <= read_issued;
      if (init_active) begin
        mem_address <= init_address;
        mem_data <= 32'd0;
      end else if (in_valid) begin
        mem_address <= address;
        mem_data <= in_power;
      end
      if (in_valid && in_position == 8'hff) begin
        reversed <= ~reversed;
      end
    end
  end

  sram_sp_256x32 u_mem (
    .clk(clk),
    .enable(mem_enable),
    .write(mem_write),
    .address(mem_address),
    .write_data(mem_data),
    .write_mask(32'hffffffff),
    .read_data(read_data)
  );

  // READ DATA REGISTER AND OUTPUT
  reg [31:0] read_word;
  reg [7:0] bin;
  reg [9:0] writing_tag;                    // tag of the frame being written
  reg [9:0] released_tag;                   // tag of the frame being read

  assign out_power = read_word;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= 32'd0;
      bin <= 8'd0;
      writing_tag <= FLUSH_TAG;
      released_tag <= FLUSH_TAG;
      out_valid <= 1'b0;
      out_bin <= 8'd0;
      out_tag <= FLUSH_TAG;
    end else begin
      read_word <= read_data;
      out_valid <= read_done;
      if (in_valid) begin
        bin <= in_position;
        writing_tag <= in_tag;
      end
      if (in_valid && in_position == 8'd0) begin
        released_tag <= writing_tag;
      end
      if (read_done) begin
        out_bin <= bin;
        out_tag <= released_tag;
      end
    end
  end

endmodule
