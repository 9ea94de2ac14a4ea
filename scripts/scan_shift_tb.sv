`timescale 1ns/10ps
module scan_shift_tb;

  localparam CHAINS = 8;
  localparam MAX_SHIFTS = 16384;
  localparam real SCAN_PERIOD = 40.0;

  reg scan_clk = 1'b0;
  reg rst_n = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs rest while the chains shift.
  bulldog_acp dut (
    .clk(1'b0),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ddc_valid(1'b0),
    .ddc_type(2'b00),
    .ddc_data(32'd0),
    .res_valid(),
    .res_type(),
    .res_data(),
    .swp_trigger(1'b0),
    .swp_gate(1'b0),
    .swp_overrun()
  );

  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // CHAIN LENGTHS
  integer length [CHAINS];
  integer longest;
  integer seed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan: no length for chain %0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (2 * longest + 32 > MAX_SHIFTS) begin
      $fatal(1, "scan: chains of %0d flops exceed the bench", longest);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
  end

  // SHIFT
  // Each chain gets its own random bits. A bit driven before shift edge k must appear at scan_out
  // after edge k + length - 1, so the first length - 1 samples of each chain are not judged.
  reg [CHAINS-1:0] sent [MAX_SHIFTS];
  integer arrived [CHAINS];
  integer wrong [CHAINS];
  integer first_wrong [CHAINS];
  integer shifts;
  integer bit_index;
  integer failed;

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      arrived[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
    shifts = 2 * longest + 32;

    // Reset reaches the flops straight from the pin in scan mode.
    repeat (2) @(negedge scan_clk);
    rst_n = 1'b1;
    @(negedge scan_clk);

    for (int shift = 0; shift < shifts; shift++) begin
      scan_in = $random(seed);
      sent[shift] = scan_in;
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit_index = shift - length[chain] + 1;
        if (bit_index >= 0) begin
          if (scan_out[chain] === sent[bit_index][chain]) begin
            arrived[chain]++;
          end else begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = bit_index;
              $display("scan: chain %0d bit %0d left as %b, sent %b", chain, bit_index, scan_out[chain],
                       sent[bit_index][chain]);
            end
            wrong[chain]++;
          end
        end
      end
    end

    // RESULTS
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d length %0d shifts %0d arrived %0d wrong %0d", chain, length[chain], shifts,
               arrived[chain], wrong[chain]);
      if (wrong[chain] != 0 || arrived[chain] != shifts - length[chain] + 1) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan: %0d of %0d chains lost or changed bits", failed, CHAINS);
    end else begin
      $display("scan: all %0d chains pass", CHAINS);
    end
    $finish;
  end

endmodule
