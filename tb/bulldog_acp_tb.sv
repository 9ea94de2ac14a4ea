`timescale 1ns/1ps

module bulldog_acp_tb;

  // LIMITS
  localparam int STIMULUS_DEPTH = 65536;
  localparam int BINS_DEPTH = 65536;
  localparam int READOUT_DEPTH = 16384;
  localparam int READBACK_DEPTH = 4096;
  localparam int FRAME_DEPTH = 4096;
  localparam int INIT_CYCLES = 264;
  localparam int RESET_CYCLES = 4;
  localparam int LATENCY_LIMIT = 40;
  localparam int PASS_LIMIT = 1100;
  localparam int PASS_GAP = 64;
  localparam int MAX_PASSES = 12;
  localparam int FULL_RATE_FRAME = 512;
  localparam int DRAIN_BOUND = (256 + 512) * 2 + 200;
  localparam int FLAG_WINDOW = 32;
  localparam int QUIET_CYCLES = 300;
  localparam int CAPTURE_SETTLE = 400;
  localparam int CAPTURE_WINDOW = 16;

  localparam logic [63:0] STIMULUS_END = '1;
  localparam logic [47:0] BINS_END = '1;
  localparam logic [51:0] READOUT_END = '1;
  localparam logic [47:0] READBACK_END = '1;

  // west word types
  localparam logic [1:0] SAMPLE = 2'd0;
  localparam logic [1:0] CONFIG = 2'd1;
  localparam logic [1:0] SEGMENT_MARKER = 2'd2;
  localparam logic [1:0] SWEEP_MARKER = 2'd3;

  // east word types
  localparam logic [2:0] BIN_POWER = 3'd0;
  localparam logic [2:0] TRACE_POINT = 3'd1;
  localparam logic [2:0] CHANNEL_POWER = 3'd2;
  localparam logic [2:0] MASK_RESULT = 3'd3;
  localparam logic [2:0] READ_BACK = 3'd4;
  localparam logic [2:0] STATUS_WORD = 3'd5;

  // swp_overrun expectation
  localparam int FLAG_LOW = 0;
  localparam int FLAG_HIGH = 1;
  localparam int FLAG_FREE = 2;

  // stimulus stop modes
  localparam int RUN_TO_END = 0;
  localparam int STOP_AT_EDGE = 1;
  localparam int STOP_IN_READOUT = 2;

  // CLOCKS
  real period_ns;
  logic clk;
  logic scan_clk;
  bit clk_run = 1'b1;

  // The core clock stops low while clk_run is clear.
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.142;
    end
    forever begin
      #(period_ns / 2.0);
      clk = clk_run ? ~clk : 1'b0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever #20 scan_clk = ~scan_clk;
  end

  int edge_count;

  initial edge_count = 0;

  always @(posedge clk) edge_count = edge_count + 1;

  // DESIGN
  logic rst_n;
  logic scan_mode;
  logic ddc_valid;
  logic [1:0] ddc_type;
  logic [31:0] ddc_data;
  logic swp_trigger;
  logic swp_gate;
  wire res_valid;
  wire [2:0] res_type;
  wire [47:0] res_data;
  wire swp_overrun;
  wire [7:0] scan_out;

  bulldog_acp dut (
    .clk(clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .ddc_valid(ddc_valid),
    .ddc_type(ddc_type),
    .ddc_data(ddc_data),
    .res_valid(res_valid),
    .res_type(res_type),
    .res_data(res_data),
    .swp_trigger(swp_trigger),
    .swp_gate(swp_gate),
    .swp_overrun(swp_overrun)
  );

  // RUN STATE
  string test_name;
  int seed;
  int random_state;
  int miss_count;
  int miss_limit;
  bit monitor_on;
  bit in_reset;
  int reset_release;
  int edge_limit;
  int flag_expect;
  bit status_flag_free;
  bit carried_over;

  // CASE FILES
  logic [63:0] case_stimulus [0:STIMULUS_DEPTH-1];
  logic [47:0] case_bins [0:BINS_DEPTH-1];
  logic [51:0] case_readout [0:READOUT_DEPTH-1];
  logic [47:0] case_readback [0:READBACK_DEPTH-1];
  int case_events;
  int case_bins_count;
  int case_readout_count;
  int case_readback_count;
  int case_span;

  // EXPECTED STREAMS
  logic [47:0] expected_bins [0:BINS_DEPTH-1];
  logic [50:0] expected_readout [0:READOUT_DEPTH-1];
  logic [47:0] expected_readback [0:READBACK_DEPTH-1];
  int bins_total;
  int bins_seen;
  int readout_total;
  int readout_seen;
  int readback_total;
  int readback_seen;
  int extra_words;

  // FRAME LATENCY
  int frame_end_edge [0:FRAME_DEPTH-1];
  int frame_bin_zero_edge [0:FRAME_DEPTH-1];
  int frames_marked;
  int frames_measured;
  int frames_timed;
  int latency_first;
  int latency_worst;

  // READOUT PASSES
  bit pass_open;
  int pass_index;
  int pass_open_count;
  int pass_first;
  int pass_last;
  int pass_worst;
  int readout_first_edge;

  // REPORTING
  task automatic finish_run();
    $display("streams: bins %0d of %0d, readout %0d of %0d, read-back %0d of %0d, %0d extra words",
             bins_seen, bins_total, readout_seen, readout_total, readback_seen, readback_total, extra_words);
    if (pass_worst >= 0) begin
      $display("readout passes %0d, the longest %0d cycles", pass_open_count, pass_worst);
    end
    if (latency_first >= 0) begin
      $display("frame latency %0d cycles over %0d of %0d marked frames", latency_worst, frames_timed, frames_marked);
    end
    if (miss_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d misses", miss_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic miss(input string text);
    miss_count = miss_count + 1;
    $display("BENCH FAIL at edge %0d: %s", edge_count, text);
    $error("%s", text);
    if (miss_count >= miss_limit) begin
      finish_run();
    end
  endtask

  function automatic logic [7:0] bit_reverse(input logic [7:0] value);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = value[7 - i];
    end
    return result;
  endfunction

  function automatic string describe(input logic [2:0] kind, input logic [47:0] data);
    case (kind)
      BIN_POWER: return $sformatf("bin power P=%0d k=%0d segment=%0d warm-up=%0d frame=%0d",
                                  data[31:0], data[39:32], data[43:40], data[44], data[47:45]);
      TRACE_POINT: return $sformatf("trace point p=%0d v=%0d", data[45:36], data[35:0]);
      CHANNEL_POWER: return $sformatf("channel power c=%0d power=%0d", data[47:44], data[43:0]);
      MASK_RESULT: return $sformatf("mask result r=%0d fail=%0d peak=%0d", data[38:36], data[39], data[35:0]);
      READ_BACK: return $sformatf("read-back space=%0d address=%0h value=%0h", data[31:28], data[27:16], data[15:0]);
      STATUS_WORD: return $sformatf("status count=%0d overrun=%0d passes=%0d", data[15:0], data[16], data[20:17]);
      default: return $sformatf("type %0d", kind);
    endcase
  endfunction

  function automatic int next_random(input int bound);
    random_state = random_state * 1103515245 + 12345;
    return ((random_state >>> 8) & 32'h007fffff) % bound;
  endfunction

  // CASE LOADING
  function automatic bit file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    if (!file_present({folder, "stimulus.hex"}) || !file_present({folder, "expected_bins.hex"}) ||
        !file_present({folder, "expected_readout.hex"}) || !file_present({folder, "expected_readback.hex"})) begin
      miss($sformatf("case %s: a file of %s is missing", name, folder));
      finish_run();
    end

    for (int i = 0; i < STIMULUS_DEPTH; i++) case_stimulus[i] = STIMULUS_END;
    for (int i = 0; i < BINS_DEPTH; i++) case_bins[i] = BINS_END;
    for (int i = 0; i < READOUT_DEPTH; i++) case_readout[i] = READOUT_END;
    for (int i = 0; i < READBACK_DEPTH; i++) case_readback[i] = READBACK_END;
    $readmemh({folder, "stimulus.hex"}, case_stimulus);
    $readmemh({folder, "expected_bins.hex"}, case_bins);
    $readmemh({folder, "expected_readout.hex"}, case_readout);
    $readmemh({folder, "expected_readback.hex"}, case_readback);

    case_events = 0;
    while (case_events < STIMULUS_DEPTH && case_stimulus[case_events] !== STIMULUS_END) case_events++;
    case_bins_count = 0;
    while (case_bins_count < BINS_DEPTH && case_bins[case_bins_count] !== BINS_END) case_bins_count++;
    case_readout_count = 0;
    while (case_readout_count < READOUT_DEPTH && case_readout[case_readout_count] !== READOUT_END) case_readout_count++;
    case_readback_count = 0;
    while (case_readback_count < READBACK_DEPTH && case_readback[case_readback_count] !== READBACK_END) case_readback_count++;
    if (case_events == STIMULUS_DEPTH || case_bins_count == BINS_DEPTH ||
        case_readout_count == READOUT_DEPTH || case_readback_count == READBACK_DEPTH) begin
      miss($sformatf("case %s: a file has no terminator line", name));
      finish_run();
    end

    // Reserved stimulus bits must be zero and every wait after the first at least one edge.
    case_span = 0;
    for (int i = 0; i < case_events; i++) begin
      if ($isunknown(case_stimulus[i]) || case_stimulus[i][47:38] != 10'd0 ||
          (i > 0 && case_stimulus[i][63:48] == 16'd0)) begin
        miss($sformatf("case %s: stimulus line %0d is malformed (%h)", name, i + 1, case_stimulus[i]));
        finish_run();
      end
      case_span = case_span + int'(case_stimulus[i][63:48]);
    end
    $display("case %s: %0d events over %0d cycles, %0d bin-power, %0d readout and %0d read-back words",
             name, case_events, case_span, case_bins_count, case_readout_count, case_readback_count);
  endtask

  // EXPECTED STREAMS
  task automatic expect_case();
    if (bins_total + case_bins_count > BINS_DEPTH || readout_total + case_readout_count > READOUT_DEPTH ||
        readback_total + case_readback_count > READBACK_DEPTH) begin
      miss("expected streams overflow the bench's arrays");
      finish_run();
    end
    for (int i = 0; i < case_bins_count; i++) begin
      expected_bins[bins_total] = case_bins[i];
      bins_total++;
    end
    for (int i = 0; i < case_readout_count; i++) begin
      expected_readout[readout_total] = case_readout[i][50:0];
      readout_total++;
    end
    for (int i = 0; i < case_readback_count; i++) begin
      expected_readback[readback_total] = case_readback[i];
      readback_total++;
    end
  endtask

  task automatic expect_bin(input logic [47:0] data);
    expected_bins[bins_total] = data;
    bins_total++;
  endtask

  task automatic expect_readout(input logic [2:0] kind, input logic [47:0] data);
    expected_readout[readout_total] = {kind, data};
    readout_total++;
  endtask

  task automatic expect_readback(input int space, input int address, input int value);
    expected_readback[readback_total] = {16'd0, space[3:0], address[11:0], value[15:0]};
    readback_total++;
  endtask

  function automatic bit streams_complete();
    return bins_seen == bins_total && readout_seen == readout_total && readback_seen == readback_total;
  endfunction

  // Words in flight at a reset are lost, so their expectations are dropped.
  task automatic drop_in_flight();
    bins_total = bins_seen;
    readout_total = readout_seen;
    readback_total = readback_seen;
    while (frames_measured < frames_marked) begin
      frame_bin_zero_edge[frames_measured] = -1;
      frames_measured++;
    end
    pass_open = 1'b0;
    readout_first_edge = -1;
  endtask

  // FRAME LATENCY
  task automatic mark_frame_end(input int at);
    if (frames_marked == FRAME_DEPTH) begin
      miss("too many marked frames for the bench's arrays");
      finish_run();
    end
    frame_end_edge[frames_marked] = at;
    frame_bin_zero_edge[frames_marked] = -1;
    frames_marked++;
  endtask

  // Bin 0 belongs to the latest marked frame that ended before it. Older marked frames without a bin 0 gave
  // no bin-power words at all (OUTPUTS bit 0 clear), which the stream comparison checks.
  task automatic bin_zero_seen(input int at);
    int latency;
    int latest;
    latest = -1;
    for (int i = frames_measured; i < frames_marked; i++) begin
      if (frame_end_edge[i] < at) begin
        latest = i;
      end
    end
    if (latest < 0) begin
      return;
    end
    frames_timed++;
    frames_measured = latest + 1;
    latency = at - frame_end_edge[latest];
    frame_bin_zero_edge[latest] = at;
    if (latency > latency_worst) begin
      latency_worst = latency;
    end
    if (latency > LATENCY_LIMIT) begin
      miss($sformatf("frame ending at edge %0d: bin 0 at edge %0d, latency %0d over %0d",
                     at - latency, at, latency, LATENCY_LIMIT));
    end
    if (latency_first < 0) begin
      latency_first = latency;
    end else if (latency != latency_first) begin
      miss($sformatf("frame ending at edge %0d: latency %0d, earlier frames %0d",
                     at - latency, latency, latency_first));
    end
  endtask

  function automatic int worst_frame_cycles();
    int worst;
    worst = -1;
    for (int i = 1; i < frames_measured; i++) begin
      if (frame_bin_zero_edge[i] >= 0 && frame_bin_zero_edge[i - 1] >= 0 &&
          frame_end_edge[i] - frame_end_edge[i - 1] <= FULL_RATE_FRAME &&
          frame_bin_zero_edge[i] - frame_bin_zero_edge[i - 1] > worst) begin
        worst = frame_bin_zero_edge[i] - frame_bin_zero_edge[i - 1];
      end
    end
    return worst;
  endfunction

  // READOUT PASSES
  task automatic close_pass();
    int span;
    if (pass_open) begin
      span = pass_last - pass_first + 1;
      if (span > pass_worst) begin
        pass_worst = span;
      end
      if (span > PASS_LIMIT) begin
        miss($sformatf("readout pass %0d from edge %0d to %0d takes %0d cycles, over %0d",
                       pass_index, pass_first, pass_last, span, PASS_LIMIT));
      end
      pass_open = 1'b0;
    end
  endtask

  // A later pass reads every point again before its channel powers leave, so a long silence starts a pass.
  task automatic track_pass(input int at);
    if (!pass_open || at - pass_last > PASS_GAP) begin
      close_pass();
      pass_open = 1'b1;
      pass_index = pass_open_count;
      pass_open_count++;
      pass_first = at;
    end
    pass_last = at;
    if (readout_first_edge < 0) begin
      readout_first_edge = at;
    end
  endtask

  // EAST MONITOR
  // A case that runs again without a reset differs from its files in the frame number, in the warm-up
  // frames' powers (the filter history holds the previous sweep) and in the sweep count.
  task automatic check_bin(input int at);
    logic [47:0] got;
    if (bins_seen >= bins_total) begin
      miss($sformatf("extra bin-power word after %0d at edge %0d: %s", bins_seen, at, describe(res_type, res_data)));
      extra_words++;
    end else begin
      got = res_data;
      if (carried_over) begin
        got[47:45] = expected_bins[bins_seen][47:45];
        if (expected_bins[bins_seen][44]) begin
          got[31:0] = expected_bins[bins_seen][31:0];
        end
      end
      if (got !== expected_bins[bins_seen]) begin
        miss($sformatf("bin-power word %0d at edge %0d: got %h (%s), expected %h (%s)", bins_seen, at,
                       res_data, describe(res_type, res_data), expected_bins[bins_seen],
                       describe(BIN_POWER, expected_bins[bins_seen])));
      end
      bins_seen++;
    end
    if (res_data[39:32] == 8'd0) begin
      bin_zero_seen(at);
    end
  endtask

  task automatic check_readout(input int at);
    logic [50:0] expected;
    logic [50:0] got;
    got = {res_type, res_data};
    if (readout_seen >= readout_total) begin
      miss($sformatf("extra readout word after %0d at edge %0d: %s", readout_seen, at, describe(res_type, res_data)));
      extra_words++;
    end else begin
      expected = expected_readout[readout_seen];
      if (status_flag_free && res_type == STATUS_WORD) begin
        got[16] = expected[16];
      end
      if (carried_over && res_type == STATUS_WORD) begin
        got[15:0] = expected[15:0];
      end
      if (got !== expected) begin
        miss($sformatf("readout word %0d at edge %0d: got %h (%s), expected %h (%s)", readout_seen, at,
                       {res_type, res_data}, describe(res_type, res_data), expected,
                       describe(expected[50:48], expected[47:0])));
      end
      readout_seen++;
    end
  endtask

  task automatic check_readback(input int at);
    if (readback_seen >= readback_total) begin
      miss($sformatf("extra read-back word after %0d at edge %0d: %s", readback_seen, at, describe(res_type, res_data)));
      extra_words++;
    end else begin
      if (res_data !== expected_readback[readback_seen]) begin
        miss($sformatf("read-back word %0d at edge %0d: got %h (%s), expected %h (%s)", readback_seen, at,
                       res_data, describe(res_type, res_data), expected_readback[readback_seen],
                       describe(READ_BACK, expected_readback[readback_seen])));
      end
      readback_seen++;
    end
  endtask

  // A word that the pins carry at this falling edge is sampled at the next rising edge.
  task automatic observe(input int at);
    if (in_reset) begin
      if (res_valid !== 1'b0 || res_type !== 3'd0 || res_data !== 48'd0 || swp_overrun !== 1'b0) begin
        miss($sformatf("outputs not low during reset: res_valid=%b res_type=%0d res_data=%h swp_overrun=%b",
                       res_valid, res_type, res_data, swp_overrun));
      end
      return;
    end

    if (scan_mode === 1'b0 && scan_out !== 8'd0) begin
      miss($sformatf("scan_out %b while scan_mode is low at edge %0d", scan_out, at));
    end
    if ($isunknown(res_valid) || $isunknown(swp_overrun)) begin
      miss($sformatf("unknown output after reset: res_valid=%b swp_overrun=%b", res_valid, swp_overrun));
    end
    if (flag_expect == FLAG_LOW && swp_overrun !== 1'b0) begin
      miss($sformatf("swp_overrun high at edge %0d where no error was made", at));
    end
    if (flag_expect == FLAG_HIGH && swp_overrun !== 1'b1) begin
      miss($sformatf("swp_overrun low at edge %0d before a clear", at));
    end

    if (res_valid !== 1'b1) begin
      if (res_data !== 48'd0) begin
        miss($sformatf("res_data %h while res_valid is low at edge %0d", res_data, at));
      end
      if (res_type !== 3'd0) begin
        miss($sformatf("res_type %0d while res_valid is low at edge %0d", res_type, at));
      end
    end else begin
      case (res_type)
        BIN_POWER: check_bin(at);
        TRACE_POINT, CHANNEL_POWER, MASK_RESULT: begin
          track_pass(at);
          check_readout(at);
        end
        STATUS_WORD: begin
          close_pass();
          check_readout(at);
        end
        READ_BACK: check_readback(at);
        default: miss($sformatf("word of unknown type %b at edge %0d, data %h", res_type, at, res_data));
      endcase
    end
  endtask

  always @(negedge clk) begin
    if (monitor_on) begin
      observe(edge_count + 1);
    end
  end

  // WATCHDOG
  always @(negedge clk) begin
    if (edge_count > edge_limit) begin
      miss($sformatf("watchdog: edge %0d reached", edge_count));
      finish_run();
    end
  end

  // WEST DRIVE
  task automatic drive_idle();
    ddc_valid = 1'b0;
    ddc_type = 2'd0;
    ddc_data = 32'd0;
    swp_trigger = 1'b0;
  endtask

  task automatic drive_word(input logic [1:0] kind, input logic [31:0] data);
    ddc_valid = 1'b1;
    ddc_type = kind;
    ddc_data = data;
    swp_trigger = 1'b0;
  endtask

  task automatic step(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      drive_idle();
    end
  endtask

  task automatic send(input logic [1:0] kind, input logic [31:0] data, output int at);
    @(negedge clk);
    drive_word(kind, data);
    at = edge_count + 1;
  endtask

  task automatic pulse_trigger(output int at);
    @(negedge clk);
    drive_idle();
    swp_trigger = 1'b1;
    at = edge_count + 1;
  endtask

  // Returns at the falling edge just before rising edge at, so that the caller drives that edge.
  task automatic reach_edge(input int at);
    if (edge_count + 1 > at) begin
      miss($sformatf("edge %0d already passed", at));
      return;
    end
    @(negedge clk);
    while (edge_count + 1 < at) begin
      drive_idle();
      @(negedge clk);
    end
    drive_idle();
  endtask

  function automatic logic [31:0] config_word(input int space, input int address, input int value);
    return {space[3:0], address[11:0], value[15:0]};
  endfunction

  task automatic request_read_back(input int space, input int address, input int value);
    int at;
    send(CONFIG, config_word(8, 0, {space[3:0], address[11:0]}), at);
    expect_readback(space, address, value);
    step(3);
  endtask

  task automatic write_register(input int space, input int address, input int value);
    int at;
    send(CONFIG, config_word(space, address, value), at);
    step(3);
  endtask

  task automatic wait_streams(input int timeout, input string what);
    int limit;
    limit = edge_count + timeout;
    while (!streams_complete()) begin
      @(negedge clk);
      drive_idle();
      if (edge_count > limit) begin
        if (bins_seen < bins_total) begin
          $display("  next bin-power word expected: %h (%s)", expected_bins[bins_seen],
                   describe(BIN_POWER, expected_bins[bins_seen]));
        end
        if (readout_seen < readout_total) begin
          $display("  next readout word expected: %h (%s)", expected_readout[readout_seen],
                   describe(expected_readout[readout_seen][50:48], expected_readout[readout_seen][47:0]));
        end
        miss($sformatf("%s: words missing after %0d cycles: bins %0d of %0d, readout %0d of %0d, read-back %0d of %0d",
                       what, timeout, bins_seen, bins_total, readout_seen, readout_total, readback_seen, readback_total));
        return;
      end
    end
  endtask

  // RESET
  // The reset is asserted and released a quarter period after a falling edge, away from both clock edges.
  task automatic apply_reset(input int cycles);
    @(negedge clk);
    drive_idle();
    swp_gate = 1'b0;
    #(period_ns / 4.0);
    rst_n = 1'b0;
    in_reset = 1'b1;
    monitor_on = 1'b1;
    drop_in_flight();
    #(period_ns / 8.0);
    if (res_valid !== 1'b0 || res_type !== 3'd0 || res_data !== 48'd0 || swp_overrun !== 1'b0) begin
      miss($sformatf("outputs not cleared by reset assertion: res_valid=%b res_type=%0d res_data=%h swp_overrun=%b",
                     res_valid, res_type, res_data, swp_overrun));
    end
    repeat (cycles) @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    in_reset = 1'b0;
    reset_release = edge_count + 1;
  endtask

  // CASE PLAYBACK
  task automatic play_case(input int base, input int stop_mode, input int stop_value, output bit stopped);
    int index;
    int next_edge;
    logic [63:0] event_word;
    stopped = 1'b0;
    index = 0;
    readout_first_edge = -1;
    next_edge = base + int'(case_stimulus[0][63:48]);
    edge_limit = next_edge + case_span + DRAIN_BOUND + MAX_PASSES * PASS_LIMIT + 20000;
    if (edge_count + 1 > next_edge) begin
      miss("case started late");
    end

    while (index < case_events || stop_mode == STOP_IN_READOUT) begin
      @(negedge clk);
      if ((stop_mode == STOP_AT_EDGE && edge_count + 1 >= stop_value) ||
          (stop_mode == STOP_IN_READOUT && readout_first_edge >= 0 && edge_count + 1 >= readout_first_edge + stop_value)) begin
        drive_idle();
        stopped = 1'b1;
        return;
      end
      if (index < case_events && edge_count + 1 == next_edge) begin
        event_word = case_stimulus[index];
        swp_trigger = event_word[36];
        swp_gate = event_word[35];
        ddc_valid = event_word[34];
        ddc_type = event_word[34] ? event_word[33:32] : 2'd0;
        ddc_data = event_word[34] ? event_word[31:0] : 32'd0;
        if (event_word[37]) begin
          mark_frame_end(next_edge);
        end
        index++;
        if (index < case_events) begin
          next_edge = next_edge + int'(case_stimulus[index][63:48]);
        end
      end else begin
        drive_idle();
        if (index >= case_events && edge_count > next_edge + DRAIN_BOUND + MAX_PASSES * PASS_LIMIT) begin
          miss("no readout word came to stop the case in");
          return;
        end
      end
    end
    @(negedge clk);
    drive_idle();
  endtask

  task automatic finish_case(input string name);
    wait_streams(DRAIN_BOUND + MAX_PASSES * PASS_LIMIT + 1000, name);
    step(QUIET_CYCLES);
  endtask

  task automatic run_case(input string name);
    bit stopped;
    load_case(name);
    apply_reset(2 * RESET_CYCLES);
    expect_case();
    play_case(reset_release + INIT_CYCLES, RUN_TO_END, 0, stopped);
    finish_case(name);
    if (name == "workload") begin
      if (worst_frame_cycles() < 0 || pass_worst < 0 || latency_first < 0) begin
        miss("workload gave no frame pair at full rate, readout pass or frame latency to measure");
      end else begin
        $display("FIGURE frame_cycles %0d", worst_frame_cycles());
        $display("FIGURE readout_cycles %0d", pass_worst);
        $display("FIGURE frame_latency %0d", latency_worst);
      end
    end
  endtask

  // OVERRUN
  task automatic flag_rises(input string what);
    flag_expect = FLAG_FREE;
    step(FLAG_WINDOW);
    if (swp_overrun !== 1'b1) begin
      miss($sformatf("swp_overrun did not rise within %0d cycles of %s", FLAG_WINDOW, what));
    end
    flag_expect = FLAG_HIGH;
  endtask

  task automatic clear_flag(input string what);
    int at;
    send(CONFIG, config_word(0, 3, 0), at);
    flag_expect = FLAG_FREE;
    step(FLAG_WINDOW);
    if (swp_overrun !== 1'b0) begin
      miss($sformatf("swp_overrun not cleared by CLEAR at edge %0d after %s", at, what));
    end
    flag_expect = FLAG_LOW;
  endtask

  task automatic expect_empty_readout(input int sweeps);
    for (int p = 0; p < 1024; p++) begin
      expect_readout(TRACE_POINT, {2'b00, p[9:0], 36'd0});
    end
    expect_readout(STATUS_WORD, {27'd0, 4'd1, 1'b0, sweeps[15:0]});
  endtask

  task automatic run_overrun();
    int at;
    int status_at;
    apply_reset(2 * RESET_CYCLES);
    flag_expect = FLAG_LOW;
    edge_limit = reset_release + 30000;
    reach_edge(reset_release + INIT_CYCLES);

    // two west words one cycle apart in idle, then a third
    drive_word(CONFIG, config_word(1, 16'h010, 16'h1234));
    send(CONFIG, config_word(1, 16'h020, 16'h5678), at);
    flag_expect = FLAG_FREE;
    send(CONFIG, config_word(1, 16'h040, 16'h9abc), at);
    flag_rises("two west words one cycle apart");
    request_read_back(1, 16'h010, 16'h1234);
    request_read_back(1, 16'h020, 16'h1000);
    request_read_back(1, 16'h040, 16'h1000);
    request_read_back(0, 4, 16'h0009);
    clear_flag("two west words one cycle apart");
    request_read_back(0, 4, 16'h0001);
    wait_streams(200, "read-back in idle");

    // sweep A: trigger in the sweep, then a noise-floor write
    pulse_trigger(at);
    step(20);
    request_read_back(0, 4, 16'h0002);
    pulse_trigger(at);
    flag_rises("a trigger in a sweep");
    request_read_back(0, 4, 16'h000a);
    clear_flag("a trigger in a sweep");
    send(CONFIG, config_word(7, 5, 16'h0042), at);
    flag_rises("a noise-floor write in a sweep");
    request_read_back(7, 5, 0);
    request_read_back(0, 4, 16'h000a);
    clear_flag("a noise-floor write in a sweep");
    wait_streams(200, "read-back in a sweep");
    send(SWEEP_MARKER, 0, at);
    step(100);

    // trigger in drain; the discard takes a segment write and a CLEAR and ends at the sweep marker
    pulse_trigger(at);
    flag_rises("a trigger in drain");
    write_register(1, 16'h030, 16'hbeef);
    write_register(0, 3, 0);
    step(FLAG_WINDOW);
    send(SWEEP_MARKER, 0, at);
    step(1);
    write_register(1, 16'h070, 16'h0777);
    clear_flag("a trigger in drain");

    // triggers in the first and last cycle of the pass, a read-back request between them
    expect_empty_readout(1);
    status_flag_free = 1'b1;
    @(negedge clk);
    drive_idle();
    while (!(res_valid === 1'b1 && res_type === TRACE_POINT)) begin
      if (edge_count > reset_release + 20000) begin
        miss("no readout pass after sweep A");
        finish_run();
      end
      @(negedge clk);
      drive_idle();
    end
    swp_trigger = 1'b1;
    $display("sweep A: pass starts at edge %0d, trigger there", edge_count + 1);
    flag_rises("a trigger in the first cycle of a readout pass");
    send(SWEEP_MARKER, 0, at);
    step(1);
    clear_flag("a trigger in the first cycle of a readout pass");
    send(CONFIG, config_word(8, 0, {4'd0, 12'd4}), at);
    flag_rises("a read-back request in readout");
    clear_flag("a read-back request in readout");
    @(negedge clk);
    drive_idle();
    while (!(res_valid === 1'b1 && res_type === TRACE_POINT && res_data[45:36] === 10'd1023)) begin
      if (edge_count > reset_release + 20000) begin
        miss("no last trace point in sweep A");
        finish_run();
      end
      @(negedge clk);
      drive_idle();
    end
    swp_trigger = 1'b1;
    $display("sweep A: pass ends at edge %0d, trigger there", edge_count + 1);
    flag_rises("a trigger in the last cycle of a readout pass");
    wait_streams(PASS_LIMIT, "readout of sweep A");
    status_flag_free = 1'b0;
    send(SWEEP_MARKER, 0, at);
    step(1);
    clear_flag("a trigger in the last cycle of a readout pass");
    request_read_back(1, 16'h030, 16'h1000);
    request_read_back(1, 16'h070, 16'h0777);
    request_read_back(7, 5, 0);
    request_read_back(0, 4, 16'h0101);
    wait_streams(200, "read-back after sweep A");

    // sweep B: a segment of one frame of zero samples
    pulse_trigger(at);
    swp_gate = 1'b1;
    step(20);
    request_read_back(0, 4, 16'h0102);
    send(SEGMENT_MARKER, 0, at);
    step(1);
    for (int i = 0; i < 256; i++) begin
      send(SAMPLE, 0, at);
      step(1);
    end
    mark_frame_end(at);
    for (int p = 0; p < 256; p++) begin
      expect_bin({3'd2, 1'b1, 4'd0, bit_reverse(p[7:0]), 32'd0});
    end
    send(SEGMENT_MARKER, 1, at);
    flag_rises("a segment of one frame");
    clear_flag("a segment of one frame");
    send(SWEEP_MARKER, 0, at);
    swp_gate = 1'b0;
    flag_rises("a segment of no frame closed by the sweep marker");
    clear_flag("a segment of no frame closed by the sweep marker");
    expect_empty_readout(2);

    // a trigger one cycle after the readout ends starts sweep C
    @(negedge clk);
    drive_idle();
    while (!(res_valid === 1'b1 && res_type === STATUS_WORD)) begin
      if (edge_count > reset_release + 25000) begin
        miss("no status word after sweep B");
        finish_run();
      end
      @(negedge clk);
      drive_idle();
    end
    status_at = edge_count + 1;
    pulse_trigger(at);
    $display("sweep B: status word at edge %0d, trigger at edge %0d", status_at, at);
    step(20);
    request_read_back(0, 4, 16'h0202);
    send(SWEEP_MARKER, 0, at);
    step(1);
    expect_empty_readout(3);
    wait_streams(DRAIN_BOUND + 2 * PASS_LIMIT, "sweep C");
    request_read_back(0, 4, 16'h0301);
    wait_streams(200, "read-back after sweep C");
    step(QUIET_CYCLES);
  endtask

  // SCAN CAPTURE MODE
  // With scan_mode high and scan_en low every flop takes its functional input, clocked by scan_clk,
  // and rst_n reaches the flops without the synchronizer. The core clock is stopped, so every word
  // seen here was made on scan_clk alone. The words are checked at the falling edges of scan_clk.
  task automatic capture_outputs_quiet(input string what);
    if (res_valid !== 1'b0 || res_type !== 3'd0 || res_data !== 48'd0 || swp_overrun !== 1'b0) begin
      miss($sformatf("capture mode, %s: res_valid=%b res_type=%0d res_data=%h swp_overrun=%b",
                     what, res_valid, res_type, res_data, swp_overrun));
    end
  endtask

  task automatic capture_step(input int cycles, input string what);
    repeat (cycles) begin
      @(negedge scan_clk);
      drive_idle();
      capture_outputs_quiet(what);
    end
  endtask

  task automatic capture_read_back(input int space, input int address, input int value);
    logic [47:0] expected;
    int found;
    expected = {16'd0, space[3:0], address[11:0], value[15:0]};
    @(negedge scan_clk);
    drive_word(CONFIG, config_word(8, 0, {space[3:0], address[11:0]}));
    found = 0;
    for (int i = 0; i < CAPTURE_WINDOW; i++) begin
      @(negedge scan_clk);
      drive_idle();
      if (res_valid === 1'b1) begin
        found++;
        if (res_type !== READ_BACK || res_data !== expected) begin
          miss($sformatf("capture mode: got %s, expected %s", describe(res_type, res_data),
                         describe(READ_BACK, expected)));
        end
      end else if (res_data !== 48'd0 || swp_overrun !== 1'b0) begin
        capture_outputs_quiet("waiting for a read-back word");
      end
    end
    if (found != 1) begin
      miss($sformatf("capture mode: %0d read-back words for space %0d address %0h", found, space, address));
    end
  endtask

  task automatic run_capture();
    // core clock stopped low, root clock switched while both clocks are low
    @(negedge clk);
    drive_idle();
    swp_gate = 1'b0;
    clk_run = 1'b0;
    @(negedge scan_clk);
    scan_mode = 1'b1;
    $display("scan capture mode from %0.1f ns", $realtime);

    // reset on scan_clk
    #10;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) begin
      @(negedge scan_clk);
      capture_outputs_quiet("in reset");
    end
    #10;
    rst_n = 1'b1;
    capture_step(CAPTURE_SETTLE, "after reset");

    // a write and read-backs, including the entry written before the reset
    @(negedge scan_clk);
    drive_word(CONFIG, config_word(1, 16'h090, 16'h2468));
    capture_step(3, "after a write");
    capture_read_back(1, 16'h090, 16'h2468);
    capture_read_back(1, 16'h0a0, 16'h1000);
    capture_read_back(0, 4, 16'h0001);

    // back to the core clock
    @(negedge scan_clk);
    scan_mode = 1'b0;
    clk_run = 1'b1;
    $display("scan capture mode left at %0.1f ns", $realtime);
  endtask

  // RESET RUN
  task automatic check_after_reset(input bit accepted_edge);
    if (accepted_edge) begin
      reach_edge(reset_release + INIT_CYCLES);
      drive_word(CONFIG, config_word(1, 16'h060, 16'h5a5a));
      step(1);
      request_read_back(1, 16'h060, 16'h5a5a);
      request_read_back(0, 4, 16'h0001);
      write_register(1, 16'h060, 16'h1000);
      request_read_back(1, 16'h060, 16'h1000);
    end else begin
      reach_edge(reset_release + INIT_CYCLES - 1);
      drive_word(CONFIG, config_word(1, 16'h050, 16'ha5a5));
      swp_trigger = 1'b1;
      step(2);
      request_read_back(1, 16'h050, 16'h1000);
      request_read_back(0, 4, 16'h0001);
    end
    wait_streams(200, "read-back after reset");
  endtask

  task automatic run_short(input string what);
    bit stopped;
    flag_expect = FLAG_FREE;
    expect_case();
    play_case(edge_count + 8, RUN_TO_END, 0, stopped);
    finish_case({"short after reset ", what});
  endtask

  task automatic run_reset();
    bit stopped;
    int trigger_offset;
    int marker_offset;
    int offset;
    load_case("short");

    // sweep of short, to reset inside it
    trigger_offset = -1;
    marker_offset = -1;
    offset = 0;
    for (int i = 0; i < case_events; i++) begin
      offset = offset + int'(case_stimulus[i][63:48]);
      if (trigger_offset < 0 && case_stimulus[i][36]) begin
        trigger_offset = offset;
      end
      if (trigger_offset >= 0 && marker_offset < 0 && case_stimulus[i][34] && case_stimulus[i][33:32] == SWEEP_MARKER) begin
        marker_offset = offset;
      end
    end
    if (trigger_offset < 0 || marker_offset <= trigger_offset + 1) begin
      miss("case short has no sweep to reset in");
      finish_run();
    end

    // from an arbitrary start: random west traffic before the first reset
    edge_limit = 400000;
    repeat (50 + next_random(950)) begin
      @(negedge clk);
      drive_idle();
      if (next_random(3) == 0) begin
        drive_word(next_random(4), next_random(65536) * 65536 + next_random(65536));
      end
      swp_trigger = next_random(8) == 0;
      swp_gate = next_random(2) == 0;
    end
    $display("reset from an arbitrary start at edge %0d", edge_count + 1);
    apply_reset(RESET_CYCLES);
    flag_expect = FLAG_LOW;
    check_after_reset(1'b0);
    run_short("from an arbitrary start");

    // alone in idle
    step(20 + next_random(50));
    $display("reset in idle at edge %0d", edge_count + 1);
    apply_reset(RESET_CYCLES);
    flag_expect = FLAG_LOW;
    check_after_reset(1'b1);
    run_short("in idle");

    // in mid-traffic during a sweep
    flag_expect = FLAG_FREE;
    carried_over = 1'b1;
    expect_case();
    offset = edge_count + 8;
    play_case(offset, STOP_AT_EDGE, offset + trigger_offset + 1 + next_random(marker_offset - trigger_offset - 1), stopped);
    $display("reset in a sweep at edge %0d", edge_count + 1);
    apply_reset(RESET_CYCLES);
    carried_over = 1'b0;
    flag_expect = FLAG_LOW;
    check_after_reset(1'b0);
    run_short("in a sweep");

    // in mid-traffic during a readout
    flag_expect = FLAG_FREE;
    carried_over = 1'b1;
    expect_case();
    play_case(edge_count + 8, STOP_IN_READOUT, 1 + next_random(1000), stopped);
    if (!stopped) begin
      miss("short gave no readout to reset in");
    end
    $display("reset in a readout at edge %0d", edge_count + 1);
    apply_reset(RESET_CYCLES);
    carried_over = 1'b0;
    flag_expect = FLAG_LOW;
    check_after_reset(1'b1);
    run_short("in a readout");

    // scan capture mode, which must clear the entry written here, then functional mode again
    write_register(1, 16'h0a0, 16'h7777);
    request_read_back(1, 16'h0a0, 16'h7777);
    wait_streams(200, "read-back before capture mode");
    step(20);
    monitor_on = 1'b0;
    run_capture();
    apply_reset(RESET_CYCLES);
    flag_expect = FLAG_LOW;
    check_after_reset(1'b1);
    request_read_back(1, 16'h090, 16'h1000);
    wait_streams(200, "read-back after capture mode");
  endtask

  // MAIN
  initial begin
    rst_n = 1'b1;
    scan_mode = 1'b0;
    ddc_valid = 1'b0;
    ddc_type = 2'd0;
    ddc_data = 32'd0;
    swp_trigger = 1'b0;
    swp_gate = 1'b0;
    miss_count = 0;
    monitor_on = 1'b0;
    in_reset = 1'b0;
    reset_release = 0;
    edge_limit = 400000;
    flag_expect = FLAG_FREE;
    status_flag_free = 1'b0;
    carried_over = 1'b0;
    bins_total = 0;
    bins_seen = 0;
    readout_total = 0;
    readout_seen = 0;
    readback_total = 0;
    readback_seen = 0;
    extra_words = 0;
    frames_marked = 0;
    frames_measured = 0;
    frames_timed = 0;
    latency_first = -1;
    latency_worst = -1;
    pass_open = 1'b0;
    pass_index = 0;
    pass_open_count = 0;
    pass_first = 0;
    pass_last = 0;
    pass_worst = -1;
    readout_first_edge = -1;
    case_events = 0;
    case_span = 0;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.142;
    end
    if (!$value$plusargs("miss_limit=%d", miss_limit)) begin
      miss_limit = 20;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = seed * 7919 + 17;
    $display("run %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    // The clock runs with rst_n high first, so that the reset synchronizer's output has an edge to fall on.
    // Flops behind a closed clock gate see no clock during reset and are cleared only by that edge.
    repeat (3) @(negedge clk);

    if (test_name == "overrun") begin
      run_overrun();
    end else if (test_name == "reset") begin
      run_reset();
    end else begin
      run_case(test_name);
    end
    finish_run();
  end

endmodule
