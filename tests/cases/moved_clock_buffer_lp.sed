# one clock buffer of the clock-gated top moved by one site
/^    - clkbuf_0_dpd_clk /s/PLACED ( 308610 72630 )/PLACED ( 308664 72630 )/
