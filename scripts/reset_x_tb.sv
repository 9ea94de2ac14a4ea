`timescale 1ns/10ps
module reset_x_tb;

  localparam real PERIOD = 7.142;
  localparam RESET_CYCLES = 4;           // the specified minimum
  localparam INIT_CYCLES = 264;          // edge R to the first edge of idle
  localparam IDLE_CYCLES = 64;

  reg clk = 1'b0;
  reg rst_n = 1'b1;
  wire res_valid;
  wire [2:0] res_type;
  wire [47:0] res_data;
  wire swp_overrun;
  wire [7:0] scan_out;

  bulldog_acp dut (
    .clk(clk),
    .scan_clk(1'b0),
    .rst_n(rst_n),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .ddc_valid(1'b0),
    .ddc_type(2'b00),
    .ddc_data(32'd0),
    .res_valid(res_valid),
    .res_type(res_type),
    .res_data(res_data),
    .swp_trigger(1'b0),
    .swp_gate(1'b0),
    .swp_overrun(swp_overrun)
  );

  always #(PERIOD / 2) clk = ~clk;

  // CONTROL OUTPUTS
  integer unknown [4];
  string names [4] = '{"res_valid", "res_type", "swp_overrun", "scan_out"};
  integer total;

  task automatic sample(input string phase, input integer cycle);
    logic [7:0] values [4];
    values[0] = {7'd0, res_valid};
    values[1] = {5'd0, res_type};
    values[2] = {7'd0, swp_overrun};
    values[3] = scan_out;
    for (int output_index = 0; output_index < 4; output_index++) begin
      if ($isunknown(values[output_index])) begin
        if (unknown[output_index] == 0) begin
          $display("reset: %s unknown in cycle %0d of %s", names[output_index], cycle, phase);
        end
        unknown[output_index]++;
      end
    end
  endtask

  task automatic run_phase(input string phase, input integer cycles);
    integer earlier;
    earlier = unknown[0] + unknown[1] + unknown[2] + unknown[3];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      sample(phase, cycle);
    end
    total = unknown[0] + unknown[1] + unknown[2] + unknown[3];
    $display("reset: phase %s cycles %0d unknown %0d", phase, cycles, total - earlier);
  endtask

  // SEQUENCE
  // The netlist starts from unknown registers and memories, which the outputs show before reset.
  // Outputs are judged from the first falling edge after rst_n falls, since the reset clears
  // registers asynchronously.
  initial begin
    for (int output_index = 0; output_index < 4; output_index++) begin
      unknown[output_index] = 0;
    end
    run_phase("start", 2);
    for (int output_index = 0; output_index < 4; output_index++) begin
      unknown[output_index] = 0;
    end
    #1 rst_n = 1'b0;
    run_phase("reset", RESET_CYCLES);
    rst_n = 1'b1;
    run_phase("init", INIT_CYCLES);
    run_phase("idle", IDLE_CYCLES);

    if (total != 0) begin
      $error("reset: control outputs unknown in %0d samples", total);
    end else begin
      $display("reset: no control output unknown in %0d cycles", RESET_CYCLES + INIT_CYCLES + IDLE_CYCLES);
    end
    $finish;
  end

endmodule
