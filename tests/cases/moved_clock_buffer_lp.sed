# one clock buffer of the clock-gated top moved by one site
/^    - clkbuf_0_dpd_clk /s/PLACED ( 308610 71550 )/PLACED ( 308664 71550 )/
