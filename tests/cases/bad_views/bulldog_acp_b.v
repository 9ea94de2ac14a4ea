module bulldog_acp (clk,
    ddc_valid,
    res_valid,
    scan_in,
    swp_overrun,
    swp_trigger,
    ddc_data);
 input clk;
 input ddc_valid;
 output res_valid;
 input scan_in;
 output swp_overrun;
 input swp_trigger;
 input [1:0] ddc_data;

endmodule
