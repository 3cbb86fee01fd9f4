# one clock buffer of the top moved by one site
/^    - clkbuf_0__03822_ /s/PLACED ( 231660 165510 )/PLACED ( 231714 165510 )/
