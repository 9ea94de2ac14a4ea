# clk a row below the moved north edge, and scan_clk one track east
/^    - clk + NET clk /,/FIXED/s/FIXED ( 1207200 1163740 )/FIXED ( 1207200 1159960 )/
/^    - scan_clk + NET scan_clk /,/FIXED/s/FIXED ( 1212000 1163740 )/FIXED ( 1212480 1163740 )/
