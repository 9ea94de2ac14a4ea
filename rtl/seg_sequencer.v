// Sweep state machine, west word acceptance and filter token sequencing.
module seg_sequencer (
  input clk,
  input rst_n,
  input word_valid,
  input [1:0] word_type,
  input [31:0] word_data,
  input word_gate,
  input word_too_close,
  input trigger,
  output accept_input,
  output reg init_active,
  output reg [7:0] init_address,
  output reg token_valid,
  output reg [15:0] token_i,
  output reg [15:0] token_q,
  output reg token_last,
  output reg [9:0] token_tag,
  output reg coef_write,
  output [9:0] coef_address,
  output [15:0] coef_value,
  output reg nf_write,
  output [9:0] nf_point,
  output [15:0] nf_value,
  output cfg_write,
  output [3:0] cfg_space,
  output [11:0] cfg_address,
  output [15:0] cfg_value,
  output reg snap_load,
  output snap_set,
  output [3:0] snap_segment,
  output readback_request,
  output [3:0] readback_space,
  output [11:0] readback_address,
  output reg readout_start,
  input readout_done,
  output reg pfb_clock_enable,
  output reg fft_clock_enable,
  output reg readout_clock_enable,
  output reg [2:0] state,
  output reg [15:0] sweep_count,
  output reg overrun
);

  // STATE CODES
  localparam [2:0] INIT = 3'd0;
  localparam [2:0] IDLE = 3'd1;
  localparam [2:0] SWEEP = 3'd2;
  localparam [2:0] DRAIN = 3'd3;
  localparam [2:0] READOUT = 3'd4;

  // WORD TYPES
  localparam [1:0] SAMPLE = 2'd0;
  localparam [1:0] CONFIGURATION = 2'd1;
  localparam [1:0] SEGMENT_MARKER = 2'd2;
  localparam [1:0] SWEEP_MARKER = 2'd3;

  // DRAIN STEPS
  localparam [1:0] PAD = 2'd0;
  localparam [1:0] FLUSH_FIRST = 2'd1;
  localparam [1:0] FLUSH_SECOND = 2'd2;
  localparam [1:0] SETTLE = 2'd3;

  // The count leaves 0 at edge R + 2, the first edge after the synchronizer releases the flops, and
  // reaches this value at edge R + 263. The decoder then takes words from edge R + 264 on.
  localparam [8:0] ACCEPT_COUNT = 9'd261;

  // Cycles from the last flush token to the readout start, covering the last stitched write.
  localparam [6:0] READOUT_WAIT = 7'd64;

  // CLOCK GATE TAILS
  localparam [4:0] PFB_TAIL = 5'd16;
  localparam [5:0] FFT_TAIL = 6'd40;
  localparam [2:0] READOUT_TAIL = 3'd4;

  reg [8:0] startup_count;
  reg discard;
  reg segment_open;
  reg [3:0] segment;
  reg parameter_set;
  reg [7:0] branch;
  reg branch_full;           // branch is 255
  reg [2:0] frame;
  reg [2:0] segment_frames;  // full frames since the marker, held at 4
  reg mixed;                 // the open frame began before the marker
  reg [1:0] drain_step;
  reg drain_phase;
  reg [6:0] settle_count;
  reg [4:0] pfb_tail;
  reg [5:0] fft_tail;
  reg [2:0] readout_tail;
  reg [9:0] config_address;
  reg [15:0] config_value;
  reg sweep_ended;

  // TRIGGER
  // A trigger acts before a word at the same edge, so that word already sees the new state or discard.
  wire trigger_start = trigger & (state == IDLE) & ~discard;
  wire trigger_refused = trigger & ~trigger_start;
  wire discard_start = trigger_refused & ((state == DRAIN) | (state == READOUT));
  wire discarding = discard | discard_start;
  wire sweep_active = (state == SWEEP) | trigger_start;
  wire idle_active = (state == IDLE) & ~trigger_start;

  // WORD DECODE
  // No discard runs in a sweep or in the cycle a trigger starts one, and no segment is open at that
  // start, so the sample and marker terms skip the discard and trigger logic to keep their path short.
  wire word_live = word_valid & ~word_too_close;
  wire sample_taken = word_live & (word_type == SAMPLE) & (state == SWEEP) & segment_open & word_gate;
  wire config_taken = word_live & ~discarding & (word_type == CONFIGURATION);
  wire marker_taken = word_live & (word_type == SEGMENT_MARKER) & sweep_active;
  wire sweep_end = word_live & (word_type == SWEEP_MARKER) & sweep_active;
  wire discard_end = word_live & (word_type == SWEEP_MARKER);

  // CONFIGURATION ACCEPTANCE
  wire [3:0] word_space = word_data[31:28];
  wire [11:0] word_address = word_data[27:16];
  wire clear_address = (word_space == 4'd0) & (word_address == 12'd3);
  wire idle_space = ((word_space == 4'd0) & ~clear_address) | ((word_space >= 4'd2) & (word_space <= 4'd5)) | (word_space == 4'd7);
  wire request_space = word_space == 4'd8;
  wire config_refused = config_taken & ((idle_space & ~idle_active) | (request_space & ~idle_active & ~sweep_active));
  wire cfg_write_next = config_taken & (word_space <= 4'd5) & ~config_refused;
  wire coef_write_next = config_taken & (word_space == 4'd6) & (word_address[11:10] == 2'd0);
  wire nf_write_next = config_taken & (word_space == 4'd7) & (word_address[11:10] == 2'd0) & ~config_refused;
  wire readback_next = config_taken & request_space & ~config_refused;
  wire clear_next = config_taken & clear_address;

  // ERRORS
  wire segment_short = (marker_taken | sweep_end) & segment_open & ~segment_frames[2];
  wire overrun_set = (word_valid & word_too_close) | trigger_refused | config_refused | segment_short;

  // TOKENS
  wire drain_token = (state == DRAIN) & (drain_step != SETTLE) & drain_phase;
  wire token_next = sample_taken | drain_token;
  wire frame_end = token_next & branch_full;
  wire warm_up = drain_token | mixed | (segment_frames < 3'd3);
  wire flush = drain_token & ((drain_step == FLUSH_FIRST) | (drain_step == FLUSH_SECOND));
  wire settle = (state == DRAIN) & (drain_step == SETTLE);
  wire settle_done = settle & (settle_count == READOUT_WAIT - 7'd1);
  wire readout_open = settle & (settle_count == READOUT_WAIT - 7'd2);

  assign accept_input = state != INIT;

  // START-UP AND STATE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= INIT;
      startup_count <= 9'd0;
      init_active <= 1'b0;
      init_address <= 8'd0;
      sweep_count <= 16'd0;
      sweep_ended <= 1'b0;
    end else begin
      if (state == INIT) begin
        startup_count <= startup_count + 9'd1;
      end
      init_active <= (state == INIT) & ~startup_count[8];
      init_address <= startup_count[7:0];

      if ((state == INIT) & (startup_count == ACCEPT_COUNT)) begin
        state <= IDLE;
      end else if (sweep_end) begin
        state <= DRAIN;
      end else if (trigger_start) begin
        state <= SWEEP;
      end else if (settle_done) begin
        state <= READOUT;
      end else if ((state == READOUT) & readout_done) begin
        state <= IDLE;
      end

      // The count steps one cycle after the marker's state change, off the long marker decode.
      // No read-back sees the gap, since a request is refused in drain.
      sweep_ended <= sweep_end;
      if (sweep_ended) begin
        sweep_count <= sweep_count + 16'd1;
      end
    end
  end

  // OVERRUN AND DISCARD
  // An error at the same edge as a CLEAR write wins, so no event is lost.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
      discard <= 1'b0;
    end else begin
      if (overrun_set) begin
        overrun <= 1'b1;
      end else if (clear_next) begin
        overrun <= 1'b0;
      end

      discard <= discarding & ~discard_end;
    end
  end

  // SEGMENTS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_open <= 1'b0;
      segment <= 4'd0;
      parameter_set <= 1'b0;
      segment_frames <= 3'd0;
      mixed <= 1'b0;
      snap_load <= 1'b0;
    end else begin
      snap_load <= marker_taken;

      if (marker_taken) begin
        segment_open <= 1'b1;
        segment <= word_data[3:0];
        parameter_set <= ~parameter_set;
        segment_frames <= 3'd0;
        mixed <= branch != 8'd0;
      end else if (sweep_end) begin
        segment_open <= 1'b0;
      end else if (sample_taken & branch_full) begin
        if (mixed) begin
          mixed <= 1'b0;
        end else if (~segment_frames[2]) begin
          segment_frames <= segment_frames + 3'd1;
        end
      end
    end
  end

  assign snap_set = parameter_set;
  assign snap_segment = segment;

  // DRAIN
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_step <= PAD;
      drain_phase <= 1'b0;
      settle_count <= 7'd0;
      readout_start <= 1'b0;
    end else begin
      if (sweep_end) begin
        drain_step <= (branch == 8'd0) ? FLUSH_FIRST : PAD;
        drain_phase <= 1'b1;
        settle_count <= 7'd0;
      end else if (state == DRAIN) begin
        drain_phase <= ~drain_phase;
        if (frame_end) begin
          drain_step <= drain_step + 2'd1;
        end
        if (settle) begin
          settle_count <= settle_count + 7'd1;
        end
      end

      readout_start <= settle_done;
    end
  end

  // TOKEN OUTPUT
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch <= 8'd0;
      branch_full <= 1'b0;
      frame <= 3'd0;
      token_valid <= 1'b0;
      token_i <= 16'd0;
      token_q <= 16'd0;
      token_last <= 1'b0;
      token_tag <= 10'd0;
    end else begin
      token_valid <= token_next;

      if (token_next) begin
        branch <= branch + 8'd1;
        branch_full <= branch == 8'd254;
        token_i <= sample_taken ? word_data[31:16] : 16'd0;
        token_q <= sample_taken ? word_data[15:0] : 16'd0;
        token_last <= branch_full;
        token_tag <= {frame, flush, warm_up, parameter_set, segment};
      end

      if (frame_end) begin
        frame <= frame + 3'd1;
      end
    end
  end

  // CONFIGURATION OUTPUT
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_address <= 10'd0;
      config_value <= 16'd0;
      coef_write <= 1'b0;
      nf_write <= 1'b0;
    end else begin
      if (config_taken) begin
        config_address <= word_address[9:0];
        config_value <= word_data[15:0];
      end

      coef_write <= coef_write_next;
      nf_write <= nf_write_next;
    end
  end

  // The configuration registers take writes and requests straight from the decoded word and register
  // them at their own end, so that the long wires to their far side end in registers.
  assign cfg_write = cfg_write_next;
  assign cfg_space = word_space;
  assign cfg_address = word_address;
  assign cfg_value = word_data[15:0];
  assign readback_request = readback_next;
  assign coef_address = config_address;
  assign coef_value = config_value;
  assign nf_point = config_address;
  assign nf_value = config_value;
  assign readback_space = word_data[15:12];
  assign readback_address = word_data[11:0];

  // CLOCK ENABLES
  // Each gate stays open for a tail after the last token, write or done, long enough for the
  // unit's valid bits to run out before its clock stops.
  wire pfb_work = token_next | coef_write_next | (state == INIT);
  wire fft_work = token_next | (state == INIT);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pfb_tail <= 5'd0;
      fft_tail <= 6'd0;
      readout_tail <= 3'd0;
      pfb_clock_enable <= 1'b0;
      fft_clock_enable <= 1'b0;
      readout_clock_enable <= 1'b0;
    end else begin
      if (pfb_work) begin
        pfb_tail <= PFB_TAIL;
      end else if (pfb_tail != 5'd0) begin
        pfb_tail <= pfb_tail - 5'd1;
      end
      pfb_clock_enable <= pfb_work | (pfb_tail != 5'd0);

      if (fft_work) begin
        fft_tail <= FFT_TAIL;
      end else if (fft_tail != 6'd0) begin
        fft_tail <= fft_tail - 6'd1;
      end
      fft_clock_enable <= fft_work | (fft_tail != 6'd0);

      if (readout_done) begin
        readout_tail <= READOUT_TAIL;
      end else if (readout_tail != 3'd0) begin
        readout_tail <= readout_tail - 3'd1;
      end

      if (readout_open) begin
        readout_clock_enable <= 1'b1;
      end else if (readout_tail == 3'd1) begin
        readout_clock_enable <= 1'b0;
      end
    end
  end

endmodule
