source /opt/signoff/sdc.tcl

set dpd_period 888.889
create_clock -name dpd_clk -period $dpd_period [get_ports dpd_clk]
set_clock_uncertainty -setup 28 [get_clocks dpd_clk]
set_clock_uncertainty -hold 8 [get_clocks dpd_clk]

set bus_period 2500
create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

source constraints/huila_dpd.ports.sdc
