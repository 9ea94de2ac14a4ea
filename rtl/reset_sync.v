// Reset synchronizer, asynchronous assertion and two-stage release.
module reset_sync (
  input clk,
  input rst_n,
  input scan_mode,
  output rst_sync_n
);

  reg [1:0] stage;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan shift drives the flops' resets straight from the pin.
  assign rst_sync_n = scan_mode ? rst_n : stage[1];

endmodule
