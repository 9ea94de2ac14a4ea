// Eight scan chains of three flops, of which chain 5 inverts the bit between its first two flops.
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

  assign res_valid = 1'b0;
  assign res_type = 3'd0;
  assign res_data = 48'd0;
  assign swp_overrun = 1'b0;

  sg13g2_mux2_2 u_clock_mux (.X(root_clk), .A0(clk), .A1(scan_clk), .S(scan_mode));

  genvar chain;
  generate
    for (chain = 0; chain < 8; chain = chain + 1) begin : g_chain
      wire first;
      wire link;
      wire second;
      wire last;
      sg13g2_sdfrbpq_1 u_first (.Q(first), .CLK(root_clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[chain]), .SCE(scan_en));
      if (chain == 5) begin : g_fault
        sg13g2_inv_1 u_inverter (.Y(link), .A(first));
      end else begin : g_link
        sg13g2_buf_1 u_buffer (.X(link), .A(first));
      end
      sg13g2_sdfrbpq_1 u_second (.Q(second), .CLK(root_clk), .D(1'b0), .RESET_B(rst_n), .SCD(link), .SCE(scan_en));
      sg13g2_sdfrbpq_1 u_last (.Q(last), .CLK(root_clk), .D(1'b0), .RESET_B(rst_n), .SCD(second), .SCE(scan_en));
      sg13g2_and2_1 u_gate (.X(scan_out[chain]), .A(scan_mode), .B(last));
    end
  endgenerate

endmodule
