// Register delay line of the FFT that advances on tokens.
module fft_delay_register #(
  parameter DEPTH = 32
) (
  input clk,
  input rst_n,
  input shift,
  input [31:0] feed,
  output [31:0] delayed
);

  reg [31:0] line [0:DEPTH-1];
  integer k;

  assign delayed = line[DEPTH-1];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (k = 0; k < DEPTH; k = k + 1) begin
        line[k] <= 32'd0;
      end
    end else if (shift) begin
      line[0] <= feed;
      for (k = 1; k < DEPTH; k = k + 1) begin
        line[k] <= line[k-1];
      end
    end
  end

endmodule
