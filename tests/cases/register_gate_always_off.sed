/u_control_gate (/,/);/s/\.enable *(.*),$/.enable      (1'b0),/
