// 256-branch, 4-tap polyphase filter with history and coefficient memories.
module pfb (
  input clk,
  input rst_n,
  input init_active,
  input [7:0] init_address,
  input in_valid,
  input [15:0] in_i,
  input [15:0] in_q,
  input in_last,
  input [9:0] in_tag,
  input coef_write,
  input [9:0] coef_address,
  input [15:0] coef_value,
  output reg out_valid,
  output [15:0] out_i,
  output [15:0] out_q,
  output reg out_last,
  output reg [9:0] out_tag
);

  localparam [63:0] COEF_INIT = 64'h0000_0000_0000_7fff;

  // BRANCH AND FRAME COUNTERS
  reg [7:0] branch;       // branch of the next token
  reg [1:0] slot;         // frame number modulo 3, picks the history field written
  reg [1:0] token_slot;
  reg token_valid;        // also the prefetch read of the next branch
  reg token_last;
  reg [15:0] sample_i;
  reg [15:0] sample_q;
  reg [9:0] frame_tag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch <= 8'd0;
      slot <= 2'd0;
    end else if (in_valid) begin
      branch <= branch + 8'd1;
      if (branch == 8'd255) begin
        if (slot == 2'd2) begin
          slot <= 2'd0;
        end else begin
          slot <= slot + 2'd1;
        end
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
      token_last <= 1'b0;
    end else begin
      token_valid <= in_valid;
      token_last <= in_last;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_slot <= 2'd0;
      sample_i <= 16'd0;
      sample_q <= 16'd0;
    end else if (in_valid) begin
      token_slot <= slot;
      sample_i <= in_i;
      sample_q <= in_q;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_tag <= 10'd0;
    end else if (in_valid && in_last) begin
      frame_tag <= in_tag;
    end
  end

  // PIPELINE CONTROL
  reg [4:0] stage_valid;
  reg [4:0] stage_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 5'd0;
      stage_last <= 5'd0;
    end else begin
      stage_valid <= {stage_valid[3:0], token_valid};
      stage_last <= {stage_last[3:0], token_valid && token_last};
    end
  end

  // HISTORY MEMORIES
  // The token's sample goes straight into the field of its frame, while the port is free,
  // and the next branch is read in the following cycle.
  wire history_enable = init_active || in_valid || token_valid;
  wire history_write = init_active || in_valid;
  wire [7:0] history_address = init_active ? init_address : branch;
  reg [47:0] history_mask;
  wire [47:0] history_i_data = init_active ? 48'd0 : {in_i, in_i, in_i};
  wire [47:0] history_q_data = init_active ? 48'd0 : {in_q, in_q, in_q};
  wire [47:0] history_i_read;
  wire [47:0] history_q_read;

  always @(*) begin
    if (init_active) begin
      history_mask = {48{1'b1}};
    end else begin
      case (slot)
        2'd0: history_mask = {32'd0, 16'hffff};
        2'd1: history_mask = {16'd0, 16'hffff, 16'd0};
        default: history_mask = {16'hffff, 32'd0};
      endcase
    end
  end

  sram_sp_256x48 u_hist_i (
    .clk(clk),
    .enable(history_enable),
    .write(history_write),
    .address(history_address),
    .write_data(history_i_data),
    .write_mask(history_mask),
    .read_data(history_i_read)
  );

  sram_sp_256x48 u_hist_q (
    .clk(clk),
    .enable(history_enable),
    .write(history_write),
    .address(history_address),
    .write_data(history_q_data),
    .write_mask(history_mask),
    .read_data(history_q_read)
  );

  // COEFFICIENT WRITE BUFFER
  // A write is held here and reaches the memory in the next cycle that has no prefetch read.
  reg coef_pending;
  reg [9:0] pending_address;
  reg [15:0] pending_value;
  wire coef_store = coef_pending && !token_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_pending <= 1'b0;
    end else begin
      coef_pending <= coef_write || (coef_pending && token_valid);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_address <= 10'd0;
      pending_value <= 16'd0;
    end else if (coef_write) begin
      pending_address <= coef_address;
      pending_value <= coef_value;
    end
  end

  // COEFFICIENT MEMORY
  wire coef_enable = init_active || token_valid || coef_pending;
  wire coef_store_write = init_active || coef_store;
  wire [7:0] coef_memory_address = init_active ? init_address : (coef_store ? pending_address[7:0] : branch);
  wire [63:0] coef_data = init_active ? COEF_INIT : {4{pending_value}};
  reg [3:0] pending_tap;    // one-hot tap of the buffered write
  wire [63:0] coef_mask = init_active ? {64{1'b1}} : {{16{pending_tap[3]}}, {16{pending_tap[2]}}, {16{pending_tap[1]}}, {16{pending_tap[0]}}};
  wire [63:0] coef_read;

  always @(*) begin
    case (pending_address[9:8])
      2'd0: pending_tap = 4'b0001;
      2'd1: pending_tap = 4'b0010;
      2'd2: pending_tap = 4'b0100;
      default: pending_tap = 4'b1000;
    endcase
  end

  sram_sp_256x64 u_coef (
    .clk(clk),
    .enable(coef_enable),
    .write(coef_store_write),
    .address(coef_memory_address),
    .write_data(coef_data),
    .write_mask(coef_mask),
    .read_data(coef_read)
  );

  // MEMORY OUTPUT REGISTERS
  // The macros hold their output between reads, so these registers load every cycle.
  reg [47:0] history_i_fetched;
  reg [47:0] history_q_fetched;
  reg [63:0] coef_fetched;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_i_fetched <= 48'd0;
      history_q_fetched <= 48'd0;
      coef_fetched <= 64'd0;
    end else begin
      history_i_fetched <= history_i_read;
      history_q_fetched <= history_q_read;
      coef_fetched <= coef_read;
    end
  end

  // PATCHES OF THE FETCHED COPY
  // A coefficient that is written after the next branch was read replaces the fetched tap,
  // so the write applies to the next token. The init pass loads the reset taps here because
  // nothing has been fetched before the first token.
  reg [3:0] tap_patched;
  reg [63:0] patch_taps;
  wire patch_hit = coef_pending && (pending_address[7:0] == branch);

  integer t;
  integer k;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_patched <= 4'd0;
      patch_taps <= 64'd0;
    end else if (init_active) begin
      tap_patched <= 4'b1111;
      patch_taps <= COEF_INIT;
    end else begin
      for (t = 0; t < 4; t = t + 1) begin
        if (patch_hit && pending_tap[t]) begin
          tap_patched[t] <= 1'b1;
          patch_taps[16*t +: 16] <= pending_value;
        end else if (token_valid) begin
          tap_patched[t] <= 1'b0;
        end
      end
    end
  end

  // MULTIPLIER OPERANDS
  // The four multipliers take the I rail in the cycle after the token and the Q rail in the
  // next one, which tokens at least two cycles apart always leave free.
  // Field slot holds x(F-3), field slot + 2 holds x(F-1) and field slot + 1 holds x(F-2).
  wire [47:0] history_rail = token_valid ? history_i_fetched : history_q_fetched;
  wire [15:0] sample_rail = token_valid ? sample_i : sample_q;
  reg [47:0] past;
  reg [63:0] taps;
  reg [63:0] operands;
  reg history_ready;      // a fetched history word is in the output registers

  // The first token after reset has no fetched history, so it takes zeros, as the init pass wrote.

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_ready <= 1'b0;
    end else if (stage_valid[0]) begin
      history_ready <= 1'b1;
    end
  end

  always @(*) begin
    case (token_slot)
      2'd0: past = {history_rail[15:0], history_rail[31:16], history_rail[47:32]};
      2'd1: past = {history_rail[31:16], history_rail[47:32], history_rail[15:0]};
      default: past = {history_rail[47:32], history_rail[15:0], history_rail[31:16]};
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taps <= 64'd0;
    end else if (token_valid) begin
      for (k = 0; k < 4; k = k + 1) begin
        taps[16*k +: 16] <= tap_patched[k] ? patch_taps[16*k +: 16] : coef_fetched[16*k +: 16];
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operands <= 64'd0;
    end else begin
      operands <= {history_ready ? past : 48'd0, sample_rail};
    end
  end

  // ARITHMETIC
  pfb_tap_sum u_tap_sum (
    .clk(clk),
    .rst_n(rst_n),
    .taps(taps),
    .samples(operands),
    .load_i(stage_valid[3]),
    .load_q(stage_valid[4]),
    .result_i(out_i),
    .result_q(out_q)
  );

  // OUTPUT
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= stage_valid[4];
      out_last <= stage_last[4];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_tag <= 10'd0;
    end else if (stage_last[4]) begin
      out_tag <= frame_tag;
    end
  end

endmodule
