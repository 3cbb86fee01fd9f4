/^    - in_valid + NET in_valid /,/;/ s/+ PLACED ( \([0-9]*\) /+ PLACED ( 1\1 /
