# ddc_valid two tracks up, and clk from Metal2 to Metal4
0,/0.00 424.10 1.00 424.30/s//0.00 424.52 1.00 424.72/
0,/     - Metal2/s//     - Metal4/
