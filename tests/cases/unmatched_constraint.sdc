source constraints/dpd_chain.func.sdc

set_input_delay -clock dpd_clk -max 500 [get_ports {reg_adr[*]}]
