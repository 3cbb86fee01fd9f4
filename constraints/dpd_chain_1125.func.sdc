source /opt/signoff/sdc.tcl

set period 888.889
create_clock -name dpd_clk -period $period [get_ports dpd_clk]
set_clock_uncertainty -setup 28 [get_clocks dpd_clk]
set_clock_uncertainty -hold 8 [get_clocks dpd_clk]

source constraints/dpd_chain.ports.sdc
