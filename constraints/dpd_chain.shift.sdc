source /opt/signoff/sdc.tcl

set period 10000
create_clock -name dpd_clk -period $period [get_ports dpd_clk]
set_clock_uncertainty -setup 28 [get_clocks dpd_clk]
set_clock_uncertainty -hold 8 [get_clocks dpd_clk]

# shift mode holds every scan flop and the root clock gate open
set_case_analysis 1 [get_ports scan_en]

source constraints/dpd_chain.ports.sdc
