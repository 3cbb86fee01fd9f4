# one clock buffer of the spared top moved by one site
/^    - clkbuf_0_dpd_clk /s/PLACED ( 308610 60480 )/PLACED ( 308664 60480 )/
