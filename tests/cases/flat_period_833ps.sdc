# clk timed for 1.2 GHz: 167 ps more setup uncertainty than the 1 ns SDC, so every clk setup check loses that much
set_clock_uncertainty -setup 197 [get_clocks clk]
