// East output arbiter and result register.
module result_mux (
  input clk,
  input rst_n,
  input bins_enable,
  input bin_valid,
  input [31:0] bin_power,
  input [7:0] bin_position,
  input [9:0] bin_tag,
  input readback_valid,
  input [47:0] readback_word,
  input readout_valid,
  input [2:0] readout_type,
  input [47:0] readout_data,
  output reg res_valid,
  output reg [2:0] res_type,
  output reg [47:0] res_data
);

  // RESULT TYPES
  localparam [2:0] BIN_POWER = 3'd0;
  localparam [2:0] READBACK = 3'd4;

  // BIN WORD
  wire bin_out = bin_valid & ~bin_tag[6] & bins_enable;
  wire [7:0] bin_index = {bin_position[0], bin_position[1], bin_position[2], bin_position[3],
                          bin_position[4], bin_position[5], bin_position[6], bin_position[7]};
  wire [47:0] bin_word = {bin_tag[9:7], bin_tag[5], bin_tag[3:0], bin_index, bin_power};

  // READ-BACK BUFFER
  // The upper 16 bits of a read-back word are zero, so only the lower 32 are held.
  reg held_valid;
  reg [31:0] held_word;
  wire readback_blocked = readback_valid & (bin_out | readout_valid);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_word <= 32'd0;
    end else begin
      held_valid <= readback_blocked;
      if (readback_blocked) begin
        held_word <= readback_word[31:0];
      end
    end
  end

  // OUTPUT REGISTER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_type <= 3'd0;
      res_data <= 48'd0;
    end else begin
      if (bin_out) begin
        res_valid <= 1'b1;
        res_type <= BIN_POWER;
        res_data <= bin_word;
      end else if (readout_valid) begin
        res_valid <= 1'b1;
        res_type <= readout_type;
        res_data <= readout_data;
      end else if (held_valid) begin
        res_valid <= 1'b1;
        res_type <= READBACK;
        res_data <= {16'd0, held_word};
      end else if (readback_valid) begin
        res_valid <= 1'b1;
        res_type <= READBACK;
        res_data <= {16'd0, readback_word[31:0]};
      end else begin
        res_valid <= 1'b0;
        res_type <= 3'd0;
        res_data <= 48'd0;
      end
    end
  end

endmodule
