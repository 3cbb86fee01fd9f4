/u_bank0_gate (/,/);/s/\.enable *(bank_enable\[0\])/.enable      (1'b1)/
