s/^  assign set_enable = act & is_set & ((step == 2'd0) | (write_q & (step == 2'd2)));/  assign set_enable = act \& is_set \& !((step == 2'd0) | (write_q \& (step == 2'd2)));/
