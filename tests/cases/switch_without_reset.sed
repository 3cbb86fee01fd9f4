/if (!rst_q) begin/{
n
/busy <= 1'b0;/d
}
