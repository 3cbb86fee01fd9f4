# one clock buffer of the top moved by one site
/^    - clkbuf_0__03822_ /s/PLACED ( 219618 168480 )/PLACED ( 219672 168480 )/
