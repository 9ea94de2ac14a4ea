// Scan outputs, held low outside scan mode.
module scan_out_gate (
  input scan_mode,
  output [7:0] scan_out
);

  // Each AND gate's chain input is tied low here; scan stitching moves it to the chain's last flop.
  genvar chain;
  generate
    for (chain = 0; chain < 8; chain = chain + 1) begin : g_chain
      wire tail;
      sg13g2_tielo u_tie (
        .L_LO(tail)
      );
      sg13g2_and2_1 u_gate (
        .X(scan_out[chain]),
        .A(scan_mode),
        .B(tail)
      );
    end
  endgenerate

endmodule
