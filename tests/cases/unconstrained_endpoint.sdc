source constraints/dpd_chain.func.sdc

unset_output_delay -clock dpd_clk [get_ports out_valid]
