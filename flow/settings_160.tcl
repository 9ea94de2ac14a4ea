# CLOCK TREE
# At 6.25 ns the slowest SRAM reads leave about 0.1 ns, so each SRAM's clock leads the mean of its
# capture flops by 0.2 to 0.3 ns. The stage aims inside that window, since later branches move the
# earlier ones by up to 0.02 ns.
set macro_clock_lead {0.22 0.28}   ;# ns
set macro_clock_rounds 10
set macro_clock_buffers {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set macro_clock_inverters {sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_1}
# On the routed tree, branches outside a window inside the plan's are stepped again, leaving room for
# the last stages' small changes.
set macro_clock_routed_window {0.215 0.285} ;# ns
set macro_clock_routed_rounds 6
