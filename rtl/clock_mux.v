// Root clock select between the core clock and the scan shift clock.
module clock_mux (
  input clk_func,
  input clk_scan,
  input select_scan,
  output clk_out
);

  sg13g2_mux2_2 u_cell (
    .X(clk_out),
    .A0(clk_func),
    .A1(clk_scan),
    .S(select_scan)
  );

endmodule
