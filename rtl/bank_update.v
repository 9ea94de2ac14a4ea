// Add-or-max update and port arbitration beside one trace bank.
module bank_update #(
  parameter BANK = 0
) (
  input clk,
  input rst_n,
  input init_active,
  input [7:0] init_address,
  input lookup_valid,
  input [9:0] lookup_point,
  input [35:0] update_value,
  input update_peak,
  input nf_write,
  input [9:0] nf_point,
  input [15:0] nf_value,
  input trace_read,
  input [9:0] trace_read_point,
  input trace_clear,
  input [9:0] trace_clear_point,
  output [51:0] read_word
);

  localparam [1:0] BANK_SELECT = BANK;

  // BROADCAST INPUT REGISTERS
  reg lookup_hit;                 // stitch read of this bank
  reg read_request;
  reg [7:0] read_address;
  reg [35:0] value;
  reg peak;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_hit <= 1'b0;
      read_request <= 1'b0;
      read_address <= 8'd0;
      value <= 36'd0;
      peak <= 1'b0;
    end else begin
      lookup_hit <= lookup_valid && (lookup_point[1:0] == BANK_SELECT);
      read_request <= (lookup_valid && (lookup_point[1:0] == BANK_SELECT)) ||
                      (trace_read && (trace_read_point[1:0] == BANK_SELECT));
      read_address <= lookup_valid ? lookup_point[9:2] : trace_read_point[9:2];
      value <= update_value;
      peak <= update_peak;
    end
  end

  // BANK AND READ REGISTER
  reg write_request;
  reg [7:0] write_address;
  reg [35:0] write_data;          // also the forwarding source
  reg accumulator_mask;
  reg floor_mask;
  wire [63:0] memory_word;        // bits 63:52 always zero
  reg [51:0] stored_word;

  // The noise floor rides on the low bits of the write data register, so
  // the floor field of the bank input repeats write_data[15:0] and the bit
  // mask picks the field that is written.
  sram_sp_256x64 u_mem (
    .clk(clk),
    .enable(read_request | write_request),
    .write(write_request),
    .address(write_request ? write_address : read_address),
    .write_data({12'd0, write_data[15:0], write_data}),
    .write_mask({{28{floor_mask}}, {36{accumulator_mask}}}),
    .read_data(memory_word)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_word <= 52'd0;
    end else begin
      stored_word <= memory_word[51:0];
    end
  end

  assign read_word = stored_word;

  // PIPELINE TO THE UPDATE
  reg pending;
  reg [7:0] pending_address;
  reg add_valid;
  reg [7:0] add_address;
  reg [3:0] forward;              // one copy for each nine bits of the bank word

  // A bin on the point that the previous bin updates is read one cycle
  // before that write lands, so its update starts from write_data instead.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_address <= 8'd0;
      add_valid <= 1'b0;
      add_address <= 8'd0;
      forward <= 4'd0;
    end else begin
      pending <= lookup_hit;
      pending_address <= read_address;
      add_valid <= pending;
      add_address <= pending_address;
      forward <= {4{pending && write_request && (pending_address == write_address)}};
    end
  end

  // ADD OR MAX
  // The macro's data pins span its width, so the forwarding select comes last and is
  // copied for each group of bits: both candidates are computed, then one is picked.
  function [35:0] combine;
    input [35:0] old_value;
    input [35:0] new_value;
    input take_larger;
    reg [36:0] sum;
    begin
      sum = {1'b0, old_value} + {1'b0, new_value};
      if (take_larger)
        combine = (new_value > old_value) ? new_value : old_value;
      else if (sum[36])
        combine = {36{1'b1}};
      else
        combine = sum[35:0];
    end
  endfunction

  wire [35:0] stored_result = combine(stored_word[35:0], value, peak);
  wire [35:0] forwarded_result = combine(write_data, value, peak);
  wire [35:0] result;

  genvar group;
  generate
    for (group = 0; group < 4; group = group + 1) begin : g_select
      assign result[9*group +: 9] = forward[group] ? forwarded_result[9*group +: 9] : stored_result[9*group +: 9];
    end
  endgenerate

  // WRITE PORT
  wire clear_hit = trace_clear && (trace_clear_point[1:0] == BANK_SELECT);
  wire floor_hit = nf_write && (nf_point[1:0] == BANK_SELECT);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_request <= 1'b0;
      write_address <= 8'd0;
      write_data <= 36'd0;
      accumulator_mask <= 1'b0;
      floor_mask <= 1'b0;
    end else begin
      write_request <= add_valid || clear_hit || floor_hit || init_active;
      accumulator_mask <= add_valid || clear_hit || init_active;
      floor_mask <= floor_hit || init_active;

      if (add_valid)
        write_address <= add_address;
      else if (init_active)
        write_address <= init_address;
      else if (floor_hit)
        write_address <= nf_point[9:2];
      else
        write_address <= trace_clear_point[9:2];

      if (add_valid)
        write_data <= result;
      else if (floor_hit)
        write_data <= {20'd0, nf_value};
      else if (clear_hit || init_active)
        write_data <= 36'd0;
    end
  end

endmodule
