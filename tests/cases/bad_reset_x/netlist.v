// A result flag held by a flop without reset, so it stays unknown after reset.
module bulldog_acp (clk, scan_clk, rst_n, scan_mode, scan_en, scan_in, scan_out, ddc_valid, ddc_type, ddc_data,
    res_valid, res_type, res_data, swp_trigger, swp_gate, swp_overrun);
  input clk;
  input scan_clk;
  input rst_n;
  input scan_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  input ddc_valid;
  input [1:0] ddc_type;
  input [31:0] ddc_data;
  output res_valid;
  output [2:0] res_type;
  output [47:0] res_data;
  input swp_trigger;
  input swp_gate;
  output swp_overrun;

  wire root_clk;
  wire no_reset;
  wire overrun_next;

  assign res_type = 3'd0;
  assign res_data = 48'd0;
  assign scan_out = 8'd0;

  sg13g2_mux2_2 u_clock_mux (.X(root_clk), .A0(clk), .A1(scan_clk), .S(scan_mode));
  sg13g2_tiehi u_tie (.L_HI(no_reset));

  sg13g2_dfrbpq_1 u_valid (.Q(res_valid), .CLK(root_clk), .D(res_valid), .RESET_B(no_reset));

  sg13g2_or2_1 u_overrun_hold (.X(overrun_next), .A(swp_overrun), .B(swp_trigger));
  sg13g2_dfrbpq_1 u_overrun (.Q(swp_overrun), .CLK(root_clk), .D(overrun_next), .RESET_B(rst_n));

endmodule
