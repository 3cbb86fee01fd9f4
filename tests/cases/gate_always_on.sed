/u_clock_enable\.u_root_gate\.u_icg/,/;/s/\.ENA([^)]*)/.ENA(1'b1)/
