// West word input registers, spacing check and trigger edge detection.
module pkt_decoder (
  input clk,
  input rst_n,
  input ddc_valid,
  input [1:0] ddc_type,
  input [31:0] ddc_data,
  input swp_trigger,
  input swp_gate,
  input accept_input,
  output reg word_valid,
  output reg [1:0] word_type,
  output reg [31:0] word_data,
  output reg word_gate,
  output reg word_too_close,
  output reg trigger
);

  // INPUT REGISTERS
  reg pin_valid;
  reg [1:0] pin_type;
  reg [31:0] pin_data;
  reg pin_gate;
  reg pin_trigger;
  reg last_trigger;
  reg pin_accept;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_type <= 2'd0;
      pin_data <= 32'd0;
      pin_gate <= 1'b0;
      pin_trigger <= 1'b0;
      last_trigger <= 1'b0;
      pin_accept <= 1'b0;
    end else begin
      pin_valid <= ddc_valid;
      pin_type <= ddc_type;
      pin_data <= ddc_data;
      pin_gate <= swp_gate;
      pin_trigger <= swp_trigger;
      last_trigger <= pin_trigger;
      pin_accept <= accept_input;
    end
  end

  // DECODED WORD
  // A word ignored in the start-up window does not count for the spacing check either.
  wire presented = pin_valid & pin_accept;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_type <= 2'd0;
      word_data <= 32'd0;
      word_gate <= 1'b0;
      word_too_close <= 1'b0;
      trigger <= 1'b0;
    end else begin
      word_valid <= presented;
      word_too_close <= presented & word_valid;
      word_type <= pin_type;
      word_data <= pin_data;
      word_gate <= pin_gate;
      trigger <= pin_trigger & ~last_trigger & pin_accept;
    end
  end

endmodule
