/u_clock_enable\.u_root_gate\.u_icg/,/;/s/\.SE([^)]*)/.SE(1'b0)/
