source constraints/huila_dpd.func.sdc

# two nanoseconds of uncertainty on the sample clock, which no path can meet
set_clock_uncertainty -setup 2000 [get_clocks dpd_clk]
set_clock_uncertainty -hold 2000 [get_clocks dpd_clk]
