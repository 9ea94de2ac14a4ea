// Load phases of the trace banks' two-cycle update paths, checked on the stitch with free inputs.
module bank_loop_check (
  input clk,
  input rst_n,
  input init_active,
  input [7:0] init_address,
  input bin_valid,
  input [31:0] bin_power,
  input [7:0] bin_index,
  input [9:0] bin_tag,
  input [45:0] param_set0,
  input [45:0] param_set1,
  input [255:0] taper_table,
  input nf_write,
  input [9:0] nf_point,
  input [15:0] nf_value,
  input trace_read,
  input [9:0] trace_read_point,
  input trace_clear,
  input [9:0] trace_clear_point
);

  wire trace_data_valid;
  wire [35:0] trace_acc;
  wire [15:0] trace_nf;

  stitch u_stitch (
    .clk(clk),
    .rst_n(rst_n),
    .init_active(init_active),
    .init_address(init_address),
    .bin_valid(bin_valid),
    .bin_power(bin_power),
    .bin_index(bin_index),
    .bin_tag(bin_tag),
    .param_set0(param_set0),
    .param_set1(param_set1),
    .taper_table(taper_table),
    .nf_write(nf_write),
    .nf_point(nf_point),
    .nf_value(nf_value),
    .trace_read(trace_read),
    .trace_read_point(trace_read_point),
    .trace_clear(trace_clear),
    .trace_clear_point(trace_clear_point),
    .trace_data_valid(trace_data_valid),
    .trace_acc(trace_acc),
    .trace_nf(trace_nf)
  );

  // RESET FIRST
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started)
      assume (!rst_n);
  end

  // ONE CHECK PER BANK
  bank_phase_check u_check0 (
    .clk(clk),
    .rst_n(rst_n),
    .phase(u_stitch.phase),
    .update_select(u_stitch.u_bank0.update_select),
    .memory_enable(u_stitch.u_bank0.memory_enable),
    .write_request(u_stitch.u_bank0.write_request),
    .stored_word(u_stitch.u_bank0.stored_word[35:0]),
    .value(u_stitch.u_bank0.value),
    .peak(u_stitch.u_bank0.peak),
    .forward(u_stitch.u_bank0.forward),
    .result(u_stitch.u_bank0.result)
  );

  bank_phase_check u_check1 (
    .clk(clk),
    .rst_n(rst_n),
    .phase(u_stitch.phase),
    .update_select(u_stitch.u_bank1.update_select),
    .memory_enable(u_stitch.u_bank1.memory_enable),
    .write_request(u_stitch.u_bank1.write_request),
    .stored_word(u_stitch.u_bank1.stored_word[35:0]),
    .value(u_stitch.u_bank1.value),
    .peak(u_stitch.u_bank1.peak),
    .forward(u_stitch.u_bank1.forward),
    .result(u_stitch.u_bank1.result)
  );

  bank_phase_check u_check2 (
    .clk(clk),
    .rst_n(rst_n),
    .phase(u_stitch.phase),
    .update_select(u_stitch.u_bank2.update_select),
    .memory_enable(u_stitch.u_bank2.memory_enable),
    .write_request(u_stitch.u_bank2.write_request),
    .stored_word(u_stitch.u_bank2.stored_word[35:0]),
    .value(u_stitch.u_bank2.value),
    .peak(u_stitch.u_bank2.peak),
    .forward(u_stitch.u_bank2.forward),
    .result(u_stitch.u_bank2.result)
  );

  bank_phase_check u_check3 (
    .clk(clk),
    .rst_n(rst_n),
    .phase(u_stitch.phase),
    .update_select(u_stitch.u_bank3.update_select),
    .memory_enable(u_stitch.u_bank3.memory_enable),
    .write_request(u_stitch.u_bank3.write_request),
    .stored_word(u_stitch.u_bank3.stored_word[35:0]),
    .value(u_stitch.u_bank3.value),
    .peak(u_stitch.u_bank3.peak),
    .forward(u_stitch.u_bank3.forward),
    .result(u_stitch.u_bank3.result)
  );

endmodule

// Phase rules of one bank. Its two-cycle paths launch and capture at edges where the stitch's phase
// falls. The macro takes the add-or-max as write data at the edge that ends a cycle with update_select set.
module bank_phase_check (
  input clk,
  input rst_n,
  input phase,
  input update_select,
  input memory_enable,
  input write_request,
  input [35:0] stored_word,
  input [35:0] value,
  input peak,
  input forward,
  input [35:0] result
);

  // PREVIOUS CYCLE
  reg last_reset_high = 1'b0;
  reg last_update_select;
  reg [35:0] last_stored_word;
  reg [35:0] last_value;
  reg last_peak;
  reg last_forward;
  reg [35:0] last_result;

  always @(posedge clk) begin
    last_reset_high <= rst_n;
    last_update_select <= update_select;
    last_stored_word <= stored_word;
    last_value <= value;
    last_peak <= peak;
    last_forward <= forward;
    last_result <= result;
  end

  // Out of reset in this cycle and the one before
  wire steady = rst_n && last_reset_high;

  wire operands_changed = (value != last_value) || (peak != last_peak) || (forward != last_forward);
  wire held = (stored_word == last_stored_word) && (value == last_value) && (peak == last_peak) &&
              (forward == last_forward) && (result == last_result);

  // PROPERTIES
  always @* begin
    if (update_select) begin
      write_at_phase_fall: assert (phase);
      write_reaches_macro: assert (memory_enable && write_request);
    end
    if (steady && update_select)
      operands_held_to_write: assert (held);
    if (steady && operands_changed)
      operands_load_at_phase_fall: assert (!phase);
    if (steady && result != last_result)
      result_loads_at_write: assert (last_update_select);
  end

  // REACHED
  always @* begin
    if (steady) begin
      update_written: cover (update_select);
      forwarded_update_written: cover (update_select && forward);
    end
  end

endmodule
