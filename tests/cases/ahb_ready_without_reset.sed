/state <= IDLE;/{
n
/hreadyout <= 1'b1;/d
}
